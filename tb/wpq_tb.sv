// ============================================================================
// wpq_tb.sv : self-checking top-level testbench of wpq_top
// ============================================================================

`timescale 1ns / 1ps

module wpq_tb;

  import wpq_tb_pkg::*;
  import wpq_ref_model_pkg::*;
  import wpq_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_period;
  realtime mclk_period;
  realtime mclk_phase[4];

  logic    core_clk;
  logic    cfg_clk;
  logic    scan_clk;
  logic    scan_mode;
  logic    mclk[4];

  // Sample strobes, each a copy of its clock SAMPLE_LEAD early
  logic    core_sample;
  logic    cfg_sample;
  logic    mclk_sample[4];

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.952;
    end
    mclk_period   = 1.25;
    mclk_phase[0] = 0.000;
    mclk_phase[1] = 0.317;
    mclk_phase[2] = 0.571;
    mclk_phase[3] = 0.883;
  end

  initial begin
    core_clk = 1'b0;
    #(0.2);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    core_sample = 1'b0;
    #(0.2 - SAMPLE_LEAD);
    forever begin
      #(core_period / 2.0) core_sample = ~core_sample;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(1.3);
    forever begin
      #5.0 cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    cfg_sample = 1'b0;
    #(1.3 - SAMPLE_LEAD);
    forever begin
      #5.0 cfg_sample = ~cfg_sample;
    end
  end

  initial begin
    scan_mode = 1'b0;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // A media clock can be held low, which the shift-mode round does while it
  // moves scan_mode. It stops and starts only while its free-running copy is
  // low, so it never gives a short pulse.
  logic    mclk_free[4];
  logic    mclk_run[4];

  for (genvar channel = 0; channel < 4; channel++) begin : gen_mclk
    initial begin
      mclk_run[channel]  = 1'b1;
      mclk_free[channel] = 1'b0;
      #(0.05 + mclk_phase[channel]);
      forever begin
        #(mclk_period / 2.0) mclk_free[channel] = ~mclk_free[channel];
      end
    end

    assign mclk[channel] = mclk_free[channel] && mclk_run[channel];

    // The strobe's first rise comes SAMPLE_LEAD before the clock's first
    // rising edge
    initial begin
      mclk_sample[channel] = 1'b0;
      #(0.05 + mclk_phase[channel] - SAMPLE_LEAD + mclk_period / 2.0);
      forever begin
        mclk_sample[channel] = ~mclk_sample[channel];
        #(mclk_period / 2.0);
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic cfg_rst_n;
  logic mclk_rst_n[4];

  // SCRATCH as the host last wrote it; a core reset clears it
  logic [31:0] scratch_value;

  // Every reset falls 10 ps into the run, so that the asynchronous clears act
  // whatever state the design starts from. The design's assertions stay off
  // until then, because from a random start a divided clock can rise at time
  // 0 while registers that no reset has cleared hold random values.
  initial begin
    $assertoff;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      mclk_rst_n[channel] = 1'b1;
    end
    #(0.01);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      mclk_rst_n[channel] = 1'b0;
    end
    $asserton;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [33:0]  host_req_line;
  logic [7:0]   host_req_id;
  logic [255:0] host_req_data;
  logic         host_req_last;

  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [7:0]   host_rsp_id;
  logic [255:0] host_rsp_data;
  logic         host_rsp_last;
  logic         host_rsp_error;

  logic         host_remap_valid;
  logic         host_remap_ready;
  logic [1:0]   host_remap_channel;
  logic [31:0]  host_remap_line;
  logic [31:0]  host_remap_spare;
  logic         host_remap_error;

  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [35:0]  scan_out;

  logic         phy_tx_cmd_valid [4];
  logic         phy_tx_cmd_ready [4];
  logic         phy_tx_cmd_write [4];
  logic [7:0]   phy_tx_cmd_tag   [4];
  logic [31:0]  phy_tx_cmd_addr  [4];
  logic         phy_tx_valid     [4];
  logic         phy_tx_ready     [4];
  logic         phy_tx_first     [4];
  logic [71:0]  phy_tx_data      [4];
  logic         phy_rx_rsp_valid [4];
  logic         phy_rx_rsp_ready [4];
  logic [1:0]   phy_rx_rsp_kind  [4];
  logic [7:0]   phy_rx_rsp_tag   [4];
  logic         phy_rx_valid     [4];
  logic         phy_rx_ready     [4];
  logic         phy_rx_first     [4];
  logic [71:0]  phy_rx_data      [4];

  wpq_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .mclk0              (mclk[0]),
    .mclk1              (mclk[1]),
    .mclk2              (mclk[2]),
    .mclk3              (mclk[3]),
    .mclk0_rst_n        (mclk_rst_n[0]),
    .mclk1_rst_n        (mclk_rst_n[1]),
    .mclk2_rst_n        (mclk_rst_n[2]),
    .mclk3_rst_n        (mclk_rst_n[3]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (1'b0),
    .scan_in            (36'd0),
    .scan_out           (scan_out),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_write     (host_req_write),
    .host_req_line      (host_req_line),
    .host_req_id        (host_req_id),
    .host_req_data      (host_req_data),
    .host_req_last      (host_req_last),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_ready     (host_rsp_ready),
    .host_rsp_id        (host_rsp_id),
    .host_rsp_data      (host_rsp_data),
    .host_rsp_last      (host_rsp_last),
    .host_rsp_error     (host_rsp_error),
    .host_remap_valid   (host_remap_valid),
    .host_remap_ready   (host_remap_ready),
    .host_remap_channel (host_remap_channel),
    .host_remap_line    (host_remap_line),
    .host_remap_spare   (host_remap_spare),
    .host_remap_error   (host_remap_error),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .phy0_tx_cmd_valid  (phy_tx_cmd_valid[0]),
    .phy0_tx_cmd_ready  (phy_tx_cmd_ready[0]),
    .phy0_tx_cmd_write  (phy_tx_cmd_write[0]),
    .phy0_tx_cmd_tag    (phy_tx_cmd_tag[0]),
    .phy0_tx_cmd_addr   (phy_tx_cmd_addr[0]),
    .phy0_tx_valid      (phy_tx_valid[0]),
    .phy0_tx_ready      (phy_tx_ready[0]),
    .phy0_tx_first      (phy_tx_first[0]),
    .phy0_tx_data       (phy_tx_data[0]),
    .phy0_rx_rsp_valid  (phy_rx_rsp_valid[0]),
    .phy0_rx_rsp_ready  (phy_rx_rsp_ready[0]),
    .phy0_rx_rsp_kind   (phy_rx_rsp_kind[0]),
    .phy0_rx_rsp_tag    (phy_rx_rsp_tag[0]),
    .phy0_rx_valid      (phy_rx_valid[0]),
    .phy0_rx_ready      (phy_rx_ready[0]),
    .phy0_rx_first      (phy_rx_first[0]),
    .phy0_rx_data       (phy_rx_data[0]),
    .phy1_tx_cmd_valid  (phy_tx_cmd_valid[1]),
    .phy1_tx_cmd_ready  (phy_tx_cmd_ready[1]),
    .phy1_tx_cmd_write  (phy_tx_cmd_write[1]),
    .phy1_tx_cmd_tag    (phy_tx_cmd_tag[1]),
    .phy1_tx_cmd_addr   (phy_tx_cmd_addr[1]),
    .phy1_tx_valid      (phy_tx_valid[1]),
    .phy1_tx_ready      (phy_tx_ready[1]),
    .phy1_tx_first      (phy_tx_first[1]),
    .phy1_tx_data       (phy_tx_data[1]),
    .phy1_rx_rsp_valid  (phy_rx_rsp_valid[1]),
    .phy1_rx_rsp_ready  (phy_rx_rsp_ready[1]),
    .phy1_rx_rsp_kind   (phy_rx_rsp_kind[1]),
    .phy1_rx_rsp_tag    (phy_rx_rsp_tag[1]),
    .phy1_rx_valid      (phy_rx_valid[1]),
    .phy1_rx_ready      (phy_rx_ready[1]),
    .phy1_rx_first      (phy_rx_first[1]),
    .phy1_rx_data       (phy_rx_data[1]),
    .phy2_tx_cmd_valid  (phy_tx_cmd_valid[2]),
    .phy2_tx_cmd_ready  (phy_tx_cmd_ready[2]),
    .phy2_tx_cmd_write  (phy_tx_cmd_write[2]),
    .phy2_tx_cmd_tag    (phy_tx_cmd_tag[2]),
    .phy2_tx_cmd_addr   (phy_tx_cmd_addr[2]),
    .phy2_tx_valid      (phy_tx_valid[2]),
    .phy2_tx_ready      (phy_tx_ready[2]),
    .phy2_tx_first      (phy_tx_first[2]),
    .phy2_tx_data       (phy_tx_data[2]),
    .phy2_rx_rsp_valid  (phy_rx_rsp_valid[2]),
    .phy2_rx_rsp_ready  (phy_rx_rsp_ready[2]),
    .phy2_rx_rsp_kind   (phy_rx_rsp_kind[2]),
    .phy2_rx_rsp_tag    (phy_rx_rsp_tag[2]),
    .phy2_rx_valid      (phy_rx_valid[2]),
    .phy2_rx_ready      (phy_rx_ready[2]),
    .phy2_rx_first      (phy_rx_first[2]),
    .phy2_rx_data       (phy_rx_data[2]),
    .phy3_tx_cmd_valid  (phy_tx_cmd_valid[3]),
    .phy3_tx_cmd_ready  (phy_tx_cmd_ready[3]),
    .phy3_tx_cmd_write  (phy_tx_cmd_write[3]),
    .phy3_tx_cmd_tag    (phy_tx_cmd_tag[3]),
    .phy3_tx_cmd_addr   (phy_tx_cmd_addr[3]),
    .phy3_tx_valid      (phy_tx_valid[3]),
    .phy3_tx_ready      (phy_tx_ready[3]),
    .phy3_tx_first      (phy_tx_first[3]),
    .phy3_tx_data       (phy_tx_data[3]),
    .phy3_rx_rsp_valid  (phy_rx_rsp_valid[3]),
    .phy3_rx_rsp_ready  (phy_rx_rsp_ready[3]),
    .phy3_rx_rsp_kind   (phy_rx_rsp_kind[3]),
    .phy3_rx_rsp_tag    (phy_rx_rsp_tag[3]),
    .phy3_rx_valid      (phy_rx_valid[3]),
    .phy3_rx_ready      (phy_rx_ready[3]),
    .phy3_rx_first      (phy_rx_first[3]),
    .phy3_rx_data       (phy_rx_data[3])
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  wpq_host_driver host (
    .core_sample    (core_sample),
    .core_rst_n     (core_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_line  (host_req_line),
    .host_req_id    (host_req_id),
    .host_req_data  (host_req_data),
    .host_req_last    (host_req_last),
    .host_remap_valid (host_remap_valid),
    .host_remap_ready (host_remap_ready)
  );

  wpq_response_monitor response (
    .core_sample    (core_sample),
    .core_rst_n     (core_rst_n),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_id    (host_rsp_id),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error)
  );

  wpq_remap_monitor remap (
    .core_sample        (core_sample),
    .core_rst_n         (core_rst_n),
    .host_remap_valid   (host_remap_valid),
    .host_remap_ready   (host_remap_ready),
    .host_remap_channel (host_remap_channel),
    .host_remap_line    (host_remap_line),
    .host_remap_spare   (host_remap_spare),
    .host_remap_error   (host_remap_error),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_last      (host_req_last),
    .host_req_line      (host_req_line)
  );

  wpq_reg_driver registers (
    .cfg_sample (cfg_sample),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  wpq_phy_model phy0 (
    .mclk_sample  (mclk_sample[0]),
    .mclk_rst_n   (mclk_rst_n[0]),
    .channel      (2'd0),
    .tx_cmd_valid (phy_tx_cmd_valid[0]),
    .tx_cmd_ready (phy_tx_cmd_ready[0]),
    .tx_cmd_write (phy_tx_cmd_write[0]),
    .tx_cmd_tag   (phy_tx_cmd_tag[0]),
    .tx_cmd_addr  (phy_tx_cmd_addr[0]),
    .tx_valid     (phy_tx_valid[0]),
    .tx_ready     (phy_tx_ready[0]),
    .tx_first     (phy_tx_first[0]),
    .tx_data      (phy_tx_data[0]),
    .rx_rsp_valid (phy_rx_rsp_valid[0]),
    .rx_rsp_ready (phy_rx_rsp_ready[0]),
    .rx_rsp_kind  (phy_rx_rsp_kind[0]),
    .rx_rsp_tag   (phy_rx_rsp_tag[0]),
    .rx_valid     (phy_rx_valid[0]),
    .rx_ready     (phy_rx_ready[0]),
    .rx_first     (phy_rx_first[0]),
    .rx_data      (phy_rx_data[0])
  );

  wpq_phy_model phy1 (
    .mclk_sample  (mclk_sample[1]),
    .mclk_rst_n   (mclk_rst_n[1]),
    .channel      (2'd1),
    .tx_cmd_valid (phy_tx_cmd_valid[1]),
    .tx_cmd_ready (phy_tx_cmd_ready[1]),
    .tx_cmd_write (phy_tx_cmd_write[1]),
    .tx_cmd_tag   (phy_tx_cmd_tag[1]),
    .tx_cmd_addr  (phy_tx_cmd_addr[1]),
    .tx_valid     (phy_tx_valid[1]),
    .tx_ready     (phy_tx_ready[1]),
    .tx_first     (phy_tx_first[1]),
    .tx_data      (phy_tx_data[1]),
    .rx_rsp_valid (phy_rx_rsp_valid[1]),
    .rx_rsp_ready (phy_rx_rsp_ready[1]),
    .rx_rsp_kind  (phy_rx_rsp_kind[1]),
    .rx_rsp_tag   (phy_rx_rsp_tag[1]),
    .rx_valid     (phy_rx_valid[1]),
    .rx_ready     (phy_rx_ready[1]),
    .rx_first     (phy_rx_first[1]),
    .rx_data      (phy_rx_data[1])
  );

  wpq_phy_model phy2 (
    .mclk_sample  (mclk_sample[2]),
    .mclk_rst_n   (mclk_rst_n[2]),
    .channel      (2'd2),
    .tx_cmd_valid (phy_tx_cmd_valid[2]),
    .tx_cmd_ready (phy_tx_cmd_ready[2]),
    .tx_cmd_write (phy_tx_cmd_write[2]),
    .tx_cmd_tag   (phy_tx_cmd_tag[2]),
    .tx_cmd_addr  (phy_tx_cmd_addr[2]),
    .tx_valid     (phy_tx_valid[2]),
    .tx_ready     (phy_tx_ready[2]),
    .tx_first     (phy_tx_first[2]),
    .tx_data      (phy_tx_data[2]),
    .rx_rsp_valid (phy_rx_rsp_valid[2]),
    .rx_rsp_ready (phy_rx_rsp_ready[2]),
    .rx_rsp_kind  (phy_rx_rsp_kind[2]),
    .rx_rsp_tag   (phy_rx_rsp_tag[2]),
    .rx_valid     (phy_rx_valid[2]),
    .rx_ready     (phy_rx_ready[2]),
    .rx_first     (phy_rx_first[2]),
    .rx_data      (phy_rx_data[2])
  );

  wpq_phy_model phy3 (
    .mclk_sample  (mclk_sample[3]),
    .mclk_rst_n   (mclk_rst_n[3]),
    .channel      (2'd3),
    .tx_cmd_valid (phy_tx_cmd_valid[3]),
    .tx_cmd_ready (phy_tx_cmd_ready[3]),
    .tx_cmd_write (phy_tx_cmd_write[3]),
    .tx_cmd_tag   (phy_tx_cmd_tag[3]),
    .tx_cmd_addr  (phy_tx_cmd_addr[3]),
    .tx_valid     (phy_tx_valid[3]),
    .tx_ready     (phy_tx_ready[3]),
    .tx_first     (phy_tx_first[3]),
    .tx_data      (phy_tx_data[3]),
    .rx_rsp_valid (phy_rx_rsp_valid[3]),
    .rx_rsp_ready (phy_rx_rsp_ready[3]),
    .rx_rsp_kind  (phy_rx_rsp_kind[3]),
    .rx_rsp_tag   (phy_rx_rsp_tag[3]),
    .rx_valid     (phy_rx_valid[3]),
    .rx_ready     (phy_rx_ready[3]),
    .rx_first     (phy_rx_first[3]),
    .rx_data      (phy_rx_data[3])
  );

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  wpq_handshake_check #(.WIDTH(1 + 34 + 8 + 256 + 1), .NAME("host_req")) check_host_req (
    .clock   (core_sample),
    .reset_n (core_rst_n),
    .valid   (host_req_valid),
    .ready   (host_req_ready),
    .payload ({host_req_write, host_req_line, host_req_id, host_req_data, host_req_last})
  );

  wpq_handshake_check #(.WIDTH(8 + 256 + 1 + 1), .NAME("host_rsp")) check_host_rsp (
    .clock   (core_sample),
    .reset_n (core_rst_n),
    .valid   (host_rsp_valid),
    .ready   (host_rsp_ready),
    .payload ({host_rsp_id, host_rsp_data, host_rsp_last, host_rsp_error})
  );

  // the spare field is undefined on an error report
  wpq_handshake_check #(.WIDTH(2 + 32 + 32 + 1), .NAME("host_remap")) check_host_remap (
    .clock   (core_sample),
    .reset_n (core_rst_n),
    .valid   (host_remap_valid),
    .ready   (host_remap_ready),
    .payload ({host_remap_channel, host_remap_line, host_remap_error ? 32'd0 : host_remap_spare, host_remap_error})
  );

  // The PHY lanes move a transfer at every edge with valid high, whatever
  // ready is; the PHY models check their credit rule.

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // No port takes a transfer while the logic behind it is in reset. The
  // first edge after assertion is spared: logic flops reset synchronously.
  int core_reset_edges;
  int cfg_reset_edges;
  int mclk_reset_edges[4];
  bit started;

  initial begin
    core_reset_edges = 0;
    cfg_reset_edges  = 0;
    started          = 0;
    for (int channel = 0; channel < 4; channel++) begin
      mclk_reset_edges[channel] = 0;
    end
  end

  int core_release_edges;
  initial begin
    core_release_edges = -1;
  end

  always @(posedge core_sample) begin
    if (!core_rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges >= 0) begin
      core_release_edges++;
      if (host_req_ready === 1'b1) begin
        core_release_edges = -1;
      end else if (core_release_edges > 32) begin
        scoreboard.fail("host_req", "host_req_ready still low 32 cycles after core reset");
        core_release_edges = -1;
      end
    end
  end

  always @(posedge core_sample) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (started && core_reset_edges > 1) begin
      assert (host_req_ready === 1'b0)
        else $error("host_req_ready high during core reset");
      assert (host_rsp_valid === 1'b0)
        else $error("host_rsp_valid high during core reset");
      assert (host_remap_valid === 1'b0)
        else $error("host_remap_valid high during core reset");
    end
    if (started && core_rst_n) begin
      assert (!$isunknown({host_req_ready, host_rsp_valid, host_remap_valid}))
        else $error("unknown host port control: req_ready %b rsp_valid %b remap_valid %b", host_req_ready, host_rsp_valid, host_remap_valid);
    end
  end

  always @(posedge cfg_sample) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (started && cfg_reset_edges > 1) begin
      assert (reg_ack === 1'b0)
        else $error("reg_ack high during cfg reset");
    end
    if (started && cfg_rst_n) begin
      assert (!$isunknown(reg_ack))
        else $error("reg_ack unknown");
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_mclk_quiet
    always @(posedge mclk_sample[channel]) begin
      mclk_reset_edges[channel] = mclk_rst_n[channel] ? 0 : mclk_reset_edges[channel] + 1;
      if (started && mclk_reset_edges[channel] > 1 && scan_mode === 1'b0) begin
        assert (phy_tx_cmd_valid[channel] === 1'b0 && phy_tx_valid[channel] === 1'b0 && phy_rx_rsp_ready[channel] === 1'b0 && phy_rx_ready[channel] === 1'b0)
          else $error("phy%0d port active during mclk reset: tx_cmd_valid %b tx_valid %b rx_rsp_ready %b rx_ready %b", channel, phy_tx_cmd_valid[channel], phy_tx_valid[channel], phy_rx_rsp_ready[channel], phy_rx_ready[channel]);
      end
      if (started && mclk_rst_n[channel]) begin
        assert (!$isunknown({phy_tx_cmd_valid[channel], phy_tx_valid[channel], phy_rx_rsp_ready[channel], phy_rx_ready[channel]}))
          else $error("phy%0d port control unknown", channel);
      end
    end
  end

  // ==========================================================================
  // Media-side release
  // ==========================================================================

  // phyN_rx_ready and phyN_rx_rsp_ready rise on a fixed mclkN edge after the
  // release (interface, Section 5.7). Edges are counted from the first one
  // that samples mclkN_rst_n high, or after shift mode from the first edge of
  // the restarted clock, and the count is the edge before whose strobe both
  // readies are first seen high.
  localparam int RELEASE_EDGES   = 6;
  localparam int SCAN_EXIT_EDGES = 5;

  typedef enum {RELEASE_IDLE, RELEASE_HELD, RELEASE_COUNT} release_state_t;

  release_state_t release_state[4];
  int             release_edges[4];
  int             release_limit[4];
  bit             release_seen_low[4];
  bit             scan_restart[4];
  bit             release_trace;

  initial begin
    release_trace = $test$plusargs("trace");
    for (int channel = 0; channel < 4; channel++) begin
      release_state[channel] = RELEASE_IDLE;
      release_edges[channel] = 0;
      scan_restart[channel]  = 0;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_mclk_release
    always @(posedge mclk_sample[channel]) begin
      bit ready;
      ready = phy_rx_ready[channel] === 1'b1 && phy_rx_rsp_ready[channel] === 1'b1;
      if (scan_mode !== 1'b0) begin
        release_state[channel] = RELEASE_IDLE;
      end else if (scan_restart[channel]) begin
        scan_restart[channel]     = 0;
        release_state[channel]    = RELEASE_COUNT;
        release_edges[channel]    = 0;
        release_limit[channel]    = SCAN_EXIT_EDGES;
        release_seen_low[channel] = 0;
      end else if (!mclk_rst_n[channel]) begin
        release_state[channel] = RELEASE_HELD;
      end else if (release_state[channel] == RELEASE_HELD) begin
        release_state[channel]    = RELEASE_COUNT;
        release_edges[channel]    = 0;
        release_limit[channel]    = RELEASE_EDGES;
        release_seen_low[channel] = 1;
      end else if (release_state[channel] == RELEASE_COUNT) begin
        release_edges[channel]++;
      end

      if (release_state[channel] == RELEASE_COUNT) begin
        if (release_trace) begin
          $display("%0.3f ns trace phy%0d release edge %0d ready %b", $realtime, channel, release_edges[channel], ready);
        end
        if (!ready) begin
          release_seen_low[channel] = 1;
        end else if (release_seen_low[channel]) begin
          if (release_edges[channel] != release_limit[channel]) begin
            scoreboard.fail($sformatf("phy%0d", channel), $sformatf("media side out of reset at edge %0d of the release, the interface gives %0d", release_edges[channel], release_limit[channel]));
          end
          release_state[channel] = RELEASE_IDLE;
        end
        if (release_state[channel] == RELEASE_COUNT && release_edges[channel] > release_limit[channel]) begin
          scoreboard.fail($sformatf("phy%0d", channel), $sformatf("media side still in reset at edge %0d of the release, the interface gives %0d", release_edges[channel], release_limit[channel]));
          release_state[channel] = RELEASE_IDLE;
        end
      end
    end
  end

  // ==========================================================================
  // Port trace
  // ==========================================================================

  bit   trace;
  logic trace_ready;
  logic trace_reset;
  initial begin
    trace       = $test$plusargs("trace");
    trace_ready = 1'bx;
    trace_reset = 1'bx;
  end

  always @(posedge core_sample) begin
    if (trace && (trace_ready !== host_req_ready || trace_reset !== core_rst_n)) begin
      $display("%0.3f ns trace host_req_ready %b core_rst_n %b", $realtime, host_req_ready, core_rst_n);
    end
    trace_ready = host_req_ready;
    trace_reset = core_rst_n;
  end

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // The core reset falls and rises a little after a core_clk edge, never on
  // one, and its width is rounded to whole core cycles
  task automatic core_reset_pulse(realtime width);
    int cycles;
    cycles = int'(width / core_period);
    if (cycles < 1) begin
      cycles = 1;
    end
    @(posedge core_sample);
    #(SAMPLE_LEAD + 0.137);
    core_rst_n = 1'b0;
    core_reset_active = 1;
    core_resets++;
    core_reset_assert_time = $realtime;
    scoreboard.model.core_reset();
    scratch_value = '0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_reset_release_time = $realtime;
  endtask

  task automatic mclk_reset_pulse(int channel, realtime width);
    #(0.137);
    mclk_rst_n[channel] = 1'b0;
    mclk_resets[channel]++;
    scoreboard.model.mclk_reset(channel);
    #(width);
    mclk_release(channel);
  endtask

  // A release that would fall between a strobe and its edge waits 250 ps, so
  // that the bench and the design see it at the same edge
  task automatic mclk_release(int channel);
    realtime since_edge;
    since_edge = $realtime - (0.05 + mclk_phase[channel] + mclk_period / 2.0);
    since_edge = since_edge - mclk_period * $floor(since_edge / mclk_period);
    if (since_edge > mclk_period - SAMPLE_LEAD - 0.02 || since_edge < 0.02) begin
      #(0.25);
    end
    mclk_rst_n[channel] = 1'b1;
  endtask

  // The release comes just after a cfg_clk edge, so a request raised with it
  // is sampled at the first edge after the reset
  task automatic cfg_reset_pulse(realtime width);
    cfg_rst_n = 1'b0;
    #(width);
    @(posedge cfg_sample);
    #(DRIVE_SKEW);
    cfg_rst_n = 1'b1;
  endtask

  // Power-on: every domain in reset, released one by one
  task automatic power_on();
    core_resets             = 0;
    core_reset_active       = 0;
    core_reset_assert_time  = 0;
    core_reset_release_time = 0;
    for (int channel = 0; channel < 4; channel++) begin
      mclk_resets[channel] = 0;
    end
    #(43.1);
    started = 1;
    mclk_rst_n[2] = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    #(2.9);
    mclk_rst_n[0] = 1'b1;
    #(4.4);
    cfg_rst_n = 1'b1;
    #(1.7);
    mclk_rst_n[3] = 1'b1;
    #(2.2);
    mclk_rst_n[1] = 1'b1;
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int unsigned data_serial;
  int          channel_count;
  int unsigned fresh_cursor;
  int          match_entries;
  int          remap_entries;
  int          read_trackers;
  int          response_credits;

  // serials of the slot reuse case, apart from the running data serial and
  // with bit 9 clear
  localparam int unsigned SLOT_SERIAL_BASE = 32'h0010_0000;

  // spare region of each channel, far above every line the tests use
  localparam logic [31:0] SPARE_BASE  = 32'h4000_0000;
  localparam logic [31:0] SPARE_COUNT = 32'd64;

  function automatic host_line_t line_of(int channel, logic [31:0] address);
    return {address, channel[1:0]};
  endfunction

  function automatic line_data_t next_data();
    line_data_t data;
    data = write_pattern(data_serial);
    data_serial++;
    return data;
  endfunction

  task automatic write_line(int channel, logic [31:0] address, int gap = 0, bit after_remap = 0);
    host.write_line(line_of(channel, address), next_data(), gap, after_remap);
  endtask

  task automatic read_line(int channel, logic [31:0] address, int gap = 0, bit after_remap = 0);
    host.read_line(line_of(channel, address), gap, after_remap);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_sample);
  endtask

  task automatic wait_host_idle(realtime limit = 20000.0);
    realtime start;
    start = $realtime;
    while (!host.idle()) begin
      @(posedge core_sample);
      if ($realtime - start > limit) begin
        scoreboard.fail("host_req", $sformatf("request not accepted after %0.0f ns, %0d queued, host_req_ready %b", limit, host.queue.size(), host_req_ready));
        host.flush();
        return;
      end
    end
  endtask

  function automatic bit phys_busy();
    return phy0.busy() + phy1.busy() + phy2.busy() + phy3.busy() > 0;
  endfunction

  // Waits until every request is answered and every write has completed.
  // One process does the waiting, so each caller holds only a handshake.
  realtime drain_limit;
  bit      drain_request;
  bit      drain_done;

  task automatic wait_drained(realtime limit);
    drain_limit   = limit;
    drain_done    = 0;
    drain_request = 1;
    wait (drain_done);
    core_cycles(40);
  endtask

  initial begin
    realtime start;
    drain_request = 0;
    drain_done    = 0;
    drain_limit   = 0;
    forever begin
      wait (drain_request);
      drain_request = 0;
      start = $realtime;
      while (!host.idle()) begin
        @(posedge core_sample);
        if ($realtime - start > drain_limit) begin
          scoreboard.fail("host_req", $sformatf("request not accepted after %0.0f ns, %0d queued, host_req_ready %b", drain_limit, host.queue.size(), host_req_ready));
          host.flush();
          break;
        end
      end
      forever begin
        @(posedge core_sample);
        if (scoreboard.model.outstanding_reads() == 0 && !phys_busy() && pending_writes() == 0 && scoreboard.model.due_report_count() == 0) begin
          break;
        end
        if ($realtime - start > drain_limit) begin
          scoreboard.fail("drain", $sformatf("not drained after %0.0f ns: %0d reads outstanding, %0d writes pending, phy busy %0d", drain_limit, scoreboard.model.outstanding_reads(), pending_writes(), phys_busy()));
          break;
        end
      end
      drain_done = 1;
    end
  end

  function automatic int pending_writes();
    int count;
    count = 0;
    foreach (scoreboard.model.writes[serial]) begin
      if (scoreboard.model.writes[serial].state == WRITE_QUEUED && scoreboard.model.writes[serial].epoch == scoreboard.model.epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  function automatic logic [11:0] channel_register(int channel, logic [5:0] offset);
    return 12'h100 + 12'h40 * channel + offset;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    registers.write_register(address, data);
    if (address == 12'h008) begin
      scratch_value = data;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    registers.read_register(address, data);
  endtask

  // Compares a register with the model where the model knows its value
  task automatic check_register(logic [11:0] address, string name);
    logic [31:0] observed;
    logic [31:0] expected;
    read_register(address, observed);
    expected = scoreboard.model.register_value(address, scratch_value);
    if (!$isunknown(expected) && observed !== expected) begin
      scoreboard.fail("reg", $sformatf("%s (%h): expected %h, observed %h", name, address, expected, observed));
    end
  endtask

  // The model takes the new region before SPARE_NEXT is written, because the
  // allocator may hand out a spare before the write is acknowledged
  task automatic load_spares(int channel, logic [31:0] next, logic [31:0] limit);
    write_register(channel_register(channel, 6'h04), limit);
    scoreboard.check("spares", scoreboard.model.spare_load(channel, next, limit));
    write_register(channel_register(channel, 6'h00), next);
    phy_config[channel].spare_low  = next;
    phy_config[channel].spare_high = limit;
  endtask

  // Identity, sizes and spare regions after reset
  task automatic configure();
    logic [31:0] value;
    check_register(12'h000, "ID");
    read_register(12'h004, value);
    match_entries    = value[7:0];
    remap_entries    = value[15:8];
    read_trackers    = value[23:16];
    response_credits = value[31:24];
    match_entries_limit            = match_entries;
    scoreboard.model.match_entries = match_entries;
    if ($isunknown(value) || match_entries < 32 || match_entries > 160 || remap_entries != 16 || read_trackers != 16 || response_credits != 8) begin
      scoreboard.fail("reg", $sformatf("PARAMS %h: match entries %0d, remap entries %0d, read trackers %0d, response credits %0d", value, match_entries, remap_entries, read_trackers, response_credits));
    end
    for (int channel = 0; channel < 4; channel++) begin
      load_spares(channel, SPARE_BASE + channel * 32'h0100_0000, SPARE_BASE + channel * 32'h0100_0000 + SPARE_COUNT);
    end
  endtask

  // Counters and status after a clean drain. The loops run over variables
  // so that the simulator keeps one copy of the register access.
  task automatic check_counters();
    logic [31:0] value;
    logic [11:0] address;
    int          channel;
    int          index;
    logic [5:0]  offsets[7];
    string       names[7];
    offsets = '{6'h00, 6'h04, 6'h0C, 6'h10, 6'h14, 6'h18, 6'h1C};
    names   = '{"SPARE_NEXT", "SPARE_LIMIT", "WRITES_DONE", "WRITE_FAILS", "ECC_CORRECTED", "ECC_UNCORRECTABLE", "REMAPS"};
    check_register(12'h010, "WRITES_ACCEPTED");
    check_register(12'h014, "READS_ACCEPTED");
    channel = 0;
    while (channel < channel_count) begin
      index = 0;
      while (index < 7) begin
        address = channel_register(channel, offsets[index]);
        check_register(address, $sformatf("%s%0d", names[index], channel));
        index++;
      end
      read_register(channel_register(channel, 6'h08), value);
      if (value[15:8] !== 8'd0 || value[0] !== 1'b1 || value[1] !== scoreboard.model.spares_exhausted(channel)) begin
        scoreboard.fail("reg", $sformatf("CHANNEL_STATUS%0d %h after drain: queue level %0d, loaded %b, exhausted %b (expected 0, 1, %b)", channel, value, value[15:8], value[0], value[1], scoreboard.model.spares_exhausted(channel)));
      end
      channel++;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ------------------------------------------------------------------------
  // workload: write, write, read at full rate over every channel
  // ------------------------------------------------------------------------

  // Each write carries a read in its third cycle. Reads take a line just
  // written (hit), a line written long ago (drained, miss) or a line never
  // written (miss).
  task automatic test_workload();
    int          writes;
    int          channel;
    logic [31:0] address;
    host_line_t  recent[$];
    host_line_t  target;
    int          choice;
    real         cycles_per_line;
    logic [31:0] reads_value;
    logic [31:0] hits_value;

    writes = 1100;
    for (int index = 0; index < 4; index++) begin
      phy_config[index].read_latency_min  = 8;
      phy_config[index].read_latency_max  = 40;
      phy_config[index].write_latency_min = 4;
      phy_config[index].write_latency_max = 16;
    end

    for (int index = 0; index < writes; index++) begin
      channel = $urandom_range(3);
      address = $urandom_range(2047);
      if (recent.size() > 8 && $urandom_range(9) < 2) begin
        target  = recent[$urandom_range(recent.size() - 1)];
        channel = target[1:0];
        address = target[33:2];
      end
      host.write_line(line_of(channel, address), next_data());
      recent.push_back(line_of(channel, address));
      if (recent.size() > 400) begin
        void'(recent.pop_front());
      end

      choice = $urandom_range(9);
      if (choice < 4) begin
        target = recent[recent.size() - 1 - $urandom_range(recent.size() > 3 ? 3 : recent.size() - 1)];
      end else if (choice < 7 && recent.size() > 300) begin
        target = recent[$urandom_range(99)];
      end else begin
        target = line_of($urandom_range(3), 32'h0010_0000 + $urandom_range(4095));
      end
      host.read_line(target);
    end

    wait_host_idle();
    cycles_per_line = real'(host.last_write_cycle - host.first_write_cycle) / real'(host.writes_accepted - 1);
    $display("FIGURE write_cycles_per_line %0.3f", cycles_per_line);
    if (cycles_per_line > 3.0005) begin
      scoreboard.fail("workload", $sformatf("write_cycles_per_line %0.3f above the target of 3.0", cycles_per_line));
    end

    wait_drained(20000.0);
    check_counters();
    read_register(12'h014, reads_value);
    read_register(12'h018, hits_value);
    scoreboard.note($sformatf("%0d reads, %0d hits", reads_value, hits_value));
    if (hits_value == 0 || hits_value >= reads_value) begin
      scoreboard.fail("workload", $sformatf("READ_HITS %0d of %0d reads: the workload needs hits and misses", hits_value, reads_value));
    end
  endtask

  // ------------------------------------------------------------------------
  // drain: one channel full, line rate at its PHY
  // ------------------------------------------------------------------------

  task automatic test_drain();
    int      lines;
    int      first;
    int      last;
    real     cycles_per_line;

    lines = 96;
    phy_config[0].write_latency_min = 2;
    phy_config[0].write_latency_max = 6;
    phy0.line_times.delete();
    for (int index = 0; index < lines; index++) begin
      write_line(0, 32'h0000_2000 + index);
    end
    wait_drained(20000.0);

    // the first lines leave before the queue has filled
    first = 8;
    last  = phy0.line_times.size() - 1;
    if (last - first < 32) begin
      scoreboard.fail("drain", $sformatf("only %0d lines seen at PHY 0", phy0.line_times.size()));
    end else begin
      cycles_per_line = (phy0.line_times[last] - phy0.line_times[first]) / (last - first) / (2.0 * mclk_period);
      $display("FIGURE drain_cycles_per_line %0.3f", cycles_per_line);
      if (cycles_per_line > 4.0005) begin
        scoreboard.fail("drain", $sformatf("drain_cycles_per_line %0.3f above the target of 4.0", cycles_per_line));
      end
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // hit_latency: an uncontended read that hits
  // ------------------------------------------------------------------------

  // One line per channel is held at its PHY by a long write latency, and
  // each is read twice with the pipeline otherwise idle. The interface gives
  // exactly 10 cycles; the figure is the longest seen.
  task automatic test_hit_latency();
    int          latency;
    int          longest;
    int          id;
    logic [31:0] hits_before;
    logic [31:0] hits_after;

    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].write_latency_min = 600;
      phy_config[channel].write_latency_max = 600;
    end
    read_register(12'h018, hits_before);
    for (int channel = 0; channel < 4; channel++) begin
      write_line(channel, 32'h0000_0345);
    end
    wait_host_idle();
    core_cycles(30);

    longest = 0;
    for (int index = 0; index < 8; index++) begin
      read_line(index % 4, 32'h0000_0345);
      wait_host_idle();
      id = host.last_read_id;
      while (scoreboard.model.reads.exists(id)) begin
        @(posedge core_sample);
      end
      latency = int'(response.last_first_beat_cycle - 1 - host.last_read_cycle);
      if (latency != 10) begin
        scoreboard.fail("hit_latency", $sformatf("read of channel %0d: first beat %0d cycles after acceptance, the interface gives 10", index % 4, latency));
      end
      if (latency > longest) begin
        longest = latency;
      end
      core_cycles(20);
    end
    $display("FIGURE hit_latency_cycles %0d", longest);
    if (longest > 11) begin
      scoreboard.fail("hit_latency", $sformatf("hit_latency_cycles %0d above the limit of 11", longest));
    end

    read_register(12'h018, hits_after);
    if (hits_after !== hits_before + 8) begin
      scoreboard.fail("hit_latency", $sformatf("READ_HITS went from %0d to %0d over eight hits", hits_before, hits_after));
    end
    set_latencies(6, 30, 2, 12);
    wait_drained(20000.0);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Waits used by the directed tests
  // ------------------------------------------------------------------------

  task automatic wait_remap_valid(realtime limit);
    realtime start;
    start = $realtime;
    while (host_remap_valid !== 1'b1) begin
      @(posedge core_sample);
      if ($realtime - start > limit) begin
        scoreboard.fail("remap", $sformatf("no remap report within %0.0f ns", limit));
        return;
      end
    end
  endtask

  task automatic wait_reads_answered(realtime limit);
    realtime start;
    start = $realtime;
    wait_host_idle();
    while (scoreboard.model.outstanding_reads() > 0) begin
      @(posedge core_sample);
      if ($realtime - start > limit) begin
        scoreboard.fail("host_rsp", $sformatf("%0d reads unanswered after %0.0f ns", scoreboard.model.outstanding_reads(), limit));
        return;
      end
    end
  endtask

  function automatic int phy_outstanding(int channel, bit write);
    case (channel)
      0:       return phy0.outstanding(write);
      1:       return phy1.outstanding(write);
      2:       return phy2.outstanding(write);
      default: return phy3.outstanding(write);
    endcase
  endfunction

  task automatic wait_phy_outstanding(int channel, int reads, int writes, realtime limit);
    realtime start;
    start = $realtime;
    while (phy_outstanding(channel, 0) < reads || phy_outstanding(channel, 1) < writes) begin
      @(posedge core_sample);
      if ($realtime - start > limit) begin
        scoreboard.note($sformatf("PHY %0d holds %0d reads and %0d writes, wanted %0d and %0d", channel, phy_outstanding(channel, 0), phy_outstanding(channel, 1), reads, writes));
        return;
      end
    end
  endtask

  // Where the host now addresses a line that it first wrote at address
  function automatic logic [31:0] host_address_of(int channel, logic [31:0] address);
    return scoreboard.model.lines[scoreboard.model.logical_line(channel, address)].host_address;
  endfunction

  // A line that was never written holds known media data
  function automatic logic [31:0] fresh_address();
    fresh_cursor++;
    return 32'h0020_0000 + fresh_cursor;
  endfunction

  task automatic set_latencies(int read_min, int read_max, int write_min, int write_max);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].read_latency_min  = read_min;
      phy_config[channel].read_latency_max  = read_max;
      phy_config[channel].write_latency_min = write_min;
      phy_config[channel].write_latency_max = write_max;
    end
  endtask

  task automatic set_phy_ready(int command_percent, int data_percent);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].command_ready_percent = command_percent;
      phy_config[channel].data_ready_percent    = data_percent;
    end
  endtask

  // Random reads and writes over a few lines per channel, so that requests
  // meet on one line often
  task automatic random_traffic(int count, int lines, int read_percent, logic [31:0] base);
    int          channel;
    logic [31:0] address;
    for (int index = 0; index < count; index++) begin
      channel = $urandom_range(3);
      address = base + $urandom_range(lines - 1);
      if ($urandom_range(99) < read_percent) begin
        read_line(channel, address, $urandom_range(3) == 0 ? $urandom_range(4) : 0);
      end else begin
        write_line(channel, address, $urandom_range(3) == 0 ? $urandom_range(4) : 0);
      end
    end
  endtask

  // Spares after a core reset: past every spare the host has seen, with a
  // margin for spares taken by reissues that the reset cut off
  task automatic reload_spares();
    logic [31:0] next;
    for (int channel = 0; channel < 4; channel++) begin
      next = scoreboard.model.host_next(channel) + 4;
      load_spares(channel, next, scoreboard.model.host_limit(channel));
    end
  endtask

  // ------------------------------------------------------------------------
  // read_write_order: bypass (OP-2), missed read ahead of a later write (OP-3), mix
  // ------------------------------------------------------------------------

  task automatic test_read_write_order();
    logic [31:0] address;
    logic [31:0] line_a;

    // W1, W2, R of one line at every spacing up to seven cycles
    for (int gap = 0; gap < 8; gap++) begin
      for (int channel = 0; channel < 4; channel++) begin
        address = 32'h0000_3000 + gap * 4 + channel;
        write_line(channel, address);
        write_line(channel, address, gap);
        read_line(channel, address, gap);
      end
    end
    wait_drained(20000.0);

    // P1: W1, W2, W3 back to back, then R
    for (int gap = 0; gap < 4; gap++) begin
      for (int channel = 0; channel < 4; channel++) begin
        address = 32'h0000_3080 + gap * 4 + channel;
        write_line(channel, address);
        write_line(channel, address);
        write_line(channel, address, gap);
        read_line(channel, address, gap);
      end
    end
    wait_drained(20000.0);

    // W1 queued well before W2, R
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 1;
    end
    for (int channel = 0; channel < 4; channel++) begin
      write_line(channel, 32'h0000_3100);
    end
    core_cycles(30);
    for (int channel = 0; channel < 4; channel++) begin
      write_line(channel, 32'h0000_3100);
      read_line(channel, 32'h0000_3100);
    end
    wait_reads_answered(5000.0);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 0;
    end
    wait_drained(20000.0);

    // OP-3: A at the media, every PHY blocked so that each tx FIFO fills
    // past its 16 lines, then R(L) misses and W(L,B) follows. R must return A.
    line_a = 32'h0000_3200;
    for (int channel = 0; channel < 4; channel++) begin
      write_line(channel, line_a);
    end
    wait_drained(20000.0);
    set_phy_ready(0, 0);
    for (int index = 0; index < 24; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        write_line(channel, 32'h0000_3300 + index);
      end
    end
    wait_host_idle();
    core_cycles(200);
    for (int channel = 0; channel < 4; channel++) begin
      read_line(channel, line_a);
      write_line(channel, line_a);
      read_line(channel, line_a);
    end
    wait_host_idle();
    core_cycles(200);
    set_phy_ready(100, 100);
    wait_drained(20000.0);

    // M1: a missed read still at the PHY when a younger write of its line
    // could be issued. The PHY performs commands in any order.
    phy_config[2].read_latency_min  = 200;
    phy_config[2].read_latency_max  = 200;
    phy_config[2].write_latency_min = 2;
    phy_config[2].write_latency_max = 2;
    for (int index = 0; index < 4; index++) begin
      address = fresh_address();
      read_line(2, address);
      write_line(2, address, index);
      read_line(2, address);
    end
    wait_drained(20000.0);
    set_latencies(6, 30, 2, 12);

    // case 1 (P2): requests of a line in the pipeline while its failed write
    // is re-keyed, with the re-key edge falling at other offsets each time
    for (int round = 0; round < 3; round++) begin
      retry_rekey_in_flight(32'h0000_9400 + round * 32'h10);
    end

    // P5, P6: an entry completes while a read of it is between compare and
    // select, and its slot is taken again at once
    slot_reuse_at_select();

    // mixed traffic with backpressure everywhere
    set_latencies(4, 200, 2, 60);
    set_phy_ready(70, 80);
    response.ready_percent = 70;
    random_traffic(800, 6, 45, 32'h0000_3400);
    wait_drained(20000.0);
    response.ready_percent = 100;
    set_phy_ready(100, 100);
    set_latencies(6, 30, 2, 12);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // response_backpressure: back-to-back hits (OP-1)
  // ------------------------------------------------------------------------

  task automatic test_response_backpressure();
    logic [31:0] miss_address;
    logic [31:0] hits_before;
    logic [31:0] hits_after;

    // 32 lines queued, kept there by a long write latency
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].write_latency_min = 3000;
      phy_config[channel].write_latency_max = 3000;
      phy_config[channel].read_latency_min  = 20;
      phy_config[channel].read_latency_max  = 20;
    end
    for (int index = 0; index < 32; index++) begin
      write_line(index % 4, 32'h0000_8000 + index / 4);
    end
    wait_host_idle();
    core_cycles(40);
    check_queue_levels(8);
    read_register(12'h018, hits_before);

    // 32 back-to-back hits, host_rsp_ready high
    host.accepted_read_ids.delete();
    response.response_ids.delete();
    for (int index = 0; index < 32; index++) begin
      read_line(index % 4, 32'h0000_8000 + index / 4);
    end
    wait_reads_answered(5000.0);
    check_hit_order("hits with host_rsp_ready high");

    // the same with host_rsp_ready low for 40 cycles
    response.hold_low = 1;
    for (int index = 0; index < 32; index++) begin
      read_line((index + 1) % 4, 32'h0000_8000 + index / 4);
    end
    core_cycles(40);
    response.hold_low = 0;
    wait_reads_answered(5000.0);
    check_hit_order("hits with host_rsp_ready low for 40 cycles");
    read_register(12'h018, hits_after);
    if (hits_after !== hits_before + 64) begin
      scoreboard.fail("reg", $sformatf("READ_HITS went from %0d to %0d over 64 hits", hits_before, hits_after));
    end

    // a hit that lands on a media read's second beat: the gap is swept
    for (int gap = 0; gap < 48; gap++) begin
      miss_address = fresh_address();
      read_line(gap % 4, miss_address);
      read_line((gap + 1) % 4, 32'h0000_8000 + gap % 8, gap);
      read_line((gap + 2) % 4, 32'h0000_8000 + (gap + 3) % 8, 1);
      wait_reads_answered(5000.0);
    end

    // host_rsp_ready low for 2,000 cycles while 48 misses return, so media
    // lines back up through the top's skid buffers into the channels
    response.hold_low = 1;
    for (int index = 0; index < 48; index++) begin
      read_line(index % 4, fresh_address());
    end
    core_cycles(2000);
    response.hold_low = 0;
    wait_reads_answered(10000.0);

    // random ready while hits and misses mix
    response.ready_percent = 40;
    for (int index = 0; index < 64; index++) begin
      if (index % 3 == 0) begin
        read_line(index % 4, fresh_address());
      end else begin
        read_line(index % 4, 32'h0000_8000 + index % 8);
      end
    end
    wait_reads_answered(10000.0);
    response.ready_percent = 100;

    set_latencies(6, 30, 2, 12);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].write_latency_min = 2;
    end
    wait_drained(20000.0);
    check_counters();
  endtask

  // Every write credit is back: each channel takes MATCH_ENTRIES writes while
  // their answers wait at the PHYs, and its queue level reaches that count.
  // A credit lost across a reset shows as a port that stops early.
  task automatic check_full_credits(logic [31:0] base);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 1;
      phy_config[channel].hold_reads     = 0;
    end
    for (int index = 0; index < match_entries; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        write_line(channel, base + index);
      end
    end
    wait_host_idle(5000.0);
    core_cycles(20);
    check_queue_levels(match_entries);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 0;
      phy_config[channel].hold_reads     = 1;
    end
    wait_drained(20000.0);
  endtask

  // Queued writes of every channel as CHANNEL_STATUS gives them
  task automatic check_queue_levels(int expected);
    logic [31:0] value;
    int          channel;
    channel = 0;
    while (channel < channel_count) begin
      read_register(channel_register(channel, 6'h08), value);
      if (value[15:8] !== expected[7:0]) begin
        scoreboard.fail("reg", $sformatf("CHANNEL_STATUS%0d %h: queue level %0d, expected %0d", channel, value, value[15:8], expected));
      end
      channel++;
    end
  endtask

  // Hits leave in acceptance order
  task automatic check_hit_order(string what);
    if (host.accepted_read_ids.size() != response.response_ids.size()) begin
      scoreboard.fail("host_rsp", $sformatf("%s: %0d reads accepted, %0d answered", what, host.accepted_read_ids.size(), response.response_ids.size()));
    end else begin
      foreach (host.accepted_read_ids[index]) begin
        if (host.accepted_read_ids[index] != response.response_ids[index]) begin
          scoreboard.fail("host_rsp", $sformatf("%s: response %0d carries id %0d, the read accepted %0d-th had id %0d", what, index, response.response_ids[index], index, host.accepted_read_ids[index]));
          break;
        end
      end
    end
    host.accepted_read_ids.delete();
    response.response_ids.delete();
  endtask

  // ------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic (LE-1, cases 4 and 5)
  // ------------------------------------------------------------------------

  task automatic core_reset_round(realtime width, bit mid_line);
    logic [31:0] known;
    logic [31:0] cut;
    realtime     start;

    // a line whose data is on the media before the reset
    known = fresh_address();
    write_line(0, known);
    wait_drained(20000.0);

    // 16 reads and 16 writes outstanding at PHY 0, traffic elsewhere
    set_latencies(180, 200, 260, 280);
    cut = fresh_address();
    for (int index = 0; index < 16; index++) begin
      read_line(0, fresh_address());
      write_line(0, 32'h0000_6000 + index);
    end
    write_line(0, cut);
    random_traffic(60, 8, 40, 32'h0000_6100);
    wait_phy_outstanding(0, 16, 16, 3000.0);

    // cut a line on phyN_tx_ when asked
    if (mid_line) begin
      phy_config[0].data_ready_percent = 50;
      random_traffic(40, 8, 0, 32'h0000_6200);
      start = $realtime;
      while (phy_tx_valid[0] !== 1'b1 && $realtime - start < 3000.0) begin
        @(posedge mclk_sample[0]);
      end
      #(0.3);
    end

    // an access in the first cycle after the reset ends: the requests are
    // queued while the reset is held, so the first is presented at once
    host.flush();
    fork
      core_reset_pulse(width);
      begin
        wait (core_rst_n === 1'b0);
        read_line(0, known);
        read_line(0, cut);
        write_line(0, known);
        read_line(0, known);
      end
    join
    random_traffic(60, 8, 40, 32'h0000_6300);
    phy_config[0].data_ready_percent = 100;
    reload_spares();
    set_latencies(6, 30, 2, 12);
    wait_drained(20000.0);
  endtask

  // Writes that complete while a partition still hands out its credits after
  // a core reset: nothing is outstanding at the PHYs, so the writes go at once
  task automatic core_reset_early_completions();
    set_latencies(2, 4, 2, 2);
    for (int delay = 0; delay < 40; delay += 8) begin
      wait_drained(20000.0);
      core_reset_pulse(5.3);
      core_cycles(delay);
      for (int index = 0; index < 8; index++) begin
        write_line(index % 4, 32'h0000_6A00 + delay * 8 + index);
      end
      reload_spares();
    end
    wait_drained(20000.0);
    set_latencies(6, 30, 2, 12);
  endtask

  task automatic test_core_reset();
    core_reset_round(20.0, 0);
    core_reset_round(3.1, 1);
    remap_after_core_reset();
    check_counters();
    core_reset_round(95.3, 1);
    check_counters();
    core_reset_early_completions();
    check_full_credits(32'h0000_6800);
  endtask

  // ------------------------------------------------------------------------
  // mclk_reset: each mclk reset alone in mid-traffic (LE-1, LE-3, case 6)
  // ------------------------------------------------------------------------

  // Each round writes lines of its own, so that a line remapped in one round
  // is not addressed again. With failures on, some writes fail at their first
  // media write and some at their second, which is the one after the reset.
  task automatic mclk_reset_round(int channel, realtime width, bit overlap_core, bit failures, logic [31:0] base);
    logic [31:0] known;

    known = fresh_address();
    write_line(channel, known);
    wait_drained(20000.0);

    // 16 reads and 16 writes outstanding at the PHY, both FIFOs backed up
    set_latencies(180, 200, 260, 280);
    for (int index = 0; index < 16; index++) begin
      if (failures && index % 4 == 0) begin
        phy_config[channel].fail_once[base + index] = 1;
      end
      if (failures && index % 4 == 2) begin
        phy_config[channel].fail_write_number[base + index] = 2;
      end
      read_line(channel, fresh_address());
      write_line(channel, base + index);
    end
    random_traffic(60, 8, 40, 32'h0000_7100);
    wait_phy_outstanding(channel, 16, 16, 3000.0);
    phy_config[channel].data_ready_percent = 30;
    response.ready_percent = 20;
    core_cycles(50);

    host.flush();
    if (overlap_core) begin
      fork
        mclk_reset_pulse(channel, width);
        begin
          #(width / 3.0);
          core_reset_pulse(width);
        end
      join
    end else begin
      fork
        mclk_reset_pulse(channel, width);
        begin
          // an access while the channel is in reset
          core_cycles(3);
          read_line(channel, known);
        end
      join
    end

    // an access in the first cycle after the reset ends
    read_line(channel, known);
    write_line(channel, known);
    read_line(channel, known);
    random_traffic(40, 8, 40, 32'h0000_7200);
    phy_config[channel].data_ready_percent = 100;
    response.ready_percent = 100;
    if (overlap_core) begin
      reload_spares();
    end
    set_latencies(6, 30, 2, 12);
    wait_drained(20000.0);
  endtask

  // Case 6: writes wait at the PHY while the rx FIFO is empty with its
  // pointers away from zero. No completion may appear out of the reset.
  task automatic mclk_reset_rx_empty(int channel);
    set_latencies(6, 30, 400, 400);
    for (int index = 0; index < 8; index++) begin
      write_line(channel, 32'h0000_7300 + index);
    end
    wait_phy_outstanding(channel, 0, 8, 3000.0);
    core_cycles(20);
    mclk_reset_pulse(channel, 17.3 + channel * 0.05);
    read_line(channel, 32'h0000_7300);
    set_latencies(6, 30, 2, 12);
    wait_drained(20000.0);
  endtask

  // Shift-mode clocking (scan_mode = 1, scan_en = 0): every clock root takes
  // scan_clk and every reset synchronizer is held inactive. A release with
  // no traffic after it first brings every rx pointer to zero. Each channel
  // is then held in mclk reset, and its media side must leave reset at the
  // first scan_clk edge and not before. The resets are released one scan_clk
  // edge before scan_mode falls, which leaves the mclk synchronizers half
  // released, and each media side must then leave reset on its own count.
  // The media clocks are held low while scan_mode moves.
  task automatic scan_mode_round();
    wait_drained(20000.0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < 4; channel++) begin
        mclk_rst_n[channel] = 1'b0;
        mclk_resets[channel]++;
        scoreboard.model.mclk_reset(channel);
      end
      #(20.0);
      if (pass == 0) begin
        for (int channel = 0; channel < 4; channel++) begin
          mclk_release(channel);
        end
        #(20.0);
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      @(negedge mclk_free[channel]);
      mclk_run[channel] = 1'b0;
    end

    // enter between two scan_clk edges
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1'b1;
    #(3.0);
    for (int channel = 0; channel < 4; channel++) begin
      if (phy_rx_ready[channel] !== 1'b0 || phy_rx_rsp_ready[channel] !== 1'b0) begin
        scoreboard.fail($sformatf("phy%0d", channel), "media side out of reset in shift mode before a scan_clk edge");
      end
    end
    @(posedge scan_clk);
    #(1.0);
    for (int channel = 0; channel < 4; channel++) begin
      if (phy_rx_ready[channel] !== 1'b1 || phy_rx_rsp_ready[channel] !== 1'b1) begin
        scoreboard.fail($sformatf("phy%0d", channel), "media side not out of reset at the first scan_clk edge of shift mode");
      end
      mclk_rst_n[channel] = 1'b1;
    end

    // leave after one more scan_clk edge, then restart each media clock
    @(posedge scan_clk);
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      @(negedge mclk_free[channel]);
      mclk_run[channel]     = 1'b1;
      scan_restart[channel] = 1;
    end
    core_cycles(40);

    for (int channel = 0; channel < 4; channel++) begin
      read_line(channel, 32'h0000_7F00);
      write_line(channel, 32'h0000_7F00);
      read_line(channel, 32'h0000_7F00);
    end
    wait_drained(20000.0);
  endtask

  // The release phase moves by 50 ps from round to round
  task automatic test_mclk_reset();
    for (int round = 0; round < 8; round++) begin
      mclk_reset_round(round % 4, 23.0 + 0.05 * round, 0, round >= 4, 32'h0000_7000 + round * 32'h20);
    end
    for (int channel = 0; channel < 4; channel++) begin
      mclk_reset_rx_empty(channel);
    end
    check_counters();
    mclk_reset_round(2, 41.7, 1, 0, 32'h0000_7400);
    check_counters();
    scan_mode_round();
    check_counters();
    check_full_credits(32'h0000_7800);
  endtask

  // ------------------------------------------------------------------------
  // register_port: the register map and a cfg reset alone
  // ------------------------------------------------------------------------

  task automatic cfg_reset_during(int phase);
    logic [31:0] value;
    fork
      registers.read_register(12'h000, value);
      begin
        case (phase)
          0: wait (reg_req === 1'b1 && reg_ack === 1'b0);
          1: wait (reg_ack === 1'b1);
          default: begin
            wait (reg_ack === 1'b1);
            wait (reg_req === 1'b0);
          end
        endcase
        #(1.7);
        fork
          cfg_reset_pulse(25.0);

          // an access in the first cycle after the reset ends, queued while
          // the reset is held
          begin
            #(5.0);
            check_register(12'h000, "ID after cfg reset");
          end
        join
      end
    join
    check_register(12'h008, "SCRATCH after cfg reset");
  endtask

  task automatic test_register_port();
    logic [31:0] value;

    // register map
    write_register(12'h008, 32'hA5C3_0F96);
    check_register(12'h008, "SCRATCH");
    write_register(12'h008, 32'h5A3C_F069);
    check_register(12'h008, "SCRATCH");
    write_register(12'h000, 32'hFFFF_FFFF);
    check_register(12'h000, "ID after a write");
    for (int index = 0; index < 4; index++) begin
      read_register(12'h00C + 12'h4 * index * 12'h40, value);
    end
    write_register(12'h020, 32'h1234_5678);
    read_register(12'h020, value);
    if (value !== 32'h0) begin
      scoreboard.fail("reg", $sformatf("unmapped 020 reads %h after a write", value));
    end
    read_register(12'h3FC, value);
    if (value !== 32'h0) begin
      scoreboard.fail("reg", $sformatf("unmapped 3FC reads %h", value));
    end
    check_register(12'h104, "SPARE_LIMIT0");
    check_read_only();

    // resets at each phase of the handshake, with host traffic running
    for (int phase = 0; phase < 3; phase++) begin
      random_traffic(150, 8, 40, 32'h0000_5000);
      cfg_reset_during(phase);
    end
    wait_drained(20000.0);
    check_counters();

    // a write and a read pending while the core domain is in reset are
    // performed after it
    fork
      write_register(12'h008, 32'h0F1E_2D3C);
      begin
        wait (reg_req === 1'b1);
        #(3.1);
        core_reset_pulse(40.0);
      end
    join
    scratch_value = 32'h0F1E_2D3C;
    check_register(12'h008, "SCRATCH written across a core reset");
    fork
      check_register(12'h010, "WRITES_ACCEPTED read across a core reset");
      begin
        wait (reg_req === 1'b1);
        #(2.3);
        core_reset_pulse(30.0);
      end
    join
    check_reset_values();
    reload_spares();
    random_traffic(100, 8, 40, 32'h0000_5100);
    wait_drained(20000.0);
    check_counters();
    check_read_only();
    check_full_credits(32'h0000_5800);
  endtask

  // Writes to read-only registers are ignored
  task automatic check_read_only();
    logic [11:0] addresses[$];
    logic [31:0] value_read;
    logic [31:0] value_again;
    int          index;
    addresses = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018};
    for (int channel = 0; channel < 4; channel++) begin
      for (int offset = 8; offset < 32; offset += 4) begin
        addresses.push_back(channel_register(channel, offset[5:0]));
      end
    end
    index = 0;
    while (index < addresses.size()) begin
      read_register(addresses[index], value_read);
      write_register(addresses[index], ~value_read);
      read_register(addresses[index], value_again);
      if (value_again !== value_read) begin
        scoreboard.fail("reg", $sformatf("read-only register %h changed from %h to %h on a write", addresses[index], value_read, value_again));
      end
      index++;
    end
  endtask

  // Registers after a core reset, before the host loads the spares
  task automatic check_reset_values();
    logic [31:0] value;
    int          channel;
    channel = 0;
    while (channel < channel_count) begin
      read_register(channel_register(channel, 6'h00), value);
      if (value !== 32'h0) begin
        scoreboard.fail("reg", $sformatf("SPARE_NEXT%0d %h after a core reset, expected 0", channel, value));
      end
      read_register(channel_register(channel, 6'h04), value);
      if (value !== 32'h0) begin
        scoreboard.fail("reg", $sformatf("SPARE_LIMIT%0d %h after a core reset, expected 0", channel, value));
      end
      read_register(channel_register(channel, 6'h08), value);
      if (value !== 32'h0000_0002) begin
        scoreboard.fail("reg", $sformatf("CHANNEL_STATUS%0d %h after a core reset, expected 00000002", channel, value));
      end
      channel++;
    end
    check_register(12'h004, "PARAMS after a core reset");
    check_register(12'h010, "WRITES_ACCEPTED after a core reset");
  endtask

  // ------------------------------------------------------------------------
  // retry_remap: remap, held report, re-failure, rule 12, full table
  // ------------------------------------------------------------------------

  // LE-2: W1 fails, W2 held, the report is held while the host reads L and
  // S, then S is read and written in the cycle after the report is accepted
  task automatic retry_held_report();
    logic [31:0] line;
    logic [31:0] spare;
    line  = 32'h0000_9000;
    spare = scoreboard.model.spare_next(0);
    phy_config[0].fail_once[line] = 1;
    remap.hold = 1;
    write_line(0, line);
    write_line(0, line);
    wait_remap_valid(20000.0);
    if (host_remap_spare !== spare || host_remap_line !== line || host_remap_channel !== 2'd0) begin
      scoreboard.fail("retry", $sformatf("report channel %0d line %h spare %h, expected 0, %h, %h", host_remap_channel, host_remap_line, host_remap_spare, line, spare));
    end
    phy_config[0].hold_responses = 1;
    read_line(0, line);
    read_line(0, spare);
    write_line(0, line);
    read_line(0, line);
    read_line(0, spare);
    wait_host_idle();
    core_cycles(20);
    read_line(0, spare, 0, 1);
    write_line(0, spare);
    read_line(0, spare);
    remap.hold = 0;
    wait_host_idle();
    core_cycles(50);
    phy_config[0].hold_responses = 0;
    wait_drained(20000.0);
  endtask

  // Re-failure: the reissue fails at two spares and lands on the third
  task automatic retry_refailure();
    logic [31:0] line;
    line = 32'h0000_9100;
    phy_config[1].fail_once[line]        = 1;
    phy_config[1].fail_first_spare_write = 1;
    phy_config[1].spare_failures_left    = 2;
    remap.hold = 1;
    write_line(1, line);
    write_line(1, line);
    read_line(1, line);
    core_cycles(100);
    read_line(1, line);
    wait_host_idle();
    remap.hold = 0;
    wait_drained(20000.0);
    phy_config[1].fail_first_spare_write = 0;
  endtask

  // LE-4: the first write to every spare fails. Each chain runs through the
  // spares until they are exhausted and the write is dropped.
  task automatic retry_every_spare_fails();
    logic [31:0] lines[3];
    load_spares(2, scoreboard.model.spare_next(2), scoreboard.model.spare_next(2) + 7);
    phy_config[2].fail_first_spare_write = 1;
    phy_config[2].spare_failures_left    = -1;
    for (int index = 0; index < 3; index++) begin
      lines[index] = 32'h0000_9200 + index;
      phy_config[2].fail_once[lines[index]] = 1;
      write_line(2, lines[index]);
      write_line(2, lines[index]);
    end
    for (int index = 0; index < 3; index++) begin
      read_line(2, lines[index]);
    end
    wait_drained(20000.0);
    for (int index = 0; index < 3; index++) begin
      read_line(2, lines[index]);
    end
    wait_drained(20000.0);
    phy_config[2].fail_first_spare_write = 0;
    load_spares(2, scoreboard.model.spare_next(2) + 32'h100, scoreboard.model.spare_next(2) + 32'h140);
  endtask

  // Case 3: the released write fails at S while L to S is still live
  task automatic retry_second_failure();
    logic [31:0] line;
    logic [31:0] spare;
    line  = 32'h0000_9300;
    spare = scoreboard.model.spare_next(3);
    phy_config[3].fail_once[line]          = 1;
    phy_config[3].fail_write_number[spare] = 2;
    remap.hold = 1;
    write_line(3, line);
    write_line(3, line);
    write_line(3, line);
    wait_remap_valid(20000.0);
    core_cycles(400);
    read_line(3, line);
    read_line(3, spare);
    wait_reads_answered(5000.0);
    remap.hold = 0;
    wait_drained(20000.0);
    read_line(3, host_address_of(3, line));
    write_line(3, host_address_of(3, line));
    read_line(3, host_address_of(3, line));
    wait_drained(20000.0);
  endtask

  // Lines of the near-miss case: line k of a round differs from the round's
  // last line (k = 15) in bit k, then with the other polarity in bit k + 16
  function automatic logic [31:0] near_miss_line(int round, int index);
    logic [31:0] base;
    base = round == 0 ? 32'hC5A0_0000 : 32'hFFFF_C3A5;
    if (index >= 15) begin
      return base;
    end
    return base ^ (32'd1 << (index + 16 * round));
  endfunction

  // Rule 7 with near misses: on every channel 16 lines fail one after another
  // with their reports held, so line k takes remap entry k. No line conflicts
  // with a live entry and the table has room, so each must be reissued to a
  // spare before the next fails.
  task automatic retry_near_misses();
    logic [31:0] line;
    logic [31:0] next;
    int unsigned done_before[4];
    bit          all_done;
    realtime     start;
    for (int round = 0; round < 2; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        next = scoreboard.model.spare_next(channel);
        load_spares(channel, next, next + 32'h20);
      end
      remap.hold = 1;
      for (int index = 0; index < 16; index++) begin
        line = near_miss_line(round, index);
        for (int channel = 0; channel < 4; channel++) begin
          done_before[channel] = spare_writes_done(channel);
          phy_config[channel].fail_once[line] = 1;
          write_line(channel, line);
        end
        start = $realtime;
        do begin
          @(posedge core_sample);
          all_done = 1;
          for (int channel = 0; channel < 4; channel++) begin
            if (spare_writes_done(channel) == done_before[channel]) begin
              all_done = 0;
            end
          end
        end while (!all_done && $realtime - start < 2000.0);
        for (int channel = 0; channel < 4; channel++) begin
          if (spare_writes_done(channel) == done_before[channel]) begin
            scoreboard.fail("retry", $sformatf("channel %0d: line %h failed beside %0d live remaps of near lines and was not reissued within 2000 ns", channel, line, index));
          end
        end
      end
      remap.hold = 0;
      wait_drained(20000.0);
    end
  endtask

  // Every match entry of every channel holds a write that fails once. The
  // writes wait at the PHYs until the queues are full, so each entry takes
  // its own failure, reissue and report.
  task automatic retry_every_entry_fails();
    logic [31:0] next;
    for (int channel = 0; channel < 4; channel++) begin
      next = scoreboard.model.spare_next(channel);
      load_spares(channel, next, next + 2 * match_entries);
      phy_config[channel].hold_responses = 1;
      phy_config[channel].hold_reads     = 0;
    end
    for (int index = 0; index < match_entries; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        phy_config[channel].fail_once[32'h0000_F000 + index] = 1;
        write_line(channel, 32'h0000_F000 + index);
      end
    end
    wait_host_idle(5000.0);
    core_cycles(20);
    check_queue_levels(match_entries);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 0;
      phy_config[channel].hold_reads     = 1;
    end
    wait_drained(20000.0);
  endtask

  // Case 1: requests of the line stream through the pipeline while the
  // failed write is re-keyed
  task automatic retry_rekey_in_flight(logic [31:0] line);
    phy_config[0].fail_once[line]   = 1;
    phy_config[0].write_latency_min = 20;
    phy_config[0].write_latency_max = 20;
    remap.hold = 1;
    write_line(0, line);
    for (int index = 0; index < 100; index++) begin
      case ($urandom_range(3))
        0:       write_line(0, line);
        1:       read_line(0, line);
        2:       read_line(0, line, $urandom_range(2));
        default: write_line(1 + $urandom_range(2), 32'h0000_9480 + $urandom_range(3));
      endcase
    end
    wait_host_idle();
    remap.hold = 0;
    wait_drained(20000.0);
    set_latencies(6, 30, 2, 12);
  endtask


  // All slots held by writes whose answers wait at the PHYs. One answer of
  // channel 0 is let go at a time, a read of that line follows after k
  // cycles, and a new write takes the freed slot. The new write carries the
  // complement of the freed line's data (all but the serial's bit 9), so a
  // slot reused with merged or stale data shows.
  task automatic slot_reuse_at_select();
    int          per_channel;
    int unsigned answers;
    int unsigned serial;
    int unsigned serial_of[logic [31:0]];
    logic [31:0] line;
    realtime     start;

    per_channel = match_entries < 128 ? match_entries : 128;
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 1;
      phy_config[channel].hold_reads     = 0;
    end
    for (int index = 0; index < per_channel; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        serial = SLOT_SERIAL_BASE + index * 4 + channel;
        if (channel == 0) begin
          serial_of[32'h0000_C000 + index] = serial;
        end
        host.write_line(line_of(channel, 32'h0000_C000 + index), write_pattern(serial));
      end
    end
    wait_host_idle();
    start = $realtime;
    while (phy0.outstanding(1) < per_channel && $realtime - start < 10000.0) begin
      @(posedge core_sample);
    end
    check_queue_levels(per_channel);

    // every entry of every channel is hit once
    for (int index = 0; index < per_channel; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        read_line(channel, 32'h0000_C000 + index);
      end
    end
    wait_reads_answered(10000.0);

    for (int offset = 0; offset < 40; offset++) begin
      answers = phy0.write_answers;
      phy_config[0].release_count = 1;
      start = $realtime;
      while (phy0.write_answers == answers && $realtime - start < 2000.0) begin
        @(posedge core_sample);
      end
      if (phy0.write_answers == answers) begin
        scoreboard.fail("slot_reuse", "no write answer of PHY 0 could be released");
        break;
      end
      line = phy0.last_write_address;
      core_cycles(offset);
      read_line(0, line);
      if (serial_of.exists(line)) begin
        host.write_line(line_of(0, 32'h0000_C800 + offset), write_pattern(serial_of[line] ^ 32'h200));
      end else begin
        write_line(0, 32'h0000_C800 + offset);
      end
      wait_host_idle();
    end

    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 0;
      phy_config[channel].hold_reads     = 1;
    end
    wait_drained(20000.0);
  endtask

  // P4, M3: a request for L is accepted a few cycles before the report, so it
  // is still in the search pipeline when the host moves to S
  task automatic retry_request_before_accept();
    logic [31:0] line;
    realtime     start;
    for (int delay = 0; delay < 4; delay++) begin
      line = 32'h0000_9500 + delay;
      phy_config[1].fail_once[line] = 1;
      remap.hold = 1;
      write_line(1, line);
      wait_remap_valid(20000.0);
      remap.trigger_line = line_of(1, line);
      remap.delay        = delay;
      remap.armed        = 1;
      if (delay % 2 == 0) begin
        write_line(1, line);
      end else begin
        read_line(1, line);
      end
      start = $realtime;
      while (remap.hold && $realtime - start < 5000.0) begin
        @(posedge core_sample);
      end
      core_cycles(2);
      read_line(1, host_address_of(1, line));
      write_line(1, host_address_of(1, line));
      read_line(1, host_address_of(1, line));
      wait_drained(20000.0);
    end
  endtask

  task automatic test_retry_remap();
    retry_held_report();
    retry_request_before_accept();
    retry_refailure();
    retry_every_spare_fails();
    retry_second_failure();
    retry_near_misses();
    retry_every_entry_fails();
    remap_table_full();
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // spare_exhausted: no spare left (GE-1), and spare reload after a core reset
  // ------------------------------------------------------------------------

  // Lines of the full-table case. Together with the spares they set and
  // clear every bit of the reported line and spare.
  function automatic logic [31:0] table_full_line(int index);
    if (index < 10) begin
      return 32'hFFFF_A000 + index;
    end
    return 32'h0000_5FF0 + index - 10;
  endfunction

  function automatic int unsigned spare_writes_done(int channel);
    case (channel)
      0:       return phy0.spare_writes_done;
      1:       return phy1.spare_writes_done;
      2:       return phy2.spare_writes_done;
      default: return phy3.spare_writes_done;
    endcase
  endfunction

  // Full remap table on every channel: 20 lines fail once with their reports
  // held. Each remap entry is taken, its reissue completes at the spare and
  // releases the line's second write to it, and four failures wait.
  task automatic remap_table_full();
    logic [31:0] line;
    int unsigned done_before[4];
    int unsigned reissues;
    for (int channel = 0; channel < 4; channel++) begin
      load_spares(channel, 32'hBCFF_FF80, 32'hBCFF_FFC0);
      done_before[channel] = spare_writes_done(channel);
    end

    remap.hold = 1;
    for (int index = 0; index < 20; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        line = table_full_line(index);
        phy_config[channel].fail_once[line] = 1;
        write_line(channel, line);
      end
    end
    for (int index = 0; index < 20; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        write_line(channel, table_full_line(index));
      end
    end
    wait_remap_valid(20000.0);
    core_cycles(1500);
    for (int channel = 0; channel < 4; channel++) begin
      reissues = spare_writes_done(channel) - done_before[channel];
      if (reissues != 2 * remap_entries) begin
        scoreboard.fail("retry", $sformatf("channel %0d: %0d writes completed at spares with every report held, expected two for each of the %0d remap entries", channel, reissues, remap_entries));
      end
    end
    for (int index = 0; index < 20; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        read_line(channel, table_full_line(index));
      end
    end
    wait_reads_answered(5000.0);
    remap.hold = 0;
    wait_drained(20000.0);
    for (int index = 0; index < 20; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        read_line(channel, host_address_of(channel, table_full_line(index)));
      end
    end
    wait_drained(20000.0);
  endtask

  // GE-1: no spare at all, a write fails while a younger one is queued
  task automatic remap_no_spares();
    logic [31:0] line;
    logic [31:0] alone;
    logic [31:0] next;
    next  = scoreboard.model.spare_next(2);
    line  = 32'h0000_A100;
    alone = 32'h0000_A101;
    load_spares(2, next, next);
    phy_config[2].fail_once[line]  = 1;
    phy_config[2].fail_once[alone] = 1;
    write_line(2, line);
    write_line(2, line);
    write_line(2, alone);
    read_line(2, line);
    wait_drained(20000.0);
    read_line(2, line);
    read_line(2, alone);
    wait_drained(20000.0);

    // only channel 2 shows exhausted spares
    check_counters();
    load_spares(2, next + 32'h10, next + 32'h50);
  endtask

  // Exhaustion inside a chain: the reissue fails at the only spare
  task automatic remap_chain_exhausted();
    logic [31:0] line;
    logic [31:0] next;
    next = scoreboard.model.spare_next(3) + 32'h20;
    line = 32'h0000_A200;
    load_spares(3, next, next + 1);
    phy_config[3].fail_once[line] = 1;
    phy_config[3].fail_once[next] = 1;
    write_line(3, line);
    write_line(3, line);
    wait_drained(20000.0);
    read_line(3, line);
    wait_drained(20000.0);
    check_counters();
    load_spares(3, next + 32'h10, next + 32'h50);
  endtask

  // A chain dropped at exhaustion while the other remaps of its channel are
  // still being reissued. The region has one spare per remap entry, the
  // reissues to the first 15 are slow, and the last line's reissue fails at
  // the last spare. The slow reissues must still commit after the drop.
  task automatic remap_drop_beside_reissues();
    logic [31:0] next[4];
    logic [31:0] line;
    for (int channel = 0; channel < 4; channel++) begin
      next[channel] = scoreboard.model.spare_next(channel) + 32'h40;
      load_spares(channel, next[channel], next[channel] + remap_entries);
      for (int index = 0; index < remap_entries - 1; index++) begin
        phy_config[channel].extra_latency[next[channel] + index] = 800;
      end
      phy_config[channel].fail_once[next[channel] + remap_entries - 1] = 1;
    end
    for (int index = 0; index < remap_entries - 1; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        line = 32'h0000_A400 + index;
        phy_config[channel].fail_once[line] = 1;
        write_line(channel, line);
      end
    end
    wait_host_idle();
    core_cycles(300);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].fail_once[32'h0000_A4F0] = 1;
      write_line(channel, 32'h0000_A4F0);
    end
    wait_drained(20000.0);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].extra_latency.delete();
      load_spares(channel, next[channel] + 32'h40, next[channel] + 32'h80);
    end
  endtask

  // Case 2: after a core reset a failed write waits for SPARE_NEXT
  task automatic remap_after_core_reset();
    logic [31:0] line;
    logic [31:0] value;
    line = 32'h0000_A300;

    // M5: a remap of channel 0 reported before the reset, so that its spare
    // holds live data
    phy_config[0].fail_once[32'h0000_A380] = 1;
    write_line(0, 32'h0000_A380);
    wait_drained(20000.0);

    core_reset_pulse(15.0);
    core_cycles(20);
    read_register(channel_register(0, 6'h08), value);
    if (value[0] !== 1'b0) begin
      scoreboard.fail("reg", $sformatf("CHANNEL_STATUS0 %h: spares loaded after a core reset", value));
    end
    for (int channel = 1; channel < 4; channel++) begin
      load_spares(channel, scoreboard.model.host_next(channel) + 4, scoreboard.model.host_limit(channel));
    end
    phy_config[0].fail_once[line] = 1;
    write_line(0, line);
    write_line(0, line);
    read_line(0, line);
    wait_host_idle();
    core_cycles(2500);
    if (host_remap_valid === 1'b1) begin
      scoreboard.fail("remap", "report before SPARE_NEXT was loaded after a core reset");
    end
    read_line(0, line);
    load_spares(0, scoreboard.model.host_next(0), scoreboard.model.host_limit(0));
    wait_drained(20000.0);
    read_line(0, host_address_of(0, 32'h0000_A380));
    read_line(0, host_address_of(0, line));
    wait_drained(20000.0);
  endtask

  task automatic test_spare_exhausted();
    remap_no_spares();
    remap_chain_exhausted();
    remap_drop_beside_reissues();
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // media_errors: single and double errors, failed media reads
  // ------------------------------------------------------------------------

  task automatic ecc_read(int channel, logic [31:0] address, read_inject_t inject, int beat);
    phy_config[channel].read_inject_beat = beat;
    phy_config[channel].read_inject[address].push_back(inject);
    read_line(channel, address);
    wait_reads_answered(5000.0);
  endtask

  task automatic test_media_errors();
    logic [31:0] address;
    for (int index = 0; index < 8; index++) begin
      write_line(index % 4, 32'h0000_B000 + index);
    end
    wait_drained(20000.0);
    for (int beat = 0; beat < 8; beat++) begin
      address = 32'h0000_B000 + beat;
      ecc_read(beat % 4, address, INJECT_SINGLE, beat);
      ecc_read(beat % 4, address, INJECT_CHECK_BIT, 7 - beat);
      ecc_read(beat % 4, address, INJECT_DOUBLE, beat);
      ecc_read(beat % 4, address, INJECT_READ_FAIL, 0);
      ecc_read(beat % 4, address, INJECT_NONE, 0);
    end
    for (int index = 0; index < 4; index++) begin
      address = fresh_address();
      ecc_read(index, address, INJECT_SINGLE, 7);
      ecc_read(index, address, INJECT_DOUBLE, 0);
    end

    // The data beats come 40 cycles ahead of their response, so each word
    // waits in the decoder with the next word behind it
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].response_lag = 40;
    end
    for (int beat = 0; beat < 8; beat++) begin
      address = 32'h0000_B000 + beat;
      ecc_read(beat % 4, address, INJECT_SINGLE, beat);
      ecc_read(beat % 4, address, INJECT_DOUBLE, beat);
      ecc_read(beat % 4, address, INJECT_CHECK_BIT, beat);
    end
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].response_lag = 0;
    end
    wait_drained(20000.0);
    check_counters();
  endtask


  // ------------------------------------------------------------------------
  // random_mix: every feature at once, with random backpressure and events
  // ------------------------------------------------------------------------

  // Lines that fail are written in a pair and never addressed again, so that
  // the host rule on remapped lines holds whatever the timing.
  task automatic test_random_mix();
    int          channel;
    int          event_kind;
    logic [31:0] address;
    for (int round = 0; round < 6; round++) begin
      for (channel = 0; channel < 4; channel++) begin
        phy_config[channel].read_latency_min      = 4;
        phy_config[channel].read_latency_max      = 4 + $urandom_range(196);
        phy_config[channel].write_latency_min     = 2;
        phy_config[channel].write_latency_max     = 2 + $urandom_range(98);
        phy_config[channel].command_ready_percent = 60 + $urandom_range(40);
        phy_config[channel].data_ready_percent    = 60 + $urandom_range(40);
        phy_config[channel].response_percent      = 70 + $urandom_range(30);
        phy_config[channel].read_inject_beat      = $urandom_range(7);
      end
      response.ready_percent = 50 + $urandom_range(50);

      random_traffic(150, 12, 40, 32'h0000_D000);
      for (int index = 0; index < 3; index++) begin
        channel = $urandom_range(3);
        address = 32'h0000_E000 + round * 32'h10 + index;
        phy_config[channel].fail_once[address] = 1;
        write_line(channel, address);
        write_line(channel, address, $urandom_range(3));
      end
      for (int index = 0; index < 4; index++) begin
        channel = $urandom_range(3);
        address = fresh_address();
        phy_config[channel].read_inject[address].push_back(read_inject_t'(1 + $urandom_range(3)));
        read_line(channel, address, $urandom_range(6));
      end
      random_traffic(150, 12, 40, 32'h0000_D000);

      // one event in mid-traffic
      event_kind = round % 3;
      core_cycles(200 + $urandom_range(600));
      if (trace) begin
        $display("%0.3f ns trace random_mix round %0d event %0d", $realtime, round, event_kind);
      end
      if (event_kind == 1) begin
        mclk_reset_pulse($urandom_range(3), 5.0 + $urandom_range(40));
      end else if (event_kind == 2) begin
        core_reset_pulse(2.0 + $urandom_range(60));
        reload_spares();
      end
      wait_drained(20000.0);
    end
    response.ready_percent = 100;
    set_phy_ready(100, 100);
    set_latencies(6, 30, 2, 12);
    for (channel = 0; channel < 4; channel++) begin
      phy_config[channel].response_percent = 100;
    end
    random_traffic(100, 12, 40, 32'h0000_D000);
    wait_drained(20000.0);
    check_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test;

  initial begin
    scoreboard = new();
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel] = new();
    end
    data_serial   = 0;
    channel_count = 4;
    fresh_cursor  = 0;
    scratch_value = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    scoreboard.test = test;

    power_on();
    configure();

    case (test)
      "workload":    test_workload();
      "drain":       test_drain();
      "hit_latency": test_hit_latency();
      "read_write_order":      test_read_write_order();
      "response_backpressure": test_response_backpressure();
      "retry_remap":           test_retry_remap();
      "spare_exhausted":       test_spare_exhausted();
      "core_reset":            test_core_reset();
      "mclk_reset":            test_mclk_reset();
      "register_port":         test_register_port();
      "media_errors":          test_media_errors();
      "random_mix":            test_random_mix();
      default:       scoreboard.fail("bench", $sformatf("unknown test %s", test));
    endcase

    wait_drained(20000.0);
    phy0.final_check();
    phy1.final_check();
    phy2.final_check();
    phy3.final_check();
    scoreboard.final_check();
    finish();
  end

  task automatic finish();
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", scoreboard.errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  realtime watchdog_limit;

  initial begin
    watchdog_limit = 80000.0;
    #(watchdog_limit);
    scoreboard.fail("watchdog", $sformatf("test %s still running at %0.0f ns", test, watchdog_limit));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
