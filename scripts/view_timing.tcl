# ============================================================================
# view_timing.tcl : port slacks of a level, from its view or flat
# ============================================================================

# Environment: SIDE (view or flat), LEVEL, LIBS, SDC and TABLE; for the view
# side VIEW_LIB, for the flat side NETLIST and SPEF, and for a top with
# partitions PARTITION_NETLIST, PARTITION_SPEF and PARTITIONS (instances).

source [file join [file dirname [info script]] check_procs.tcl]

set side  $::env(SIDE)
set level $::env(LEVEL)
set name  view_timing_$side

# ============================================================================
# Inputs
# ============================================================================

set needed [expr {$side eq "view" ? {VIEW_LIB NETLIST SDC} : {NETLIST SPEF SDC}}]
if {[info exists ::env(PARTITIONS)] && $side eq "flat"} {
    lappend needed PARTITION_NETLIST PARTITION_SPEF
}
set missing {}
foreach variable $needed {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        lappend missing $variable
    }
}
if {[llength $missing]} {
    verdict inputs 0 "missing: [join $missing {, }]"
    finish $name
}

# ============================================================================
# Design
# ============================================================================

foreach liberty $::env(LIBS) {
    read_liberty $liberty
}

# The view side instantiates the level's Liberty cell in a wrapper with the
# level's own ports, taken from its netlist
if {$side eq "view"} {
    read_liberty $::env(VIEW_LIB)
    set source [open $::env(NETLIST)]
    set header ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            append header $line \n
        } elseif {$header ne "" && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $source
    set ports {}
    foreach {- names} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);} $header] {
        foreach port [split $names ,] {
            lappend ports [string trim $port]
        }
    }
    set wrapper [file join [file dirname $::env(TABLE)] ${level}_view.v]
    set out [open $wrapper w]
    puts $out "module ${level}_view ([join $ports {, }]);"
    puts -nonewline $out $header
    puts $out "  $level u_view ([join [lmap port $ports {string cat ".$port" ($port)}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${level}_view
} else {
    if {[info exists ::env(PARTITIONS)]} {
        read_verilog $::env(PARTITION_NETLIST)
    }
    read_verilog $::env(NETLIST)
    link_design $level
    read_spef $::env(SPEF)
    if {[info exists ::env(PARTITIONS)]} {
        foreach instance $::env(PARTITIONS) {
            read_spef -path $instance $::env(PARTITION_SPEF)
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================

# Both sides read the view's constraints, without a driving cell, command by
# command. Port budgets count from the bare clock, since the mean arrival
# that they would count from is found at registers that the view hides. A
# Liberty model holds no clock uncertainty, so both sides drop it.
set ::timing_view 1
set ::clock_tree_built 0

set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source

# A view's arcs count from its clock pin, with the clock's path inside
# folded in, so a path that the constraints time without clock latency
# cannot be modelled. Ports that start such paths are marked.
set command ""
set unread {}
set unmodelled {}
set previous [info script]
info script $::env(SDC)
foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[catch {uplevel #0 $command}]} {
        lappend unread [string trim [lindex [split [string trim $command] \n] 0]]
    } elseif {[regexp {\-ignore_clock_latency} $command]
              && [regexp {\-from\s+\[get_ports\s+([^\]]+)\]} $command -> pattern]} {
        lappend unmodelled {*}[lmap port [get_ports -quiet [string trim $pattern "{} "]] {get_full_name $port}]
    }
    set command ""
}
info script $previous

# Each partition divides its mclk, which the top's constraints do not say, as
# they time the partitions by their views
if {$side eq "flat" && [info exists ::env(PARTITIONS)]} {
    foreach instance $::env(PARTITIONS) {
        set number [string index $instance end]
        create_generated_clock -name mclk_div2_$number -source [get_ports mclk$number] \
            -master_clock mclk$number -divide_by 2 [get_pins $instance/*u_clock_buffer/Y]
    }
}
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]

# On the view side a command fails where it names an object inside the level
if {$side eq "view"} {
    note skipped_constraints "[llength $unread] commands name objects inside the level"
} else {
    verdict constraints [expr {[llength $unread] == 0}] \
        [expr {[llength $unread] ? "failed: [lindex $unread 0]" : "every command read"}]
}

# ============================================================================
# Port slacks
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set table [open $::env(TABLE) w]
set timed 0
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set setup [get_property [get_ports $port] slack_max]
    set hold  [get_property [get_ports $port] slack_min]
    puts $table [format "%-40s %s %s %s" $port $setup $hold [expr {$port in $unmodelled ? "unmodelled" : "modelled"}]]
    incr timed
}
close $table

verdict ports [expr {$timed > 0}] "$timed data ports written to [file tail $::env(TABLE)]"
finish $name
