# ============================================================================
# pdn.tcl : top power grid, M1/M2 rails, M5/M6 straps and M7 over all
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M7 straps run over the whole core, the partitions included, and carry
# every partition's current from the feed points to its M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $top_strap_width \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -pitch $top_strap_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $top_cut_pitch

# ============================================================================
# Partition grid
# ============================================================================

# Only vias: the partitions' M6 supply pins meet the core's M7 straps. The
# halo keeps the core's M5 and M6 straps clear of the partitions' edges,
# where their signal pins are. Without it the M5 straps ended 0.16 um above
# the north pins, and 170 router violations were left there (run T32).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $top_cut_pitch

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' supplies are M4 bars across their width, which the core's M5
# straps cross above them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ============================================================================
# Feed points
# ============================================================================

# The chip grid above feeds the M7 straps on a 40 um grid, centred on the
# core so that no point of it lies further than half a diagonal from a feed.
# Each point lies on the strap of its net nearest to the grid position, and
# the list is written in the form of the sign-off configuration's sources.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc feed_positions {low high pitch} {
    set count [expr {int(ceil(($high - $low) / $pitch))}]
    set first [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$first + $index * $pitch}]
    }
    return $positions
}
set feed_x [feed_positions [expr {[$core xMin] / $units}] [expr {[$core xMax] / $units}] $feed_pitch]
set feed_y [feed_positions [expr {[$core yMin] / $units}] [expr {[$core yMax] / $units}] $feed_pitch]

set lines {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
        }
    }
    set points {}
    foreach y $feed_y {
        foreach x $feed_x {
            set best {}
            foreach strap $straps {
                lassign $strap strap_x strap_low strap_high
                if {$y < $strap_low || $y > $strap_high} {
                    continue
                }
                if {$best eq {} || abs($strap_x - $x) < abs($best - $x)} {
                    set best $strap_x
                }
            }
            lappend points [format {["M7", %.3f, %.3f]} $best $y]
        }
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}

# The sign-off configuration includes a committed copy of this file, which
# must equal the one written here.
set header {
# ============================================================================
# wpq_top.sources.toml : feed points on the top's M7 straps
# ============================================================================
# Generated by flow/wpq_top/pdn.tcl (build/wpq_top/pdn/power_sources.toml) on
# the 40 um feed grid of the chip above. Copy it here whenever the top's
# floorplan or grid changes.

[power]}
set path [file join $::env(RESULTS_DIR) pdn power_sources.toml]
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel [string trimleft $header \n]
puts $channel [join $lines \n]
close $channel
puts "feed points written to $path"

save_stage pdn
