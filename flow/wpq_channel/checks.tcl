# ============================================================================
# checks.tcl : gate figures of a stage's database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CHECK_STAGE)
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
open_scenes $stage

write_checks $stage
