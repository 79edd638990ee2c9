# ------------------------------------------------------------------------------
# views_timing.tcl    one corner's parasitics or one mode's model
# ------------------------------------------------------------------------------

foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $library
}
read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

if {![info exists ::env(VIEW_MODE)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(VIEW_LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)
