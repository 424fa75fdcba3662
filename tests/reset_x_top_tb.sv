// ============================================================================
// reset_x_top_tb.sv : four-state reset run of the top level
// ============================================================================

`timescale 1ns / 1ps

module reset_x_top_tb;

  import wpq_pkg::*;

  localparam realtime SETTLE = 500.0;
  localparam realtime HOLD   = 500.0;
  localparam realtime AFTER  = 1000.0;

  // ==========================================================================
  // Ports, every input at a known idle value
  // ==========================================================================

  logic                         core_clk    = 1'b0;
  logic                         core_rst_n  = 1'b0;
  logic                         cfg_clk     = 1'b0;
  logic                         cfg_rst_n   = 1'b0;
  logic                         mclk0       = 1'b0;
  logic                         mclk1       = 1'b0;
  logic                         mclk2       = 1'b0;
  logic                         mclk3       = 1'b0;
  logic                         mclk0_rst_n = 1'b0;
  logic                         mclk1_rst_n = 1'b0;
  logic                         mclk2_rst_n = 1'b0;
  logic                         mclk3_rst_n = 1'b0;

  logic                         scan_clk    = 1'b0;
  logic                         scan_mode   = 1'b0;
  logic                         scan_en     = 1'b0;
  logic [35:0]                  scan_in     = '0;
  logic [35:0]                  scan_out;

  logic                         host_req_valid   = 1'b0;
  logic                         host_req_ready;
  logic                         host_req_write   = 1'b0;
  logic [LINE_BITS-1:0]         host_req_line    = '0;
  logic [ID_BITS-1:0]           host_req_id      = '0;
  logic [HOST_DATA_BITS-1:0]    host_req_data    = '0;
  logic                         host_req_last    = 1'b0;

  logic                         host_rsp_valid;
  logic                         host_rsp_ready   = 1'b1;
  logic [ID_BITS-1:0]           host_rsp_id;
  logic [HOST_DATA_BITS-1:0]    host_rsp_data;
  logic                         host_rsp_last;
  logic                         host_rsp_error;

  logic                         host_remap_valid;
  logic                         host_remap_ready = 1'b1;
  logic [1:0]                   host_remap_channel;
  logic [CHANNEL_LINE_BITS-1:0] host_remap_line;
  logic [CHANNEL_LINE_BITS-1:0] host_remap_spare;
  logic                         host_remap_error;

  logic                         reg_req          = 1'b0;
  logic                         reg_write        = 1'b0;
  logic [11:0]                  reg_addr         = '0;
  logic [31:0]                  reg_wdata        = '0;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;

  logic                         phy0_tx_cmd_valid;
  logic                         phy0_tx_cmd_ready = 1'b1;
  logic                         phy0_tx_cmd_write;
  logic [TAG_BITS-1:0]          phy0_tx_cmd_tag;
  logic [CHANNEL_LINE_BITS-1:0] phy0_tx_cmd_addr;
  logic                         phy0_tx_valid;
  logic                         phy0_tx_ready     = 1'b1;
  logic                         phy0_tx_first;
  logic [BEAT_BITS-1:0]         phy0_tx_data;
  logic                         phy0_rx_rsp_valid = 1'b0;
  logic                         phy0_rx_rsp_ready;
  logic [1:0]                   phy0_rx_rsp_kind  = '0;
  logic [TAG_BITS-1:0]          phy0_rx_rsp_tag   = '0;
  logic                         phy0_rx_valid     = 1'b0;
  logic                         phy0_rx_ready;
  logic                         phy0_rx_first     = 1'b0;
  logic [BEAT_BITS-1:0]         phy0_rx_data      = '0;

  logic                         phy1_tx_cmd_valid;
  logic                         phy1_tx_cmd_ready = 1'b1;
  logic                         phy1_tx_cmd_write;
  logic [TAG_BITS-1:0]          phy1_tx_cmd_tag;
  logic [CHANNEL_LINE_BITS-1:0] phy1_tx_cmd_addr;
  logic                         phy1_tx_valid;
  logic                         phy1_tx_ready     = 1'b1;
  logic                         phy1_tx_first;
  logic [BEAT_BITS-1:0]         phy1_tx_data;
  logic                         phy1_rx_rsp_valid = 1'b0;
  logic                         phy1_rx_rsp_ready;
  logic [1:0]                   phy1_rx_rsp_kind  = '0;
  logic [TAG_BITS-1:0]          phy1_rx_rsp_tag   = '0;
  logic                         phy1_rx_valid     = 1'b0;
  logic                         phy1_rx_ready;
  logic                         phy1_rx_first     = 1'b0;
  logic [BEAT_BITS-1:0]         phy1_rx_data      = '0;

  logic                         phy2_tx_cmd_valid;
  logic                         phy2_tx_cmd_ready = 1'b1;
  logic                         phy2_tx_cmd_write;
  logic [TAG_BITS-1:0]          phy2_tx_cmd_tag;
  logic [CHANNEL_LINE_BITS-1:0] phy2_tx_cmd_addr;
  logic                         phy2_tx_valid;
  logic                         phy2_tx_ready     = 1'b1;
  logic                         phy2_tx_first;
  logic [BEAT_BITS-1:0]         phy2_tx_data;
  logic                         phy2_rx_rsp_valid = 1'b0;
  logic                         phy2_rx_rsp_ready;
  logic [1:0]                   phy2_rx_rsp_kind  = '0;
  logic [TAG_BITS-1:0]          phy2_rx_rsp_tag   = '0;
  logic                         phy2_rx_valid     = 1'b0;
  logic                         phy2_rx_ready;
  logic                         phy2_rx_first     = 1'b0;
  logic [BEAT_BITS-1:0]         phy2_rx_data      = '0;

  logic                         phy3_tx_cmd_valid;
  logic                         phy3_tx_cmd_ready = 1'b1;
  logic                         phy3_tx_cmd_write;
  logic [TAG_BITS-1:0]          phy3_tx_cmd_tag;
  logic [CHANNEL_LINE_BITS-1:0] phy3_tx_cmd_addr;
  logic                         phy3_tx_valid;
  logic                         phy3_tx_ready     = 1'b1;
  logic                         phy3_tx_first;
  logic [BEAT_BITS-1:0]         phy3_tx_data;
  logic                         phy3_rx_rsp_valid = 1'b0;
  logic                         phy3_rx_rsp_ready;
  logic [1:0]                   phy3_rx_rsp_kind  = '0;
  logic [TAG_BITS-1:0]          phy3_rx_rsp_tag   = '0;
  logic                         phy3_rx_valid     = 1'b0;
  logic                         phy3_rx_ready;
  logic                         phy3_rx_first     = 1'b0;
  logic [BEAT_BITS-1:0]         phy3_rx_data      = '0;
  wpq_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The four mclk run in different phases, as four PHYs would
  always #0.476 core_clk = ~core_clk;
  always #5.0   cfg_clk  = ~cfg_clk;
  always #5.0   scan_clk = ~scan_clk;

  initial begin
    #0.11;
    forever #0.625 mclk0 = ~mclk0;
  end

  initial begin
    #0.37;
    forever #0.625 mclk1 = ~mclk1;
  end

  initial begin
    #0.53;
    forever #0.625 mclk2 = ~mclk2;
  end

  initial begin
    #0.89;
    forever #0.625 mclk3 = ~mclk3;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic checking = 1'b0;

  reset_x_check #(
    .WIDTH(31),
    .NAMES({"host_req_ready host_rsp_valid host_rsp_last host_rsp_error host_remap_valid ",
            "host_remap_error reg_ack ",
            "phy0_tx_cmd_valid phy0_tx_cmd_write phy0_tx_valid phy0_tx_first phy0_rx_rsp_ready phy0_rx_ready ",
            "phy1_tx_cmd_valid phy1_tx_cmd_write phy1_tx_valid phy1_tx_first phy1_rx_rsp_ready phy1_rx_ready ",
            "phy2_tx_cmd_valid phy2_tx_cmd_write phy2_tx_valid phy2_tx_first phy2_rx_rsp_ready phy2_rx_ready ",
            "phy3_tx_cmd_valid phy3_tx_cmd_write phy3_tx_valid phy3_tx_first phy3_rx_rsp_ready phy3_rx_ready"})
  ) check (
    .clock  (core_clk),
    .enable (checking),
    .control({host_req_ready, host_rsp_valid, host_rsp_last, host_rsp_error, host_remap_valid,
              host_remap_error, reg_ack,
              phy0_tx_cmd_valid, phy0_tx_cmd_write, phy0_tx_valid, phy0_tx_first, phy0_rx_rsp_ready, phy0_rx_ready,
              phy1_tx_cmd_valid, phy1_tx_cmd_write, phy1_tx_valid, phy1_tx_first, phy1_rx_rsp_ready, phy1_rx_ready,
              phy2_tx_cmd_valid, phy2_tx_cmd_write, phy2_tx_valid, phy2_tx_first, phy2_rx_rsp_ready, phy2_rx_ready,
              phy3_tx_cmd_valid, phy3_tx_cmd_write, phy3_tx_valid, phy3_tx_first, phy3_rx_rsp_ready, phy3_rx_ready})
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic close_phase(string phase);
    if (check.report(phase) == 0) begin
      passed++;
      $display("PASS %s: every control output known", phase);
    end else begin
      failed++;
      $display("FAIL %s: control outputs unknown, listed above", phase);
    end
    check.clear();
  endtask

  // Outputs are checked from the moment every reset has acted to the end
  initial begin
    #(SETTLE);
    checking = 1'b1;
    #(HOLD);
    {core_rst_n, cfg_rst_n, mclk0_rst_n, mclk1_rst_n, mclk2_rst_n, mclk3_rst_n} = '1;
    #(AFTER);
    close_phase("all resets");

    core_rst_n = 1'b0;
    #(HOLD);
    core_rst_n = 1'b1;
    #(AFTER);
    close_phase("core_rst_n alone");

    cfg_rst_n = 1'b0;
    #(HOLD);
    cfg_rst_n = 1'b1;
    #(AFTER);
    close_phase("cfg_rst_n alone");

    mclk0_rst_n = 1'b0;
    #(HOLD);
    mclk0_rst_n = 1'b1;
    #(AFTER);
    close_phase("mclk0_rst_n alone");

    mclk1_rst_n = 1'b0;
    #(HOLD);
    mclk1_rst_n = 1'b1;
    #(AFTER);
    close_phase("mclk1_rst_n alone");

    mclk2_rst_n = 1'b0;
    #(HOLD);
    mclk2_rst_n = 1'b1;
    #(AFTER);
    close_phase("mclk2_rst_n alone");

    mclk3_rst_n = 1'b0;
    #(HOLD);
    mclk3_rst_n = 1'b1;
    #(AFTER);
    close_phase("mclk3_rst_n alone");

    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
