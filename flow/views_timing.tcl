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

# The parasitics are read as sign-off reads the layout: every via with the
# technology LEF's resistance, and the slow corner with the maximum RC, the
# fast with the minimum, 12% of capacitance either side of nominal.
if {![info exists ::env(VIEW_MODE)]} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $lef

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)

    set file [open $::env(VIEW_SPEF)]
    set text [read $file]
    close $file
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $::env(VIEW_CORNER)]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "$::env(VIEW_SPEF) has no capacitance unit of 1 PF"
    }
    set file [open $::env(VIEW_SPEF) w]
    puts -nonewline $file $text
    close $file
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
