# ------------------------------------------------------------------------------
# hold_classes.tcl    hold slack by endpoint class and ECO region
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set margin 0.1
set region_margin 0.05

# ------------------------------------------------------------------------------
# Worst hold path of every endpoint
# ------------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
    error "no hold path in mode $mode"
}

proc endpoint_class {end start} {
    if {[get_property $end is_port]} {
        return port
    }
    set cell [get_property $end instance]
    set master [get_property $cell ref_name]
    set pin [get_property $end name]
    if {[string match RM_IHPSG13_* $master]} {
        return sram_input
    }
    if {[string match sg13g2_*lgcp* $master]} {
        return clock_gate
    }
    if {$pin eq "SCD"} {
        return scan_shift
    }
    if {$pin eq "SCE"} {
        return scan_enable
    }
    if {$pin eq "RESET_B"} {
        return reset_removal
    }
    if {[get_property $start is_port]} {
        return port
    }
    return register
}

set worst [dict create]
foreach path_end $path_ends {
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        error "cannot read the hold slack at $name"
    }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [endpoint_class $end [get_property $path_end startpoint]] \
                                  [register_of [get_property $path_end startpoint]]]
    }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes {scan_shift scan_enable sram_input port register clock_gate reset_removal}

# Classes that a mode's SDC leaves without a hold check. Any other empty class fails.
set unchecked {
    func,scan_enable    "scan_en held low"
    shift,reset_removal "reset ports false for hold"
}
foreach class $classes {
    dict set totals $class [list 0 0 "" ""]
}
dict for {name entry} $worst {
    lassign $entry slack class start
    lassign [dict get $totals $class] count under least endpoint
    incr count
    if {$slack < $margin} {
        incr under
    }
    if {$least eq "" || $slack < $least} {
        set least $slack
        set endpoint "$start -> $name"
    }
    dict set totals $class [list $count $under $least $endpoint]
}

# ------------------------------------------------------------------------------
# ECO region
# ------------------------------------------------------------------------------

set region {
    loop_registers  u_adapt_engine.u_loop.*
    table_entries   u_predistorter.u_gain_table.g_entry*.value*
    table_enables   u_predistorter.u_gain_table.g_entry*.u_gate*.u_cell/GATE
    control         u_control.*
}
set region_least ""
foreach {part pattern} $region {
    dict set parts $part [list 0 0 "" ""]
}
dict for {name entry} $worst {
    lassign $entry slack class start
    foreach {part pattern} $region {
        if {![string match $pattern $name] && ![string match $pattern/* $name]} {
            continue
        }
        lassign [dict get $parts $part] count under least endpoint
        incr count
        if {$slack < $margin} {
            incr under
        }
        if {$least eq "" || $slack < $least} {
            set least $slack
            set endpoint "$start -> $name"
        }
        dict set parts $part [list $count $under $least $endpoint]
        if {$region_least eq "" || $slack < $region_least} {
            set region_least $slack
        }
        break
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $report_dir hold_classes_${mode}_$corner.rpt]
set file [open $report w]
puts $file "hold by endpoint class, mode $mode, corner $corner, run [file normalize $run]"
if {$region_least eq ""} {
    error "no hold endpoint in the ECO region"
}
if {$region_least < $region_margin} {
    puts $file [format "ECO REGION HOLD BELOW %.2f ns: worst %.3f ns" $region_margin $region_least]
}
puts $file ""
puts $file [format "%-14s %9s %9s %9s  %s" class endpoints "< $margin" worst "start -> end"]
foreach class $classes {
    lassign [dict get $totals $class] count under least endpoint
    if {$count == 0} {
        if {![dict exists $unchecked $mode,$class]} {
            error "no hold endpoint of class $class in mode $mode"
        }
        puts $file [format "%-14s %9d %9s %9s  %s" $class 0 - - [dict get $unchecked $mode,$class]]
        continue
    }
    puts $file [format "%-14s %9d %9d %9.3f  %s" $class $count $under $least $endpoint]
}
puts $file [format "%-14s %9d" all [dict size $worst]]

puts $file ""
puts $file [format "%-14s %9s %9s %9s  %s" eco_region endpoints "< $margin" worst "start -> end"]
foreach {part pattern} $region {
    lassign [dict get $parts $part] count under least endpoint
    if {$count == 0} {
        error "no hold endpoint matches $pattern"
    }
    puts $file [format "%-14s %9d %9d %9.3f  %s" $part $count $under $least $endpoint]
}
puts $file [format "%-14s %29.3f" region $region_least]
close $file
puts "hold_classes: wrote $report"
