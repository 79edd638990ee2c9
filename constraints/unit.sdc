# ------------------------------------------------------------------------------
# unit.sdc    core_clk alone, for a unit synthesized on its own
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports core_clk]
set_clock_uncertainty -setup 0.29 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Unit ports
# ------------------------------------------------------------------------------

# Neighbouring units drive and take every port from and into registers, so
# each side of a port gets 40% of the period.
set unit_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay  -clock core_clk -max 3.88 $unit_inputs
set_input_delay  -clock core_clk -min 0.0  $unit_inputs
set_output_delay -clock core_clk -max 3.88 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $unit_inputs
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
