# ============================================================================
# stage.tcl : procs shared by the stages of every level
# ============================================================================

# read_kit
#   Reads the technology, cell and macro LEFs and the Liberty files that the
#   make rules name in TECH_LEF, SC_LEF, ADDITIONAL_LEFS and LIB_FILES, the
#   platform's wire values, and bars the cells of DONT_USE_CELLS from repair.
#   FAST_LIB_FILES, where set, is read as well, for open_scenes.
proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    set read {}
    foreach liberty [concat $::env(LIB_FILES) [kit_fast_libs]] {
        if {$liberty ni $read} {
            read_liberty $liberty
            lappend read $liberty
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# layout_option purpose ?value?
#   Words of the layout tool's own option for a purpose that OpenROAD's
#   commands have no option for, from the file that LAYOUT_OPTIONS names,
#   with value put in for %s. A purpose that the file leaves out stops the
#   session, because the command would then run without what the stage needs.
proc layout_option {purpose {value {}}} {
    if {![info exists ::layout_options]} {
        if {![info exists ::env(LAYOUT_OPTIONS)]} {
            error "layout_option: LAYOUT_OPTIONS names no option file"
        }
        uplevel #0 [list source $::env(LAYOUT_OPTIONS)]
    }
    if {![dict exists $::layout_options $purpose]} {
        error "layout_option: $::env(LAYOUT_OPTIONS) gives nothing for $purpose"
    }
    return [string map [list %s $value] [dict get $::layout_options $purpose]]
}

# kit_fast_libs
#   The Liberty files of the fast corner, or none where FAST_LIB_FILES is unset.
proc kit_fast_libs {} {
    if {[info exists ::env(FAST_LIB_FILES)]} {
        return $::env(FAST_LIB_FILES)
    }
    return {}
}

# stage_file stage suffix
#   Path of a stage's result in the level's build folder, such as
#   build/wpq_channel/place/wpq_channel.odb for "place" and "odb".
proc stage_file {stage suffix} {
    return [file join $::env(RESULTS_DIR) $stage $::env(DESIGN_NAME).$suffix]
}

# open_stage stage
#   Reads the kit and the database that a stage wrote, then the functional
#   constraints named in SDC_FILE.
proc open_stage {stage} {
    read_kit
    read_db [stage_file $stage odb]
    read_sdc $::env(SDC_FILE)
}

# open_scenes stage
#   Reads the kit and the database that a stage wrote, and times it in every
#   mode of MODE_SDC (pairs of a mode and its SDC file, the first being the
#   main mode) at the slow and the fast corner. Each scene is a mode of its
#   own, MODE_slow and MODE_fast, because the shift constraints take the
#   core_clk pin's lag from the layout at the corner being read, which a mode
#   shared by two corners would give both. The scenes are defined ahead of
#   the constraints, so that port delays that count from the mean clock
#   arrival see their own mode. The warnings of read_sdc about objects that
#   match nothing are counted in ::unmatched_constraints.
proc open_scenes {stage} {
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
    set ::unmatched_constraints [read_scene_constraints]
}

# read_scene_constraints
#   Reads each mode's constraints into its two scenes, with ::timing_scene
#   naming the scene while they are read, and returns the count of warnings
#   about objects that match nothing. Stages read them again once parasitics
#   are estimated or extracted, since the port budgets and the core_clk pin's
#   lag in shift are taken from the clock arrivals at the time of reading.
proc read_scene_constraints {} {
    set unmatched 0
    foreach {mode sdc} $::env(MODE_SDC) {
        foreach corner {slow fast} {
            set ::timing_scene ${mode}_$corner
            with_output_to_variable messages {read_sdc -mode $::timing_scene $sdc}
            puts -nonewline $messages
            incr unmatched [unmatched_count $messages]
        }
    }
    unset ::timing_scene
    set_mode [lindex [dict keys $::scene_modes] 0]
    return $unmatched
}

# unmatched_count messages
#   Warnings among the messages of read_sdc that name an object that was not
#   found or a pattern that matched nothing.
proc unmatched_count {messages} {
    set count 0
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning.*(not found|matche[sd] nothing|match nothing|no objects)} $line]} {
            incr count
        }
    }
    return $count
}

