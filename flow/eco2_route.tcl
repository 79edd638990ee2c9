# ------------------------------------------------------------------------------
# eco2_route.tcl    changed nets routed on Metal1 to Metal3
# ------------------------------------------------------------------------------

# The router moves neighbouring wires to make way, so this session holds every
# other net as special wiring, routes only the changed nets on the lower
# layers, and writes a DEF of those nets alone for the splice.

set output_dir $::env(STAGE_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# A second pass starts from the first pass's spliced DEF and routes again only
# the nets that the first pass's violations name
set pass [expr {[info exists ::env(ECO2_SECOND_PASS)] ? 2 : 1}]
set suffix [expr {$pass == 2 ? "_second" : ""}]
read_def [file join $output_dir [expr {$pass == 2 ? "spliced_first.def" : "patched.def"}]]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc upper_wire_layers {net} {
    set layers {}
    if {[$net getWire] eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia] && ![regexp {^Metal[123]$} [[$shape getTechLayer] getName]]} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# A net that only gains loads keeps its wires, and the router adds the
# branches to them. A net routed anew has no wires left.
set route_nets {}
set branch_nets {}
set again_nets {}
set nets [open $::env(ECO2_NETS)]
while {[gets $nets line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line] net_name kind
    set net [$block findNet $net_name]
    # A net that a violation names but that has wires above Metal3 stays
    # held, and its neighbour in the violation is routed again alone
    if {$kind eq "again" && [llength [upper_wire_layers $net]] > 0} {
        puts "held: $net_name has wires above Metal3"
        continue
    }
    lappend route_nets $net
    if {$kind eq "branch"} {
        lappend branch_nets $net
    }
    if {$kind eq "again"} {
        lappend again_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
close $nets

# Upper-layer shapes of the branch nets, which must come out unchanged
proc upper_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set name [$via getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        if {![regexp {^(Metal[123]|Via[12])} $name]} {
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}

set upper_before [dict create]
foreach net $branch_nets {
    dict set upper_before [$net getName] [upper_shapes $net]
}
foreach net $again_nets {
    dict set upper_before [$net getName] {}
}

# Windows around the changed nets, in which other wires are kept as obstacles
set margin [expr {60 * $dbu}]
set windows {}
foreach net $route_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                         [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc in_window {box} {
    global windows
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Nets beside the used spare cells
# ------------------------------------------------------------------------------

# Held wires over a spare cell left its pins without access, and the router
# stopped with shorts at them. Local nets with wires within 0.5 um of a used
# spare cell, and none above Metal3, are routed again with the changed nets on
# the lower layers.
set spare_boxes {}
set used [open [expr {$pass == 2 ? "/dev/null" : $::env(ECO2_USED)}]]
while {[gets $used line] >= 0} {
    set inst [$block findInst [lindex [split $line] 0]]
    if {$inst eq "NULL"} {
        puts "ECO-FAIL no spare cell [lindex [split $line] 0]"
        continue
    }
    set box [$inst getBBox]
    set reach [expr {$dbu / 2}]
    lappend spare_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                             [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
close $used

proc near_spare {net} {
    global spare_boxes
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        foreach spare_box $spare_boxes {
            lassign $spare_box x0 y0 x1 y1
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                return 1
            }
        }
    }
    return 0
}

# Only local nets, whose pins lie within 100 um of each other, so that no
# route reaches far from the cluster
proc local_net {net} {
    global dbu
    set box [[$net getWire] getBBox]
    expr {[$box dx] <= 100 * $dbu && [$box dy] <= 100 * $dbu}
}

set routed_names {}
foreach net $route_nets {
    lappend routed_names [$net getName]
}
set nearby_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed_names || [$net getWire] eq "NULL"} continue
    if {[llength [upper_shapes $net]] == 0 && [near_spare $net] && [local_net $net]} {
        lappend nearby_nets $net
    }
}

set nearby_file [open [file join $output_dir nearby_nets$suffix.txt] w]
puts $nearby_file "# net kind: nets beside the used spare cells, routed again on the lower layers"
foreach net $nearby_nets {
    puts $nearby_file "[$net getName] nearby"
    odb::dbWire_destroy [$net getWire]
    lappend route_nets $net
    lappend routed_names [$net getName]
    dict set upper_before [$net getName] {}
}
close $nearby_file
puts "nets beside the used spare cells routed again: [llength $nearby_nets]"

# Their pins may lie far from the changed nets, so each gets a window too
foreach net $nearby_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} continue
    lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                         [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# ------------------------------------------------------------------------------
# Other nets held as special wiring
# ------------------------------------------------------------------------------

set held      {}
set dropped   0
set shape     [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed_names} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![in_window [$wire getBBox]]} {
        odb::dbNet_destroy $net
        incr dropped
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "held nets [llength $held], nets outside the windows dropped $dropped, nets to route [llength $route_nets]"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The top layer stays at Metal5, so that the branch nets' upper wires are
# kept; the changed nets themselves keep to Metal1 to Metal3.
set_routing_layers -signal Metal1-Metal5
set_net_routing -layers Metal1-Metal3 $routed_names
global_route -critical_nets_percentage 0
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -no_timing \
    -output_drc [file join $output_dir route_drc$suffix.rpt]

foreach net $route_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        puts "ECO-FAIL [$net getName] has no wire"
    }
}
foreach net [concat $branch_nets $nearby_nets $again_nets] {
    if {[upper_shapes $net] ne [dict get $upper_before [$net getName]]} {
        puts "ECO-FAIL [$net getName] changed its wires on Metal4 or above"
    }
}

# Only the routed nets and the grid go into the scratch DEF
foreach net $held {
    odb::dbNet_destroy $net
}
write_def [file join $output_dir routed_nets$suffix.def]
set routed_file [open [file join $output_dir routed_names$suffix.txt] w]
foreach net $route_nets {
    puts $routed_file "[$net getName] routed"
}
close $routed_file
