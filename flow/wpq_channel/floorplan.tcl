# ============================================================================
# floorplan.tcl : channel outline, FIFO macros, pins, taps and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Outline from the measured area
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / $units}]
set row_height [expr {[$site getHeight] / $units}]

set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
set core_height [expr {floor($core_height_max / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# FIFO macros
# ============================================================================

# Transmit macros stand on the south edge in the west and receive macros in
# the east, side by side in each pair, every pin edge facing the media logic
# in the middle. The macros' pins are on their left edge. The inner macro of
# a pair stands a gap of rows away from the outer one, whose pins face the
# cells in that gap, so the pair stays low enough for the southern third.
set transmit {}
set receive {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {[string match *tx* $name]} {
        lappend transmit $name
    } elseif {[string match *rx* $name]} {
        lappend receive $name
    }
}
if {[llength $transmit] != 2 || [llength $receive] != 2} {
    error "expected two transmit and two receive FIFO macros, found $transmit and $receive"
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / $units}]
set macro_height [expr {[$macro getHeight] / $units}]
set east_x [expr {floor(($core_urx - $macro_width) / $site_width) * $site_width}]

set step [expr {round(($macro_width + $macro_gap) / $site_width) * $site_width}]
foreach {names x direction orientation} [list [lsort $transmit] $core_llx 1 MY \
                                              [lsort $receive] $east_x -1 R0] {
    foreach name $names {
        place_macro -macro_name $name -orientation $orientation -location [list $x $core_lly]
        set x [expr {$x + $direction * $step}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Rows, taps and keep-outs
# ============================================================================

# The macros stand flush with the core's side edges, so the horizontal halo
# lies on their pin edges alone. It is wide enough for the 208 pins to leave
# on M4 and climb to M5 clear of placed cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_pin_keepout -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

proc edge_span {fraction_from fraction_to} {
    upvar core_llx llx core_width width
    return [format "%.3f-%.3f" [expr {$llx + $fraction_from * $width}] [expr {$llx + $fraction_to * $width}]]
}

# North: line data and credits over the transmit side, search and hit in the
# middle over the match array, read data, remap and registers over the
# receive side.
set_io_pin_constraint -region top:[edge_span 0.02 0.35] -pin_names [port_names {
    drain_* free_*
}]
set_io_pin_constraint -region top:[edge_span 0.35 0.55] -pin_names [port_names {
    core_clk core_rst_n search_* hit_* scan_clk scan_mode scan_en scan_in[*] scan_out[*]
}]
set_io_pin_constraint -region top:[edge_span 0.55 0.98] -pin_names [port_names {
    rdata_* remap_* cfg_* status_*
}]

# South: transmit lanes under the transmit macros, receive lanes under the
# receive macros, the media clock and reset between them.
set_io_pin_constraint -region bottom:[edge_span 0.10 0.45] -pin_names [port_names {
    phy_tx_*
}]
set_io_pin_constraint -region bottom:[edge_span 0.45 0.55] -pin_names [port_names {
    mclk mclk_rst_n
}]
set_io_pin_constraint -region bottom:[edge_span 0.55 0.90] -pin_names [port_names {
    phy_rx_*
}]

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2

# ============================================================================
# Scan flops
# ============================================================================

set swapped [swap_scan_flops $scan_enable_port $scan_flop_map $scan_skip]
puts "scan flops swapped: $swapped"

# Read once the flops are swapped, since the swap replaces instances
read_sdc $::env(SDC_FILE)

save_stage floorplan
report_stage floorplan $clocks