# scene_names
#   Scenes that open_scenes defined, in order.
proc scene_names {} {
    return [dict keys $::scene_modes]
}

# save_stage stage ?-def?
#   Writes the stage's database, and with -def also its DEF for open tools.
proc save_stage {stage args} {
    file mkdir [file join $::env(RESULTS_DIR) $stage]
    write_db [stage_file $stage odb]
    if {"-def" in $args} {
        write_def [stage_file $stage def]
    }
}

# is_fill master
#   True for filler and decap masters, which the instance count leaves out.
proc is_fill {master} {
    set name [$master getName]
    return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# clock_slack clock ?delay? ?scene?
#   Worst and total negative slack, in ps, of the paths that the clock
#   captures, at registers, macros and output ports alike: setup (max) or
#   hold (min), in one scene or the worst of all.
proc clock_slack {clock {delay max} {scene ""}} {
    set where [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 \
                   -sort_by_slack {*}$where]
    if {![llength $worst]} {
        return {1e30 0.0}
    }
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0 {*}$where] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total]
}

# report_stage stage clocks ?scenes?
#   Writes setup WNS and TNS of each clock, the instance count without filler
#   and decap, cell and macro area and the core utilization to
#   STAGE/figures.txt, and prints them. With scenes (from open_scenes), setup
#   and hold of each clock in each scene of its mode, the hold cells (HB
#   masters, or repeaters that repair named hold*) and their area.
proc report_stage {stage clocks {scenes {}}} {
    set block [ord::get_db_block]
    set count 0
    set cell_area 0.0
    set macro_area 0.0
    set hold_count 0
    set hold_area 0.0
    set units [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_fill $master]} {
            continue
        }
        incr count
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match HB* [$master getName]]
            || ([is_repeater $master] && [string match hold* [$inst getName]])} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

    set lines {}
    lappend lines [format "%-22s %s" stage $stage]
    if {![llength $scenes]} {
        foreach clock $clocks {
            lassign [clock_slack $clock] worst total
            lappend lines [format "%-22s %.1f ps" "wns_$clock" $worst]
            lappend lines [format "%-22s %.1f ps" "tns_$clock" $total]
        }
    }
    foreach scene $scenes {
        set_mode [dict get $::scene_modes $scene]
        foreach clock [lmap clock [all_clocks] {get_name $clock}] {
            foreach {delay name} {max setup min hold} {
                lassign [clock_slack $clock $delay $scene] worst total
                lappend lines [format "%-34s %9.1f ps %9.1f ps" "${name}_${scene}_$clock" $worst $total]
            }
        }
    }
    lappend lines [format "%-22s %d" instances $count]
    lappend lines [format "%-22s %.1f um2" cell_area $cell_area]
    lappend lines [format "%-22s %.1f um2" macro_area $macro_area]
    lappend lines [format "%-22s %.1f um2" core_area $core_area]
    lappend lines [format "%-22s %.1f %%" utilization \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    lappend lines [format "%-22s %d" hold_cells $hold_count]
    lappend lines [format "%-22s %.1f um2 (%.2f %%)" hold_area $hold_area \
        [expr {100.0 * $hold_area / $cell_area}]]
    if {[llength $scenes]} {
        set_mode [dict get $::scene_modes [lindex $scenes 0]]
    }

    set path [file join $::env(RESULTS_DIR) $stage figures.txt]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# swap_scan_flops scan_enable flop_map skip
#   Replaces each flop whose master is a key of flop_map (a dict of plain
#   master to scan master, pins D CLK QN kept, SE and SI added) by its scan
#   twin under the same name. SE goes to the net of port scan_enable, and SI
#   to the data net until the chains are stitched. Instances whose name
#   matches a pattern of skip stay as they are. Returns the count.
proc swap_scan_flops {scan_enable flop_map skip} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $flop_map $master_name]} {
            continue
        }
        set name [$inst getName]
        set kept 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $flop_map $master_name]] $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        [$scan findITerm SE] connect $enable_net
        [$scan findITerm SI] connect [dict get $nets D]
        incr swapped
    }
    return $swapped
}

