# ============================================================================
# views.tcl : partition abstract and one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views  [file join $::env(RESULTS_DIR) views]

read_kit
read_db [stage_file $stage odb]

# The top drives the partition's pins itself, so the view carries no driving
# cell. Ports count from the tree's mean arrival once a tree is built.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc $::env(SDC_FILE)

# ============================================================================
# Parasitics
# ============================================================================

# The corner's own extraction where the stage has one
set spef [file join $::env(RESULTS_DIR) $stage $::env(DESIGN_NAME)_$corner.spef]
if {![file exists $spef]} {
    set spef [stage_file $stage spef]
}
if {[file exists $spef]} {
    read_spef $spef
} elseif {$stage in {route final}} {
    estimate_parasitics -global_routing
} else {
    set_routing_layers -signal $routing_layers
    estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================

file mkdir $views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    [file join $views $::env(DESIGN_NAME)_$corner.lib]
report_checks -path_delay min_max -format end > [file join $views timing_$corner.txt]
