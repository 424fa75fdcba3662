# ============================================================================
# scan.tcl : chains stitched again along the clock tree's leaves
# ============================================================================

# chain_end net direction
#   Follows repeaters from a net, forward to the first net with a load that
#   is no repeater, or backward to the first net driven by no repeater or
#   with a load besides the path. Returns that net and the repeater input on
#   it (backward only).
proc chain_end {net direction} {
    set input ""
    while {1} {
        if {$direction eq "forward"} {
            set next ""
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && [is_repeater [[$term getInst] getMaster]]} {
                    foreach out [[$term getInst] getITerms] {
                        if {[$out isOutputSignal]} {
                            set next [$out getNet]
                        }
                    }
                }
            }
            if {$next eq ""} {
                return [list $net ""]
            }
            set net $next
        } else {
            # Repair can give the last flop's functional loads and the port
            # buffer one repeater, which must not move with the chain's end.
            set driver [$net getFirstOutput]
            set loads [llength [$net getBTerms]]
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]] || $loads > 1} {
                return [list $net $input]
            }
            foreach term [[$driver getInst] getITerms] {
                if {[$term isInputSignal]} {
                    set input $term
                    set net [$term getNet]
                }
            }
        }
    }
}

# serpentine items band
#   Orders items, lists that start with x and y in database units, along
#   rows of the given height, in alternating direction.
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# drop_dead_repeaters
#   Removes repeaters whose output drives nothing, until none is left.
proc drop_dead_repeaters {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![is_repeater [$inst getMaster]]} {
                continue
            }
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal]} {
                    continue
                }
                set net [$term getNet]
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                    odb::dbInst_destroy $inst
                    if {$net ne "NULL"} {
                        odb::dbNet_destroy $net
                    }
                    incr removed
                    set found 1
                }
                break
            }
        }
    }
    return $removed
}

# stitch_by_leaves chains band
#   Links the scan flops of each clock of chains (pairs of a clock and its
#   {scan_in scan_out} port pairs, as stitch_scan_chains takes) again, with
#   the flops of one clock leaf net next to each other. Leaves follow each
#   other along bands (band um high), and so do the flops of a leaf. The
#   port buffers stay, and repeaters that served the old links alone go.
#   Returns the chain lengths.
proc stitch_by_leaves {chains band} {
    set block [ord::get_db_block]
    set band_units [expr {round($band * [$block getDbUnitsPerMicron])}]
    set lengths {}
    foreach {clock ports} $chains {
        set heads {}
        set tails {}
        foreach pair $ports {
            lassign $pair input output
            lappend heads [lindex [chain_end [[$block findBTerm $input] getNet] forward] 0]
            lappend tails [lindex [chain_end [[$block findBTerm $output] getNet] backward] 1]
        }

        set leaves {}
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm SI] eq "NULL"} {
                continue
            }
            [$inst findITerm SI] disconnect
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend leaves $leaf [concat [$inst getLocation] [list $inst]]
        }
        set groups {}
        dict for {leaf flops} $leaves {
            set x 0
            set y 0
            foreach flop $flops {
                incr x [lindex $flop 0]
                incr y [lindex $flop 1]
            }
            set count [llength $flops]
            lappend groups [list [expr {$x / $count}] [expr {$y / $count}] [serpentine $flops $band_units]]
        }
        set order {}
        foreach group [serpentine $groups [expr {4 * $band_units}]] {
            foreach flop [lindex $group 2] {
                lappend order [lindex $flop 2]
            }
        }

        set size [expr {int(ceil(double([llength $order]) / [llength $ports]))}]
        set first 0
        foreach pair $ports head $heads tail $tails {
            set run [lrange $order $first [expr {$first + $size - 1}]]
            incr first $size
            set net $head
            foreach flop $run {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
            }
            $tail disconnect
            $tail connect $net
            lappend lengths "[lindex $pair 1] [llength $run]"
        }
    }
    lappend lengths "repeaters removed [drop_dead_repeaters]"
    return $lengths
}
