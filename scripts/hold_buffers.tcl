# ============================================================================
# hold_buffers.tcl : hold-buffer area share by level and cluster
# ============================================================================

# Environment: LEVEL, DEF, LEFS, SLOW_LIBS, FAST_LIBS, MODE_SDC (pairs of a
# mode and its SDC file), PLATFORM_DIR, and SPEF and EXTRA_SDC (both optional).

source [file join [file dirname [info script]] check_procs.tcl]

set limit 5.0
set block [read_layout hold_buffers]
set stage [stage_of $::env(DEF)]
set corners {slow SS fast FF}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# Hold repair names its buffers with "hold", and the HB cells serve no other
# use. Registers of the design also carry "hold" in their names (media_hold),
# so only repeaters count.
proc is_hold_buffer {inst} {
    if {[string match HB* [[$inst getMaster] getName]]} {
        return 1
    }
    return [expr {[string match -nocase *hold* [$inst getName]] && [is_repeater $inst]}]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ============================================================================
# Clock domains
# ============================================================================

# A flop's domain is the port or clock mux that its clock pin traces back to,
# through the tree's buffers, inverters and clock gates.
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return none
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set name [$driver getName]
        if {[regexp {(?:^|[./])u_(\w+)_mux[./]} $name -> domain]} {
            return $domain
        }
        set next NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return none
}

# Flops that launch onto a net, up to a few gates back
proc launching_domains {net} {
    set domains {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0 && [dict size $seen] < 400} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
                set domain [clock_domain $inst]
                if {$domain ni $domains} {
                    lappend domains $domain
                }
            } elseif {$depth < 6} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [list [$input getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $domains
}

# ============================================================================
# Clusters
# ============================================================================

# The pins that a hold buffer's string of repeaters ends on, forward and back
proc string_ends {inst} {
    set sinks {}
    set queue [list [repeater_output $inst]]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend sinks [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                lappend queue [repeater_output $sink]
            } else {
                lappend sinks [list pin $iterm]
            }
        }
    }

    set sources {}
    set net [repeater_input $inst]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            lappend sources [list port [$bterm getName]]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[is_repeater $driver]} {
                    set next [repeater_input $driver]
                } else {
                    lappend sources [list pin $iterm]
                }
            }
        }
        set net $next
    }
    return [list $sinks $sources]
}

proc cluster_of {inst} {
    lassign [string_ends $inst] sinks sources

    foreach end [concat $sinks $sources] {
        lassign $end kind item
        if {$kind eq "port" && [string match scan_* $item]} {
            return scan
        }
        if {$kind eq "pin" && [[$item getMTerm] getName] eq "SI"} {
            return scan
        }
        if {$kind eq "pin" && [is_partition [[$item getInst] getMaster]] \
                && [string match scan_* [[$item getMTerm] getName]]} {
            return scan
        }
    }
    foreach end $sinks {
        lassign $end kind item
        if {$kind eq "pin" && [is_memory [[$item getInst] getMaster]]} {
            return sram
        }
    }
    foreach end [concat $sinks $sources] {
        lassign $end kind item
        if {$kind eq "port"} {
            return boundary
        }
        if {[is_partition [[$item getInst] getMaster]]} {
            return boundary
        }
    }

    # Paths between mclk and mclk_div2 registers
    set sink_domains {}
    foreach end $sinks {
        lassign $end kind item
        set sink [$item getInst]
        if {[$sink findITerm CLK] ne "NULL"} {
            lappend sink_domains [clock_domain $sink]
        }
    }
    if {[lsearch -regexp $sink_domains {^mclk(_div2)?$}] >= 0} {
        set launch [launching_domains [repeater_input $inst]]
        foreach sink_domain $sink_domains {
            foreach launch_domain $launch {
                if {[lsort [list $sink_domain $launch_domain]] eq {mclk mclk_div2}} {
                    return divider
                }
            }
        }
    }
    return other
}

# ============================================================================
# Timing session
# ============================================================================

set scenes [open_timing]

# ============================================================================
# Areas
# ============================================================================

set clusters {boundary sram divider scan other}
set cluster_area [dict create]
set cluster_count [dict create]
foreach cluster $clusters {
    dict set cluster_area $cluster 0.0
    dict set cluster_count $cluster 0
}

set cell_area 0.0
set hold_area 0.0
set cluster_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {![is_hold_buffer $inst]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    set cluster [cluster_of $inst]
    dict set cluster_area $cluster [expr {[dict get $cluster_area $cluster] + $area}]
    dict incr cluster_count $cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend cluster_pins $cluster [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
note stage $stage
note cell_area [format "%.2f um2 (filler, decap, tap and macros left out)" $cell_area]
foreach cluster $clusters {
    set area [dict get $cluster_area $cluster]
    note "cluster_$cluster" [format "%6d buffers %9.2f um2 %6.2f %%" [dict get $cluster_count $cluster] \
        $area [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0.0}]]
}

# ============================================================================
# Hold slack by cluster and scene
# ============================================================================

proc slack_text {worst} {
    lassign $worst slack endpoint macro
    return [format "%+.1f ps at %s%s" $slack $endpoint [expr {$macro eq "" ? "" : ", $macro"}]]
}

# A cluster's slack is that of the worst path through its hold buffers. The
# level's slack covers every path, and hold must be met in both modes at
# both corners beside the share.
foreach scene $scenes {
    set_mode $scene
    regexp {^(.*)_(slow|fast)$} $scene -> mode corner
    set corner_name [dict get $corners $corner]
    foreach cluster $clusters {
        if {![dict exists $cluster_pins $cluster]} {
            note "hold_${mode}_${corner_name}_$cluster" "no hold buffer"
            continue
        }
        set worst [worst_path min $scene [dict get $cluster_pins $cluster]]
        if {[llength $worst] == 0} {
            verdict "hold_${mode}_${corner_name}_$cluster" 0 "no timed path through the cluster's buffers"
            continue
        }
        note "hold_${mode}_${corner_name}_$cluster" [slack_text $worst]
    }

    set worst [worst_path min $scene]
    if {[llength $worst] == 0} {
        verdict "hold_met_${mode}_$corner_name" 0 "no timed path"
        continue
    }
    verdict "hold_met_${mode}_$corner_name" [expr {[lindex $worst 0] >= 0}] "worst [slack_text $worst]"
}
set_mode [lindex $scenes 0]

# Hold repair follows the clock tree, so a placed layout has had none
verdict hold_repair_run [expr {$stage ne "place" && $stage ne "floorplan"}] \
    "layout of stage $stage"
verdict hold_buffer_share [expr {$cell_area > 0 && $share < $limit}] \
    [format "%.2f %% of cell area, %.2f um2 (under %.0f %%)" $share $hold_area $limit]

finish hold_buffers
