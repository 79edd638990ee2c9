# ------------------------------------------------------------------------------
# current_power.tcl    instance power at one corner from the workload
# ------------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# Port loads of the sign-off run
source $::env(POWER_PORTS)

# The workload's toggle rates and duties are kept in the ::so namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ------------------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------------------

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts [format "corner power %.6f W" $total]
