// ============================================================================
// wpq_issue_props.sv : a false invariant, for the proof self-test
// ============================================================================

module wpq_issue_props (
  input logic       clock,
  input logic       reset_n,
  input logic [2:0] select_state
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  // SELECT_DECODE (1) is reachable
  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end else begin
      select_state_idle : assert (select_state == 3'd0);
    end
  end

endmodule

bind wpq_issue wpq_issue_props u_props (
  .clock, .reset_n, .select_state (3'(select_state))
);
