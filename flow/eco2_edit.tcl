# ------------------------------------------------------------------------------
# eco2_edit.tcl    spare connections on the routed ECO revision
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO2_BASE_DB)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set held_nets {}
set edits [open $::env(ECO2_EDITS)]
while {[gets $edits line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign [lrange $words 1 end] instance_name pin_name net_name
            set inst [$block findInst $instance_name]
            set net  [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "ECO-FAIL no instance $instance_name or net $net_name"
            }
            # Spare cells and their tie nets are dont_touch, so the hold is
            # lifted for the edit and put back after it
            set iterm [$inst findITerm $pin_name]
            set old_net [$iterm getNet]
            set held [list $inst [$inst isDoNotTouch]]
            $inst setDoNotTouch 0
            foreach other [list $old_net $net] {
                if {$other ne "NULL" && [$other isDoNotTouch]} {
                    $other setDoNotTouch 0
                    lappend held_nets $other
                }
            }
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch [lindex $held 1]
        }
        rename {
            [$block findNet [lindex $words 1]] rename [lindex $words 2]
        }
        default {
            error "ECO-FAIL unknown edit: $line"
        }
    }
}
close $edits
foreach net $held_nets {
    $net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Wires of the nets that are routed anew
# ------------------------------------------------------------------------------

# A net that lost a load keeps no wire to it. Its old wires lie below Metal4,
# which the mapping script has checked, so the new route replaces them.
set routed 0
set nets [open $::env(ECO2_NETS)]
while {[gets $nets line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line net_name kind
    if {$kind ne "route"} continue
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
}
close $nets
puts "nets to route anew: $routed"

write_def [file join $output_dir patched.def]
