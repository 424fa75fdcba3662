# ============================================================================
# timing.tcl : scenes, insertion delay and skew of the top
# ============================================================================

# open_corners stage
#   As open_scenes, but each scene is a mode of its own, MODE_slow and
#   MODE_fast, whose constraints are read with ::timing_scene naming it. The
#   PHY ports' virtual clocks take the partition's tree delay of that one
#   corner, which a mode shared by two corners would give both.
proc open_corners {stage} {
    read_kit
    read_db [stage_file $stage odb]
    set ::scene_modes {}
    foreach {mode sdc} $::env(MODE_SDC) {
        foreach {corner libraries} [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries
            dict set ::scene_modes ${mode}_$corner ${mode}_$corner
        }
    }
    read_constraints
}

# read_constraints
#   Reads each mode's constraints into its scene. Port budgets count from a
#   register near the mean clock arrival, which is chosen while they are
#   read, so stages read them again once parasitics are estimated or
#   extracted, as sign-off reads them after its SPEF.
proc read_constraints {} {
    foreach {mode sdc} $::env(MODE_SDC) {
        foreach corner {slow fast} {
            set ::timing_scene ${mode}_$corner
            read_sdc -mode ${mode}_$corner $sdc
        }
    }
    unset ::timing_scene
    set_mode [lindex [dict keys $::scene_modes] 0]
}

# each_scene script
#   Runs a script once in each scene's mode, with scene set to its name.
proc each_scene {script} {
    foreach scene [scene_names] {
        set_mode [dict get $::scene_modes $scene]
        uplevel 1 [list set scene $scene]
        uplevel 1 $script
    }
    set_mode [lindex [dict keys $::scene_modes] 0]
}

# partition_tree_delay
#   Late clock tree delay inside the partition behind its core_clk pin, the
#   middle entry of max_clock_tree_path in the slow view that the session read.
proc partition_tree_delay {} {
    foreach liberty $::env(LIB_FILES) {
        if {![string match *wpq_channel_*.lib $liberty]} {
            continue
        }
        set channel [open $liberty]
        set text [read $channel]
        close $channel
        set start [string first {pin("core_clk")} $text]
        set arc [string first max_clock_tree_path $text $start]
        if {$start < 0 || $arc < 0} {
            return 0.0
        }
        regexp {values\("([^"]*)"} [string range $text $arc end] -> row
        set row [split $row ,]
        return [lindex $row [expr {[llength $row] / 2}]]
    }
    return 0.0
}

# arrival pin ?scene?
#   Late rising clock arrival at a pin in ps, in one scene or the latest of
#   all, or nothing where none arrives.
proc arrival {pin {scene ""}} {
    if {$scene ne ""} {
        with_output_to_variable report {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp {\(\S+ \^\) r \S+:(-?[0-9.]+)} $report -> late]} {
            return $late
        }
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value > 1e20} {
        return ""
    }
    return $value
}

# domain_flops clock
#   Clock pins of the registers of a clock, without clock gates, SRAMs and
#   partitions.
proc domain_flops {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && $master ni [list $::partition_master $::sram_master]} {
            lappend pins $pin
        }
    }
    return $pins
}

