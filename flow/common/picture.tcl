# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 $::env(PICTURE_FILE)
