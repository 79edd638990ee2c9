# ------------------------------------------------------------------------------
# trial_outline.tcl    block abstract routed and fed inside a trial top
# ------------------------------------------------------------------------------

set design  $::env(DESIGN_NAME)
set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir
set faults 0

proc fault {text} {
    global faults
    if {$faults < 30} {
        puts "FAIL $text"
    }
    incr faults
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(TRIAL_LEF)

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    error "$::env(TRIAL_LEF) holds no macro $design"
}

# ------------------------------------------------------------------------------
# Top design
# ------------------------------------------------------------------------------

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_outline]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# The block sits TRIAL_MARGIN inside the die on every side. The margin must be
# a multiple of 30.24 um, which the track pitches (0.48 and 0.42 um), the site
# width and the row height (3.78 um) all divide. The block's pins then stay on
# the top's tracks, and the core, which the chip straps count from, is not
# snapped away from the block's edge.
set margin [expr {round($::env(TRIAL_MARGIN) * $dbu)}]
set width  [$master getWidth]
set height [$master getHeight]
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + 2 * $margin}]

set block_inst [odb::dbInst_create $block $master u_block]
$block_inst setOrient R0
$block_inst setLocation $margin $margin
$block_inst setPlacementStatus FIRM

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [microns $die_x] [microns $die_y]] \
    -core_area [list [microns $margin] [microns $margin] \
                     [microns [expr {$margin + $width}]] [microns [expr {$margin + $height}]]]

set core [$block getCoreArea]
if {[$core xMin] != $margin || [$core yMin] != $margin} {
    error "the core starts at ([microns [$core xMin]], [microns [$core yMin]]) um, not on the block's corner"
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Ports on the frame
# ------------------------------------------------------------------------------

# Each block pin gets a port of its own name, shape and layer at the nearest
# point of the die edge on the block's side.
set ports 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set net  [odb::dbNet_create $block $name]
    [$block_inst findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    $bterm setSigType SIGNAL

    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $shapes] != 1} {
        fault "pin $name has [llength $shapes] shapes, the trial takes one"
        continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    if {[$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        fault "pin $name lies on [$layer getName], outside Metal2 to Metal5"
    }
    set distances [dict create west $x1 east [expr {$width - $x2}] south $y1 north [expr {$height - $y2}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {[dict get $distances $side] != 0} {
        fault "pin $name lies [microns [dict get $distances $side]] um inside the block's $side edge"
    }
    set along_x [expr {$x2 - $x1}]
    set along_y [expr {$y2 - $y1}]
    switch $side {
        west  {set box [list 0 [expr {$y1 + $margin}] $along_x [expr {$y2 + $margin}]]}
        east  {set box [list [expr {$die_x - $along_x}] [expr {$y1 + $margin}] $die_x [expr {$y2 + $margin}]]}
        south {set box [list [expr {$x1 + $margin}] 0 [expr {$x2 + $margin}] $along_y]}
        north {set box [list [expr {$x1 + $margin}] [expr {$die_y - $along_y}] [expr {$x2 + $margin}] $die_y]}
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr ports
}
puts "trial outline [microns $die_x] x [microns $die_y] um, block at ([microns $margin], [microns $margin]) um, $ports ports"

# ------------------------------------------------------------------------------
# Signal routing
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc [file join $out_dir drc.rpt] -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1

# Violations as the router counts them and as its report lists them
set violations [detailed_route_num_drvs]
set drc_file [file join $out_dir drc.rpt]
if {![file exists $drc_file]} {
    error "the router wrote no $drc_file"
}
set listed 0
set report [open $drc_file]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
        incr listed
    }
}
close $report
if {$listed != $violations} {
    fault "the router counts $violations DRC violations, $drc_file lists $listed"
}
if {$violations > 0} {
    fault "the router leaves $violations DRC violations, listed in $drc_file"
}

# ------------------------------------------------------------------------------
# Opens and unreached pins
# ------------------------------------------------------------------------------

proc touches {a b} {
    expr {[lindex $a 0] eq [lindex $b 0]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]
          && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

# Parts of a shape {layer x1 y1 x2 y2} outside a box {x1 y1 x2 y2}
proc minus {shape box} {
    lassign $shape layer x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
        return [list $shape]
    }
    set parts {}
    if {$by1 > $y1} {lappend parts [list $layer $x1 $y1 $x2 $by1]}
    if {$by2 < $y2} {lappend parts [list $layer $x1 $by2 $x2 $y2]}
    set low  [expr {max($y1, $by1)}]
    set high [expr {min($y2, $by2)}]
    if {$bx1 > $x1} {lappend parts [list $layer $x1 $low $bx1 $high]}
    if {$bx2 < $x2} {lappend parts [list $layer $bx2 $low $x2 $high]}
    return $parts
}

# Wire shapes of one net as {layer x1 y1 x2 y2}; a via stands on both of its
# metal layers.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend shapes [list [$layer getName] {*}$box]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
        }
    }
    return $shapes
}

