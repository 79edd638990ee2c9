# ------------------------------------------------------------------------------
# model_timing.tcl    port timing of a routed block or of its model
# ------------------------------------------------------------------------------

foreach library $::env(TIMING_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
}

# The model's delay arcs are written without derates and its check arcs with
# them, so the chip's cell-delay derates apply to the instance as to any cell.
read_sdc $::env(TIMING_PORT_SDC)
if {[info exists ::env(TIMING_INTERNAL_SDC)]} {
    read_sdc $::env(TIMING_INTERNAL_SDC)
}

set report [open $::env(TIMING_REPORT) w]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set model [expr {$::env(TIMING_KIND) eq "model"}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Worst slack and endpoint arrival of the paths through a port, - for none.
# The paths come a path group each (registers, clock gates, asynchronous
# pins), so the worst is chosen among them.
proc worst_path {side args} {
    set worst {- -}
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set worst [list [format %.4f $slack] [format %.4f $arrival]]
        }
    }
    return $worst
}

foreach port [lsort -dictionary [lmap item [all_inputs] {get_full_name $item}]] {
    if {$port in $clocks} continue
    foreach clock $clocks {
        lassign [worst_path max -from [get_ports $port] -to [get_clocks $clock]] setup
        lassign [worst_path min -from [get_ports $port] -to [get_clocks $clock]] hold
        if {$setup eq "-" && $hold eq "-"} continue
        puts $report [format "input  %-14s %-9s setup %9s hold %9s" $port $clock $setup $hold]
    }
}
foreach port [lsort -dictionary [lmap item [all_outputs] {get_full_name $item}]] {
    foreach clock $clocks {
        lassign [worst_path max -from [get_clocks $clock] -to [get_ports $port]] setup late
        lassign [worst_path min -from [get_clocks $clock] -to [get_ports $port]] hold early
        if {$setup eq "-" && $hold eq "-"} continue
        puts $report [format "output %-14s %-9s setup %9s hold %9s late %9s early %9s" \
            $port $clock $setup $hold $late $early]
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The block's earliest and latest register or SRAM clock pin, and the clock
# at the model's pin
foreach clock $clocks {
    if {$model} {
        set pin [get_pins $::env(TIMING_INSTANCE)/$clock]
        puts $report [format "clock  %-14s pin_late %9.4f pin_early %9.4f slew %9.4f" $clock \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
    } else {
        set late {}
        set early {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        puts $report [format "clock  %-14s sinks_late %9.4f sinks_early %9.4f" $clock \
            [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    }
}

# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------

# Delay of each input's port net to its latest load in the block
if {!$model} {
    foreach port [lsort -dictionary [lmap item [all_inputs] {get_full_name $item}]] {
        set net [get_nets -of_objects [get_ports $port]]
        foreach edge {rise fall} {
            set at_port [get_property [get_ports $port] arrival_max_$edge]
            if {$at_port in {"" INF -INF}} continue
            set wire 0.0
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set at_pin [get_property $pin arrival_max_$edge]
                if {$at_pin ni {"" INF -INF}} {
                    set wire [expr {max($wire, $at_pin - $at_port)}]
                }
            }
            puts $report [format "wire   %-14s %-4s %.6f" $port $edge $wire]
        }
    }
}

# Shortest period of the paths between registers, which the model gives as
# its minimum period. The model's single figure holds up to its clock pin's
# max_transition, so the block is timed with that transition at the clock
# port, after the port nets above have kept the hand-off driver's.
if {!$model} {
    if {[info exists ::env(TIMING_CLOCK_LIBERTY)]} {
        set liberty [read [open $::env(TIMING_CLOCK_LIBERTY)]]
        foreach clock $clocks {
            set pattern [format {pin\("?%s"?\) *\{[^\}]*max_transition : ([0-9.]+);} $clock]
            if {![regexp $pattern $liberty -> transition]} {
                error "no max_transition of clock pin $clock in $::env(TIMING_CLOCK_LIBERTY)"
            }
            set_assigned_transition $transition [get_ports $clock]
            puts $report [format "transition %-10s %s" $clock $transition]
        }
    }
    with_output_to_variable text {
        report_clock_min_period
    }
    foreach clock $clocks {
        if {![regexp -line "^$clock period_min = (\[0-9.\]+)" $text -> period]} {
            error "no minimum period of $clock"
        }
        puts $report [format "period %-14s %s" $clock $period]
    }
}

# ------------------------------------------------------------------------------
# Chip's driving cells
# ------------------------------------------------------------------------------

# Delay and transition that the hand-off driving cells give at each input
# pin of the model, where the chip sees the pin's whole load lumped
if {$model} {
    foreach port [lsort -dictionary [lmap item [all_inputs] {get_full_name $item}]] {
        set pin [get_pins $::env(TIMING_INSTANCE)/$port]
        foreach edge {rise fall} {
            set values {}
            foreach side {max min} {
                set at_pin [get_property $pin arrival_${side}_$edge]
                set at_port [get_property [get_ports $port] arrival_${side}_$edge]
                lappend values [expr {$at_pin in {"" INF -INF} || $at_port in {"" INF -INF} ? "-" :
                                       [format %.6f [expr {$at_pin - $at_port}]]}]
            }
            lappend values [format %.6f [get_property $pin slew_max_$edge]]
            puts $report [format "drive  %-14s %-4s %s %s %s" $port $edge {*}$values]
        }
    }
}
close $report
