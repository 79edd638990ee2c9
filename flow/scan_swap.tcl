# ------------------------------------------------------------------------------
# scan_swap.tcl    replace every flop by its scan twin
# ------------------------------------------------------------------------------

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOORPLAN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

set flop_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    if {[$db findMaster $scan] eq "NULL"} {
        error "scan flop $scan is not in the library"
    }
    dict set flop_map $plain $scan
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan flop has two more pins, so each flop is rebuilt under its own name
# with its old connections. SCE joins scan_en, and SCD takes the flop's own
# output until the chains are stitched, which keeps shift mode timed and
# leaves no input open.
set swapped [dict create]
set plain_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set plain  [$master getName]
    if {![dict exists $flop_map $plain]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $plain]
            && ![string match sg13g2_*gcp* $plain]} {
            incr plain_left
            puts "no scan twin for [$inst getName] ($plain)"
        }
        continue
    }

    set name        [$inst getName]
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set status      [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $flop_map $plain]]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $inst setOrient $orientation
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }

    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_output"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output

    dict incr swapped [$scan_master getName]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set report [open [file join $output_dir scan_swap.rpt] w]
dict for {master count} $swapped {
    puts $report [format "%-22s %8d" $master $count]
}
puts $report [format "%-22s %8d" without_twin $plain_left]
close $report

if {$plain_left > 0} {
    error "$plain_left flops have no scan twin"
}

write_db [file join $output_dir $::env(DESIGN_NAME).odb]
