// ============================================================================
// scan_shift_tb.sv : shifts a known pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

// SCAN_LEVEL names the level's module and SCAN_CHAINS its number of chains,
// and SCAN_CORE_CLOCK is defined for the partition. The chain table
// (+table=PATH) gives each chain's length and polarity.
module scan_shift_tb;

  localparam int      CHAINS      = `SCAN_CHAINS;
  localparam int      EXTRA       = 96;
  localparam realtime HALF_PERIOD = 5.0;

  logic              scan_clk  = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // The partition's core_clk pin carries scan_clk in shift, from the top's
  // clock mux, while the top muxes its own core_clk.
`ifdef SCAN_CORE_CLOCK
  wire core_clk = scan_clk;
`else
  wire core_clk = 1'b0;
`endif

  // Other functional inputs are left open: in shift mode every flop is
  // clocked by scan_clk and takes SI, and the netlist starts from X.
  `SCAN_LEVEL dut (
    .core_clk (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length   [CHAINS];
  bit polarity [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int    file;
    int    number;
    int    flops;
    int    inverts;
    string line;
    if (!$value$plusargs("table=%s", path)) begin
      $fatal(1, "no chain table given (+table=PATH)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "chain table %s cannot be read", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d", number, flops, inverts) == 3 && number < CHAINS) begin
        length[number]   = flops;
        polarity[number] = inverts[0];
      end
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One 31-bit LFSR sequence per chain, each from its own seed, so that a
  // swapped or shortened chain shows as a mismatch.
  bit pattern [CHAINS][$];

  task automatic make_patterns(int cycles);
    bit [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234_567 + 31'(chain) * 31'h0101_0F1;
      for (int step = 0; step < cycles; step++) begin
        pattern[chain].push_back(state[0]);
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int first_known [CHAINS];
  int mismatches  [CHAINS];
  int compared    [CHAINS];

  initial begin
    int cycles;
    int passed;
    int failed;
    logic expected;

    read_table();
    cycles = longest + EXTRA;
    make_patterns(cycles);
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      mismatches[chain]  = 0;
      compared[chain]    = 0;
    end

    // After edge N the output holds the bit that went in N - length edges
    // before, and is X until then because the chain started from X.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (length[chain] > 0 && edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]] ^ polarity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // ========================================================================
    // Verdict per chain
    // ========================================================================

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && first_known[chain] == length[chain] && mismatches[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain],
                 polarity[chain] ? "inverting" : "in phase", compared[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops in the table, first known bit after %0d shifts, %0d of %0d bits wrong",
                 chain, length[chain], first_known[chain], mismatches[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
