# ------------------------------------------------------------------------------
# loop_image.tcl    picture of a region with groups of cells highlighted
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# ------------------------------------------------------------------------------
# Highlight groups
# ------------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [string map {\\ {}} [$inst getName]] [$inst getName]
}

# Each group gets the next highlight colour in the order of IMAGE_GROUPS
set groups [dict create]
foreach group $::env(IMAGE_GROUPS) {
    dict set groups $group [dict size $groups]
}
set cells [open $::env(IMAGE_CELLS)]
set count 0
while {[gets $cells line] >= 0} {
    lassign $line group name
    set name [string map {\\ {}} $name]
    if {![dict exists $placed $name] || ![dict exists $groups $group]} {
        error "cannot place '$line' of $::env(IMAGE_CELLS)"
    }
    gui::highlight_inst [dict get $placed $name] [dict get $groups $group]
    incr count
}
close $cells
if {$count == 0} {
    error "no cell in $::env(IMAGE_CELLS)"
}

# ------------------------------------------------------------------------------
# Area and view
# ------------------------------------------------------------------------------

set margin 20
set area {}
set bounds [open $::env(IMAGE_BOUNDS)]
while {[gets $bounds line] >= 0} {
    lassign $line kind x0 y0 x1 y1
    if {$kind eq "core"} {
        continue
    }
    if {[llength $area] == 0} {
        set area [list $x0 $y0 $x1 $y1]
    }
    lassign $area a0 b0 a1 b1
    set area [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}
close $bounds
lassign $area x0 y0 x1 y1
set area [list [expr {max(0, $x0 - $margin)}] [expr {max(0, $y0 - $margin)}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "image: $count cells in [lmap value $area { format %.1f $value }]"
