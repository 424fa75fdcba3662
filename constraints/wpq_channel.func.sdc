# ============================================================================
# wpq_channel.func.sdc : functional mode constraints of the channel
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 952  [get_ports core_clk]
create_clock -name mclk     -period 1250 [get_ports mclk]

# Defined on the buffer behind the divider register: a generated clock on the
# register's own output stops the clock tree builder.
create_generated_clock -name mclk_div2 -source [get_ports mclk] -master_clock mclk \
    -divide_by 2 [get_pins *u_clock_buffer/Y]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks mclk]
set_clock_uncertainty -setup 60 [get_clocks mclk_div2]
set_clock_uncertainty -hold  8  [get_clocks {core_clk mclk mclk_div2}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional clocks pass the scan muxes, and scan flops load their data input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wpq_channel.common.sdc]

# ============================================================================
# core_clk ports
# ============================================================================

source /opt/signoff/sdc.tcl

# The stopped scan_clk reaches only deselected mux inputs, and is given a
# delay so that no input is left open.
set core_inputs [get_ports {
    search_* drain_req_ack drain_data_valid drain_data[*] rdata_ready remap_ack cfg_*
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_clk
}]
set core_outputs [get_ports {
    hit_* free_* drain_req_valid drain_req_slot[*]
    rdata_valid rdata_id[*] rdata_data[*] rdata_last rdata_error
    remap_valid remap_line[*] remap_spare[*] remap_error status_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
}]

# Boundary registers at the top are clocked with the partition's mean arrival
# within 50 ps. The negative minimum delays keep the boundary's hold repair
# inside the partition.
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 190 $core_inputs
set_input_delay  {*}$core_outside -min -20 $core_inputs
set_output_delay {*}$core_outside -max 150 $core_outputs
set_output_delay {*}$core_outside -min -55 $core_outputs

# ============================================================================
# mclk ports
# ============================================================================

set media_inputs [get_ports {
    phy_tx_cmd_ready phy_tx_ready phy_rx_rsp_valid phy_rx_rsp_kind[*] phy_rx_rsp_tag[*]
    phy_rx_valid phy_rx_first phy_rx_data[*]
    scan_in[6] scan_in[7]
}]
set media_outputs [get_ports {
    phy_tx_cmd_valid phy_tx_cmd_write phy_tx_cmd_tag[*] phy_tx_cmd_addr[*]
    phy_tx_valid phy_tx_first phy_tx_data[*] phy_rx_rsp_ready phy_rx_ready
    scan_out[6] scan_out[7]
}]

# The top's 450 ps at its PHY ports plus 40 ps through its port buffer strip
set media_outside [at_mean_arrival mclk]
set_input_delay  {*}$media_outside -max 490 $media_inputs
set_input_delay  {*}$media_outside -min 0   $media_inputs
set_output_delay {*}$media_outside -max 490 $media_outputs
set_output_delay {*}$media_outside -min 0   $media_outputs

# ============================================================================
# Reset inputs
# ============================================================================

set_input_delay {*}$core_outside  0 [get_ports core_rst_n]
set_input_delay {*}$media_outside 0 [get_ports mclk_rst_n]

# core_rst_n is asynchronous and enters only through its reset synchronizer
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous, so its removal is not held to core_clk
set_false_path -hold -from [get_ports core_rst_n]

# mclk_rst_n is asynchronous and enters only through reset synchronizers
set_max_delay 1250 -ignore_clock_latency -from [get_ports mclk_rst_n]
# mclk_rst_n is asynchronous, so its removal is not held to mclk
set_false_path -hold -from [get_ports mclk_rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Gray pointer bits must arrive within one core_clk period of each other, so
# that a sample never combines two pointer steps. This holds in both directions.
# The line queues and the command queues inside both FIFOs are matched alike.
set pointer_samplers [get_cells {u_tx_fifo.*u_*_gray_sync.first_stage* u_rx_fifo.*u_*_gray_sync.first_stage*}]
set_max_delay 952 -ignore_clock_latency -to $pointer_samplers
# A synchronizer's first stage samples asynchronously, so it has no hold relation
set_false_path -hold -to $pointer_samplers

# Transmit line and command metadata is read in mclk_div2 only after its
# queue's pointer has crossed
set transmit_metadata [get_cells {u_tx_fifo.*meta[*}]
set_max_delay 2500 -ignore_clock_latency -from $transmit_metadata -to [get_clocks mclk_div2]
# Transmit metadata stands still from its write until its entry is released
set_false_path -hold -from $transmit_metadata -to [get_clocks mclk_div2]

# Receive line and answer metadata is read in core_clk only after its queue's
# pointer has crossed
set receive_metadata [get_cells {u_rx_fifo.*meta[*}]
set_max_delay 952 -ignore_clock_latency -from $receive_metadata -to [get_clocks core_clk]
# Receive metadata stands still from its write until its entry is released
set_false_path -hold -from $receive_metadata -to [get_clocks core_clk]

# The core reset request and its acknowledge enter mclk_div2 through synchronizers
set into_media [get_cells {u_request_sync.first_stage* u_acknowledge_sync.first_stage*}]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to $into_media
# A synchronizer's first stage samples asynchronously, so it has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $into_media

# The media hold, the media reset and the reset-done flag enter core_clk through
# synchronizers, for assertion as well as release
set into_core [get_cells {u_media_hold_sync.first_stage* u_media_reset_sync_core.first_stage* u_done_sync.first_stage*}]
set_max_delay 952 -ignore_clock_latency -from [get_clocks mclk_div2] -to $into_core
# A synchronizer's first stage samples asynchronously, so it has no hold relation
set_false_path -hold -from [get_clocks mclk_div2] -to $into_core
