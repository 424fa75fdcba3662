// ============================================================================
// wpq_top.sv : top netlist, clocks, resets and remap reports
// ============================================================================

module wpq_top
  import wpq_pkg::*;
(
  // Clocks and resets
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         mclk0,
  input  logic                         mclk1,
  input  logic                         mclk2,
  input  logic                         mclk3,
  input  logic                         mclk0_rst_n,
  input  logic                         mclk1_rst_n,
  input  logic                         mclk2_rst_n,
  input  logic                         mclk3_rst_n,

  // Scan
  input  logic                         scan_clk,
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [35:0]                  scan_in,
  output logic [35:0]                  scan_out,

  // Host request port
  input  logic                         host_req_valid,
  output logic                         host_req_ready,
  input  logic                         host_req_write,
  input  logic [LINE_BITS-1:0]         host_req_line,
  input  logic [ID_BITS-1:0]           host_req_id,
  input  logic [HOST_DATA_BITS-1:0]    host_req_data,
  input  logic                         host_req_last,

  // Host response port
  output logic                         host_rsp_valid,
  input  logic                         host_rsp_ready,
  output logic [ID_BITS-1:0]           host_rsp_id,
  output logic [HOST_DATA_BITS-1:0]    host_rsp_data,
  output logic                         host_rsp_last,
  output logic                         host_rsp_error,

  // Host remap reports
  output logic                         host_remap_valid,
  input  logic                         host_remap_ready,
  output logic [1:0]                   host_remap_channel,
  output logic [CHANNEL_LINE_BITS-1:0] host_remap_line,
  output logic [CHANNEL_LINE_BITS-1:0] host_remap_spare,
  output logic                         host_remap_error,

  // Register port
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [11:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // Media channel 0
  output logic                         phy0_tx_cmd_valid,
  input  logic                         phy0_tx_cmd_ready,
  output logic                         phy0_tx_cmd_write,
  output logic [TAG_BITS-1:0]          phy0_tx_cmd_tag,
  output logic [CHANNEL_LINE_BITS-1:0] phy0_tx_cmd_addr,
  output logic                         phy0_tx_valid,
  input  logic                         phy0_tx_ready,
  output logic                         phy0_tx_first,
  output logic [BEAT_BITS-1:0]         phy0_tx_data,
  input  logic                         phy0_rx_rsp_valid,
  output logic                         phy0_rx_rsp_ready,
  input  logic [1:0]                   phy0_rx_rsp_kind,
  input  logic [TAG_BITS-1:0]          phy0_rx_rsp_tag,
  input  logic                         phy0_rx_valid,
  output logic                         phy0_rx_ready,
  input  logic                         phy0_rx_first,
  input  logic [BEAT_BITS-1:0]         phy0_rx_data,

  // Media channel 1
  output logic                         phy1_tx_cmd_valid,
  input  logic                         phy1_tx_cmd_ready,
  output logic                         phy1_tx_cmd_write,
  output logic [TAG_BITS-1:0]          phy1_tx_cmd_tag,
  output logic [CHANNEL_LINE_BITS-1:0] phy1_tx_cmd_addr,
  output logic                         phy1_tx_valid,
  input  logic                         phy1_tx_ready,
  output logic                         phy1_tx_first,
  output logic [BEAT_BITS-1:0]         phy1_tx_data,
  input  logic                         phy1_rx_rsp_valid,
  output logic                         phy1_rx_rsp_ready,
  input  logic [1:0]                   phy1_rx_rsp_kind,
  input  logic [TAG_BITS-1:0]          phy1_rx_rsp_tag,
  input  logic                         phy1_rx_valid,
  output logic                         phy1_rx_ready,
  input  logic                         phy1_rx_first,
  input  logic [BEAT_BITS-1:0]         phy1_rx_data,

  // Media channel 2
  output logic                         phy2_tx_cmd_valid,
  input  logic                         phy2_tx_cmd_ready,
  output logic                         phy2_tx_cmd_write,
  output logic [TAG_BITS-1:0]          phy2_tx_cmd_tag,
  output logic [CHANNEL_LINE_BITS-1:0] phy2_tx_cmd_addr,
  output logic                         phy2_tx_valid,
  input  logic                         phy2_tx_ready,
  output logic                         phy2_tx_first,
  output logic [BEAT_BITS-1:0]         phy2_tx_data,
  input  logic                         phy2_rx_rsp_valid,
  output logic                         phy2_rx_rsp_ready,
  input  logic [1:0]                   phy2_rx_rsp_kind,
  input  logic [TAG_BITS-1:0]          phy2_rx_rsp_tag,
  input  logic                         phy2_rx_valid,
  output logic                         phy2_rx_ready,
  input  logic                         phy2_rx_first,
  input  logic [BEAT_BITS-1:0]         phy2_rx_data,

  // Media channel 3
  output logic                         phy3_tx_cmd_valid,
  input  logic                         phy3_tx_cmd_ready,
  output logic                         phy3_tx_cmd_write,
  output logic [TAG_BITS-1:0]          phy3_tx_cmd_tag,
  output logic [CHANNEL_LINE_BITS-1:0] phy3_tx_cmd_addr,
  output logic                         phy3_tx_valid,
  input  logic                         phy3_tx_ready,
  output logic                         phy3_tx_first,
  output logic [BEAT_BITS-1:0]         phy3_tx_data,
  input  logic                         phy3_rx_rsp_valid,
  output logic                         phy3_rx_rsp_ready,
  input  logic [1:0]                   phy3_rx_rsp_kind,
  input  logic [TAG_BITS-1:0]          phy3_rx_rsp_tag,
  input  logic                         phy3_rx_valid,
  output logic                         phy3_rx_ready,
  input  logic                         phy3_rx_first,
  input  logic [BEAT_BITS-1:0]         phy3_rx_data
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The muxed core clock also feeds the partitions, which synchronize the raw
  // core_rst_n themselves.

  logic                                          core_clock;
  logic                                          cfg_clock;
  logic                                          core_reset_n;
  logic                                          cfg_reset_n;
  logic                                          core_reset_cfg_n;

  wpq_clock_mux u_core_clock_mux (
    .clock_a (core_clk),
    .clock_b (scan_clk),
    .select  (scan_mode),
    .clock   (core_clock)
  );

  wpq_clock_mux u_cfg_clock_mux (
    .clock_a (cfg_clk),
    .clock_b (scan_clk),
    .select  (scan_mode),
    .clock   (cfg_clock)
  );

  wpq_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  wpq_reset_sync u_cfg_reset_sync (
    .clock       (cfg_clock),
    .reset_n_in  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (cfg_reset_n)
  );

  // The register port sees the core reset too, so that it acknowledges no
  // access that the reset has undone
  wpq_reset_sync u_core_reset_cfg_sync (
    .clock       (cfg_clock),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_cfg_n)
  );

  // ==========================================================================
  // Partition signals
  // ==========================================================================

  logic [CHANNELS-1:0]                           search_valid;
  logic [CHANNELS-1:0]                           search_write;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    search_line;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]            search_slot;
  logic [CHANNELS-1:0][ID_BITS-1:0]              search_id;
  logic [CHANNELS-1:0][RSP_BITS-1:0]             search_tag;
  logic [CHANNELS-1:0]                           hit_valid;
  logic [CHANNELS-1:0]                           hit_hit;
  logic [CHANNELS-1:0][RSP_BITS-1:0]             hit_tag;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]            hit_slot;
  logic [CHANNELS-1:0]                           free_entry;
  logic [CHANNELS-1:0][1:0]                      free_read;
  logic [CHANNELS-1:0]                           free_slot_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]            free_slot;
  logic [CHANNELS-1:0]                           drain_req_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]            drain_req_slot;
  logic [CHANNELS-1:0]                           drain_req_ack;
  logic [CHANNELS-1:0]                           drain_data_valid;
  logic [CHANNELS-1:0][WORD_BITS-1:0]            drain_data;
  logic [CHANNELS-1:0]                           rdata_valid;
  logic [CHANNELS-1:0]                           rdata_ready;
  logic [CHANNELS-1:0][ID_BITS-1:0]              rdata_id;
  logic [CHANNELS-1:0][WORD_BITS-1:0]            rdata_data;
  logic [CHANNELS-1:0]                           rdata_last;
  logic [CHANNELS-1:0]                           rdata_error;
  logic [CHANNELS-1:0]                           remap_valid;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    remap_line;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    remap_spare;
  logic [CHANNELS-1:0]                           remap_error;
  logic [CHANNELS-1:0]                           remap_ack;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    cfg_spare_next;
  logic [CHANNELS-1:0]                           cfg_spare_load;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    cfg_spare_limit;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    status_spare_next;
  logic [CHANNELS-1:0]                           status_spare_loaded;
  logic [CHANNELS-1:0][7:0]                      status_queue_level;
  logic [CHANNELS-1:0]                           status_write_done;
  logic [CHANNELS-1:0]                           status_write_fail;
  logic [CHANNELS-1:0]                           status_ecc_corrected;
  logic [CHANNELS-1:0]                           status_ecc_uncorrectable;
  logic [CHANNELS-1:0]                           status_remap;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                                          slot_valid;
  logic [SLOT_BITS-1:0]                          slot;
  logic                                          slot_take;
  logic                                          buffer_ready;
  logic                                          beat_valid;
  logic                                          beat_first;
  logic [SLOT_BITS-1:0]                          beat_slot;
  logic [HOST_DATA_BITS-1:0]                     beat_data;
  logic [RSP_CREDITS-1:0]                        response_release;
  logic                                          read_accept_valid;
  logic [RSP_BITS-1:0]                           read_accept_tag;
  logic [ID_BITS-1:0]                            read_accept_id;
  logic                                          write_accepted;
  logic                                          read_accepted;
  logic                                          read_hit;
  logic                                          redirect_valid;
  logic [1:0]                                    redirect_channel;
  logic [CHANNEL_LINE_BITS-1:0]                  redirect_line;
  logic [CHANNEL_LINE_BITS-1:0]                  redirect_spare;
  logic                                          header_open;
  logic                                          beat_leaving;
  logic                                          forward_valid;
  logic [SLOT_BITS-1:0]                          forward_slot;
  logic [RSP_BITS-1:0]                           forward_tag;
  logic                                          fill_valid;
  logic [RSP_BITS-1:0]                           fill_tag;
  logic [LINE_DATA_BITS-1:0]                     fill_data;
  logic                                          port_request;
  logic                                          port_write;
  logic [11:0]                                   port_address;
  logic [31:0]                                   port_write_data;
  logic                                          port_acknowledge;
  logic [31:0]                                   port_read_data;

  wpq_ingress u_ingress (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_write    (host_req_write),
    .host_req_line     (host_req_line),
    .host_req_id       (host_req_id),
    .host_req_data     (host_req_data),
    .host_req_last     (host_req_last),
    .free_entry        (free_entry),
    .free_read         (free_read),
    .slot_valid        (slot_valid),
    .slot              (slot),
    .slot_take         (slot_take),
    .buffer_ready      (buffer_ready),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_slot         (beat_slot),
    .beat_data         (beat_data),
    .response_release  (response_release),
    .read_accept_valid (read_accept_valid),
    .read_accept_tag   (read_accept_tag),
    .read_accept_id    (read_accept_id),
    .search_valid      (search_valid),
    .search_write      (search_write),
    .search_line       (search_line),
    .search_slot       (search_slot),
    .search_id         (search_id),
    .search_tag        (search_tag),
    .write_accepted    (write_accepted),
    .read_accepted     (read_accepted),
    .redirect_valid    (redirect_valid),
    .redirect_channel  (redirect_channel),
    .redirect_line     (redirect_line),
    .redirect_spare    (redirect_spare),
    .header_open       (header_open),
    .beat_leaving      (beat_leaving)
  );

  wpq_slot_alloc u_slot_alloc (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .free_slot_valid (free_slot_valid),
    .free_slot       (free_slot),
    .take            (slot_take),
    .slot_valid      (slot_valid),
    .slot            (slot)
  );

  wpq_line_store u_line_store (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_slot        (beat_slot),
    .beat_data        (beat_data),
    .buffer_ready     (buffer_ready),
    .forward_valid    (forward_valid),
    .forward_slot     (forward_slot),
    .forward_tag      (forward_tag),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .drain_req_valid  (drain_req_valid),
    .drain_req_slot   (drain_req_slot),
    .drain_req_ack    (drain_req_ack),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data)
  );

  wpq_response_merge u_response_merge (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid),
    .hit_hit           (hit_hit),
    .hit_tag           (hit_tag),
    .hit_slot          (hit_slot),
    .forward_valid     (forward_valid),
    .forward_slot      (forward_slot),
    .forward_tag       (forward_tag),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .read_accept_valid (read_accept_valid),
    .read_accept_tag   (read_accept_tag),
    .read_accept_id    (read_accept_id),
    .response_release  (response_release),
    .read_hit          (read_hit),
    .rdata_valid       (rdata_valid),
    .rdata_ready       (rdata_ready),
    .rdata_id          (rdata_id),
    .rdata_data        (rdata_data),
    .rdata_last        (rdata_last),
    .rdata_error       (rdata_error),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_id       (host_rsp_id),
    .host_rsp_data     (host_rsp_data),
    .host_rsp_last     (host_rsp_last),
    .host_rsp_error    (host_rsp_error)
  );

  wpq_reg_port u_reg_port (
    .clock            (cfg_clock),
    .reset_n          (cfg_reset_n),
    .core_reset_n     (core_reset_cfg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .port_request     (port_request),
    .port_write       (port_write),
    .port_address     (port_address),
    .port_write_data  (port_write_data),
    .port_acknowledge (port_acknowledge),
    .port_read_data   (port_read_data)
  );

  wpq_regs u_regs (
    .clock                    (core_clock),
    .reset_n                  (core_reset_n),
    .port_request             (port_request),
    .port_write               (port_write),
    .port_address             (port_address),
    .port_write_data          (port_write_data),
    .port_acknowledge         (port_acknowledge),
    .port_read_data           (port_read_data),
    .write_accepted           (write_accepted),
    .read_accepted            (read_accepted),
    .read_hit                 (read_hit),
    .cfg_spare_next           (cfg_spare_next),
    .cfg_spare_load           (cfg_spare_load),
    .cfg_spare_limit          (cfg_spare_limit),
    .status_spare_next        (status_spare_next),
    .status_spare_loaded      (status_spare_loaded),
    .status_queue_level       (status_queue_level),
    .status_write_done        (status_write_done),
    .status_write_fail        (status_write_fail),
    .status_ecc_corrected     (status_ecc_corrected),
    .status_ecc_uncorrectable (status_ecc_uncorrectable),
    .status_remap             (status_remap)
  );

  // ==========================================================================
  // Remap reports
  // ==========================================================================
  // A partition holds at most one report until its acknowledge, so the
  // capture register doubles as the pending report.

  logic [CHANNELS-1:0]                           remap_arrived;
  logic [CHANNELS-1:0]                           remap_pending;
  logic [CHANNELS-1:0]                           remap_taken;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    report_line;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    report_spare;
  logic [CHANNELS-1:0]                           report_error;
  logic [1:0]                                    remap_round_robin;
  logic [1:0]                                    remap_choice;
  logic                                          remap_load;
  logic                                          remap_clock;
  logic                                          report_valid;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_report
    logic                                        report_clock;
    logic [CHANNEL_LINE_BITS-1:0]                line;
    logic [CHANNEL_LINE_BITS-1:0]                spare;
    logic                                        error;

    wpq_clock_gate u_report_gate (
      .clock       (core_clock),
      .enable      (remap_valid[channel]),
      .test_enable (scan_en),
      .gated_clock (report_clock)
    );

    always_ff @(posedge report_clock) begin
      line  <= remap_line[channel];
      spare <= remap_spare[channel];
      error <= remap_error[channel];
    end

    assign report_line[channel]  = line;
    assign report_spare[channel] = spare;
    assign report_error[channel] = error;
    assign remap_taken[channel]  = remap_load && (remap_choice == channel[1:0]);
  end

  always_comb begin
    remap_choice = remap_round_robin;
    for (int step = CHANNELS - 1; step >= 0; step--) begin
      if (remap_pending[2'(remap_round_robin + 2'(step))]) begin
        remap_choice = 2'(remap_round_robin + 2'(step));
      end
    end
  end

  assign remap_load = (!report_valid || host_remap_ready) && (|remap_pending);

  wpq_clock_gate u_remap_gate (
    .clock       (core_clock),
    .enable      (remap_load),
    .test_enable (scan_en),
    .gated_clock (remap_clock)
  );

  always_ff @(posedge remap_clock) begin
    host_remap_line  <= report_line[remap_choice];
    host_remap_spare <= report_spare[remap_choice];
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      remap_arrived     <= '0;
      remap_pending     <= '0;
      remap_round_robin  <= '0;
      report_valid       <= 1'b0;
      host_remap_channel <= '0;
      host_remap_error   <= 1'b0;
    end else begin
      remap_arrived <= remap_valid;
      remap_pending <= (remap_pending & ~remap_taken) | remap_arrived;
      if (remap_load) begin
        remap_round_robin  <= remap_choice + 2'd1;
        report_valid       <= 1'b1;
        host_remap_channel <= remap_choice;
        host_remap_error   <= report_error[remap_choice];
      end else if (host_remap_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  // The reset synchronizer asserts at once, so no report leaves during a reset
  assign host_remap_valid = report_valid && core_reset_n;

  // ==========================================================================
  // Remap acknowledge
  // ==========================================================================
  // The accepted report is passed to the ingress for one cycle, which moves
  // every request for its line still behind the ingress register to the
  // spare. Only searches already past that point can still carry the line,
  // so the acknowledge waits for those alone: a write whose header has left
  // and whose beat 1 has not. It leaves one cycle after the last of their
  // searches, so the partition sees them all before it, and never waits on
  // credits.

  logic                                          redirect_clock;
  logic [CHANNELS-1:0]                           remap_accepted;
  logic [CHANNELS-1:0]                           ack_waiting;
  logic [CHANNELS-1:0]                           ack_beat;

  wpq_clock_gate u_redirect_gate (
    .clock       (core_clock),
    .enable      (host_remap_valid && host_remap_ready),
    .test_enable (scan_en),
    .gated_clock (redirect_clock)
  );

  always_ff @(posedge redirect_clock) begin
    redirect_channel <= host_remap_channel;
    redirect_line    <= host_remap_line;
    redirect_spare   <= host_remap_spare;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      redirect_valid <= 1'b0;
      remap_accepted <= '0;
      ack_waiting    <= '0;
      ack_beat       <= '0;
      remap_ack      <= '0;
    end else begin
      redirect_valid <= host_remap_valid && host_remap_ready && !host_remap_error;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        remap_accepted[channel] <= host_remap_valid && host_remap_ready
                                && (host_remap_channel == 2'(channel));
        remap_ack[channel]      <= 1'b0;
        if (remap_accepted[channel]) begin
          ack_waiting[channel] <= 1'b1;
          ack_beat[channel]    <= header_open;
        end else if (ack_waiting[channel] && !ack_beat[channel]) begin
          ack_waiting[channel] <= 1'b0;
          remap_ack[channel]   <= 1'b1;
        end else if (ack_waiting[channel] && beat_leaving) begin
          ack_beat[channel] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the layout. The partitions carry chains 0 to 31,
  // and the top's own chains 32 to 35 are tied low here.

  assign scan_out[35:32] = '0;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  wpq_channel u_channel0 (
    .core_clk                 (core_clock),
    .core_rst_n               (core_rst_n),
    .mclk                     (mclk0),
    .mclk_rst_n               (mclk0_rst_n),
    .scan_clk                 (scan_clk),
    .scan_mode                (scan_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[7:0]),
    .scan_out                 (scan_out[7:0]),

    .search_valid             (search_valid[0]),
    .search_write             (search_write[0]),
    .search_line              (search_line[0]),
    .search_slot              (search_slot[0]),
    .search_id                (search_id[0]),
    .search_tag               (search_tag[0]),
    .hit_valid                (hit_valid[0]),
    .hit_hit                  (hit_hit[0]),
    .hit_tag                  (hit_tag[0]),
    .hit_slot                 (hit_slot[0]),
    .free_entry               (free_entry[0]),
    .free_read                (free_read[0]),
    .free_slot_valid          (free_slot_valid[0]),
    .free_slot                (free_slot[0]),

    .drain_req_valid          (drain_req_valid[0]),
    .drain_req_slot           (drain_req_slot[0]),
    .drain_req_ack            (drain_req_ack[0]),
    .drain_data_valid         (drain_data_valid[0]),
    .drain_data               (drain_data[0]),
    .rdata_valid              (rdata_valid[0]),
    .rdata_ready              (rdata_ready[0]),
    .rdata_id                 (rdata_id[0]),
    .rdata_data               (rdata_data[0]),
    .rdata_last               (rdata_last[0]),
    .rdata_error              (rdata_error[0]),

    .remap_valid              (remap_valid[0]),
    .remap_line               (remap_line[0]),
    .remap_spare              (remap_spare[0]),
    .remap_error              (remap_error[0]),
    .remap_ack                (remap_ack[0]),
    .cfg_spare_next           (cfg_spare_next[0]),
    .cfg_spare_load           (cfg_spare_load[0]),
    .cfg_spare_limit          (cfg_spare_limit[0]),
    .status_spare_next        (status_spare_next[0]),
    .status_spare_loaded      (status_spare_loaded[0]),
    .status_queue_level       (status_queue_level[0]),
    .status_write_done        (status_write_done[0]),
    .status_write_fail        (status_write_fail[0]),
    .status_ecc_corrected     (status_ecc_corrected[0]),
    .status_ecc_uncorrectable (status_ecc_uncorrectable[0]),
    .status_remap             (status_remap[0]),

    .phy_tx_cmd_valid         (phy0_tx_cmd_valid),
    .phy_tx_cmd_ready         (phy0_tx_cmd_ready),
    .phy_tx_cmd_write         (phy0_tx_cmd_write),
    .phy_tx_cmd_tag           (phy0_tx_cmd_tag),
    .phy_tx_cmd_addr          (phy0_tx_cmd_addr),
    .phy_tx_valid             (phy0_tx_valid),
    .phy_tx_ready             (phy0_tx_ready),
    .phy_tx_first             (phy0_tx_first),
    .phy_tx_data              (phy0_tx_data),
    .phy_rx_rsp_valid         (phy0_rx_rsp_valid),
    .phy_rx_rsp_ready         (phy0_rx_rsp_ready),
    .phy_rx_rsp_kind          (phy0_rx_rsp_kind),
    .phy_rx_rsp_tag           (phy0_rx_rsp_tag),
    .phy_rx_valid             (phy0_rx_valid),
    .phy_rx_ready             (phy0_rx_ready),
    .phy_rx_first             (phy0_rx_first),
    .phy_rx_data              (phy0_rx_data)
  );

  wpq_channel u_channel1 (
    .core_clk                 (core_clock),
    .core_rst_n               (core_rst_n),
    .mclk                     (mclk1),
    .mclk_rst_n               (mclk1_rst_n),
    .scan_clk                 (scan_clk),
    .scan_mode                (scan_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[15:8]),
    .scan_out                 (scan_out[15:8]),

    .search_valid             (search_valid[1]),
    .search_write             (search_write[1]),
    .search_line              (search_line[1]),
    .search_slot              (search_slot[1]),
    .search_id                (search_id[1]),
    .search_tag               (search_tag[1]),
    .hit_valid                (hit_valid[1]),
    .hit_hit                  (hit_hit[1]),
    .hit_tag                  (hit_tag[1]),
    .hit_slot                 (hit_slot[1]),
    .free_entry               (free_entry[1]),
    .free_read                (free_read[1]),
    .free_slot_valid          (free_slot_valid[1]),
    .free_slot                (free_slot[1]),

    .drain_req_valid          (drain_req_valid[1]),
    .drain_req_slot           (drain_req_slot[1]),
    .drain_req_ack            (drain_req_ack[1]),
    .drain_data_valid         (drain_data_valid[1]),
    .drain_data               (drain_data[1]),
    .rdata_valid              (rdata_valid[1]),
    .rdata_ready              (rdata_ready[1]),
    .rdata_id                 (rdata_id[1]),
    .rdata_data               (rdata_data[1]),
    .rdata_last               (rdata_last[1]),
    .rdata_error              (rdata_error[1]),

    .remap_valid              (remap_valid[1]),
    .remap_line               (remap_line[1]),
    .remap_spare              (remap_spare[1]),
    .remap_error              (remap_error[1]),
    .remap_ack                (remap_ack[1]),
    .cfg_spare_next           (cfg_spare_next[1]),
    .cfg_spare_load           (cfg_spare_load[1]),
    .cfg_spare_limit          (cfg_spare_limit[1]),
    .status_spare_next        (status_spare_next[1]),
    .status_spare_loaded      (status_spare_loaded[1]),
    .status_queue_level       (status_queue_level[1]),
    .status_write_done        (status_write_done[1]),
    .status_write_fail        (status_write_fail[1]),
    .status_ecc_corrected     (status_ecc_corrected[1]),
    .status_ecc_uncorrectable (status_ecc_uncorrectable[1]),
    .status_remap             (status_remap[1]),

    .phy_tx_cmd_valid         (phy1_tx_cmd_valid),
    .phy_tx_cmd_ready         (phy1_tx_cmd_ready),
    .phy_tx_cmd_write         (phy1_tx_cmd_write),
    .phy_tx_cmd_tag           (phy1_tx_cmd_tag),
    .phy_tx_cmd_addr          (phy1_tx_cmd_addr),
    .phy_tx_valid             (phy1_tx_valid),
    .phy_tx_ready             (phy1_tx_ready),
    .phy_tx_first             (phy1_tx_first),
    .phy_tx_data              (phy1_tx_data),
    .phy_rx_rsp_valid         (phy1_rx_rsp_valid),
    .phy_rx_rsp_ready         (phy1_rx_rsp_ready),
    .phy_rx_rsp_kind          (phy1_rx_rsp_kind),
    .phy_rx_rsp_tag           (phy1_rx_rsp_tag),
    .phy_rx_valid             (phy1_rx_valid),
    .phy_rx_ready             (phy1_rx_ready),
    .phy_rx_first             (phy1_rx_first),
    .phy_rx_data              (phy1_rx_data)
  );

  wpq_channel u_channel2 (
    .core_clk                 (core_clock),
    .core_rst_n               (core_rst_n),
    .mclk                     (mclk2),
    .mclk_rst_n               (mclk2_rst_n),
    .scan_clk                 (scan_clk),
    .scan_mode                (scan_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[23:16]),
    .scan_out                 (scan_out[23:16]),

    .search_valid             (search_valid[2]),
    .search_write             (search_write[2]),
    .search_line              (search_line[2]),
    .search_slot              (search_slot[2]),
    .search_id                (search_id[2]),
    .search_tag               (search_tag[2]),
    .hit_valid                (hit_valid[2]),
    .hit_hit                  (hit_hit[2]),
    .hit_tag                  (hit_tag[2]),
    .hit_slot                 (hit_slot[2]),
    .free_entry               (free_entry[2]),
    .free_read                (free_read[2]),
    .free_slot_valid          (free_slot_valid[2]),
    .free_slot                (free_slot[2]),

    .drain_req_valid          (drain_req_valid[2]),
    .drain_req_slot           (drain_req_slot[2]),
    .drain_req_ack            (drain_req_ack[2]),
    .drain_data_valid         (drain_data_valid[2]),
    .drain_data               (drain_data[2]),
    .rdata_valid              (rdata_valid[2]),
    .rdata_ready              (rdata_ready[2]),
    .rdata_id                 (rdata_id[2]),
    .rdata_data               (rdata_data[2]),
    .rdata_last               (rdata_last[2]),
    .rdata_error              (rdata_error[2]),

    .remap_valid              (remap_valid[2]),
    .remap_line               (remap_line[2]),
    .remap_spare              (remap_spare[2]),
    .remap_error              (remap_error[2]),
    .remap_ack                (remap_ack[2]),
    .cfg_spare_next           (cfg_spare_next[2]),
    .cfg_spare_load           (cfg_spare_load[2]),
    .cfg_spare_limit          (cfg_spare_limit[2]),
    .status_spare_next        (status_spare_next[2]),
    .status_spare_loaded      (status_spare_loaded[2]),
    .status_queue_level       (status_queue_level[2]),
    .status_write_done        (status_write_done[2]),
    .status_write_fail        (status_write_fail[2]),
    .status_ecc_corrected     (status_ecc_corrected[2]),
    .status_ecc_uncorrectable (status_ecc_uncorrectable[2]),
    .status_remap             (status_remap[2]),

    .phy_tx_cmd_valid         (phy2_tx_cmd_valid),
    .phy_tx_cmd_ready         (phy2_tx_cmd_ready),
    .phy_tx_cmd_write         (phy2_tx_cmd_write),
    .phy_tx_cmd_tag           (phy2_tx_cmd_tag),
    .phy_tx_cmd_addr          (phy2_tx_cmd_addr),
    .phy_tx_valid             (phy2_tx_valid),
    .phy_tx_ready             (phy2_tx_ready),
    .phy_tx_first             (phy2_tx_first),
    .phy_tx_data              (phy2_tx_data),
    .phy_rx_rsp_valid         (phy2_rx_rsp_valid),
    .phy_rx_rsp_ready         (phy2_rx_rsp_ready),
    .phy_rx_rsp_kind          (phy2_rx_rsp_kind),
    .phy_rx_rsp_tag           (phy2_rx_rsp_tag),
    .phy_rx_valid             (phy2_rx_valid),
    .phy_rx_ready             (phy2_rx_ready),
    .phy_rx_first             (phy2_rx_first),
    .phy_rx_data              (phy2_rx_data)
  );

  wpq_channel u_channel3 (
    .core_clk                 (core_clock),
    .core_rst_n               (core_rst_n),
    .mclk                     (mclk3),
    .mclk_rst_n               (mclk3_rst_n),
    .scan_clk                 (scan_clk),
    .scan_mode                (scan_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[31:24]),
    .scan_out                 (scan_out[31:24]),

    .search_valid             (search_valid[3]),
    .search_write             (search_write[3]),
    .search_line              (search_line[3]),
    .search_slot              (search_slot[3]),
    .search_id                (search_id[3]),
    .search_tag               (search_tag[3]),
    .hit_valid                (hit_valid[3]),
    .hit_hit                  (hit_hit[3]),
    .hit_tag                  (hit_tag[3]),
    .hit_slot                 (hit_slot[3]),
    .free_entry               (free_entry[3]),
    .free_read                (free_read[3]),
    .free_slot_valid          (free_slot_valid[3]),
    .free_slot                (free_slot[3]),

    .drain_req_valid          (drain_req_valid[3]),
    .drain_req_slot           (drain_req_slot[3]),
    .drain_req_ack            (drain_req_ack[3]),
    .drain_data_valid         (drain_data_valid[3]),
    .drain_data               (drain_data[3]),
    .rdata_valid              (rdata_valid[3]),
    .rdata_ready              (rdata_ready[3]),
    .rdata_id                 (rdata_id[3]),
    .rdata_data               (rdata_data[3]),
    .rdata_last               (rdata_last[3]),
    .rdata_error              (rdata_error[3]),

    .remap_valid              (remap_valid[3]),
    .remap_line               (remap_line[3]),
    .remap_spare              (remap_spare[3]),
    .remap_error              (remap_error[3]),
    .remap_ack                (remap_ack[3]),
    .cfg_spare_next           (cfg_spare_next[3]),
    .cfg_spare_load           (cfg_spare_load[3]),
    .cfg_spare_limit          (cfg_spare_limit[3]),
    .status_spare_next        (status_spare_next[3]),
    .status_spare_loaded      (status_spare_loaded[3]),
    .status_queue_level       (status_queue_level[3]),
    .status_write_done        (status_write_done[3]),
    .status_write_fail        (status_write_fail[3]),
    .status_ecc_corrected     (status_ecc_corrected[3]),
    .status_ecc_uncorrectable (status_ecc_uncorrectable[3]),
    .status_remap             (status_remap[3]),

    .phy_tx_cmd_valid         (phy3_tx_cmd_valid),
    .phy_tx_cmd_ready         (phy3_tx_cmd_ready),
    .phy_tx_cmd_write         (phy3_tx_cmd_write),
    .phy_tx_cmd_tag           (phy3_tx_cmd_tag),
    .phy_tx_cmd_addr          (phy3_tx_cmd_addr),
    .phy_tx_valid             (phy3_tx_valid),
    .phy_tx_ready             (phy3_tx_ready),
    .phy_tx_first             (phy3_tx_first),
    .phy_tx_data              (phy3_tx_data),
    .phy_rx_rsp_valid         (phy3_rx_rsp_valid),
    .phy_rx_rsp_ready         (phy3_rx_rsp_ready),
    .phy_rx_rsp_kind          (phy3_rx_rsp_kind),
    .phy_rx_rsp_tag           (phy3_rx_rsp_tag),
    .phy_rx_valid             (phy3_rx_valid),
    .phy_rx_ready             (phy3_rx_ready),
    .phy_rx_first             (phy3_rx_first),
    .phy_rx_data              (phy3_rx_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  remap_held : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !$past(core_reset_n && host_remap_valid && !host_remap_ready) || host_remap_valid);
  remap_stable : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !$past(core_reset_n && host_remap_valid && !host_remap_ready)
    || (host_remap_channel == $past(host_remap_channel) && host_remap_line == $past(host_remap_line)
        && host_remap_spare == $past(host_remap_spare) && host_remap_error == $past(host_remap_error)));
  remap_single : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    (remap_arrived & remap_pending) == '0);
  ack_single : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    (remap_accepted & ack_waiting) == '0);
  redirect_single : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !redirect_valid || ($countones(remap_accepted) == 1));

endmodule
