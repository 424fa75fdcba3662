# ============================================================================
# final.tcl : fill, final database, netlist and extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
open_corners route

set reports [file join $::env(RESULTS_DIR) final]
file mkdir $reports

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patches
save_stage final -def
write_verilog [stage_file final v]

# ============================================================================
# Extraction
# ============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
read_constraints

# One file for each extraction corner, for the hand-off
foreach entry $::env(EXTRACTION_CORNERS) {
    lassign [split $entry :] corner model
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME)_$corner.spef]
}

# ============================================================================
# Results
# ============================================================================

detailed_route {*}[layout_option route_check_only] -output_drc [file join $reports drc.rpt]

each_scene {
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports timing_$scene.txt]
    report_check_types -max_slew -max_capacitance -violators -scenes $scene \
        > [file join $reports limits_$scene.txt]
    report_clock_skew -scenes $scene > [file join $reports skew_$scene.txt]
}

report_stage final $clocks [scene_names]
clock_figures final func_slow
