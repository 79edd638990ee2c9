# ------------------------------------------------------------------------------
# congestion_guides.tcl    route guides and gcell grid for the congestion map
# ------------------------------------------------------------------------------

# The stage's timing is loaded because the router ranks nets by slack, and
# without it the layers' shares drift from the stage's own route.
source [file join [file dirname [info script]] .. libraries.tcl]
read_db $::env(CONGESTION_DB)
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] .. cut_resistance.tcl]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The router writes no congestion report for a clean route. The old report is
# removed first and an empty one stands for none, so that the map never shows
# an earlier run's overflow.
file delete $::env(CONGESTION_REPORT)
global_route -guide_file $::env(CONGESTION_GUIDES) -congestion_report_file $::env(CONGESTION_REPORT) -verbose
if {![file exists $::env(CONGESTION_REPORT)]} {
    close [open $::env(CONGESTION_REPORT) w]
}

# ------------------------------------------------------------------------------
# Die and gcell grid
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block getGCellGrid]

set output [open $::env(CONGESTION_GRID) w]
puts $output "units [$block getDefUnits]"
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $output "gcells_x [$grid getGridX]"
puts $output "gcells_y [$grid getGridY]"
close $output
