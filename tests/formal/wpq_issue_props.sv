// ============================================================================
// wpq_issue_props.sv : reachable states of the drain selection
// ============================================================================

module wpq_issue_props (
  input logic       clock,
  input logic       reset_n,
  input logic [2:0] select_state,
  input logic       head_valid,
  input logic       next_valid,
  input logic       next_aborted,
  input logic       line_opened,
  input logic       media_reset
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  // next_aborted is read only while next_valid is set. This copy skips the
  // clear when a line closes, and must agree with it whenever it is read.
  logic next_aborted_kept;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_aborted_kept <= 1'b0;
    end else if (line_opened && head_valid) begin
      next_aborted_kept <= media_reset;
    end else if (media_reset) begin
      next_aborted_kept <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end else begin
      select_state_defined : assert (select_state <= 3'd4);
      next_behind_head     : assert (!next_valid || head_valid);
      next_aborted_at_use  : assert (!next_valid || next_aborted_kept == next_aborted);
    end
  end

endmodule

bind wpq_issue wpq_issue_props u_props (
  .clock, .reset_n, .select_state (3'(select_state)), .head_valid, .next_valid, .next_aborted,
  .line_opened, .media_reset
);
