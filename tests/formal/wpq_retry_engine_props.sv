// ============================================================================
// wpq_retry_engine_props.sv : remap entries exist only with a loaded allocator
// ============================================================================

module wpq_retry_engine_props (
  input logic        clock,
  input logic        reset_n,
  input logic [2:0]  state,
  input logic [1:0]  action,
  input logic        owned,
  input logic        rekey_valid,
  input logic        spare_loaded,
  input logic [15:0] table_valid
);

  localparam logic [2:0] ACT      = 3'd4;
  localparam logic [1:0] TAKE_NEW = 2'd0;

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end else begin
      entries_loaded : assert (table_valid == '0 || spare_loaded);
      new_entry_loaded : assert (!(rekey_valid && action == TAKE_NEW) || spare_loaded);
      owned_loaded : assert (!(state == ACT && owned) || spare_loaded);
    end
  end

endmodule

bind wpq_retry_engine wpq_retry_engine_props u_props (
  .clock, .reset_n, .state (3'(state)), .action (2'(action)), .owned, .rekey_valid, .spare_loaded,
  .table_valid
);
