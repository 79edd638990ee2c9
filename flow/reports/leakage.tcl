# ------------------------------------------------------------------------------
# leakage.tcl    leakage power of every cell at one corner
# ------------------------------------------------------------------------------

foreach library $::env(LEAKAGE_LIBS) {
    read_liberty $library
}

# The physical netlist holds the fill, decap and antenna cells as well
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

set scene [sta::cmd_scene]
set groups [dict create cells 0.0 sram 0.0 other 0.0]
set counted 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        error "no library cell for $cell"
    }
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {[string match RM_IHPSG13_* $cell]} {
        dict set groups sram [expr {[dict get $groups sram] + $leakage}]
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
        dict set groups other [expr {[dict get $groups other] + $leakage}]
    } else {
        dict set groups cells [expr {[dict get $groups cells] + $leakage}]
    }
    incr counted
}
if {$counted == 0} {
    error "no cell in $::env(LEAKAGE_NETLIST)"
}

set total [expr {[dict get $groups cells] + [dict get $groups sram] + [dict get $groups other]}]
set report [open $::env(LEAKAGE_REPORT) w]
puts $report [format "leakage %s instances %d logic_mw %.4f sram_mw %.4f fill_decap_antenna_mw %.4f total_mw %.4f" \
                  $::env(LEAKAGE_CORNER) $counted [expr {[dict get $groups cells] * 1e3}] \
                  [expr {[dict get $groups sram] * 1e3}] [expr {[dict get $groups other] * 1e3}] [expr {$total * 1e3}]]
close $report
