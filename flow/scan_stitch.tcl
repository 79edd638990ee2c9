# ------------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by location
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(SPARE_DB)
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domain_of [dict create]
foreach clock_name {core_clk conv_clk} {
    foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain_of [$inst getName]]} {
            error "[$inst getName] is clocked by both clocks"
        }
        dict set domain_of [$inst getName] $clock_name
    }
}

set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*gcp* [$master getName]]
        && ![dict exists $domain_of [$inst getName]]} {
        puts "no chain for [$inst getName] ([$master getName])"
        incr unscanned
    }
}
if {$unscanned > 0} {
    error "$unscanned registers belong to no scan domain"
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# A synchronizer's first stage may drive nothing but its second stage, so the
# second stage always follows it in the chain. The pair is ordered as one unit
# at the first stage's place.
set follower [dict create]
set followed [dict create]
dict for {name clock_name} $domain_of {
    set leaf [lindex [split $name .] end]
    if {![string match stage1* $leaf] || ![regexp -nocase {sync|reset} $name]} continue
    set inst  [$block findInst $name]
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $name} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        error "first stage $name drives [llength $loads] pins"
    }
    set next [[lindex $loads 0] getInst]
    if {![dict exists $domain_of [$next getName]] || [dict get $domain_of [$next getName]] ne $clock_name} {
        error "first stage $name drives [$next getName], which is no flop of $clock_name"
    }
    dict set follower $name [$next getName]
    dict set followed [$next getName] $name
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain is cut into strips of equal flop count from west to east. A chain
# runs north through the western half of its strip and back south through the
# eastern half, so it starts and ends near the scan pins on the south edge.
set band_height [expr {round(40.0 * $dbu)}]

proc snake {units direction} {
    global band_height
    set bands [dict create]
    foreach unit $units {
        lassign $unit x y
        dict lappend bands [expr {$y / $band_height}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set band [lsort -integer -index 0 [dict get $bands $key]]
        if {!$east} {
            set band [lreverse $band]
        }
        set east [expr {!$east}]
        lappend order {*}$band
    }
    return $order
}

proc chain_orders {units count} {
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set chains {}
    set strip {}
    set filled 0
    set chain 1
    foreach unit $units {
        lappend strip $unit
        incr filled [llength [lindex $unit 2]]
        if {$chain < $count && $filled >= round(double($total) * $chain / $count)} {
            lappend chains $strip
            set strip {}
            incr chain
        }
    }
    lappend chains $strip
    set orders {}
    foreach strip $chains {
        set half [expr {[llength $strip] / 2}]
        set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] north] \
                          [snake [lrange $strip $half end] south]]
        set flops {}
        foreach unit $order {
            lappend flops {*}[lindex $unit 2]
        }
        lappend orders $flops
    }
    return $orders
}

set units [dict create core_clk {} conv_clk {}]
dict for {name clock_name} $domain_of {
    if {[dict exists $followed $name]} continue
    set members [list $name]
    if {[dict exists $follower $name]} {
        lappend members [dict get $follower $name]
    }
    lassign [center [$block findInst $name]] x y
    dict lappend units $clock_name [list $x $y $members]
}

# Chains 0 to 6 shift on core_clk and chain 7 on conv_clk
set chains {}
set index 0
foreach {clock_name count} [string map {: " "} $::env(SCAN_CHAINS)] {
    foreach flops [chain_orders [dict get $units $clock_name] $count] {
        lappend chains [list $index $clock_name $flops]
        incr index
    }
}

# A flop without a reset holds an unknown value until data reaches it, and
# in operation scan_out shows its chain's last flop. Each chain therefore ends
# on the nearest flop with a reset that belongs to no synchronizer.
proc has_reset {name} {
    global block
    set net [[[$block findInst $name] findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {$driver eq ""} {
            return 1
        } elseif {[string match sg13g2_tie* [$driver getName]]} {
            return 0
        } elseif {![regexp {^sg13g2_(buf|inv)_} [$driver getName]]} {
            return 1
        }
        set net [$input getNet]
    }
    return 0
}

set ended {}
foreach chain $chains {
    lassign $chain index clock_name flops
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0} {
        set name [lindex $flops $last]
        if {![dict exists $follower $name] && ![dict exists $followed $name] && [has_reset $name]} break
        incr last -1
    }
    if {$last < 0} {
        error "chain $index has no flop with a reset to end on"
    }
    set name [lindex $flops $last]
    lappend ended [list $index [lreplace $flops $last $last] $name $clock_name]
}
set chains {}
foreach entry $ended {
    lassign $entry index flops name clock_name
    lappend chains [list $index $clock_name [concat $flops [list $name]]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The scan outputs are tied low until now. Their port buffers take the last
# flop of each chain, and the tie cell goes once nothing else uses it.
set tie_nets {}
foreach chain $chains {
    lassign $chain index clock_name flops
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $index has no scan ports"
    }

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $source
    }
    foreach name $flops {
        set inst [$block findInst $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [[$inst findITerm Q] getNet]
    }

    set output_net [$scan_out getNet]
    set port_driver {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_driver [$iterm getInst]
        }
    }
    if {$port_driver eq ""} {
        error "scan_out\[$index\] has no driver"
    }
    set input [$port_driver findITerm A]
    set tie_net [$input getNet]
    if {$input eq "NULL" || $tie_net eq "NULL"} {
        error "scan_out\[$index\] is driven by [$port_driver getName], which is no port buffer"
    }
    lappend tie_nets $tie_net
    $input disconnect
    $input connect $source
}

foreach tie_net [lsort -unique $tie_nets] {
    set loads 0
    set tie_cell {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_cell [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
        if {$tie_cell ne ""} {
            odb::dbInst_destroy $tie_cell
        }
    }
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

set tree_buffers 0
set tree_fanout  0
set tree_sinks   0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr tree_buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                incr tree_sinks
            }
        }
        set tree_fanout [expr {max($tree_fanout, $loads)}]
    }
    set frontier $next
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set file [open [file join $output_dir chains.txt] w]
puts $file "# chain clock scan_in scan_out length, then its flops from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index clock_name flops
    puts $file "chain $index $clock_name scan_in\[$index\] scan_out\[$index\] [llength $flops]"
    foreach name $flops {
        puts $file $name
    }
}
close $file

set report [open [file join $output_dir stitch.rpt] w]
foreach chain $chains {
    lassign $chain index clock_name flops
    set length 0
    set previous {}
    foreach name $flops {
        set here [center [$block findInst $name]]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0])
                                        + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    puts $report [format "chain %d  %-9s %6d flops %9.0f um" $index $clock_name [llength $flops] [expr {double($length) / $dbu}]]
}
puts $report [format "%-24s %6d" synchronizer_pairs [dict size $follower]]
puts $report [format "%-24s %6d" scan_en_buffers $tree_buffers]
puts $report [format "%-24s %6d" scan_en_sinks $tree_sinks]
puts $report [format "%-24s %6d" scan_en_max_fanout $tree_fanout]
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]

write_db      [file join $output_dir $::env(DESIGN_NAME).odb]
write_def     [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog [file join $output_dir $::env(DESIGN_NAME).v]
