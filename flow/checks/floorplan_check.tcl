# ------------------------------------------------------------------------------
# floorplan_check.tcl    hold a layout to the floorplan and scan targets
# ------------------------------------------------------------------------------

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set planned_macros [expr {[llength $::env(SRAM_PLAN)] / 3}]
if {[llength $macros] != $planned_macros} {
    fault "[llength $macros] macros, $planned_macros planned"
}

set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        fault "$name is placed [$inst getOrient], only R0 and MX are planned"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
            && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
}

# Each SRAM's pin edge faces a logic channel: south for R0, north for MX.
foreach {role master orientation} $::env(SRAM_PLAN) {
    set found 0
    foreach inst $macros {
        if {[regexp "(^|\[./\])${role}\[./\]u_macro\$" [$inst getName]]} {
            set found 1
            if {[$inst getOrient] ne $orientation} {
                fault "$role is [$inst getOrient], $orientation planned"
            }
            if {[[$inst getMaster] getName] ne $master} {
                fault "$role is [[$inst getMaster] getName], $master planned"
            }
        }
    }
    if {!$found} {
        fault "no macro for $role"
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
            incr crowded
            if {$crowded <= 10} {
                fault "[$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo - 1 && [$keepout xMin] - $halo + 1 < [$box xMax]
            && [$box yMin] < [$keepout yMax] + $halo - 1 && [$keepout yMin] - $halo + 1 < [$box yMax]} {
            fault "row [$row getName] reaches into the keep-out of [$macro getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.3f, utilization %.2f %%" $core_width $core_height $aspect $utilization]

# Outline fixed at RTL freeze
foreach {name box setting} [list die $die DIE_AREA core $core CORE_AREA] {
    set actual [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach value $actual planned $::env($setting) {
        if {abs($value - $planned) > 0.001} {
            fault [format "%s %s um, %s um fixed" $name [join $actual] $::env($setting)]
            break
        }
    }
}
puts [format "die %.2f x %.2f um, %.0f um2" [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]]}]]

if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
    fault [format "core aspect %.3f, %s planned" $aspect $::env(CORE_ASPECT)]
}
if {$stage eq "floorplan" && abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    fault [format "utilization %.2f %% at the floorplan, %s %% planned" $utilization $::env(CORE_UTILIZATION)]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    core_clk west core_rst_n west sym_* west sts_* west
    conv_clk east conv_rst_n east dac_* east fb_* east
    scan_* south
}

proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "port $name is not placed"
        continue
    }
    set side [pin_side $bterm]
    set planned ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set planned $edge
            break
        }
    }
    if {$planned eq ""} {
        fault "port $name has no planned side"
    } elseif {$side ne $planned} {
        fault "port $name is on the $side side, $planned planned"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![regexp {^Metal[1-5]$} $layer]} {
                fault "port $name has a shape on $layer"
            }
        }
    }
}

