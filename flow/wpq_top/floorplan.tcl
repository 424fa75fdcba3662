# ============================================================================
# floorplan.tcl : outline, partition row, SRAM band, taps and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}


# ============================================================================
# Content
# ============================================================================

set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getName] \
        $partition_master { lappend partitions $inst } \
        $sram_master      { lappend srams $inst } \
        default {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
        }
}
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    error "expected four partitions and eight SRAMs, found [llength $partitions] and [llength $srams]"
}

proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}
set partitions [lsort -command by_name $partitions]

set partition [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {[$partition getWidth] / $units}]
set partition_height [expr {[$partition getHeight] / $units}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / $units}]
set sram_height [expr {[$sram getHeight] / $units}]

set content_area [expr {4 * $partition_width * $partition_height + 8 * $sram_width * $sram_height
                        + $cell_growth * $cell_area}]
puts [format "partition %.3f x %.3f um, cells %.1f um2, content %.1f um2" \
    $partition_width $partition_height $cell_area $content_area]

# ============================================================================
# Outline
# ============================================================================

# The core is 2:1 at the target utilization, rounded down to the grid so
# that the utilization is at least the target, unless the partition row or
# the stack of strip, partitions and SRAM band needs more.
set core_height [expr {sqrt($content_area / $core_utilization / 2.0)}]
set stack_height [expr {$strip_height + $partition_height + $sram_height + 2 * $band_gap_min}]
set row_width [expr {4 * $partition_width + 3 * $channel_max}]
if {$core_height < $stack_height} {
    puts [format "core height %.1f um raised to the stack, %.1f um" $core_height $stack_height]
    set core_height $stack_height
}
if {2 * $core_height < $row_width} {
    puts [format "core width %.1f um raised to the partition row, %.1f um" [expr {2 * $core_height}] $row_width]
    set core_height [expr {$row_width / 2.0}]
}
set core_height [expr {max([snap_down $core_height $floorplan_grid], [snap_up $stack_height $floorplan_grid])}]
set core_width  [expr {2 * $core_height}]

set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan -die_area [list 0 0 [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "core %.2f x %.2f um, planned utilization %.1f %%" $core_width $core_height \
    [expr {100.0 * $content_area / $core_width / $core_height}]]

# ============================================================================
# Partition row
# ============================================================================

# The four partitions stand on the strip of port buffer rows, their PHY pins
# facing the die's south edge. Origins sit on the M5 track and site grids, so
# that their pins are on track, and the channels take what that leaves under 12 um.
# The two west partitions are mirrored, so that the drain_ pins of the inner
# two face the middle of the row under the line store, and the read data of
# all four leaves it. That halved the global route's excess there at placement.
set partition_pitch [snap_down [expr {$partition_width + $channel_max}] $partition_pin_grid]
set channel         [expr {$partition_pitch - $partition_width}]
set row_span        [expr {3 * $partition_pitch + $partition_width}]
set row_llx         [expr {$core_llx + [snap_down [expr {($core_width - $row_span) / 2.0}] $partition_pin_grid]}]
set row_lly         [expr {$core_lly + $strip_height}]
set row_ury         [expr {$row_lly + $partition_height}]

# A mirrored partition's width is no whole number of M5 pitches, so it moves
# east by a few nanometres to bring its pins back onto the tracks. Off track,
# the router found no access to any of its pins.
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$pin_tracks getGridPatternX 0] track_origin track_count track_step

set index 0
foreach inst $partitions {
    set orientation [expr {$index < 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$row_llx + $index * $partition_pitch}] $row_lly]
    set pin [[$inst findITerm core_clk] getBBox]
    set off_track [expr {(([$pin xMin] + [$pin xMax]) / 2 - $track_origin) % $track_step}]
    if {$off_track != 0} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $track_step - $off_track}] $y
    }
    incr index
}
puts [format "partition channels %.3f um, end gaps %.3f um" $channel [expr {$row_llx - $core_llx}]]

# ============================================================================
# SRAM band
# ============================================================================

