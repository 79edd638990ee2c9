# ------------------------------------------------------------------------------
# views_constraints.tcl    one mode's constraints written for hand-off
# ------------------------------------------------------------------------------

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(VIEW_[string toupper $corner]_LIBRARIES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEW_DB)
foreach corner $corners {
    read_spef -corner $corner [file join $::env(VIEW_SPEF_DIR) $::env(DESIGN_NAME)_$corner.spef]
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# Mean register arrival
# ------------------------------------------------------------------------------

# Only a mode whose budgets count from the mean arrival defines the measure.
set arrivals [open $::env(VIEW_ARRIVALS) w]
if {[info commands mean_clock_arrival] eq ""} {
    set corners {}
}
foreach corner $corners {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $arrivals [format "mean %s %s %.6f" $corner $name [mean_clock_arrival $name $corner]]
    }
}

# The register that the written SDC names for each clock lies this far from
# the mean at each corner, midway between its early and late arrival.
foreach clock [expr {[info commands at_mean_arrival] eq "" ? {} : [all_clocks]}] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] < 4} continue
    set pin [lindex $words end]
    foreach corner $corners {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 6 $pin
        }
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no arrival of $name at [get_full_name $pin] at $corner"
        }
        set offset [expr {($early + $late) / 2 - [mean_clock_arrival $name $corner]}]
        puts $arrivals [format "reference %s %s %s %.6f" $corner $name [get_full_name $pin] $offset]
    }
}
close $arrivals

write_sdc -digits 4 $::env(VIEW_CONSTRAINTS)

# The written driving cells name the first corner's library. Without the
# name, a session of any one corner takes the cell from its own library.
set file [open $::env(VIEW_CONSTRAINTS)]
set text [read $file]
close $file
set file [open $::env(VIEW_CONSTRAINTS) w]
puts -nonewline $file [regsub -all { -library \S+} $text {}]
close $file
