# ------------------------------------------------------------------------------
# eco_layout.tcl    functional patch placed and routed on the base
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc fail {text} {
    puts "ECO-FAIL $text"
    exit 1
}

proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc net_of {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Base record
# ------------------------------------------------------------------------------

set base_locations [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set base_locations [$inst getName] [$inst getLocation]
}

# Nets whose connections change, for rerouting
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers

set file [open $::env(ECO_EDITS)]
set lines [split [string trim [read $file]] \n]
close $file

set added {}
set registers {}
set removed 0
foreach line $lines {
    set words [split $line " "]
    switch [lindex $words 0] {
        remove {
            set inst [inst_of [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        add {
            set master [$db findMaster [lindex $words 3]]
            if {$master eq "NULL"} {
                fail "no master [lindex $words 3]"
            }
            # Names keep the base's escaped brackets, or a DEF reader takes
            # them for bus bits and loses the cell's connections
            set name [string map {[ \\[ ] \\]} [lindex $words 2]]
            set inst [odb::dbInst_create $block $master $name]
            lappend added $inst
            if {[lindex $words 1] eq "register"} {
                lappend registers $inst
            }
        }
        connect {
            set iterm [[inst_of [lindex $words 1]] findITerm [lindex $words 2]]
            if {$iterm eq "NULL"} {
                fail "no pin [lindex $words 1]/[lindex $words 2]"
            }
            touch [$iterm getNet]
            $iterm disconnect
            set net [net_of [lindex $words 3]]
            $iterm connect $net
            touch $net
        }
        default {
            fail "cannot read edit: $line"
        }
    }
}

# Nets left without a pin
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts [format "edits: %d cells added, %d of them registers, %d removed" \
    [llength $added] [llength $registers] $removed]

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells it connects to, in a
# few passes, so that chains of new cells settle between their ends.
foreach inst $added {
    $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [center $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        fail "no placed neighbour for [$inst getName]"
    }
}

# A new buffer that drives only reset pins and copies a net at the root of a
# buffer tree, the core reset behind its scan bypass, takes its input from the
# tree's net nearest its loads instead. The root then keeps its wire, so the
# base's recovery slack stays, and the new loads see their neighbours'
# arrival.
proc tree_nets {root} {
    global added
    set nets {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [lsearch -exact $added $inst] >= 0} continue
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm X] getNet]
                if {$output eq "NULL" || [lsearch -exact $nets $output] >= 0} continue
                lappend nets $output
                lappend next $output
            }
        }
        set frontier $next
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

foreach inst $added {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input_pin [$inst findITerm A]
    set root [$input_pin getNet]
    set tree [tree_nets $root]
    if {[llength $tree] == 0} continue

    set sum_x 0
    set sum_y 0
    set count 0
    set resets_only 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "RESET_B"} {
            set resets_only 0
        }
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0 || !$resets_only} continue
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

    set best NULL
    set best_distance 1e30
    foreach net $tree {
        if {[load_count $net] >= $::env(ECO_TAP_FANOUT)} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [center [$iterm getInst]] x y
            set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        fail "no net of the tree below [$root getName] has room for [$inst getName]"
    }
    touch $root
    $input_pin disconnect
    $input_pin connect $best
    touch $best
    $inst setLocation {*}$target
    puts [format "tap %s: from %s to %s, %.0f um from its loads" [$inst getName] [$root getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Only the new cells move. The base's cells are locked around legalization and
# placed again after it.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock leaves and scan chains of the new registers
# ------------------------------------------------------------------------------

# A leaf qualifies when it reaches core_clk through buffers and inverters
# only, with no clock gate on the way, and keeps the fanout limit of 8.
proc leaf_root {net} {
    set steps 0
    while {$steps < 64} {
        incr steps
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
            && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0} continue
    if {[leaf_root $net] ne "core_clk"} continue
    lappend leaves $net
}
puts "ungated core_clk leaves: [llength $leaves]"

proc nearest_leaf {inst} {
    global leaves
    lassign [center $inst] x y
    set best NULL
    set best_distance 1e30
    foreach net $leaves {
        if {[sink_count $net] >= $::env(ECO_LEAF_LIMIT)} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} continue
        lassign [center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The flop output that drives a scan input, through buffers and delay cells
proc scan_source {net} {
    for {set steps 0} {$steps < 16} {incr steps} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# Chains as stitched, from scan_in to scan_out
set chains [dict create]
set chain_clock [dict create]
set chain_header [dict create]
set file [open $::env(ECO_CHAINS_IN)]
set current ""
foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[string match "chain *" $line]} {
        set current [lindex $line 1]
        dict set chains $current {}
        dict set chain_clock $current [lindex $line 2]
        dict set chain_header $current [lrange $line 2 4]
        continue
    }
    dict lappend chains $current [string map {\\ {}} $line]
}
close $file

foreach inst $registers {
    # Clock
    set leaf [nearest_leaf $inst]
    if {$leaf eq "NULL"} {
        fail "no ungated core_clk leaf with room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $leaf
    touch $leaf

    # Scan: after the nearest flop of a core_clk chain that is not its last
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne "core_clk"} continue
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set flop [$block findInst [lindex $flops $index]]
            if {$flop eq "NULL"} continue
            lassign [center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
        }
    }
    lassign $best chain index
    set flops [dict get $chains $chain]
    set before [inst_of [lindex $flops $index]]
    set after  [inst_of [lindex $flops [expr {$index + 1}]]]
    # Hold repair may have put delay cells between the two flops, so the new
    # flop takes the net at the next flop's scan input, behind those cells.
    set scan_in [[$after findITerm SCD] getNet]
    if {[scan_source $scan_in] ne [[$before findITerm Q] getNet]} {
        fail "chain $chain does not run from [$before getName] to [$after getName]"
    }
    [$inst findITerm SCD] connect $scan_in
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$after findITerm SCE] getNet]
    touch $scan_in
    touch [[$inst findITerm Q] getNet]
    touch [[$after findITerm SCE] getNet]
    dict set chains $chain [linsert $flops [expr {$index + 1}] [string map {\\ {}} [$inst getName]]]
    puts [format "register %s: leaf %s (%d sinks), chain %s after %s" [$inst getName] \
        [$leaf getName] [sink_count $leaf] $chain [$before getName]]
}

