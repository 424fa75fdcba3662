# ============================================================================
# check_floorplan.tcl : holds a placed level to its floorplan targets
# ============================================================================

# Run in OpenROAD with LEVEL (wpq_channel or wpq_top), DEF, LEFS and SETUP
# (the level's flow settings) in the environment. Prints one line per check
# and ends with "floorplan: N passed, N failed"; exits 1 on any failure that
# signoff/pending does not list.

set level     $::env(LEVEL)
set def_file  $::env(DEF)
set setup     $::env(SETUP)

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $def_file

set block  [ord::get_db_block]
set units  [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]

set passed 0
set failed 0
set open_items 0
set seen_items {}

# Misses listed in signoff/pending as LEVEL_floorplan_ITEM print OPEN and do
# not fail; a listed item that passes is a stale row and fails
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "${level}_floorplan_*" $key]} {
            dict set pending [string range $key [string length "${level}_floorplan_"] end] 1
        }
    }
    close $handle
}

proc um {value} {
    return [expr {$value / $::units}]
}

proc verdict {name ok detail} {
    lappend ::seen_items $name
    set listed [dict exists $::pending $name]
    if {$ok && !$listed} {
        incr ::passed
        puts [format "PASS %-28s %s" $name $detail]
    } elseif {$ok} {
        incr ::failed
        puts [format "FAIL %-28s %s (listed in signoff/pending, which must drop the row)" $name $detail]
    } elseif {$listed} {
        incr ::open_items
        puts [format "OPEN %-28s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL %-28s %s" $name $detail]
    }
}

# ============================================================================
# Targets per level
# ============================================================================

# Port prefixes by die edge, and the limits that the plan gives
if {$level eq "wpq_channel"} {
    set north_prefixes     {search_ hit_ free_ drain_ rdata_ remap_ cfg_ status_ scan_ core_clk core_rst_n}
    set south_prefixes     {phy_ mclk}
    set utilization_target 64.0
    set top_layer          M6
    set chain_count        8
} elseif {$level eq "wpq_top"} {
    set north_prefixes     {host_ reg_ scan_ core_clk core_rst_n cfg_clk cfg_rst_n}
    set south_prefixes     {phy mclk}
    set utilization_target 62.0
    set top_layer          M7
    set chain_count        36
} else {
    puts "FAIL level                         unknown level $level"
    exit 1
}

# The flow's own settings are held to the same targets
source $setup

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros (partitions at their full outline) over the core,
# filler and decap left out
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
# The outline moves in grid steps (2.16 um at the top, 0.8 points of
# utilization a step), and the placed cells lie a point or so under the
# routed ones, so a placed layout within a point of the target holds it.
set utilization [expr {100.0 * $placed_area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= 1.0}] \
    [format "%.1f %% (%.1f %% within a point)" $utilization $utilization_target]

# ============================================================================
# Pin sides and layers
# ============================================================================

