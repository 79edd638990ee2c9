# ------------------------------------------------------------------------------
# timing_reports.tcl    slack, SRAM pin timing and clock spread
# ------------------------------------------------------------------------------

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc register_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        lappend pins $pin
    }
    return $pins
}

proc clock_spread {clock_name extra_pins} {
    set arrivals [dict create]
    foreach pin [concat [register_clock_pins $clock_name] $extra_pins] {
        dict set arrivals [get_full_name $pin] [late_arrival $pin]
    }
    set values [lsort -real [dict values $arrivals]]
    list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
}

proc ram_clock_pins {} {
    get_pins -quiet "*.u_macro/A_CLK"
}

# Insertion and skew over register and SRAM clock pins, late arrivals
proc clock_lines {file} {
    lassign [clock_spread core_clk [ram_clock_pins]] early late mean count
    puts $file [format "  %-28s %8d" core_clk_sinks $count]
    puts $file [format "  %-28s %8.3f ns" core_clk_insertion $late]
    puts $file [format "  %-28s %8.3f ns" core_clk_earliest $early]
    puts $file [format "  %-28s %8.3f ns" core_clk_skew [expr {$late - $early}]]
    puts $file [format "  %-28s %8.3f ns" core_clk_mean $mean]
    lassign [clock_spread conv_clk {}] early late mean count
    puts $file [format "  %-28s %8.3f ns" conv_clk_insertion $late]
    puts $file [format "  %-28s %8.3f ns" conv_clk_skew [expr {$late - $early}]]
}

proc worst_slack {corner delay args} {
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -digits 3 {*}$args
    }
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\S+(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+\([A-Z]+\))?\s*$} $line -> required arrival value]} {
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    if {$slack eq ""} {
        return "-"
    }
    return $slack
}

proc ram_pins {pattern} {
    get_pins -quiet "*.u_macro/$pattern"
}

proc timing_table {file title} {
    puts $file $title
    puts $file [format "  %-13s %-6s %9s %9s" pins corner setup hold]
    foreach corner {slow fast} {
        foreach group {A_DIN A_BM A_ADDR A_MEN A_WEN A_REN} {
            set pins [ram_pins "${group}*"]
            puts $file [format "  %-13s %-6s %9s %9s" $group $corner \
                [worst_slack $corner max -to $pins] [worst_slack $corner min -to $pins]]
        }
        puts $file [format "  %-13s %-6s %9s %9s" from_A_DOUT $corner \
            [worst_slack $corner max -from [ram_pins A_DOUT*]] [worst_slack $corner min -from [ram_pins A_DOUT*]]]
    }
    foreach corner {slow fast} {
        puts $file [format "  %-13s %-6s %9s %9s" all_endpoints $corner [worst_slack $corner max] [worst_slack $corner min]]
    }
}

proc write_summary {path} {
    with_output_to_variable summary {
        foreach corner {slow fast} {
            puts [format "%-28s %9s ns" "setup worst slack, $corner" [worst_slack $corner max]]
            puts [format "%-28s %9s ns" "hold worst slack, $corner" [worst_slack $corner min]]
        }
        report_tns -max -digits 3
        report_tns -min -digits 3
        puts "setup endpoints missed [sta::endpoint_violation_count max]"
        puts "hold endpoints missed  [sta::endpoint_violation_count min]"
    }
    set file [open $path w]
    puts $file $summary
    close $file
}
