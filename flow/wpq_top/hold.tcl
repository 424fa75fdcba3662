# ============================================================================
# hold.tcl : hold repair at both corners in both modes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
open_corners cts

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints

# ============================================================================
# cfg_clk behind the core_clk tree
# ============================================================================

# In shift mode scan_clk clocks both domains, through the cfg_clk tree of a
# hundred ps and the core_clk tree of some 500, and the register port's paths
# between them would each need hundreds of ps of hold delay. Buffers behind
# the cfg_clk mux delay that small tree to the core_clk registers' arrival
# instead, which costs nothing in func mode, where the two are asynchronous
# and the register port's budget is 5 ns.
set block [ord::get_db_block]
set cfg_mux [$block findInst $cfg_clock_mux]
set lag_master [[ord::get_db] findMaster $cfg_lag_buffer]
set core_flops [domain_flops core_clk]
set cfg_flops [domain_flops cfg_clk]
# Every twentieth core_clk register gives the mean closely enough
set sample {}
for {set index 0} {$index < [llength $core_flops]} {incr index 20} {
    lappend sample [lindex $core_flops $index]
}
set core_mean [domain_mean $sample shift_slow]
set cfg_mean [domain_mean $cfg_flops shift_slow]
puts [format "shift mode before the lag: core_clk registers %.1f ps, cfg_clk registers %.1f ps" \
    $core_mean $cfg_mean]

lassign [$cfg_mux getLocation] mux_x mux_y
set count 0
while {$cfg_mean < $core_mean - $cfg_lag_tolerance && $count < $cfg_lag_limit} {
    set root [[$cfg_mux findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $lag_master cfg_clk_lag_$count]
    set net [odb::dbNet_create $block cfg_clk_lagged_$count]
    $net setSigType CLOCK
    foreach term [$root getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $net
        }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set cfg_mean [domain_mean $cfg_flops shift_slow]
}
global_connect
read_constraints
puts [format "shift mode after %d lag buffers: cfg_clk registers %.1f ps" $count $cfg_mean]

# ============================================================================
# Partitions' scan_clk pins beside their core_clk pins
# ============================================================================

# In shift mode a partition takes scan_clk at two pins, through the core_clk
# tree at its core_clk pin and through the port's buffers at its scan_clk pin,
# which clocks its media registers. Its own constraints take both at the same
# time, so buffers in front of each scan_clk pin delay it to the core_clk
# pin's arrival.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set name [$inst getName]
    set pin [$inst findITerm scan_clk]
    set core_arrival [arrival [get_pins $name/core_clk] shift_slow]
    set scan_arrival [arrival [get_pins $name/scan_clk] shift_slow]
    set box [$pin getBBox]
    set count 0
    while {$scan_arrival < $core_arrival - $scan_lag_tolerance && $count < $cfg_lag_limit} {
        set feed [$pin getNet]
        set buffer [odb::dbInst_create $block $lag_master ${name}_scan_lag_$count]
        set net [odb::dbNet_create $block ${name}_scan_lagged_$count]
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [$box xMin] [$box yMax]
        $buffer setPlacementStatus PLACED
        incr count
        estimate_parasitics -placement
        set scan_arrival [arrival [get_pins $name/scan_clk] shift_slow]
    }
    puts [format "%s: scan_clk pin %.1f ps after %d lag buffers, core_clk pin %.1f ps (shift, SS)" \
        $name $scan_arrival $count $core_arrival]
}
global_connect
read_constraints

# ============================================================================
# Repair
# ============================================================================

# Endpoints that miss hold before the repair, counted by scene and clock
set reports [file join $::env(RESULTS_DIR) hold]
file mkdir $reports
set counts {}
each_scene {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict incr counts "$scene [get_name [$path endpoint_clock]]"
    }
}
set channel [open [file join $reports before.txt] w]
dict for {key count} $counts {
    puts $channel [format "%-36s %6d" $key $count]
}
close $channel

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_size_down
puts "delay cells swapped for buffers: [swap_loaded_delay_cells $delay_cell_span]"
repair_timing -hold -hold_margin $hold_margin -skip_size_down
puts "delay cells swapped for buffers: [swap_loaded_delay_cells $delay_cell_span]"
set_dont_use $hold_cells

detailed_placement
check_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
each_scene {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports hold_$scene.txt]
}

save_stage hold -def
report_stage hold $clocks [scene_names]
clock_figures hold func_slow
