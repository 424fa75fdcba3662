# ============================================================================
# hold.tcl : hold repair at both corners in both modes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]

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
# tree at its core_clk pin and at its scan_clk pin, which clocks its media
# registers. Its own constraints take both at the same time, so crossings
# between its core and media registers lose hold by the difference, which
# only flat timing shows. scan_clk is a data net in func mode, and repair had
# fed the four pins through one chain of small buffers along the row, 157 ps
# late at the far end. Each pin now gets a feed of its own from the net that
# enters the core_clk mux, with strong buffers spaced along the way and lag
# buffers at the pin up to the core_clk pin's arrival, and later repair
# leaves the feed as it is.

# port_of net
#   Name of the port that drives a net through repeaters, or nothing.
proc port_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
            return ""
        }
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set core_mux [$block findInst $core_clock_mux]
set scan_source ""
foreach term [$core_mux getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [port_of [$term getNet]] eq $scan_clock_port} {
        set scan_source [$term getNet]
    }
}
lassign [[[$scan_source getFirstOutput] getInst] getLocation] source_x source_y

set feed_master [[ord::get_db] findMaster $scan_feed_buffer]
set spacing [expr {round($scan_feed_spacing * [$block getDbUnitsPerMicron])}]
set feeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set name [$inst getName]
    set pin [$inst findITerm scan_clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMax]
    $pin disconnect

    # Down from the source, then along the row to the pin
    set length [expr {abs($pin_y - $source_y) + abs($pin_x - $source_x)}]
    set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set net $scan_source
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        set down [expr {min($along, abs($pin_y - $source_y))}]
        set x [expr {$source_x + ($pin_x > $source_x ? 1 : -1) * ($along - $down)}]
        set y [expr {$source_y + ($pin_y > $source_y ? 1 : -1) * $down}]
        set buffer [odb::dbInst_create $block $feed_master ${name}_scan_feed_$stage]
        set next [odb::dbNet_create $block ${name}_scan_clk_$stage]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend feeds $buffer $next
        set net $next
    }
    $pin connect $net
}
puts "repeaters left without a load: [drop_dead_repeaters]"

# pin_offsets name
#   Arrival of a partition's scan_clk pin less that of its core_clk pin in
#   shift mode, at SS and at FF, in ps.
proc pin_offsets {name} {
    estimate_parasitics -placement
    return [lmap scene {shift_slow shift_fast} {
        expr {[arrival [get_pins $name/scan_clk] $scene] - [arrival [get_pins $name/core_clk] $scene]}
    }]
}

# pin_cost offsets
#   Largest offset, with what routing adds to it, as a share of the
#   partition's own hold slack in shift mode at that corner.
proc pin_cost {offsets} {
    lassign $offsets slow fast
    lassign $::scan_pin_slack slow_slack fast_slack
    lassign $::scan_route_delay slow_route fast_route
    return [expr {max(abs($slow + $slow_route) / $slow_slack, abs($fast + $fast_route) / $fast_slack)}]
}

# trim_size inst name offsets
#   Gives an instance the size of scan_trim_buffers that leaves the least
#   cost at partition name, and returns the offsets then.
proc trim_size {inst name offsets} {
    set best [list [$inst getMaster] $offsets]
    foreach master $::scan_trim_buffers {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set trial [pin_offsets $name]
        if {[pin_cost $trial] < [pin_cost [lindex $best 1]]} {
            set best [list [$inst getMaster] $trial]
        }
    }
    $inst swapMaster [lindex $best 0]
    return [lindex $best 1]
}

# Lag buffers at the pin, each of the size that suits best, while each
# lowers the cost
set scan_lag_master [[ord::get_db] findMaster $scan_lag_buffer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set name [$inst getName]
    set pin [$inst findITerm scan_clk]
    set box [$pin getBBox]
    set offsets [trim_size [[[$pin getNet] getFirstOutput] getInst] $name [pin_offsets $name]]
    set count 0
    while {[lindex $offsets 0] < 0 && $count < $cfg_lag_limit} {
        set feed [$pin getNet]
        set buffer [odb::dbInst_create $block $scan_lag_master ${name}_scan_lag_$count]
        set net [odb::dbNet_create $block ${name}_scan_lagged_$count]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [$box xMin] [$box yMax]
        $buffer setPlacementStatus PLACED
        set lagged [trim_size $buffer $name [pin_offsets $name]]
        if {[pin_cost $lagged] >= [pin_cost $offsets]} {
            $pin disconnect
            $pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            break
        }
        lappend feeds $buffer $net
        set offsets $lagged
        incr count
    }
    # The two buffers nearest the pin take the sizes that suit best
    set driver [[[$pin getNet] getFirstOutput] getInst]
    set offsets [trim_size $driver $name $offsets]
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set offsets [trim_size $driver $name $offsets]
    puts [format "%s: scan_clk pin %+.1f / %+.1f ps from the core_clk pin after %d lag buffers (shift, SS / FF)" \
        $name {*}$offsets $count]
}
foreach item $feeds {
    set_dont_touch [$item getName]
}
global_connect
read_constraints

# ============================================================================
# Media outputs in shift mode
# ============================================================================

# In shift mode flat timing clocks a partition's media registers from the
# scan_clk port, some 460 ps at FF, where the view counts 190 ps from the
# mclk pin, so early and late derates part launch and PHY clock further.
# Flat timing read the PHY outputs 37 ps tighter than the view does (+0.7
# against +37.5 ps at FF). The chain on the mclk_div2 registers is clocked
# past the divider there, while the view times it through the divider, which
# flat timing read 98 ps tighter (-2.5 against +95.8 ps). These outputs are
# repaired to hold budgets the larger by those margins.
set media_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set channel [string index [$inst getName] end]
        foreach port [get_ports -filter "direction == output" phy${channel}_*] {
            lappend media_outputs $channel $port $shift_media_margin
        }
        set divided [get_ports "scan_out\[[expr {8 * $channel + $divided_chain}]\]"]
        lappend media_outputs $channel $divided $divided_margin
    }
}
foreach mode {shift_slow shift_fast} {
    set_mode $mode
    foreach {channel port margin} $media_outputs {
        set_output_delay -clock mclk${channel}_phy -min [expr {-$margin}] $port
    }
}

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
read_constraints
each_scene {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports hold_$scene.txt]
}

save_stage hold -def
report_stage hold $clocks [scene_names]
clock_figures hold func_slow
