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

# Hold and then setup are mended on the extracted wires, and only the nets
# that change are routed again. The extraction goes to the timer by the
# layout tool's own option. Through a SPEF alone the stage had reported hold
# misses of up to 164 ps on wires that it did not see, and repaired on
# placement estimates.
extract_parasitics {*}[layout_option extraction_to_timer] \
    -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
report_stage route $clocks [scene_names]

global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_size_down
set_dont_use $hold_cells
puts "delay cells swapped for buffers: [swap_loaded_delay_cells $delay_cell_span]"
repair_timing -hold -hold_margin $hold_margin -skip_size_down
repair_timing -setup -setup_margin $setup_margin -skip_size_down

# Sign-off judges the slew of nets that case analysis holds constant, which
# the timer passes by: on run T25 scan_en's buffers and the core clock mux's
# select inverter drove up to 419 ps. Both modes hold scan_mode and scan_en,
# so those nets are repaired with the constants lifted: first on the wires
# extracted above, then on placement estimates, which see the nets that the
# repairs above have changed. On placement estimates alone a BUFx2 that drove
# one scan_en pin over 57 um read low and was left at 325 ps against 320
# after extraction (T47, T48), at a margin of 20% or 40%; on the extracted
# wires it is mended (T49).
set constant_slew_margin 40
each_scene {
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
estimate_parasitics -placement
repair_design -slew_margin $constant_slew_margin -cap_margin $slew_margin
read_constraints

detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $reports drc.rpt] -droute_end_iter $route_iterations

save_stage route -def
