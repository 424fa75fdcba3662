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

save_stage route -def
