// ============================================================================
// wpq_tb_pkg.sv : bench settings, SEC-DED code and PHY options
// ============================================================================

`timescale 1ns / 1ps

package wpq_tb_pkg;

  // ==========================================================================
  // SEC-DED (72,64)
  // ==========================================================================

  // Hsiao code: the 56 columns of weight three in ascending order, then the
  // first eight of weight five. Check bit k is the parity of the data bits
  // whose column has bit k set, so mask k holds those bits. The masks are
  // formed once at elaboration.
  function automatic logic [7:0][63:0] secded_masks();
    logic [7:0][63:0] masks;
    int               bit_index;
    masks     = '0;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 1; value < 256; value++) begin
        if ($countones(value) == weight && bit_index < 64) begin
          for (int check = 0; check < 8; check++) begin
            masks[check][bit_index] = value[check];
          end
          bit_index++;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] SECDED_MASKS = secded_masks();

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    for (int index = 0; index < 8; index++) begin
      check[index] = ^(data & SECDED_MASKS[index]);
    end
    return check;
  endfunction

  function automatic logic [71:0] secded_encode(logic [63:0] data);
    return {secded_check(data), data};
  endfunction

  function automatic logic [7:0] secded_syndrome(logic [71:0] beat);
    return secded_check(beat[63:0]) ^ beat[71:64];
  endfunction

  // ==========================================================================
  // Bench timing
  // ==========================================================================

  // Every component samples the design's outputs SAMPLE_LEAD before a rising
  // edge and changes the design's inputs DRIVE_DELAY after it. Nothing the
  // bench does then falls on an edge, so no transfer depends on the order in
  // which a simulator evaluates the clock path and the flops behind it.
  localparam real SAMPLE_LEAD = 0.1;
  localparam real DRIVE_DELAY = 0.1;
  localparam real DRIVE_SKEW  = SAMPLE_LEAD + DRIVE_DELAY;

  // ==========================================================================
  // Clock-domain events shared by the bench components
  // ==========================================================================

  // Counts of reset assertions, read by the PHY models and monitors
  int      core_resets;
  bit      core_reset_active;
  realtime core_reset_assert_time;
  realtime core_reset_release_time;
  int      mclk_resets[4];

  // match entries per channel as PARAMS gives them
  int      match_entries_limit = 160;

  // ==========================================================================
  // PHY options
  // ==========================================================================

  // Injection on a media read: none, one flipped data bit, two flipped bits,
  // one flipped check bit, or a failed read (kind 3)
  typedef enum int {
    INJECT_NONE,
    INJECT_SINGLE,
    INJECT_DOUBLE,
    INJECT_CHECK_BIT,
    INJECT_READ_FAIL
  } read_inject_t;

  class wpq_phy_config;

    // latencies in mclk cycles from command (read) or last beat (write)
    int           read_latency_min;
    int           read_latency_max;
    int           write_latency_min;
    int           write_latency_max;

    // ready of the tx lanes, and use of the rx lanes when the channel is
    // ready, in percent of mclk cycles
    int           command_ready_percent;
    int           data_ready_percent;
    int           response_percent;

    // responses wait while this is set, except release_count of them
    bit           hold_responses;
    bit           hold_reads;
    int           release_count;

    // a read's response follows its data beats by at least this many cycles,
    // and a command to one of these addresses takes this much longer
    int           response_lag;
    int           extra_latency[logic [31:0]];

    // write failures
    bit           fail_once[logic [31:0]];
    int           fail_write_number[logic [31:0]];
    int           writes_seen[logic [31:0]];
    bit           fail_first_spare_write;
    int           spare_failures_left;
    logic [31:0]  spare_low;
    logic [31:0]  spare_high;
    bit           spare_written[logic [31:0]];

    // read injections, consumed one per read of the address
    read_inject_t read_inject[logic [31:0]][$];
    int           read_inject_beat;

    function new();
      read_latency_min       = 6;
      read_latency_max       = 30;
      write_latency_min      = 2;
      write_latency_max      = 12;
      command_ready_percent  = 100;
      data_ready_percent     = 100;
      response_percent       = 100;
      hold_responses         = 0;
      release_count          = 0;
      response_lag           = 0;
      hold_reads             = 1;
      fail_first_spare_write = 0;
      spare_failures_left    = -1;
      spare_low              = '1;
      spare_high             = '1;
      read_inject_beat       = 0;
    endfunction

    // Decides the outcome of a write as its last beat arrives
    function bit write_fails(logic [31:0] address);
      bit in_spares;
      writes_seen[address] = writes_seen.exists(address) ? writes_seen[address] + 1 : 1;
      if (fail_write_number.exists(address) && fail_write_number[address] == writes_seen[address]) begin
        return 1;
      end
      if (fail_once.exists(address)) begin
        fail_once.delete(address);
        return 1;
      end
      in_spares = address >= spare_low && address < spare_high;
      if (in_spares && fail_first_spare_write && !spare_written.exists(address) && spare_failures_left != 0) begin
        spare_written[address] = 1;
        if (spare_failures_left > 0) begin
          spare_failures_left--;
        end
        return 1;
      end
      return 0;
    endfunction

    function int extra_latency_of(logic [31:0] address);
      return extra_latency.exists(address) ? extra_latency[address] : 0;
    endfunction

    function read_inject_t next_read_inject(logic [31:0] address);
      read_inject_t inject;
      if (!read_inject.exists(address) || read_inject[address].size() == 0) begin
        return INJECT_NONE;
      end
      inject = read_inject[address].pop_front();
      return inject;
    endfunction

  endclass

  wpq_phy_config phy_config[4];

endpackage
