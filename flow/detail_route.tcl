# ------------------------------------------------------------------------------
# detail_route.tcl    detailed routing, extraction and routed results
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
read_db $::env(GRT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc [file join $output_dir drc.rpt] \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -verbose 1

# ------------------------------------------------------------------------------
# Hold after routing
# ------------------------------------------------------------------------------

# Routing moves clock arrivals by some tens of picoseconds, which can undo the
# narrowest hold repairs (scan inputs and SRAM pins at the fast corner). Hold
# is repaired once more on extracted wires, and the touched nets are routed
# again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $output_dir routed.spef]
read_spef [file join $output_dir routed.spef]

proc logic_cells {} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# A cell counts as changed when it moved, or when setup repair gave it
# another size.
proc cell_state {inst} {
    if {$::env(ROUTE_SETUP_MARGIN) eq ""} {
        return [$inst getLocation]
    }
    list [$inst getLocation] [[$inst getMaster] getName]
}

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [cell_state $inst]
}
set cells_before [logic_cells]

remove_fillers
global_route -start_incremental

# Where ROUTE_SETUP_MARGIN is set, setup is repaired first on the extracted
# wires, by sizing and buffering only, so that no cell is taken away from
# under its routes. The margin covers the difference to sign-off's own
# extraction.
if {$::env(ROUTE_SETUP_MARGIN) ne ""} {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence {size buffer} \
        -repair_tns $::env(TNS_END_PERCENT)
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# With ROUTE_HOLD_TRADE set, the padding is moved off setup paths onto the
# branches that only hold paths take, pin by pin.
if {$::env(ROUTE_HOLD_TRADE)} {
    source [file join [file dirname [info script]] hold_trade.tcl]
    lassign [trade_hold $::env(HOLD_TRADE_SETUP_MARGIN) $::env(HOLD_TRADE_HOLD_MARGIN)] hold_cells_taken hold_cells_added
    puts "hold trade: $hold_cells_taken hold cells taken out, $hold_cells_added buffers added"
}
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[dict exists $locations $name] && [dict get $locations $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
set cells_eco [expr {[logic_cells] - $cells_before}]

detailed_route -output_drc [file join $output_dir drc.rpt] \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -verbose 1

set antenna_violations [check_antennas -report_file [file join $output_dir antenna.rpt]]

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  [file join $output_dir $::env(DESIGN_NAME).odb]
write_def [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $output_dir $::env(DESIGN_NAME).v]

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $output_dir $::env(DESIGN_NAME).spef]
read_spef [file join $output_dir $::env(DESIGN_NAME).spef]

set timing_report [open [file join $output_dir sram_timing.rpt] w]
timing_table $timing_report "after detailed route, extracted"
close $timing_report

set clock_report [open [file join $output_dir clock_tree.rpt] w]
puts $clock_report "after detailed route, slow corner, extracted"
clock_lines $clock_report
close $clock_report
write_summary [file join $output_dir summary.rpt]

report_checks -path_delay max -corner slow -group_path_count 10 > [file join $output_dir setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $output_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]

# ------------------------------------------------------------------------------
# Route results
# ------------------------------------------------------------------------------

set violations 0
if {[file exists [file join $output_dir drc.rpt]]} {
    set file [open [file join $output_dir drc.rpt]]
    foreach line [split [read $file] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $file
}

set wire_length 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set wire_length [expr {$wire_length + [$wire getLength] / double([$block getDefUnits])}]
}

set report [open [file join $output_dir route.rpt] w]
puts $report [format "%-22s %12d" drc_violations $violations]
puts $report [format "%-22s %12d" antenna_violations $antenna_violations]
puts $report [format "%-22s %12d" touched_nets [dict size $touched]]
puts $report [format "%-22s %12d" cells_after_routing $cells_eco]
puts $report [format "%-22s %12.0f um" wire_length $wire_length]
close $report
