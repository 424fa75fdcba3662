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
  logic    mclk[4];

  initial begin
    core_period = 0.952;
    if ($value$plusargs("period_ns=%f", core_period)) begin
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
    cfg_clk = 1'b0;
    #(1.3);
    forever begin
      #5.0 cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_mclk
    initial begin
      mclk[channel] = 1'b0;
      #(0.05 + mclk_phase[channel]);
      forever begin
        #(mclk_period / 2.0) mclk[channel] = ~mclk[channel];
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic cfg_rst_n;
  logic mclk_rst_n[4];

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      mclk_rst_n[channel] = 1'b0;
    end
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
    .scan_mode          (1'b0),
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
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_line  (host_req_line),
    .host_req_id    (host_req_id),
    .host_req_data  (host_req_data),
    .host_req_last  (host_req_last)
  );

  wpq_response_monitor response (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_id    (host_rsp_id),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error)
  );

  wpq_remap_monitor remap (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .host_remap_valid   (host_remap_valid),
    .host_remap_ready   (host_remap_ready),
    .host_remap_channel (host_remap_channel),
    .host_remap_line    (host_remap_line),
    .host_remap_spare   (host_remap_spare),
    .host_remap_error   (host_remap_error)
  );

  wpq_reg_driver registers (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  wpq_phy_model phy0 (
    .mclk         (mclk[0]),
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
    .mclk         (mclk[1]),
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
    .mclk         (mclk[2]),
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
    .mclk         (mclk[3]),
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
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .valid   (host_req_valid),
    .ready   (host_req_ready),
    .payload ({host_req_write, host_req_line, host_req_id, host_req_data, host_req_last})
  );

  wpq_handshake_check #(.WIDTH(8 + 256 + 1 + 1), .NAME("host_rsp")) check_host_rsp (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .valid   (host_rsp_valid),
    .ready   (host_rsp_ready),
    .payload ({host_rsp_id, host_rsp_data, host_rsp_last, host_rsp_error})
  );

  // the spare field is undefined on an error report
  wpq_handshake_check #(.WIDTH(2 + 32 + 32 + 1), .NAME("host_remap")) check_host_remap (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .valid   (host_remap_valid),
    .ready   (host_remap_ready),
    .payload ({host_remap_channel, host_remap_line, host_remap_error ? 32'd0 : host_remap_spare, host_remap_error})
  );

  for (genvar channel = 0; channel < 4; channel++) begin : gen_phy_checks
    wpq_handshake_check #(.WIDTH(1 + 8 + 32), .NAME("phy_tx_cmd"), .INDEX(channel)) check_tx_cmd (
      .clock   (mclk[channel]),
      .reset_n (mclk_rst_n[channel]),
      .valid   (phy_tx_cmd_valid[channel]),
      .ready   (phy_tx_cmd_ready[channel]),
      .payload ({phy_tx_cmd_write[channel], phy_tx_cmd_tag[channel], phy_tx_cmd_addr[channel]})
    );
    wpq_handshake_check #(.WIDTH(1 + 72), .NAME("phy_tx"), .INDEX(channel)) check_tx (
      .clock   (mclk[channel]),
      .reset_n (mclk_rst_n[channel]),
      .valid   (phy_tx_valid[channel]),
      .ready   (phy_tx_ready[channel]),
      .payload ({phy_tx_first[channel], phy_tx_data[channel]})
    );
    wpq_handshake_check #(.WIDTH(2 + 8), .NAME("phy_rx_rsp"), .INDEX(channel)) check_rx_rsp (
      .clock   (mclk[channel]),
      .reset_n (mclk_rst_n[channel]),
      .valid   (phy_rx_rsp_valid[channel]),
      .ready   (phy_rx_rsp_ready[channel]),
      .payload ({phy_rx_rsp_kind[channel], phy_rx_rsp_tag[channel]})
    );
    wpq_handshake_check #(.WIDTH(1 + 72), .NAME("phy_rx"), .INDEX(channel)) check_rx (
      .clock   (mclk[channel]),
      .reset_n (mclk_rst_n[channel]),
      .valid   (phy_rx_valid[channel]),
      .ready   (phy_rx_ready[channel]),
      .payload ({phy_rx_first[channel], phy_rx_data[channel]})
    );
  end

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

  always @(posedge core_clk) begin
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

  always @(posedge cfg_clk) begin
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
    always @(posedge mclk[channel]) begin
      mclk_reset_edges[channel] = mclk_rst_n[channel] ? 0 : mclk_reset_edges[channel] + 1;
      if (started && mclk_reset_edges[channel] > 1) begin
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
  // Reset sequences
  // ==========================================================================

  task automatic core_reset_pulse(realtime width);
    core_rst_n = 1'b0;
    core_resets++;
    core_reset_assert_time = $realtime;
    scoreboard.model.core_reset();
    #(width);
    core_rst_n = 1'b1;
    core_reset_release_time = $realtime;
  endtask

  task automatic mclk_reset_pulse(int channel, realtime width);
    mclk_rst_n[channel] = 1'b0;
    mclk_resets[channel]++;
    scoreboard.model.mclk_reset(channel);
    #(width);
    mclk_rst_n[channel] = 1'b1;
  endtask

  task automatic cfg_reset_pulse(realtime width);
    cfg_rst_n = 1'b0;
    #(width);
    cfg_rst_n = 1'b1;
  endtask

  // Power-on: every domain in reset, released one by one
  task automatic power_on();
    core_resets             = 0;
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
  logic [31:0] scratch_value;
  int          match_entries;
  int          remap_entries;
  int          read_trackers;
  int          response_credits;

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

  task automatic write_line(int channel, logic [31:0] address, int gap = 0);
    host.write_line(line_of(channel, address), next_data(), gap);
  endtask

  task automatic read_line(int channel, logic [31:0] address, int gap = 0);
    host.read_line(line_of(channel, address), gap);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_host_idle();
    while (!host.idle()) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit phys_busy();
    return phy0.busy() + phy1.busy() + phy2.busy() + phy3.busy() > 0;
  endfunction

  // Waits until every request is answered and every write has completed
  task automatic wait_drained(realtime limit);
    realtime     start;
    int unsigned lost;
    start = $realtime;
    wait_host_idle();
    forever begin
      @(posedge core_clk);
      if (scoreboard.model.outstanding_reads() == 0 && !phys_busy() && pending_writes() == 0 && scoreboard.model.due_report_count() == 0) begin
        break;
      end
      if ($realtime - start > limit) begin
        scoreboard.fail("drain", $sformatf("not drained after %0.0f ns: %0d reads outstanding, %0d writes pending, phy busy %0d", limit, scoreboard.model.outstanding_reads(), pending_writes(), phys_busy()));
        break;
      end
    end
    core_cycles(40);
  endtask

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

  task automatic load_spares(int channel, logic [31:0] next, logic [31:0] limit);
    write_register(channel_register(channel, 6'h04), limit);
    write_register(channel_register(channel, 6'h00), next);
    scoreboard.model.spare_load(channel, next, limit);
    phy_config[channel].spare_low  = next;
    phy_config[channel].spare_high = limit;
  endtask

  // Identity, sizes and spare regions after reset
  task automatic configure();
    logic [31:0] value;
    check_register(12'h000, "ID");
    read_register(12'h004, value);
    match_entries    = value[7:0] == 0 ? 256 : value[7:0];
    remap_entries    = value[15:8];
    read_trackers    = value[23:16];
    response_credits = value[31:24];
    if (match_entries < 32 || match_entries > 160 || remap_entries != 16 || read_trackers != 16 || response_credits != 8) begin
      scoreboard.fail("reg", $sformatf("PARAMS %h: match entries %0d, remap entries %0d, read trackers %0d, response credits %0d", value, match_entries, remap_entries, read_trackers, response_credits));
    end
    for (int channel = 0; channel < 4; channel++) begin
      load_spares(channel, SPARE_BASE + channel * 32'h0100_0000, SPARE_BASE + channel * 32'h0100_0000 + SPARE_COUNT);
    end
  endtask

  // Counters and status after a clean drain
  task automatic check_counters();
    logic [31:0] value;
    check_register(12'h010, "WRITES_ACCEPTED");
    check_register(12'h014, "READS_ACCEPTED");
    for (int channel = 0; channel < 4; channel++) begin
      check_register(channel_register(channel, 6'h00), $sformatf("SPARE_NEXT%0d", channel));
      check_register(channel_register(channel, 6'h0C), $sformatf("WRITES_DONE%0d", channel));
      check_register(channel_register(channel, 6'h10), $sformatf("WRITE_FAILS%0d", channel));
      check_register(channel_register(channel, 6'h14), $sformatf("ECC_CORRECTED%0d", channel));
      check_register(channel_register(channel, 6'h18), $sformatf("ECC_UNCORRECTABLE%0d", channel));
      check_register(channel_register(channel, 6'h1C), $sformatf("REMAPS%0d", channel));
      read_register(channel_register(channel, 6'h08), value);
      if (value[15:8] != 0 || value[0] != 1'b1 || value[1] != scoreboard.model.spares_exhausted(channel)) begin
        scoreboard.fail("reg", $sformatf("CHANNEL_STATUS%0d %h after drain: queue level %0d, loaded %b, exhausted %b (expected 0, 1, %b)", channel, value, value[15:8], value[0], value[1], scoreboard.model.spares_exhausted(channel)));
      end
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
    if (cycles_per_line > 3.0) begin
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
      if (cycles_per_line > 4.0) begin
        scoreboard.fail("drain", $sformatf("drain_cycles_per_line %0.3f above the target of 4.0", cycles_per_line));
      end
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // hit_latency: an uncontended read that hits
  // ------------------------------------------------------------------------

  task automatic test_hit_latency();
    int          latency;
    int          id;
    logic [31:0] hits_before;
    logic [31:0] hits_after;

    // a long write latency keeps the line queued
    phy_config[1].write_latency_min = 400;
    phy_config[1].write_latency_max = 400;
    read_register(12'h018, hits_before);
    write_line(1, 32'h0000_0345);
    wait_host_idle();
    core_cycles(30);
    read_line(1, 32'h0000_0345);
    wait_host_idle();
    id = host.last_read_id;
    while (scoreboard.model.reads.exists(id)) begin
      @(posedge core_clk);
    end
    latency = int'(response.last_first_beat_cycle - 1 - host.last_read_cycle);
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency > 11) begin
      scoreboard.fail("hit_latency", $sformatf("hit_latency_cycles %0d above the limit of 11", latency));
    end
    read_register(12'h018, hits_after);
    if (hits_after != hits_before + 1) begin
      scoreboard.fail("hit_latency", $sformatf("READ_HITS went from %0d to %0d over one hit", hits_before, hits_after));
    end
    phy_config[1].write_latency_min = 2;
    phy_config[1].write_latency_max = 12;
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
      default:       scoreboard.fail("bench", $sformatf("unknown test %s", test));
    endcase

    wait_drained(50000.0);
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
    watchdog_limit = 400000.0;
    #(watchdog_limit);
    scoreboard.fail("watchdog", $sformatf("test %s still running at %0.0f ns", test, watchdog_limit));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
