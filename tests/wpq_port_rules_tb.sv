// ============================================================================
// wpq_port_rules_tb.sv : port rules at remaps, resets and response merge
// ============================================================================

`timescale 1ns / 1ps

module wpq_port_rules_tb;

  import wpq_tb_pkg::*;
  import wpq_ref_model_pkg::*;
  import wpq_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_period;
  realtime mclk_phase[4];

  localparam realtime MCLK_PERIOD = 1.25;

  logic core_clk;
  logic core_sample;
  logic cfg_clk;
  logic cfg_sample;
  logic scan_clk;
  logic scan_mode;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.952;
    end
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
    scan_clk  = 1'b0;
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // A media clock and its strobe stop and start together, just after the
  // clock's falling edge, where both are low. The PHY model then sees no
  // edge that the channel does not see.
  logic mclk[4];
  logic mclk_sample[4];
  logic mclk_free[4];
  logic mclk_strobe_free[4];
  logic mclk_run[4];

  for (genvar channel = 0; channel < 4; channel++) begin : gen_mclk
    initial begin
      mclk_run[channel]  = 1'b1;
      mclk_free[channel] = 1'b0;
      #(0.05 + mclk_phase[channel]);
      forever begin
        #(MCLK_PERIOD / 2.0) mclk_free[channel] = ~mclk_free[channel];
      end
    end

    initial begin
      mclk_strobe_free[channel] = 1'b0;
      #(0.05 + mclk_phase[channel] - SAMPLE_LEAD + MCLK_PERIOD / 2.0);
      forever begin
        mclk_strobe_free[channel] = ~mclk_strobe_free[channel];
        #(MCLK_PERIOD / 2.0);
      end
    end

    assign mclk[channel]        = mclk_free[channel] && mclk_run[channel];
    assign mclk_sample[channel] = mclk_strobe_free[channel] && mclk_run[channel];
  end

  task automatic stop_mclk(int channel);
    @(negedge mclk_free[channel]);
    #(0.05);
    mclk_run[channel] = 1'b0;
  endtask

  task automatic start_mclk(int channel);
    @(negedge mclk_free[channel]);
    #(0.05);
    mclk_run[channel] = 1'b1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic cfg_rst_n;
  logic mclk_rst_n[4];
  bit   started;

  // Every reset falls 10 ps into the run, with the design's assertions off until then
  initial begin
    $assertoff;
    started    = 0;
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
    core_rst_n = 1'b1;
    #(2.9);
    for (int channel = 0; channel < 4; channel++) begin
      mclk_rst_n[channel] = 1'b1;
      #(1.1);
    end
    cfg_rst_n = 1'b1;
  endtask

  // The core reset falls a little after a core_clk edge, and its width is
  // rounded to whole core cycles
  task automatic core_reset_pulse(int cycles);
    @(posedge core_sample);
    #(SAMPLE_LEAD + 0.137);
    core_rst_n = 1'b0;
    core_reset_active = 1;
    core_resets++;
    core_reset_assert_time = $realtime;
    scoreboard.model.core_reset();
    #(cycles * core_period);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_reset_release_time = $realtime;
  endtask

  task automatic mclk_reset_fall(int channel);
    mclk_rst_n[channel] = 1'b0;
    mclk_resets[channel]++;
    scoreboard.model.mclk_reset(channel);
  endtask

  // A release that would fall between a strobe and its edge waits 250 ps, so
  // that the bench and the design see it at the same edge
  task automatic mclk_release(int channel);
    realtime since_edge;
    since_edge = $realtime - (0.05 + mclk_phase[channel] + MCLK_PERIOD / 2.0);
    since_edge = since_edge - MCLK_PERIOD * $floor(since_edge / MCLK_PERIOD);
    if (since_edge > MCLK_PERIOD - SAMPLE_LEAD - 0.02 || since_edge < 0.02) begin
      #(0.25);
    end
    mclk_rst_n[channel] = 1'b1;
  endtask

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
    .core_sample      (core_sample),
    .core_rst_n       (core_rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (host_req_write),
    .host_req_line    (host_req_line),
    .host_req_id      (host_req_id),
    .host_req_data    (host_req_data),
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

  // The register driver owns the port, unless a run drives it as a host of
  // its own (reg_ack_held_across_reset)
  logic         driver_req;
  logic         driver_write;
  logic [11:0]  driver_addr;
  logic [31:0]  driver_wdata;
  bit           own_host;
  logic         own_req;
  logic         own_write;
  logic [11:0]  own_addr;
  logic [31:0]  own_wdata;

  initial begin
    own_host  = 0;
    own_req   = 1'b0;
    own_write = 1'b0;
    own_addr  = '0;
    own_wdata = '0;
  end

  assign reg_req   = own_host ? own_req   : driver_req;
  assign reg_write = own_host ? own_write : driver_write;
  assign reg_addr  = own_host ? own_addr  : driver_addr;
  assign reg_wdata = own_host ? own_wdata : driver_wdata;

  wpq_reg_driver registers (
    .cfg_sample (cfg_sample),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (driver_req),
    .reg_write  (driver_write),
    .reg_addr   (driver_addr),
    .reg_wdata  (driver_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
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

  wpq_handshake_check #(.WIDTH(2 + 32 + 32 + 1), .NAME("host_remap")) check_host_remap (
    .clock   (core_sample),
    .reset_n (core_rst_n),
    .valid   (host_remap_valid),
    .ready   (host_remap_ready),
    .payload ({host_remap_channel, host_remap_line, host_remap_error ? 32'd0 : host_remap_spare, host_remap_error})
  );

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // host_req_ready rises within 32 core cycles of the release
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
        scoreboard.fail("host_req", "host_req_ready still low 32 cycles after the core reset");
        core_release_edges = -1;
      end
    end
  end

  // reg_ack is never seen high while the core domain is in reset, at a
  // cfg_clk edge or just after core_rst_n falls. One report per reset.
  bit reg_ack_reported;
  initial begin
    reg_ack_reported = 0;
  end

  task automatic check_reg_ack(string when);
    if (started && core_rst_n === 1'b0 && reg_ack !== 1'b0 && !reg_ack_reported) begin
      reg_ack_reported = 1;
      scoreboard.fail("reg", $sformatf("reg_ack is %b %s while core_rst_n is 0 (reg_req %b, write %b, address %h)", reg_ack, when, reg_req, reg_write, reg_addr));
    end
  endtask

  always @(posedge cfg_sample) begin
    check_reg_ack("at a cfg_clk edge");
  end

  always @(negedge core_rst_n) begin
    #(0.001);
    check_reg_ack("1 ps after core_rst_n fell");
  end

  always @(posedge core_rst_n) begin
    reg_ack_reported = 0;
  end

  // A host holds reg_req at 1 until it samples reg_ack at 1, so reg_ack
  // first sampled 1 with reg_req sampled 0 at the same edge acknowledges a
  // request that the host is not making
  logic reg_ack_before;
  initial begin
    reg_ack_before = 1'b0;
  end

  always @(posedge cfg_sample) begin
    if (started && cfg_rst_n === 1'b1 && reg_ack === 1'b1 && reg_ack_before !== 1'b1 && reg_req !== 1'b1) begin
      scoreboard.fail("reg", $sformatf("reg_ack rose with reg_req at %b (write %b, address %h)", reg_req, reg_write, reg_addr));
    end
    reg_ack_before = reg_ack;
  end

  // The four lane controls are 0 whenever mclkN_rst_n is 0 in func, seen on
  // every change and just after the fall. One report per reset.
  bit lanes_reported[4];

  function automatic logic [3:0] lane_controls(int channel);
    return {phy_tx_cmd_valid[channel], phy_tx_valid[channel], phy_rx_rsp_ready[channel], phy_rx_ready[channel]};
  endfunction

  function automatic void check_lanes(int channel, string when);
    if (started && mclk_rst_n[channel] === 1'b0 && scan_mode === 1'b0 && lane_controls(channel) !== 4'b0000 && !lanes_reported[channel]) begin
      lanes_reported[channel] = 1;
      scoreboard.fail($sformatf("phy%0d", channel), $sformatf("%s while mclk%0d_rst_n is 0: tx_cmd_valid %b tx_valid %b rx_rsp_ready %b rx_ready %b",
                                                             when, channel, phy_tx_cmd_valid[channel], phy_tx_valid[channel], phy_rx_rsp_ready[channel], phy_rx_ready[channel]));
    end
  endfunction

  for (genvar channel = 0; channel < 4; channel++) begin : gen_lanes_in_reset
    initial begin
      lanes_reported[channel] = 0;
    end

    always @(phy_tx_cmd_valid[channel], phy_tx_valid[channel], phy_rx_rsp_ready[channel], phy_rx_ready[channel], scan_mode) begin
      check_lanes(channel, "lane control changed");
    end

    always @(negedge mclk_rst_n[channel]) begin
      #(0.001);
      check_lanes(channel, "1 ps after the fall");
    end

    always @(posedge mclk_sample[channel]) begin
      check_lanes(channel, "before an mclk edge");
    end

    always @(posedge mclk_rst_n[channel]) begin
      lanes_reported[channel] = 0;
    end
  end

  // Transfers seen on each channel's lanes
  int rsp_transfers[4];
  int rx_beats_seen[4];
  int tx_transfers[4];
  realtime last_rx_beat_time[4];

  for (genvar channel = 0; channel < 4; channel++) begin : gen_lane_counts
    initial begin
      rsp_transfers[channel]     = 0;
      rx_beats_seen[channel]     = 0;
      tx_transfers[channel]      = 0;
      last_rx_beat_time[channel] = 0;
    end

    always @(posedge mclk_sample[channel]) begin
      if (mclk_rst_n[channel] === 1'b1 && phy_rx_rsp_valid[channel] === 1'b1) begin
        rsp_transfers[channel]++;
      end
      if (mclk_rst_n[channel] === 1'b1 && phy_rx_valid[channel] === 1'b1) begin
        rx_beats_seen[channel]++;
        last_rx_beat_time[channel] = $realtime;
      end
      if (mclk_rst_n[channel] === 1'b1 && (phy_tx_valid[channel] === 1'b1 || phy_tx_cmd_valid[channel] === 1'b1)) begin
        tx_transfers[channel]++;
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int unsigned data_serial;
  int          match_entries;
  logic [31:0] params_value;

  localparam logic [31:0] SPARE_BASE  = 32'h4000_0000;
  localparam logic [31:0] SPARE_COUNT = 32'd64;

  function automatic host_line_t line_of(int channel, logic [31:0] address);
    return {address, channel[1:0]};
  endfunction

  function automatic logic [31:0] spare_base(int channel);
    return SPARE_BASE + channel * 32'h0100_0000;
  endfunction

  function automatic logic [11:0] channel_register(int channel, logic [5:0] offset);
    return 12'h100 + 12'h40 * channel + offset;
  endfunction

  task automatic write_line(int channel, logic [31:0] address);
    host.write_line(line_of(channel, address), write_pattern(data_serial));
    data_serial++;
  endtask

  task automatic read_line(int channel, logic [31:0] address);
    host.read_line(line_of(channel, address));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_sample);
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

  function automatic bit drained();
    return host.idle() && scoreboard.model.outstanding_reads() == 0 && pending_writes() == 0 && scoreboard.model.due_report_count() == 0
           && phy0.busy() + phy1.busy() + phy2.busy() + phy3.busy() == 0;
  endfunction

  // Transfers on every port so far, to tell a stopped queue from a slow one
  function automatic longint port_activity();
    longint count;
    count = host.writes_accepted + host.reads_accepted + response.beats + remap.accepted.size();
    for (int channel = 0; channel < 4; channel++) begin
      count += rsp_transfers[channel] + rx_beats_seen[channel] + tx_transfers[channel];
    end
    return count;
  endfunction

  // Every request answered, every write completed and every report sent.
  // A queue in which nothing moves for STALL_LIMIT ns is reported at once,
  // with the state of every channel.
  localparam realtime STALL_LIMIT = 1000.0;

  task automatic wait_drained(string what, realtime limit, output bit done);
    realtime     start;
    realtime     last_move;
    longint      activity;
    logic [31:0] status;
    start     = $realtime;
    last_move = start;
    activity  = port_activity();
    done      = 0;
    forever begin
      @(posedge core_sample);
      if (drained()) begin
        done = 1;
        break;
      end
      if (port_activity() != activity) begin
        activity  = port_activity();
        last_move = $realtime;
      end
      if ($realtime - start > limit || $realtime - last_move > STALL_LIMIT) begin
        scoreboard.fail(what, $sformatf("not drained %0.0f ns after %0.3f ns, no transfer on any port for %0.0f ns: %0d requests waiting, %0d reads outstanding, %0d writes pending, %0d reports due, host_req_ready %b",
                                        $realtime - start, start, $realtime - last_move, host.queue.size() + host.busy, scoreboard.model.outstanding_reads(), pending_writes(),
                                        scoreboard.model.due_report_count(), host_req_ready));
        host.flush();
        for (int channel = 0; channel < 4; channel++) begin
          registers.read_register(channel_register(channel, 6'h08), status);
          scoreboard.note($sformatf("CHANNEL_STATUS%0d %h", channel, status));
        end
        break;
      end
    end
    core_cycles(40);
  endtask

  task automatic drain(string what, realtime limit);
    bit done;
    wait_drained(what, limit, done);
  endtask

  task automatic wait_host_idle(string what, realtime limit);
    realtime start;
    start = $realtime;
    while (!host.idle() && $realtime - start < limit) begin
      @(posedge core_sample);
    end
    if (!host.idle()) begin
      scoreboard.fail(what, $sformatf("requests not accepted after %0.0f ns, host_req_ready %b", limit, host_req_ready));
      host.flush();
    end
  endtask

  task automatic load_spares(int channel, logic [31:0] next, logic [31:0] limit);
    registers.write_register(channel_register(channel, 6'h04), limit);
    scoreboard.check("spares", scoreboard.model.spare_load(channel, next, limit));
    registers.write_register(channel_register(channel, 6'h00), next);
    phy_config[channel].spare_low  = next;
    phy_config[channel].spare_high = limit;
  endtask

  // Spare regions only for the channels whose writes a run fails
  task automatic configure(bit [3:0] spare_channels);
    registers.read_register(12'h004, params_value);
    match_entries                  = params_value[7:0];
    match_entries_limit            = match_entries;
    scoreboard.model.match_entries = match_entries;
    if ($isunknown(params_value) || match_entries < 32 || match_entries > 160) begin
      scoreboard.fail("reg", $sformatf("PARAMS %h", params_value));
    end
    scoreboard.note($sformatf("%0d match entries", match_entries));
    for (int channel = 0; channel < 4; channel++) begin
      if (spare_channels[channel]) begin
        load_spares(channel, spare_base(channel), spare_base(channel) + SPARE_COUNT);
      end
    end
  endtask

  // Waits for a report of the channel on host_remap_, accepted or not
  task automatic wait_report(string what, int channel, realtime limit, output bit seen);
    realtime start;
    start = $realtime;
    seen  = 0;
    while ($realtime - start < limit) begin
      @(posedge core_sample);
      if (host_remap_valid === 1'b1 && host_remap_channel == channel) begin
        seen = 1;
        return;
      end
    end
    scoreboard.fail(what, $sformatf("no report of channel %0d within %0.0f ns", channel, limit));
  endtask

  // Index of the last accepted report of a channel and line, or -1
  function automatic int accepted_report(int channel, logic [31:0] line);
    int found;
    found = -1;
    foreach (remap.accepted[index]) begin
      if (remap.accepted[index].channel == channel && remap.accepted[index].line == line) begin
        found = index;
      end
    end
    return found;
  endfunction

  // The report of a line must name the given spare
  function automatic void check_report(string what, int channel, logic [31:0] line, logic [31:0] spare);
    int index;
    index = accepted_report(channel, line);
    if (index < 0) begin
      scoreboard.fail(what, $sformatf("channel %0d line %h was never reported", channel, line));
    end else if (remap.accepted[index].error || remap.accepted[index].spare !== spare) begin
      scoreboard.fail(what, $sformatf("channel %0d line %h reported with spare %h error %b, expected spare %h",
                                      channel, line, remap.accepted[index].spare, remap.accepted[index].error, spare));
    end
  endfunction

  task automatic wait_reads_answered(string what, realtime limit);
    realtime start;
    start = $realtime;
    while (scoreboard.model.outstanding_reads() > 0 && $realtime - start < limit) begin
      @(posedge core_sample);
    end
    if (scoreboard.model.outstanding_reads() > 0) begin
      scoreboard.fail(what, $sformatf("%0d reads not answered after %0.0f ns", scoreboard.model.outstanding_reads(), limit));
    end
  endtask

  // ==========================================================================
  // remap_release_deadlock
  // ==========================================================================

  // W0 of line L fails at L and commits at spare S while its report is held.
  // The line is written once per match entry behind it, then another line
  // of channel 0 waits for a write credit. The first released write fails at
  // S while L to S is live, so it needs the entry that only the report's
  // acceptance frees. The report is accepted 500 ns after the refailure
  // and the waiting request are both seen, which keeps the run short; the
  // queue is then as it stands after a longer hold.
  // W0's failure at L and a second one, which only a write to S can give
  function automatic bit refailed(int channel, logic [31:0] spare);
    return phy_config[channel].writes_seen.exists(spare) && phy_config[channel].writes_seen[spare] >= 2 && scoreboard.media_failures >= 2;
  endfunction

  task automatic test_remap_release_deadlock();
    logic [31:0] line;
    logic [31:0] other;
    logic [31:0] spare;
    realtime     presented;
    bit          seen;
    bit          done;

    line  = 32'h0000_C000;
    other = 32'h0000_C100;
    spare = scoreboard.model.spare_next(0);
    phy_config[0].write_latency_min        = 1;
    phy_config[0].write_latency_max        = 2;
    phy_config[0].fail_once[line]          = 1;
    phy_config[0].fail_write_number[spare] = 2;
    remap.hold = 1;

    write_line(0, line);
    for (int index = 0; index < match_entries; index++) begin
      write_line(0, line);
    end
    for (int index = 0; index < 4; index++) begin
      write_line(0, other);
    end
    for (int index = 0; index < 4; index++) begin
      read_line(1, 32'h0000_C200 + index);
    end

    wait_report("remap_release_deadlock", 0, 3000.0, seen);
    presented = $realtime;
    while (!(refailed(0, spare) && !host.idle() && host_req_ready === 1'b0) && $realtime - presented < 1900.0) begin
      @(posedge core_sample);
    end
    scoreboard.note($sformatf("refailure at %h and a request waiting for a credit %0.1f ns after the report was presented", spare, $realtime - presented));
    core_cycles(int'(500.0 / core_period));

    // the case needs the refailure at S and a request held for a credit
    if (!refailed(0, spare)) begin
      scoreboard.fail("remap_release_deadlock", $sformatf("no released write failed at spare %h before the report was accepted", spare));
    end
    if (host.idle() || host_req_ready !== 1'b0) begin
      scoreboard.fail("remap_release_deadlock", $sformatf("no request waiting for a credit when the report was accepted (host_req_ready %b)", host_req_ready));
    end
    remap.hold = 0;

    wait_drained("remap_release_deadlock", 12000.0, done);
    check_report("remap_release_deadlock", 0, line, spare);
    check_report("remap_release_deadlock", 0, spare, spare + 1);
    if (done) begin
      read_line(0, spare + 1);
      read_line(0, other);
      drain("remap_release_deadlock", 2000.0);
    end
  endtask

  // ==========================================================================
  // remap_release_race
  // ==========================================================================

  // W0 of line L fails at L and commits at S with its report held. The host
  // fills the channel's read trackers or match entries with other lines,
  // presents a request for L behind them and accepts the report while that
  // request waits on the port. The PHY then answers the held commands one at
  // a time. The request for L must reach S: a read returns W0, a write is
  // issued to S and read back there.
  task automatic race_round(int channel, bit write_case);
    logic [31:0] line;
    logic [31:0] spare;
    logic [31:0] address;
    host_line_t  host_line;
    int unsigned second_serial;
    int          reports_before;
    int          answers_before;
    int          spacing;
    int          released;
    realtime     start;
    string       kind;
    bit          seen;
    bit          waiting;

    line      = 32'h0000_D000 + channel;
    host_line = line_of(channel, line);
    spare     = scoreboard.model.spare_next(channel);
    phy_config[channel].fail_once[line] = 1;
    phy_config[channel].read_latency_min = 6;
    phy_config[channel].read_latency_max = 6;
    remap.hold = 1;
    write_line(channel, line);
    wait_report("remap_release_race", channel, 3000.0, seen);
    core_cycles(4);

    // fill the channel
    answers_before = rsp_transfers[channel];
    if (write_case) begin
      kind = "write";
      phy_config[channel].hold_responses = 1;
      for (int index = 0; index <= match_entries; index++) begin
        write_line(channel, 32'h0000_D800 + 32'h200 * channel + index);
      end
      second_serial = data_serial;
      write_line(channel, line);
    end else begin
      // the first three answers come 150 to 400 ns apart, the rest together
      kind    = "read";
      spacing = 240;
      for (int index = 0; index < 18; index++) begin
        address = 32'h0000_D100 + 32'h40 * channel + index;
        phy_config[channel].extra_latency[address] = spacing;
        if (index < 3) begin
          spacing += 120 + 73 * index;
        end
        read_line(channel, address);
      end
      read_line(channel, line);
    end

    // the request for L waits on the port
    start   = $realtime;
    waiting = 0;
    while (!waiting && $realtime - start < 3000.0) begin
      @(posedge core_sample);
      waiting = host.busy && host.queue.size() == 0 && host.current.line == host_line && host_req_valid === 1'b1 && host_req_ready === 1'b0;
    end
    if (!waiting) begin
      scoreboard.fail("remap_release_race", $sformatf("the request for line %h never waited on the port", line));
    end
    core_cycles(3);
    if (rsp_transfers[channel] != answers_before) begin
      scoreboard.fail("remap_release_race", "the PHY answered a held command before the report was accepted");
    end

    reports_before = remap.accepted.size();
    remap.hold = 0;
    start      = $realtime;
    while (remap.accepted.size() == reports_before && $realtime - start < 100.0) begin
      @(posedge core_sample);
    end
    if (remap.accepted.size() == reports_before) begin
      scoreboard.fail("remap_release_race", $sformatf("no report of channel %0d accepted within 100 ns of host_remap_ready", channel));
    end
    if (!(host.busy && host.current.line == host_line && host_req_ready === 1'b0)) begin
      scoreboard.fail("remap_release_race", $sformatf("the request for line %h was taken before the report (host_req_ready %b)", line, host_req_ready));
    end
    scoreboard.note($sformatf("report of channel %0d line %h accepted with the %s of it waiting", channel, line, kind));

    // one write answer every 150 to 400 ns until the write of L is taken
    if (write_case) begin
      released = 0;
      while (!host.idle() && released < 40) begin
        #(150.0 + (released * 97) % 250);
        phy_config[channel].release_count++;
        released++;
      end
      core_cycles(20);
      phy_config[channel].hold_responses = 0;
    end

    drain("remap_release_race", 6000.0);
    if (write_case) begin
      if (phy_config[channel].writes_seen[line] != 1) begin
        scoreboard.fail("remap_release_race", $sformatf("line %h written %0d times at the media, once expected (the failed W0)", line, phy_config[channel].writes_seen[line]));
      end
      read_line(channel, spare);
      drain("remap_release_race", 2000.0);
      scoreboard.note($sformatf("spare %h read back, written by serial %0d", spare, second_serial));
    end
    check_report("remap_release_race", channel, line, spare);
    phy_config[channel].read_latency_min = 6;
    phy_config[channel].read_latency_max = 30;
  endtask

  task automatic test_remap_release_race(bit write_case);
    race_round(write_case ? 1 : 2, write_case);
  endtask

  // ==========================================================================
  // spare_load_in_reset
  // ==========================================================================

  // After a core reset the channel's core logic waits for its mclk_div2 side,
  // which first finishes the line it has started. SPARE_NEXT written in that
  // time must still load the allocator: the status shows it loaded, the
  // register reads it back, and a failed write takes it.
  task automatic check_spare_loaded(string what, int channel, logic [31:0] next);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] line;
    bit          seen;
    bit          done;

    registers.read_register(channel_register(channel, 6'h08), status);
    registers.read_register(channel_register(channel, 6'h00), value);
    if (status[0] !== 1'b1 || value !== next) begin
      scoreboard.fail(what, $sformatf("channel %0d after the reset: CHANNEL_STATUS %h, SPARE_NEXT %h, expected loaded with %h", channel, status, value, next));
    end

    line = 32'h0000_E800 + data_serial;
    phy_config[channel].fail_once[line] = 1;
    write_line(channel, line);
    wait_drained(what, 3000.0, done);
    check_report(what, channel, line, next);
  endtask

  // Round r holds the tx lane after the first beats of a line, pulses the
  // core reset, and lets the lane go offset ns after reg_req rises for
  // SPARE_NEXT
  task automatic spare_round_tx_held(int channel, int round, realtime offset);
    logic [31:0] next;
    logic [31:0] limit;
    realtime     start;

    next  = spare_base(channel) + 8 * round;
    limit = next + 8;
    for (int index = 0; index < 4; index++) begin
      write_line(channel, 32'h0000_E000 + 32'h10 * round + index);
    end
    start = $realtime;
    while (phy_tx_valid[channel] !== 1'b1 && $realtime - start < 2000.0) begin
      @(posedge mclk_sample[channel]);
    end
    if (phy_tx_valid[channel] !== 1'b1) begin
      scoreboard.fail("spare_load_in_reset", $sformatf("no line started on phy%0d", channel));
    end
    phy_config[channel].data_ready_percent = 0;
    #(10.0 + 3.3 * round);

    core_reset_pulse(8);
    registers.write_register(channel_register(channel, 6'h04), limit);
    scoreboard.check("spares", scoreboard.model.spare_load(channel, next, limit));
    phy_config[channel].spare_low  = next;
    phy_config[channel].spare_high = limit;
    if (offset < 0) begin
      phy_config[channel].data_ready_percent = 100;
      #(-offset);
      registers.write_register(channel_register(channel, 6'h00), next);
    end else begin
      fork
        registers.write_register(channel_register(channel, 6'h00), next);
        begin
          wait (reg_req === 1'b1);
          #(offset);
          phy_config[channel].data_ready_percent = 100;
        end
      join
    end
    check_spare_loaded("spare_load_in_reset", channel, next);
  endtask

  // The channel's mclk stops just after the core reset and runs again
  // offset ns after reg_req rises for SPARE_NEXT
  task automatic spare_round_mclk_stopped(int channel, int round, realtime offset);
    logic [31:0] next;
    logic [31:0] limit;

    next  = spare_base(channel) + 8 * round;
    limit = next + 8;
    for (int index = 0; index < 4; index++) begin
      write_line(channel, 32'h0000_E400 + 32'h10 * round + index);
    end
    wait_host_idle("spare_load_mclk_stopped", 1000.0);
    core_cycles(4 + 7 * round);

    fork
      core_reset_pulse(8);
      stop_mclk(channel);
    join
    registers.write_register(channel_register(channel, 6'h04), limit);
    scoreboard.check("spares", scoreboard.model.spare_load(channel, next, limit));
    phy_config[channel].spare_low  = next;
    phy_config[channel].spare_high = limit;
    fork
      registers.write_register(channel_register(channel, 6'h00), next);
      begin
        wait (reg_req === 1'b1);
        #(offset);
        start_mclk(channel);
      end
    join
    check_spare_loaded("spare_load_mclk_stopped", channel, next);
  endtask

  // A negative offset lets the lane go that long before SPARE_NEXT is written
  task automatic test_spare_load_in_reset();
    realtime offsets[3] = '{-6.0, 0.0, 45.0};
    for (int round = 0; round < 3; round++) begin
      spare_round_tx_held(round, round, offsets[round]);
    end
  endtask

  task automatic test_spare_load_mclk_stopped();
    realtime offsets[3] = '{5.0, 60.0, 160.0};
    for (int round = 0; round < 3; round++) begin
      spare_round_mclk_stopped(3 - round, round, offsets[round]);
    end
  endtask

  // ==========================================================================
  // reg_access_across_reset
  // ==========================================================================

  // A register access is cut by a core reset that falls at a swept time
  // after reg_req rises: before the core side takes it, after it and after
  // reg_ack. The access must be performed after the reset and acknowledged
  // only then. Kinds: 0 a SCRATCH write, 1 an ID or PARAMS read, 2 a
  // SPARE_NEXT write.
  realtime ack_rise_time;
  initial begin
    ack_rise_time = -1.0;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  // A write whose reg_ack rose before core_rst_n fell was done before the
  // reset, which then clears it, and may be done again after it. Either
  // value is right for it. SCRATCH is loaded once, because every round's
  // reset clears it.
  task automatic access_round(int round, int kind, realtime fall, int width);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] reset_value;
    logic [11:0] address;
    realtime     request_time;
    bit          acknowledged;

    case (kind)
      0: begin
        address  = 12'h008;
        expected = 32'hC0DE_0000 + round;
        if (round == 0) begin
          registers.write_register(address, 32'h1234_0000);
        end
      end
      1: begin
        address  = round % 2 ? 12'h004 : 12'h000;
        expected = round % 2 ? params_value : ID_VALUE;
      end
      default: begin
        address  = channel_register(round % 4, 6'h00);
        expected = spare_base(round % 4) + 32'h20 + round;
      end
    endcase

    fork
      if (kind == 1) begin
        registers.read_register(address, value);
      end else begin
        registers.write_register(address, expected);
      end
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        #(fall);
        core_reset_pulse(width);
      end
    join
    acknowledged = ack_rise_time > request_time && ack_rise_time <= core_reset_assert_time;
    scoreboard.note($sformatf("round %0d: core reset %0.1f ns after reg_req, %0d cycles, reg_ack %s", round, core_reset_assert_time - request_time, width,
                              acknowledged ? $sformatf("rose %0.1f ns before it", core_reset_assert_time - ack_rise_time) : "not yet risen"));

    if (kind == 1) begin
      if (value !== expected) begin
        scoreboard.fail("reg_access_across_reset", $sformatf("round %0d: read of %h cut by a core reset %0.1f ns after reg_req returned %h, expected %h", round, address, fall, value, expected));
      end
    end else begin
      core_cycles(40);
      registers.read_register(address, value);
      reset_value = 32'd0;
      if (value !== expected && !(acknowledged && value === reset_value)) begin
        scoreboard.fail("reg_access_across_reset", $sformatf("round %0d: %h reads %h after a write of %h cut by a core reset %0.1f ns after reg_req, %0d cycles wide", round, address, value, expected, fall, width));
      end
    end
  endtask

  task automatic test_reg_access_across_reset();
    for (int round = 0; round < 6; round++) begin
      access_round(round, 0, 3.0 + 11.0 * round, 3 + (round * 23) % 58);
    end
    access_round(6, 1, 13.0, 60);
    access_round(7, 1, 26.0, 33);
    access_round(8, 2, 18.0, 20);
    for (int channel = 0; channel < 4; channel++) begin
      write_line(channel, 32'h0000_9000);
      read_line(channel, 32'h0000_9000);
    end
    drain("reg_access_across_reset", 3000.0);
  endtask

  // ==========================================================================
  // phy_lanes_in_reset
  // ==========================================================================

  // The lane controls under mask must equal value before each of the coming
  // mclk edges. Returns 0 at the first edge that differs.
  task automatic expect_lanes(int channel, int edges, logic [3:0] mask, logic [3:0] value, string what, output bit met);
    met = 1;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      @(posedge mclk_sample[channel]);
      if ((lane_controls(channel) & mask) !== value) begin
        scoreboard.fail($sformatf("phy%0d", channel), $sformatf("%s, edge %0d: tx_cmd_valid %b tx_valid %b rx_rsp_ready %b rx_ready %b",
                                                               what, edge_index, phy_tx_cmd_valid[channel], phy_tx_valid[channel], phy_rx_rsp_ready[channel], phy_rx_ready[channel]));
        met = 0;
        return;
      end
    end
  endtask

  // Counting the coming edge as edge first, the readies are 0 up to edge
  // rise and 1 after it
  task automatic expect_ready_edge(int channel, int first, int rise, string what);
    bit met;
    expect_lanes(channel, rise - first + 1, 4'b0011, 4'b0000, $sformatf("rx ready 1 before edge %0d of %s, edges counted from %0d", rise, what, first), met);
    if (met) begin
      expect_lanes(channel, 1, 4'b0011, 4'b0011, $sformatf("rx ready not 1 after edge %0d of %s", rise, what), met);
    end
  endtask

  // Input A: mclkN_rst_n falls just after an edge that started a write on
  // both tx lanes, and mclkN stops low at its next fall. The clock restarts
  // with the reset released before its first rising edge.
  task automatic lanes_reset_stopped(int channel);
    realtime start;
    bit      found;
    bit      met;

    for (int index = 0; index < 3; index++) begin
      write_line(channel, 32'h0000_A500 + 32'h10 * channel + index);
    end
    start = $realtime;
    found = 0;
    while (!found && $realtime - start < 1000.0) begin
      @(posedge mclk[channel]);
      #(0.02);
      found = phy_tx_cmd_valid[channel] === 1'b1 && phy_tx_valid[channel] === 1'b1;
    end
    if (!found) begin
      scoreboard.fail($sformatf("phy%0d", channel), "no edge with tx_cmd_valid and tx_valid both 1 after a write");
      return;
    end
    mclk_reset_fall(channel);
    stop_mclk(channel);
    #(37.0 + 4.1 * channel);

    @(negedge mclk_free[channel]);
    #(0.05);
    mclk_run[channel] = 1'b1;
    #(0.2);
    mclk_rst_n[channel] = 1'b1;
    expect_lanes(channel, 1, 4'b1111, 4'b0000, "lane control high at the first mclk edge after the release", met);
    #(0.15);
    if (lane_controls(channel) !== 4'b0000) begin
      scoreboard.fail($sformatf("phy%0d", channel), $sformatf("lane controls %b just after the first mclk edge after the release", lane_controls(channel)));
    end
    if (met) begin
      expect_ready_edge(channel, 2, 6, "the release");
    end
    drain("phy_lanes_in_reset", 3000.0);
  endtask

  // Input B: mclkN_rst_n falls just after an edge at which tx_valid was 1
  // with the clock running, and all four controls are 0 at the next edge
  task automatic lanes_reset_running(int channel);
    realtime start;
    bit      found;
    bit      met;

    write_line(channel, 32'h0000_A600 + channel);
    start = $realtime;
    found = 0;
    while (!found && $realtime - start < 1000.0) begin
      @(posedge mclk_sample[channel]);
      found = phy_tx_valid[channel] === 1'b1;
    end
    if (!found) begin
      scoreboard.fail($sformatf("phy%0d", channel), "no tx beat after a write");
      return;
    end
    @(posedge mclk[channel]);
    #(0.03);
    mclk_reset_fall(channel);
    expect_lanes(channel, 3, 4'b1111, 4'b0000, "lane control high at an mclk edge in reset", met);
    #(19.0 + 2.3 * channel);
    mclk_release(channel);
    drain("phy_lanes_in_reset", 3000.0);
  endtask

  // Shift-mode clocking: released with no traffic so that every rx pointer
  // is zero, then held in mclk reset with the media clocks low. The resets
  // are released one scan_clk edge before scan_mode falls. From the first
  // edge of each restarted clock the readies must be 0 at edges 1 to 5 and
  // 1 after the fifth.
  task automatic lanes_scan_exit();
    drain("phy_lanes_in_reset", 3000.0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < 4; channel++) begin
        mclk_reset_fall(channel);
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
      stop_mclk(channel);
    end

    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1'b1;
    @(posedge scan_clk);
    #(1.0);
    for (int channel = 0; channel < 4; channel++) begin
      mclk_rst_n[channel] = 1'b1;
    end
    @(posedge scan_clk);
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1'b0;

    fork
      begin
        start_mclk(0);
        expect_ready_edge(0, 1, 5, "the restarted clock after scan_mode fell");
      end
      begin
        start_mclk(1);
        expect_ready_edge(1, 1, 5, "the restarted clock after scan_mode fell");
      end
      begin
        start_mclk(2);
        expect_ready_edge(2, 1, 5, "the restarted clock after scan_mode fell");
      end
      begin
        start_mclk(3);
        expect_ready_edge(3, 1, 5, "the restarted clock after scan_mode fell");
      end
    join
    core_cycles(40);

    for (int channel = 0; channel < 4; channel++) begin
      read_line(channel, 32'h0000_A700);
      write_line(channel, 32'h0000_A700);
      read_line(channel, 32'h0000_A700);
    end
    drain("phy_lanes_in_reset", 3000.0);
  endtask

  // Input A last: a design that keeps its lanes up through a stopped-clock
  // reset sends beats that the PHY has cancelled, and the run ends there
  task automatic test_phy_lanes_in_reset();
    lanes_scan_exit();
    for (int channel = 0; channel < 4; channel++) begin
      lanes_reset_running(channel);
    end
    for (int channel = 0; channel < 4; channel++) begin
      lanes_reset_stopped(channel);
    end
  endtask

  // ==========================================================================
  // response_starvation
  // ==========================================================================

  // Eight writes of channel 0 wait for their answers, and a read of channel 1
  // misses. The host then reads the eight lines back to back with
  // host_rsp_ready high, so hits could take every cycle of host_rsp_. The
  // missed read's response must start soon after its data reaches the channel,
  // with the hits still running. The stream lasts up to 8 us, and stops once
  // the response and 100 more hits are seen or the bound has passed.
  localparam realtime STARVATION_BOUND = 300.0;

  int      watched_id;
  realtime watched_first_beat;

  initial begin
    watched_id         = -1;
    watched_first_beat = -1.0;
  end

  always @(posedge core_sample) begin
    if (watched_id >= 0 && watched_first_beat < 0 && core_rst_n && host_rsp_valid === 1'b1 && host_rsp_id == watched_id) begin
      watched_first_beat = $realtime;
    end
  end

  task automatic test_response_starvation();
    realtime     stream_end;
    realtime     data_time;
    int unsigned hits_at_response;
    int unsigned hits_at_data;
    int unsigned hits_at_start;
    int          beats_before;
    int          next_line;
    int          latency;
    int          id;

    phy_config[0].hold_responses = 1;
    for (int index = 0; index < 8; index++) begin
      write_line(0, 32'h0000_F000 + index);
    end
    wait_host_idle("response_starvation", 1000.0);
    core_cycles(20);

    phy_config[1].read_latency_min = 40;
    phy_config[1].read_latency_max = 40;
    beats_before = rx_beats_seen[1];
    read_line(1, 32'h0000_F100);
    wait_host_idle("response_starvation", 1000.0);
    watched_id         = host.last_read_id;
    watched_first_beat = -1.0;
    data_time          = -1.0;

    stream_end       = $realtime + 8000.0;
    next_line        = 0;
    hits_at_response = 0;
    hits_at_start    = host.reads_accepted;
    hits_at_data     = 0;
    while ($realtime < stream_end) begin
      if (host.queue.size() < 2) begin
        read_line(0, 32'h0000_F000 + next_line % 8);
        next_line++;
      end
      @(posedge core_sample);
      if (data_time < 0 && rx_beats_seen[1] - beats_before >= 8) begin
        data_time    = last_rx_beat_time[1];
        hits_at_data = host.reads_accepted - hits_at_start;
      end
      if (watched_first_beat >= 0 && hits_at_response == 0) begin
        hits_at_response = host.reads_accepted;
      end
      if (hits_at_response != 0 && host.reads_accepted - hits_at_response >= 100) begin
        break;
      end
      if (data_time >= 0 && watched_first_beat < 0 && $realtime - data_time > STARVATION_BOUND + 200.0) begin
        break;
      end
    end
    host.flush();
    wait_host_idle("response_starvation", 1000.0);

    scoreboard.note($sformatf("%0d hits read, %0d of them before the media line reached channel 1 at %0.3f ns, first beat of its response %0.3f ns",
                              next_line, hits_at_data, data_time, watched_first_beat));
    if (data_time >= 0 && hits_at_data < 8) begin
      scoreboard.fail("response_starvation", $sformatf("only %0d hits accepted before the media line came back, so the stream was not running", hits_at_data));
    end
    if (data_time < 0) begin
      scoreboard.fail("response_starvation", "the missed read's line never reached phy1's rx lane");
    end else if (watched_first_beat < 0) begin
      scoreboard.fail("response_starvation", $sformatf("no response to the missed read %0.0f ns after its line reached the channel, with hits on host_rsp_; the bound is %0.0f ns", $realtime - data_time, STARVATION_BOUND));
    end else if (watched_first_beat - data_time > STARVATION_BOUND) begin
      scoreboard.fail("response_starvation", $sformatf("missed read answered %0.1f ns after its line reached the channel, with hits on host_rsp_; the bound is %0.0f ns", watched_first_beat - data_time, STARVATION_BOUND));
    end
    if (hits_at_response != 0 && host.reads_accepted - hits_at_response < 100) begin
      scoreboard.fail("response_starvation", $sformatf("only %0d hits accepted after the missed read's response, so it did not meet a running stream", host.reads_accepted - hits_at_response));
    end
    watched_id = -1;

    // an uncontended hit still takes 10 cycles
    wait_reads_answered("response_starvation", 3000.0);
    core_cycles(20);
    read_line(0, 32'h0000_F003);
    wait_host_idle("response_starvation", 1000.0);
    id = host.last_read_id;
    while (scoreboard.model.reads.exists(id)) begin
      @(posedge core_sample);
    end
    latency = int'(response.last_first_beat_cycle - 1 - host.last_read_cycle);
    if (latency != 10) begin
      scoreboard.fail("response_starvation", $sformatf("uncontended hit: first beat %0d cycles after acceptance, the interface gives 10", latency));
    end

    phy_config[0].hold_responses = 0;
    drain("response_starvation", 3000.0);
  endtask

  // ==========================================================================
  // reg_ack_held_across_reset
  // ==========================================================================

  // The bench drives the register port itself, as a host that keeps reg_req
  // at 1 for some cycles after it has sampled reg_ack at 1 (Interface,
  // Section 3.1 sets no limit), and raises it again for the next access at
  // the first edge that samples reg_ack at 0. A core reset or a cfg reset
  // falls while the request is held. The port must wait for reg_req to fall
  // and must not perform the access again, and the next access must get its
  // own acknowledge and its own data. In other rounds the reset clears
  // reg_ack before the host can sample it, and the access must then be
  // performed again after the reset.

  // Events that a round starts from the host: 0 none, 1 a core reset, 2 a
  // cfg reset, at the edge that samples reg_ack at 1 (after that many edges)
  int          held_reset_kind;
  int          held_reset_edges;
  int          held_reset_width;
  event        held_acknowledged;

  // One access at the edge the caller waited for. hold is the number of
  // edges that sample reg_req at 1 after the one that samples reg_ack at 1.
  // Ends at the first edge that samples reg_ack at 0 after reg_req fell.
  task automatic held_access(bit write, logic [11:0] address, logic [31:0] data, int hold, output logic [31:0] value);
    int    waited;
    int    ack_cycles;
    bit    quiet;
    logic  previous;
    string access_name;
    access_name = write ? "write" : "read";
    value = 'x;
    if (cfg_rst_n !== 1'b1) begin
      wait (cfg_rst_n === 1'b1);
      ack_cycles = 13;
    end else begin
      ack_cycles = 8;
    end
    quiet = registers.core_quiet_since(100.0 * 8);
    #(DRIVE_SKEW);
    own_req   = 1'b1;
    own_write = write;
    own_addr  = address;
    own_wdata = data;

    waited = 0;
    do begin
      @(posedge cfg_sample);
      waited++;
      if (waited == ack_cycles + 2 && quiet && registers.core_quiet_since(100.0 * 8)) begin
        scoreboard.fail("reg_ack_held_across_reset", $sformatf("no acknowledge within %0d cfg_clk cycles for %s of %h", ack_cycles, access_name, address));
      end
      if (waited > 400) begin
        scoreboard.fail("reg_ack_held_across_reset", $sformatf("no acknowledge for %s of %h", access_name, address));
        #(DRIVE_SKEW);
        own_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    -> held_acknowledged;

    // reg_ack may fall with a reset here, and must not rise again
    previous = 1'b1;
    for (int edge_index = 0; edge_index < hold; edge_index++) begin
      @(posedge cfg_sample);
      if (reg_ack === 1'b1 && previous !== 1'b1) begin
        scoreboard.fail("reg_ack_held_across_reset", $sformatf("a second acknowledge for the %s of %h, %0d cycles after the first, with reg_req still 1", access_name, address, edge_index + 1));
      end
      previous = reg_ack;
    end
    #(DRIVE_SKEW);
    own_req = 1'b0;

    waited = 0;
    do begin
      @(posedge cfg_sample);
      waited++;
      if (waited == 10 && registers.core_quiet_since(100.0 * 8) && cfg_rst_n === 1'b1) begin
        scoreboard.fail("reg_ack_held_across_reset", $sformatf("acknowledge of %h still high 8 cfg_clk cycles after reg_req fell", address));
      end
      if (waited > 400) begin
        scoreboard.fail("reg_ack_held_across_reset", $sformatf("acknowledge of %h never fell", address));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  // The reset of a round, started from the edge that samples reg_ack at 1;
  // it falls a little after a later edge
  initial begin
    held_reset_kind = 0;
    forever begin
      @(held_acknowledged);
      if (held_reset_kind != 0) begin
        repeat (held_reset_edges) @(posedge cfg_sample);
        #(SAMPLE_LEAD + 0.35);
        if (held_reset_kind == 1) begin
          core_reset_pulse(held_reset_width);
        end else begin
          cfg_rst_n = 1'b0;
          #(held_reset_width * 1.0);
          cfg_rst_n = 1'b1;
        end
      end
    end
  end

  // A core reset that falls between the edge that registers reg_ack at 1
  // and the next one, so that the host never samples it
  task automatic cut_before_sample(realtime after_rise, int width);
    wait (reg_ack === 1'b1);
    #(after_rise);
    core_reset_pulse(width);
  endtask

  task automatic expect_value(string what, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      scoreboard.fail("reg_ack_held_across_reset", $sformatf("%s returned %h, expected %h", what, value, expected));
    end
  endtask

  // One round: SCRATCH is loaded with A, read with the request held for hold
  // edges after reg_ack while a reset of kind falls after edges edges, and
  // the next access follows at once: 0 a write of B to SCRATCH and a read of
  // it, 1 a read of ID, 2 a read of PARAMS.
  task automatic held_round(int round, int kind, int hold, int edges, int width, int next);
    logic [31:0] value;
    logic [31:0] a_value;
    logic [31:0] b_value;
    string       reset_name;
    reset_name = kind == 1 ? "core reset" : "cfg reset";
    a_value = 32'hA000_0000 + round;
    b_value = 32'hB000_0000 + round;
    scoreboard.note($sformatf("round %0d: %s %0d edges after reg_ack, reg_req held %0d edges, width %0d%s", round,
                              reset_name, edges, hold, width, kind == 1 ? " cycles" : " ns"));
    @(posedge cfg_sample);
    held_access(1, 12'h008, a_value, 0, value);
    held_reset_kind  = kind;
    held_reset_edges = edges;
    held_reset_width = width;
    held_access(0, 12'h008, 32'h0, hold, value);
    held_reset_kind  = 0;
    expect_value($sformatf("round %0d: the held read of SCRATCH", round), value, a_value);
    case (next)
      0: begin
        held_access(1, 12'h008, b_value, 0, value);
        // a core reset clears SCRATCH, so only one after the write is wrong
        held_access(0, 12'h008, 32'h0, 0, value);
        expect_value($sformatf("round %0d: SCRATCH after the write of %h that followed the held read", round, b_value), value, b_value);
      end
      1: begin
        held_access(0, 12'h000, 32'h0, 0, value);
        expect_value($sformatf("round %0d: the read of ID that followed the held read", round), value, ID_VALUE);
      end
      default: begin
        held_access(0, 12'h004, 32'h0, 0, value);
        expect_value($sformatf("round %0d: the read of PARAMS that followed the held read", round), value, params_value);
      end
    endcase
    core_cycles(30);
  endtask

  // A round whose core reset clears reg_ack before the host samples it: the
  // read must be performed again after the reset, and so returns the reset
  // value of SCRATCH
  task automatic unseen_round(int round, realtime after_rise, int width, int hold, int next);
    logic [31:0] value;
    scoreboard.note($sformatf("round %0d: core reset %0.1f ns after reg_ack rose, width %0d, reg_req held %0d edges", round, after_rise, width, hold));
    @(posedge cfg_sample);
    held_access(1, 12'h008, 32'hC000_0000 + round, 0, value);
    fork
      held_access(0, 12'h008, 32'h0, hold, value);
      cut_before_sample(after_rise, width);
    join
    expect_value($sformatf("round %0d: the read of SCRATCH cut before its acknowledge was sampled", round), value, 32'h0);
    if (next == 1) begin
      held_access(0, 12'h000, 32'h0, 0, value);
      expect_value($sformatf("round %0d: the read of ID that followed the cut read", round), value, ID_VALUE);
    end else begin
      held_access(1, 12'h008, 32'hD000_0000 + round, 0, value);
      held_access(0, 12'h008, 32'h0, 0, value);
      expect_value($sformatf("round %0d: SCRATCH after the write that followed the cut read", round), value, 32'hD000_0000 + round);
    end
    core_cycles(30);
  endtask

  task automatic test_reg_ack_held_across_reset();
    wait_host_idle("reg_ack_held_across_reset", 1000.0);
    own_host = 1;
    // The case as first found: held 9 edges, an 11 ns core reset just after
    // the edge that samples reg_ack
    held_round(0, 1, 9, 0, 12, 0);
    held_round(1, 1, 9, 0, 12, 1);
    // Held 4 to 40 edges, the core reset after 0 to 3 edges and 3 to 60
    // cycles wide, so that reg_req falls in the reset and after it
    held_round(2, 1, 4, 0, 3, 2);
    held_round(3, 1, 4, 2, 60, 0);
    held_round(4, 1, 17, 5, 33, 1);
    held_round(5, 1, 40, 3, 58, 0);
    held_round(6, 1, 6, 1, 20, 2);
    // cfg resets of 25 to 95 ns, in the hold and past its end
    held_round(7, 2, 9, 0, 25, 0);
    held_round(8, 2, 4, 1, 95, 1);
    held_round(9, 2, 30, 4, 40, 2);
    // reg_ack registered and cleared before the host sampled it
    unseen_round(10, 0.2, 12, 9, 0);
    unseen_round(11, 4.0, 30, 4, 1);
    unseen_round(12, 8.4, 5, 20, 0);
    own_host = 0;
    for (int channel = 0; channel < 4; channel++) begin
      write_line(channel, 32'h0000_9100);
      read_line(channel, 32'h0000_9100);
    end
    drain("reg_ack_held_across_reset", 3000.0);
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
    data_serial = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "remap_release_deadlock";
    end
    scoreboard.test = test;

    power_on();
    case (test)
      "remap_release_deadlock":   configure(4'b0001);
      "remap_release_race_read":  configure(4'b0100);
      "remap_release_race_write": configure(4'b0010);
      default:                    configure(4'b0000);
    endcase

    case (test)
      "remap_release_deadlock":   test_remap_release_deadlock();
      "remap_release_race_read":  test_remap_release_race(0);
      "remap_release_race_write": test_remap_release_race(1);
      "spare_load_in_reset":      test_spare_load_in_reset();
      "spare_load_mclk_stopped":  test_spare_load_mclk_stopped();
      "reg_access_across_reset":  test_reg_access_across_reset();
      "phy_lanes_in_reset": begin
        scoreboard.error_limit = 40;
        test_phy_lanes_in_reset();
      end
      "response_starvation":      test_response_starvation();
      "reg_ack_held_across_reset": test_reg_ack_held_across_reset();
      default:                    scoreboard.fail("bench", $sformatf("unknown test %s", test));
    endcase

    phy0.final_check();
    phy1.final_check();
    phy2.final_check();
    phy3.final_check();
    scoreboard.final_check();
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", scoreboard.errors);
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(40000.0);
    scoreboard.fail("watchdog", $sformatf("test %s still running at 40000 ns", test));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