set file [open [file join $output_dir chains.txt] w]
puts $file "# chain clock scan_in scan_out length, then its flops from scan_in to scan_out"
dict for {chain flops} $chains {
    lassign [dict get $chain_header $chain] clock_name scan_in scan_out
    puts $file "chain $chain $clock_name $scan_in $scan_out [llength $flops]"
    foreach flop $flops {
        puts $file [string map {[ \\[ ] \\]} $flop]
    }
}
close $file

global_connect

# ------------------------------------------------------------------------------
# Repair of the new paths
# ------------------------------------------------------------------------------

# The new registers take their reset from a branch of the reset tree near
# them. Hold repair touches only endpoints under its margin, and its cells
# are legalized with the base's cells locked.
estimate_parasitics -placement

# Design and setup repair may size and buffer the new cells only. Every base
# cell and every net that no new cell touches is held for them.
set held {}
set new_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set new_nets [$net getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
# Sizing, buffering and pin swaps only: no cell moves, no cloning, no rebuilt
# cones, and none of the last steps that may change the clock tree.
set added_names {}
foreach inst $added {
    lappend added_names [$inst getName]
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "size buffer swap" \
    -skip_buffer_removal -skip_gate_cloning -skip_remap -skip_last_gasp -skip_placing_again
foreach object $held {
    $object setDoNotTouch 0
}
set added {}
foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend added $inst
    }
}
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set repaired {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[dict exists $base_locations [$inst getName]] || [lsearch -exact $added $inst] >= 0} continue
    lappend repaired $inst
}
puts "repair cells: [llength $repaired]"
foreach inst [$block getInsts] {
    if {[lsearch -exact $repaired $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
set added [concat $added $repaired]

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets to route: [dict size $touched]"

# The new registers' outputs stay on Metal1 to Metal3, because the second ECO
# taps them with a change that holds every layer above
set register_nets {}
foreach inst $registers {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        lappend register_nets [$output getName]
    }
}
set_net_routing -layers Metal1-Metal3 $register_nets
puts "register outputs held to Metal1 to Metal3: [llength $register_nets]"

global_route -start_incremental
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect

detailed_route -output_drc [file join $output_dir drc.rpt] \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -verbose 1

set antenna_violations [check_antennas -report_file [file join $output_dir antenna.rpt]]

write_db  [file join $output_dir $::env(DESIGN_NAME).odb]
write_def [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $output_dir $::env(DESIGN_NAME).v]

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $output_dir $::env(DESIGN_NAME).spef]
read_spef [file join $output_dir $::env(DESIGN_NAME).spef]

write_summary [file join $output_dir summary.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $output_dir setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $output_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]

# ------------------------------------------------------------------------------
# ECO figures
# ------------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_locations $name]} continue
    if {[dict get $base_locations $name] ne [$inst getLocation]} {
        incr moved
    }
}

set violations 0
if {[file exists [file join $output_dir drc.rpt]]} {
    set file [open [file join $output_dir drc.rpt]]
    foreach line [split [read $file] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $file
}

set report [open [file join $output_dir eco.rpt] w]
puts $report [format "%-22s %8d" cells_added [llength $added]]
puts $report [format "%-22s %8d" registers_added [llength $registers]]
puts $report [format "%-22s %8d" cells_removed $removed]
puts $report [format "%-22s %8d" cells_moved $moved]
puts $report [format "%-22s %8d" nets_rerouted [dict size $touched]]
puts $report [format "%-22s %8d" drc_violations $violations]
puts $report [format "%-22s %8d" antenna_violations $antenna_violations]
close $report

# ------------------------------------------------------------------------------
# Cells of the ECO for the picture
# ------------------------------------------------------------------------------

set cells [open [file join $output_dir eco_cells.txt] w]
set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach inst $added {
    set group [expr {[lsearch -exact $registers $inst] >= 0 ? "register" : "logic"}]
    puts $cells [list $group [$inst getName]]
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
close $cells
set bounds [open [file join $output_dir eco_bounds.txt] w]
puts $bounds [list eco $x0 $y0 $x1 $y1]
close $bounds