# drop_unloaded net
#   Removes a net that drives nothing, with the cells that drive it.
proc drop_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
        lappend drivers [$term getInst]
    }
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# stitch_scan_chains chains ?band?
#   Links the scan flops of each clock into chains in placement order. chains
#   holds pairs of a clock and its list of {scan_in scan_out} port pairs. The
#   clock's flops are ordered along bands of rows (band um high), in
#   alternating direction, and cut into one run of nearly equal length for
#   each port pair. Each run is linked from its input port through SI and QN
#   to its output port. An output port's buffer is kept and takes the last
#   QN, and its old driver goes. Returns the chain lengths.
proc stitch_scan_chains {chains {band 2.7}} {
    set block [ord::get_db_block]
    set band_units [expr {round($band * [$block getDbUnitsPerMicron])}]
    set lengths {}
    foreach {clock ports} $chains {
        set flops {}
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm SI] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set row [expr {$y / $band_units}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend flops [list $inst $row $key]
        }
        set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]

        set count [llength $ports]
        set size [expr {int(ceil(double([llength $flops]) / $count))}]
        set first 0
        foreach pair $ports {
            lassign $pair input output
            set input_term [$block findBTerm $input]
            set net [$input_term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $input]
                $input_term connect $net
            }
            set run [lrange $flops $first [expr {$first + $size - 1}]]
            incr first $size
            foreach flop $run {
                set scan_input [[lindex $flop 0] findITerm SI]
                $scan_input disconnect
                $scan_input connect $net
                set net [[[lindex $flop 0] findITerm QN] getNet]
            }

            set output_term [$block findBTerm $output]
            set port_net [$output_term getNet]
            set buffer_input ""
            if {$port_net ne "NULL"} {
                foreach term [$port_net getITerms] {
                    if {![$term isOutputSignal]} {
                        continue
                    }
                    set inputs {}
                    foreach pin [[$term getInst] getITerms] {
                        if {[$pin isInputSignal]} {
                            lappend inputs $pin
                        }
                    }
                    if {[llength $inputs] == 1} {
                        set buffer_input [lindex $inputs 0]
                    }
                }
            }
            if {$buffer_input ne ""} {
                set old [$buffer_input getNet]
                $buffer_input disconnect
                $buffer_input connect $net
            } else {
                set old $port_net
                $output_term disconnect
                $output_term connect $net
            }
            drop_unloaded $old
            lappend lengths "$output [llength $run]"
        }
    }
    return $lengths
}

# is_repeater master
#   True for buffers and inverters: one signal input and one signal output.
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$term getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

# detach_clock_pins master pins ?gate?
#   Disconnects the named clock pins of every instance of master from their
#   nets, so that the tree builder leaves them out. Returns a list of pairs
#   of the pin (dbITerm) and the net it was on, for hang_above_leaves. Where
#   gate names a clock gate cell and its clock pin, a pin driven by such a
#   gate stays on it, and the gate's clock pin is detached in its place.
proc detach_clock_pins {master pins {gate {}}} {
    lassign $gate gate_master gate_clock
    set detached {}
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach name $pins {
            set pin [$inst findITerm $name]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$gate_master ne "" && $driver ne "NULL"
                && [[[$driver getInst] getMaster] getName] eq $gate_master} {
                set pin [[$driver getInst] findITerm $gate_clock]
                set net [$pin getNet]
                if {[dict exists $seen [$pin getId]] || $net eq "NULL"} {
                    continue
                }
                dict set seen [$pin getId] 1
            }
            $pin disconnect
            lappend detached [list $pin $net]
        }
    }
    return $detached
}