proc edge_of {box} {
    set die $::die
    set distances [list \
        north [expr {[$die yMax] - [$box yMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        west  [expr {[$box xMin] - [$die xMin]}]]
    set best ""
    set best_distance 1e30
    foreach {edge distance} $distances {
        if {$distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}

proc prefix_side {name} {
    foreach prefix $::north_prefixes {
        if {[string match "${prefix}*" $name]} {
            return north
        }
    }
    foreach prefix $::south_prefixes {
        if {[string match "${prefix}*" $name]} {
            return south
        }
    }
    return any
}

set top_layer_number [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set side [prefix_side $name]
            if {$side ne "any" && [edge_of $box] ne $side} {
                lappend wrong_side "$name ([edge_of $box])"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
                lappend wrong_layer $name
            }
        }
    }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] \
    "$pin_count signal ports, [llength $unplaced] without a pin [lrange $unplaced 0 4]"
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] above $top_layer [lrange $wrong_layer 0 4]"

# ============================================================================
# Routing layers in the flow settings
# ============================================================================

set highest [lindex [split $::routing_layers -] end]
verdict routing_layers [expr {$highest eq $top_layer}] \
    "flow routes $::routing_layers, plan's top layer $top_layer"

# ============================================================================
# Macros: placement, orientation and pin edges
# ============================================================================

# Outward direction of the edge that holds a placed macro's signal pins
proc pin_edge {inst} {
    set box   [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list \
        west  [expr {$x - [$box xMin]}] \
        east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] \
        north [expr {[$box yMax] - $y}]]
    set best ""
    set best_distance 1e30
    foreach {edge distance} $distances {
        if {$distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_h  [$core dy]
set core_w  [$core dx]

if {$level eq "wpq_channel"} {
    # FIFO macros in the southern third, pins towards the media logic between them
    set macros [instances_of fakeregfile_64x64]
    set misplaced {}
    set misfacing {}
    lassign [centre $core] core_cx core_cy
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMax] > $core_y0 + $core_h / 3.0 + 0.5 * $units} {
            lappend misplaced [$inst getName]
        }
        lassign [centre $box] cx cy
        set edge [pin_edge $inst]
        set towards [expr {$cx < $core_cx ? "east" : "west"}]
        if {$edge ne $towards && $edge ne "north"} {
            lappend misfacing "[$inst getName] ($edge)"
        }
    }
    verdict macro_count [expr {[llength $macros] == 4}] "[llength $macros] register file macros (4 planned)"
    verdict macro_southern_third [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] beyond the southern third [lrange $misplaced 0 3]"
    verdict macro_pin_edges [expr {[llength $misfacing] == 0}] \
        "[llength $misfacing] facing away from the media logic [lrange $misfacing 0 3]"

    # Match array in the northern half
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match *match_array* [$inst getName]] && [$inst isPlaced]} {
            lassign [centre [$inst getBBox]] x y
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set mean_y [expr {$count ? $sum_y / $count : 0}]
    verdict match_array_north [expr {$count > 0 && $mean_y > $core_y0 + $core_h / 2.0}] \
        [format "%d cells, mean height %.1f um of a %.1f um core" $count [um [expr {$mean_y - $core_y0}]] [um $core_h]]
}

if {$level eq "wpq_top"} {
    # Partitions in one row on the south edge, channels of at most 12 um
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [instances_of wpq_channel]]
    verdict partition_count [expr {[llength $partitions] == 4}] "[llength $partitions] partitions (4 planned)"
    set row_ok 1
    set facing_ok 1
    set widths {}
    set y0 [[[lindex $partitions 0] getBBox] yMin]
    foreach inst $partitions {
        if {[[$inst getBBox] yMin] != $y0} {
            set row_ok 0
        }
        if {[$inst getOrient] ni {R0 MY}} {
            set facing_ok 0
        }
    }
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        set left  [[lindex $partitions [expr {$index - 1}]] getBBox]
        set right [[lindex $partitions $index] getBBox]
        lappend widths [format "%.2f" [um [expr {[$right xMin] - [$left xMax]}]]]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    verdict partition_row [expr {$row_ok && $y0 < $core_y0 + $core_h / 2.0}] "partitions share one row in the southern half"
    verdict partition_orientation $facing_ok "PHY pins face south (R0 or MY)"
    verdict channel_width [expr {$widest <= 12.0}] "channels $widths um (at most 12 um)"

    # No cell in a channel or end gap beside the partitions
    set partition_y0 [[[lindex $partitions 0] getBBox] yMin]
    set partition_y1 [[[lindex $partitions 0] getBBox] yMax]
    set gaps [list [list [$core xMin] [[[lindex $partitions 0] getBBox] xMin]]]
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        lappend gaps [list [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax] [[[lindex $partitions $index] getBBox] xMin]]
    }
    lappend gaps [list [[[lindex $partitions end] getBBox] xMax] [$core xMax]]
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= $partition_y0 || [$box yMin] >= $partition_y1} {
            continue
        }
        foreach gap $gaps {
            lassign $gap x0 x1
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    verdict channel_keepout [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells in channels or end gaps [lrange $intruders 0 3]"

    # Each mclkN port under partition N's mclk pin
    set misaligned {}
    set index 0
    foreach inst $partitions {
        set iterm [$inst findITerm mclk]
        set bterm [$block findBTerm "mclk[string index [$inst getName] end]"]
        if {$iterm eq "NULL" || $bterm eq "NULL"} {
            lappend misaligned "[$inst getName] (pin missing)"
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lassign [centre $port_box] port_x port_y
        if {abs($port_x - $pin_x) > 1.0 * $units} {
            lappend misaligned "[$bterm getName] [format %.2f [um [expr {$port_x - $pin_x}]]] um"
        }
    }
    verdict mclk_under_partition [expr {[llength $misaligned] == 0}] \
        "[llength $misaligned] clock ports away from their partition's pin [lrange $misaligned 0 3]"

    # SRAMs above the partitions, in pairs whose pin edges face one channel
    set srams [instances_of fakeram_256x128]
    verdict sram_count [expr {[llength $srams] == 8}] "[llength $srams] line store macros (8 planned)"
    set unpaired {}
    foreach inst $srams {
        set box  [$inst getBBox]
        set edge [pin_edge $inst]
        set partner ""
        foreach other $srams {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {$edge eq "east" && [pin_edge $other] eq "west" && [$other_box xMin] > [$box xMax]} {
                set partner $other
            }
            if {$edge eq "west" && [pin_edge $other] eq "east" && [$other_box xMax] < [$box xMin]} {
                set partner $other
            }
        }
        if {$partner eq "" || [$box yMin] < $partition_y1} {
            lappend unpaired "[$inst getName] ($edge)"
        }
    }
    verdict sram_pairs [expr {[llength $unpaired] == 0}] \
        "[llength $unpaired] without a facing partner above the partitions [lrange $unpaired 0 2]"
}

# ============================================================================
# Scan
# ============================================================================

# Every flop but the synchronizer stages and the divider is a scan flop;
# stages with an asynchronous clear have no scan twin in the kit
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
        set name [$inst getName]
        set synchronizer [expr {[string match *first_stage* $name] || [string match *second_stage* $name]
                                || [string match *_sync.data_out* $name] || [string match *divider.phase* $name]}]
        if {!$synchronizer} {
            lappend plain $name
        }
    }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 3]"

