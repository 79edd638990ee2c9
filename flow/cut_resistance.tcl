# ------------------------------------------------------------------------------
# cut_resistance.tcl    via resistance of the technology LEF
# ------------------------------------------------------------------------------

# With CUT_RESISTANCE_FROM_LEF set, every cut layer takes the resistance per
# cut that the technology LEF gives, for the wire estimates and for
# extraction. The platform's estimates use a tenth of it, and the flow then
# read paths with many vias up to 0.3 ns better than sign-off.
if {$::env(CUT_RESISTANCE_FROM_LEF)} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    set cut_resistance [dict create]
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cut_resistance $layer $ohms
        }
    }
    close $lef
    if {[dict size $cut_resistance] == 0} {
        error "no cut resistance in $::env(TECH_LEF)"
    }
    set tech [ord::get_db_tech]
    dict for {name ohms} $cut_resistance {
        set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        [$tech findLayer $name] setResistance $ohms
    }
    puts "cut resistance from the technology LEF: $cut_resistance"
}
