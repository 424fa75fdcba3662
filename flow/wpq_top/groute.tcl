# ============================================================================
# groute.tcl : global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
open_corners hold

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
read_constraints
report_stage groute $clocks [scene_names]

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# ============================================================================
# SRAM branch on routed estimates
# ============================================================================

# Placement estimates had put the SRAMs 2 to 14 ps nearer the registers than
# routing did, while the global routes foretold the routed lead within 1 ps
# until T50, where they fell 13 ps short. The branch's lag buffers and tap
# buffer are therefore chosen again here, and the tap buffer once more on the
# extracted wires in the route stage.
set tap_buffer [[ord::get_db_block] findInst sram_clock_tap]
set best ""
for {set lags 0} {$lags <= $sram_lag_limit} {incr lags} {
    set_sram_lags $lags
    foreach master $sram_tap_buffers {
        $tap_buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -global_routing
        set lead [sram_lead func_slow]
        if {$best eq "" || abs($lead - $sram_clock_lead) < abs([lindex $best 2] - $sram_clock_lead)} {
            set best [list $lags $master $lead]
        }
    }
}
lassign $best lags master lead
set_sram_lags $lags
$tap_buffer swapMaster [[ord::get_db] findMaster $master]
puts [format "SRAM branch through %s and %d lag buffers, %.1f ps ahead of the registers" $master $lags $lead]
global_connect
estimate_parasitics -global_routing

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -skip_size_down
puts "delay cells swapped for buffers: [swap_loaded_delay_cells $delay_cell_span]"
repair_timing -hold -hold_margin $route_hold_margin -skip_size_down
puts "delay cells swapped for buffers: [swap_loaded_delay_cells $delay_cell_span]"
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
each_scene {
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports timing_$scene.txt]
}

save_stage groute -def
report_stage groute $clocks [scene_names]
clock_figures groute func_slow
