// ============================================================================
// wpq_clock_mux_x.sv : clock mux stub that drives X
// ============================================================================

// Stands in for rtl/wpq_clock_mux.sv. The muxed clocks never toggle, so the
// registers behind them stay unknown and the reset check must fail.
module wpq_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock
);

  assign clock = 1'bx;

endmodule
