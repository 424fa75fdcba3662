// ============================================================================
// wpq_match_array.sv : match entries and the search pipeline
// ============================================================================

module wpq_match_array
  import wpq_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,

  input  logic                         search_valid,
  input  logic                         search_write,
  input  logic [CHANNEL_LINE_BITS-1:0] search_line,
  input  logic [SLOT_BITS-1:0]         search_slot,
  input  logic [ID_BITS-1:0]           search_id,
  input  logic [RSP_BITS-1:0]          search_tag,

  output logic [CHANNEL_LINE_BITS-1:0] translate_line,
  input  logic [CHANNEL_LINE_BITS-1:0] translate_key,
  input  logic                         rekey_valid,
  input  logic [CHANNEL_LINE_BITS-1:0] rekey_from,
  input  logic [CHANNEL_LINE_BITS-1:0] rekey_to,

  output logic                         hit_valid,
  output logic                         hit_hit,
  output logic [RSP_BITS-1:0]          hit_tag,
  output logic [SLOT_BITS-1:0]         hit_slot,
  output logic                         miss_valid,
  output logic [CHANNEL_LINE_BITS-1:0] miss_line,
  output logic [ID_BITS-1:0]           miss_id,

  output logic [MATCH_ENTRIES-1:0]     issuable,
  input  logic [ENTRY_BITS-1:0]        issue_index,
  input  logic                         issue_set,
  output logic [CHANNEL_LINE_BITS-1:0] issue_key,
  output logic [SLOT_BITS-1:0]         issue_slot,
  input  logic                         complete_valid,
  input  logic [ENTRY_BITS-1:0]        complete_index,
  input  logic                         fail_valid,
  input  logic [ENTRY_BITS-1:0]        fail_index,

  output logic [MATCH_ENTRIES-1:0]     failed,
  input  logic [ENTRY_BITS-1:0]        retry_index,
  output logic [CHANNEL_LINE_BITS-1:0] retry_key,
  input  logic                         reissue_valid,
  input  logic                         drop_valid,
  output logic                         drop_ready,
  input  logic                         media_reset,

  output logic                         free_entry,
  output logic                         free_slot_valid,
  output logic [SLOT_BITS-1:0]         free_slot,
  output logic [7:0]                   status_queue_level,

  input  logic                         scan_en
);

  // Each key copy drives the comparators of one group of entries
  localparam int KEY_COPIES = 4;
  localparam int GROUP_SIZE = (MATCH_ENTRIES + KEY_COPIES - 1) / KEY_COPIES;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [MATCH_ENTRIES-1:0]     entry_valid;
  logic [MATCH_ENTRIES-1:0]     entry_superseded;
  logic [MATCH_ENTRIES-1:0]     entry_waiting;
  logic [MATCH_ENTRIES-1:0]     entry_issued;
  logic [MATCH_ENTRIES-1:0]     entry_failed;
  logic [CHANNEL_LINE_BITS-1:0] entry_key       [MATCH_ENTRIES];
  logic [SLOT_BITS-1:0]         entry_slot      [MATCH_ENTRIES];
  logic [ENTRY_BITS-1:0]        entry_successor [MATCH_ENTRIES];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [MATCH_ENTRIES-1:0] decode(input logic enable, input logic [ENTRY_BITS-1:0] index);
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      decode[entry] = enable && (index == ENTRY_BITS'(entry));
    end
  endfunction

  // Lowest set bit through an OR prefix, so that synthesis builds a tree
  function automatic logic [MATCH_ENTRIES-1:0] lowest_bit(input logic [MATCH_ENTRIES-1:0] vector);
    logic [MATCH_ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < MATCH_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_bit = vector & ~below;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [MATCH_ENTRIES-1:0] vector);
    encode = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      encode = encode | ({ENTRY_BITS{vector[entry]}} & ENTRY_BITS'(entry));
    end
  endfunction

  function automatic logic [CHANNEL_LINE_BITS-1:0] rekeyed(input logic [CHANNEL_LINE_BITS-1:0] key);
    rekeyed = (rekey_valid && key == rekey_from) ? rekey_to : key;
  endfunction

  // Read ports are AND-OR multiplexers over a decoded index
  function automatic logic [CHANNEL_LINE_BITS-1:0] key_of(input logic [MATCH_ENTRIES-1:0] select);
    key_of = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      key_of = key_of | ({CHANNEL_LINE_BITS{select[entry]}} & entry_key[entry]);
    end
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [MATCH_ENTRIES-1:0] select);
    slot_of = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      slot_of = slot_of | ({SLOT_BITS{select[entry]}} & entry_slot[entry]);
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] successor_of(input logic [MATCH_ENTRIES-1:0] select);
    successor_of = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      successor_of = successor_of | ({ENTRY_BITS{select[entry]}} & entry_successor[entry]);
    end
  endfunction

  // ==========================================================================
  // Search pipeline registers
  // ==========================================================================

  logic                         stage4_valid;
  logic                         stage4_write;
  logic [CHANNEL_LINE_BITS-1:0] stage4_key [KEY_COPIES];
  logic [SLOT_BITS-1:0]         stage4_slot;
  logic [ID_BITS-1:0]           stage4_id;
  logic [RSP_BITS-1:0]          stage4_tag;

  logic                         stage5_valid;
  logic                         stage5_write;
  logic [CHANNEL_LINE_BITS-1:0] stage5_key;
  logic [SLOT_BITS-1:0]         stage5_slot;
  logic [ID_BITS-1:0]           stage5_id;
  logic [RSP_BITS-1:0]          stage5_tag;
  logic [ENTRY_BITS-1:0]        stage5_entry;
  logic [MATCH_ENTRIES-1:0]     stage5_reserved;
  logic [MATCH_ENTRIES-1:0]     stage5_match;

  logic [ENTRY_BITS-1:0]        free_pointer;
  logic [MATCH_ENTRIES-1:0]     free_vector_next;
  logic [MATCH_ENTRIES-1:0]     rekey_candidate;
  logic [MATCH_ENTRIES-1:0]     issue_read;
  logic [MATCH_ENTRIES-1:0]     retry_read;
  logic [ENTRY_BITS:0]          credit_count;
  logic [7:0]                   queue_level;

  // ==========================================================================
  // Entry updates of this cycle
  // ==========================================================================

  logic                     store;
  logic                     take;
  logic                     free_valid;
  logic [ENTRY_BITS-1:0]    free_index;
  logic [MATCH_ENTRIES-1:0] store_vector;
  logic [MATCH_ENTRIES-1:0] free_vector;
  logic [MATCH_ENTRIES-1:0] issue_vector;
  logic [MATCH_ENTRIES-1:0] fail_vector;
  logic [MATCH_ENTRIES-1:0] reissue_vector;
  logic [MATCH_ENTRIES-1:0] link_vector;
  logic [MATCH_ENTRIES-1:0] release_vector;
  logic [MATCH_ENTRIES-1:0] media_clear;
  logic                     predecessor_live;

  logic [MATCH_ENTRIES-1:0] entry_valid_next;
  logic [MATCH_ENTRIES-1:0] entry_superseded_next;
  logic [MATCH_ENTRIES-1:0] entry_waiting_next;
  logic [MATCH_ENTRIES-1:0] entry_issued_next;
  logic [MATCH_ENTRIES-1:0] entry_failed_next;

  assign store = stage5_valid && stage5_write;
  assign take  = stage4_valid && stage4_write;

  // A completion frees first, a drop waits for a cycle without one
  assign free_valid = complete_valid || drop_valid;
  assign free_index = complete_valid ? complete_index : retry_index;
  assign drop_ready = !complete_valid;

  assign store_vector   = store ? stage5_reserved : '0;
  assign free_vector    = decode(free_valid, free_index);
  assign issue_vector   = decode(issue_set, issue_index);
  assign fail_vector    = decode(fail_valid, fail_index);
  assign reissue_vector = decode(reissue_valid, retry_index);

  // Predecessor of the stored write, unless it is freed at this edge
  assign link_vector      = store ? (stage5_match & entry_valid & ~free_vector) : '0;
  assign predecessor_live = |link_vector;

  // Freeing a superseded entry starts its successor
  assign release_vector = decode(|(free_vector & entry_superseded), successor_of(free_vector));

  // A media reset loses every command in flight, a failed write keeps its state
  assign media_clear = media_reset ? ~entry_failed : '0;

  assign entry_valid_next      = (entry_valid | store_vector) & ~free_vector;
  assign entry_superseded_next = (entry_superseded | link_vector) & ~store_vector;
  assign entry_waiting_next    = (entry_waiting & ~release_vector & ~store_vector) | (store_vector & {MATCH_ENTRIES{predecessor_live}});
  assign entry_issued_next     = (entry_issued | issue_vector) & ~reissue_vector & ~store_vector & ~media_clear;
  assign entry_failed_next     = (entry_failed | fail_vector) & ~reissue_vector & ~store_vector & ~free_vector;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid      <= '0;
      entry_superseded <= '0;
      entry_waiting    <= '0;
      entry_issued     <= '0;
      entry_failed     <= '0;
    end else begin
      entry_valid      <= entry_valid_next;
      entry_superseded <= entry_superseded_next;
      entry_waiting    <= entry_waiting_next;
      entry_issued     <= entry_issued_next;
      entry_failed     <= entry_failed_next;
    end
  end

  // ==========================================================================
  // Entry fields
  // ==========================================================================

  // Queued keys of a failed line move to the spare at the edge the remap entry is written.
  // rekey_from is valid a cycle ahead of rekey_valid, so the entries to change are found
  // then and registered, which takes the key compare off the re-key edge.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      rekey_candidate[entry] <= (entry_valid[entry] && entry_key[entry] == rekey_from) || (store_vector[entry] && stage5_key == rekey_from);
    end
  end

  // Every field of an entry loads only on its own gated clock
  for (genvar entry = 0; entry < MATCH_ENTRIES; entry++) begin : gen_entry
    logic key_clock;
    logic slot_clock;
    logic successor_clock;

    wpq_clock_gate u_key_gate (
      .clock       (clock),
      .enable      (store_vector[entry] || (rekey_valid && rekey_candidate[entry])),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    wpq_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (store_vector[entry]),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    wpq_clock_gate u_successor_gate (
      .clock       (clock),
      .enable      (link_vector[entry]),
      .test_enable (scan_en),
      .gated_clock (successor_clock)
    );

    logic [CHANNEL_LINE_BITS-1:0] key;
    logic [SLOT_BITS-1:0]         slot;
    logic [ENTRY_BITS-1:0]        successor;

    always_ff @(posedge key_clock) begin
      key <= store_vector[entry] ? rekeyed(stage5_key) : rekey_to;
    end

    always_ff @(posedge slot_clock) begin
      slot <= stage5_slot;
    end

    always_ff @(posedge successor_clock) begin
      successor <= stage5_entry;
    end

    assign entry_key[entry]       = key;
    assign entry_slot[entry]      = slot;
    assign entry_successor[entry] = successor;
  end

  // ==========================================================================
  // E4: remap translation
  // ==========================================================================

  assign translate_line = search_line;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage4_write <= 1'b0;
    end else begin
      stage4_valid <= search_valid;
      stage4_write <= search_valid && search_write;
    end
  end

  // The key and its copies hold while no search is valid, so the compare
  // tree of every entry stays quiet on idle cycles.
  logic search_clock;

  wpq_clock_gate u_search_gate (
    .clock       (clock),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clock (search_clock)
  );

  always_ff @(posedge search_clock) begin
    for (int copy = 0; copy < KEY_COPIES; copy++) begin
      stage4_key[copy] <= rekeyed(translate_key);
    end
    stage4_slot <= search_slot;
    stage4_id   <= search_id;
    stage4_tag  <= search_tag;
  end

  // ==========================================================================
  // E5: compare against every entry
  // ==========================================================================

  logic [MATCH_ENTRIES-1:0] array_match;
  logic                     bypass;
  logic [MATCH_ENTRIES-1:0] match_next;

  always_comb begin
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      array_match[entry] = entry_valid[entry] && !entry_superseded[entry] && entry_key[entry] == stage4_key[entry / GROUP_SIZE];
    end
  end

  // The write one stage ahead is stored at this edge, younger than every array match
  assign bypass     = store && stage5_key == stage4_key[0];
  assign match_next = !stage4_valid ? '0 : bypass ? store_vector : array_match;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage5_valid <= 1'b0;
      stage5_write <= 1'b0;
      stage5_match <= '0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_write <= take;
      stage5_match <= match_next;
    end
  end

  logic compare_clock;
  logic take_clock;

  wpq_clock_gate u_compare_gate (
    .clock       (clock),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clock (compare_clock)
  );

  wpq_clock_gate u_take_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (take_clock)
  );

  always_ff @(posedge compare_clock) begin
    stage5_key  <= rekeyed(stage4_key[0]);
    stage5_slot <= stage4_slot;
    stage5_id   <= stage4_id;
    stage5_tag  <= stage4_tag;
  end

  always_ff @(posedge take_clock) begin
    stage5_entry    <= free_pointer;
    stage5_reserved <= free_vector_next;
  end

  // ==========================================================================
  // Free entry reservation
  // ==========================================================================

  // The next free entry is kept one-hot and binary. Entries stored or reserved at this
  // edge are masked, and an entry freed at this edge is offered from the next one.
  logic [MATCH_ENTRIES-1:0] free_first;

  assign free_first = lowest_bit(~entry_valid & ~store_vector & ~(take ? free_vector_next : '0));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_vector_next <= MATCH_ENTRIES'(1);
      free_pointer     <= '0;
    end else begin
      free_vector_next <= free_first;
      free_pointer     <= encode(free_first);
    end
  end

  // ==========================================================================
  // E6: select
  // ==========================================================================

  logic [SLOT_BITS-1:0] selected_slot;

  always_comb begin
    selected_slot = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      selected_slot = selected_slot | ({SLOT_BITS{stage5_match[entry]}} & entry_slot[entry]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
      hit_hit   <= 1'b0;
      hit_tag   <= '0;
      hit_slot  <= '0;
    end else begin
      hit_valid <= stage5_valid && !stage5_write;
      hit_hit   <= stage5_valid && !stage5_write && |stage5_match;
      hit_tag   <= stage5_tag;
      hit_slot  <= selected_slot;
    end
  end

  assign miss_valid = stage5_valid && !stage5_write && !(|stage5_match);
  assign miss_line  = stage5_key;
  assign miss_id    = stage5_id;

  // ==========================================================================
  // Issue and retry ports
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issuable <= '0;
    end else begin
      issuable <= entry_valid & ~entry_issued & ~entry_waiting & ~entry_failed;
    end
  end

  // The read ports answer for the index of the cycle before, from a registered decode
  always_ff @(posedge clock) begin
    issue_read <= decode(1'b1, issue_index);
    retry_read <= decode(1'b1, retry_index);
  end

  assign issue_key  = key_of(issue_read);
  assign issue_slot = slot_of(issue_read);
  assign failed     = entry_failed;
  assign retry_key  = key_of(retry_read);

  // ==========================================================================
  // Credits and level
  // ==========================================================================

  // After reset every entry is returned as a credit, one a cycle. A freed entry takes
  // the cycle first, so that no credit is lost when a write completes meanwhile.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_count    <= (ENTRY_BITS + 1)'(MATCH_ENTRIES);
      free_entry      <= 1'b0;
      free_slot_valid <= 1'b0;
      free_slot       <= '0;
    end else begin
      if (credit_count != '0 && !free_valid) begin
        credit_count <= credit_count - 1'b1;
      end
      free_entry      <= credit_count != '0 || free_valid;
      free_slot_valid <= free_valid;
      if (free_valid) begin
        free_slot <= slot_of(free_vector);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_level <= '0;
    end else if (store && !free_valid) begin
      queue_level <= queue_level + 1'b1;
    end else if (free_valid && !store) begin
      queue_level <= queue_level - 1'b1;
    end
  end

  assign status_queue_level = queue_level;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic rekey_last;

  always_ff @(posedge clock) begin
    rekey_last <= rekey_valid;
  end

  always_ff @(posedge clock) begin
    if (reset_n) begin
      one_candidate: assert ((stage5_match & (stage5_match - 1'b1)) == '0)
        else $error("more than one candidate at select");
      if (store) begin
        store_into_free: assert (!(|(store_vector & entry_valid)))
          else $error("write stored into a valid entry %0d", stage5_entry);
      end
      if (free_valid) begin
        no_double_free: assert (|(free_vector & entry_valid))
          else $error("entry %0d freed twice", free_index);
      end
      if (issue_set) begin
        issue_of_head: assert (|(issue_vector & entry_valid & ~entry_waiting & ~entry_issued & ~entry_failed))
          else $error("entry %0d issued while not issuable", issue_index);
      end
      if (fail_valid) begin
        fail_of_issued: assert (|(fail_vector & entry_valid & entry_issued))
          else $error("failure for entry %0d that is not in flight", fail_index);
      end
      if (complete_valid) begin
        complete_of_issued: assert (|(decode(1'b1, complete_index) & entry_issued & ~entry_failed))
          else $error("completion for entry %0d that is not in flight", complete_index);
      end
      if (rekey_valid) begin
        rekey_apart: assert (!rekey_last)
          else $error("re-key on two cycles in a row");
      end
      if (reissue_valid) begin
        reissue_of_failed: assert (|(reissue_vector & entry_valid & entry_failed))
          else $error("reissue of entry %0d that has not failed", retry_index);
      end
    end
  end

endmodule
