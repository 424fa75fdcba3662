// ============================================================================
// wpq_issue_props.sv : reachable states of the drain selection
// ============================================================================

module wpq_issue_props (
  input logic       clock,
  input logic       reset_n,
  input logic [2:0] select_state,
  input logic       head_valid,
  input logic       next_valid
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end else begin
      select_state_defined : assert (select_state <= 3'd4);
      next_behind_head     : assert (!next_valid || head_valid);
    end
  end

endmodule

bind wpq_issue wpq_issue_props u_props (
  .clock, .reset_n, .select_state (3'(select_state)), .head_valid, .next_valid
);
