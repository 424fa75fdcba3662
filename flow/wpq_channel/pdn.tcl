# ============================================================================
# pdn.tcl : channel power grid, M1/M2 rails with M5 and M6 straps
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

# Supply pins are the M6 straps, which the top crosses with its M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 1.0
# The offset keeps every M6 strap clear of the macros' lower and upper edges,
# at 0 and 28 um above the core's lower edge, where an M5 strap of the macro
# grid would end under it without room for a via.
add_pdn_stripe -grid core -layer M6 -width $pin_strap_width -spacing 0.096 -pitch $pin_strap_pitch -offset 3.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# FIFO macro grid
# ============================================================================

# The macros' supplies are M4 bars across their width. Denser and wider M5
# straps over each macro land on those bars and rise to the core's M6 straps.
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells $macro_master \
    -halo {0 0 0 0}

add_pdn_stripe -grid fifo_macros -layer M5 -width $macro_strap_width -spacing 0.072 \
    -pitch $macro_strap_pitch -offset 0.5

add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

pdngen

# ============================================================================
# Landings on the macros' supply bars
# ============================================================================

# The M4 supply bars of the macros are 0.096 um tall, an even multiple of the
# M4 minimum width, and pdngen draws each landing at the bar's height. Where a
# macro is read as an empty abstract, such a landing stands alone and breaks
# M4.W.3. Each landing is redrawn 0.072 um tall, centred on its bar, which is
# legal alone and adds no edge to the bar's outline. A landing taller than the
# bar would be legal alone, but its outline merged with the bar's bends, which
# M4.AUX.3 forbids.
set landing_height 0.072

set block [ord::get_db_block]
set half_height [expr {round($landing_height * [$block getDbUnitsPerMicron] / 2.0)}]

set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend outlines [$inst getBBox]
    }
}

# Landings are the M4 to M5 vias with their centre inside a macro
set landings {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach outline $outlines {
                if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                    lappend landings [list $swire $box $via $x $y]
                    break
                }
            }
        }
    }
}

if {![llength $landings]} {
    error "no supply via lands inside a $macro_master outline"
}

# Same cuts and M5, with the M4 cut down to the landing height
set inset_vias {}
foreach landing $landings {
    lassign $landing swire box via x y
    set name [$via getName]
    if {![dict exists $inset_vias $name]} {
        set inset [odb::dbVia_create $block ${name}_inset]
        foreach shape [$via getBoxes] {
            set low [$shape yMin]
            set high [$shape yMax]
            if {[[$shape getTechLayer] getName] eq "M4"} {
                set low [expr {max($low, -$half_height)}]
                set high [expr {min($high, $half_height)}]
            }
            odb::dbBox_create $inset [$shape getTechLayer] [$shape xMin] $low [$shape xMax] $high
        }
        dict set inset_vias $name $inset
    }
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire [dict get $inset_vias $name] $x $y $type
}
puts "macro landings redrawn [format %.3f $landing_height] um tall: [llength $landings] on [llength $outlines] macros"

save_stage pdn
