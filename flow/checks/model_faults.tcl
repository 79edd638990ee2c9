# ------------------------------------------------------------------------------
# model_faults.tcl    timing models written the wrong way
# ------------------------------------------------------------------------------

# corners: the slow corner loaded beside the one written
# derates: the variation derates left out of the written arcs
set corner $::env(FAULT_CORNER)
if {$::env(FAULT_KIND) eq "corners"} {
    define_corners slow $corner
    foreach library $::env(FAULT_SLOW_LIBRARIES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAULT_LIBRARIES) {
        read_liberty -corner $corner $library
    }
} else {
    foreach library $::env(FAULT_LIBRARIES) {
        read_liberty $library
    }
}
read_db $::env(FAULT_DB)
set ::clock_tree_built 1
read_sdc $::env(FAULT_SDC)
if {$::env(FAULT_KIND) eq "derates"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}
if {$::env(FAULT_KIND) eq "corners"} {
    read_spef -corner slow $::env(FAULT_SLOW_SPEF)
    read_spef -corner $corner $::env(FAULT_SPEF)
    write_timing_model -corner $corner -library_name $::env(FAULT_LIBRARY_NAME) \
        -cell_name $::env(DESIGN_NAME) $::env(FAULT_LIBERTY)
} else {
    read_spef $::env(FAULT_SPEF)
    write_timing_model -library_name $::env(FAULT_LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(FAULT_LIBERTY)
}
