# ------------------------------------------------------------------------------
# clock_tree.tcl    core_clk trunk, clock trees and post-tree repair
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
read_db $::env(STITCH_DB)
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    upvar dbu dbu
    expr {round($value * $dbu)}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set rams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(?:^|[./])([a-z0-9_]+)[./]u_macro$} [$inst getName] -> role]} {
        dict set rams $role [$inst getBBox]
    }
}
if {$::env(SRAM_ARRANGEMENT) eq "three_rows"} {
    set named_rams {buf0_ram1 buf1_ram1 buf2_ram1 ref_ram fb_ram}
} else {
    set named_rams {buf0_ram buf1_ram buf2_ram ref_ram fb_ram}
}
foreach role $named_rams {
    if {![dict exists $rams $role]} {
        error "SRAM $role is missing"
    }
}

set halo        [um $::env(SRAM_HALO)]
set east_edge   [expr {[[dict get $rams ref_ram] xMin] - $halo}]
set core        [$block getCoreArea]

if {$::env(SRAM_ARRANGEMENT) eq "three_rows"} {
    set west_edge   [expr {[[dict get $rams buf0_ram1] xMax] + $halo}]
    set row1_bottom [[dict get $rams buf1_ram1] yMin]
    set row2_bottom [[dict get $rams buf2_ram1] yMin]

    # The buffer SRAMs split the west into channel A, channel B and the south
    # strip. The shaping filters lie between the SRAM columns, and the loop and
    # predistorter between the capture SRAMs.
    proc region_of {x y} {
        global west_edge east_edge row1_bottom row2_bottom
        if {$x >= $east_edge} {
            return east
        } elseif {$x >= $west_edge} {
            return centre
        } elseif {$y < $row2_bottom} {
            return south
        } elseif {$y < $row1_bottom} {
            return channel_b
        }
        return channel_a
    }

    set regions {channel_a channel_b centre east south}
} else {
    set west_edge   [expr {[[dict get $rams buf2_ram] xMax] + $halo}]
    set north_edge  [expr {[[dict get $rams buf1_ram] xMax] + $halo}]
    set buf2_bottom [[dict get $rams buf2_ram] yMin]

    # The channel lies between buf2 and the north row, the south strip under
    # buf2. The centre east of buf2 holds the IFFT and the filters, the middle
    # beside the north row the header and control, and the loop and
    # predistorter stand between the capture SRAMs.
    proc region_of {x y} {
        global west_edge north_edge east_edge buf2_bottom
        if {$x >= $east_edge} {
            return east
        } elseif {$x >= $north_edge} {
            return middle
        } elseif {$x >= $west_edge} {
            return centre
        } elseif {$y < $buf2_bottom} {
            return south
        }
        return channel
    }

    set regions {channel centre middle east south}
}

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

# The placer draws a clock gate towards its enable logic, because the clock is
# ideal until now. Where the registers behind a gate stand farther than
# GATE_REACH um from it, the gate moves to their centre, so that the tree
# reaches it in their region and its own net stays short. Off where empty.
if {$::env(GATE_REACH) ne ""} {
    set moved_gates 0
    foreach inst [$block getInsts] {
        set gated_clock [$inst findITerm GCLK]
        if {$gated_clock eq "NULL" || [$gated_clock getNet] eq "NULL"} continue
        set count 0
        set sum_x 0
        set sum_y 0
        foreach load [[$gated_clock getNet] getITerms] {
            if {[$load getInst] eq $inst} continue
            lassign [center [$load getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} continue
        set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lassign [center $inst] x y
        if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) <= [um $::env(GATE_REACH)]} continue
        $inst setLocation [expr {[lindex $target 0] - [[$inst getMaster] getWidth] / 2}] \
            [expr {[lindex $target 1] - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved_gates
    }
    puts "$moved_gates clock gates moved to their registers"
}

# ------------------------------------------------------------------------------
# core_clk sinks
# ------------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]

set sinks      [dict create]
set ram_clocks {}
set spare_clocks {}
foreach region $regions {
    dict set sinks $region {}
}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ram_clocks $iterm
        continue
    }
    if {$::env(SPARE_CLOCKS_AFTER_TREE) && [string match spare_* [$inst getName]]} {
        lappend spare_clocks $iterm
        continue
    }
    lassign [center $inst] x y
    dict lappend sinks [region_of $x $y] $iterm
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set trunk_cells  {}
set trunk_nets   {}

proc add_trunk_cell {name x y input_net {output_name ""}} {
    global block trunk_master trunk_cells core
    # Nets and cells never share a name, because netlist readers refuse it
    if {$output_name eq ""} {
        set output_name ${name}_net
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$trunk_master getHeight], $y))}]
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $output_name]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    lappend trunk_cells $inst
    return $output_net
}

