# ------------------------------------------------------------------------------
# sdc_check.tcl    worst slacks of the routed block under one SDC
# ------------------------------------------------------------------------------

foreach library $::env(SDC_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SDC_SPEF)
if {[info exists ::env(SDC_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Every endpoint must be constrained, as in sign-off
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained [regexp -all -line {^\s+\S} $text]

set slacks {}
foreach side {max min} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 4
    }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst $side slack in: $text"
    }
    lappend slacks $slack
}
set report [open $::env(SDC_REPORT) w]
puts $report [format "slack %s %s max %s min %s unconstrained %d" $::env(SDC_MODE) $::env(SDC_CORNER) \
    {*}$slacks $unconstrained]
close $report
