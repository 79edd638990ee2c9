# ------------------------------------------------------------------------------
# shift.sdc    scan shift mode constraints of the 120.96 MHz speed grade
# ------------------------------------------------------------------------------

# The shift clocks stay at 25 MHz. Reset and crossing bounds shrink to one
# period of the faster functional core clock.
set speed_grade_crossing_bound 8.26

source [file join [file dirname [info script]] .. shift.sdc]
