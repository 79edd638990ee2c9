# ------------------------------------------------------------------------------
# path_classes.tcl    worst path of each class on a layout stage
# ------------------------------------------------------------------------------

set stage_db   $::env(CLASS_DB)
set parasitics $::env(CLASS_PARASITICS)
set report     $::env(CLASS_REPORT)
set mode       $::env(CLASS_MODE)

source [file join [file dirname [info script]] .. libraries.tcl]
read_db $stage_db

# Helpers of the sign-off session, without its inputs
proc input_file {path} {
    return $path
}
set helpers [open [file join [file dirname [info script]] session.tcl]]
set text [read $helpers]
close $helpers
eval [string range $text [string first "proc register_of" $text] [string first "puts \"session:" $text]-1]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# name, mode, start patterns (registers or ports), end patterns (registers or
# ports), end pin of the end registers
set classes {
    {loop_table_read   func {u_predistorter.u_gain_table.g_entry*.value*} {u_adapt_engine.u_loop.product* u_adapt_engine.u_loop.held_g*} D}
    {loop_error_sign   func {u_adapt_engine.u_loop.product*}            {u_predistorter.u_gain_table.g_entry*.value*} D}
    {loop_write_data   func {u_adapt_engine.u_loop.*}                   {u_predistorter.u_gain_table.g_entry*.value*} D}
    {loop_write_enable func {u_adapt_engine.u_loop.* u_adapt_engine.*}  {u_predistorter.u_gain_table.g_entry*.u_gate*.u_cell} GATE}
    {table_access      func {u_control.*}                               {u_adapt_engine.u_loop.*} D}
    {forward_read      func {u_predistorter.u_gain_table.g_entry*.value*} {u_predistorter.*} D}
    {predistorter      func {*}                                         {u_predistorter.*} D}
    {ifft              func {*}                                         {u_frame_buffer.u_ifft.*} D}
    {buffer_read       func {*}                                         {u_frame_buffer.g_read*} D}
    {srrc              func {*}                                         {u_srrc_filter.*} D}
    {halfband          func {*}                                         {u_halfband_filter.*} D}
    {adapt_engine      func {*}                                         {u_adapt_engine.*} D}
    {control           func {*}                                         {u_control.*} D}
    {stream_input      func {sym_*}                                     {*} D}
    {stream_output     func {*}                                         {sym_*} port}
    {status_input      func {sts_*}                                     {*} D}
    {status_output     func {*}                                         {sts_*} port}
    {converter         func {*}                                         {u_converter_port.*} D}
    {crossing          func {u_converter_port.u_*_fifo.write_gray* u_converter_port.u_*_fifo.read_gray*} {u_converter_port.u_*_fifo.*sync*} D}
    {reset_func        func {core_rst_n conv_rst_n}                     {*} RESET_B}
    {reset_shift       shift {core_rst_n conv_rst_n}                    {*} RESET_B}
}

proc class_objects {patterns kind} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] > 0 && $pattern ne "*"} {
            set found [concat $found $ports]
        }
    }
    if {[llength $found] > 0} {
        return $found
    }
    if {$kind eq "port"} {
        return {}
    }
    registers_matching $patterns
}

# ------------------------------------------------------------------------------
# Worst setup path of each class of the mode
# ------------------------------------------------------------------------------

set ::clock_tree_built $::env(CLASS_CLOCK_TREE)
read_sdc [file join $::env(MODE_SDC_DIR) $mode.sdc]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] .. cut_resistance.tcl]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set lines {}
foreach class $classes {
    lassign $class name class_mode start_patterns end_patterns end_pin
    if {$class_mode ne $mode} {
        continue
    }
    set starts [need_objects [class_objects $start_patterns start] "starts of $name"]
    if {$end_pin eq "port"} {
        set ends [need_objects [class_objects $end_patterns port] "ends of $name"]
    } elseif {$end_pin eq "GATE"} {
        set ends [need_objects [pins_named [get_cells $end_patterns] GATE] "ends of $name"]
    } else {
        set end_cells [need_objects [registers_matching $end_patterns] "end registers of $name"]
        set ends [need_objects [pins_named $end_cells $end_pin] "ends of $name"]
    }
    set path_ends [find_timing_paths -path_delay max -from $starts -to $ends \
                       -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        error "no setup path in class $name"
    }
    lassign [path_figures [lindex $path_ends 0]] slack start end depth data
    lappend lines [format "%-18s %-5s %8.3f %5d %8.3f  %s -> %s" $name $mode $slack $depth $data $start $end]
}

set file [open $report w]
puts $file "worst setup path of each class, mode $mode, slow corner, $parasitics parasitics, clock tree $::clock_tree_built, [file normalize $stage_db]"
puts $file [format "%-18s %-5s %8s %5s %8s  %s" class mode slack depth data_ns "start -> end"]
foreach line $lines {
    puts $file $line
}
close $file
puts "path_classes: wrote $report"
