# ============================================================================
# insertion_delay.tcl : clock insertion delay and skew of a layout
# ============================================================================

# Environment: LEVEL, DEF, LEFS, LIBS (one corner), SDC, EXTRA_SDC and SPEF
# (both optional), FIGURES (written), and at the top PARTITION_FIGURES, the
# partition's own.

source [file join [file dirname [info script]] check_procs.tcl]

set level $::env(LEVEL)
set stage [stage_of $::env(DEF)]

# ============================================================================
# Limits and budgets (ps)
# ============================================================================

# Limits are the specification's, budgets the plan's clock-tree targets
if {$level eq "wpq_channel"} {
    set domains {core_clk mclk mclk_div2}
    set insertion_limits  {mclk 380 mclk_div2 450}
    set insertion_budgets {core_clk 300 mclk 330 mclk_div2 350}
} else {
    set domains {core_clk cfg_clk}
    set insertion_limits  {}
    set insertion_budgets {core_clk 530}
}
set skew_limit           60.0
set hierarchy_limit      640.0
set hierarchy_skew_limit 120.0
set partition_pin_budget 230.0

# ============================================================================
# Session
# ============================================================================

set block [read_layout insertion_delay]
foreach liberty $::env(LIBS) {
    read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && [file readable $::env(SPEF)]} {
    read_spef $::env(SPEF)
    note parasitics "extracted, [file tail $::env(SPEF)]"
} else {
    # The trees are planned on M5, so clock wires are estimated there
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    note parasitics "estimated from placement"
}

# ============================================================================
# Sinks
# ============================================================================

# Register and macro clock pins of the level itself
proc clock_sinks {clock} {
    set sinks {}
    # The divider register launches mclk_div2 and has no data path in its own
    # domain; it is clocked early on purpose, so it is left out of the skew
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        if {[string match *divider* [get_full_name $cell]]} {
            continue
        }
        # A partition's timing view makes it a register with every clock pin;
        # its sinks are counted from its core_clk pin below
        set inst [$::block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [is_partition [$inst getMaster]]} {
            continue
        }
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [$::block getInsts] {
        if {![is_memory [$inst getMaster]]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $sinks]
}

proc latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival eq "" || $arrival > 1e20 ? "" : $arrival}]
}

# A clock whose sinks hang in large numbers off one net has no tree
proc largest_fanout {sinks} {
    set counts {}
    foreach pin $sinks {
        dict incr counts [get_full_name [get_nets -of_objects $pin]]
    }
    set largest 0
    dict for {net count} $counts {
        set largest [expr {max($largest, $count)}]
    }
    return $largest
}

proc summary {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean]
}

# ============================================================================
# Tree
# ============================================================================

verdict clock_tree_built [expr {$stage ni {floorplan pdn place}}] \
    "layout of stage $stage[expr {$stage in {floorplan pdn place} ? {, no clock tree is built} : {}}]"

# ============================================================================
# Insertion and skew per domain
# ============================================================================

set figures {}
foreach clock $domains {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        verdict "${clock}_defined" 0 "no clock $clock in [file tail $::env(SDC)]"
        continue
    }
    set sinks [clock_sinks $clock]
    set values {}
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set value [latency $pin]
        if {$value ne ""} {
            lappend values $value
            if {$earliest eq "" || $value < [lindex $earliest 1]} {
                set earliest [list [get_full_name $pin] $value]
            }
            if {$latest eq "" || $value > [lindex $latest 1]} {
                set latest [list [get_full_name $pin] $value]
            }
        }
    }
    if {[llength $values] == 0} {
        verdict "${clock}_sinks" 0 "no timed sink of $clock"
        continue
    }

    set fanout [largest_fanout $sinks]
    verdict "${clock}_tree" [expr {$fanout <= 64}] \
        "[llength $values] sinks, at most $fanout on one net"

    lassign [summary $values] low high mean
    set skew [expr {$high - $low}]
    note "${clock}_insertion" [format "min %.1f  max %.1f  mean %.1f ps" $low $high $mean]
    note "${clock}_earliest" [format "%s at %.1f ps" {*}$earliest]
    note "${clock}_latest" [format "%s at %.1f ps" {*}$latest]
    dict set figures $clock [list $low $high $mean]

    if {[dict exists $insertion_limits $clock]} {
        set limit [dict get $insertion_limits $clock]
        verdict "${clock}_insertion_limit" [expr {$high <= $limit}] \
            [format "max %.1f ps (at most %.0f ps)" $high $limit]
    }
    if {[dict exists $insertion_budgets $clock]} {
        set budget [dict get $insertion_budgets $clock]
        # The plan's tree targets leave margin under the limits; a miss is reported, not failed
        note "${clock}_insertion_budget" \
            [format "max %.1f ps (target %.0f ps, %s)" $high $budget [expr {$high <= $budget ? "met" : "missed"}]]
    }
    verdict "${clock}_skew" [expr {$skew <= $skew_limit}] \
        [format "%.1f ps (at most %.0f ps)" $skew $skew_limit]
}

