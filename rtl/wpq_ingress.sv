// ============================================================================
// wpq_ingress.sv : host request port, credits and dispatch
// ============================================================================

module wpq_ingress
  import wpq_pkg::*;
(
  input  logic                                              clock,
  input  logic                                              reset_n,
  input  logic                                              scan_en,

  // Host request port
  input  logic                                              host_req_valid,
  output logic                                              host_req_ready,
  input  logic                                              host_req_write,
  input  logic [LINE_BITS-1:0]                              host_req_line,
  input  logic [ID_BITS-1:0]                                host_req_id,
  input  logic [HOST_DATA_BITS-1:0]                         host_req_data,
  input  logic                                              host_req_last,

  // Credit returns, straight from the partition pins
  input  logic [CHANNELS-1:0]                               free_entry,
  input  logic [CHANNELS-1:0][1:0]                          free_read,

  // Slot free list
  input  logic                                              slot_valid,
  input  logic [SLOT_BITS-1:0]                              slot,
  output logic                                              slot_take,

  // Write buffer
  input  logic                                              buffer_ready,
  output logic                                              beat_valid,
  output logic                                              beat_first,
  output logic [SLOT_BITS-1:0]                              beat_slot,
  output logic [HOST_DATA_BITS-1:0]                         beat_data,

  // Response credits
  input  logic [RSP_CREDITS-1:0]                            response_release,
  output logic                                              read_accept_valid,
  output logic [RSP_BITS-1:0]                               read_accept_tag,
  output logic [ID_BITS-1:0]                                read_accept_id,

  // Dispatch to the partitions
  output logic [CHANNELS-1:0]                               search_valid,
  output logic [CHANNELS-1:0]                               search_write,
  output logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]        search_line,
  output logic [CHANNELS-1:0][SLOT_BITS-1:0]                search_slot,
  output logic [CHANNELS-1:0][ID_BITS-1:0]                  search_id,
  output logic [CHANNELS-1:0][RSP_BITS-1:0]                 search_tag,

  // Accepted remap report, for one cycle after its acceptance
  input  logic                                              redirect_valid,
  input  logic [1:0]                                        redirect_channel,
  input  logic [CHANNEL_LINE_BITS-1:0]                      redirect_line,
  input  logic [CHANNEL_LINE_BITS-1:0]                      redirect_spare,

  // Counters and remap acknowledge tracking
  output logic                                              write_accepted,
  output logic                                              read_accepted,
  output logic                                              header_open,
  output logic                                              beat_leaving
);

  localparam int WRITE_CREDIT_BITS = ENTRY_BITS;
  localparam int READ_CREDIT_BITS  = TRACKER_BITS + 1;

  // ==========================================================================
  // Request buffer
  // ==========================================================================
  // Two entries behind a registered ready, so that a beat can be taken every
  // cycle while the head waits on credits.

  logic                              host_accept;
  logic                              buffer_open;
  logic                              expect_first;
  logic [1:0]                        buffer_count;
  logic [1:0]                        buffer_count_next;
  logic                              write_pointer;
  logic                              read_pointer;
  logic                              head_pop;

  // The reset synchronizer asserts at once, so ready falls with the reset
  assign host_req_ready = buffer_open && reset_n;
  assign host_accept    = host_req_valid && host_req_ready;

  // ==========================================================================
  // Remap redirect
  // ==========================================================================
  // In the cycle after the host accepts a report of line L, every request for
  // L that it had presented by then is moved to the spare: the headers in the
  // buffer are rewritten, the head leaving now is moved on its way to the
  // ingress register, and a header held on the port is marked and moved when
  // it is taken. The remap entry can then be freed without waiting for them.

  function automatic logic redirected(input logic [LINE_BITS-1:0] request_line);
    return redirect_valid && (request_line[1:0] == redirect_channel)
        && (request_line[LINE_BITS-1:2] == redirect_line);
  endfunction

  logic                              port_moved;
  logic [CHANNEL_LINE_BITS-1:0]      port_spare;
  logic [LINE_BITS-1:0]              port_line;
  logic                              port_redirect;
  logic [LINE_BITS-1:0]              port_line_taken;

  assign port_line       = port_moved ? {port_spare, host_req_line[1:0]} : host_req_line;
  assign port_redirect   = host_req_valid && expect_first && redirected(port_line);
  assign port_line_taken = port_redirect ? {redirect_spare, host_req_line[1:0]} : port_line;

  // A request on the port is held until it is taken, so the mark stays with it
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_moved <= 1'b0;
    end else if (host_accept) begin
      port_moved <= 1'b0;
    end else if (port_redirect) begin
      port_moved <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (port_redirect) begin
      port_spare <= redirect_spare;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic                           entry_clock;
    logic                           line_clock;
    logic                           taken;
    logic                           moved;
    logic                           first;
    logic                           write;
    logic [LINE_BITS-1:0]           line;
    logic [ID_BITS-1:0]             id;
    logic [HOST_DATA_BITS-1:0]      data;

    assign taken = host_accept && (write_pointer == entry[0]);
    assign moved = !taken && first && redirected(line);

    wpq_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (taken),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    wpq_clock_gate u_line_gate (
      .clock       (clock),
      .enable      (taken || moved),
      .test_enable (scan_en),
      .gated_clock (line_clock)
    );

    always_ff @(posedge entry_clock) begin
      first <= expect_first;
      write <= host_req_write;
      id    <= host_req_id;
      data  <= host_req_data;
    end

    always_ff @(posedge line_clock) begin
      line <= taken ? port_line_taken : {redirect_spare, line[1:0]};
    end
  end

  assign buffer_count_next = buffer_count + {1'b0, host_accept} - {1'b0, head_pop};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer_count   <= '0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      expect_first   <= 1'b1;
      buffer_open    <= 1'b0;
    end else begin
      buffer_count   <= buffer_count_next;
      buffer_open    <= (buffer_count_next != 2'd2);
      if (host_accept) begin
        write_pointer <= !write_pointer;
        expect_first  <= host_req_last;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ==========================================================================
  // Head decode and resource check
  // ==========================================================================

  logic                              head_valid;
  logic                              head_first;
  logic                              head_write;
  logic [LINE_BITS-1:0]              head_line;
  logic [ID_BITS-1:0]                head_id;
  logic [HOST_DATA_BITS-1:0]         head_data;
  logic [1:0]                        head_channel;
  logic                              head_is_write;
  logic                              head_is_read;
  logic                              head_is_second;

  logic [CHANNELS-1:0]               write_credit_ok;
  logic [CHANNELS-1:0]               read_credit_ok;
  logic [RSP_CREDITS-1:0]            response_free;
  logic                              response_ok;
  logic                              write_ok;
  logic                              read_ok;

  assign head_valid     = (buffer_count != 2'd0);
  assign head_first     = read_pointer ? gen_entry[1].first : gen_entry[0].first;
  assign head_write     = read_pointer ? gen_entry[1].write : gen_entry[0].write;
  assign head_line      = read_pointer ? gen_entry[1].line  : gen_entry[0].line;
  assign head_id        = read_pointer ? gen_entry[1].id    : gen_entry[0].id;
  assign head_data      = read_pointer ? gen_entry[1].data  : gen_entry[0].data;
  assign head_channel   = head_line[1:0];

  assign head_is_write  = head_valid && head_first && head_write;
  assign head_is_read   = head_valid && head_first && !head_write;
  assign head_is_second = head_valid && !head_first;

  assign response_ok    = |response_free;
  assign write_ok       = write_credit_ok[head_channel] && slot_valid && buffer_ready;
  assign read_ok        = read_credit_ok[head_channel] && response_ok;

  assign head_pop = head_is_second || (head_is_write && write_ok) || (head_is_read && read_ok);

  // ==========================================================================
  // Write buffer beats and slot
  // ==========================================================================
  // The write buffer entry is the ingress register of the line data.

  assign slot_take  = head_pop && head_is_write;
  assign beat_valid = head_pop && !head_is_read;
  assign beat_first = head_is_write;
  assign beat_slot  = slot;
  assign beat_data  = head_data;

  // ==========================================================================
  // Dispatch credits
  // ==========================================================================

  logic [CHANNELS-1:0]                          free_entry_capture;
  logic [CHANNELS-1:0][1:0]                     free_read_capture;
  logic [CHANNELS-1:0][WRITE_CREDIT_BITS-1:0]   write_credits;
  logic [CHANNELS-1:0][READ_CREDIT_BITS-1:0]    read_credits;
  logic [CHANNELS-1:0][WRITE_CREDIT_BITS-1:0]   write_credits_next;
  logic [CHANNELS-1:0][READ_CREDIT_BITS-1:0]    read_credits_next;
  logic [CHANNELS-1:0]                          write_take;
  logic [CHANNELS-1:0]                          read_take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_entry_capture <= '0;
      free_read_capture  <= '0;
    end else begin
      free_entry_capture <= free_entry;
      free_read_capture  <= free_read;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_credit
    assign write_take[channel] = head_pop && head_is_write && (head_channel == channel[1:0]);
    assign read_take[channel]  = head_pop && head_is_read && (head_channel == channel[1:0]);

    assign write_credits_next[channel] = write_credits[channel]
                                       + WRITE_CREDIT_BITS'(free_entry_capture[channel])
                                       - WRITE_CREDIT_BITS'(write_take[channel]);
    assign read_credits_next[channel]  = read_credits[channel]
                                       + READ_CREDIT_BITS'(free_read_capture[channel])
                                       - READ_CREDIT_BITS'(read_take[channel]);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        write_credits[channel]   <= '0;
        read_credits[channel]    <= '0;
        write_credit_ok[channel] <= 1'b0;
        read_credit_ok[channel]  <= 1'b0;
      end else begin
        write_credits[channel]   <= write_credits_next[channel];
        read_credits[channel]    <= read_credits_next[channel];
        write_credit_ok[channel] <= (write_credits_next[channel] != '0);
        read_credit_ok[channel]  <= (read_credits_next[channel] != '0);
      end
    end

    write_credit_bound : assert property (@(posedge clock) disable iff (!reset_n)
      write_credits[channel] <= WRITE_CREDIT_BITS'(MATCH_ENTRIES));
    read_credit_bound : assert property (@(posedge clock) disable iff (!reset_n)
      read_credits[channel] <= READ_CREDIT_BITS'(READ_TRACKERS));
    write_credit_flag : assert property (@(posedge clock) disable iff (!reset_n)
      write_credit_ok[channel] == (write_credits[channel] != '0));
    read_credit_flag : assert property (@(posedge clock) disable iff (!reset_n)
      read_credit_ok[channel] == (read_credits[channel] != '0));
  end

  // ==========================================================================
  // Response credits
  // ==========================================================================

  logic [RSP_CREDITS-1:0]    response_lowest;
  logic [RSP_BITS-1:0]       response_tag;

  assign response_lowest = response_free & (~response_free + RSP_CREDITS'(1));

  always_comb begin
    response_tag = '0;
    for (int index = 0; index < RSP_CREDITS; index++) begin
      if (response_lowest[index]) begin
        response_tag = response_tag | RSP_BITS'(index);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_free <= '1;
    end else if (head_pop && head_is_read) begin
      response_free <= (response_free & ~response_lowest) | response_release;
    end else begin
      response_free <= response_free | response_release;
    end
  end

  response_release_taken : assert property (@(posedge clock) disable iff (!reset_n)
    (response_release & response_free) == '0);

  // ==========================================================================
  // Ingress register (E1)
  // ==========================================================================
  // A write keeps its header from beat 0, and its search leaves with beat 1
  // so that no read can hit a line whose second half is still on the way.

  logic                              header_clock;
  logic                              ingress_valid;
  logic                              ingress_read;
  logic                              ingress_second;
  logic [1:0]                        ingress_channel;
  logic [CHANNEL_LINE_BITS-1:0]      ingress_line;
  logic [ID_BITS-1:0]                ingress_id;
  logic [SLOT_BITS-1:0]              ingress_slot;
  logic [RSP_BITS-1:0]               ingress_tag;

  wpq_clock_gate u_header_gate (
    .clock       (clock),
    .enable      (head_pop && head_first),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    ingress_channel <= head_channel;
    ingress_line    <= redirected(head_line) ? redirect_spare : head_line[LINE_BITS-1:2];
    ingress_id      <= head_id;
    ingress_slot    <= slot;
    ingress_tag     <= response_tag;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ingress_valid  <= 1'b0;
      ingress_read   <= 1'b0;
      ingress_second <= 1'b0;
    end else begin
      ingress_valid  <= head_pop;
      ingress_read   <= head_is_read;
      ingress_second <= head_is_second;
    end
  end

  assign read_accept_valid = ingress_valid && ingress_read;
  assign read_accept_tag   = ingress_tag;
  assign read_accept_id    = ingress_id;
  assign write_accepted    = ingress_valid && ingress_second;
  assign read_accepted     = ingress_valid && ingress_read;

  // A write's search leaves with its beat 1, so a header that has left the
  // buffer without it still has its search to come
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_open <= 1'b0;
    end else if (head_pop) begin
      header_open <= head_is_write;
    end
  end

  assign beat_leaving = ingress_valid;

  // ==========================================================================
  // Dispatch registers (E2)
  // ==========================================================================

  logic                              dispatch;

  assign dispatch = ingress_valid && (ingress_read || ingress_second);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_dispatch
    logic                           dispatch_clock;
    logic                           dispatch_here;
    logic                           write;
    logic [CHANNEL_LINE_BITS-1:0]   line;
    logic [SLOT_BITS-1:0]           slot_number;
    logic [ID_BITS-1:0]             id;
    logic [RSP_BITS-1:0]            tag;

    assign dispatch_here = dispatch && (ingress_channel == channel[1:0]);

    wpq_clock_gate u_dispatch_gate (
      .clock       (clock),
      .enable      (dispatch_here),
      .test_enable (scan_en),
      .gated_clock (dispatch_clock)
    );

    always_ff @(posedge dispatch_clock) begin
      write       <= !ingress_read;
      line        <= ingress_line;
      slot_number <= ingress_slot;
      id          <= ingress_id;
      tag         <= ingress_tag;
    end

    assign search_write[channel] = write;
    assign search_line[channel]  = line;
    assign search_slot[channel]  = slot_number;
    assign search_id[channel]    = id;
    assign search_tag[channel]   = tag;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        search_valid[channel] <= 1'b0;
      end else begin
        search_valid[channel] <= dispatch_here;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  request_held : assert property (@(posedge clock) disable iff (!reset_n)
    !$past(reset_n && host_req_valid && !host_req_ready) || host_req_valid);
  request_stable : assert property (@(posedge clock) disable iff (!reset_n)
    !$past(reset_n && host_req_valid && !host_req_ready)
    || (host_req_write == $past(host_req_write) && host_req_line == $past(host_req_line)
        && host_req_id == $past(host_req_id) && host_req_data == $past(host_req_data)
        && host_req_last == $past(host_req_last)));
  request_framing : assert property (@(posedge clock) disable iff (!reset_n)
    !host_accept || (host_req_last == (!expect_first || !host_req_write)));
  buffer_bound : assert property (@(posedge clock) disable iff (!reset_n)
    buffer_count <= 2'd2);
  slot_present : assert property (@(posedge clock) disable iff (!reset_n)
    !slot_take || slot_valid);
  one_search : assert property (@(posedge clock) disable iff (!reset_n)
    (search_valid & (search_valid - 1'b1)) == '0);

endmodule
