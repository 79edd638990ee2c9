# ------------------------------------------------------------------------------
# loop_region.tcl    placement of the adaptation loop and gain tables
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------------------
# Loop cells
# ------------------------------------------------------------------------------

set loop    [need_objects [registers_matching {u_adapt_engine.u_loop.*}] "loop registers"]
set entries [need_objects [registers_matching {u_predistorter.u_gain_table.g_entry*.value*}] "gain-table entries"]
set gates   [need_objects [get_cells u_predistorter.u_gain_table.g_entry*.u_gate*.u_cell] "table clock gates"]

# The loop's logic lies on the cones between its own registers: downstream of
# the loop and table outputs, and upstream of their data and enable pins.
# Registers of other units met on those cones are left out.
set ends [concat [pins_named $loop D] [pins_named $entries D] [pins_named $gates GATE]]
set starts [concat [pins_named $loop Q] [pins_named $entries Q]]
foreach cell [get_fanout -from $starts -flat -only_cells] {
    dict set downstream [get_full_name $cell] 1
}
set members [dict create]
foreach cell $loop {
    dict set members [get_full_name $cell] loop_register
}
foreach cell [concat $entries $gates] {
    dict set members [get_full_name $cell] table
}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $ends -flat -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $members $name] && ![dict exists $registers $name] && [dict exists $downstream $name]} {
        dict set members $name logic
    }
}

# ------------------------------------------------------------------------------
# Locations
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    dict set placed [string map {\\ {}} [$inst getName]] $inst
}

proc box_of {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

proc merge {bounds box} {
    if {[llength $bounds] == 0} {
        return $box
    }
    lassign $bounds x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]
}

proc gap {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    set dx [expr {max(0.0, max($a0 - $x1, $x0 - $a1))}]
    set dy [expr {max(0.0, max($b0 - $y1, $y0 - $b1))}]
    expr {hypot($dx, $dy)}
}

set groups {loop_register table logic}
foreach group [concat $groups all] {
    dict set bounds $group {}
    dict set areas $group 0.0
    dict set centres $group {}
}
set cell_list [open [file join $report_dir loop_cells.txt] w]
dict for {name group} $members {
    if {![dict exists $placed $name]} {
        error "loop cell $name is not in the layout"
    }
    set box [box_of [dict get $placed $name]]
    lassign $box x0 y0 x1 y1
    puts $cell_list "$group $name"
    foreach key [list $group all] {
        dict set bounds $key [merge [dict get $bounds $key] $box]
        dict set areas $key [expr {[dict get $areas $key] + ($x1 - $x0) * ($y1 - $y0)}]
        dict lappend centres $key [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
close $cell_list

# Box that holds the middle 90% of the cells along each axis
proc core_box {points} {
    set xs [lsort -real [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real [lmap point $points { lindex $point 1 }]]
    set low [expr {int(0.05 * [llength $xs])}]
    set high [expr {int(0.95 * [llength $xs])}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
        dict set rams [string map {\\ {}} [$inst getName]] [box_of $inst]
    }
}
foreach wanted {ref_ram fb_ram} {
    if {[llength [dict keys $rams "u_adapt_engine.$wanted.*"]] != 1} {
        error "no single $wanted among the RM_IHPSG13_1P_1024x32_c2_bm_bist instances"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $report_dir loop_region.rpt]
set file [open $report w]
puts $file "loop and gain-table placement, run [file normalize $run]"
puts $file ""
puts $file [format "%-14s %6s %10s  %-35s %-35s %6s" group cells area_um2 "box x0 y0 x1 y1 (um)" "90% box x0 y0 x1 y1 (um)" fill%]
foreach group [concat $groups all] {
    set points [dict get $centres $group]
    if {[llength $points] == 0} {
        error "no $group cell in the loop region"
    }
    lassign [dict get $bounds $group] x0 y0 x1 y1
    set core [core_box $points]
    lassign $core c0 d0 c1 d1
    puts $file [format "%-14s %6d %10.0f  %8.1f %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f %8.1f %6.1f" $group [llength $points] \
                    [dict get $areas $group] $x0 $y0 $x1 $y1 $c0 $d0 $c1 $d1 \
                    [expr {100.0 * [dict get $areas $group] / (($x1 - $x0) * ($y1 - $y0))}]]
    dict set cores $group $core
}

puts $file ""
puts $file "distance from cell centres to each SRAM's outline (um)"
puts $file [format "%-30s %-14s %8s %8s %8s" sram group nearest median centre]
dict for {name box} $rams {
    foreach group [concat $groups all] {
        set points [dict get $centres $group]
        set distances [lmap point $points { gap [concat $point $point] $box }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set means $group $centre
        puts $file [format "%-30s %-14s %8.1f %8.1f %8.1f" $name $group [tcl::mathfunc::min {*}$distances] \
                        [median $distances] [gap [concat $centre $centre] $box]]
    }
}
puts $file ""
puts $file [format "centre of the loop cells  %.1f %.1f um" {*}[dict get $means all]]
close $file

set bounds_file [open [file join $report_dir loop_bounds.txt] w]
puts $bounds_file "cells [dict get $bounds all]"
puts $bounds_file "core [dict get $cores all]"
dict for {name box} $rams {
    puts $bounds_file "sram $box"
}
close $bounds_file
puts "loop_region: wrote $report"
