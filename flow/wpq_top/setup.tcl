# ============================================================================
# setup.tcl : top level settings, by stage
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

set clocks {core_clk cfg_clk mclk0 mclk1 mclk2 mclk3}

# ============================================================================
# Floorplan
# ============================================================================

# Utilization counts the partitions at their full outline, the SRAMs and the
# cells over the core. Taps, scan, repair, the clock tree and hold buffers
# grow the synthesized cells by 48% (9,061 um2 routed from 6,129 um2, layout
# T28), which is taken in up front, so that the routed top stays at 62%.
set core_utilization   0.62
set cell_growth        1.48

# Die, core and macro origins sit on a grid that holds whole rows and sites
# and the M4 tracks, so that macros placed on it are on track.
set floorplan_grid     2.16
set core_margin_y      2.16
set core_margin_x      4.32

set partition_master   wpq_channel
set partition_pin_grid 0.432
set channel_max        12.0
# The strip holds only the PHY port buffers, some 200 under each partition
set strip_height       5.4

# The SRAMs bar M1 to M4 over the band, so every wire between its halves
# passes above or below it, or on M6 over it. The global route's excess
# gathers below the middle of the band, where drain and read data meet the
# line store and the response merge, so three quarters of the room lies
# below the band. Pairs stand 45 um apart, which spreads the line store's
# logic over the band's width.
set sram_master        fakeram_256x128
set pair_channel       30.24
set pair_gap           45.36
# The band's gaps to the partition row below and the logic above. With their
# clock gates the partitions narrowed, and the 2:1 core became as tall as the
# stack of strip, partitions, band and gaps: with gaps of 19.5 um it held
# 59.4% (T41) against the 62% target. At 16.0 um the core is 527.04 x
# 263.52 um and holds 62.4% as routed (T43 to T47; 62.5% on T40). Hold repair
# took 5.12% of cell area there with the LVT partition tree (T40), and 3.90%
# with the faster one (T47).
set band_gap_min       16.0
set band_lower_share   0.75

set macro_halo         2.0
set row_min_width      14.0
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

set pin_layer          M5
set pin_length         0.3
set north_pin_share    0.7

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.018
set strap_pitch        5.4
# The M7 straps carry each partition's current from the feed points along
# its height, and together with the partitions' M6 supply pins sideways.
# Every 4.32 um the drop at the pins was 3.7%; every 2.16 um, at the widest
# M7 that the rules allow, it is under 2%.
set top_strap_width    0.544
set top_strap_pitch    2.16
set top_cut_pitch      {0.08 0.08}
set feed_pitch         40.0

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

# The top's own chains: three in core_clk and one in cfg_clk. The partitions'
# chains run straight from scan_in and scan_out[31:0] to their pins.
set scan_chains {
    core_clk {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}}
    cfg_clk  {{scan_in[35] scan_out[35]}}
}
set scan_band          2.7

# ============================================================================
# Placement
# ============================================================================

# Spread wider than timing alone needs, which took the excess from 6,500
# tracks to 1,300 under the middle of the SRAM band
set place_density      0.45
set port_buffer        BUFx2_ASAP7_75t_R
set output_buffer      BUFx4f_ASAP7_75t_R
set routing_layers     M2-M7

# Clock inverters stay with the clock trees. Repair once sized an inverter on
# a scan link up to CKINVDCx20, which chain tracing does not take for a link.
set placement_dont_use CKINVDC*

# ============================================================================
# Clock trees
# ============================================================================

set core_clock_mux     u_core_clock_mux.u_mux
set cfg_clock_mux      u_cfg_clock_mux.u_mux
set clock_layers       M4-M7
set clock_wire_layer   M5
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The tree builder keeps back some 58 ps of this bound for what routing adds.
# At 45 ps the registers spread over 27 ps at the tree and 50 ps routed.
set clock_max_skew     20
# Repair aims this far past zero at SS. At 10 ps the route stage left the
# response merge's output select at +12.3 ps on T45, where the aimed
# partition pins had moved the gated output registers early.
set setup_margin       30

# SRAM branch, clocked ahead of the registers by the lead
set sram_clock_buffer  BUFx12f_ASAP7_75t_L
set sram_tap_buffers   {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set sram_lag_buffer    BUFx2_ASAP7_75t_R

# Partition core_clk pins: buffers that trim a pin fed early, the most of
# them at one pin, and the distance of its mean sink from the top registers'
# mean that is left alone (ps)
set partition_trim_buffers  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set partition_trim_limit    4
set partition_pin_tolerance 5.0
set sram_lag_limit     4
set sram_branch_skew   5
# The SRAM clock pin is 25 fF, which the synthesized ICGx1 drove with 388 ps
# of slew
set sram_gate_cell     ICGx5_ASAP7_75t_L
# Aimed at the tree and again on the global routes
set sram_clock_lead    35
set sram_tolerance     3

# In shift mode the core_clk tree is delayed until each partition's scan_clk
# pin, on a feed of its own, is ahead of its core_clk pin by the partition's
# lag, and the cfg_clk tree to the core_clk registers. Both delays stand on
# the muxes' scan_clk inputs.
set scan_mux_input     B1
set core_lag_buffer    BUFx4_ASAP7_75t_R
set core_lag_limit     20
set cfg_lag_buffer     BUFx4_ASAP7_75t_R
set cfg_lag_tolerance  15
set cfg_lag_limit      40
set scan_clock_port    scan_clk
set scan_feed_buffer   BUFx12f_ASAP7_75t_L
set scan_feed_spacing  60.0
set scan_lag_buffer    BUFx4_ASAP7_75t_L
set scan_trim_buffers  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The partition's own hold slack in shift mode at SS and FF (ps), which
# the offset between its two clock pins uses up (layout C16)
set scan_pin_slack     {27.9 9.4}
# Flat timing of the routed top read the scan_clk pins 0 to 6 ps later at SS
# and 2 to 7 ps earlier at FF against the core_clk pins than estimated here
# (layout T29), and FF hold inside u_channel1 missed by 4.5 ps
set scan_route_delay   {2 -4}

# ============================================================================
# Hold
# ============================================================================

# The delay cells are barred everywhere else, and freed for hold repair alone,
# which keeps from sizing cells down: it had turned 537 buffers of the scan
# enable and other quiet nets into HB cells, whose weak outputs sign-off read
# at up to 550 ps of slew
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                        HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin        10
set delay_cell_span    5.0

# Hold added in shift mode to the PHY outputs and to the scan output of the
# chain on each partition's mclk_div2 registers (ps)
set shift_media_margin 40
set divided_chain      6
set divided_margin     110

# Repair on global routes keeps more in hand: extraction after the route
# read up to 19 ps less hold than the routed estimate had
set route_hold_margin  20
set hold_share_limit   5.0

# ============================================================================
# Routing
# ============================================================================

set routing_adjustment 0.25

# Extraction read up to 338 ps of slew at clock gates' SE pins, over the
# 320 ps limit, where the routed estimate had met it with 10% in hand
set slew_margin        20
set route_iterations   64
set fill_cells         {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
