# ============================================================================
# check_procs.tcl : layout reading and verdicts for the checks
# ============================================================================

set ::passed 0
set ::failed 0

# read_layout
#   Reads the LEFs of LEFS and the DEF of DEF from the environment, and
#   fails the check at once when the DEF is missing.
proc read_layout {name} {
    if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
        verdict layout 0 "no layout to read ([expr {[info exists ::env(DEF)] ? $::env(DEF) : {DEF unset}}])"
        finish $name
    }
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    return [ord::get_db_block]
}

# verdict name ok detail
#   Prints one PASS or FAIL line and counts it.
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS %-30s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL %-30s %s" $name $detail]
    }
}

# note name detail
#   Prints a figure that is reported without a limit.
proc note {name detail} {
    puts [format "     %-30s %s" $name $detail]
}

# finish name
#   Prints the closing line and leaves with 1 when a check failed or none ran.
proc finish {name} {
    if {$::passed + $::failed == 0} {
        incr ::failed
        puts [format "FAIL %-30s %s" $name "nothing was checked"]
    }
    puts [format "%s: %d passed, %d failed" $name $::passed $::failed]
    exit [expr {$::failed > 0}]
}

# is_physical master
#   True for filler, decap and tap cells, which no cell count includes.
proc is_physical {master} {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 1
    }
    set name [$master getName]
    foreach pattern {FILLER* DECAP* TAPCELL*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# is_standard_cell master
#   True for the level's own logic cells: no macro, partition or physical cell.
proc is_standard_cell {master} {
    return [expr {![$master isBlock] && ![is_physical $master] && [string match CORE* [$master getType]]}]
}

# is_memory master
#   True for the kit's SRAM and register file macros.
proc is_memory {master} {
    return [expr {[$master isBlock] && [string match fake* [$master getName]]}]
}

# is_partition master
#   True for a hardened partition placed at the top.
proc is_partition {master} {
    return [expr {[$master isBlock] && ![is_memory $master]}]
}

# master_area master
#   Area in um2.
proc master_area {master} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# stage_of path
#   Flow stage that wrote a layout, from its folder (place, cts, route, final).
proc stage_of {path} {
    return [file tail [file dirname $path]]
}

# pin_kind pin
#   "SRAM" or "register file" for a pin of the kit's macros, whose views are
#   typical only, else "cell" (ports and partition pins included).
proc pin_kind {pin} {
    if {[get_property $pin is_port] || [llength [set cell [get_cells -quiet -of_objects $pin]]] == 0} {
        return cell
    }
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master]} {
        return "register file"
    }
    if {[string match fakeram* $master]} {
        return SRAM
    }
    return cell
}

# worst_path delay scene ?through?
#   Worst path of a scene, late (max) or early (min), through any of the pins
#   of through where given: its slack in ps, its endpoint, and "macro view"
#   where it starts or ends on a macro pin, else "". Empty when no path is
#   timed.
proc worst_path {delay scene {through {}}} {
    set where [expr {[llength $through] ? [list -through $through] : {}}]
    set worst {}
    foreach path [find_timing_paths -path_delay $delay {*}$where -scenes $scene \
                      -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
            set ends [list [get_property $path startpoint] [get_property $path endpoint]]
            set kinds [lmap pin $ends {pin_kind $pin}]
            set macro [expr {[llength [lsearch -all -inline -exact -not $kinds cell]] ? "macro view" : ""}]
            set worst [list $slack [get_full_name [lindex $ends 1]] $macro]
        }
    }
    return $worst
}

# open_timing
#   Reads the Liberty files of SLOW_LIBS and FAST_LIBS, the parasitics of SPEF
#   (estimated from placement where it is missing) and the constraints of each
#   mode of MODE_SDC (pairs of a mode and its file), with EXTRA_SDC added where
#   set. Each corner of a mode is a mode of its own, MODE_slow and MODE_fast,
#   as in the flow, because the port budgets and the PHY clocks' latency are
#   taken at the corner being read, and after the parasitics. Returns the
#   scene names, which are also the mode names.
proc open_timing {} {
    set read {}
    foreach liberty [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
        if {$liberty ni $read} {
            read_liberty $liberty
            lappend read $liberty
        }
    }

    set scenes {}
    foreach {mode sdc} $::env(MODE_SDC) {
        foreach {corner libraries} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries
            lappend scenes ${mode}_$corner
        }
    }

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

    set ::clock_tree_built 1
    foreach {mode sdc} $::env(MODE_SDC) {
        foreach corner {slow fast} {
            set_mode ${mode}_$corner
            set ::timing_scene ${mode}_$corner
            read_sdc -mode ${mode}_$corner $sdc
            if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
                read_sdc -mode ${mode}_$corner $::env(EXTRA_SDC)
            }
        }
    }
    unset ::timing_scene
    set_mode [lindex $scenes 0]
    return $scenes
}
