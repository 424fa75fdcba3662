# ============================================================================
# setup.tcl : channel partition settings, by stage
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

set clocks {core_clk mclk mclk_div2}

# ============================================================================
# Floorplan
# ============================================================================

# Synthesized cells grow by scan, the clock trees and repair before sign-off,
# so the core is sized for the grown area at the target utilization. The
# growth is the one measured on the routed partition (10,098 um2 of cells
# from 8,456 um2 synthesized, layout C14).
set core_utilization   0.64
set cell_growth        1.19
set core_margin        1.08

# The top's 2:1 core at 62% is 270 um high, which holds the port strip, the
# partition, the SRAM band and 39 um of routing room around it only with a
# partition die at most 141.5 um high. The width follows from the area.
set core_height_max    139.4

set macro_master       fakeregfile_64x64
set macro_halo         1.08
set macro_pin_keepout  3.0
set macro_gap          16.0

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

set pin_layer          M5

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.018
set strap_pitch        5.4
set macro_strap_pitch  2.16

# The M6 straps are the supply pins, and at the top they alone carry the
# partition's current sideways from the M7 straps that have feed points,
# up to 37 um away. At 0.288 um every 5.4 um the top's drop at the pins was
# 3.7% with the current spread over them; at the widest M6 that the rules
# allow, every 3.6 um, it is under 2%.
set pin_strap_width    0.544
set pin_strap_pitch    3.6

# Each FIFO macro draws about 9 mA through its own straps. At 0.12 um they
# dropped 3.6 mV, over the partition's 0.5%, and at 0.408 um about 1.2 mV.
set macro_strap_width  0.408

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

# Each chain stays in one clock domain, so no lockup latch is needed
set scan_chains {
    core_clk  {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}
               {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}}
    mclk_div2 {{scan_in[6] scan_out[6]}}
    mclk      {{scan_in[7] scan_out[7]}}
}

# ============================================================================
# Placement
# ============================================================================

set place_density      0.60
set routing_layers     M2-M6

# Extraction read up to 350 ps of slew on the scan_en tree, over the 320 ps
# limit, once the clock gates' test pins had joined it
set slew_margin        20

# ============================================================================
# Clock trees
# ============================================================================

set clock_layers       M4-M6
set clock_wire_layer   M5
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Threshold voltage of the built tree's cells (suffix of the kit's names),
# and the buffer that drives the wire from a tree net to a register-file
# port gate
set clock_tree_vt      SL
set regfile_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew     60
set macro_clock_pins   {wclk rclk}
set clock_gate_pins    {ICGx1_ASAP7_75t_R CLK}
set macro_clock_gate   ICGx5_ASAP7_75t_SL
set divider_buffer     u_divider.u_clock_buffer
set clock_muxes        {u_mclk_mux.u_mux u_mclk_div2_mux.u_mux}
set divider_cells      {INVx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set divider_register   DFFASRHQNx1_ASAP7_75t_L
set clock_mux_cell     AO22x2_ASAP7_75t_L

# In shift the earlier of the two media trees is delayed on its mux's scan_clk
# input, which func mode does not pass
set scan_legs          {mclk u_mclk_mux.u_mux mclk_div2 u_mclk_div2_mux.u_mux}
set scan_leg_input     B1
set scan_lag_buffer    BUFx4_ASAP7_75t_R
set scan_lag_limit     24

# ============================================================================
# Hold
# ============================================================================

# Delay cells that the *xp* pattern bars, freed for hold repair alone
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                        HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin        10

# In shift mode each synchronizer's first stage takes scan_clk on another
# tree than the register that feeds it, and at the top the partition's two
# clock pins that feed those trees arrive up to 15 ps apart. Those paths are
# repaired with that much more hold uncertainty (flat shift hold at FF was
# -4.5 ps on layout C16 inside the top, against +9.4 ps alone). That is the
# constraints' 8 ps and 15 ps more.
set sync_first_stages  {*first_stage*}
set sync_uncertainty   23

# widen_sync_hold
#   Raises the shift mode's hold uncertainty at the synchronizers' first
#   stages for the repair that follows.
proc widen_sync_hold {} {
    set pins [get_pins -quiet [lmap cell [get_cells -quiet $::sync_first_stages] {
        string cat [get_name $cell]/CLK
    }]]
    if {![llength $pins]} {
        error "widen_sync_hold: no synchronizer first stage matches $::sync_first_stages"
    }
    foreach corner {slow fast} {
        set_mode shift_$corner
        set_clock_uncertainty -hold $::sync_uncertainty $pins
    }
    set_mode func_slow
    puts "shift hold uncertainty at [llength $pins] synchronizer first stages: $::sync_uncertainty ps"
}

# ============================================================================
# Routing
# ============================================================================

set routing_adjustment 0.25
set fill_cells         {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                        FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set route_iterations   64
