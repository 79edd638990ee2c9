# ------------------------------------------------------------------------------
# eco2_final.tcl    spliced layout checked, timed and saved
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def [file join $output_dir spliced.def]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Wiring and rules
# ------------------------------------------------------------------------------

set opens [check_wiring -verbose]
detailed_route -check_only -output_drc [file join $output_dir drc.rpt]
set antenna_violations [check_antennas -report_file [file join $output_dir antenna.rpt]]

write_db  [file join $output_dir $::env(DESIGN_NAME).odb]
write_def [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $output_dir $::env(DESIGN_NAME).v]

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $output_dir $::env(DESIGN_NAME).spef]
read_spef [file join $output_dir $::env(DESIGN_NAME).spef]

set clock_report [open [file join $output_dir clock_tree.rpt] w]
puts $clock_report "after the metal-only change, slow corner, extracted"
clock_lines $clock_report
close $clock_report
write_summary [file join $output_dir summary.rpt]

report_checks -path_delay max -corner slow -group_path_count 10 > [file join $output_dir setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $output_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]

# The new paths through the spare cells
report_checks -path_delay max -corner slow -through [get_pins spare_*/*] -group_path_count 5 \
    > [file join $output_dir spare_setup.rpt]
report_checks -path_delay min -corner fast -through [get_pins spare_*/*] -group_path_count 5 \
    > [file join $output_dir spare_hold.rpt]

set violations 0
set file [open [file join $output_dir drc.rpt]]
foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $file

set report [open [file join $output_dir eco2.rpt] w]
puts $report [format "%-22s %8d" wiring_faults $opens]
puts $report [format "%-22s %8d" drc_violations $violations]
puts $report [format "%-22s %8d" antenna_violations $antenna_violations]
close $report
# Wiring faults are judged in the makefile, which leaves out rings of a net's
# own wire that the router also left on the base
puts "wiring faults $opens"
if {$violations > 0 || $antenna_violations > 0} {
    puts "ECO-FAIL DRC violations $violations, antenna violations $antenna_violations"
}
