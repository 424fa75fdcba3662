# ============================================================================
# groute.tcl : global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes hold

set reports [file join $::env(RESULTS_DIR) groute]
file mkdir $reports

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -verbose -congestion_report_file [file join $reports congestion.rpt]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
read_scene_constraints
report_stage groute $clocks [scene_names]

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
widen_sync_hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
foreach scene [scene_names] {
    set_mode [dict get $::scene_modes $scene]
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports timing_$scene.txt]
}

save_stage groute -def
report_stage groute $clocks [scene_names]
