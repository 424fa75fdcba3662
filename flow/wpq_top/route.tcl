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
# Clock aims on extracted wires
# ============================================================================

# Three aims of the earlier stages rest on estimates, and the extracted wires
# of T50 moved all three. The SRAM branch stood 45.7 ps ahead of the
# registers against the 32.7 ps that the global routes gave, which left
# core_clk with 68.4 ps of skew. In shift the core_clk registers arrived
# 27 ps earlier than the placement estimates that the cfg_clk leg's lag
# buffers were aimed at, which spread scan_clk over 75.0 ps. The two
# partition pins that had climbed their branches sat 11.6 and 18.9 ps ahead
# of the top registers. Each is aimed again here from its extracted figure.
# A size swap keeps every wire, so the tap buffer is sized on the extracted
# wires themselves. Taking a lag buffer away or adding a trim buffer changes
# wires, so each is judged by the change that placement estimates give it,
# added to the extracted figure, and the changed nets are routed and
# extracted again before the repairs below.
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics {*}[layout_option extraction_to_timer] \
    -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints

# SRAM branch. The lead is aimed at only as far as the core_clk skew over
# the registers and SRAM clock pins stays within its aim: on T54
# the size nearest the lead gave 39.6 ps of lead, and with the registers'
# latest 23.9 ps after their mean the skew came to 67.1 ps. Sizes within the
# skew aim are judged by the lead, and the least skew is taken if none is.
# The aim leaves 6 ps of the specification's 60 ps for the repairs below (ps).
set core_clk_skew_aim 54
set tap_buffer [$block findInst sram_clock_tap]
set start [sram_lead func_slow]
lassign [spread [lmap pin [domain_flops core_clk] {arrival $pin func_slow}]] earliest_register latest_register
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
set best ""
foreach master $sram_tap_buffers {
    $tap_buffer swapMaster [$db findMaster $master]
    set lead [sram_lead func_slow]
    set earliest [tcl::mathfunc::min $earliest_register {*}[lmap pin $sram_pins {arrival $pin func_slow}]]
    set skew [expr {$latest_register - $earliest}]
    set within [expr {$skew <= $core_clk_skew_aim}]
    if {$best eq ""} {
        set better 1
    } else {
        lassign $best best_master best_lead best_skew best_within
        if {$within != $best_within} {
            set better $within
        } elseif {$within} {
            set better [expr {abs($lead - $sram_clock_lead) < abs($best_lead - $sram_clock_lead)}]
        } else {
            set better [expr {$skew < $best_skew}]
        }
    }
    if {$better} {
        set best [list $master $lead $skew $within]
    }
}
$tap_buffer swapMaster [$db findMaster [lindex $best 0]]
puts [format "SRAM branch on extracted wires: %.1f ps ahead of the registers, %.1f ps through %s, core_clk skew %.1f ps (aim %.1f ps)" \
    $start [lindex $best 1] [lindex $best 0] [lindex $best 2] $core_clk_skew_aim]

# Extracted figures of the cfg_clk leg and the partition pins
set core_flops [domain_flops core_clk]
set core_sample {}
for {set index 0} {$index < [llength $core_flops]} {incr index 20} {
    lappend core_sample [lindex $core_flops $index]
}
set cfg_flops [domain_flops cfg_clk]
set core_shift [domain_mean $core_sample shift_slow]
set cfg_shift [domain_mean $cfg_flops shift_slow]

set partition_mean {}
set channel [open $::env(PARTITION_CLOCK_SINKS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set partition_mean {*}$line
    }
}
close $channel
if {![dict exists $partition_mean slow]} {
    error "no slow corner mean in $::env(PARTITION_CLOCK_SINKS)"
}
set inner_mean [dict get $partition_mean slow]
set top_mean [domain_mean [domain_flops core_clk] ""]
set partitions [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    $inst getName
}]]
set mismatch {}
foreach name $partitions {
    dict set mismatch $name [expr {[arrival [get_pins $name/core_clk]] + $inner_mean - $top_mean}]
}

# Changes on placement estimates from here
estimate_parasitics -placement
global_route -start_incremental

