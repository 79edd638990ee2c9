# ------------------------------------------------------------------------------
# views_abstract.tcl    LEF abstract and netlists of the routed block
# ------------------------------------------------------------------------------

read_db $::env(VIEW_DB)

# Every layer that the block uses is closed over its whole area, so the chip
# routes across it on TopMetal2 only. The pins are opened afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
