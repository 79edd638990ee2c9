# ------------------------------------------------------------------------------
# loop_timing.tcl    adaptation loop and gain-table paths
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set sides $::env(REPORT_SIDES)
set path_count 3

# ------------------------------------------------------------------------------
# Registers of the loop and the tables
# ------------------------------------------------------------------------------

set entries   [need_objects [registers_matching {u_predistorter.u_gain_table.g_entry*.value*}] "gain-table entries"]
set loop      [need_objects [registers_matching {u_adapt_engine.u_loop.*}] "loop registers"]
set products  [need_objects [registers_matching {u_adapt_engine.u_loop.product*}] "product registers"]
set read_ends [need_objects [registers_matching {u_adapt_engine.u_loop.product* u_adapt_engine.u_loop.held_g*}] \
                   "product and held registers"]
set gates     [need_objects [get_cells u_predistorter.u_gain_table.g_entry*.u_gate*.u_cell] "table clock gates"]
set forward   [need_objects [registers_matching {u_predistorter.*} {u_predistorter.u_gain_table.*}] \
                   "forward path registers"]
# The read index, the loop's read strobe and control's table address select
# the entries that the products take.
set selects   [need_objects [registers_matching {u_adapt_engine.u_loop.*index* u_adapt_engine.u_loop.loop_read*
                                                 u_adapt_engine.u_loop.phase_a* u_control.tbl_addr*}] \
                   "read select registers"]

# name, start cells, end pins
set path_sets [list \
    [list table_read   $entries  [pins_named $read_ends D]] \
    [list read_select  $selects  [pins_named $read_ends D]] \
    [list error_sign   $products [pins_named $entries D]] \
    [list write_data   $loop     [pins_named $entries D]] \
    [list write_enable $loop     [pins_named $gates GATE]] \
    [list forward_read $entries  [pins_named $forward D]]]

# The second ECO revision keeps the successor hold on two spare registers,
# found by the RTL names that their outputs carry
set successor_nets [get_nets -quiet {u_adapt_engine.u_loop.previous_skip u_control.clip_guard[5]}]
if {[llength $successor_nets] > 0} {
    set successor [get_cells -of_objects [get_pins -of_objects $successor_nets -filter "direction == output"]]
    lappend path_sets \
        [list successor_enable $successor [pins_named $gates GATE]] \
        [list successor_state  $loop      [pins_named $successor D]]
} else {
    puts "loop_timing: no successor-hold registers in this revision"
}

# ------------------------------------------------------------------------------
# Worst paths of each set
# ------------------------------------------------------------------------------

set report [file join $report_dir loop_timing_$corner.rpt]
set file [open $report w]
puts $file "loop and table paths, mode $mode, corner $corner, run [file normalize $run]"
puts $file [format "%-16s %-5s %8s %5s %8s %6s %6s  %s" set check slack depth data_ns cell% wire% "start -> end"]

set worst_paths {}
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach path_set $path_sets {
        lassign $path_set label starts ends
        need_objects $ends "endpoints of $label"
        set path_ends [find_timing_paths -path_delay $side -from $starts -to $ends \
                           -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
        if {[llength $path_ends] == 0} {
            error "no $check path in $label"
        }
        foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
            lassign [path_figures $path_end] slack start end depth data cell wire
            if {$data <= 0} {
                error "$label path to $end has no data delay"
            }
            puts $file [format "%-16s %-5s %8.3f %5d %8.3f %6.1f %6.1f  %s -> %s" $label $check $slack $depth \
                            $data [expr {100.0 * $cell / $data}] [expr {100.0 * $wire / $data}] $start $end]
        }
        lappend worst_paths [list $label $side $starts [get_property [lindex $path_ends 0] endpoint]]
    }
}

# ------------------------------------------------------------------------------
# Full worst paths
# ------------------------------------------------------------------------------

foreach worst $worst_paths {
    lassign $worst label side starts end
    with_output_to_variable text {
        report_checks -path_delay $side -from $starts -to $end -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 3
    }
    puts $file "\n$label, [expr {$side eq "max" ? "setup" : "hold"}]"
    puts $file $text
}
close $file
puts "loop_timing: wrote $report"
