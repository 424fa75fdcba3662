# ============================================================================
# checks.tcl : gate figures of a top stage's database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set stage $::env(CHECK_STAGE)
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]

# Scenes as the top's stages define them, one mode per mode and corner, with
# the warnings about objects that match nothing counted
read_kit
read_db [stage_file $stage odb]
set ::scene_modes {}
foreach {mode sdc} $::env(MODE_SDC) {
    foreach {corner libraries} [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries
        dict set ::scene_modes ${mode}_$corner ${mode}_$corner
    }
}
set ::unmatched_constraints 0
foreach {mode sdc} $::env(MODE_SDC) {
    foreach corner {slow fast} {
        set ::timing_scene ${mode}_$corner
        with_output_to_variable messages {read_sdc -mode ${mode}_$corner $sdc}
        puts -nonewline $messages
        incr ::unmatched_constraints [unmatched_count $messages]
    }
}
unset ::timing_scene

# write_checks walks MODE_SDC by mode name; the slow scene of each mode
# stands for it, since unconstrained endpoints do not depend on the corner
set modes {}
foreach {mode sdc} $::env(MODE_SDC) {
    lappend modes ${mode}_slow $sdc
}
set ::env(MODE_SDC) $modes
write_checks $stage
