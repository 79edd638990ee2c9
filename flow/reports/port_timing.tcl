# ------------------------------------------------------------------------------
# port_timing.tcl    port paths by interface with their budgets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set interfaces {
    sym_in    from {sym_valid sym_data[*] sym_sof sym_type}
    sym_out   to   {sym_ready}
    sts_in    from {sts_ready}
    sts_out   to   {sts_valid sts_data[*]}
    dac_out   to   {dac_i[*] dac_q[*]}
    fb_in     from {fb_i[*] fb_q[*] fb_ovr}
    scan_in   from {scan_in[*]}
    scan_out  to   {scan_out[*]}
    scan_en   from {scan_en}
    scan_mode from {scan_mode}
    resets    from {core_rst_n conv_rst_n}
}

# Checks that the mode's SDC leaves out on purpose. Any other empty check fails.
set untimed {
    func,scan_en,setup   "case analysis"
    func,scan_en,hold    "case analysis"
    func,scan_mode,setup "case analysis"
    func,scan_mode,hold  "case analysis"
    func,resets,hold     "false path"
    shift,scan_mode,setup "case analysis"
    shift,scan_mode,hold  "case analysis"
    shift,resets,hold    "false path"
}

# {slack budget reference start end} of the worst path, read from the timer's
# own report. The budget is the external delay, or the max_delay bound where
# the port has none, and the reference is the clock arrival it counts from.
proc worst_port_path {side direction ports} {
    with_output_to_variable text {
        report_checks -path_delay $side -$direction $ports -format full -digits 3
    }
    if {[regexp {No paths found} $text]} {
        return {}
    }
    set slack ""
    set budget ""
    set bound ""
    set latencies {}
    set start ""
    set end ""
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            lappend latencies $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(input|output) external delay} $line -> delay]} {
            set budget [expr {abs($delay)}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(max|min)_delay} $line -> delay]} {
            set bound $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        }
    }
    if {$slack eq "" || $start eq "" || $end eq "" || ($budget eq "" && $bound eq "")} {
        error "cannot read the $side report $direction [get_full_name [lindex $ports 0]]"
    }
    if {$bound ne ""} {
        set budget "max_delay $bound"
        set reference -
    } else {
        set budget [format %.3f $budget]
        set reference [lindex $latencies [expr {$direction eq "from" ? 0 : "end"}]]
        if {$reference eq ""} {
            set reference 0.000
        }
    }
    list $slack $budget $reference $start $end
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $report_dir port_timing_${mode}_$corner.rpt]
set file [open $report w]
puts $file "port paths, mode $mode, corner $corner, run [file normalize $run]"
puts $file [format "%-10s %-5s %9s  %-16s %9s  %s" interface check slack budget_ns from_ns "start -> end"]

foreach {label direction patterns} $interfaces {
    set ports [need_objects [get_ports $patterns] "ports $patterns"]
    foreach {side check} {max setup min hold} {
        set worst [worst_port_path $side $direction $ports]
        if {[llength $worst] == 0} {
            if {![dict exists $untimed $mode,$label,$check]} {
                error "no $check path $direction $label in mode $mode"
            }
            puts $file [format "%-10s %-5s %9s  %-16s %9s  %s" $label $check - - - \
                            "untimed, [dict get $untimed $mode,$label,$check]"]
            continue
        }
        lassign $worst slack budget reference start end
        puts $file [format "%-10s %-5s %9.3f  %-16s %9s  %s -> %s" $label $check $slack $budget $reference $start $end]
    }
}
close $file
puts "port_timing: wrote $report"
