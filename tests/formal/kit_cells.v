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

// Register file macro, compared at the pins of its array. Write data is
// cleared while the write enable is low, because the macro ignores it then.
module fakeregfile_64x64 (
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out
);

  wire [63:0] written = wen_in ? wdata_in : 64'd0;

  fakeregfile_64x64_array u_array (
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (written),
    .wmask_in  (wmask_in),
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

endmodule

(* blackbox *)
module fakeregfile_64x64_array (
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out
);
endmodule

module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
