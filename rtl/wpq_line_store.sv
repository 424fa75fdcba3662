// ============================================================================
// wpq_line_store.sv : line data macros and port arbitration
// ============================================================================

module wpq_line_store
  import wpq_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // Write beats from ingress
  input  logic                                   beat_valid,
  input  logic                                   beat_first,
  input  logic [SLOT_BITS-1:0]                   beat_slot,
  input  logic [HOST_DATA_BITS-1:0]              beat_data,
  output logic                                   buffer_ready,

  // Forwarded read from the hit register (E7)
  input  logic                                   forward_valid,
  input  logic [SLOT_BITS-1:0]                   forward_slot,
  input  logic [RSP_BITS-1:0]                    forward_tag,

  // Forwarded line, registered by the response buffer at E9
  output logic                                   fill_valid,
  output logic [RSP_BITS-1:0]                    fill_tag,
  output logic [LINE_DATA_BITS-1:0]              fill_data,

  // Drain port of each partition
  input  logic [CHANNELS-1:0]                    drain_req_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]     drain_req_slot,
  output logic [CHANNELS-1:0]                    drain_req_ack,
  output logic [CHANNELS-1:0]                    drain_data_valid,
  output logic [CHANNELS-1:0][WORD_BITS-1:0]     drain_data
);

  localparam int BANKS   = 2;
  localparam int SLICES  = 4;
  localparam int ENTRIES = 2;
  localparam int BANK    = SLOT_BITS - 1;

  // ==========================================================================
  // Write buffer
  // ==========================================================================
  // Two lines. Beat 0 allocates an entry and beat 1 completes it; a complete
  // entry is written to all four slices of its bank in one access.

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_complete;
  logic [ENTRIES-1:0]                 entry_written;
  logic [ENTRIES-1:0]                 load_low;
  logic [ENTRIES-1:0]                 load_high;
  logic                               allocate_entry;
  logic                               fill_entry;

  assign allocate_entry = entry_valid[0];
  assign buffer_ready   = !(&entry_valid);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_buffer
    logic                             low_clock;
    logic                             high_clock;
    logic [SLOT_BITS-1:0]             slot;
    logic [HOST_DATA_BITS-1:0]        low;
    logic [HOST_DATA_BITS-1:0]        high;

    assign load_low[entry]  = beat_valid && beat_first && (allocate_entry == entry[0]);
    assign load_high[entry] = beat_valid && !beat_first && (fill_entry == entry[0]);

    wpq_clock_gate u_low_gate (
      .clock       (clock),
      .enable      (load_low[entry]),
      .test_enable (scan_en),
      .gated_clock (low_clock)
    );

    wpq_clock_gate u_high_gate (
      .clock       (clock),
      .enable      (load_high[entry]),
      .test_enable (scan_en),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      slot <= beat_slot;
      low  <= beat_data;
    end

    always_ff @(posedge high_clock) begin
      high <= beat_data;
    end
  end

  logic [ENTRIES-1:0][SLOT_BITS-1:0]  entry_slot;

  assign entry_slot[0] = gen_buffer[0].slot;
  assign entry_slot[1] = gen_buffer[1].slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid    <= '0;
      entry_complete <= '0;
      fill_entry     <= 1'b0;
    end else begin
      entry_valid    <= (entry_valid | load_low) & ~entry_written;
      entry_complete <= (entry_complete | load_high) & ~entry_written & ~load_low;
      if (beat_valid && beat_first) begin
        fill_entry <= allocate_entry;
      end
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================
  // Per bank: forwarded read, then buffered write, then drain read. A hit
  // therefore reads its bank on the edge after E7 without exception.

  logic [BANKS-1:0]                   forward_bank;
  logic [BANKS-1:0][ENTRIES-1:0]      write_candidate;
  logic [BANKS-1:0]                   write_go;
  logic [BANKS-1:0]                   write_entry;
  logic [BANKS-1:0]                   drain_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_arbiter
    assign forward_bank[bank] = forward_valid && (forward_slot[BANK] == bank[0]);

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_candidate
      assign write_candidate[bank][entry] = entry_valid[entry] && entry_complete[entry]
                                          && (entry_slot[entry][BANK] == bank[0]);
    end

    assign write_go[bank]    = !forward_bank[bank] && (|write_candidate[bank]);
    assign write_entry[bank] = !write_candidate[bank][0];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_written
    assign entry_written[entry] = (write_go[0] && (write_entry[0] == entry[0]))
                               || (write_go[1] && (write_entry[1] == entry[0]));
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Slice k of a line holds line bits 128k+127:128k.

  logic [SLOT_BITS-1:0]                           staged_slot;
  logic [BANKS-1:0][SLICES-1:0][WORD_BITS-1:0]    sram_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic                             enable;
    logic [SLOT_BITS-2:0]             address;
    logic [SLOT_BITS-2:0]             write_address;
    logic [HOST_DATA_BITS-1:0]        write_low;
    logic [HOST_DATA_BITS-1:0]        write_high;

    assign write_address = write_entry[bank] ? entry_slot[1][SLOT_BITS-2:0] : entry_slot[0][SLOT_BITS-2:0];
    assign write_low     = write_entry[bank] ? gen_buffer[1].low  : gen_buffer[0].low;
    assign write_high    = write_entry[bank] ? gen_buffer[1].high : gen_buffer[0].high;
    assign enable        = forward_bank[bank] || write_go[bank] || drain_bank[bank];

    always_comb begin
      if (forward_bank[bank]) begin
        address = forward_slot[SLOT_BITS-2:0];
      end else if (write_go[bank]) begin
        address = write_address;
      end else begin
        address = staged_slot[SLOT_BITS-2:0];
      end
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      logic                 sram_clock;
      logic [WORD_BITS-1:0] write_data;

      if (slice < 2) begin : gen_low
        assign write_data = write_low[slice*WORD_BITS +: WORD_BITS];
      end else begin : gen_high
        assign write_data = write_high[(slice-2)*WORD_BITS +: WORD_BITS];
      end

      // The macro draws its clock power on every edge, whatever its enable,
      // so the access enable gates its clock and the enable pin is tied high.
      wpq_clock_gate u_sram_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clock (sram_clock)
      );

      wpq_sram_256x128 u_sram (
        .clock      (sram_clock),
        .enable     (1'b1),
        .write      (write_go[bank]),
        .address    (address),
        .write_data (write_data),
        .read_data  (sram_read[bank][slice])
      );
    end
  end

  // ==========================================================================
  // Forwarded read (E8) and buffer bypass
  // ==========================================================================
  // A hit can arrive before its line has left the write buffer. The buffer
  // is compared at E7 and the entry data is taken in place of the macro
  // output at E9; the entry cannot be reloaded before E10.

  logic [ENTRIES-1:0]                 bypass_match;
  logic                               fill_bank;
  logic                               bypass;
  logic                               bypass_entry;
  logic [LINE_DATA_BITS-1:0]          forward_line;
  logic [LINE_DATA_BITS-1:0]          bypass_line;

  assign bypass_match[0] = entry_valid[0] && (entry_slot[0] == forward_slot);
  assign bypass_match[1] = entry_valid[1] && (entry_slot[1] == forward_slot);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= forward_valid;
    end
  end

  always_ff @(posedge clock) begin
    fill_tag     <= forward_tag;
    fill_bank    <= forward_slot[BANK];
    bypass       <= |bypass_match;
    bypass_entry <= bypass_match[1];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_forward
    assign forward_line[slice*WORD_BITS +: WORD_BITS] = fill_bank ? sram_read[1][slice]
                                                                  : sram_read[0][slice];
  end

  assign bypass_line = bypass_entry ? {gen_buffer[1].high, gen_buffer[1].low}
                                    : {gen_buffer[0].high, gen_buffer[0].low};
  assign fill_data   = bypass ? bypass_line : forward_line;

  // ==========================================================================
  // Drain requests
  // ==========================================================================
  // A channel stays busy from its acknowledge until its fourth word leaves,
  // at least five cycles, which covers the round trip of the acknowledge and
  // of the lowered request across both boundary registers.

  logic [CHANNELS-1:0]                    request_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]     request_slot;
  logic [CHANNELS-1:0]                    channel_busy;
  logic [CHANNELS-1:0]                    channel_done;
  logic [CHANNELS-1:0]                    in_buffer;
  logic [CHANNELS-1:0]                    eligible;
  logic [1:0]                             round_robin;
  logic [1:0]                             choice;
  logic                                   staged_valid;
  logic [1:0]                             staged_channel;
  logic                                   drain_go;
  logic                                   stage_load;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= drain_req_valid;
    end
  end

  always_ff @(posedge clock) begin
    request_slot <= drain_req_slot;
  end

  // Lines still in the write buffer wait, so drain reads need no bypass
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_eligible
    assign in_buffer[channel] = (entry_valid[0] && (entry_slot[0] == request_slot[channel]))
                             || (entry_valid[1] && (entry_slot[1] == request_slot[channel]));
    assign eligible[channel]  = request_valid[channel] && !channel_busy[channel] && !in_buffer[channel];
  end

  always_comb begin
    choice = round_robin;
    for (int step = CHANNELS - 1; step >= 0; step--) begin
      if (eligible[2'(round_robin + 2'(step))]) begin
        choice = 2'(round_robin + 2'(step));
      end
    end
  end

  assign drain_go   = staged_valid && !forward_bank[staged_slot[BANK]] && !write_go[staged_slot[BANK]];
  assign stage_load = (!staged_valid || drain_go) && (|eligible);
  assign drain_bank = {drain_go && staged_slot[BANK], drain_go && !staged_slot[BANK]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staged_valid  <= 1'b0;
      round_robin   <= '0;
      drain_req_ack <= '0;
      channel_busy  <= '0;
    end else begin
      drain_req_ack <= '0;
      channel_busy  <= channel_busy & ~channel_done;
      if (stage_load) begin
        staged_valid          <= 1'b1;
        round_robin           <= choice + 2'd1;
        drain_req_ack[choice] <= 1'b1;
        channel_busy[choice]  <= 1'b1;
      end else if (drain_go) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (stage_load) begin
      staged_channel <= choice;
      staged_slot    <= request_slot[choice];
    end
  end

  // ==========================================================================
  // Drain words
  // ==========================================================================

  logic                                   read_valid;
  logic [1:0]                             read_channel;
  logic                                   read_bank;
  logic [SLICES-1:0][WORD_BITS-1:0]       drain_word;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_go;
    end
  end

  always_ff @(posedge clock) begin
    read_channel <= staged_channel;
    read_bank    <= staged_slot[BANK];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_drain_word
    assign drain_word[slice] = read_bank ? sram_read[1][slice] : sram_read[0][slice];
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_drain
    logic                             load;
    logic                             shift;
    logic                             word_clock;
    logic [1:0]                       words_left;
    logic [WORD_BITS-1:0]             word;
    logic [WORD_BITS-1:0]             hold0;
    logic [WORD_BITS-1:0]             hold1;
    logic [WORD_BITS-1:0]             hold2;

    assign load  = read_valid && (read_channel == channel[1:0]);
    assign shift = (words_left != 2'd0);

    wpq_clock_gate u_word_gate (
      .clock       (clock),
      .enable      (load || shift),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    // hold2 is only read on the first shift after a load
    always_ff @(posedge word_clock) begin
      word  <= load ? drain_word[0] : hold0;
      hold0 <= load ? drain_word[1] : hold1;
      hold1 <= load ? drain_word[2] : hold2;
      hold2 <= drain_word[3];
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        words_left                <= '0;
        drain_data_valid[channel] <= 1'b0;
      end else begin
        drain_data_valid[channel] <= load || shift;
        if (load) begin
          words_left <= 2'd3;
        end else if (shift) begin
          words_left <= words_left - 2'd1;
        end
      end
    end

    assign channel_done[channel] = shift && (words_left == 2'd1);
    assign drain_data[channel]   = word;

    load_when_idle : assert property (@(posedge clock) disable iff (!reset_n)
      !(load && shift));
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  first_beat_room : assert property (@(posedge clock) disable iff (!reset_n)
    !(beat_valid && beat_first && !buffer_ready));
  second_beat_open : assert property (@(posedge clock) disable iff (!reset_n)
    !(beat_valid && !beat_first)
    || (entry_valid[fill_entry] && !entry_complete[fill_entry]));
  bypass_complete : assert property (@(posedge clock) disable iff (!reset_n)
    !forward_valid || ((bypass_match & ~entry_complete) == '0));
  bank_single_use : assert property (@(posedge clock) disable iff (!reset_n)
    ((forward_bank & write_go) == '0) && ((forward_bank & drain_bank) == '0)
    && ((write_go & drain_bank) == '0));
  ack_busy : assert property (@(posedge clock) disable iff (!reset_n)
    ((drain_req_ack & ~channel_busy) == '0));

endmodule
