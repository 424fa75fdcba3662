# ============================================================================
# constraint_objects.tcl : hand-off constraints read on the routed netlist
# ============================================================================

# Environment: LEVEL, NETLIST, LIBS and SDC.

source [file join [file dirname [info script]] check_procs.tcl]

set name constraint_objects

# ============================================================================
# Inputs
# ============================================================================

set missing {}
foreach variable {NETLIST SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        lappend missing $variable
    }
}
if {[llength $missing]} {
    verdict inputs 0 "missing: [join $missing {, }]"
    finish $name
}

foreach liberty $::env(LIBS) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# ============================================================================
# Constraints
# ============================================================================

# Every warning that names an object not found, or a list that came out
# empty, counts as an unmatched object
set status [catch {with_output_to_variable messages {read_sdc $::env(SDC)}} error]
puts -nonewline $messages
verdict read [expr {$status == 0}] [expr {$status ? "read_sdc stopped: $error" : [file tail $::env(SDC)]}]

set unmatched {}
foreach line [split $messages \n] {
    if {[regexp -nocase {warning.*(not found|match(es|ed)? nothing|no objects|is empty)} $line]} {
        lappend unmatched [string trim $line]
    }
}
verdict unmatched_objects [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? "[llength $unmatched], first: [lindex $unmatched 0]" : "none"}]

set clocks [llength [all_clocks]]
verdict clocks [expr {$clocks > 0}] "$clocks clocks defined"

finish $name
