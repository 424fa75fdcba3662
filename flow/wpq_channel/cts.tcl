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
        $inst swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    }
}

# ============================================================================
# Tree cells at the super-low threshold voltage
# ============================================================================

# Built from LVT buffers, with the RTL's RVT clock gates, the tree reached
# its registers in 226 to 253 ps at SS (layouts C22 and C23) against the
# partition's 230 ps share: a gate adds a stage to each gated branch, and the
# tree builder pads the free branches to match. The same cells at the
# super-low threshold voltage have the same footprints and about an eighth
# less delay, so the tree's buffers and clock gates are swapped as built, in
# their places and with their balance (C24: 168 to 201 ps, skew 33 ps). The
# flow bars that voltage from every other use. It costs power: the partition
# drew 17.9 mW with the LVT tree (S29 on C22) and 19.0 mW with this one (S32
# on C24), 0.9 mW of it in the buffers' clock power and leakage; with the
# gates left at RVT (C25, S33) it drew 18.8 mW, with 49 ps of skew and the
# latest sink at 218 ps. The divider's cells and the scan muxes stay as they
# are, so that the media trees keep the balance that the scan legs below are
# counted on.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|ICG)\S+_ASAP7_75t_)(?:L|R)$} $master -> stem]} {
        continue
    }
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    if {[$inst isDoNotTouch]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${stem}$clock_tree_vt]
    if {$twin eq "NULL"} {
        error "no ${stem}$clock_tree_vt for [$inst getName]"
    }
    $inst swapMaster $twin
    incr swapped
}
puts "clock tree cells swapped to ${clock_tree_vt}: $swapped"

# ============================================================================
# Register-file port gates aimed ahead of the registers
# ============================================================================

# Hung one stage above the leaves, a port gate clocked its two register files
# 25 to 27 ps after the registers' mean at SS (layout C22), since the gate and
# its wire to the two clock pins take about 105 ps against a leaf stage's 35,
# and those pins were the latest sinks of the core_clk tree. Each gate now
# climbs its tree, one buffer at a time, to the latest net that clocks its
# register files no later than the registers' mean of its clock less the
# lead, as the SRAMs are aimed at the top, or else to the earliest. The files
# are then clocked ahead of the registers that drive them, which also
# shortens their hold repair. On C24 the aim lies above the tree's root, so
# both gates take the root buffer's net, and the files are clocked 16 to
# 23 ps ahead of the registers' mean.
set regfile_clock_lead   35.0
set regfile_aimed_clocks {core_clk}

# domain_mean clock
#   Mean late arrival at SS, in ps, over the registers of a clock, without
#   clock gates, register files and the divider.
proc domain_mean {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] ||
            [get_property $cell ref_name] eq $::macro_master ||
            [string match *divider* [get_full_name $cell]]} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value < 1e20} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "domain_mean: no register of $clock has an arrival"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# gate_macro_mean gate
#   Mean late arrival at SS over the register-file clock pins that a port
#   gate drives, with the estimates brought up to date.
proc gate_macro_mean {gate} {
    estimate_parasitics -placement
    set values {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] ne $::macro_master} {
            continue
        }
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        set value [get_property [get_pins $name] arrival_max_rise]
        if {$value eq "" || $value > 1e20} {
            error "gate_macro_mean: no arrival at $name"
        }
        lappend values $value
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Aims, from the registers before any gate moves. Only core_clk's gates
# climb: the mclk_div2 tree starts at its scan mux, above which no buffer
# stands, and a tap on its root net delayed its registers by 16 ps (C23).
estimate_parasitics -placement
set regfile_targets {}
set port_gates {}
foreach pair $detached {
    set gate [[lindex $pair 0] getInst]
    if {[[$gate getMaster] getName] ne $macro_clock_gate} {
        continue
    }
    set clock [get_name [lindex [get_property [get_pins "[$gate getName]/[lindex $clock_gate_pins 1]"] clocks] 0]]
    if {$clock ni $regfile_aimed_clocks} {
        continue
    }
    if {![dict exists $regfile_targets $clock]} {
        dict set regfile_targets $clock [expr {[domain_mean $clock] - $regfile_clock_lead}]
    }
    lappend port_gates [list $gate $clock]
}

# Each gate is fed by a tap buffer of its own beside the driver of the
# tapped net, so that a tree net gains one input pin and no wire: hung on the
# tree's upper nets directly, the wire to a gate had delayed every register
# under them by up to 55 ps (C23).
set tap_master [[ord::get_db] findMaster $regfile_tap_buffer]
foreach entry $port_gates {
    lassign $entry gate clock
    set target [dict get $regfile_targets $clock]
    set clock_pin [$gate findITerm [lindex $clock_gate_pins 1]]
    set own [$clock_pin getNet]
    set tries [list [list "" [gate_macro_mean $gate]]]

    # Nets from the gate's own up the tree, through buffers alone
    set nets [list $own]
    while 1 {
        set driver [[lindex $nets end] getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
            break
        }
        set above [[[$driver getInst] findITerm A] getNet]
        if {[$above getFirstOutput] eq "NULL"} {
            break
        }
        lappend nets $above
    }
    set tap [odb::dbInst_create $block $tap_master [$gate getName]_tap]
    set tap_net [odb::dbNet_create $block [$gate getName]_tapped]
    $tap_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $tap_net
    [$tap findITerm Y] connect $tap_net
    foreach net $nets {
        [$tap findITerm A] connect $net
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        lappend tries [list $net [gate_macro_mean $gate]]
        [$tap findITerm A] disconnect
    }

    # The latest way that is not later than the aim, else the earliest; the
    # gate's own net without a tap is one of them
    set best ""
    foreach try $tries {
        if {[lindex $try 1] <= $target && ($best eq "" || [lindex $try 1] > [lindex $best 1])} {
            set best $try
        }
    }
    if {$best eq ""} {
        foreach try $tries {
            if {$best eq "" || [lindex $try 1] < [lindex $best 1]} {
                set best $try
            }
        }
    }
    lassign $best net value
    if {$net eq ""} {
        $clock_pin disconnect
        $clock_pin connect $own
        [$tap findITerm Y] disconnect
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        puts [format "port gate %s stays on %s: register files at %.1f ps, aim %.1f ps (%s)" \
            [$gate getName] [$own getName] [gate_macro_mean $gate] $target $clock]
    } else {
        [$tap findITerm A] connect $net
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        $tap setLocation $x $y
        puts [format "port gate %s tapped from %s: register files at %.1f ps, aim %.1f ps (%s)" \
            [$gate getName] [$net getName] [gate_macro_mean $gate] $target $clock]
    }
}
foreach clock [dict keys $regfile_targets] {
    puts [format "%s registers' mean %.1f ps after the port gates" $clock [domain_mean $clock]]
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