# cfg_clk leg: the last lag buffer goes while the cfg_clk registers are late
# by more than the tolerance and its going brings them nearer
set cfg_input [[$block findInst $cfg_clock_mux] findITerm $scan_mux_input]
set estimate [domain_mean $cfg_flops shift_slow]
set removed 0
while {$cfg_shift > $core_shift + $cfg_lag_tolerance} {
    set lag [[[$cfg_input getNet] getFirstOutput] getInst]
    if {![string match cfg_clk_lag_* [$lag getName]]} {
        break
    }
    set feed [[$lag findITerm A] getNet]
    set lag_net [[$lag findITerm Y] getNet]
    $lag setDoNotTouch 0
    $cfg_input disconnect
    $cfg_input connect $feed
    [$lag findITerm A] disconnect
    estimate_parasitics -placement
    set trial [domain_mean $cfg_flops shift_slow]
    set value [expr {$cfg_shift + $trial - $estimate}]
    if {abs($value - $core_shift) >= abs($cfg_shift - $core_shift)} {
        [$lag findITerm A] connect $feed
        $cfg_input disconnect
        $cfg_input connect $lag_net
        $lag setDoNotTouch 1
        break
    }
    odb::dbInst_destroy $lag
    odb::dbNet_destroy $lag_net
    set cfg_shift $value
    set estimate $trial
    incr removed
}
estimate_parasitics -placement
puts [format "cfg_clk leg on extracted wires: %d lag buffers taken away, cfg_clk registers %+.1f ps from the core_clk registers in shift" \
    $removed [expr {$cfg_shift - $core_shift}]]

# best_size inst name base offset
#   Gives inst the size of partition_trim_buffers that brings partition
#   name's mean sink nearest the top registers' mean, and returns the
#   mismatch then, as offset plus the change of the pin's estimated arrival
#   from base.
proc best_size {inst name base offset} {
    $inst setDoNotTouch 0
    set best ""
    foreach master $::partition_trim_buffers {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set value [expr {$offset + [arrival [get_pins $name/core_clk]] - $base}]
        if {$best eq "" || abs($value) < abs([lindex $best 1])} {
            set best [list $master $value]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    return [lindex $best 1]
}

# Partition pins: a trim buffer that feeds the pin takes the size that suits
# best, and an early pin gets more at the pin itself, where they leave the
# routed wire as it is
foreach name $partitions {
    set pin [[$block findInst $name] findITerm core_clk]
    set start [dict get $mismatch $name]
    set value $start
    set base [arrival [get_pins $name/core_clk]]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {[string match ${name}_core_clk_* [$driver getName]] && abs($value) > $partition_pin_tolerance} {
        set value [best_size $driver $name $base $value]
        set base [arrival [get_pins $name/core_clk]]
    }
    set trims 0
    while {$value < -$partition_pin_tolerance && $trims < $partition_trim_limit} {
        set feed [$pin getNet]
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $partition_trim_buffers 0]] \
            ${name}_core_clk_retrim_$trims]
        set buffer_net [odb::dbNet_create $block ${name}_core_clk_retrimmed_$trims]
        $buffer_net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $buffer_net
        $pin connect $buffer_net
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [$box yMax]
        $buffer setPlacementStatus PLACED
        set trial [best_size $buffer $name $base $value]
        if {abs($trial) >= abs($value)} {
            $pin disconnect
            $pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            estimate_parasitics -placement
            break
        }
        set value $trial
        set base [arrival [get_pins $name/core_clk]]
        incr trims
    }
    puts [format "%s core_clk pin on extracted wires: mean sink %+.1f ps from the top registers' mean, %+.1f ps after %d trim buffers" \
        $name $start $value $trims]
}

detailed_placement
check_placement
global_route -end_incremental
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
puts [format "after the aims: SRAM branch %.1f ps ahead of the registers, cfg_clk registers %+.1f ps from the core_clk registers in shift" \
    [sram_lead func_slow] [expr {[domain_mean $cfg_flops shift_slow] - [domain_mean $core_sample shift_slow]}]]
set top_mean [domain_mean [domain_flops core_clk] ""]
foreach name $partitions {
    puts [format "after the aims: %s mean sink %+.1f ps from the top registers' mean" $name \
        [expr {[arrival [get_pins $name/core_clk]] + $inner_mean - $top_mean}]]
}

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
