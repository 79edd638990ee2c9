# ------------------------------------------------------------------------------
# clock_check.tcl    core_clk insertion delay and skew at every sink
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. libraries.tcl]
read_db $::env(CLOCK_DB)

set block [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] .. cut_resistance.tcl]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Timing sees the extracted wires only once they come back from a SPEF.
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(CLOCK_SPEF)
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# A clock net without parasitics would pass with its wires left out.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$name in $clock_ports || ($pin ne "" && [llength [get_property $pin clocks]] > 0)} {
        fault "clock driver $name has no parasitics"
    } elseif {$pin eq "" && [get_ports -quiet $name] eq ""} {
        fault "unannotated driver $name is not found"
    }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# The latest rising arrival at each register and SRAM clock pin, with the
# mode's late derate, counted from the clock's edge at its port.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            fault "[get_full_name $pin] has no arrival of $clock"
            continue
        }
        lappend arrivals [list [get_full_name $pin] $arrival [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]]
    }
    return [lsort -real -index 1 $arrivals]
}

set core_sinks [sink_arrivals core_clk]
set conv_sinks [sink_arrivals conv_clk]

# Every register and SRAM must be a sink of one of the two clocks.
set gate_masters {}
set sequential 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $gate_masters $name]} {
        dict set gate_masters $name [get_property [lindex [get_lib_cells */$name] 0] is_clock_gate]
    }
    if {[dict get $gate_masters $name] != 1} {
        incr sequential
    }
}
set clocked [expr {[llength $core_sinks] + [llength $conv_sinks]}]
if {$clocked != $sequential} {
    fault "$sequential registers and SRAMs, but $clocked clock sinks on core_clk and conv_clk"
}

set sram_sinks {}
foreach sink $core_sinks {
    if {[[lindex $sink 2] isBlock]} {
        lappend sram_sinks $sink
    }
}
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
if {[llength $sram_sinks] != $sram_count} {
    fault "[llength $sram_sinks] SRAM clock pins on core_clk, $sram_count SRAMs placed"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)

puts "database $::env(CLOCK_DB), slow corner, $parasitics, $unannotated drivers without parasitics"
foreach {clock sinks} [list core_clk $core_sinks conv_clk $conv_sinks] {
    if {[llength $sinks] == 0} {
        fault "$clock has no sinks"
        continue
    }
    set earliest [lindex $sinks 0]
    set latest   [lindex $sinks end]
    set skew     [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    puts [format "%-9s sinks %5d  insertion %6.3f ns  earliest %6.3f ns  skew %6.3f ns" \
        $clock [llength $sinks] [lindex $latest 1] [lindex $earliest 1] $skew]
    if {$clock eq "core_clk"} {
        set core_insertion [lindex $latest 1]
        set core_skew $skew
    }
}

if {[llength $core_sinks] > 0} {
    puts "\ncore_clk latest sinks"
    foreach sink [lrange [lreverse $core_sinks] 0 4] {
        puts [format "  %6.3f ns  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    puts "core_clk earliest sinks"
    foreach sink [lrange $core_sinks 0 4] {
        puts [format "  %6.3f ns  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    puts "SRAM clock pins"
    foreach sink $sram_sinks {
        puts [format "  %6.3f ns  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    puts ""

    if {$core_insertion > $insertion_limit} {
        fault [format "core_clk insertion delay %.3f ns, limit %s ns" $core_insertion $insertion_limit]
    }
    if {$core_skew > $skew_limit} {
        fault [format "core_clk skew %.3f ns, limit %s ns" $core_skew $skew_limit]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults > 0} {
    error "$faults clock tree faults in $::env(CLOCK_DB)"
}
puts "clock check passed"
