# ============================================================================
# layout_picture.tcl : small layout picture of a level for the documents
# ============================================================================

# Reads the LEFS and DEF named in the environment and writes PICTURE of the
# die at RESOLUTION um per pixel. Wires, supply nets and pins are left out,
# so that macros, partitions and cells show, and every macro and partition
# carries its instance name. Runs in the viewer's window, without a display.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set resolution $::env(RESOLUTION)
set die_area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
                   [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

# ============================================================================
# Instance names
# ============================================================================

# The viewer cuts a name down to what fits inside its instance, which left
# the SRAMs unnamed at this size. The names are drawn as labels instead, one
# level of the hierarchy a line, and kept inside the die.
set label_size 7
set line_step  [expr {1.5 * $label_size * $resolution}]
set char_width [expr {$label_size * $resolution}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set lines [split [string map {\\ {}} [$inst getName]] .]
    set half_width [expr {[tcl::mathfunc::max {*}[lmap line $lines {string length $line}]] * $char_width / 2}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set x [expr {min(max($x, [lindex $die_area 0] + $half_width), [lindex $die_area 2] - $half_width)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + ([llength $lines] - 1) * $line_step / 2}]
    foreach line $lines {
        add_label -position [list $x $y] -anchor center -color magenta -size $label_size $line
        set y [expr {$y - $line_step}]
    }
}

# ============================================================================
# Picture
# ============================================================================

# The window draws nothing until its event loop has run once, and a picture
# that it cannot write is only a warning
gui::pause 1000
file delete -force $::env(PICTURE)

save_image -area $die_area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Shape Types/Pin Names} false} \
    $::env(PICTURE)

if {![file exists $::env(PICTURE)]} {
    puts "layout_picture: no picture written to $::env(PICTURE)"
    exit 1
}
exit
