# ------------------------------------------------------------------------------
# synth.tcl    gatesyn script for the block and its units
# ------------------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_DIR)
file mkdir $output_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $::env(SLOW_LIB)
foreach library $::env(MACRO_SLOW_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# The technology LEF replaces the library's wire-load model, which more than
# doubles the estimated wire load of a block this size.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
# Bits of unpacked arrays are counted over the whole array, as the sign-off
# RTL reader names them, so that every register pairs by name.
read_rtl -top $top -arrays bits -include $::env(RTL_DIR) {*}$parameters {*}$::env(SYNTH_SOURCES)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal registers
# stay, so that the sign-off register mapping and the equivalence check pair
# every register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# A level's constraints may source the shared files one folder up.
read_sdc -read_dir $::env(SIGNOFF_DIR) -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# High effort also builds at medium effort and keeps the better one. It wins
# back the cell area that the coefficient registers of the filter and the
# IFFT cost, which took the base past its area goal at medium effort.

# Inner stages guide the equivalence check; they do not change the netlist
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    synthesize -effort high -stages $::env(SYNTH_STAGES)
} else {
    synthesize -effort high
}

report_results                     > [file join $output_dir results.rpt]
report_cell_usage                  > [file join $output_dir cells.rpt]
report_cell_usage -flat            > [file join $output_dir cells_flat.rpt]
report_estimate -path_count 4      > [file join $output_dir estimate.rpt]
report_checks -path_count 20       > [file join $output_dir checks.rpt]
write_netlist [file join $output_dir $top.v]
