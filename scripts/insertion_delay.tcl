# ============================================================================
# insertion_delay.tcl : clock insertion delay and skew of a layout
# ============================================================================

# Environment: LEVEL, DEF, LEFS, SLOW_LIBS, FAST_LIBS, MODE_SDC (pairs of a
# mode and its SDC file), EXTRA_SDC and SPEF (both optional), FIGURES
# (written), and at the top PARTITION_FIGURES, the partition's own.

source [file join [file dirname [info script]] check_procs.tcl]

set level $::env(LEVEL)
set stage [stage_of $::env(DEF)]

# ============================================================================
# Limits and budgets (ps)
# ============================================================================

# Limits are the specification's, budgets the plan's clock-tree targets. The
# limits hold at SS, and FF is reported beside them.
if {$level eq "wpq_channel"} {
    set domains {core_clk mclk mclk_div2}
    set insertion_limits  {mclk 380 mclk_div2 450}
    set insertion_budgets {core_clk 230 mclk 330 mclk_div2 350}
} else {
    set domains {core_clk cfg_clk}
    set insertion_limits  {}
    set insertion_budgets {core_clk 530}
}
set skew_limit           60.0
set hierarchy_limit      640.0
set hierarchy_skew_limit 120.0
# The top feeds each partition pin so that the partition's mean sink lands
# on the mean of the top's registers, within this much, and the partition's
# own tree stays within its budget (the specification's split, Section 11)
set mean_match_limit     20.0
set partition_tree_limit 230.0
set corners              {slow SS fast FF}

# ============================================================================
# Session
# ============================================================================

set block [read_layout insertion_delay]
open_timing

# ============================================================================
# Sinks
# ============================================================================

# Register and macro clock pins of the level itself, each with its kind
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
        dict set sinks [get_full_name $pin] [list $pin register]
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![is_memory $master]} {
            continue
        }
        set kind [expr {[string match *regfile* [$master getName]] ? "regfile" : "sram"}]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
                dict set sinks [get_full_name $pin] [list $pin $kind]
            }
        }
    }
    return [dict values $sinks]
}

# Latest arrival of a clock's rising edge at a pin in one scene, in ps
proc latency {pin clock scene} {
    with_output_to_variable report {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r \\S+:(-?\[0-9.\]+)" $report -> late]} {
        return $late
    }
    return ""
}

