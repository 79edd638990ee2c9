# ------------------------------------------------------------------------------
# views_check.tcl    hand-off views read back in a fresh session
# ------------------------------------------------------------------------------

set failures {}
set design $::env(DESIGN_NAME)

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $design]
set lef_pins {}
set supply_pins 0
if {$master eq "NULL"} {
    fail "$::env(VIEW_LEF) holds no macro $design"
} else {
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            lappend lef_pins $name
            continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {"TopMetal1" ni $layers} {
            fail "supply pin $name has no TopMetal1 shape"
        }
        incr supply_pins
    }
    set lef_width [expr {[$master getWidth] / 1000.0}]
    set lef_height [expr {[$master getHeight] / 1000.0}]
}
foreach net {VDD VSS} {
    if {$master ne "NULL" && [$master findMTerm $net] eq "NULL"} {
        fail "LEF abstract has no supply pin $net"
    }
}

# ------------------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------------------

# Largest value of each clock figure in a model, keyed by figure and clock:
# clock-to-output (rising_edge), minimum_period and max_clock_tree_path
proc clock_figures {path} {
    set file [open $path]
    set figures [dict create]
    set pin ""
    set clock ""
    set figure ""
    set table 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set clock $pin
            set figure ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set clock $name
        } elseif {[regexp {timing_type\s*:\s*(rising_edge|minimum_period|max_clock_tree_path)\s*;} $line -> type]} {
            set figure $type
        } elseif {$figure ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
            set table 1
        } elseif {$table && [regexp {^\s*\}} $line]} {
            set table 0
        } elseif {$table && [regexp {^\s*(values\s*\()?"([^"]*)"} $line -> prefix numbers]} {
            set key "$figure $clock"
            foreach value [split $numbers ,] {
                if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                    dict set figures $key $value
                }
            }
        }
    }
    close $file
    return $figures
}

# Clock and related pin of every timing group of each pin, as pin -> list
proc pin_arcs {path} {
    set file [open $path]
    set arcs [dict create]
    set pin ""
    set related ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set related ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {$related ne "" && [regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            dict lappend arcs $pin "$type $related"
        }
    }
    close $file
    return $arcs
}

# Every clock figure must fall from one corner to the next. A model written
# with another corner loaded takes some of that corner's figures.
proc check_corners {mode corner_figures} {
    set previous ""
    foreach {corner figures} $corner_figures {
        if {$previous ne ""} {
            dict for {key value} $figures {
                if {![dict exists $previous $key]} {
                    fail "$mode: $key is in the $corner model only"
                } elseif {!($value < [dict get $previous $key])} {
                    fail "$mode: $key at $corner ($value ns) is not below $previous_corner ([dict get $previous $key] ns)"
                }
            }
        }
        set previous $figures
        set previous_corner $corner
    }
}

set all_figures {}
foreach mode {func shift} models [list $::env(VIEW_LIBERTY) $::env(VIEW_SHIFT_LIBERTY)] {
    set corner_figures {}
    foreach corner $::env(VIEW_CORNERS) path $models {
        read_liberty $path
        set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
        set liberty_pins {}
        foreach pin [get_lib_pins -quiet "$library/$design/*"] {
            lappend liberty_pins [get_name $pin]
        }
        if {[llength $liberty_pins] == 0} {
            fail "$path has no cell $design in library $library"
        } elseif {[lsort $liberty_pins] ne [lsort $lef_pins]} {
            fail "$path pins differ from the LEF abstract"
        }
        set figures [clock_figures $path]
        foreach figure {rising_edge minimum_period max_clock_tree_path} {
            if {[llength [dict filter $figures key "$figure *"]] == 0} {
                fail "$path has no $figure figure"
            }
        }
        lappend corner_figures $corner $figures

        # Shift holds the scan ports' arcs on the clocks that shift them:
        # chains 0 to 6 on core_clk and chain 7 on conv_clk
        if {$mode eq "shift"} {
            set arcs [pin_arcs $path]
            foreach chain {0 1 2 3 4 5 6 7} {
                set clock [expr {$chain < 7 ? "core_clk" : "conv_clk"}]
                foreach {pin types} [list "scan_in\[$chain\]" {setup_rising hold_rising} "scan_out\[$chain\]" rising_edge] {
                    set name [string map {\\ ""} $pin]
                    foreach type $types {
                        if {!([dict exists $arcs $name] && "$type $clock" in [dict get $arcs $name])} {
                            fail "$path: $name has no $type arc on $clock"
                        }
                    }
                }
            }
            foreach pin {scan_en scan_mode} {
                foreach clock {core_clk conv_clk} {
                    foreach type {setup_rising hold_rising} {
                        if {!([dict exists $arcs $pin] && "$type $clock" in [dict get $arcs $pin])} {
                            fail "$path: $pin has no $type arc on $clock"
                        }
                    }
                }
            }
        }
    }
    check_corners $mode $corner_figures
    lappend all_figures $mode $corner_figures
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "views"
if {$master ne "NULL"} {
    puts [format "  %-28s %9.2f x %.2f um" lef_size $lef_width $lef_height]
    puts [format "  %-28s %9d" lef_signal_pins [llength $lef_pins]]
    puts [format "  %-28s %9d" lef_supply_pins $supply_pins]
}
foreach {mode corner_figures} $all_figures {
    foreach {corner figures} $corner_figures {
        dict for {key value} $figures {
            puts [format "  %-5s %-6s %-34s %9s ns" $mode $corner $key $value]
        }
    }
}
if {[llength $failures] > 0} {
    puts "views check FAIL ([llength $failures])"
    exit 1
}
puts "views check passed"
