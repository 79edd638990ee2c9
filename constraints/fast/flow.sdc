# ------------------------------------------------------------------------------
# flow.sdc    layout constraints of the 120.96 MHz speed grade
# ------------------------------------------------------------------------------

# core_clk runs at 120.96 MHz, four times conv_clk. Reset and crossing bounds
# shrink to one period of it.
set speed_grade_period          8.267
set speed_grade_crossing_bound  8.26

source [file join [file dirname [info script]] .. flow.sdc]
