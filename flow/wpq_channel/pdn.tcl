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

save_stage pdn
