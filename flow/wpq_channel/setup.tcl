# ============================================================================
# setup.tcl : channel partition settings, by stage
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

set clocks {core_clk mclk mclk_div2}

# ============================================================================
# Floorplan
# ============================================================================

# Synthesized cells grow by scan, the clock trees and repair before sign-off,
# so the core is sized for the grown area at the target utilization.
set core_utilization   0.64
set cell_growth        1.25
set core_aspect        1.2
set core_margin        1.08

set macro_master       fakeregfile_64x64
set macro_halo         1.08
set macro_pin_keepout  3.0

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

set pin_layer          M5

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.018
set strap_pitch        5.4
set macro_strap_pitch  2.16

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port   scan_en
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
# Synchronizer stages stay plain, so that no chain starts or ends on them
set scan_skip          {*first_stage* *second_stage*}

# ============================================================================
# Placement
# ============================================================================

set place_density      0.60
set routing_layers     M2-M6
