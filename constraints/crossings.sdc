# ------------------------------------------------------------------------------
# crossings.sdc    bounds on resets and clock-domain crossings
# ------------------------------------------------------------------------------

set crossing_bound 9.7
if {[info exists speed_grade_crossing_bound]} {
    set crossing_bound $speed_grade_crossing_bound
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset ports are asynchronous. Their assertion must reach every
# synchronizer within one core_clk period, and in shift mode every register
# that scan_mode hands them to.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n conv_rst_n}]
# Assertion is asynchronous and release passes a synchronizer, so no removal
# check applies at the port.
set_false_path -hold -from [get_ports {core_rst_n conv_rst_n}]

# ------------------------------------------------------------------------------
# core_clk to conv_clk
# ------------------------------------------------------------------------------

set core_registers [all_registers -clock core_clk]
set conv_registers [all_registers -clock conv_clk]

# The bounds start at the registers of one domain and end at whatever the
# other clock captures, clock gate enables included. Ports keep their own
# clock.

# The DAC FIFO's Gray write pointer, its storage and the core's reset reach
# conv_clk registers only through synchronizers or a pointer-qualified read.
# One core_clk period bounds the skew between pointer bits and keeps a stored
# word settled before its pointer is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to [get_clocks conv_clk]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from $core_registers -to [get_clocks conv_clk]

# ------------------------------------------------------------------------------
# conv_clk to core_clk
# ------------------------------------------------------------------------------

# The feedback FIFO's Gray write pointer and storage, the underrun toggle and
# the converter's reset reach core_clk registers only through synchronizers or
# a pointer-qualified read, bounded as in the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from $conv_registers -to [get_clocks core_clk]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from $conv_registers -to [get_clocks core_clk]
