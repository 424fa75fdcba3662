// ============================================================================
// wpq_retry_engine.sv : pending-remap table, spare allocation, remap reports
// ============================================================================

module wpq_retry_engine
  import wpq_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,

  input  logic [CHANNEL_LINE_BITS-1:0] translate_line,
  output logic [CHANNEL_LINE_BITS-1:0] translate_key,
  output logic                         rekey_valid,
  output logic [CHANNEL_LINE_BITS-1:0] rekey_from,
  output logic [CHANNEL_LINE_BITS-1:0] rekey_to,
  output logic                         reissue_valid,
  output logic                         drop_valid,
  input  logic                         drop_ready,

  input  logic [MATCH_ENTRIES-1:0]     failed,
  output logic [ENTRY_BITS-1:0]        retry_index,
  input  logic [CHANNEL_LINE_BITS-1:0] retry_key,
  input  logic                         complete_valid,
  input  logic [ENTRY_BITS-1:0]        complete_index,

  output logic                         remap_valid,
  output logic [CHANNEL_LINE_BITS-1:0] remap_line,
  output logic [CHANNEL_LINE_BITS-1:0] remap_spare,
  output logic                         remap_error,
  input  logic                         remap_ack,

  input  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_next,
  input  logic                         cfg_spare_load,
  input  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_limit,
  output logic [CHANNEL_LINE_BITS-1:0] status_spare_next,
  output logic                         status_spare_loaded,
  output logic                         status_remap,

  input  logic                         scan_en
);

  // ==========================================================================
  // Remap table
  // ==========================================================================

  typedef enum logic [2:0] {
    REISSUE      = 3'd0,
    COMMIT       = 3'd1,
    REPORTED     = 3'd2,
    DRAIN_FIRST  = 3'd3,
    DRAIN_SECOND = 3'd4
  } remap_state_t;

  logic [REMAP_ENTRIES-1:0]     table_valid;
  remap_state_t                 table_state [REMAP_ENTRIES];
  logic [CHANNEL_LINE_BITS-1:0] table_line  [REMAP_ENTRIES];
  logic [CHANNEL_LINE_BITS-1:0] table_spare [REMAP_ENTRIES];
  logic [ENTRY_BITS-1:0]        table_owner [REMAP_ENTRIES];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [REMAP_BITS-1:0] lowest_remap(input logic [REMAP_ENTRIES-1:0] vector);
    logic [REMAP_ENTRIES-1:0] below;
    logic [REMAP_ENTRIES-1:0] first;
    below = vector << 1;
    for (int step = 1; step < REMAP_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    first = vector & ~below;
    lowest_remap = '0;
    for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
      lowest_remap = lowest_remap | ({REMAP_BITS{first[entry]}} & REMAP_BITS'(entry));
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] lowest_match(input logic [MATCH_ENTRIES-1:0] vector);
    logic [MATCH_ENTRIES-1:0] below;
    logic [MATCH_ENTRIES-1:0] first;
    below = vector << 1;
    for (int step = 1; step < MATCH_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    first = vector & ~below;
    lowest_match = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      lowest_match = lowest_match | ({ENTRY_BITS{first[entry]}} & ENTRY_BITS'(entry));
    end
  endfunction

  // Entries above the last pick first, then from the bottom
  function automatic logic [ENTRY_BITS-1:0] round_robin(input logic [MATCH_ENTRIES-1:0] vector,
                                                        input logic [ENTRY_BITS-1:0]    last);
    logic [MATCH_ENTRIES-1:0] above;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      above[entry] = vector[entry] && ENTRY_BITS'(entry) > last;
    end
    round_robin = (|above) ? lowest_match(above) : lowest_match(vector);
  endfunction

  // ==========================================================================
  // E4 translation
  // ==========================================================================

  logic [REMAP_ENTRIES-1:0] translate_hit;

  always_comb begin
    translate_key = translate_line;
    for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
      translate_hit[entry] = table_valid[entry] && table_line[entry] == translate_line;
    end
    if (|translate_hit) begin
      translate_key = '0;
      for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
        translate_key = translate_key | ({CHANNEL_LINE_BITS{translate_hit[entry]}} & table_spare[entry]);
      end
    end
  end

  // ==========================================================================
  // Spare allocator
  // ==========================================================================

  logic [CHANNEL_LINE_BITS-1:0] spare_next;
  logic                         spare_loaded;
  logic                         spare_exhausted;
  logic                         spare_taken;

  assign spare_exhausted = spare_next >= cfg_spare_limit;

  // A host load wins over an allocation in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      spare_next   <= '0;
      spare_loaded <= 1'b0;
    end else if (cfg_spare_load) begin
      spare_next   <= cfg_spare_next;
      spare_loaded <= 1'b1;
    end else if (spare_taken) begin
      spare_next <= spare_next + 1'b1;
    end
  end

  assign status_spare_next   = spare_next;
  assign status_spare_loaded = spare_loaded;

  // ==========================================================================
  // Failure handling
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DECODE = 3'd1,
    READ   = 3'd2,
    CHECK  = 3'd3,
    ACT    = 3'd4,
    APPLY  = 3'd5,
    DROP   = 3'd6
  } retry_state_t;

  typedef enum logic [1:0] {
    TAKE_NEW   = 2'd0,
    TAKE_AGAIN = 2'd1,
    DROP_AGAIN = 2'd2,
    DROP_FIRST = 2'd3
  } action_t;

  retry_state_t                 state;
  action_t                      action;
  logic [ENTRY_BITS-1:0]        last_pick;
  logic [CHANNEL_LINE_BITS-1:0] failed_key;
  logic                         owned;
  logic [REMAP_BITS-1:0]        owned_index;
  logic                         conflict;
  logic                         table_full;
  logic [REMAP_BITS-1:0]        free_index;
  logic [REMAP_BITS-1:0]        action_index;
  logic                         report_outstanding;
  logic                         drop_report;
  logic [REMAP_BITS:0]          commit_count;

  logic [REMAP_ENTRIES-1:0]     owner_hit;
  logic [REMAP_ENTRIES-1:0]     conflict_hit;

  always_comb begin
    for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
      owner_hit[entry]    = table_valid[entry] && table_state[entry] == REISSUE && table_owner[entry] == retry_index;
      conflict_hit[entry] = table_valid[entry] && (table_line[entry] == failed_key || table_spare[entry] == failed_key);
    end
  end

  // Decision of the ACT cycle
  logic    act_wait;
  logic    act_drop;
  action_t act_kind;

  always_comb begin
    act_wait = 1'b0;
    act_drop = 1'b0;
    act_kind = TAKE_NEW;
    if (owned) begin
      act_kind = spare_exhausted ? DROP_AGAIN : TAKE_AGAIN;
      act_drop = spare_exhausted;
      act_wait = !spare_loaded;
    end else if (!spare_loaded || conflict) begin
      act_wait = 1'b1;
    end else if (spare_exhausted) begin
      act_kind = DROP_FIRST;
      act_drop = 1'b1;
    end else if (table_full) begin
      act_wait = 1'b1;
    end
    if (act_drop && (report_outstanding || commit_count != '0)) begin
      act_wait = 1'b1;
    end
  end

  assign drop_report = state == ACT && !act_wait && act_drop;
  assign spare_taken = state == APPLY && (action == TAKE_NEW || action == TAKE_AGAIN);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state     <= IDLE;
      last_pick <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (|failed) begin
            state     <= DECODE;
            last_pick <= round_robin(failed, last_pick);
          end
        end
        DECODE: begin
          state <= READ;
        end
        READ: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= ACT;
        end
        ACT: begin
          if (act_wait) begin
            state <= IDLE;
          end else if (act_drop) begin
            state <= DROP;
          end else begin
            state <= APPLY;
          end
        end
        APPLY: begin
          state <= IDLE;
        end
        // DROP, and the unused codes
        default: begin
          if (drop_ready || state != DROP) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign retry_index = last_pick;

  always_ff @(posedge clock) begin
    if (state == READ) begin
      failed_key <= retry_key;
    end
    if (state == CHECK) begin
      owned       <= |owner_hit;
      owned_index <= lowest_remap(owner_hit);
      conflict    <= |conflict_hit;
      table_full  <= &table_valid;
      free_index  <= lowest_remap(~table_valid);
    end
    if (state == ACT) begin
      action       <= act_kind;
      action_index <= owned ? owned_index : free_index;
    end
  end

  // ==========================================================================
  // Re-key, reissue and drop requests
  // ==========================================================================

  // Registered one cycle ahead of the table write, so that the match array applies them at the same edge
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rekey_valid   <= 1'b0;
      reissue_valid <= 1'b0;
      drop_valid    <= 1'b0;
    end else begin
      rekey_valid   <= state == ACT && !act_wait && act_kind != DROP_FIRST;
      reissue_valid <= state == ACT && !act_wait && !act_drop;
      if (state == ACT && !act_wait && act_drop) begin
        drop_valid <= 1'b1;
      end else if (drop_ready) begin
        drop_valid <= 1'b0;
      end
    end
  end

  // rekey_from is ready a cycle before rekey_valid, as the match array expects
  always_ff @(posedge clock) begin
    if (state == CHECK) begin
      rekey_from <= failed_key;
    end
    if (state == ACT) begin
      rekey_to <= act_kind == DROP_AGAIN ? table_line[owned_index] : spare_next;
    end
  end

  // ==========================================================================
  // Table updates
  // ==========================================================================

  logic [REMAP_ENTRIES-1:0] commit_hit;
  logic                     commit_push;
  logic                     commit_send;
  logic [REMAP_BITS-1:0]    commit_index;
  logic [REMAP_BITS-1:0]    commit_queue [REMAP_ENTRIES];
  logic [REMAP_BITS-1:0]    commit_write;
  logic [REMAP_BITS-1:0]    commit_read;

  always_comb begin
    for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
      commit_hit[entry] = complete_valid && table_valid[entry] && table_state[entry] == REISSUE && table_owner[entry] == complete_index;
    end
  end

  // Reports leave in commit order, so committed entries wait in a queue
  assign commit_push  = |commit_hit;
  assign commit_send  = commit_count != '0 && !report_outstanding && !drop_report;
  assign commit_index = commit_queue[commit_read];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      commit_write <= '0;
      commit_read  <= '0;
      commit_count <= '0;
    end else begin
      if (commit_push) begin
        commit_write <= commit_write + 1'b1;
      end
      if (commit_send) begin
        commit_read <= commit_read + 1'b1;
      end
      commit_count <= commit_count + {{REMAP_BITS{1'b0}}, commit_push} - {{REMAP_BITS{1'b0}}, commit_send};
    end
  end

  always_ff @(posedge clock) begin
    if (commit_push) begin
      commit_queue[commit_write] <= lowest_remap(commit_hit);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_valid <= '0;
    end else begin
      for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
        if (rekey_valid && action_index == REMAP_BITS'(entry) && action == TAKE_NEW) begin
          table_valid[entry] <= 1'b1;
        end
        if (rekey_valid && action_index == REMAP_BITS'(entry) && action == DROP_AGAIN) begin
          table_valid[entry] <= 1'b0;
        end
        if (table_valid[entry] && table_state[entry] == DRAIN_SECOND) begin
          table_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Line, owner and spare of an entry load only on their own gated clocks
  for (genvar entry = 0; entry < REMAP_ENTRIES; entry++) begin : gen_table
    logic take_new;
    logic take_again;
    logic line_clock;
    logic spare_clock;

    assign take_new   = rekey_valid && action_index == REMAP_BITS'(entry) && action == TAKE_NEW;
    assign take_again = rekey_valid && action_index == REMAP_BITS'(entry) && action == TAKE_AGAIN;

    wpq_clock_gate u_line_gate (
      .clock       (clock),
      .enable      (take_new),
      .test_enable (scan_en),
      .gated_clock (line_clock)
    );

    wpq_clock_gate u_spare_gate (
      .clock       (clock),
      .enable      (take_new || take_again),
      .test_enable (scan_en),
      .gated_clock (spare_clock)
    );

    logic [CHANNEL_LINE_BITS-1:0] line;
    logic [CHANNEL_LINE_BITS-1:0] spare;
    logic [ENTRY_BITS-1:0]        owner;

    always_ff @(posedge line_clock) begin
      line  <= rekey_from;
      owner <= retry_index;
    end

    always_ff @(posedge spare_clock) begin
      spare <= rekey_to;
    end

    assign table_line[entry]  = line;
    assign table_spare[entry] = spare;
    assign table_owner[entry] = owner;
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < REMAP_ENTRIES; entry++) begin
      if (rekey_valid && action_index == REMAP_BITS'(entry) && action == TAKE_NEW) begin
        table_state[entry] <= REISSUE;
      end

      // The reissue completed: the remap commits
      if (commit_hit[entry]) begin
        table_state[entry] <= COMMIT;
      end
      if (commit_send && commit_index == REMAP_BITS'(entry)) begin
        table_state[entry] <= REPORTED;
      end

      // Kept two cycles after the acknowledge, so that every request dispatched before it is translated
      if (remap_ack && table_valid[entry] && table_state[entry] == REPORTED) begin
        table_state[entry] <= DRAIN_FIRST;
      end
      if (table_valid[entry] && table_state[entry] == DRAIN_FIRST) begin
        table_state[entry] <= DRAIN_SECOND;
      end
    end
  end

  // ==========================================================================
  // Remap report
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      remap_valid        <= 1'b0;
      remap_error        <= 1'b0;
      report_outstanding <= 1'b0;
      status_remap       <= 1'b0;
    end else begin
      remap_valid  <= drop_report || commit_send;
      status_remap <= commit_send;
      if (drop_report) begin
        remap_error <= 1'b1;
      end else if (commit_send) begin
        remap_error <= 1'b0;
      end
      if (drop_report || commit_send) begin
        report_outstanding <= 1'b1;
      end else if (remap_ack) begin
        report_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (drop_report) begin
      remap_line  <= act_kind == DROP_AGAIN ? table_line[owned_index] : failed_key;
      remap_spare <= '0;
    end else if (commit_send) begin
      remap_line  <= table_line[commit_index];
      remap_spare <= table_spare[commit_index];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      one_translation: assert ((translate_hit & (translate_hit - 1'b1)) == '0)
        else $error("line translated by two remap entries");
      for (int first = 0; first < REMAP_ENTRIES; first++) begin
        for (int second = first + 1; second < REMAP_ENTRIES; second++) begin
          if (table_valid[first] && table_valid[second]) begin
            assert (table_line[first] != table_line[second])
              else $error("remap entries %0d and %0d hold one line", first, second);
            assert (!(table_state[first] == REISSUE && table_state[second] == REISSUE && table_owner[first] == table_owner[second]))
              else $error("remap entries %0d and %0d have one owner", first, second);
          end
        end
      end
      if (remap_ack) begin
        ack_of_report: assert (report_outstanding)
          else $error("remap_ack without a report");
      end
    end
  end

endmodule
