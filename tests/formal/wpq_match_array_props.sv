// ============================================================================
// wpq_match_array_props.sv : search pipeline write flags
// ============================================================================

module wpq_match_array_props (
  input logic clock,
  input logic reset_n,
  input logic stage4_valid,
  input logic stage4_write,
  input logic stage5_valid,
  input logic stage5_write
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end else begin
      stage4_write_valid : assert (!stage4_write || stage4_valid);
      stage5_write_valid : assert (!stage5_write || stage5_valid);
    end
  end

endmodule

bind wpq_match_array wpq_match_array_props u_props (.*);