# Points spaced evenly along an L-shaped path, the first leg horizontal (hv)
# or vertical (vh)
proc path_points {from to legs count} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set length [expr {$dx + $dy}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set run [expr {double($length) * $i / ($count + 1)}]
        if {$legs eq "hv"} {
            set first_leg $dx
        } else {
            set first_leg $dy
        }
        set along [expr {min($run, $first_leg)}]
        set across [expr {$run - $along}]
        if {$legs eq "hv"} {
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $across}]
        } else {
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $along}]
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $across}]
        }
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }
    return $points
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set spacing [um $::env(CLOCK_TRUNK_SPACING)]

# Root beside the pin, then along the south strip and up the centre to the
# central tap
set pin_box [$clock_port getBBox]
set root    [list [expr {[$core xMin] + [um 5]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set hub     [list [expr {($west_edge + $east_edge) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

set net [add_trunk_cell clock_trunk_root {*}$root $clock_net]
set count [expr {max(0, int(ceil(double([distance $root $hub]) / $spacing)) - 1)}]
set index 0
foreach point [path_points $root $hub hv $count] {
    set net [add_trunk_cell clock_trunk_spine_[incr index] {*}$point $net]
}
set hub_net [add_trunk_cell clock_trunk_hub {*}$hub $net]

# Region taps at the centroid of their sinks. Every branch gets the same
# number of repeaters, which balances the trunk better than its lengths do.
set taps [dict create]
foreach region $regions {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $sinks $region] {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        puts "region $region has no core_clk sinks and gets no tap"
        continue
    }
    dict set taps $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set regions [dict keys $taps]
set repeaters 0
dict for {region tap} $taps {
    set repeaters [expr {max($repeaters, int(ceil(double([distance $hub $tap]) / $spacing)) - 1)}]
}

dict for {region tap} $taps {
    set net [add_trunk_cell clock_trunk_${region}_0 {*}$hub $hub_net]
    set index 0
    foreach point [path_points $hub $tap vh $repeaters] {
        set net [add_trunk_cell clock_trunk_${region}_[incr index] {*}$point $net]
    }
    set tap_net [add_trunk_cell clock_trunk_${region}_tap {*}$tap $net clock_tap_$region]
    foreach iterm [dict get $sinks $region] {
        $iterm disconnect
        $iterm connect $tap_net
    }
}

foreach inst $trunk_cells {
    set output_net [[$inst findITerm X] getNet]
    if {[string match clock_tap_* [$output_net getName]]} continue
    lappend trunk_nets $output_net
}

# The SRAM clocks wait off the tree until it is built, and then join it at the
# point that gives them the planned lead.
foreach iterm $ram_clocks {
    $iterm disconnect
}

# Spare registers wait off the tree as well where SPARE_CLOCKS_AFTER_TREE is
# set. As sinks they gave the builder a south tap of their own and moved it to
# a dearer tree, about 0.57 mW in release 1.2.
foreach iterm $spare_clocks {
    $iterm disconnect
}

global_connect
detailed_placement

foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
    $net setDoNotTouch 1
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Trees below the taps
# ------------------------------------------------------------------------------

# The tree builder starts from the clock ports and keeps the trunk, which it
# may not touch. Given the tap nets alone, it would leave the gated branches
# unbuilt, and given those too, it would not balance them against the rest.
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Region balance
# ------------------------------------------------------------------------------

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc tree_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        } elseif {[regexp {^sg13g2_(buf|inv)_|gcp} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pins {*}[tree_registers [$output getNet]]
                }
            }
        } else {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# The trees below the taps differ in depth. Each early region gets buffers
# after its tap while they bring its mean arrival nearer the latest region's,
# and a buffer that overshoots is taken out again.
proc remove_pad {inst} {
    global block
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[string match clock_pad_* [$output_net getName]]} {
        set kept $input_net
        set gone $output_net
    } else {
        set kept $output_net
        set gone $input_net
    }
    odb::dbInst_destroy $inst
    foreach iterm [$gone getITerms] {
        set owner [$iterm getInst]
        set held [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        $iterm disconnect
        $iterm connect $kept
        $owner setDoNotTouch $held
    }
    odb::dbNet_destroy $gone
}

set region_means [dict create]
foreach region $regions {
    dict set region_means $region [mean_arrival [tree_registers [$block findNet clock_tap_$region]]]
}
set latest [tcl::mathfunc::max {*}[dict values $region_means]]
set pads [dict create]
foreach region $regions {
    dict set pads $region 0
    set tap_inst [$block findInst clock_trunk_${region}_tap]
    set tap_net  [$block findNet clock_tap_$region]
    set location [$tap_inst getLocation]
    set registers [tree_registers $tap_net]
    set mean [mean_arrival $registers]
    while {$latest - $mean > 0.02} {
        set count [dict get $pads $region]
        $tap_inst setDoNotTouch 0
        $tap_net setDoNotTouch 0
        insert_buffer -net clock_tap_$region -buffer_cell $::env(CLOCK_PAD_CELL) \
            -buffer_name clock_pad_${region}_$count -net_name clock_pad_${region}_$count \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
        $tap_inst setDoNotTouch 1
        estimate_parasitics -placement
        set padded [mean_arrival $registers]
        if {abs($latest - $padded) >= abs($latest - $mean)} {
            foreach inst [$block getInsts] {
                if {[string match clock_pad_${region}_$count* [$inst getName]]} {
                    remove_pad $inst
                }
            }
            estimate_parasitics -placement
            break
        }
        set mean $padded
        dict incr pads $region
    }
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# Every net of a region's tree that carries the clock uninverted, with the
# late arrival at its driver and its load count
proc tree_nets {tap_net} {
    set nets {}
    set frontier [list [list $tap_net 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [list [[$inst findITerm X] getNet] $inverted]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
            if {!$inverted} {
                set loads [expr {[llength [$net getITerms]] - 1}]
                lappend nets [list $net [late_arrival [sta_pin $driver]] $loads]
            }
        }
        set frontier $next
    }
    return $nets
}

proc net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

set lead $::env(SRAM_CLOCK_LEAD)
set ram_report {}
foreach iterm $ram_clocks {
    set box [$iterm getBBox]
    set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set region [region_of {*}$pin_point]
    # A region without registers of its own has no tap, and its SRAM joins
    # the region whose tap is nearest.
    if {![dict exists $taps $region]} {
        set nearest Inf
        dict for {other tap} $taps {
            if {[distance $pin_point $tap] < $nearest} {
                set nearest [distance $pin_point $tap]
                set region $other
            }
        }
    }
    set mean [mean_arrival [tree_registers [$block findNet clock_tap_$region]]]
    set target [expr {$mean - $lead}]
    # With SRAM_CLOCK_BUFFER set, a buffer of its own drives the pin, so that
    # the pin's slew is the buffer's and the joined net carries one input.
    set net_target $target
    if {$::env(SRAM_CLOCK_BUFFER) ne ""} {
        set net_target [expr {$target - $::env(SRAM_CLOCK_BUFFER_DELAY)}]
    }

    # Each net is priced by its miss of the target in steps of SRAM_JOIN_STEP
    # and by the reach from the pin to its farthest load in steps of 200 um.
    # Nets already at the fanout limit are left out.
    set best {}
    set best_cost Inf
    foreach entry [tree_nets [$block findNet clock_tap_$region]] {
        lassign $entry net arrival loads
        if {$loads >= 8} continue
        if {[lsearch -exact $::env(SRAM_JOIN_SKIPPED_DRIVERS) [net_driver_master $net]] >= 0} continue
        if {$::env(SRAM_CLOCK_BUFFER) ne "" && [string match sram_clock_* [$net getName]]} continue
        set far 0
        foreach load [$net getITerms] {
            set load_box [$load getBBox]
            set far [expr {max($far, [distance $pin_point [list [$load_box xMin] [$load_box yMin]]])}]
        }
        set cost [expr {abs($arrival - $net_target) / $::env(SRAM_JOIN_STEP) + double($far) / [um 200]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$::env(SRAM_CLOCK_BUFFER) ne ""} {
        set role [lindex [split [[$iterm getInst] getName] .] end-1]
        set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_$role]
        $buffer setLocation {*}$pin_point
        $buffer setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block sram_clock_$role]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $pin_net
        $iterm connect $pin_net
    } else {
        $iterm connect $best
    }
    lappend ram_report [list [[$iterm getInst] getName] $region $mean $target [$best getName]]
}

# A buffered SRAM clock that lands more than 0.05 ns from its target joins
# the net that its miss points to, once, with reach weighed five times less.
if {$::env(SRAM_CLOCK_BUFFER) ne ""} {
    estimate_parasitics -placement
    set rejoined {}
    foreach entry $ram_report iterm $ram_clocks {
        lassign $entry name region mean target joined
        if {[catch {late_arrival [sta_pin $iterm]} arrival]} {
            puts "rejoin: $name has no arrival yet ($arrival), joined to $joined"
            continue
        }
        set miss [expr {$arrival - $target}]
        puts [format "rejoin: %s at %.3f ns, target %.3f ns" $name $arrival $target]
        if {abs($miss) <= 0.05} continue
        set buffer_input [[$block findInst sram_clock_buffer_[lindex [split $name .] end-1]] findITerm A]
        set joined_net [$buffer_input getNet]
        set joined_arrival [late_arrival [sta_pin [lindex [lmap i [$joined_net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]]]
        set net_target [expr {$joined_arrival - $miss}]
        set box [$iterm getBBox]
        set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set best {}
        set best_cost Inf
        foreach tree_entry [tree_nets [$block findNet clock_tap_$region]] {
            lassign $tree_entry net arrival loads
            if {$loads >= 8 && $net ne $joined_net} continue
            if {[string match sram_clock_* [$net getName]]} continue
            if {[lsearch -exact $::env(SRAM_JOIN_SKIPPED_DRIVERS) [net_driver_master $net]] >= 0} continue
            set far 0
            foreach load [$net getITerms] {
                set load_box [$load getBBox]
                set far [expr {max($far, [distance $pin_point [list [$load_box xMin] [$load_box yMin]]])}]
            }
            # The buffer's input is one small load, so reach weighs less here.
            set cost [expr {abs($arrival - $net_target) / $::env(SRAM_JOIN_STEP) + double($far) / [um 1000]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best ne "" && $best ne $joined_net} {
            $buffer_input disconnect
            $buffer_input connect $best
            lappend rejoined [list $name $miss [$best getName]]
        }
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Spare register clocks
# ------------------------------------------------------------------------------

# Each spare register joins the tree like an SRAM clock, at the net that
# gives its region's mean arrival at the least reach, with no lead. Joined at
# the nearest leaf with room instead, a spare took up to 300 um of wire and
# 168 ps of clock slew against 150 ps, because the loop's and the tables'
# leaves near the dense clusters are gated.
set spare_report {}
foreach iterm $spare_clocks {
    set point [center [$iterm getInst]]
    set region [region_of {*}$point]
    set target [mean_arrival [tree_registers [$block findNet clock_tap_$region]]]
    set best {}
    set best_cost Inf
    foreach entry [tree_nets [$block findNet clock_tap_$region]] {
        lassign $entry net arrival loads
        if {$loads >= $::env(ECO_LEAF_LIMIT)} continue
        set far 0
        foreach load [$net getITerms] {
            set load_box [$load getBBox]
            set far [expr {max($far, [distance $point [list [$load_box xMin] [$load_box yMin]]])}]
        }
        set cost [expr {abs($arrival - $target) / 0.1 + double($far) / [um 200]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} {
        error "no tree net in $region has room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend spare_report [list [[$iterm getInst] getName] $region $target [$best getName]]
}

# ------------------------------------------------------------------------------
# SRAM read capture
# ------------------------------------------------------------------------------

# An SRAM's read data has one cycle less the access time, and the tree may
# clock its gated capture registers before the SRAM. With SRAM_CAPTURE_LAG
# set, the clock pins that feed those registers (their clock gate's, or their
# own) get up to two buffers in front of them, each group of one net at a
# time, while their earliest register stays more than half a buffer short of
# that lag behind the SRAM. The paths that these registers start have slack.
proc capture_pins {ram} {
    set pins [dict create]
    foreach iterm [$ram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
            set pin $clock_pin
            foreach clock_iterm [[$clock_pin getNet] getITerms] {
                if {![$clock_iterm isOutputSignal]} continue
                set driver [$clock_iterm getInst]
                if {[string match *gcp* [[$driver getMaster] getName]]} {
                    set pin [$driver findITerm CLK]
                } elseif {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                    foreach upper [[[$driver findITerm A] getNet] getITerms] {
                        if {[$upper isOutputSignal] && [string match *gcp* [[[$upper getInst] getMaster] getName]]} {
                            set pin [[$upper getInst] findITerm CLK]
                        }
                    }
                }
            }
            set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {![dict exists $pins $key]} {
                dict set pins $key [list $pin {}]
            }
            set entry [dict get $pins $key]
            dict set pins $key [list $pin [concat [lindex $entry 1] [list [sta_pin $clock_pin]]]]
        }
    }
    dict values $pins
}

set capture_report {}
set capture_count 0
set ram_sta_pins {}
foreach ram_iterm $ram_clocks {
    lappend ram_sta_pins [sta_pin $ram_iterm]
}
if {$::env(SRAM_CAPTURE_LAG) ne ""} {
    set lag $::env(SRAM_CAPTURE_LAG)
    set capture_registers [dict create]
    foreach ram_iterm $ram_clocks {
        foreach entry [capture_pins [$ram_iterm getInst]] {
            foreach register [lindex $entry 1] {
                dict set capture_registers [get_full_name $register] 1
            }
        }
    }

    # No capture register may pass the latest register of the tree as built,
    # or SRAM_CAPTURE_SPREAD after the earliest sink where that is later, so
    # that the skew stays within its limit.
    set latest 0.0
    set earliest_sink Inf
    foreach pin [concat [register_clock_pins core_clk] $ram_sta_pins] {
        set latest [expr {max($latest, [late_arrival $pin])}]
        set earliest_sink [expr {min($earliest_sink, [late_arrival $pin])}]
    }
    set latest [expr {max($latest, $earliest_sink + $::env(SRAM_CAPTURE_SPREAD))}]

    foreach ram_iterm $ram_clocks {
        set ram [$ram_iterm getInst]
        set groups [dict create]
        foreach entry [capture_pins $ram] {
            lassign $entry pin registers
            # A gate that also clocks other registers keeps its place.
            if {[string match *gcp* [[[$pin getInst] getMaster] getName]]} {
                set below [tree_registers [[[$pin getInst] findITerm GCLK] getNet]]
                set others 0
                foreach register $below {
                    if {![dict exists $capture_registers [get_full_name $register]]} {
                        incr others
                    }
                }
                if {$others > 0} {
                    lappend capture_report [list [$ram getName] [get_full_name [sta_pin $pin]] 0 0.0 0.0 "kept, $others other registers"]
                    continue
                }
            }
            dict lappend groups [[$pin getNet] getName] $entry
        }
        dict for {net_name entries} $groups {
            for {set round 0} {$round < 2} {incr round} {
                set ram_arrival [late_arrival [sta_pin $ram_iterm]]
                set earliest Inf
                set last 0.0
                set load_pins {}
                foreach entry $entries {
                    lassign $entry pin registers
                    lappend load_pins [sta_pin $pin]
                    foreach register $registers {
                        set earliest [expr {min($earliest, [late_arrival $register])}]
                        set last [expr {max($last, [late_arrival $register])}]
                    }
                }
                set shortfall [expr {$ram_arrival + $lag - $earliest}]
                if {$shortfall < 0.08} break
                set location [center [[lindex $entries 0 0] getInst]]
                set name capture_[incr capture_count]
                insert_buffer -net $net_name -load_pins $load_pins -buffer_cell $::env(CLOCK_PAD_CELL) \
                    -buffer_name $name -net_name $name \
                    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
                estimate_parasitics -placement
                set moved_last 0.0
                foreach entry $entries {
                    foreach register [lindex $entry 1] {
                        set moved_last [expr {max($moved_last, [late_arrival $register])}]
                    }
                }
                if {$moved_last > $latest} {
                    # Past the latest register the buffer would widen the skew.
                    # The inserted buffer drives the moved pins; its name carries a suffix.
                    set buffer {}
                    foreach iterm [[[lindex $entries 0 0] getNet] getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set buffer [$iterm getInst]
                        }
                    }
                    set input_net [[$buffer findITerm A] getNet]
                    set output_net [[$buffer findITerm X] getNet]
                    foreach entry $entries {
                        set pin [lindex $entry 0]
                        $pin disconnect
                        $pin connect $input_net
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output_net
                    estimate_parasitics -placement
                    lappend capture_report [list [$ram getName] $net_name [llength $entries] $earliest $shortfall "taken back"]
                    break
                }
                set net_name [[[lindex $entries 0 0] getNet] getName]
                lappend capture_report [list [$ram getName] $net_name [llength $entries] $earliest $shortfall "buffer $name"]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock lag of named registers
# ------------------------------------------------------------------------------

# Registers named in CLOCK_LAG_REGISTERS take their clock one buffer later,
# one leaf net at a time, where their incoming paths are short of time and
# their outgoing paths have it. The same bound as for the capture registers
# keeps the skew.
set lag_report {}
if {$::env(CLOCK_LAG_REGISTERS) ne ""} {
    set lag_groups [dict create]
    foreach pin [register_clock_pins core_clk] {
        set name [get_full_name [get_property $pin instance]]
        foreach pattern $::env(CLOCK_LAG_REGISTERS) {
            if {[string match $pattern $name]} {
                dict lappend lag_groups [get_full_name [get_nets -of_objects $pin]] $pin
                break
            }
        }
    }
    if {[dict size $lag_groups] == 0} {
        error "no register matches CLOCK_LAG_REGISTERS"
    }
    set lag_buffers {}
    dict for {net_name pins} $lag_groups {
        set first [$block findInst [get_full_name [get_property [lindex $pins 0] instance]]]
        set location [center $first]
        set name clock_lag_[incr capture_count]
        insert_buffer -net $net_name -load_pins $pins -buffer_cell $::env(CLOCK_PAD_CELL) \
            -buffer_name $name -net_name $name \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
        lappend lag_buffers [list $net_name $pins]
    }
    estimate_parasitics -placement

    # A group that would pass the bound is taken back.
    set bound [expr {$::env(SRAM_CAPTURE_LAG) ne "" ? $latest : Inf}]
    foreach entry $lag_buffers {
        lassign $entry net_name pins
        set group_latest 0.0
        foreach pin $pins {
            set group_latest [expr {max($group_latest, [late_arrival $pin])}]
        }
        set register [$block findInst [get_full_name [get_property [lindex $pins 0] instance]]]
        set clock_net [[$register findITerm CLK] getNet]
        if {$group_latest <= $bound} {
            lappend lag_report [list $net_name [llength $pins] $group_latest "lagged"]
            continue
        }
        set buffer {}
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set input_net [[$buffer findITerm A] getNet]
        foreach pin $pins {
            set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm CLK]
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $clock_net
        lappend lag_report [list $net_name [llength $pins] $group_latest "taken back"]
    }
    estimate_parasitics -placement
}

# A leaf counts as ungated when buffers and inverters alone lead from it to
# core_clk.
proc ungated_leaf {net} {
    for {set steps 0} {$steps < 64} {incr steps} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Tree results
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set ram_pins {}
foreach iterm $ram_clocks {
    lappend ram_pins [sta_pin $iterm]
}

proc clock_network_fanout {} {
    global block
    set worst 0
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set worst [expr {max($worst, $loads)}]
        if {$loads > 8} {
            incr over
        }
    }
    list $worst $over
}

proc report_tree {file title} {
    global ram_pins
    puts $file $title
    clock_lines $file
    foreach pin $ram_pins {
        puts $file [format "  %-28s %8.3f ns" [lindex [split [get_full_name $pin] .] 1] [late_arrival $pin]]
    }
    lassign [clock_network_fanout] worst over
    puts $file [format "  %-28s %8d" clock_max_fanout $worst]
    puts $file [format "  %-28s %8d" clock_nets_over_8 $over]
}

set tree_report [open [file join $output_dir clock_tree.rpt] w]
dict for {region tap} $taps {
    puts $tree_report [format "tap %-10s %9.2f %9.2f um  %5d sinks" $region \
        [expr {double([lindex $tap 0]) / $dbu}] [expr {double([lindex $tap 1]) / $dbu}] [llength [dict get $sinks $region]]]
}
puts $tree_report [format "%-14s %5d cells, %d repeaters a branch" trunk [llength $trunk_cells] $repeaters]
dict for {region count} $pads {
    puts $tree_report [format "pad %-10s %5d buffers, mean below the tap before %.3f ns" $region $count [dict get $region_means $region]]
}
foreach entry $ram_report {
    lassign $entry name region mean target net
    puts $tree_report [format "%-44s %-10s mean %.3f target %.3f on %s" $name $region $mean $target $net]
}
foreach entry $spare_report {
    puts $tree_report [format "%-44s %-10s mean %.3f on %s" {*}$entry]
}
if {[info exists rejoined]} {
    foreach entry $rejoined {
        puts $tree_report [format "%-44s rejoined, %.3f ns from its target, on %s" {*}$entry]
    }
}
foreach entry $lag_report {
    puts $tree_report [format "lag %-40s %2d registers, latest %.3f ns, %s" {*}$entry]
}
foreach entry $capture_report {
    puts $tree_report [format "capture %-34s %-40s %2d pins, earliest %.3f ns, %.3f ns short, %s" {*}$entry]
}
report_tree $tree_report "after the tree, slow corner, placement parasitics"
close $tree_report

# ------------------------------------------------------------------------------
# Room for the clip guard
# ------------------------------------------------------------------------------

# The ECO revision hangs five registers on ungated core_clk leaves near the
# control unit, so enough leaves there must stay below the fanout limit.
set control_points {}
foreach inst [$block getInsts] {
    if {[string match u_control.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend control_points [center $inst]
    }
}
if {[llength $control_points] == 0} {
    error "no control register found for the clip-guard leaf check"
}

set reach [um $::env(ECO_LEAF_REACH)]
set room_leaves {}
foreach net [$block getNets] {
    set flops 0
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0 || $driver eq "NULL" || $loads >= $::env(ECO_LEAF_LIMIT)} continue
    if {![ungated_leaf $net]} continue
    set driver_point [center $driver]
    foreach point $control_points {
        if {[distance $point $driver_point] <= $reach} {
            lappend room_leaves [list [$net getName] $loads]
            break
        }
    }
}
set tree_report [open [file join $output_dir clock_tree.rpt] a]
puts $tree_report [format "ungated core_clk leaves of fewer than %d sinks within %s um of control: %d (need %d)" \
    $::env(ECO_LEAF_LIMIT) $::env(ECO_LEAF_REACH) [llength $room_leaves] $::env(ECO_LEAF_COUNT)]
foreach entry $room_leaves {
    puts $tree_report [format "  %-40s %d sinks" {*}$entry]
}
close $tree_report
if {[llength $room_leaves] < $::env(ECO_LEAF_COUNT)} {
    error "only [llength $room_leaves] ungated leaves near control have room for the clip guard"
}

# ------------------------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the constraints are
# read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set timing_report [open [file join $output_dir sram_timing.rpt] w]
timing_table $timing_report "before repair, placement parasitics"

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set cells_hold [llength [$block getInsts]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_table $timing_report "after repair, placement parasitics"
puts $timing_report [format "  %-24s %8d" cells_from_setup_repair [expr {$cells_setup - $cells_before}]]
puts $timing_report [format "  %-24s %8d" cells_from_hold_repair [expr {$cells_hold - $cells_setup}]]
close $timing_report

set tree_report [open [file join $output_dir clock_tree.rpt] a]
report_tree $tree_report "after repair, slow corner, placement parasitics"
close $tree_report

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area                                                > [file join $output_dir area.rpt]
report_checks -path_delay max -corner slow -group_path_count 10  > [file join $output_dir setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10  > [file join $output_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]
write_summary [file join $output_dir summary.rpt]

write_db      [file join $output_dir $::env(DESIGN_NAME).odb]
write_def     [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog [file join $output_dir $::env(DESIGN_NAME).v]
