// ============================================================================
// kit_cells.v : kit cells, macros and a clock for proofs
// ============================================================================

// The gate opens whenever ENA or SE is high and may open at any other edge,
// so a proof holds whatever the test pin carries
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  wire open_anyway = $anyseq;
  reg  open_latched;

  always @* begin
    if (!CLK) begin
      open_latched = ENA || SE || open_anyway;
    end
  end

  assign GCLK = CLK && open_latched;

endmodule

// Read data is free at every step
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

// A clock that toggles at every proof step, low at the first
module formal_clock (
  input clock
);

  (* gclk *) reg step;
  reg            clock_before;
  reg            first_step = 1'b1;

  always @(posedge step) begin
    clock_before <= clock;
    first_step   <= 1'b0;
  end

  always @* begin
    assume (first_step ? !clock : clock != clock_before);
  end

endmodule
