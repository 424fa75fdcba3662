// ============================================================================
// wpq_response_merge.sv : host response port and response buffer
// ============================================================================

module wpq_response_merge
  import wpq_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // Hit results, straight from the partition pins
  input  logic [CHANNELS-1:0]                    hit_valid,
  input  logic [CHANNELS-1:0]                    hit_hit,
  input  logic [CHANNELS-1:0][RSP_BITS-1:0]      hit_tag,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]     hit_slot,

  // Forwarded read to the line store (E7)
  output logic                                   forward_valid,
  output logic [SLOT_BITS-1:0]                   forward_slot,
  output logic [RSP_BITS-1:0]                    forward_tag,

  // Forwarded line from the line store (E9)
  input  logic                                   fill_valid,
  input  logic [RSP_BITS-1:0]                    fill_tag,
  input  logic [LINE_DATA_BITS-1:0]              fill_data,

  // Accepted reads and their response credits
  input  logic                                   read_accept_valid,
  input  logic [RSP_BITS-1:0]                    read_accept_tag,
  input  logic [ID_BITS-1:0]                     read_accept_id,
  output logic [RSP_CREDITS-1:0]                 response_release,
  output logic                                   read_hit,

  // Media read data, partition pins
  input  logic [CHANNELS-1:0]                    rdata_valid,
  output logic [CHANNELS-1:0]                    rdata_ready,
  input  logic [CHANNELS-1:0][ID_BITS-1:0]       rdata_id,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]     rdata_data,
  input  logic [CHANNELS-1:0]                    rdata_last,
  input  logic [CHANNELS-1:0]                    rdata_error,

  // Host response port
  output logic                                   host_rsp_valid,
  input  logic                                   host_rsp_ready,
  output logic [ID_BITS-1:0]                     host_rsp_id,
  output logic [HOST_DATA_BITS-1:0]              host_rsp_data,
  output logic                                   host_rsp_last,
  output logic                                   host_rsp_error
);

  localparam int ORDER_BITS = RSP_BITS + 1;

  // ==========================================================================
  // Hit register (E7)
  // ==========================================================================
  // Searches leave ingress one per cycle with a fixed latency, so at most one
  // channel reports a result in any cycle.

  logic [CHANNELS-1:0]                    result_valid;
  logic [CHANNELS-1:0]                    result_hit;
  logic [CHANNELS-1:0][RSP_BITS-1:0]      result_tag;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]     result_slot;
  logic [CHANNELS-1:0]                    forward_select;
  logic [CHANNELS-1:0]                    miss_select;
  logic [RSP_CREDITS-1:0]                 miss_release;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= hit_valid;
    end
  end

  always_ff @(posedge clock) begin
    result_hit  <= hit_hit;
    result_tag  <= hit_tag;
    result_slot <= hit_slot;
  end

  assign forward_select = result_valid & result_hit;
  assign miss_select    = result_valid & ~result_hit;

  always_comb begin
    forward_slot = '0;
    forward_tag  = '0;
    miss_release = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (forward_select[channel]) begin
        forward_slot = forward_slot | result_slot[channel];
        forward_tag  = forward_tag | result_tag[channel];
      end
      if (miss_select[channel]) begin
        miss_release[result_tag[channel]] = 1'b1;
      end
    end
  end

  assign forward_valid = |forward_select;
  assign read_hit      = forward_valid;

  // ==========================================================================
  // Host ids of accepted reads
  // ==========================================================================

  logic [RSP_CREDITS-1:0][ID_BITS-1:0]    read_id;

  always_ff @(posedge clock) begin
    if (read_accept_valid) begin
      read_id[read_accept_tag] <= read_accept_id;
    end
  end

  // ==========================================================================
  // Response buffer (E9)
  // ==========================================================================
  // Every read holds a line here from acceptance, so a forwarded line always
  // finds room. Lines leave in the order they were filled.

  logic [RSP_CREDITS-1:0][RSP_BITS-1:0]   order_tag;
  logic [RSP_BITS-1:0]                    order_write;
  logic [RSP_BITS-1:0]                    order_read;
  logic [ORDER_BITS-1:0]                  order_count;
  logic [ORDER_BITS-1:0]                  order_count_kept;
  logic [ORDER_BITS-1:0]                  order_count_popped;
  logic                                   order_valid;
  logic                                   order_pop;
  logic [RSP_BITS-1:0]                    head_tag;
  logic [LINE_DATA_BITS-1:0]              head_line;
  logic [RSP_CREDITS-1:0][LINE_DATA_BITS-1:0] line_data;

  for (genvar entry = 0; entry < RSP_CREDITS; entry++) begin : gen_line
    logic                           line_clock;
    logic [LINE_DATA_BITS-1:0]      data;

    wpq_clock_gate u_line_gate (
      .clock       (clock),
      .enable      (fill_valid && (fill_tag == RSP_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clock (line_clock)
    );

    always_ff @(posedge line_clock) begin
      data <= fill_data;
    end

    assign line_data[entry] = data;
  end

  always_ff @(posedge clock) begin
    if (fill_valid) begin
      order_tag[order_write] <= fill_tag;
    end
  end

  assign order_count_kept   = order_count + ORDER_BITS'(fill_valid);
  assign order_count_popped = order_count_kept - ORDER_BITS'(1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      order_count <= order_pop ? order_count_popped : order_count_kept;
      if (fill_valid) begin
        order_write <= order_write + RSP_BITS'(1);
      end
      if (order_pop) begin
        order_read <= order_read + RSP_BITS'(1);
      end
    end
  end

  assign order_valid = (order_count != '0);
  assign head_tag    = order_tag[order_read];

  assign head_line = line_data[head_tag];

  // ==========================================================================
  // Media read data
  // ==========================================================================
  // Each channel keeps one line of four words behind its capture register.
  // A word arrives three cycles after the ready that allowed it, so ready is
  // raised only while the store has room for that word and for every word
  // that the three previous ready cycles may still bring.

  logic [CHANNELS-1:0]                        media_line;
  logic [CHANNELS-1:0]                        media_available;
  logic [CHANNELS-1:0]                        media_pop;
  logic [CHANNELS-1:0][HOST_DATA_BITS-1:0]    media_data;
  logic [CHANNELS-1:0][ID_BITS-1:0]           media_id;
  logic [CHANNELS-1:0]                        media_last;
  logic [CHANNELS-1:0]                        media_error;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_media
    logic                           word_valid;
    logic [ID_BITS-1:0]             word_id;
    logic [WORD_BITS-1:0]           word_data;
    logic                           word_last;
    logic                           word_error;
    logic [1:0]                     write_position;
    logic                           read_beat;
    logic [2:0]                     words;
    logic [2:0]                     words_kept;
    logic [2:0]                     words_popped;
    logic [2:0]                     in_flight;
    logic                           ready_kept;
    logic                           ready_popped;
    logic [1:0]                     ready_before;
    logic [1:0]                     beat_full;
    logic [1:0]                     beat_last;
    logic [1:0]                     beat_error;
    logic [1:0][ID_BITS-1:0]        beat_id;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        word_valid <= 1'b0;
      end else begin
        word_valid <= rdata_valid[channel];
      end
    end

    always_ff @(posedge clock) begin
      word_id    <= rdata_id[channel];
      word_data  <= rdata_data[channel];
      word_last  <= rdata_last[channel];
      word_error <= rdata_error[channel];
    end

    // Beat b holds words 2b and 2b+1, one gated half each
    for (genvar half = 0; half < 4; half++) begin : gen_half
      logic                         half_clock;
      logic [WORD_BITS-1:0]         data;

      wpq_clock_gate u_half_gate (
        .clock       (clock),
        .enable      (word_valid && (write_position == 2'(half))),
        .test_enable (scan_en),
        .gated_clock (half_clock)
      );

      always_ff @(posedge half_clock) begin
        data <= word_data;
      end
    end

    always_ff @(posedge clock) begin
      if (word_valid && !write_position[0]) begin
        beat_id[write_position[1]]    <= word_id;
        beat_error[write_position[1]] <= word_error;
      end else if (word_valid) begin
        beat_error[write_position[1]] <= beat_error[write_position[1]] | word_error;
        beat_last[write_position[1]]  <= word_last;
      end
    end

    // Both outcomes of a pop are formed ahead, so host_rsp_ready only selects
    assign words_kept   = words + 3'(word_valid);
    assign words_popped = words_kept - 3'd2;
    assign in_flight    = 3'(rdata_ready[channel]) + 3'(ready_before[0]) + 3'(ready_before[1]);
    assign ready_kept   = ((words_kept + in_flight) < 3'd4);
    assign ready_popped = ((words_popped + in_flight) < 3'd4);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        write_position       <= '0;
        read_beat            <= 1'b0;
        words                <= '0;
        beat_full            <= '0;
        ready_before         <= '0;
        rdata_ready[channel] <= 1'b0;
      end else begin
        words                <= media_pop[channel] ? words_popped : words_kept;
        rdata_ready[channel] <= media_pop[channel] ? ready_popped : ready_kept;
        ready_before         <= {ready_before[0], rdata_ready[channel]};
        if (word_valid) begin
          write_position <= write_position + 2'd1;
        end
        if (media_pop[channel]) begin
          read_beat <= !read_beat;
        end
        for (int beat = 0; beat < 2; beat++) begin
          if (word_valid && write_position[0] && (write_position[1] == beat[0])) begin
            beat_full[beat] <= 1'b1;
          end else if (media_pop[channel] && (read_beat == beat[0])) begin
            beat_full[beat] <= 1'b0;
          end
        end
      end
    end

    // A line starts only with all four words present, so that its error
    // flag covers every word before the first beat leaves
    assign media_line[channel]      = &beat_full;
    assign media_available[channel] = beat_full[read_beat];
    assign media_id[channel]        = beat_id[read_beat];
    assign media_last[channel]      = beat_last[read_beat];
    assign media_error[channel]     = |beat_error;
    assign media_data[channel]      = read_beat ? {gen_half[3].data, gen_half[2].data}
                                                : {gen_half[1].data, gen_half[0].data};

    store_bound : assert property (@(posedge clock) disable iff (!reset_n)
      words <= 3'd4);
    store_room : assert property (@(posedge clock) disable iff (!reset_n)
      !(word_valid && write_position[0] && beat_full[write_position[1]]
        && !(media_pop[channel] && (read_beat == write_position[1]))));
    pop_full : assert property (@(posedge clock) disable iff (!reset_n)
      !media_pop[channel] || media_available[channel]);
    word_framing : assert property (@(posedge clock) disable iff (!reset_n)
      !word_valid || (word_last == (write_position == 2'd3)));
  end

  // ==========================================================================
  // Response selection
  // ==========================================================================
  // Both beats of a line leave back to back from one source. Between lines,
  // forwarded lines go first and media lines take turns between channels. A
  // media line that has waited through one forwarded line goes next, so that
  // a stream of hits cannot hold it for ever.

  logic                                   response_valid;
  logic                                   can_load;
  logic                                   line_active;
  logic                                   line_forward;
  logic [1:0]                             line_channel;
  logic [1:0]                             media_round_robin;
  logic [1:0]                             media_choice;
  logic [1:0]                             media_select;
  logic                                   select_forward;
  logic                                   select_valid;
  logic                                   media_owed;
  logic                                   load_output;
  logic                                   output_forward;
  logic [RSP_BITS-1:0]                    output_tag;
  logic                                   output_clock;
  logic [HOST_DATA_BITS-1:0]              data_next;
  logic [ID_BITS-1:0]                     id_next;
  logic                                   last_next;
  logic                                   error_next;

  always_comb begin
    media_choice = media_round_robin;
    for (int step = CHANNELS - 1; step >= 0; step--) begin
      if (media_line[2'(media_round_robin + 2'(step))]) begin
        media_choice = 2'(media_round_robin + 2'(step));
      end
    end
  end

  always_comb begin
    if (line_active) begin
      select_forward = line_forward;
      media_select   = line_channel;
      select_valid   = line_forward || media_available[line_channel];
    end else begin
      select_forward = order_valid && !(media_owed && (|media_line));
      media_select   = media_choice;
      select_valid   = order_valid || (|media_line);
    end
  end

  assign can_load    = !response_valid || host_rsp_ready;
  assign load_output = can_load && select_valid;
  assign order_pop   = load_output && select_forward && line_active;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_pop
    assign media_pop[channel] = load_output && !select_forward && (media_select == channel[1:0]);
  end

  always_comb begin
    if (select_forward) begin
      data_next  = line_active ? head_line[LINE_DATA_BITS-1:HOST_DATA_BITS]
                               : head_line[HOST_DATA_BITS-1:0];
      id_next    = read_id[head_tag];
      last_next  = line_active;
      error_next = 1'b0;
    end else begin
      data_next  = media_data[media_select];
      id_next    = media_id[media_select];
      last_next  = media_last[media_select];
      error_next = line_active ? host_rsp_error : media_error[media_select];
    end
  end

  wpq_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    host_rsp_data  <= data_next;
    host_rsp_id    <= id_next;
    output_forward <= select_forward;
    output_tag     <= head_tag;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid    <= 1'b0;
      line_active       <= 1'b0;
      line_forward      <= 1'b0;
      line_channel      <= '0;
      media_round_robin <= '0;
      media_owed        <= 1'b0;
      host_rsp_last     <= 1'b0;
      host_rsp_error    <= 1'b0;
    end else begin
      if (can_load) begin
        response_valid <= select_valid;
      end
      if (load_output) begin
        host_rsp_last  <= last_next;
        host_rsp_error <= error_next;
        line_active    <= !last_next;
        line_forward   <= select_forward;
        line_channel   <= media_select;
        if (!line_active && !select_forward) begin
          media_round_robin <= media_choice + 2'd1;
          media_owed        <= 1'b0;
        end else if (!line_active && (|media_line)) begin
          media_owed        <= 1'b1;
        end
      end
    end
  end

  // The reset synchronizer asserts at once, so no beat leaves during a reset
  assign host_rsp_valid = response_valid && reset_n;

  // ==========================================================================
  // Response credits
  // ==========================================================================
  // A miss returns its credit at the hit register, a hit when its last beat
  // is accepted.

  logic [RSP_CREDITS-1:0]                 hit_release;

  always_comb begin
    hit_release = '0;
    if (response_valid && host_rsp_ready && host_rsp_last && output_forward) begin
      hit_release[output_tag] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_release <= '0;
    end else begin
      response_release <= miss_release | hit_release;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  one_result : assert property (@(posedge clock) disable iff (!reset_n)
    (result_valid & (result_valid - 1'b1)) == '0);
  order_bound : assert property (@(posedge clock) disable iff (!reset_n)
    order_count <= ORDER_BITS'(RSP_CREDITS));
  order_room : assert property (@(posedge clock) disable iff (!reset_n)
    !(fill_valid && (order_count == ORDER_BITS'(RSP_CREDITS))));
  response_held : assert property (@(posedge clock) disable iff (!reset_n)
    !$past(reset_n && host_rsp_valid && !host_rsp_ready) || host_rsp_valid);
  response_stable : assert property (@(posedge clock) disable iff (!reset_n)
    !$past(reset_n && host_rsp_valid && !host_rsp_ready)
    || (host_rsp_data == $past(host_rsp_data) && host_rsp_id == $past(host_rsp_id)
        && host_rsp_last == $past(host_rsp_last) && host_rsp_error == $past(host_rsp_error)));
  release_once : assert property (@(posedge clock) disable iff (!reset_n)
    (miss_release & hit_release) == '0);

endmodule
