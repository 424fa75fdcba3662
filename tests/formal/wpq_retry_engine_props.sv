// ============================================================================
// wpq_retry_engine_props.sv : remap entries exist only with a loaded allocator
// ============================================================================

module wpq_retry_engine_props (
  input logic        clock,
  input logic        reset_n,
  input logic [2:0]  state,
  input logic [1:0]  action,
  input logic [3:0]  action_index,
  input logic        owned,
  input logic [3:0]  owned_index,
  input logic        rekey_valid,
  input logic        spare_loaded,
  input logic [15:0] table_valid,
  input logic [2:0]  owned_state
);

  localparam logic [2:0] ACT        = 3'd4;
  localparam logic [2:0] APPLY      = 3'd5;
  localparam logic [2:0] DROP       = 3'd6;
  localparam logic [2:0] REPORTED   = 3'd2;
  localparam logic [1:0] TAKE_NEW   = 2'd0;
  localparam logic [1:0] DROP_AGAIN = 2'd2;

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  logic act_last;

  always_ff @(posedge clock) begin
    act_last <= state == ACT;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end else begin
      entries_loaded : assert (table_valid == '0 || spare_loaded);
      new_entry_loaded : assert (!(rekey_valid && action == TAKE_NEW) || spare_loaded);
      owned_loaded : assert (!(state == ACT && owned) || spare_loaded);

      // action is read only in the cycle after ACT
      action_read_after_act : assert (!(rekey_valid || state == APPLY) || act_last);

      rekey_after_act : assert (!rekey_valid || state == APPLY || state == DROP);
      owned_entry_kept : assert (!(state == ACT && owned) || (table_valid[owned_index] && owned_state <= REPORTED));

      // Only a new entry or a drop writes table_valid of a free entry
      rekey_of_valid_entry : assert (!rekey_valid || action == TAKE_NEW || action == DROP_AGAIN || table_valid[action_index]);
    end
  end

endmodule

bind wpq_retry_engine wpq_retry_engine_props u_props (
  .clock, .reset_n, .state (3'(state)), .action (2'(action)), .action_index, .owned, .owned_index,
  .rekey_valid, .spare_loaded, .table_valid, .owned_state (3'(table_state[owned_index]))
);