# A pair is the same slice of both banks, which share write data and read
# data. The left one is mirrored, so that both pin edges face the logic
# channel between them. The band is centred under the host ports.
proc slice_and_bank {inst} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    return [list [lindex $numbers end] [lindex $numbers end-1]]
}

proc by_slice {a b} {
    return [string compare [slice_and_bank $a] [slice_and_bank $b]]
}
set srams [lsort -command by_slice $srams]

set pair_width [expr {2 * $sram_width + $pair_channel}]
set band_width [expr {4 * $pair_width + 3 * $pair_gap}]
set band_llx   [expr {$core_llx + [snap_down [expr {($core_width - $band_width) / 2.0}] $floorplan_grid]}]
set band_room  [expr {$core_ury - $row_ury - $sram_height}]
set band_lly   [expr {$core_lly + [snap_up [expr {$row_ury + $band_lower_share * $band_room - $core_lly}] $floorplan_grid]}]

set pair 0
foreach {left right} $srams {
    set x [expr {$band_llx + $pair * ($pair_width + $pair_gap)}]
    place_macro -macro_name [$left getName] -orientation MY -location [list $x $band_lly]
    place_macro -macro_name [$right getName] -orientation R0 \
        -location [list [expr {$x + $sram_width + $pair_channel}] $band_lly]
    incr pair
}
puts [format "SRAM band %.2f um wide from x %.2f, y %.2f um" $band_width $band_llx $band_lly]

foreach inst [concat $partitions $srams] {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Rows, taps and keep-outs
# ============================================================================

# The channels and the end gaps beside the partition row lose their rows over
# the height of the row and its halo, so that no tap or endcap stands there,
# and hard blockages keep the placer out of the same boxes. Rows under 14 um
# beside a macro would get no tap at all. The strip below the partitions
# keeps its rows and taps for the PHY port buffers.
proc cut_rows_in {x1 y1 x2 y2} {
    set block $::block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site    [$row getSite]
        set pitch   [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set west    [expr {max(0, ($x1 - [$box xMin]) / $pitch)}]
        set east_x  [expr {[$box xMin] + (($x2 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        set east    [expr {max(0, ([$box xMax] - $east_x) / $pitch)}]
        odb::dbRow_destroy $row
        if {$west * $pitch >= [dbu $::row_min_width]} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west $pitch
        }
        if {$east * $pitch >= [dbu $::row_min_width]} {
            odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east $pitch
        }
    }
}

cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

set gaps [list [list $core_llx $row_llx]]
for {set index 0} {$index < 3} {incr index} {
    set x [expr {$row_llx + $index * $partition_pitch + $partition_width}]
    lappend gaps [list $x [expr {$x + $channel}]]
}
lappend gaps [list [expr {$row_llx + $row_span}] $core_urx]
set keepout_lly [dbu [expr {$row_lly - $macro_halo}]]
set keepout_ury [dbu [expr {$row_ury + $macro_halo}]]
foreach gap $gaps {
    lassign $gap x1 x2
    cut_rows_in [dbu $x1] $keepout_lly [dbu $x2] $keepout_ury
    odb::dbBlockage_create $block [dbu $x1] $keepout_lly [dbu $x2] $keepout_ury
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ============================================================================
# Media pins
# ============================================================================

# Each mclkN and phyN_ port stands straight under the pin of the same name on
# partition N, on the die's south edge. The other ports are placed with the
# cells.
set pin_width [expr {[[[ord::get_db_tech] findLayer $pin_layer] getWidth] / $units}]
set index 0
foreach inst $partitions {
    foreach mterm [[$inst getMaster] getMTerms] {
        set name [$mterm getName]
        if {[regexp {^phy_(.*)$} $name -> rest]} {
            set port phy${index}_$rest
        } elseif {[regexp {^mclk(.*)$} $name -> rest]} {
            set port mclk$index$rest
        } else {
            continue
        }
        set box [[$inst findITerm $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
            -pin_size [list $pin_width $pin_length]
    }
    incr index
}

# ============================================================================
# Scan flops
# ============================================================================

set swapped [swap_scan_flops $scan_enable_port $scan_flop_map $scan_skip]
puts "scan flops swapped: $swapped"

save_stage floorplan -def
report_stage floorplan $clocks
