# ------------------------------------------------------------------------------
# current_grid.tcl    static IR and wire currents of one supply net
# ------------------------------------------------------------------------------

read_db $::env(GRID_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set net   [$block findNet $::env(GRID_NET)]

# ------------------------------------------------------------------------------
# Kit resistances
# ------------------------------------------------------------------------------

# The database may carry the platform's cut resistances, a tenth of the kit's,
# so every layer takes its value from the technology LEF again.
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
    }
}
close $lef

# ------------------------------------------------------------------------------
# Supply voltages and instance power
# ------------------------------------------------------------------------------

foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(GRID_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# The power table names instances without the database's escapes.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(GRID_POWER)]
gets $table
set powered 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    if {![dict exists $instances $name]} {
        error "instance $name of the power table is not in $::env(GRID_DB)"
    }
    set inst [dict get $instances $name]
    psm::set_inst_power $inst [sta::cmd_scene] [lindex $fields 5]
    incr powered
}
close $table
puts "instance powers set: $powered"

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The solver feeds a net over every pin shape, and the block's pins run the
# whole length of each TopMetal1 strap. The pins are turned into plain strap
# metal, and one new pin holds the box of each feed point, as wide as the
# strap and as high as the feed list gives, so that it holds a node.
set straps [odb::dbSWire_create $net ROUTED]
set pin_boxes {}
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
set feed_pin [odb::dbBPin_create $bterm]
set feeds 0
set points [open $::env(GRID_FEEDS)]
gets $points
while {[gets $points line] >= 0} {
    lassign [split $line ,] point_net layer x y low high
    if {$point_net ne $::env(GRID_NET)} continue
    set x    [expr {round($x * $dbu)}]
    set y    [expr {round($y * $dbu)}]
    set low  [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]
    set found 0
    foreach box $pin_boxes {
        lassign $box box_layer x1 y1 x2 y2
        if {$box_layer ne $layer || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        odb::dbBox_create $feed_pin [$tech findLayer $layer] $x1 [expr {max($y1, $low)}] $x2 [expr {min($y2, $high)}]
        set found 1
        break
    }
    if {!$found} {
        error "feed point $line lies on no pin of $::env(GRID_NET)"
    }
    incr feeds
}
close $points
$feed_pin setPlacementStatus FIRM
puts "feed points: $feeds"

# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

analyze_power_grid -net $::env(GRID_NET) -enable_em -em_outfile $::env(GRID_CURRENTS) \
    -voltage_file $::env(GRID_VOLTAGES)
