# ------------------------------------------------------------------------------
# flow.sdc    layout constraints covering both modes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] func.sdc]

# Layout repairs against the functional constraints with scan_en released, so
# that the scan enable gets its buffer tree. The shift period is four times
# longer, so these paths meet there too.
unset_case_analysis [get_ports scan_en]
# scan_mode is released for the same reason, so that the reset ports' bypass
# into every register is built and timed.
unset_case_analysis [get_ports scan_mode]

# Each register hears the scan controls on its own domain's clock. The delays
# on the other clock would only time a made-up phase between the two clocks.
set_false_path -from [get_clocks conv_clk] -through $scan_controls -to [get_clocks core_clk]
# The same holds from core_clk into the conv_clk registers.
set_false_path -from [get_clocks core_clk] -through $scan_controls -to [get_clocks conv_clk]

# Once the tree is built, the stream inputs are held to the clock pin for hold
# as in shift mode, so that their delay cells are sized against functional
# setup too.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay -clock core_clk -min 0.0 [concat $symbol_inputs $status_inputs]
}