# ============================================================================
# core_clk across the hierarchy
# ============================================================================

# Partition pins are reached from the top pin, and each partition adds its
# own insertion, as its own run measured it.
if {$level eq "wpq_top" && [dict exists $figures core_clk]} {
    set partition_figures {}
    if {[info exists ::env(PARTITION_FIGURES)] && [file readable $::env(PARTITION_FIGURES)]} {
        set channel [open $::env(PARTITION_FIGURES)]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 4} {
                dict set partition_figures [lindex $line 0] [lrange $line 1 3]
            }
        }
        close $channel
    }
    if {![dict exists $partition_figures core_clk]} {
        verdict hierarchy_core_clk 0 "no partition figures for core_clk (run the partition's check first)"
    } else {
        lassign [dict get $partition_figures core_clk] inner_low inner_high inner_mean
        lassign [dict get $figures core_clk] top_low top_high top_mean
        set all_low  $top_low
        set all_high $top_high
        set pins 0
        foreach inst [$block getInsts] {
            if {![is_partition [$inst getMaster]]} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/core_clk]
            set value [expr {[llength $pin] ? [latency $pin] : ""}]
            if {$value eq ""} {
                verdict "[$inst getName]_core_clk" 0 "no clock arrives at the partition pin"
                continue
            }
            incr pins
            note "[$inst getName]_pin_budget" \
                [format "%.1f ps top pin to partition pin (target %.0f ps, %s)" $value $partition_pin_budget \
                    [expr {$value <= $partition_pin_budget ? "met" : "missed"}]]
            set all_low  [expr {min($all_low, $value + $inner_low)}]
            set all_high [expr {max($all_high, $value + $inner_high)}]
        }
        note partition_core_clk [format "min %.1f  max %.1f  mean %.1f ps from the partition pin" \
            $inner_low $inner_high $inner_mean]
        verdict hierarchy_insertion_limit [expr {$pins > 0 && $all_high <= $hierarchy_limit}] \
            [format "max %.1f ps top pin to any sink, %d partitions (at most %.0f ps)" \
                $all_high $pins $hierarchy_limit]
        verdict hierarchy_skew [expr {$pins > 0 && $all_high - $all_low <= $hierarchy_skew_limit}] \
            [format "%.1f ps (at most %.0f ps)" [expr {$all_high - $all_low}] $hierarchy_skew_limit]
    }
}

# The top's mclk only passes through to its partition's pin
if {$level eq "wpq_top"} {
    foreach inst [$block getInsts] {
        if {![is_partition [$inst getMaster]]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/mclk]
        set value [expr {[llength $pin] ? [latency $pin] : ""}]
        note "[$inst getName]_mclk" [expr {$value eq "" ? "no clock arrives" : [format "%.1f ps to the partition pin" $value]}]
    }
}

# ============================================================================
# Figures for the level above
# ============================================================================

if {[info exists ::env(FIGURES)]} {
    set channel [open $::env(FIGURES) w]
    dict for {clock values} $figures {
        puts $channel [format "%-10s %9.1f %9.1f %9.1f" $clock {*}$values]
    }
    close $channel
}

finish insertion_delay
