# ============================================================================
# picture.tcl : readable layout picture of a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M7 straps over the whole top and the markers of 1,300 ports hide
# everything else, so supply nets and pins are left out.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Shape Types/Pin Names} false} \
    $::env(PICTURE_FILE)
