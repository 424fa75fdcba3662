# ============================================================================
# place.tcl : pins, timing-driven placement and repair at the slow corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set_routing_layers -signal $routing_layers

# Settings of the layout tool that the make rules name, if any, which the
# database keeps for the later stages
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# ============================================================================
# North pins
# ============================================================================

# The host, register, scan, clock and reset ports share the middle of the
# north edge, over the SRAM band. A first placement without them tells the
# pin placer where their logic lies.
global_placement -skip_io -density $place_density

set north_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(host_|reg_|scan_|core_|cfg_)} $name]} {
        lappend north_ports $name
    }
}
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $units}]
set core_width [expr {[$core dx] / $units}]
set north_llx [expr {$core_llx + (1 - $north_pin_share) / 2 * $core_width}]
set_io_pin_constraint -pin_names $north_ports \
    -region [format "top:%.3f-%.3f" $north_llx [expr {$north_llx + $north_pin_share * $core_width}]]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2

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

estimate_parasitics -placement
set_dont_use $placement_dont_use

# Port buffers: those of the PHY ports land in the strip under the partitions
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The partitions drive their core-side outputs from cells sized for the
# 5 fF that their own constraints give, and sign-off read 515 ps of slew where
# 20 fF of wire led from one of them to the first buffer. Each such output
# gets a buffer at its pin, kept through repair. The PHY outputs meet their
# port buffers in the strip right below.
set output_master [[ord::get_db] findMaster $output_buffer]
set output_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL" || [string match phy_* $name]} {
            continue
        }
        set label "[$inst getName]_[regsub -all {[][]} $name _]"
        set buffer [odb::dbInst_create $block $output_master ${label}_buffer]
        set buffered [odb::dbNet_create $block ${label}_buffered]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                $term disconnect
                $term connect $buffered
            }
        }
        foreach term [$net getBTerms] {
            $term disconnect
            $term connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMax] + round($macro_halo * $units)}]
        $buffer setPlacementStatus PLACED
        lappend output_buffers [$buffer getName]
    }
}
global_connect
set_dont_touch [get_cells $output_buffers]
puts "partition output buffers: [llength $output_buffers]"

repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
improve_placement

# Legalizing moves repair buffers, which left a few long nets over their slew
# limit and one credit return from the far partition 66 ps short. One more
# round of repair mends both.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $::env(RESULTS_DIR) place timing.txt]

save_stage place -def
report_stage place $clocks