# domain_mean pins scene
#   Mean late arrival over pins in one scene.
proc domain_mean {pins scene} {
    set values {}
    foreach pin $pins {
        set value [arrival $pin $scene]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return [lindex [spread $values] 2]
}

# spread values
#   Least, largest and mean of a list.
proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# clock_figures stage ?scene?
#   Insertion delay and skew of core_clk and cfg_clk at the top's own flops,
#   SRAM clock pins and partition pins, and core_clk at the partitions' sinks
#   through their views, in one scene (default: the session's only one).
#   Written to STAGE/clocks.txt and returned as lines.
proc clock_figures {stage {scene ""}} {
    set inner [partition_tree_delay]
    set lines {}
    foreach clock {core_clk cfg_clk} {
        set flops {}
        set srams {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $master] || $master eq $::partition_master} {
                continue
            }
            set value [arrival $pin $scene]
            if {$value eq ""} {
                continue
            }
            if {$master eq $::sram_master} {
                lappend srams $value
            } else {
                lappend flops $value
            }
        }
        lassign [spread $flops] low high mean
        lappend lines [format "%-28s min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
            "${clock}_flops" $low $high $mean [expr {$high - $low}]]
        if {[llength $srams]} {
            lassign [spread $srams] low high mean
            lappend lines [format "%-28s min %6.1f  max %6.1f  mean %6.1f ps" "${clock}_srams" $low $high $mean]
        }
    }

    set pins {}
    foreach pin [get_pins -quiet */core_clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition_master} {
            lappend pins [arrival $pin $scene]
        }
    }
    if {[llength $pins]} {
        lassign [spread $pins] low high mean
        lappend lines [format "%-28s min %6.1f  max %6.1f  mean %6.1f ps" core_clk_partition_pins $low $high $mean]
        lappend lines [format "%-28s min %6.1f  max %6.1f  (view adds %.1f ps)" core_clk_partition_sinks \
            [expr {$low + $inner}] [expr {$high + $inner}] $inner]
    }
    if {$scene ne ""} {
        set lines [linsert $lines 0 "scene $scene"]
    }

    set path [file join $::env(RESULTS_DIR) $stage clocks.txt]
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $lines
}

# swap_loaded_delay_cells span
#   Gives every HB delay cell that drives more than one pin, or a net wider
#   or taller than span um, the buffer of its threshold voltage instead.
#   The timer of the layout tool reads these weak outputs far faster than
#   sign-off does (54 against 550 ps of slew at 22 fF), and repair had left
#   such cells on quiet nets with long wires. Returns the count.
proc swap_loaded_delay_cells {span} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set limit [expr {round($span * [$block getDbUnitsPerMicron])}]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^HB\d+xp67_ASAP7_75t_(\w+)$} $name -> flavour]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set wide [expr {[llength $xs] > 1 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $limit
                        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit)}]
        if {$pins > 1 || $wide} {
            $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$flavour]
            incr swapped
        }
    }
    return $swapped
}

# sram_lead scene
#   Mean core_clk arrival at the top's registers (every twentieth) less that
#   at the SRAM clock pins, in one scene, in ps.
proc sram_lead {scene} {
    set flops [domain_flops core_clk]
    set sample {}
    for {set index 0} {$index < [llength $flops]} {incr index 20} {
        lappend sample [lindex $flops $index]
    }
    set srams [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "name == clk"]
    return [expr {[domain_mean $sample $scene] - [domain_mean $srams $scene]}]
}

# set_sram_lags count
#   Leaves count lag buffers between the SRAM branch's tap buffer and its
#   root, adding or taking away next to the root.
proc set_sram_lags {count} {
    set block [ord::get_db_block]
    set root [$block findInst sram_clock_root]
    set lags 0
    while {[$block findInst sram_clock_lag_$lags] ne "NULL"} {
        incr lags
    }
    while {$lags > $count} {
        incr lags -1
        set lag [$block findInst sram_clock_lag_$lags]
        set lag_net [[$lag findITerm Y] getNet]
        set feed [[$lag findITerm A] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $feed
        odb::dbInst_destroy $lag
        odb::dbNet_destroy $lag_net
    }
    lassign [$root getLocation] x y
    while {$lags < $count} {
        set lag [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_lag_buffer] sram_clock_lag_$lags]
        set lag_net [odb::dbNet_create $block sram_clock_lagged_$lags]
        $lag_net setSigType CLOCK
        set feed [[$root findITerm A] getNet]
        [$root findITerm A] disconnect
        [$lag findITerm A] connect $feed
        [$lag findITerm Y] connect $lag_net
        [$root findITerm A] connect $lag_net
        $lag setLocation $x $y
        $lag setPlacementStatus PLACED
        incr lags
    }
}
