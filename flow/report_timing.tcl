# ------------------------------------------------------------------------------
# report_timing.tcl    placed timing of one mode at the slow corner
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
set mode       $::env(TIMING_MODE)

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(PLACE_DB)
read_sdc [file join $::env(MODE_SDC_DIR) $mode.sdc]
source [file join [file dirname [info script]] constraints_check.tcl]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]

estimate_parasitics -placement

set report [file join $output_dir timing_$mode.rpt]
with_output_to_variable summary {
    puts "mode $mode, slow corner, placement parasitics, ideal clocks"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    puts "setup endpoints missed [sta::endpoint_violation_count max]"
    puts "hold endpoints missed  [sta::endpoint_violation_count min]"
}
set file [open $report w]
puts $file $summary
close $file

report_checks -path_delay max -format end -group_path_count 5 -digits 3  >> $report
report_checks -path_delay min -format end -group_path_count 5 -digits 3  >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 1 -digits 3 >> $report
