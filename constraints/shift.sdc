# ------------------------------------------------------------------------------
# shift.sdc    scan shift mode constraints
# ------------------------------------------------------------------------------

set constraint_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_clk_period 40.0
set conv_clk_period 40.0
source [file join $constraint_dir clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode hands every register's reset to the reset ports. scan_en stays
# free so that its fan-out to every scan flop and clock gate is timed.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraint_dir ports.sdc]

# ------------------------------------------------------------------------------
# Ports (clock pin, 40% of the shift period)
# ------------------------------------------------------------------------------

set core_port_delay [expr {0.4 * $core_clk_period}]
set conv_port_delay [expr {0.4 * $conv_clk_period}]

set core_inputs  [concat $symbol_inputs $status_inputs $scan_controls $core_scan_inputs]
set core_outputs [concat $symbol_outputs $status_outputs $core_scan_outputs]
set conv_inputs  [concat $feedback_inputs $conv_scan_inputs]
set conv_outputs [concat $dac_outputs $conv_scan_outputs]

set_input_delay  -clock core_clk -max $core_port_delay $core_inputs
set_input_delay  -clock core_clk -min 0.0              $core_inputs
set_output_delay -clock core_clk -max $core_port_delay $core_outputs
set_output_delay -clock core_clk -min 0.0              $core_outputs

set_input_delay  -clock conv_clk -max $conv_port_delay $conv_inputs
set_input_delay  -clock conv_clk -min 0.0              $conv_inputs
set_output_delay -clock conv_clk -max $conv_port_delay $conv_outputs
set_output_delay -clock conv_clk -min 0.0              $conv_outputs

# scan_en also reaches the conv_clk scan flops
set_input_delay  -clock conv_clk -max $conv_port_delay -add_delay $scan_controls
set_input_delay  -clock conv_clk -min 0.0              -add_delay $scan_controls

# ------------------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------------------

source [file join $constraint_dir crossings.sdc]
