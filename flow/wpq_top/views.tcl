# ============================================================================
# views.tcl : top abstract and one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set views  [file join $::env(RESULTS_DIR) views]

read_kit
read_db [stage_file final odb]
read_spef [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME)_$corner.spef]

# Read after the parasitics, since the port budgets count from the mean
# clock arrival at the time they are read. The view's copy of the
# constraints has no driving cell, which write_timing_model would count into
# every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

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