# Chains: from each scan_in port through SI pins to the scan_out port of the
# same number, never changing clock domain
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return none
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        # A clock mux or divider is a root of its own
        if {[string match *mux* [$cell getName]] || [string match *divider* [$cell getName]]} {
            return [$cell getName]
        }
        set next "NULL"
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return none
}

# Next element of a chain after a net: a scan flop's SI pin, a partition's
# scan_in pin or a scan_out port, searched through buffers and inverters that
# placement and hold repair may have put on the net
proc chain_successor {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list block [list $inst $pin]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [list none {}]
}

set chains {}
set broken {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> number]} {
        continue
    }
    set net    [$bterm getNet]
    set length 0
    set roots  {}
    set end    ""
    for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
        lassign [chain_successor $net] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq "flop"} {
            incr length
            set root [clock_root $item]
            if {$root ni $roots} {
                lappend roots $root
            }
            set net [[$item findITerm QN] getNet]
            continue
        }
        if {$kind eq "block"} {
            lassign $item inst pin
            incr length
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            continue
        }
        break
    }
    if {$end ne "scan_out\[$number\]" || $length == 0 || [llength $roots] > 1} {
        lappend broken "$name: $length flops, ends at '$end', domains $roots"
    } else {
        lappend chains "$name:$length"
    }
}
verdict scan_chains [expr {[llength $broken] == 0 && [llength $chains] >= $chain_count}] \
    "[llength $chains] whole chains in one domain each (at least $chain_count); broken: [lrange $broken 0 2]"

# Rows for items that this level does not check are stale too
foreach item [dict keys $pending] {
    if {$item ni $seen_items} {
        incr failed
        puts [format "FAIL %-28s signoff/pending lists ${level}_floorplan_%s, which this check does not have" $item $item]
    }
}
if {$open_items > 0} {
    puts [format "floorplan: %d open, listed in signoff/pending" $open_items]
}
puts [format "floorplan: %d passed, %d failed" $passed $failed]
exit [expr {$failed > 0}]
