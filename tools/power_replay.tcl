# ------------------------------------------------------------------------------
# power_replay.tcl    port activity replayed through the routed block
# ------------------------------------------------------------------------------

foreach library $::env(REPLAY_LIBRARIES) {
    read_liberty $library
}
read_db $::env(REPLAY_DB)
read_spef $::env(REPLAY_SPEF)
read_sdc $::env(REPLAY_SDC)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Sign-off's activity file sets each pin through OpenSTA's own setters, which
# the layout tool lacks. Its densities are per second, the tool's per ns.
if {$::env(REPLAY_MODE) eq "activity"} {
    namespace eval ::so {}
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    source $::env(REPLAY_INPUT)
} else {
    # The tool has no function for an SRAM and moves its outputs at random.
    # Unless the replay is to keep that, they take the rate and duty of the
    # read data counted in the test.
    if {$::env(REPLAY_SRAM) eq "counted"} {
        set file [open $::env(REPLAY_PIN_ACTIVITY)]
        set count 0
        while {[gets $file line] >= 0} {
            lassign [split $line \t] name density duty
            set_power_activity -pins [get_pins $name] -density [expr {$density * 1e-9}] -duty $duty
            incr count
        }
        close $file
        if {$count == 0} {
            error "no pin activity in $::env(REPLAY_PIN_ACTIVITY)"
        }
        puts "pin activities set: $count"
    } elseif {$::env(REPLAY_SRAM) ne "free"} {
        error "unknown SRAM output model $::env(REPLAY_SRAM)"
    }

    set options [list -input_vcd $::env(REPLAY_INPUT) -scope $::env(REPLAY_SCOPE) -seed $::env(REPLAY_SEED)]
    if {$::env(REPLAY_MODE) eq "glitch"} {
        lappend options -glitch
    } elseif {$::env(REPLAY_MODE) ne "plain"} {
        error "unknown replay mode $::env(REPLAY_MODE)"
    }
    report_power_profile {*}$options
}

report_power -digits 6

# ------------------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------------------

set table [open $::env(REPLAY_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set values [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list $name [get_property $instance ref_name] {*}$values] \t]
}
close $table
