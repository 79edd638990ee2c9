# ------------------------------------------------------------------------------
# clocks.sdc    clocks, uncertainty and derates of both modes
# ------------------------------------------------------------------------------
# The mode file sets core_clk_period and conv_clk_period before sourcing this.

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 0.29 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# conv_clk
# ------------------------------------------------------------------------------

create_clock -name conv_clk -period $conv_clk_period [get_ports conv_clk]
set_clock_uncertainty -setup 1.0  [get_clocks conv_clk]
set_clock_uncertainty -hold  0.05 [get_clocks conv_clk]

# ------------------------------------------------------------------------------
# Clock tree and variation
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
