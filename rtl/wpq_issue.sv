// ============================================================================
// wpq_issue.sv : drain selection, media commands and read tracker
// ============================================================================

module wpq_issue
  import wpq_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         media_reset,

  input  logic [MATCH_ENTRIES-1:0]     issuable,
  output logic [ENTRY_BITS-1:0]        issue_index,
  output logic                         issue_set,
  input  logic [CHANNEL_LINE_BITS-1:0] issue_key,
  input  logic [SLOT_BITS-1:0]         issue_slot,
  output logic                         complete_valid,
  output logic [ENTRY_BITS-1:0]        complete_index,
  output logic                         fail_valid,
  output logic [ENTRY_BITS-1:0]        fail_index,

  input  logic                         miss_valid,
  input  logic [CHANNEL_LINE_BITS-1:0] miss_line,
  input  logic [ID_BITS-1:0]           miss_id,
  input  logic                         hit_credit,

  output logic                         drain_req_valid,
  output logic [SLOT_BITS-1:0]         drain_req_slot,
  input  logic                         drain_req_ack,
  input  logic                         drain_data_valid,
  input  logic [WORD_BITS-1:0]         drain_data,

  output logic                         rdata_valid,
  output logic [ID_BITS-1:0]           rdata_id,
  output logic [WORD_BITS-1:0]         rdata_data,
  output logic                         rdata_last,
  output logic                         rdata_error,
  input  logic                         rdata_ready,

  output logic [1:0]                   free_read,
  output logic                         status_write_done,
  output logic                         status_write_fail,

  input  logic                         tx_line_ready,
  input  logic [4:0]                   tx_lines_free,
  output logic                         tx_word_valid,
  output logic [1:0]                   tx_word_index,
  output logic [WORD_BITS-1:0]         tx_word_data,
  output logic                         tx_line_valid,
  output logic [CHANNEL_LINE_BITS-1:0] tx_line_addr,
  output logic [TAG_BITS-1:0]          tx_line_tag,

  input  logic                         read_command_ready,
  output logic                         read_command_valid,
  output logic [CHANNEL_LINE_BITS-1:0] read_command_addr,
  output logic [TRACKER_BITS-1:0]      read_command_tag,

  input  logic                         write_answer_valid,
  input  logic                         write_answer_fail,
  input  logic [TAG_BITS-1:0]          write_answer_tag,
  output logic                         write_answer_pop,

  input  logic                         rx_line_valid,
  input  logic [1:0]                   rx_line_kind,
  input  logic [TAG_BITS-1:0]          rx_line_tag,
  input  logic                         rx_line_error,
  output logic                         rx_line_pop,
  input  logic                         rx_word_valid,
  input  logic [WORD_BITS-1:0]         rx_word_data,
  output logic                         rx_word_pop,

  input  logic                         scan_en
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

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

  function automatic logic [TRACKER_BITS-1:0] lowest_tracker(input logic [READ_TRACKERS-1:0] vector);
    lowest_tracker = '0;
    for (int entry = READ_TRACKERS - 1; entry >= 0; entry--) begin
      if (vector[entry]) begin
        lowest_tracker = TRACKER_BITS'(entry);
      end
    end
  endfunction

  // ==========================================================================
  // Read tracker
  // ==========================================================================

  typedef enum logic [1:0] {
    TRACKER_FREE    = 2'd0,
    TRACKER_PENDING = 2'd1,
    TRACKER_ISSUED  = 2'd2,
    TRACKER_LOST    = 2'd3
  } tracker_state_t;

  tracker_state_t               tracker_state [READ_TRACKERS];
  logic [CHANNEL_LINE_BITS-1:0] tracker_line  [READ_TRACKERS];
  logic [ID_BITS-1:0]           tracker_id    [READ_TRACKERS];

  logic [READ_TRACKERS-1:0] tracker_free;
  logic [READ_TRACKERS-1:0] tracker_pending;
  logic [READ_TRACKERS-1:0] tracker_lost;
  logic [READ_TRACKERS-1:0] tracker_conflict;
  logic [TRACKER_BITS-1:0]  allocate_index;
  logic [TRACKER_BITS-1:0]  read_index;
  logic [TRACKER_BITS-1:0]  lost_index;

  logic [CHANNEL_LINE_BITS-1:0] selected_key;

  // A write waits for every older read of its line that has not been answered
  always_comb begin
    for (int entry = 0; entry < READ_TRACKERS; entry++) begin
      tracker_free[entry]     = tracker_state[entry] == TRACKER_FREE;
      tracker_pending[entry]  = tracker_state[entry] == TRACKER_PENDING;
      tracker_lost[entry]     = tracker_state[entry] == TRACKER_LOST;
      tracker_conflict[entry] = (tracker_state[entry] == TRACKER_PENDING || tracker_state[entry] == TRACKER_ISSUED) && tracker_line[entry] == selected_key;
    end
  end

  assign allocate_index = lowest_tracker(tracker_free);
  assign read_index     = lowest_tracker(tracker_pending);
  assign lost_index     = lowest_tracker(tracker_lost);

  // ==========================================================================
  // Write selection and drain requests
  // ==========================================================================

  typedef enum logic [2:0] {
    SELECT_IDLE    = 3'd0,
    SELECT_DECODE  = 3'd1,
    SELECT_LOAD    = 3'd2,
    SELECT_CHECK   = 3'd3,
    SELECT_REQUEST = 3'd4
  } select_state_t;

  select_state_t         select_state;
  logic [ENTRY_BITS-1:0] last_pick;
  logic [SLOT_BITS-1:0]  selected_slot;
  logic                  write_commit;
  logic                  can_open;
  logic                  line_opened;
  logic                  line_closed;

  // Lines opened for writes and not yet committed: one in its data phase, one requested behind it
  logic                         head_valid;
  logic [CHANNEL_LINE_BITS-1:0] head_addr;
  logic [ENTRY_BITS-1:0]        head_tag;
  logic                         head_aborted;
  logic [1:0]                   head_words;
  logic                         next_valid;
  logic [CHANNEL_LINE_BITS-1:0] next_addr;
  logic [ENTRY_BITS-1:0]        next_tag;
  logic                         next_aborted;

  // A second line is opened only with room for both, counting a commit that the free count may not show yet
  assign can_open = (!head_valid && !next_valid && tx_line_ready) || (head_valid && !next_valid && tx_lines_free >= 5'd3);

  assign line_opened = select_state == SELECT_CHECK && !media_reset && !(|tracker_conflict);
  assign issue_set   = line_opened;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_state    <= SELECT_IDLE;
      last_pick       <= '0;
      drain_req_valid <= 1'b0;
    end else begin
      case (select_state)
        SELECT_IDLE: begin
          if (!media_reset && |issuable && can_open) begin
            select_state <= SELECT_DECODE;
            last_pick    <= round_robin(issuable, last_pick);
          end
        end
        SELECT_DECODE: begin
          select_state <= SELECT_LOAD;
        end
        SELECT_LOAD: begin
          select_state <= SELECT_CHECK;
        end
        SELECT_CHECK: begin
          if (line_opened) begin
            select_state    <= SELECT_REQUEST;
            drain_req_valid <= 1'b1;
          end else begin
            select_state <= SELECT_IDLE;
          end
        end
        // SELECT_REQUEST, and the unused codes
        default: begin
          if (drain_req_ack || select_state != SELECT_REQUEST) begin
            select_state    <= SELECT_IDLE;
            drain_req_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  assign issue_index = last_pick;

  always_ff @(posedge clock) begin
    if (select_state == SELECT_LOAD) begin
      selected_key  <= issue_key;
      selected_slot <= issue_slot;
    end
    if (line_opened) begin
      drain_req_slot <= selected_slot;
    end
  end

  // ==========================================================================
  // tx lines
  // ==========================================================================

  assign tx_word_valid = drain_data_valid && head_valid;
  assign tx_word_index = head_words;
  assign tx_word_data  = drain_data;

  // The fourth word closes the line, committed with it unless a media reset cut it
  assign line_closed  = drain_data_valid && head_valid && head_words == 2'd3;
  assign write_commit = line_closed && !head_aborted && !media_reset && tx_line_ready;

  assign tx_line_valid = write_commit;
  assign tx_line_addr  = head_addr;
  assign tx_line_tag   = TAG_BITS'(head_tag);

  // ==========================================================================
  // Read commands
  // ==========================================================================

  // Read commands have a queue of their own and go out as soon as it has
  // room, whatever the write lines are doing
  assign read_command_valid = !media_reset && |tracker_pending && read_command_ready;
  assign read_command_addr  = tracker_line[read_index];
  assign read_command_tag   = read_index;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid   <= 1'b0;
      head_aborted <= 1'b0;
      head_words   <= '0;
      next_valid   <= 1'b0;
      next_aborted <= 1'b0;
    end else begin
      if (drain_data_valid && head_valid) begin
        head_words <= head_words + 1'b1;
      end
      if (line_closed) begin
        head_valid   <= next_valid || line_opened;
        head_aborted <= next_valid ? (next_aborted || media_reset) : media_reset;
        next_valid   <= next_valid && line_opened;
        next_aborted <= media_reset;
      end else begin
        if (line_opened && !head_valid) begin
          head_valid   <= 1'b1;
          head_aborted <= media_reset;
        end else if (media_reset) begin
          head_aborted <= 1'b1;
        end
        if (line_opened && head_valid) begin
          next_valid   <= 1'b1;
          next_aborted <= media_reset;
        end else if (media_reset) begin
          next_aborted <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (line_closed) begin
      if (next_valid) begin
        head_addr <= next_addr;
        head_tag  <= next_tag;
      end else begin
        head_addr <= selected_key;
        head_tag  <= last_pick;
      end
    end else if (line_opened && !head_valid) begin
      head_addr <= selected_key;
      head_tag  <= last_pick;
    end
    if (line_opened && (head_valid && !line_closed || next_valid)) begin
      next_addr <= selected_key;
      next_tag  <= last_pick;
    end
  end

  // ==========================================================================
  // rx lines and media read data
  // ==========================================================================

  typedef enum logic [1:0] {
    RECEIVE_IDLE   = 2'd0,
    RECEIVE_STREAM = 2'd1,
    RECEIVE_ERROR  = 2'd2
  } receive_state_t;

  receive_state_t          receive_state;
  logic [ID_BITS-1:0]      receive_id;
  logic                    receive_error;
  logic [1:0]              receive_words;
  logic                    receive_start;
  logic                    receive_lost;
  logic                    word_sent;
  logic                    line_sent;
  logic                    tracker_release;

  // Kind-3 lines and reads lost to a media reset are answered with four error words
  assign receive_start = receive_state == RECEIVE_IDLE && rx_line_valid;
  assign receive_lost  = receive_state == RECEIVE_IDLE && !rx_line_valid && |tracker_lost;

  assign rx_word_pop = receive_state == RECEIVE_STREAM && rdata_ready && rx_word_valid && !media_reset;
  assign word_sent   = rx_word_pop || (receive_state == RECEIVE_ERROR && rdata_ready);

  assign rx_line_pop = (receive_start && rx_line_kind != RSP_READ_DATA) || (rx_word_pop && receive_words == 2'd3);

  assign line_sent = word_sent && receive_words == 2'd3;

  // The tracker entry is released when its answer is taken, with the id kept here for the words
  assign tracker_release = receive_start || receive_lost;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      receive_state <= RECEIVE_IDLE;
      receive_words <= '0;
    end else begin
      case (receive_state)
        RECEIVE_IDLE: begin
          receive_words <= '0;
          if (receive_start) begin
            receive_state <= rx_line_kind == RSP_READ_DATA ? RECEIVE_STREAM : RECEIVE_ERROR;
          end else if (receive_lost) begin
            receive_state <= RECEIVE_ERROR;
          end
        end
        RECEIVE_STREAM: begin
          if (rx_word_pop) begin
            receive_words <= receive_words + 1'b1;
          end
          if (line_sent) begin
            receive_state <= RECEIVE_IDLE;
          end else if (media_reset) begin
            receive_state <= RECEIVE_ERROR;
          end
        end
        // RECEIVE_ERROR, and the unused code
        default: begin
          if (word_sent) begin
            receive_words <= receive_words + 1'b1;
          end
          if (line_sent || receive_state != RECEIVE_ERROR) begin
            receive_state <= RECEIVE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (receive_start) begin
      receive_id    <= tracker_id[TRACKER_BITS'(rx_line_tag)];
      receive_error <= rx_line_error || rx_line_kind == RSP_READ_FAIL;
    end else if (receive_lost) begin
      receive_id    <= tracker_id[lost_index];
      receive_error <= 1'b1;
    end
  end

  // A word is launched only while the registered ready is high
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rdata_valid <= 1'b0;
      rdata_last  <= 1'b0;
      rdata_error <= 1'b0;
    end else begin
      rdata_valid <= word_sent;
      rdata_last  <= line_sent;
      rdata_error <= word_sent && (receive_error || receive_state == RECEIVE_ERROR);
    end
  end

  logic word_clock;

  wpq_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (word_sent),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    rdata_id   <= receive_id;
    rdata_data <= rx_word_pop ? rx_word_data : '0;
  end

  // ==========================================================================
  // Write completions
  // ==========================================================================

  // Write answers come in a queue of their own, one every third cycle at most
  assign write_answer_pop = write_answer_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      complete_valid    <= 1'b0;
      fail_valid        <= 1'b0;
      status_write_done <= 1'b0;
      status_write_fail <= 1'b0;
    end else begin
      complete_valid    <= write_answer_valid && !write_answer_fail;
      fail_valid        <= write_answer_valid && write_answer_fail;
      status_write_done <= write_answer_valid && !write_answer_fail;
      status_write_fail <= write_answer_valid && write_answer_fail;
    end
  end

  always_ff @(posedge clock) begin
    if (write_answer_valid) begin
      complete_index <= ENTRY_BITS'(write_answer_tag);
      fail_index     <= ENTRY_BITS'(write_answer_tag);
    end
  end

  // ==========================================================================
  // Tracker updates
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int entry = 0; entry < READ_TRACKERS; entry++) begin
        tracker_state[entry] <= TRACKER_FREE;
      end
    end else begin
      for (int entry = 0; entry < READ_TRACKERS; entry++) begin
        if (miss_valid && allocate_index == TRACKER_BITS'(entry)) begin
          tracker_state[entry] <= TRACKER_PENDING;
        end
        if (read_command_valid && read_index == TRACKER_BITS'(entry)) begin
          tracker_state[entry] <= TRACKER_ISSUED;
        end

        // A media reset loses every read command sent so far
        if (media_reset && tracker_state[entry] == TRACKER_ISSUED) begin
          tracker_state[entry] <= TRACKER_LOST;
        end
        if ((receive_start && rx_line_tag == TAG_BITS'(entry)) || (receive_lost && lost_index == TRACKER_BITS'(entry))) begin
          tracker_state[entry] <= TRACKER_FREE;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < READ_TRACKERS; entry++) begin
      if (miss_valid && allocate_index == TRACKER_BITS'(entry)) begin
        tracker_line[entry] <= miss_line;
        tracker_id[entry]   <= miss_id;
      end
    end
  end

  // ==========================================================================
  // Read credits
  // ==========================================================================

  // After reset every tracker entry is returned as a credit, up to two a cycle
  // behind the credits of hits and released entries
  logic [TRACKER_BITS:0] credit_count;
  logic [1:0]            credit_events;
  logic [1:0]            credit_room;
  logic [1:0]            credit_initial;

  assign credit_events  = {1'b0, hit_credit} + {1'b0, tracker_release};
  assign credit_room    = 2'd2 - credit_events;
  assign credit_initial = credit_count < (TRACKER_BITS + 1)'(credit_room) ? credit_count[1:0] : credit_room;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_count <= (TRACKER_BITS + 1)'(READ_TRACKERS);
      free_read    <= '0;
    end else begin
      credit_count <= credit_count - {{(TRACKER_BITS - 1){1'b0}}, credit_initial};
      free_read    <= credit_events + credit_initial;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      if (miss_valid) begin
        tracker_available: assert (|tracker_free)
          else $error("missed read with no free tracker entry");
      end
      if (drain_data_valid) begin
        drain_word_expected: assert (head_valid)
          else $error("drain word with no open line");
      end
      if (line_closed && !head_aborted && !media_reset) begin
        commit_room: assert (tx_line_ready)
          else $error("tx line closed with no room to commit it");
      end
      if (receive_start) begin
        read_response_expected: assert (tracker_state[TRACKER_BITS'(rx_line_tag)] == TRACKER_ISSUED)
          else $error("read response for tracker %0d that is not in flight", rx_line_tag);
      end
    end
  end

endmodule
