# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy
# ============================================================================

# Environment: MODE (func or shift), TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST,
# PARTITION_SPEF, PARTITIONS (instance names), SLOW_LIBS, FAST_LIBS, SDC and
# EXTRA_SDC (optional).

source [file join [file dirname [info script]] check_procs.tcl]

set mode       $::env(MODE)
set name       flat_timing_$mode
set partitions $::env(PARTITIONS)

# ============================================================================
# Inputs
# ============================================================================

# Without extracted parasitics the figures would be estimates, so the check
# stops before timing anything.
set missing {}
foreach variable {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        lappend missing "$variable ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
    }
}
verdict inputs [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing: [join $missing {, }]" : "netlists and parasitics of both levels"}]
if {[llength $missing]} {
    finish $name
}

# ============================================================================
# Session
# ============================================================================

define_corners slow fast
foreach liberty $::env(SLOW_LIBS) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBS) {
    read_liberty -corner fast $liberty
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design wpq_top

read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# ============================================================================
# Partition clocks
# ============================================================================

# Each partition divides its mclk, and the clocks of different sources only
# meet at crossings that each level bounds in its own constraints, so flat
# analysis times every clock against its own source only.
if {$mode eq "func"} {
    set groups [list -group [get_clocks core_clk] -group [get_clocks cfg_clk]]
    foreach instance $partitions {
        set number  [string index $instance end]
        set divider [get_pins -quiet $instance/*u_clock_buffer/Y]
        if {[llength $divider] != 1} {
            verdict "${instance}_divider" 0 "divider output not found in $instance"
            continue
        }
        create_generated_clock -name mclk_div2_$number -source [get_ports mclk$number] \
            -master_clock mclk$number -divide_by 2 $divider
        set_propagated_clock [get_clocks mclk_div2_$number]
        lappend groups -group [get_clocks [list mclk$number mclk_div2_$number]]
    }
    set_clock_groups -asynchronous {*}$groups
}

# ============================================================================
# Slack per corner
# ============================================================================

# Worst and total negative slack of a corner, in ps (the timer answers in s)
proc corner_slacks {corner min_max} {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack_scene $scene $min_max]
    set total [sta::total_negative_slack_scene_cmd $scene $min_max]
    return [list [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}

foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
        lassign [corner_slacks $corner $min_max] worst total
        if {$worst > 1e18} {
            verdict "${mode}_${corner}_$check" 0 "no timed path"
            continue
        }
        verdict "${mode}_${corner}_$check" [expr {$worst >= 0}] \
            [format "WNS %.1f ps  TNS %.1f ps" $worst $total]
    }
}

finish $name
