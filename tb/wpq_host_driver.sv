// ============================================================================
// wpq_host_driver.sv : host request port driver
// ============================================================================

`timescale 1ns / 1ps

module wpq_host_driver (
  input  logic         core_sample,
  input  logic         core_rst_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic         host_req_write,
  output logic [33:0]  host_req_line,
  output logic [7:0]   host_req_id,
  output logic [255:0] host_req_data,
  output logic         host_req_last,
  input  logic         host_remap_valid,
  input  logic         host_remap_ready
);

  import wpq_tb_pkg::*;
  import wpq_ref_model_pkg::*;
  import wpq_scoreboard_pkg::*;

  typedef struct {
    bit         write;
    host_line_t line;
    line_data_t data;
    int         gap;
    bit         after_remap;
  } request_t;

  request_t    queue[$];
  request_t    current;
  bit          busy;
  int          beat;
  int          current_id;
  int          next_id;

  // acceptance record for the throughput and latency figures
  longint      cycle;
  longint      first_write_cycle;
  longint      last_write_cycle;
  int unsigned writes_accepted;
  int unsigned reads_accepted;
  int          accepted_read_ids[$];
  int          last_read_id;
  longint      last_read_cycle;

  bit          trace;

  initial begin
    trace = $test$plusargs("trace");
    queue.delete();
    busy              = 0;
    beat              = 0;
    current_id        = -1;
    next_id           = 0;
    cycle             = 0;
    first_write_cycle = -1;
    last_write_cycle  = -1;
    writes_accepted   = 0;
    reads_accepted    = 0;
    last_read_id      = -1;
    last_read_cycle   = -1;
    host_req_valid    = 1'b0;
    host_req_write    = 1'b0;
    host_req_line     = '0;
    host_req_id       = '0;
    host_req_data     = '0;
    host_req_last     = 1'b0;
  end

  // ==========================================================================
  // Requests from the tests
  // ==========================================================================

  function automatic void write_line(host_line_t line, line_data_t data, int gap = 0, bit after_remap = 0);
    request_t request;
    request.write       = 1;
    request.line        = line;
    request.data        = data;
    request.gap         = gap;
    request.after_remap = after_remap;
    queue.push_back(request);
  endfunction

  function automatic void read_line(host_line_t line, int gap = 0, bit after_remap = 0);
    request_t request;
    request.write       = 0;
    request.line        = line;
    request.data        = '0;
    request.gap         = gap;
    request.after_remap = after_remap;
    queue.push_back(request);
  endfunction

  function automatic bit idle();
    return !busy && queue.size() == 0;
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  // Next id that no outstanding read holds
  function automatic int free_id();
    for (int step = 0; step < 256; step++) begin
      if (!scoreboard.model.reads.exists((next_id + step) % 256)) begin
        return (next_id + step) % 256;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  // The id is chosen once and held until the read is accepted
  task automatic present();
    if (current.write) begin
      host_req_valid = 1'b1;
      host_req_write = 1'b1;
      host_req_line  = current.line;
      host_req_id    = '0;
      host_req_data  = beat == 0 ? current.data[255:0] : current.data[511:256];
      host_req_last  = beat == 1;
    end else begin
      if (current_id < 0) begin
        current_id = free_id();
      end
      if (current_id < 0) begin
        host_req_valid = 1'b0;
        return;
      end
      host_req_valid = 1'b1;
      host_req_write = 1'b0;
      host_req_line  = current.line;
      host_req_id    = current_id[7:0];
      host_req_data  = '0;
      host_req_last  = 1'b1;
    end
  endtask

  // A beat seen with valid and ready before an edge is transferred at it
  always @(posedge core_sample) begin
    cycle++;

    // Nothing transfers while the core domain is in reset. A write cut
    // between its beats starts again from beat 0 after the reset.
    if (!core_rst_n) begin
      if (busy && current.write) begin
        beat = 0;
      end
    end else if (host_req_valid && host_req_ready === 1'b1) begin
      if (trace && host_req_last) begin
        $display("%0.3f ns trace host_req %s line %h id %0d", $realtime, current.write ? "write" : "read", current.line, host_req_id);
      end
      if (current.write && beat == 0) begin
        beat = 1;
      end else begin
        if (current.write) begin
          void'(scoreboard.write_accepted(current.line, current.data));
          writes_accepted++;
          if (first_write_cycle < 0) begin
            first_write_cycle = cycle;
          end
          last_write_cycle = cycle;
        end else begin
          scoreboard.read_accepted(current.line, host_req_id);
          reads_accepted++;
          accepted_read_ids.push_back(host_req_id);
          last_read_id    = host_req_id;
          last_read_cycle = cycle;
          next_id         = (host_req_id + 1) % 256;
        end
        busy = 0;
      end
    end

    // a request marked after_remap is offered in the cycle after a remap
    // report is accepted
    if (!busy && queue.size() > 0 && queue[0].after_remap) begin
      if (host_remap_valid === 1'b1 && host_remap_ready === 1'b1) begin
        queue[0].after_remap = 0;
      end
    end

    if (!busy && queue.size() > 0 && !queue[0].after_remap) begin
      if (queue[0].gap > 0) begin
        queue[0].gap--;
      end else begin
        current    = queue.pop_front();
        busy       = 1;
        beat       = 0;
        current_id = -1;
      end
    end

    #(DRIVE_SKEW);
    if (busy) begin
      present();
    end else begin
      host_req_valid = 1'b0;
      host_req_last  = 1'b0;
    end
  end

endmodule
