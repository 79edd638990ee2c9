# ------------------------------------------------------------------------------
# current_shapes.tcl    supply metal and signal wiring for current density
# ------------------------------------------------------------------------------

read_db $::env(CURRENT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set out   [open $::env(CURRENT_SHAPES) w]
puts $out "units [$block getDefUnits]"

# ------------------------------------------------------------------------------
# Supply straps, rails and vias
# ------------------------------------------------------------------------------

# Each via is written with its cut count and its metal on both layers, so a
# segment that ends inside a via's enclosure still finds its metal.
set via_cuts [dict create]
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        error "no supply net $net"
    }
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            set cuts 0
            set cut_layer ""
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                } else {
                    puts $out "enclosure $net [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
                }
            }
            puts $out "via $net $cut_layer $x $y $cuts [$via getName]"
        }
    }
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supply pins of the cells and macros
# ------------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
        dict set masters $name 1
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    puts $out "master $name [$mterm getName] $net [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    lassign [$inst getOrigin] x y
    puts $out "inst [$inst getName] $name [$inst getOrient] $x $y [$master isBlock]"
}

# ------------------------------------------------------------------------------
# Signal wiring by net
# ------------------------------------------------------------------------------

# Narrowest wire on each layer and fewest cuts on each cut layer, over the whole
# net. The rule's width stands for every path of a net with a non-default rule.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    set widths [dict create]
    set fewest [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        # 0 PATH, 1 JUNCTION, 2 SHORT, 3 VWIRE, 6 VIA, 7 TECH_VIA
        if {$opcode == 0 || $opcode == 1 || $opcode == 2 || $opcode == 3} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set width [$layer_rule getWidth]
                }
            }
            set name [$layer getName]
            if {![dict exists $widths $name] || $width < [dict get $widths $name]} {
                dict set widths $name $width
            }
        } elseif {$opcode == 6 || $opcode == 7} {
            set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
            set cuts 0
            set cut_layer ""
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [[$shape getTechLayer] getName]
                }
            }
            if {![dict exists $fewest $cut_layer] || $cuts < [dict get $fewest $cut_layer]} {
                dict set fewest $cut_layer $cuts
            }
        }
    }
    puts $out "net [$net getName] [$net getSigType] $widths | $fewest"
}

close $out
puts "shapes written to $::env(CURRENT_SHAPES)"
