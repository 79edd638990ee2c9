# ------------------------------------------------------------------------------
# shift.sdc    scan shift mode constraints of the 2048x64 derivative
# ------------------------------------------------------------------------------

# The shift clocks run at 25 MHz, where a buffer read closes in one cycle, so
# shift mode keeps the base's constraints.
source [file join [file dirname [info script]] .. shift.sdc]