# The router lands on a block pin under the block's own OBS without a
# violation, though a router that keeps out of OBS could not. A block pin
# therefore counts as reached only where a wire meets a part of it free of
# OBS on its layer.
set block_obs [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend block_obs [$layer getName] [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc free_parts {shape} {
    global block_obs
    set parts [list $shape]
    if {[dict exists $block_obs [lindex $shape 0]]} {
        foreach box [dict get $block_obs [lindex $shape 0]] {
            set left {}
            foreach part $parts {
                lappend left {*}[minus $part $box]
            }
            set parts $left
        }
    }
    return $parts
}

proc meets {parts shape} {
    foreach part $parts {
        if {[touches $part $shape]} {
            return 1
        }
    }
    return 0
}

set wired 0
set routed 0
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fault "net $name is not routed"
        continue
    }
    incr wired
    set shapes [wire_shapes $wire]
    set wire_length [expr {$wire_length + [$wire getLength]}]

    # Pins of the net as {name layer parts}: the port and the block's pin
    set terminals {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend terminals [list "port $name" $layer \
                    [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                lappend terminals [list "block pin $name" $layer [free_parts [list $layer \
                    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]]
            }
        }
    }

    # Shapes joined to the first reached pin, grown by touch
    set count [llength $shapes]
    set seen [lrepeat $count 0]
    set group {}
    set reached {}
    foreach terminal $terminals {
        lassign $terminal label layer parts
        set hits {}
        for {set i 0} {$i < $count} {incr i} {
            if {[meets $parts [lindex $shapes $i]]} {
                lappend hits $i
            }
        }
        lappend reached [llength $hits]
        if {[llength $parts] == 0} {
            fault "unreached pin: $label lies under the block's OBS on $layer"
            continue
        }
        if {[llength $hits] == 0} {
            fault "unreached pin: $label has no wire on its free part on $layer"
            continue
        }
        if {[llength $group] > 0} continue
        set pending $hits
        foreach i $hits {
            lset seen $i 1
        }
        while {[llength $pending] > 0} {
            set i [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend group $i
            for {set j 0} {$j < $count} {incr j} {
                if {[lindex $seen $j] == 0 && [touches [lindex $shapes $i] [lindex $shapes $j]]} {
                    lset seen $j 1
                    lappend pending $j
                }
            }
        }
    }
    set open 0
    foreach terminal $terminals hits $reached {
        if {$hits == 0} continue
        set joined 0
        foreach i $group {
            if {[meets [lindex $terminal 2] [lindex $shapes $i]]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            set open 1
        }
    }
    if {$open} {
        fault "net $name is open between its port and the block's pin"
    }
    if {[llength $terminals] != 2} {
        fault "net $name has [llength $terminals] pin shapes, two expected"
    }
    if {!$open && 0 ni $reached && [llength $terminals] == 2} {
        incr routed
    }
}
puts [format "signal nets %d of %d with wires, %d joined to both pins, wire length %.1f um, %d DRC violations" \
    $wired $ports $routed [expr {double($wire_length) / $dbu}] $violations]

# ------------------------------------------------------------------------------
# Chip straps
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The chip's straps repeat every FEED_PITCH from FEED_OFFSET above the block's
# lower edge, VDD first and VSS half a pitch later, which is where the feed
# points were computed.
set pin_layer  $::env(FEED_PIN_LAYER)
set chip_layer $::env(FEED_CHIP_LAYER)
set strap_width [expr {double([[$tech findLayer $chip_layer] getWidth]) / $dbu}]
if {[info exists ::env(FEED_CHIP_WIDTH)] && $::env(FEED_CHIP_WIDTH) ne ""} {
    set strap_width $::env(FEED_CHIP_WIDTH)
}
set nets $::env(FEED_NETS)
set half_pitch [expr {double($::env(FEED_PITCH)) / [llength $nets]}]

define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer $chip_layer -width $strap_width -pitch $::env(FEED_PITCH) \
    -spacing [expr {$half_pitch - $strap_width}] -offset $::env(FEED_OFFSET) -starts_with POWER

define_pdn_grid -name block -macro -instances u_block -grid_over_boundary
add_pdn_connect -grid block -layers [list $pin_layer $chip_layer]
pdngen

# ------------------------------------------------------------------------------
# Joined points against the feed points
# ------------------------------------------------------------------------------

# Feed points of the level, in block coordinates
set expected [dict create]
set current ""
set source [open $::env(TRIAL_FEED_POINTS)]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*sources\.(\S+)\s*=} $line -> net]} {
        set current $net
        dict set expected $net {}
    } elseif {[regexp {^\s*\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        if {$current eq "" || $layer ne $pin_layer} {
            close $source
            error "$::env(TRIAL_FEED_POINTS): can't read '$line'"
        }
        dict lappend expected $current [format "%.3f %.3f" $x $y]
    }
}
close $source

set summary {}
foreach net $nets {
    set joined {}
    set straps 0
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        fault "the trial has no net $net"
        continue
    }
    foreach swire [$db_net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[[$sbox getTechLayer] getName] eq $chip_layer} {
                    incr straps
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {$layers ne [list $pin_layer $chip_layer]} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2 - $margin}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2 - $margin}]
            lappend joined "[microns $x] [microns $y]"
        }
    }
    if {![dict exists $expected $net]} {
        fault "$::env(TRIAL_FEED_POINTS) lists no feed points of $net"
        continue
    }
    set feed [dict get $expected $net]
    set missing {}
    foreach point $feed {
        if {$point ni $joined} {
            lappend missing $point
        }
    }
    set extra {}
    foreach point $joined {
        if {$point ni $feed} {
            lappend extra $point
        }
    }
    if {[llength $joined] != [llength $feed]} {
        fault "$net has [llength $joined] joined points against [llength $feed] feed points"
    }
    foreach point [lrange $missing 0 4] {
        fault "$net feed point ($point) um is not joined"
    }
    foreach point [lrange $extra 0 4] {
        fault "$net joined point ($point) um is no feed point"
    }
    lappend summary [format "%-4s %3d %s straps, %4d joined points, %4d feed points" \
        $net $straps $chip_layer [llength $joined] [llength $feed]]
}
foreach line $summary {
    puts $line
}

write_def [file join $out_dir trial_outline.def]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults > 0} {
    error "trial outline FAILED, $faults faults"
}
puts "trial outline passed"
