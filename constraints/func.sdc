# ------------------------------------------------------------------------------
# func.sdc    functional mode constraints
# ------------------------------------------------------------------------------

set constraint_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# A speed grade's own constraint file sets speed_grade_period and sources this
# one, so that every other constraint stays shared.
set core_clk_period 9.708
if {[info exists speed_grade_period]} {
    set core_clk_period $speed_grade_period
}
set conv_clk_period 33.068
source [file join $constraint_dir clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds scan_en low in operation, so clock gates follow their own
# enables and scan flops load functional data.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in operation, so every register takes its domain's
# synchronized reset.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraint_dir ports.sdc]

# ------------------------------------------------------------------------------
# Symbol and status streams (core_clk, mean register arrival)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]

set_input_delay  {*}$core_mean -max 4.4 $symbol_inputs
set_input_delay  {*}$core_mean -min 0.0 $symbol_inputs
set_output_delay {*}$core_mean -max 4.4 $symbol_outputs
set_output_delay {*}$core_mean -min 0.0 $symbol_outputs

set_input_delay  {*}$core_mean -max 3.9 $status_inputs
set_input_delay  {*}$core_mean -min 0.0 $status_inputs
set_output_delay {*}$core_mean -max 3.9 $status_outputs
set_output_delay {*}$core_mean -min 0.0 $status_outputs

# ------------------------------------------------------------------------------
# DAC and feedback ADC (conv_clk pin)
# ------------------------------------------------------------------------------

set_output_delay -clock conv_clk -max 13.2 $dac_outputs
set_output_delay -clock conv_clk -min 0.0  $dac_outputs

set_input_delay  -clock conv_clk -max 14.9 $feedback_inputs
set_input_delay  -clock conv_clk -min 0.0  $feedback_inputs

# ------------------------------------------------------------------------------
# Scan (clock pin, 40% of the period)
# ------------------------------------------------------------------------------

set core_scan_delay [expr {0.4 * $core_clk_period}]
set conv_scan_delay [expr {0.4 * $conv_clk_period}]

set_input_delay  -clock core_clk -max $core_scan_delay [concat $scan_controls $core_scan_inputs]
set_input_delay  -clock core_clk -min 0.0              [concat $scan_controls $core_scan_inputs]
set_input_delay  -clock conv_clk -max $conv_scan_delay -add_delay $scan_controls
set_input_delay  -clock conv_clk -min 0.0              -add_delay $scan_controls
set_input_delay  -clock conv_clk -max $conv_scan_delay $conv_scan_inputs
set_input_delay  -clock conv_clk -min 0.0              $conv_scan_inputs

set_output_delay -clock core_clk -max $core_scan_delay $core_scan_outputs
set_output_delay -clock core_clk -min 0.0              $core_scan_outputs
set_output_delay -clock conv_clk -max $conv_scan_delay $conv_scan_outputs
set_output_delay -clock conv_clk -min 0.0              $conv_scan_outputs

# ------------------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------------------

source [file join $constraint_dir crossings.sdc]
