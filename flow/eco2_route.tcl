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
read_def [file join $output_dir patched.def]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# A net that only gains loads keeps its wires, and the router adds the
# branches to them. A net routed anew has no wires left.
set route_nets {}
set branch_nets {}
set nets [open $::env(ECO2_NETS)]
while {[gets $nets line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line] net_name kind
    set net [$block findNet $net_name]
    lappend route_nets $net
    if {$kind eq "branch"} {
        lappend branch_nets $net
    }
}
close $nets

# Upper-layer shapes of the branch nets, which must come out unchanged
proc upper_shapes {net} {
    set shapes {}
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
# Other nets held as special wiring
# ------------------------------------------------------------------------------

set routed_names {}
foreach net $route_nets {
    lappend routed_names [$net getName]
}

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
    -output_drc [file join $output_dir route_drc.rpt]

foreach net $route_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        puts "ECO-FAIL [$net getName] has no wire"
    }
}
foreach net $branch_nets {
    if {[upper_shapes $net] ne [dict get $upper_before [$net getName]]} {
        puts "ECO-FAIL [$net getName] changed its wires on Metal4 or above"
    }
}

# Only the routed nets and the grid go into the scratch DEF
foreach net $held {
    odb::dbNet_destroy $net
}
write_def [file join $output_dir routed_nets.def]
