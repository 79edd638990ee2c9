# ------------------------------------------------------------------------------
# session.tcl    one mode and corner of a sign-off run
# ------------------------------------------------------------------------------

proc input_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing input: $path"
    }
    return $path
}

set run    $::env(REPORT_RUN)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef [input_file $lef]
}
foreach library $::env(REPORT_LIBS) {
    read_liberty [input_file $library]
}

# The layout tool can't read the sign-off database, so the DEF that sign-off
# wrote from it is read instead.
read_def [input_file [file join $run layout final.def]]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

set spef [input_file [file join $run parasitics $corner.spef]]
read_spef $spef

set clock_tree_built 1
source [input_file [file join $::env(MODE_SDC_DIR) $mode.sdc]]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# An arrival asked for inside the SDC fixes each net's reduced model, so the
# parasitics are read again once the SDC has run, as sign-off does.
read_spef $spef

# ------------------------------------------------------------------------------
# Path helpers
# ------------------------------------------------------------------------------

proc register_of {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    get_full_name [get_property $pin instance]
}

# {slack start end depth data_ns cell_ns wire_ns} of one path end. An output
# pin's step is cell delay and an input pin's step is wire delay.
proc path_figures {path_end} {
    set points [get_property $path_end points]
    if {[llength $points] < 2} {
        error "path to [get_full_name [get_property $path_end endpoint]] has no data points"
    }
    set cell 0.0
    set wire 0.0
    set outputs 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cell [expr {$cell + $step}]
            incr outputs
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $arrival
    }
    set start [get_property $path_end startpoint]
    set depth [expr {[get_property $start is_port] ? $outputs : $outputs - 1}]
    list [get_property $path_end slack] [register_of $start] \
        [register_of [get_property $path_end endpoint]] $depth [expr {$cell + $wire}] $cell $wire
}

proc pins_named {cells port} {
    get_pins -quiet -of_objects $cells -filter "name == $port"
}

proc need_objects {objects what} {
    if {[llength $objects] == 0} {
        error "no $what in the layout"
    }
    return $objects
}

proc registers_matching {patterns {excluded {}}} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name] && ![string match "$excluded" $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

puts "session: $mode, $corner, [file normalize $run]"