# A clock whose sinks hang in large numbers off one net has no tree
proc largest_fanout {sinks} {
    set counts {}
    foreach sink $sinks {
        dict incr counts [get_full_name [get_nets -of_objects [lindex $sink 0]]]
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

# Arrivals of a clock at its sinks in one scene: lowest, highest and mean,
# the earliest and latest pin, and the count of sinks without an arrival
proc measure {clock sinks scene} {
    set_mode $scene
    set values {}
    set untimed 0
    set earliest ""
    set latest ""
    foreach sink $sinks {
        set pin [lindex $sink 0]
        set value [latency $pin [expr {[llength $sink] > 2 ? [lindex $sink 2] : $clock}] $scene]
        if {$value eq ""} {
            incr untimed
            continue
        }
        lappend values $value
        if {$earliest eq "" || $value < [lindex $earliest 1]} {
            set earliest [list [get_full_name $pin] $value [lindex $sink 1]]
        }
        if {$latest eq "" || $value > [lindex $latest 1]} {
            set latest [list [get_full_name $pin] $value [lindex $sink 1]]
        }
    }
    if {[llength $values] == 0} {
        return [list {} {} {} {} {} $untimed]
    }
    return [list {*}[summary $values] $earliest $latest $untimed]
}

# A sink with its arrival, and its kind where it is a macro's clock pin,
# whose view is typical only
proc sink_text {sink} {
    lassign $sink name value kind
    set kinds {register "" sram ", SRAM clock pin" regfile ", register-file clock pin"}
    return [format "%s at %.1f ps%s" $name $value [dict get $kinds $kind]]
}

proc report_sinks {clock sinks mode} {
    set kinds {register 0 sram 0 regfile 0}
    foreach sink $sinks {
        dict incr kinds [lindex $sink 1]
    }
    note "${clock}_sinks" [format "%d registers, %d SRAM clock pins, %d register-file clock pins (mode %s)" \
        [dict get $kinds register] [dict get $kinds sram] [dict get $kinds regfile] $mode]
    set fanout [largest_fanout $sinks]
    verdict "${clock}_tree" [expr {$fanout <= 64}] \
        "[llength $sinks] sinks, at most $fanout on one net"
}

# Lines without a corner are at SS, where the limits apply
set figures {}
set tree_of {}
foreach clock $domains {
    set_mode func_slow
    if {[llength [get_clocks -quiet $clock]] == 0} {
        verdict "${clock}_defined" 0 "no clock $clock in mode func"
        continue
    }
    set sinks [clock_sinks $clock]
    if {[llength $sinks] == 0} {
        verdict "${clock}_sinks" 0 "no sink of $clock"
        continue
    }
    foreach sink $sinks {
        dict set tree_of [get_full_name [lindex $sink 0]] $clock
    }
    report_sinks $clock $sinks func

    foreach {corner corner_name} $corners {
        set suffix [expr {$corner eq "slow" ? "" : "_$corner_name"}]
        lassign [measure $clock $sinks func_$corner] low high mean earliest latest untimed
        if {$untimed > 0} {
            verdict "${clock}_timed$suffix" 0 "$untimed of [llength $sinks] sinks without an arrival at $corner_name"
        }
        if {$low eq ""} {
            continue
        }
        set skew [expr {$high - $low}]
        note "${clock}_insertion$suffix" [format "min %.1f  max %.1f  mean %.1f ps" $low $high $mean]
        note "${clock}_earliest$suffix" [sink_text $earliest]
        note "${clock}_latest$suffix" [sink_text $latest]
        dict set figures $clock $corner [list $low $high $mean]

        # Macro clock pins are planned ahead of the registers that feed them
        set macro_sinks [lsearch -all -inline -not -index 1 $sinks register]
        set register_sinks [lsearch -all -inline -index 1 $sinks register]
        if {[llength $macro_sinks] && [llength $register_sinks]} {
            lassign [measure $clock $macro_sinks func_$corner] macro_low macro_high
            lassign [measure $clock $register_sinks func_$corner] register_low register_high register_mean
            note "${clock}_macro_lead$suffix" \
                [format "macro clock pins %.1f to %.1f ps, %.1f to %.1f ps ahead of the registers' mean" \
                    $macro_low $macro_high [expr {$register_mean - $macro_high}] [expr {$register_mean - $macro_low}]]
        }

        if {$corner ne "slow"} {
            note "${clock}_skew$suffix" [format "%.1f ps" $skew]
            continue
        }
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
}

# ============================================================================
# scan_clk in shift
# ============================================================================

# scan_clk reaches the flops through the functional trees. Skew is judged
# tree by tree, and the spread over all sinks against the same limit, since
# the synchronizers and register files are timed across the trees in shift.
# A pin that takes scan_clk's waveform under its own name (the partition's
# core_clk pin) counts with it.
set_mode shift_slow
set clock scan_clk
set sinks {}
foreach shift_clock [lmap item [all_clocks] {get_name $item}] {
    foreach sink [clock_sinks $shift_clock] {
        lappend sinks [list {*}$sink $shift_clock]
    }
}
if {[llength [get_clocks -quiet $clock]] == 0} {
    verdict "${clock}_defined" 0 "no clock $clock in mode shift"
} elseif {[llength $sinks] == 0} {
    verdict "${clock}_sinks" 0 "no sink of $clock"
} else {
    report_sinks $clock $sinks shift
    set trees {}
    foreach sink $sinks {
        set name [get_full_name [lindex $sink 0]]
        dict lappend trees [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "none"}] $sink
    }
    if {[dict exists $trees none]} {
        verdict "${clock}_trees" 0 "[llength [dict get $trees none]] sinks on no functional tree"
    }
    foreach {corner corner_name} $corners {
        set suffix [expr {$corner eq "slow" ? "" : "_$corner_name"}]
        lassign [measure $clock $sinks shift_$corner] low high mean earliest latest untimed
        if {$untimed > 0} {
            verdict "${clock}_timed$suffix" 0 "$untimed of [llength $sinks] sinks without an arrival at $corner_name"
        }
        if {$low eq ""} {
            continue
        }
        note "${clock}_insertion$suffix" [format "min %.1f  max %.1f  mean %.1f ps" $low $high $mean]
        note "${clock}_earliest$suffix" [sink_text $earliest]
        note "${clock}_latest$suffix" [sink_text $latest]
        set spread [expr {$high - $low}]
        if {$corner eq "slow"} {
            verdict "${clock}_spread" [expr {$spread <= $skew_limit}] \
                [format "%.1f ps over all sinks (at most %.0f ps)" $spread $skew_limit]
        } else {
            note "${clock}_spread$suffix" [format "%.1f ps over all sinks" $spread]
        }
        dict set figures $clock $corner [list $low $high $mean]
        dict for {tree members} $trees {
            if {$tree eq "none"} {
                continue
            }
            lassign [measure $clock $members shift_$corner] tree_low tree_high tree_mean
            if {$tree_low eq ""} {
                continue
            }
            set skew [expr {$tree_high - $tree_low}]
            set detail [format "%.1f ps, %d sinks, insertion %.1f to %.1f ps" \
                $skew [llength $members] $tree_low $tree_high]
            if {$corner eq "slow"} {
                verdict "${clock}_skew_$tree" [expr {$skew <= $skew_limit}] "$detail (at most [format %.0f $skew_limit] ps)"
            } else {
                note "${clock}_skew_$tree$suffix" $detail
            }
        }
    }
}
set_mode func_slow

# ============================================================================
# core_clk across the hierarchy
# ============================================================================

# Partition pins are reached from the top pin, and each partition adds its
# own insertion, as its own run measured it at the same corner.
if {$level eq "wpq_top" && [dict exists $figures core_clk]} {
    set partition_figures {}
    if {[info exists ::env(PARTITION_FIGURES)] && [file readable $::env(PARTITION_FIGURES)]} {
        set channel [open $::env(PARTITION_FIGURES)]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 5} {
                dict set partition_figures [lindex $line 0] [lindex $line 1] [lrange $line 2 4]
            }
        }
        close $channel
    }
    foreach {corner corner_name} $corners {
        set suffix [expr {$corner eq "slow" ? "" : "_$corner_name"}]
        set_mode func_$corner
        if {![dict exists $partition_figures core_clk $corner] || ![dict exists $figures core_clk $corner]} {
            verdict hierarchy_core_clk$suffix 0 \
                "no partition or top figures for core_clk at $corner_name (run the partition's check first)"
            continue
        }
        lassign [dict get $partition_figures core_clk $corner] inner_low inner_high inner_mean
        lassign [dict get $figures core_clk $corner] top_low top_high top_mean
        set all_low  $top_low
        set all_high $top_high
        set pins 0
        foreach inst [$block getInsts] {
            if {![is_partition [$inst getMaster]]} {
                continue
            }
            set name [$inst getName]
            set pin [get_pins -quiet $name/core_clk]
            set value [expr {[llength $pin] ? [latency $pin core_clk func_$corner] : ""}]
            if {$value eq ""} {
                verdict "${name}_core_clk$suffix" 0 "no clock arrives at the partition pin at $corner_name"
                continue
            }
            incr pins
            if {$corner eq "slow"} {
                set mismatch [expr {$value + $inner_mean - $top_mean}]
                verdict "${name}_split" [expr {abs($mismatch) <= $mean_match_limit}] \
                    [format "pin %.1f ps, mean sink %.1f ps against the top registers' %.1f ps, %+.1f ps (within %.0f ps)" \
                        $value [expr {$value + $inner_mean}] $top_mean $mismatch $mean_match_limit]
            }
            note "${name}_core_clk$suffix" \
                [format "pin %.1f ps, sinks %.1f to %.1f ps from the top pin" $value \
                    [expr {$value + $inner_low}] [expr {$value + $inner_high}]]
            set all_low  [expr {min($all_low, $value + $inner_low)}]
            set all_high [expr {max($all_high, $value + $inner_high)}]
        }
        note partition_core_clk$suffix [format "min %.1f  max %.1f  mean %.1f ps from the partition pin" \
            $inner_low $inner_high $inner_mean]
        if {$corner eq "slow"} {
            verdict partition_tree_split [expr {$inner_high <= $partition_tree_limit}] \
                [format "max %.1f ps from the partition pin (at most %.0f ps)" $inner_high $partition_tree_limit]
        }
        if {$corner ne "slow"} {
            note hierarchy_insertion$suffix [format "max %.1f ps top pin to any sink, %d partitions" $all_high $pins]
            note hierarchy_skew$suffix [format "%.1f ps" [expr {$all_high - $all_low}]]
            continue
        }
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
        set name [$inst getName]
        set number [string index $name end]
        set pin [get_pins -quiet $name/mclk]
        foreach {corner corner_name} $corners {
            set suffix [expr {$corner eq "slow" ? "" : "_$corner_name"}]
            set_mode func_$corner
            set value [expr {[llength $pin] ? [latency $pin mclk$number func_$corner] : ""}]
            if {$value eq ""} {
                verdict "${name}_mclk$suffix" 0 "no clock arrives at the partition pin at $corner_name"
                continue
            }
            note "${name}_mclk$suffix" [format "%.1f ps to the partition pin" $value]
        }
    }
}

# ============================================================================
# Figures for the level above
# ============================================================================

if {[info exists ::env(FIGURES)]} {
    set channel [open $::env(FIGURES) w]
    dict for {clock by_corner} $figures {
        dict for {corner values} $by_corner {
            puts $channel [format "%-10s %-5s %9.1f %9.1f %9.1f" $clock $corner {*}$values]
        }
    }
    close $channel
}

finish insertion_delay
