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

# Sign-off judges the slew of nets that case analysis holds constant, which
# the timer passes by: with the clock gates' test pins on it, the scan_en
# tree drove up to 344 ps against 320 (run S27). Both modes hold scan_mode
# and scan_en, so those nets are repaired with the constants lifted.
foreach scene [scene_names] {
    set_mode [dict get $::scene_modes $scene]
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_scene_constraints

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