# tree_leaves net
#   Repeaters of the clock tree below net whose output drives at least one
#   cell other than a repeater, found by walking down through repeaters.
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {![is_repeater [$inst getMaster]]} {
                continue
            }
            set output ""
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    set output [$out getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} {
                continue
            }
            set drives_sink 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && ![is_repeater [[$load getInst] getMaster]]} {
                    set drives_sink 1
                }
            }
            if {$drives_sink} {
                lappend leaves $inst
            }
            lappend pending $output
        }
    }
    return $leaves
}

# hang_above_leaves detached ?gate_master?
#   Connects each pin of detached (pairs from detach_clock_pins) to the input
#   net of the nearest leaf repeater of the tree that its old net now roots,
#   so that the pin is clocked one stage ahead of the registers near it. A
#   pin of a gate_master instance goes one stage higher, to the input net of
#   the repeater that drives the leaf, because the gate adds a stage of its
#   own. Returns the pins and leaves chosen.
proc hang_above_leaves {detached {gate_master ""}} {
    set chosen {}
    set leaves_of {}
    foreach pair $detached {
        lassign $pair pin root
        set key [$root getName]
        if {![dict exists $leaves_of $key]} {
            dict set leaves_of $key [tree_leaves $root]
        }
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best 1e30
        foreach leaf [dict get $leaves_of $key] {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        if {$nearest eq ""} {
            $pin connect $root
            lappend chosen "[[$pin getInst] getName]/[[$pin getMTerm] getName] $key"
            continue
        }
        if {[[[$pin getInst] getMaster] getName] eq $gate_master} {
            foreach term [$nearest getITerms] {
                if {[$term isInputSignal]} {
                    set driver [[$term getNet] getFirstOutput]
                    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
                        set nearest [$driver getInst]
                    }
                }
            }
        }
        foreach term [$nearest getITerms] {
            if {[$term isInputSignal]} {
                $pin connect [$term getNet]
            }
        }
        lappend chosen "[[$pin getInst] getName]/[[$pin getMTerm] getName] [$nearest getName]"
    }
    return $chosen
}

# write_checks stage
#   Writes STAGE/checks.txt for the flow's gate, after open_scenes: endpoints
#   without a constraint in every mode, SDC objects that matched nothing,
#   misplaced or overlapping macros, supply pins on no net, signal nets with
#   pins and no wire, and the router's violations (0 before routing). Any
#   figure that cannot be computed stops the session.
proc write_checks {stage} {
    set block [ord::get_db_block]

    set unconstrained 0
    foreach {mode sdc} $::env(MODE_SDC) {
        set_mode $mode
        with_output_to_variable text {check_setup -unconstrained_endpoints}
        if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
            incr unconstrained $count
        }
    }
    set_mode [lindex $::env(MODE_SDC) 0]

    set illegal 0
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set bad [expr {![$inst isPlaced]
                       || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
                       || [$box xMin] % $grid || [$box yMin] % $grid}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                set bad 1
            }
        }
        lappend macros $inst
        incr illegal $bad
    }

    set unconnected 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }

    set unrouted 0
    set routed_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        } else {
            incr routed_wires
        }
    }

    set violations 0
    if {$routed_wires} {
        set report [file join $::env(RESULTS_DIR) $stage drc_check.rpt]
        with_output_to_variable text {
            detailed_route {*}[layout_option route_check_only] -output_drc $report
        }
        set found [regexp -all -inline {Number of violations = (\d+)} $text]
        if {![llength $found]} {
            error "write_checks: the router's check gave no count of violations"
        }
        set violations [lindex $found end]
    }

    set lines {}
    foreach {name value} [list unconstrained_endpoints $unconstrained \
                              unmatched_constraints   $::unmatched_constraints \
                              illegal_macros          $illegal \
                              unconnected_supply_pins $unconnected \
                              unrouted_nets           $unrouted \
                              router_violations       $violations] {
        lappend lines [format "%-24s %d" $name $value]
    }
    set channel [open [file join $::env(RESULTS_DIR) $stage checks.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
