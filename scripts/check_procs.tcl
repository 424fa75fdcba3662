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
