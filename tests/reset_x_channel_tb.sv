// ============================================================================
// reset_x_channel_tb.sv : four-state reset run of the channel partition
// ============================================================================

`timescale 1ns / 1ps

module reset_x_channel_tb;

  import wpq_pkg::*;

  localparam realtime SETTLE = 500.0;
  localparam realtime HOLD   = 500.0;
  localparam realtime AFTER  = 1000.0;

  // ==========================================================================
  // Ports, every input at a known idle value
  // ==========================================================================

  logic                         core_clk   = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         mclk       = 1'b0;
  logic                         mclk_rst_n = 1'b0;
  logic                         scan_clk   = 1'b0;
  logic                         scan_mode  = 1'b0;
  logic                         scan_en    = 1'b0;
  logic [7:0]                   scan_in    = '0;
  logic [7:0]                   scan_out;

  logic                         search_valid     = 1'b0;
  logic                         search_write     = 1'b0;
  logic [CHANNEL_LINE_BITS-1:0] search_line      = '0;
  logic [SLOT_BITS-1:0]         search_slot      = '0;
  logic [ID_BITS-1:0]           search_id        = '0;
  logic [RSP_BITS-1:0]          search_tag       = '0;
  logic                         hit_valid;
  logic                         hit_hit;
  logic [RSP_BITS-1:0]          hit_tag;
  logic [SLOT_BITS-1:0]         hit_slot;
  logic                         free_entry;
  logic [1:0]                   free_read;
  logic                         free_slot_valid;
  logic [SLOT_BITS-1:0]         free_slot;

  logic                         drain_req_valid;
  logic [SLOT_BITS-1:0]         drain_req_slot;
  logic                         drain_req_ack    = 1'b0;
  logic                         drain_data_valid = 1'b0;
  logic [WORD_BITS-1:0]         drain_data       = '0;
  logic                         rdata_valid;
  logic                         rdata_ready      = 1'b1;
  logic [ID_BITS-1:0]           rdata_id;
  logic [WORD_BITS-1:0]         rdata_data;
  logic                         rdata_last;
  logic                         rdata_error;

  logic                         remap_valid;
  logic [CHANNEL_LINE_BITS-1:0] remap_line;
  logic [CHANNEL_LINE_BITS-1:0] remap_spare;
  logic                         remap_error;
  logic                         remap_ack        = 1'b0;
  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_next   = '0;
  logic                         cfg_spare_load   = 1'b0;
  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_limit  = '0;
  logic [CHANNEL_LINE_BITS-1:0] status_spare_next;
  logic                         status_spare_loaded;
  logic [7:0]                   status_queue_level;
  logic                         status_write_done;
  logic                         status_write_fail;
  logic                         status_ecc_corrected;
  logic                         status_ecc_uncorrectable;
  logic                         status_remap;

  logic                         phy_tx_cmd_valid;
  logic                         phy_tx_cmd_ready = 1'b1;
  logic                         phy_tx_cmd_write;
  logic [TAG_BITS-1:0]          phy_tx_cmd_tag;
  logic [CHANNEL_LINE_BITS-1:0] phy_tx_cmd_addr;
  logic                         phy_tx_valid;
  logic                         phy_tx_ready     = 1'b1;
  logic                         phy_tx_first;
  logic [BEAT_BITS-1:0]         phy_tx_data;
  logic                         phy_rx_rsp_valid = 1'b0;
  logic                         phy_rx_rsp_ready;
  logic [1:0]                   phy_rx_rsp_kind  = '0;
  logic [TAG_BITS-1:0]          phy_rx_rsp_tag   = '0;
  logic                         phy_rx_valid     = 1'b0;
  logic                         phy_rx_ready;
  logic                         phy_rx_first     = 1'b0;
  logic [BEAT_BITS-1:0]         phy_rx_data      = '0;

  wpq_channel dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.476 core_clk = ~core_clk;
  always #0.625 mclk     = ~mclk;
  always #5.0   scan_clk = ~scan_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic checking = 1'b0;

  reset_x_check #(
    .WIDTH(24),
    .NAMES({"hit_valid hit_hit free_entry free_read[1] free_read[0] free_slot_valid ",
            "drain_req_valid rdata_valid rdata_last rdata_error remap_valid remap_error ",
            "status_spare_loaded status_write_done status_write_fail status_ecc_corrected ",
            "status_ecc_uncorrectable status_remap phy_tx_cmd_valid phy_tx_cmd_write ",
            "phy_tx_valid phy_tx_first phy_rx_rsp_ready phy_rx_ready"})
  ) check (
    .clock  (core_clk),
    .enable (checking),
    .control({hit_valid, hit_hit, free_entry, free_read, free_slot_valid,
              drain_req_valid, rdata_valid, rdata_last, rdata_error, remap_valid, remap_error,
              status_spare_loaded, status_write_done, status_write_fail, status_ecc_corrected,
              status_ecc_uncorrectable, status_remap, phy_tx_cmd_valid, phy_tx_cmd_write,
              phy_tx_valid, phy_tx_first, phy_rx_rsp_ready, phy_rx_ready})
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
    core_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    #(AFTER);
    close_phase("all resets");

    core_rst_n = 1'b0;
    #(HOLD);
    core_rst_n = 1'b1;
    #(AFTER);
    close_phase("core_rst_n alone");

    mclk_rst_n = 1'b0;
    #(HOLD);
    mclk_rst_n = 1'b1;
    #(AFTER);
    close_phase("mclk_rst_n alone");

    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
