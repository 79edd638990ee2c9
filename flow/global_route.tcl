# ------------------------------------------------------------------------------
# global_route.tcl    global routing, repair, antennas and fill
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Clock nets above the leaves, the trunk among them, keep to Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file [file join $output_dir congestion.rpt] -verbose

estimate_parasitics -global_routing
set timing_report [open [file join $output_dir sram_timing.rpt] w]
timing_table $timing_report "after global route, before repair"
write_summary [file join $output_dir summary_routed.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]

global_route -start_incremental
repair_design
# The hold cells of the tree stage are in place by now. A cone of logic that
# setup repair rebuilds here can take its input from the middle of such a
# chain, which leaves a short path beside the padded one, so with
# ROUTE_KEEP_LOGIC set the repair swaps no pins and rebuilds no cone.
set setup_options {}
if {$::env(ROUTE_KEEP_LOGIC)} {
    lappend setup_options -skip_pin_swap
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) {*}$setup_options
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

set cells_repair [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file [file join $output_dir antenna.rpt]

set cells_antenna [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

report_design_area > [file join $output_dir area.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
timing_table $timing_report "after global route, repair and antennas"
puts $timing_report [format "  %-26s %8d" cells_from_repair [expr {$cells_repair - $cells_before}]]
puts $timing_report [format "  %-26s %8d" cells_from_antenna_repair [expr {$cells_antenna - $cells_repair}]]
close $timing_report

write_summary [file join $output_dir summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]

write_db [file join $output_dir $::env(DESIGN_NAME).odb]
