// ============================================================================
// wpq_deep_queue_tb.sv : long write chains and remap re-failures
// ============================================================================

`timescale 1ns / 1ps

module wpq_deep_queue_tb;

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
  logic mclk[4];
  logic mclk_sample[4];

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
        #(MCLK_PERIOD / 2.0) mclk[channel] = ~mclk[channel];
      end
    end

    initial begin
      mclk_sample[channel] = 1'b0;
      #(0.05 + mclk_phase[channel] - SAMPLE_LEAD + MCLK_PERIOD / 2.0);
      forever begin
        mclk_sample[channel] = ~mclk_sample[channel];
        #(MCLK_PERIOD / 2.0);
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic cfg_rst_n;
  logic mclk_rst_n[4];

  // Every reset falls 10 ps into the run, with the design's assertions off until then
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

  task automatic power_on();
    #(43.1);
    core_rst_n = 1'b1;
    #(2.9);
    for (int channel = 0; channel < 4; channel++) begin
      mclk_rst_n[channel] = 1'b1;
      #(1.1);
    end
    cfg_rst_n = 1'b1;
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

  wpq_reg_driver registers (
    .cfg_sample (cfg_sample),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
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
  // Helpers
  // ==========================================================================

  int unsigned data_serial;
  int          match_entries;

  localparam logic [31:0] SPARE_BASE  = 32'h4000_0000;
  localparam logic [31:0] SPARE_COUNT = 32'd64;

  function automatic host_line_t line_of(int channel, logic [31:0] address);
    return {address, channel[1:0]};
  endfunction

  function automatic logic [31:0] spare_base(int channel);
    return SPARE_BASE + channel * 32'h0100_0000;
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

  // Every request answered and every write completed at the media
  task automatic wait_drained(string what, realtime limit);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge core_sample);
      if (host.idle() && scoreboard.model.outstanding_reads() == 0 && pending_writes() == 0 && scoreboard.model.due_report_count() == 0
          && phy0.busy() + phy1.busy() + phy2.busy() + phy3.busy() == 0) begin
        break;
      end
      if ($realtime - start > limit) begin
        scoreboard.fail(what, $sformatf("not drained after %0.0f ns: %0d queued requests, %0d reads outstanding, %0d writes pending",
                                        limit, host.queue.size(), scoreboard.model.outstanding_reads(), pending_writes()));
        host.flush();
        break;
      end
    end
    core_cycles(40);
  endtask

  task automatic wait_host_idle(realtime limit);
    realtime start;
    start = $realtime;
    while (!host.idle() && $realtime - start < limit) begin
      @(posedge core_sample);
    end
    if (!host.idle()) begin
      scoreboard.fail("host_req", $sformatf("requests not accepted after %0.0f ns", limit));
      host.flush();
    end
  endtask

  task automatic load_spares(int channel, logic [31:0] next, logic [31:0] limit);
    registers.write_register(12'h100 + 12'h40 * channel + 12'h04, limit);
    scoreboard.check("spares", scoreboard.model.spare_load(channel, next, limit));
    registers.write_register(12'h100 + 12'h40 * channel, next);
    phy_config[channel].spare_low  = next;
    phy_config[channel].spare_high = limit;
  endtask

  task automatic configure();
    logic [31:0] value;
    registers.read_register(12'h004, value);
    match_entries                  = value[7:0];
    match_entries_limit            = match_entries;
    scoreboard.model.match_entries = match_entries;
    if ($isunknown(value) || match_entries < 32 || match_entries > 160) begin
      scoreboard.fail("reg", $sformatf("PARAMS %h", value));
    end
    for (int channel = 0; channel < 4; channel++) begin
      load_spares(channel, spare_base(channel), spare_base(channel) + SPARE_COUNT);
    end
  endtask

  // ==========================================================================
  // successor_chain
  // ==========================================================================

  // One line per channel is written once for every match entry while the
  // write answers wait at the PHYs, so entry k is followed by entry k + 1 and
  // every entry of the array starts its successor when it completes.
  task automatic test_successor_chain();
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 1;
      phy_config[channel].hold_reads     = 0;
    end
    for (int index = 0; index < match_entries; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        write_line(channel, 32'h0000_A000 + channel);
      end
    end
    wait_host_idle(10000.0);
    core_cycles(20);
    for (int channel = 0; channel < 4; channel++) begin
      phy_config[channel].hold_responses = 0;
      phy_config[channel].hold_reads     = 1;
    end
    wait_drained("successor_chain", 10000.0);
    for (int channel = 0; channel < 4; channel++) begin
      read_line(channel, 32'h0000_A000 + channel);
    end
    wait_drained("successor_chain", 5000.0);
  endtask

  // ==========================================================================
  // spare_refailure
  // ==========================================================================

  // With the reports held, line k of a channel fails and takes remap entry k
  // with spare 2k. The write to that spare fails too, so the entry takes
  // spare 2k + 1 again. Each report must name the second spare.
  localparam int REFAILED_LINES = 16;

  task automatic test_spare_refailure();
    logic [31:0] line;
    logic [31:0] second_spare;
    realtime     start;
    bit          all_seen;
    bit          found;

    remap.hold = 1;
    for (int index = 0; index < REFAILED_LINES; index++) begin
      line = 32'h0000_B000 + index;
      for (int channel = 0; channel < 4; channel++) begin
        phy_config[channel].fail_once[line] = 1;
        phy_config[channel].fail_write_number[spare_base(channel) + 2 * index] = 1;
        write_line(channel, line);
      end
      start = $realtime;
      do begin
        @(posedge core_sample);
        all_seen = 1;
        for (int channel = 0; channel < 4; channel++) begin
          if (!phy_config[channel].writes_seen.exists(spare_base(channel) + 2 * index + 1)) begin
            all_seen = 0;
          end
        end
      end while (!all_seen && $realtime - start < 3000.0);
      if (!all_seen) begin
        scoreboard.fail("spare_refailure", $sformatf("line %h was not written to its second spare within 3000 ns", line));
      end
    end

    remap.hold = 0;
    wait_drained("spare_refailure", 20000.0);

    for (int index = 0; index < REFAILED_LINES; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        line         = 32'h0000_B000 + index;
        second_spare = spare_base(channel) + 2 * index + 1;
        found        = 0;
        foreach (remap.accepted[report]) begin
          if (remap.accepted[report].channel == channel && remap.accepted[report].line == line) begin
            found = 1;
            if (remap.accepted[report].error || remap.accepted[report].spare !== second_spare) begin
              scoreboard.fail("spare_refailure", $sformatf("channel %0d line %h reported with spare %h error %b, expected spare %h",
                                                           channel, line, remap.accepted[report].spare, remap.accepted[report].error, second_spare));
            end
          end
        end
        if (!found) begin
          scoreboard.fail("spare_refailure", $sformatf("channel %0d line %h was never reported", channel, line));
        end
      end
    end

    for (int index = 0; index < REFAILED_LINES; index++) begin
      for (int channel = 0; channel < 4; channel++) begin
        read_line(channel, spare_base(channel) + 2 * index + 1);
      end
    end
    wait_drained("spare_refailure", 10000.0);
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
      test = "successor_chain";
    end
    scoreboard.test = test;

    power_on();
    configure();

    case (test)
      "successor_chain": test_successor_chain();
      "spare_refailure": test_spare_refailure();
      default:           scoreboard.fail("bench", $sformatf("unknown test %s", test));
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
    #(60000.0);
    scoreboard.fail("watchdog", $sformatf("test %s still running at 60000 ns", test));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
