# ============================================================================
# checks.tcl : gate figures of a stage's database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CHECK_STAGE)
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
open_scenes $stage

# write_checks walks MODE_SDC by mode name; the slow scene of each mode
# stands for it, since unconstrained endpoints do not depend on the corner
set modes {}
foreach {mode sdc} $::env(MODE_SDC) {
    lappend modes ${mode}_slow $sdc
}
set ::env(MODE_SDC) $modes
write_checks $stage
