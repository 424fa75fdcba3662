# ============================================================================
# hold.tcl : hold repair at both corners in both modes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes cts

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_scene_constraints

# ============================================================================
# Repair
# ============================================================================

widen_sync_hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement

# ============================================================================
# Results
# ============================================================================

set reports [file join $::env(RESULTS_DIR) hold]
file mkdir $reports
estimate_parasitics -placement
foreach scene [scene_names] {
    set_mode [dict get $::scene_modes $scene]
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports hold_$scene.txt]
}

save_stage hold -def
report_stage hold $clocks [scene_names]
