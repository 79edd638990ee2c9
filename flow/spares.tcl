# ------------------------------------------------------------------------------
# spares.tcl    spare-cell clusters after global placement
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(PLACE_DB)
read_sdc $::env(FLOW_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set clock_net [[$block findBTerm core_clk] getNet]
set scan_net  [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
    error "core_clk or scan_en has no net"
}

# ------------------------------------------------------------------------------
# Clusters from the plan
# ------------------------------------------------------------------------------

set clusters [dict create]
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
    lassign $line cluster name master x y
    dict lappend clusters $cluster [list $name $master $x $y]
}
close $plan

# Cells of a cluster stand side by side in rows of about 40 um, centred on
# its site, so that legalization moves them and their neighbours only a little.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_width  [expr {40 * $dbu}]

set spare_gates     0
set spare_registers 0
dict for {cluster cells} $clusters {
    set low  [odb::dbNet_create $block ${cluster}_low]
    set high NULL
    if {[lsearch -index 1 $cells sg13g2_tiehi] >= 0} {
        set high [odb::dbNet_create $block ${cluster}_high]
    }
    lassign [lindex $cells 0] - - site_x site_y
    set total 0
    foreach cell $cells {
        incr total [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set rows   [expr {($total + $row_width - 1) / $row_width}]
    set width  [expr {min($total, $row_width)}]
    set left   [expr {round($site_x * $dbu) - $width / 2}]
    set cursor $left
    set y      [expr {round($site_y * $dbu) - $rows * $row_height / 2}]

    foreach cell $cells {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$cursor + [$master getWidth] > $left + $width} {
            set cursor $left
            incr y $row_height
        }
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                switch $pin {
                    L_LO    { $iterm connect $low }
                    L_HI    { $iterm connect $high }
                }
                continue
            }
            switch $pin {
                CLK     { $iterm connect $clock_net }
                RESET_B { $iterm connect $high }
                SCE     { $iterm connect $scan_net }
                SCD     { }
                default { $iterm connect $low }
            }
        }

        # Registers stay free, because the tree builder connects their clocks.
        # Q gets a net of its own for the chain stitching.
        if {[$master isSequential]} {
            [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
            incr spare_registers
        } else {
            $inst setDoNotTouch 1
            incr spare_gates
        }
    }
    $low setDoNotTouch 1
    if {$high ne "NULL"} {
        $high setDoNotTouch 1
    }
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set report [open [file join $output_dir spares.rpt] w]
puts $report [format "%-20s %6d" clusters [dict size $clusters]]
puts $report [format "%-20s %6d" spare_registers $spare_registers]
puts $report [format "%-20s %6d" spare_gates_ties $spare_gates]
close $report

report_design_area > [file join $output_dir area.rpt]
report_wns         > [file join $output_dir wns.rpt]

write_db [file join $output_dir $::env(DESIGN_NAME).odb]
write_def [file join $output_dir $::env(DESIGN_NAME).def]
write_verilog [file join $output_dir $::env(DESIGN_NAME).v]
