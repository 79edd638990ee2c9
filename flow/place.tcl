# ------------------------------------------------------------------------------
# place.tcl    global placement, repair and detailed placement
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(PDN_DB)
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] constraints_check.tcl]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The target density follows the logic's own share of the rows left between
# the SRAMs, with room on top for buffers, repair and the clock tree.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set logic_density [expr {$cell_area / $row_area}]
set density [expr {min(0.95, $logic_density + $::env(PLACE_DENSITY_MARGIN))}]
puts [format "logic density %.3f, placement density %.3f" $logic_density $density]

# Registers that face a port budget may be set beside their pins ahead of
# global placement, held there while it places the rest, and legalized with
# everything else. They are laid out in a grid from the box's lower left.
if {$::env(PORT_REGISTERS_BOX) ne ""} {
    lassign $::env(PORT_REGISTERS_BOX) x0 y0 x1 y1
    set pitch_x [expr {round($::env(PORT_REGISTERS_PITCH) * $dbu)}]
    set pitch_y [expr {round(2 * 3.78 * $dbu)}]
    set x [expr {round($x0 * $dbu)}]
    set y [expr {round($y0 * $dbu)}]
    set port_registers {}
    foreach inst [$block getInsts] {
        foreach pattern $::env(PORT_REGISTERS) {
            if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                if {$y > round($y1 * $dbu)} {
                    error "the port register box holds fewer registers than match"
                }
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend port_registers $inst
                set x [expr {$x + $pitch_x}]
                if {$x > round($x1 * $dbu)} {
                    set x [expr {round($x0 * $dbu)}]
                    set y [expr {$y + $pitch_y}]
                }
                break
            }
        }
    }
    if {[llength $port_registers] == 0} {
        error "no register matches the port register patterns"
    }
    puts "port registers: [llength $port_registers] in $::env(PORT_REGISTERS_BOX) um"
}

global_placement -timing_driven -density $density

if {$::env(PORT_REGISTERS_BOX) ne ""} {
    foreach inst $port_registers {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports
repair_design

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area                                   > [file join $output_dir area.rpt]
report_wns                                           > [file join $output_dir wns.rpt]
report_tns                                           > [file join $output_dir tns.rpt]
report_checks -path_delay max -group_path_count 10  > [file join $output_dir setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output_dir electrical.rpt]

set report [open [file join $output_dir density.rpt] w]
puts $report [format "%-20s %12.0f um2" row_area $row_area]
puts $report [format "%-20s %12.0f um2" cell_area $cell_area]
puts $report [format "%-20s %12.3f" logic_density $logic_density]
puts $report [format "%-20s %12.3f" placement_density $density]
close $report

write_db [file join $output_dir $::env(DESIGN_NAME).odb]
write_def [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog [file join $output_dir $::env(DESIGN_NAME).v]
