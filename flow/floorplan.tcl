# ------------------------------------------------------------------------------
# floorplan.tcl    die, rows, SRAM placement and pins
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) \
    -site $::env(PLACE_SITE)

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_lx     [expr {double([$core xMin]) / $dbu}]
set core_ly     [expr {double([$core yMin]) / $dbu}]
set core_ux     [expr {double([$core xMax]) / $dbu}]
set core_uy     [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die_ux      [expr {double([$die xMax]) / $dbu}]
set die_uy      [expr {double([$die yMax]) / $dbu}]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Each SRAM is found by its master and by its instance name inside the
# wrappers.
set ram_masters [dict create]
set ram_orientations [dict create]
foreach {role master orientation} $::env(SRAM_PLAN) {
    dict set ram_masters $role $master
    dict set ram_orientations $role $orientation
}
set rams [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {(?:^|[./])([a-z0-9_]+)[./]u_macro$} $name -> role]
        || ![dict exists $ram_masters $role]
        || [dict get $ram_masters $role] ne [$master getName]} {
        error "macro $name ([$master getName]) is not one of the planned SRAMs"
    }
    if {[dict exists $rams $role]} {
        error "two macros are named $role"
    }
    dict set rams $role $inst
}
dict for {role master} $ram_masters {
    if {![dict exists $rams $role]} {
        error "no $master instance found for $role"
    }
}

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc ram_size {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Highest row-grid place for a macro of this height under the core's top
proc top_row {height} {
    upvar core_ly core_ly core_uy core_uy row_height row_height
    set y [snap [expr {$core_uy - $height}] $core_ly $row_height]
    if {$y + $height > $core_uy} {
        set y [expr {$y - $row_height}]
    }
    return $y
}

lassign [ram_size [dict get $rams ref_ram]] capture_width capture_height
set gap_rows {}

if {$::env(SRAM_ARRANGEMENT) eq "three_rows"} {
    lassign [ram_size [dict get $rams buf0_ram0]] buffer_width ram_height

    # Buffer SRAMs in three rows of two at the west edge. buf0 faces south and
    # buf1 north across channel A, buf2 faces north into channel B, and the
    # south strip stays free for the clock entry and the reset synchronizers.
    set column_x [list $core_lx [snap [expr {$core_lx + $buffer_width + $::env(SRAM_COLUMN_GAP)}] $core_lx $site_width]]
    set channels [expr {$core_height - 3 * $ram_height - $::env(SOUTH_STRIP)}]
    set channel_a [expr {$channels * $::env(CHANNEL_A_SHARE)}]
    set channel_b [expr {$channels - $channel_a}]

    set row0_y [top_row $ram_height]
    set row1_y [snap [expr {$row0_y - $channel_a - $ram_height}] $core_ly $row_height]
    set row2_y [snap [expr {$row1_y - $channel_b - $ram_height}] $core_ly $row_height]
    set gap_rows [list $row0_y $row1_y $row2_y]

    set placements [list \
        buf0_ram0 [lindex $column_x 0] $row0_y R0 \
        buf0_ram1 [lindex $column_x 1] $row0_y R0 \
        buf1_ram0 [lindex $column_x 0] $row1_y MX \
        buf1_ram1 [lindex $column_x 1] $row1_y MX \
        buf2_ram0 [lindex $column_x 0] $row2_y MX \
        buf2_ram1 [lindex $column_x 1] $row2_y MX]
} elseif {$::env(SRAM_ARRANGEMENT) eq "two_rows"} {
    lassign [ram_size [dict get $rams buf0_ram]] buffer_width ram_height

    # One buffer SRAM each. buf0 and buf1 stand in the north row from the west
    # edge and face south, buf2 stands in the south-west above the south strip
    # and faces north. The channel between them holds the fill and the IFFT.
    set column_x [list $core_lx [snap [expr {$core_lx + $buffer_width + $::env(SRAM_COLUMN_GAP)}] $core_lx $site_width]]
    set row0_y [top_row $ram_height]
    set row2_y [snap [expr {$core_ly + $::env(SOUTH_STRIP)}] $core_ly $row_height]
    if {$row2_y + $ram_height + 2 * $::env(SRAM_HALO) > $row0_y} {
        error "the core is too low for buf2 under the north row"
    }
    set gap_rows [list $row0_y]

    set placements [list \
        buf0_ram [lindex $column_x 0] $row0_y R0 \
        buf1_ram [lindex $column_x 1] $row0_y R0 \
        buf2_ram [lindex $column_x 0] $row2_y MX]
} else {
    error "SRAM arrangement $::env(SRAM_ARRANGEMENT) is not known"
}

# Capture SRAMs in the east corners, facing the loop between them
set capture_x [expr {floor(($core_ux - $capture_width) / $site_width) * $site_width}]
if {$capture_x < [lindex $column_x 1] + $buffer_width + $::env(CAPTURE_GAP_MIN)} {
    error "the core is too narrow for the capture SRAMs east of the buffers"
}
set capture_top [top_row $capture_height]
lappend placements ref_ram $capture_x $capture_top R0 fb_ram $capture_x $core_ly MX

foreach {role x y orientation} $placements {
    if {[dict get $ram_orientations $role] ne $orientation} {
        error "$role is planned [dict get $ram_orientations $role] and placed $orientation"
    }
    set inst [dict get $rams $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# Every north-south wire between the buffer rows crosses the column gap, so
# the gap holds only a light load of cells.
set gap_lx [expr {[lindex $column_x 0] + $buffer_width + $::env(SRAM_HALO)}]
set gap_ux [expr {[lindex $column_x 1] - $::env(SRAM_HALO)}]
if {$gap_ux <= $gap_lx} {
    set gap_rows {}
}
foreach row_y $gap_rows {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($gap_lx * $dbu)}] [expr {round($row_y * $dbu)}] \
        [expr {round($gap_ux * $dbu)}] [expr {round(($row_y + $ram_height) * $dbu)}]]
    $blockage setMaxDensity $::env(GAP_MAX_DENSITY)
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin keeps the place that release 1.0 gave it, so that later
# releases drop into a chip top built for it. That plan came from the IO
# placer inside the regions of the specification's pin table (section 7.3)
# and is read back from the release's abstract.
set plan [open $::env(PIN_PLAN)]
set placed 0
foreach line [split [read $plan] \n] {
    if {![regexp {^pin (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} continue
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
close $plan
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$placed != $signal_pins} {
    error "the pin plan places $placed of $signal_pins signal pins"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set report [open [file join $output_dir floorplan.rpt] w]
puts $report [format "%-22s %10.2f x %.2f um" die $die_ux $die_uy]
puts $report [format "%-22s %10.2f x %.2f um" core $core_width $core_height]
puts $report [format "%-22s %10.0f um2" cell_area $cell_area]
puts $report [format "%-22s %10.0f um2" macro_area $macro_area]
puts $report [format "%-22s %10.2f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach {role x y orientation} $placements {
    puts $report [format "%-22s %10.2f %10.2f %s" $role $x $y $orientation]
}
close $report

write_db [file join $output_dir $::env(DESIGN_NAME).odb]
