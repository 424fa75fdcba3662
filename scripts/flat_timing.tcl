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
# PHY clocks
# ============================================================================

# The PHY ports count from a virtual clock as late as the latest register
# behind partition N's mclk pin. The constraints take that latency from the
# partition's view, which this session does not read: with both corners in
# one mode they gave the fast corner the slow figure, and in shift mode,
# where those registers run on scan_clk, they found none and gave 0. The
# latency is therefore set again from the flat arrivals, corner by corner.
proc media_registers {instance} {
    set pins {}
    foreach pin [get_fanout -from [get_pins $instance/mclk] -endpoints_only -trace_arcs all] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc latest_arrival {pins corner} {
    set latest ""
    foreach pin $pins {
        with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(\S+ \^\) r \S+:(-?[0-9.]+)} $report -> late]} {
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
    }
    return $latest
}

set media {}
foreach instance $partitions {
    set number [string index $instance end]
    set pins [media_registers $instance]
    if {[llength [get_clocks -quiet mclk${number}_phy]] == 0 || [llength $pins] == 0} {
        verdict "${instance}_media_clock" 0 "no PHY clock or no register behind $instance/mclk"
        continue
    }
    dict set media $number $pins
}

proc set_media_latency {corner} {
    foreach {number pins} $::media {
        set latency [latest_arrival $pins $corner]
        if {$latency eq ""} {
            verdict "u_channel${number}_media_latency_$corner" 0 "no clock arrives behind the mclk pin"
            continue
        }
        set_clock_latency $latency [get_clocks mclk${number}_phy]
        note "mclk${number}_phy_$corner" [format "latency %.1f ps over %d registers" $latency [llength $pins]]
    }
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
    set_media_latency $corner
    foreach {check min_max} {setup max hold min} {
        lassign [corner_slacks $corner $min_max] worst total
        if {$worst > 1e18} {
            verdict "${mode}_${corner}_$check" 0 "no timed path"
            continue
        }
        verdict "${mode}_${corner}_$check" [expr {$worst >= 0}] \
            [format "WNS %.1f ps  TNS %.1f ps" $worst $total]
        lassign [worst_path $min_max $corner] slack endpoint macro
        note "${mode}_${corner}_${check}_endpoint" "$endpoint[expr {$macro eq "" ? "" : ", $macro"}]"
    }
}

finish $name
