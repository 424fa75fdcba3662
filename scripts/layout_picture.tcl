# ============================================================================
# layout_picture.tcl : small layout picture of a level for the documents
# ============================================================================

# Reads the LEFS and DEF named in the environment and writes PICTURE at
# RESOLUTION um per pixel, with supply nets and pin markers left out so that
# macros, cells and signal wiring stay readable.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Shape Types/Pin Names} false} \
    $::env(PICTURE)
