// ============================================================================
// wpq_sync_x.sv : synchronizer stub that drives X
// ============================================================================

// Stands in for rtl/wpq_sync.sv, so that the logic behind every synchronizer
// sees an unknown value and the reset check must fail.
module wpq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = 'x;

endmodule
