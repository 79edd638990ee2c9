# ------------------------------------------------------------------------------
# feed_check.tcl    chip feed points on the TopMetal1 supply pins
# ------------------------------------------------------------------------------

read_db $::env(FEED_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set faults 0

proc fault {text} {
    global faults
    if {$faults < 20} {
        puts "FAIL $text"
    }
    incr faults
}

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc inside {box x1 y1 x2 y2} {
    expr {$x1 >= [lindex $box 0] && $y1 >= [lindex $box 1]
          && $x2 <= [lindex $box 2] && $y2 <= [lindex $box 3]}
}

proc overlaps {box x1 y1 x2 y2} {
    expr {$x1 < [lindex $box 2] && [lindex $box 0] < $x2
          && $y1 < [lindex $box 3] && [lindex $box 1] < $y2}
}

set pin_layer  $::env(FEED_PIN_LAYER)
set chip_layer $::env(FEED_CHIP_LAYER)
set nets       $::env(FEED_NETS)

# ------------------------------------------------------------------------------
# Via between the chip strap and the pin
# ------------------------------------------------------------------------------

# The chip's via must sit inside both metals with its full enclosure, so the
# footprint is taken from the technology's own via between the two layers.
set via_half ""
foreach via [$tech getVias] {
    set layers {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[dict exists $layers $pin_layer] && [dict exists $layers $chip_layer]} {
        set via_name [$via getName]
        set bottom [dict get $layers $pin_layer]
        set top    [dict get $layers $chip_layer]
        set via_half [list [expr {max(-[lindex $bottom 0], [lindex $bottom 2])}] \
                           [expr {max(-[lindex $bottom 1], [lindex $bottom 3])}]]
        set top_height [expr {[lindex $top 3] - [lindex $top 1]}]
        break
    }
}
if {$via_half eq ""} {
    error "no via between $pin_layer and $chip_layer in the technology"
}
lassign $via_half half_x half_y

# ------------------------------------------------------------------------------
# Chip straps
# ------------------------------------------------------------------------------

# Each net's chip straps repeat at the pitch, the second net's half a pitch
# after the first.
set pitch       [expr {round($::env(FEED_PITCH) * $dbu)}]
set offset      [expr {round($::env(FEED_OFFSET) * $dbu)}]
set chip_width  [[$tech findLayer $chip_layer] getWidth]
if {[info exists ::env(FEED_CHIP_WIDTH)] && $::env(FEED_CHIP_WIDTH) ne ""} {
    set chip_width [expr {round($::env(FEED_CHIP_WIDTH) * $dbu)}]
}
if {$top_height > $chip_width} {
    fault "$via_name needs [microns $top_height] um of $chip_layer, the strap is [microns $chip_width] um wide"
}

set straps {}
set phase $offset
foreach net $nets {
    for {set y [expr {[$die yMin] + $phase}]} {$y < [$die yMax]} {incr y $pitch} {
        lappend straps [list $net $y]
    }
    incr phase [expr {$pitch / [llength $nets]}]
}

# ------------------------------------------------------------------------------
# Block pins and metal
# ------------------------------------------------------------------------------

set pins  [dict create]
set metal [dict create]
foreach net $nets {
    dict set pins $net {}
    dict set metal $net {}
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fault "no pin $net"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $pin_layer} {
                dict lappend pins $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $pin_layer} {
                dict lappend metal $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    if {[llength [dict get $pins $net]] == 0} {
        fault "$net has no pin shape on $pin_layer"
    }
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

set points {}
set fed [dict create]
foreach strap $straps {
    lassign $strap net y
    set y1 [expr {$y - $chip_width / 2}]
    set y2 [expr {$y1 + $chip_width}]
    foreach pin [dict get $pins $net] {
        if {![overlaps $pin [lindex $pin 0] $y1 [lindex $pin 2] $y2]} continue
        set x  [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
        set where "$net at ([microns $x], [microns $y]) um"
        set footprint [list [expr {$x - $half_x}] [expr {$y - $half_y}] \
                            [expr {$x + $half_x}] [expr {$y + $half_y}]]

        if {![inside $pin {*}$footprint]} {
            fault "$where: $via_name does not fit on the pin ([microns [expr {[lindex $pin 2] - [lindex $pin 0]}]] um wide)"
            continue
        }
        set on_metal 0
        foreach shape [dict get $metal $net] {
            if {[inside $shape {*}$footprint]} {
                set on_metal 1
                dict lappend fed $net $shape
                break
            }
        }
        if {!$on_metal} {
            fault "$where: the pin has no $pin_layer strap of $net under the via"
            continue
        }
        set shorted 0
        foreach other $nets {
            if {$other eq $net} continue
            foreach shape [concat [dict get $pins $other] [dict get $metal $other]] {
                if {[overlaps $shape {*}$footprint]} {
                    set shorted 1
                }
            }
        }
        if {$shorted} {
            fault "$where: the via touches $pin_layer of another net"
            continue
        }
        lappend points [list $net $x $y]
    }
}

# ------------------------------------------------------------------------------
# Coverage of every strap
# ------------------------------------------------------------------------------

# A strap at least a pitch plus one via long gets a feed point wherever the
# chip places its straps.
foreach net $nets {
    set count 0
    set shortest ""
    set fed_shapes [expr {[dict exists $fed $net] ? [dict get $fed $net] : {}}]
    foreach shape [dict get $metal $net] {
        set width  [expr {[lindex $shape 2] - [lindex $shape 0]}]
        set length [expr {[lindex $shape 3] - [lindex $shape 1]}]
        if {$length <= $width} continue
        incr count
        set box "([microns [lindex $shape 0]], [microns [lindex $shape 1]]) to ([microns [lindex $shape 2]], [microns [lindex $shape 3]])"
        if {[lsearch -exact $fed_shapes $shape] < 0} {
            fault "$net strap $box gets no feed point"
        }
        if {$length < $pitch + 2 * $half_y} {
            fault "$net strap $box is [microns $length] um long, shorter than the pitch and a via"
        }
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    set net_points [llength [lsearch -all -index 0 $points $net]]
    if {$count == 0} {
        fault "$net has no strap on $pin_layer"
        continue
    }
    puts [format "%-4s %3d straps on %s, %4d feed points, shortest strap %s um" \
        $net $count $pin_layer $net_points [microns $shortest]]
}
puts "chip straps on $chip_layer every [microns $pitch] um from [microns $offset] um, [microns $chip_width] um wide, via $via_name"

# ------------------------------------------------------------------------------
# Feed-point list
# ------------------------------------------------------------------------------

set list_file [open $::env(FEED_LIST) w]
puts $list_file "net,layer,x_um,y_um"
foreach point $points {
    lassign $point net x y
    puts $list_file "$net,$pin_layer,[microns $x],[microns $y]"
}
close $list_file

set toml [open $::env(FEED_SOURCES) w]
puts $toml "# Generated by flow/checks/feed_check.tcl from $::env(FEED_DB)"
puts $toml "\[power\]"
foreach net $nets {
    set rows {}
    foreach point [lsearch -all -inline -index 0 $points $net] {
        lappend rows "\[\"$pin_layer\", [microns [lindex $point 1]], [microns [lindex $point 2]]\]"
    }
    puts $toml "sources.$net = \[\n    [join $rows ",\n    "]\n\]"
}
close $toml

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults > 0} {
    error "$faults feed point faults in $::env(FEED_DB)"
}
puts "feed check passed, [llength $points] feed points in $::env(FEED_LIST)"
