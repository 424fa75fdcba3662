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
# Partitions' scan_clk pins ahead of their core_clk pins
# ============================================================================

# In shift mode a partition takes scan_clk at two pins, through the core_clk
# tree at its core_clk pin and at its scan_clk pin, which clocks its media
# trees. Its own constraints want the core_clk pin later than the scan_clk
# pin by a lag that puts its core_clk sinks on the middle of its media sinks,
# and crossings between the two lose hold by any error
# in that lag, which only flat timing shows. scan_clk is a data net in func
# mode, and repair had fed the four pins through one chain of small buffers
# along the row, 157 ps late at the far end. Each pin now gets a feed of its
# own from the net that enters the core_clk mux, with strong buffers spaced
# along the way, and later repair leaves the feed as it is.
set block [ord::get_db_block]

# The partition's lag at each corner, from its final layout
set partition_lag {}
set channel [open $::env(PARTITION_SCAN_LAG)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set partition_lag {*}$line
    }
}
close $channel
set lag_slow [dict get $partition_lag slow]
set lag_fast [dict get $partition_lag fast]
puts [format "partition core_clk pin lag in shift: %.1f ps at SS, %.1f ps at FF" $lag_slow $lag_fast]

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
#   Largest miss of the partition's lag, with what routing adds to the
#   offset, as a share of the partition's own hold slack in shift mode at
#   that corner.
proc pin_cost {offsets} {
    lassign $offsets slow fast
    lassign $::scan_pin_slack slow_slack fast_slack
    lassign $::scan_route_delay slow_route fast_route
    return [expr {max(abs($slow + $slow_route + $::lag_slow) / $slow_slack,
                      abs($fast + $fast_route + $::lag_fast) / $fast_slack)}]
}

# ============================================================================
# core_clk mux's scan leg
# ============================================================================

# The feeds alone bring the scan_clk pins only some tens of ps ahead of the
# core_clk pins. Lag buffers between the feeds' source and the core_clk mux,
# on its scan_clk input, delay the whole core_clk tree in shift until every
# scan_clk pin is ahead by at least the partition's lag at both corners. In
# func mode the mux does not pass them.
set core_input [$core_mux findITerm $scan_mux_input]
lassign [$core_mux getLocation] mux_x mux_y
set core_lag_master [[ord::get_db] findMaster $core_lag_buffer]
set partition_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_names [$inst getName]
    }
}

# lead_missing
#   Largest amount by which a scan_clk pin is less far ahead of its core_clk
#   pin than the lag, at either corner, in ps.
proc lead_missing {} {
    set missing -1e30
    foreach name $::partition_names {
        lassign [pin_offsets $name] slow fast
        set missing [expr {max($missing, $slow + $::lag_slow, $fast + $::lag_fast)}]
    }
    return $missing
}

set core_lags {}
set missing [lead_missing]
puts [format "shift mode before the core_clk leg's lag: scan_clk pins %.1f ps short of the lead" $missing]
while {$missing > 0 && [llength $core_lags] < $core_lag_limit} {
    set feed [$core_input getNet]
    set buffer [odb::dbInst_create $block $core_lag_master core_clk_scan_lag_[llength $core_lags]]
    set net [odb::dbNet_create $block core_clk_scan_lagged_[llength $core_lags]]
    $net setSigType CLOCK
    $core_input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $core_input connect $net
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    lappend core_lags $buffer
    set missing [lead_missing]
}
puts [format "shift mode after %d lag buffers on the core_clk leg: scan_clk pins %.1f ps short of the lead" \
    [llength $core_lags] $missing]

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
foreach name $partition_names {
    set inst [$block findInst $name]
    set pin [$inst findITerm scan_clk]
    set box [$pin getBBox]
    set offsets [trim_size [[[$pin getNet] getFirstOutput] getInst] $name [pin_offsets $name]]
    set count 0
    while {[lindex $offsets 0] < -$lag_slow && $count < $cfg_lag_limit} {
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
    puts [format "%s: scan_clk pin %+.1f / %+.1f ps from the core_clk pin after %d lag buffers, aimed at %+.1f / %+.1f ps (shift, SS / FF)" \
        $name {*}$offsets $count [expr {-$lag_slow}] [expr {-$lag_fast}]]
}

# ============================================================================
# cfg_clk mux's scan leg
# ============================================================================

# In shift mode scan_clk clocks both domains, through the cfg_clk tree of a
# hundred ps and the core_clk tree of several hundred, and the register port's paths
# between them would each need hundreds of ps of hold delay. Buffers ahead of
# the cfg_clk mux, on its scan_clk input, delay that small tree to the
# core_clk registers' arrival instead. In func mode the mux does not pass
# them, so cfg_clk keeps the insertion of its own tree.
set cfg_mux [$block findInst $cfg_clock_mux]
set cfg_input [$cfg_mux findITerm $scan_mux_input]
set lag_master [[ord::get_db] findMaster $cfg_lag_buffer]
set core_flops [domain_flops core_clk]
set cfg_flops [domain_flops cfg_clk]
# Every twentieth core_clk register gives the mean closely enough
set sample {}
for {set index 0} {$index < [llength $core_flops]} {incr index 20} {
    lappend sample [lindex $core_flops $index]
}
estimate_parasitics -placement
set core_mean [domain_mean $sample shift_slow]
set cfg_mean [domain_mean $cfg_flops shift_slow]
puts [format "shift mode before the cfg_clk leg's lag: core_clk registers %.1f ps, cfg_clk registers %.1f ps" \
    $core_mean $cfg_mean]

lassign [$cfg_mux getLocation] mux_x mux_y
set cfg_lags {}
while {$cfg_mean < $core_mean - $cfg_lag_tolerance && [llength $cfg_lags] < $cfg_lag_limit} {
    set feed [$cfg_input getNet]
    set buffer [odb::dbInst_create $block $lag_master cfg_clk_lag_[llength $cfg_lags]]
    set net [odb::dbNet_create $block cfg_clk_lagged_[llength $cfg_lags]]
    $net setSigType CLOCK
    $cfg_input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $cfg_input connect $net
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    lappend cfg_lags $buffer
    estimate_parasitics -placement
    set before $cfg_mean
    set cfg_mean [domain_mean $cfg_flops shift_slow]
}

# The last buffer stays only where it leaves the cfg_clk registers nearer the
# core_clk registers, since a buffer moves them by some 30 ps and a late
# cfg_clk tree needs hold delay at every register port input in shift
if {[llength $cfg_lags] && abs($before - $core_mean) <= abs($cfg_mean - $core_mean)} {
    set buffer [lindex $cfg_lags end]
    set net [[$buffer findITerm Y] getNet]
    set feed [[$buffer findITerm A] getNet]
    $cfg_input disconnect
    $cfg_input connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set cfg_lags [lrange $cfg_lags 0 end-1]
    set cfg_mean $before
}
puts [format "shift mode after %d lag buffers on the cfg_clk leg: cfg_clk registers %.1f ps" \
    [llength $cfg_lags] $cfg_mean]

foreach item [concat $feeds $core_lags $cfg_lags] {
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
