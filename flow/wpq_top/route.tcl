# ============================================================================
# route.tcl : detailed route on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
open_corners groute

set reports [file join $::env(RESULTS_DIR) route]
file mkdir $reports

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $reports drc.rpt] -droute_end_iter $route_iterations

# ============================================================================
# Hold on extracted wires
# ============================================================================

# A few port paths, whose budgets count from a register chosen near the mean
# arrival, lost up to 9 ps of hold between global and detailed routing. They
# are mended on the extracted wires, and only the nets that change are routed
# again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
report_stage route $clocks [scene_names]

global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $reports drc.rpt] -droute_end_iter $route_iterations

save_stage route -def
