# ============================================================================
# cts.tcl : clock trees, FIFO clock pins above the leaves, setup repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place

set_routing_layers -signal $routing_layers -clock $clock_layers

# ============================================================================
# Trees
# ============================================================================

# Clock nets are routed on M5, which has a third of the resistance that the
# platform's clock wire value assumes.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The divided clock passes the divider register, its inverter and buffer and
# the scan mux before its own tree, and the mclk tree is delayed to match it.
# These cells and the scan muxes take the low threshold voltage and the
# inverter and buffer a larger size, and the register's output and the mclk
# port net are kept out of the tree, where a buffer only adds delay.
set block [ord::get_db_block]
set buffer [$block findInst $divider_buffer]
set inverter [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
set divider_output [[[$inverter findITerm A] getNet] getName]
set register [[[$block findNet $divider_output] getFirstOutput] getInst]
replace_cell [$inverter getName] [lindex $divider_cells 0]
replace_cell [$buffer getName] [lindex $divider_cells 1]
replace_cell [$register getName] $divider_register
foreach mux $clock_muxes {
    replace_cell $mux $clock_mux_cell
}
set_cts_config -skip_nets [list $divider_output [[[$block findBTerm mclk] getNet] getName]]

# The scan muxes and the divider's cells stay single and at their size. The
# tree builder otherwise copies a mux once per branch, down to its weakest
# size, and the copies behind long wires reach the registers 600 ps late.
set_dont_touch [concat $clock_muxes [$inverter getName] [$buffer getName]]

# The FIFO macros' clock pins leave their nets while the trees are built, or
# the tree builder gives them a macro tree of their own, clocked well before
# the registers that drive their inputs. A port's clock gate leaves the tree
# in place of the pins that it drives.
set detached [detach_clock_pins $macro_master $macro_clock_pins $clock_gate_pins]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[layout_option tree_skew_bound $clock_max_skew]

# ============================================================================
# FIFO macro clock pins
# ============================================================================

# Each pin joins the input net of the nearest leaf buffer of its own clock,
# one stage above the registers, so that the macro is clocked with the
# registers that drive it. A port's clock gate joins one stage higher,
# because the gate adds a stage of its own. Its macros are then clocked 15 to
# 35 ps after the registers' mean at SS, and hold repair covers their 50 ps.
foreach line [hang_above_leaves $detached [lindex $clock_gate_pins 0]] {
    puts "clock pin above leaf: $line"
}

# A port's clock gate drives the clock pins of two macros with no tree
# below it, which took 350 ps at the smallest size
foreach pair $detached {
    set inst [[lindex $pair 0] getInst]
    if {[[$inst getMaster] getName] eq [lindex $clock_gate_pins 0]} {
        replace_cell [$inst getName] $macro_clock_gate
    }
}

# ============================================================================
# Repair with the built trees
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_design
repair_timing -setup

# ============================================================================
# Scan legs of the media trees
# ============================================================================

# In shift mode scan_clk enters the mclk tree and the divided clock's tree at
# their muxes, and the divided clock's tree then misses the divider's delay.
# Lag buffers ahead of the earlier tree's mux, on its scan_clk input, bring
# the middles of the two trees' sinks together, without a change to either
# tree in func mode. Their number is found on the trees as built, and the
# top puts the core_clk tree on the same middle (see the shift constraints).
set func_mode [sta::cmd_mode]
set tree_sinks {}
foreach {clock mux} $scan_legs {
    dict set tree_sinks $clock [lsearch -all -inline -not -glob \
        [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}] *divider*]
}

set_mode shift_slow
define_scene shift_slow -mode shift_slow -liberty $::env(LIB_FILES)
set ::timing_scene shift_slow
read_sdc -mode shift_slow [dict get $::env(MODE_SDC) shift]
unset ::timing_scene

# tree_middle clock
#   Middle of the earliest and latest scan_clk arrival at a media tree's
#   sinks in shift at SS, in ps, with the estimates brought up to date.
proc tree_middle {clock} {
    estimate_parasitics -placement
    set values [lmap name [dict get $::tree_sinks $clock] {
        with_output_to_variable report [list report_arrival -scene shift_slow -digits 3 [get_pins $name]]
        if {![regexp {\(scan_clk \^\) r \S+:(-?[0-9.]+)} $report -> late]} {
            error "tree_middle: no scan_clk arrival at $name"
        }
        set late
    }]
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

set middles {}
foreach {clock mux} $scan_legs {
    dict set middles $clock [tree_middle $clock]
}
lassign [lsort -real -stride 2 -index 1 $middles] early early_middle late late_middle
puts [format "shift mode: %s sinks centred at %.1f ps, %s sinks at %.1f ps" $early $early_middle $late $late_middle]

set mux [$block findInst [dict get $scan_legs $early]]
set input [$mux findITerm $scan_leg_input]
unset_dont_touch [$mux getName]
lassign [$mux getLocation] mux_x mux_y
set lag_master [[ord::get_db] findMaster $scan_lag_buffer]
set lags {}
set gap [expr {$late_middle - $early_middle}]
while {$gap > 0 && [llength $lags] < $scan_lag_limit} {
    set feed [$input getNet]
    set lag [odb::dbInst_create $block $lag_master ${early}_scan_lag_[llength $lags]]
    set lag_net [odb::dbNet_create $block ${early}_scan_lagged_[llength $lags]]
    $lag_net setSigType CLOCK
    $input disconnect
    [$lag findITerm A] connect $feed
    [$lag findITerm Y] connect $lag_net
    $input connect $lag_net
    $lag setLocation $mux_x $mux_y
    $lag setPlacementStatus PLACED
    set next [expr {[dict get $middles $late] - [tree_middle $early]}]

    # The last buffer stays only where it brings the middles closer
    if {abs($next) >= abs($gap)} {
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $lag
        odb::dbNet_destroy $lag_net
        break
    }
    lappend lags $lag
    set gap $next
}
set_dont_touch [concat [$mux getName] [lmap lag $lags {$lag getName}]]
puts [format "shift mode: %d lag buffers ahead of %s, sink middles %+.1f ps apart" \
    [llength $lags] [dict get $scan_legs $early] [expr {-$gap}]]
set_mode $func_mode

detailed_placement
check_placement

# ============================================================================
# Results
# ============================================================================

set reports [file join $::env(RESULTS_DIR) cts]
file mkdir $reports
estimate_parasitics -placement
report_clock_latency > [file join $reports latency.txt]
report_clock_skew > [file join $reports skew.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $reports timing.txt]

save_stage cts -def
report_stage cts $clocks
