# ------------------------------------------------------------------------------
# constraints_check.tcl    stop on endpoints that no constraint times
# ------------------------------------------------------------------------------

with_output_to_variable setup_gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
if {[string match "*Warning*" $setup_gaps]} {
    puts $setup_gaps
    error "the constraints leave endpoints or clocks untimed"
}
