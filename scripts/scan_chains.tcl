# ============================================================================
# scan_chains.tcl : chain lengths and polarity from a layout
# ============================================================================

# Environment: DEF, LEFS, TABLE (written), NETLIST (written), and at the top
# PARTITION_TABLE, the table of the partition's own chains.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
write_verilog $::env(NETLIST)

# ============================================================================
# Partition chains
# ============================================================================

# A partition pin scan_in[k] counts as the partition's chain k
set partition_chains {}
if {[info exists ::env(PARTITION_TABLE)] && $::env(PARTITION_TABLE) ne ""} {
    set channel [open $::env(PARTITION_TABLE)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 3 && [string is integer [lindex $line 0]]} {
            dict set partition_chains [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $channel
}

# ============================================================================
# Tracing
# ============================================================================

# Next element after a net, searched through buffers and inverters. Returns
# the kind (flop, block, port, fork or none), the element and the inverters
# passed on the way.
proc chain_successor {net} {
    set queue [list [list $net 0]]
    set seen {}
    set found {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block [list $inst $pin] $inversions]
            } elseif {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[$iterm isInputSignal] && ([string match INV* $master] || [string match CKINV* $master])} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    if {[llength $found] > 1} {
        return [list fork [lmap item $found {lindex $item 0}] 0]
    }
    if {[llength $found] == 0} {
        return [list none {} 0]
    }
    return [lindex $found 0]
}

set table {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> number]} {
        continue
    }
    set net        [[$block findBTerm $bterm] getNet]
    set length     0
    set inversions 0
    set end        none
    set visited    {}
    while {$net ne "NULL"} {
        if {[dict exists $visited [$net getName]]} {
            set end "loop at [$net getName]"
            break
        }
        dict set visited [$net getName] 1
        lassign [chain_successor $net] kind item passed
        incr inversions $passed
        if {$kind eq "flop"} {
            incr length
            incr inversions
            set net [[$item findITerm QN] getNet]
            continue
        }
        if {$kind eq "block"} {
            lassign $item inst pin
            regexp {\[(\d+)\]} $pin -> index
            if {![dict exists $partition_chains $index]} {
                set end "[$inst getName]/$pin (no partition table)"
                break
            }
            lassign [dict get $partition_chains $index] block_length block_polarity
            incr length $block_length
            incr inversions $block_polarity
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            continue
        }
        if {$kind eq "port"} {
            set end $item
        } else {
            set end "$kind $item"
        }
        break
    }
    lappend table [list $number $length [expr {$inversions % 2}] $end]
}

# ============================================================================
# Table
# ============================================================================

# One line a chain: number, length in flops, polarity (1 inverts), end
set channel [open $::env(TABLE) w]
foreach row $table {
    lassign $row number length polarity end
    puts $channel [format "%-4d %6d %2d  %s" $number $length $polarity $end]
    puts [format "chain %-4d %6d flops  %s  ends at %s" $number $length \
        [expr {$polarity ? "inverting" : "in phase"}] $end]
}
close $channel
