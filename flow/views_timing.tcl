# ------------------------------------------------------------------------------
# views_timing.tcl    one corner's parasitics and timing model
# ------------------------------------------------------------------------------

foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)