# Every level keeps the release 1.0 order of the pins along each edge, and
# each pin's layer and shape.
set plan_file [open $::env(PIN_ORDER_PLAN)]
set reference_die {}
set reference [dict create]
foreach line [split [read $plan_file] \n] {
    if {[regexp {^size (\S+) (\S+)$} $line -> width height]} {
        set reference_die [list $width $height]
    } elseif {[regexp {^pin (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
        dict set reference $name [list $layer $x1 $y1 $x2 $y2]
    }
}
close $plan_file
if {[llength $reference_die] != 2 || [dict size $reference] == 0} {
    fault "pin plan $::env(PIN_ORDER_PLAN) has no size line or no signal pins"
}

set reference_order [dict create]
set layout_order [dict create]
dict for {name entry} $reference {
    lassign $entry layer x1 y1 x2 y2
    lassign $reference_die width height
    if {$x1 <= 0.0005} {
        dict lappend reference_order west [list [expr {$y1 + $y2}] $name]
    } elseif {$x2 >= $width - 0.0005} {
        dict lappend reference_order east [list [expr {$y1 + $y2}] $name]
    } elseif {$y1 <= 0.0005} {
        dict lappend reference_order south [list [expr {$x1 + $x2}] $name]
    } else {
        dict lappend reference_order north [list [expr {$x1 + $x2}] $name]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        fault "port $name of the pin plan is missing"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed_layer [[$box getTechLayer] getName]
    set size [format "%.2f x %.2f" [microns [$box getDX]] [microns [$box getDY]]]
    set planned_size [format "%.2f x %.2f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    if {$placed_layer ne $layer || $size ne $planned_size} {
        fault "port $name is $size um on $placed_layer, $planned_size um on $layer at release 1.0"
    }
    set side [pin_side $bterm]
    set along [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    dict lappend layout_order $side [list $along $name]
}
# No signal pin stands beside a macro that is flush with its edge, or within
# PIN_KEEPOUT of one, because the cells that the pin needs could not be
# placed there.
set keepout [expr {round($::env(PIN_KEEPOUT) * $dbu)}]
set flush   [expr {$keepout + round(1.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set side [pin_side $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        switch $side {
            west  { set gap [expr {[$mbox xMin] - [$core xMin]}] }
            east  { set gap [expr {[$core xMax] - [$mbox xMax]}] }
            south { set gap [expr {[$mbox yMin] - [$core yMin]}] }
            default { continue }
        }
        if {$gap > $flush} continue
        if {$side eq "south"} {
            set near [expr {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout}]
        } else {
            set near [expr {[$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout}]
        }
        if {$near} {
            fault "port [$bterm getName] lies within $::env(PIN_KEEPOUT) um of [$macro getName] along the $side edge"
        }
    }
}

foreach side {west east south north} {
    set planned {}
    set placed {}
    if {[dict exists $reference_order $side]} {
        set planned [lmap entry [lsort -real -index 0 [dict get $reference_order $side]] {lindex $entry 1}]
    }
    if {[dict exists $layout_order $side]} {
        set placed [lmap entry [lsort -real -index 0 [dict get $layout_order $side]] {lindex $entry 1}]
    }
    if {$planned ne $placed} {
        set index 0
        while {[lindex $planned $index] eq [lindex $placed $index]} {
            incr index
        }
        fault "pin order on the $side edge differs from release 1.0 at position $index ([lindex $placed $index], [lindex $planned $index] planned)"
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp {^Metal[1-5]$} $::env($setting)]} {
        fault "$setting is $::env($setting), signals stay on Metal1 to Metal5"
    }
}
foreach {getter setting} {getMinRoutingLayer MIN_ROUTING_LAYER getMaxRoutingLayer MAX_ROUTING_LAYER} {
    set level [$block $getter]
    set layer [$tech findLayer $::env($setting)]
    if {$level > 0 && $level != [$layer getRoutingLevel]} {
        fault "the layout routes with layer level $level as $setting, $::env($setting) set"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

if {$stage ne "floorplan"} {
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        fault "$open_pins supply pins are not connected"
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A chain starts where a scan_in port reaches a scan data pin, through
# buffers and inverters only.
proc scan_data_reached {net depth} {
    if {$depth > 64} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
        set inst [$iterm getInst]
        set outputs {}
        set inputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend outputs $pin }
            if {[$pin isInputSignal]} { incr inputs }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            if {[scan_data_reached [[lindex $outputs 0] getNet] [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# The cell that feeds a net, seen through buffers and inverters
proc source_cell {net depth} {
    if {$depth > 64} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        set outputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
            if {[$pin isOutputSignal]} { incr outputs }
        }
        if {[llength $inputs] == 1 && $outputs == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            return [source_cell [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
        }
        return $inst
    }
    return ""
}

if {$stage ne "floorplan"} {
    set plain_flops 0
    set stitched 0
    set stitched_names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} continue
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL"} {
            incr plain_flops
            continue
        }
        set source [source_cell [$scan_data getNet] 0]
        if {$source ne $inst} {
            incr stitched
            if {$stitched <= 5} {
                set source_name [expr {$source eq "" ? "a port or no cell" : [$source getName]}]
                lappend stitched_names "[$inst getName] from $source_name"
            }
        }
    }
    if {$plain_flops > 0} {
        fault "$plain_flops flops are not scan flops"
    }

    set heads 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"
            && [scan_data_reached [$bterm getNet] 0]} {
            incr heads
        }
    }
    if {$stitched == 0 && $heads == 0} {
        puts "scan chains are not stitched yet"
    } else {
        set planned 0
        foreach pair $::env(SCAN_CHAINS) {
            incr planned [lindex [split $pair :] 1]
        }
        if {$heads != $planned} {
            fault "$heads scan chains start at scan_in, $planned planned ($stitched scan inputs not on their own output: [join $stitched_names {, }])"
        }
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Where the level sets port-facing registers beside their pins, each of them
# stands within PORT_REGISTERS_REACH um of that box once placed.
if {$stage ne "floorplan" && $::env(PORT_REGISTERS_BOX) ne ""} {
    lassign $::env(PORT_REGISTERS_BOX) x0 y0 x1 y1
    set reach $::env(PORT_REGISTERS_REACH)
    set port_registers 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_*df* $master]} continue
        set matched 0
        foreach pattern $::env(PORT_REGISTERS) {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr port_registers
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} {
            fault [format "port register %s at %.2f, %.2f um lies over %s um from its box" \
                [$inst getName] $x $y $reach]
        }
    }
    if {$port_registers == 0} {
        fault "no register matches the port register patterns $::env(PORT_REGISTERS)"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults > 0} {
    error "$faults floorplan faults in $stage"
}
puts "floorplan check of $stage passed"
