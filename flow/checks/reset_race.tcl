# ------------------------------------------------------------------------------
# reset_race.tcl    converter reset ahead of the pointers it clears
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. corners.tcl]
read_db $::env(RACE_DB)
read_spef $::env(RACE_SPEF)

set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Only the port and the core-side first stages matter here. Arrivals pass
# the asynchronous clear of each reset synchronizer, which timing leaves out
# unless these arcs are enabled.
set sta_preset_clear_arcs_enabled 1
create_clock -name core_clk -period 9.708 [get_ports core_clk]
create_clock -name conv_clk -period 33.068 [get_ports conv_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports conv_rst_n]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# A load on the held reset's net stands for a slow reset path
if {[info exists ::env(RACE_EXTRA_LOAD)] && $::env(RACE_EXTRA_LOAD) ne ""} {
    set held_net [get_nets -of_objects [get_pins {u_converter_port.u_conv_reset_sync.stage1$_DFF_PP0_/D}]]
    set_load $::env(RACE_EXTRA_LOAD) $held_net
    puts "extra load $::env(RACE_EXTRA_LOAD) pF on [get_full_name $held_net]"
}

# ------------------------------------------------------------------------------
# First stages
# ------------------------------------------------------------------------------

set reset_stage [get_pins -quiet {u_converter_port.u_conv_reset_sync.stage1$_DFF_PP0_/D}]
set pointer_patterns {
    {u_converter_port.u_dac_fifo.g_pointer_sync*.u_read_gray_sync.stage1$_DFF_PP0_/D}
    {u_converter_port.u_feedback_fifo.g_pointer_sync*.u_write_gray_sync.stage1$_DFF_PP0_/D}
    {u_converter_port.u_underrun_sync.stage1$_DFF_PP0_/D}
}
set pointer_stages {}
foreach pattern $pointer_patterns {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        fault "no pin matches $pattern"
    }
    lappend pointer_stages {*}$pins
}
if {[llength $reset_stage] != 1} {
    fault "the converter reset's core_clk synchronizer has no single first stage"
}

# ------------------------------------------------------------------------------
# Arrivals from conv_rst_n
# ------------------------------------------------------------------------------

proc arrival {pin corner delay} {
    set path [lindex [find_timing_paths -from [get_ports conv_rst_n] -to $pin -path_delay $delay \
                          -corner [sta::find_corner $corner]] 0]
    if {$path eq ""} {
        return ""
    }
    return [expr {[$path data_arrival_time] * 1e9}]
}

puts [format "%-6s %12s %12s %10s  %s" corner "reset (max)" "pointer (min)" margin "earliest pointer stage"]
foreach corner {slow fast} {
    if {[llength $reset_stage] != 1 || [llength $pointer_stages] == 0} {
        break
    }
    set reset_arrival [arrival $reset_stage $corner max]
    if {$reset_arrival eq ""} {
        fault "$corner: no path from conv_rst_n to the reset synchronizer"
        continue
    }
    set earliest ""
    set earliest_pin ""
    foreach pin $pointer_stages {
        set pointer_arrival [arrival $pin $corner min]
        if {$pointer_arrival eq ""} {
            fault "$corner: no path from conv_rst_n to [get_full_name $pin]"
            continue
        }
        if {$earliest eq "" || $pointer_arrival < $earliest} {
            set earliest $pointer_arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    if {$earliest eq ""} {
        continue
    }
    set margin [expr {$earliest - $reset_arrival}]
    puts [format "%-6s %12.3f %12.3f %10.3f  %s" $corner $reset_arrival $earliest $margin $earliest_pin]
    # The reset must be caught no later than the first cleared pointer bit,
    # so that the core side is in reset with one core_clk edge to spare
    if {$margin <= 0.0} {
        fault "$corner: a cleared pointer reaches its first stage [format %.3f [expr {-$margin}]] ns ahead of the converter reset"
    }
}

puts "pointer stages [llength $pointer_stages]"
if {$faults == 0} {
    puts "reset race check passed"
} else {
    puts "reset race check FAIL ($faults faults)"
}
