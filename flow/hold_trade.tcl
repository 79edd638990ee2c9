# ------------------------------------------------------------------------------
# hold_trade.tcl    hold cells traded against setup, pin by pin
# ------------------------------------------------------------------------------

# Hold repair pads a net for its most urgent endpoint, and every other path
# through that net pays the delay in setup. Where one register's setup and
# hold paths part on the way, as with a write enable and its complement, the
# padding is better put on the branch that only the hold path takes. The
# passes below take hold cells off setup paths where every hold path through
# them keeps the margin, and pad the remaining hold misses before the one pin
# of their path that has the most setup slack.

# Worst slack of the paths through a pin at one corner, and the delay of the
# cell that drives it along that path
proc path_through {pin delay corner} {
    set path_end [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner \
                              -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        return {}
    }
    set before ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        if {[get_property $point pin] eq $pin} {
            if {$before eq ""} {
                return {}
            }
            return [list [get_property $path_end slack] [expr {$arrival - $before}]]
        }
        set before $arrival
    }
    return {}
}

proc is_hold_cell {inst} {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]]} {
        return 0
    }
    if {![string match *_buf_* $master] && ![string match *_dlygate* $master]} {
        return 0
    }
    expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}
}

# Takes out the hold cell with the most hold room on the worst setup path of
# the first endpoint under the margin where every hold path through that cell
# keeps the margin at both corners. Returns 1 if a cell was taken out.
proc take_hold_cell {setup_margin hold_margin} {
    set block [ord::get_db_block]
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set best ""
        set best_room ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || ![is_hold_cell $inst]} continue
            set room ""
            foreach corner {slow fast} {
                set through [path_through $pin min $corner]
                if {$through eq ""} continue
                lassign $through slack cell_delay
                set left [expr {$slack - $cell_delay}]
                if {$room eq "" || $left < $room} {
                    set room $left
                }
            }
            if {$room ne "" && ($best_room eq "" || $room > $best_room)} {
                set best $inst
                set best_room $room
            }
        }
        if {$best eq "" || $best_room < $hold_margin} continue

        set input_net  [[$best findITerm A] getNet]
        set output_net [[$best findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $best} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $best
        odb::dbNet_destroy $output_net
        return 1
    }
    return 0
}

# Puts one buffer before the input pin with the most setup slack on the worst
# hold path of the first endpoint under the margin that has such a pin.
# Returns 1 if a buffer was added.
proc pad_hold_path {setup_margin hold_margin} {
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set best ""
        set best_slack ""
        foreach point [lrange [get_property $path_end points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$best_slack eq "" || $slack > $best_slack} {
                set best $pin
                set best_slack $slack
            }
        }
        if {$best eq "" || $best_slack < $setup_margin + $::env(HOLD_TRADE_SETUP_COST)} continue
        insert_buffer -buffer_cell $::env(HOLD_TRADE_BUFFER) -load_pins $best \
            -buffer_name hold_trade -net_name hold_trade
        return 1
    }
    return 0
}

# Each change is timed before the next, since the paths of one endpoint share
# cells with those of its neighbours.
proc trade_hold {setup_margin hold_margin} {
    set taken 0
    set padded 0
    for {set step 0} {$step < $::env(HOLD_TRADE_STEPS)} {incr step} {
        if {[take_hold_cell $setup_margin $hold_margin]} {
            incr taken
        } elseif {[pad_hold_path $setup_margin $hold_margin]} {
            incr padded
        } else {
            break
        }
    }
    list $taken $padded
}
