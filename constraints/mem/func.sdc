# ------------------------------------------------------------------------------
# func.sdc    functional mode constraints of the 2048x64 derivative
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. func.sdc]
source [file join [file dirname [info script]] buffer_reads.sdc]
