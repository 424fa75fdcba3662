# ============================================================================
# place.tcl : timing-driven placement and repair at the slow corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

set lengths [stitch_scan_chains $scan_chains]
puts "scan chains: $lengths"

# ============================================================================
# Repair
# ============================================================================

buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
improve_placement
check_placement

save_stage place -def
report_stage place $clocks

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $::env(RESULTS_DIR) place timing.txt]

# ============================================================================
# Match array placement
# ============================================================================

# The array is drawn north by the search_ and hit_ pins alone, so the share
# of its cells in the northern half is reported.
set block [ord::get_db_block]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set array_cells 0
set north_cells 0
foreach inst [$block getInsts] {
    if {![string match *match_array* [$inst getName]]} {
        continue
    }
    incr array_cells
    if {[[$inst getBBox] yMin] >= $middle} {
        incr north_cells
    }
}
if {$array_cells} {
    set line [format "%-22s %.1f %%" match_array_north [expr {100.0 * $north_cells / $array_cells}]]
    puts $line
    set channel [open [file join $::env(RESULTS_DIR) place figures.txt] a]
    puts $channel $line
    close $channel
}
