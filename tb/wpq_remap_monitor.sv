// ============================================================================
// wpq_remap_monitor.sv : remap report port, ready and checks
// ============================================================================

`timescale 1ns / 1ps

module wpq_remap_monitor (
  input  logic         core_sample,
  input  logic         core_rst_n,
  input  logic         host_remap_valid,
  output logic         host_remap_ready,
  input  logic [1:0]   host_remap_channel,
  input  logic [31:0]  host_remap_line,
  input  logic [31:0]  host_remap_spare,
  input  logic         host_remap_error,
  input  logic         host_req_valid,
  input  logic         host_req_ready,
  input  logic         host_req_last,
  input  logic [33:0]  host_req_line
);

  import wpq_tb_pkg::*;
  import wpq_scoreboard_pkg::*;

  typedef struct {
    int          channel;
    logic [31:0] line;
    logic [31:0] spare;
    bit          error;
    realtime     seen;
    realtime     accepted;
  } report_t;

  // ready policy: accept at once unless held. When armed, a held report is
  // accepted delay cycles after a request for trigger_line is accepted, so
  // that the request is still in the search pipeline.
  bit          hold;
  bit          armed;
  logic [33:0] trigger_line;
  int          delay;
  int          countdown;
  bit          pending;
  report_t     current;
  report_t     accepted[$];

  initial begin
    hold             = 0;
    armed            = 0;
    trigger_line     = '0;
    delay            = 0;
    countdown        = -1;
    pending          = 0;
    accepted.delete();
    host_remap_ready = 1'b0;
  end

  always @(posedge core_sample) begin
    // a report cut by a core reset is gone
    if (!core_rst_n) begin
      pending = 0;
    end

    // a new report is checked in its first cycle of valid
    if (core_rst_n && host_remap_valid === 1'b1 && !pending) begin
      if ($isunknown({host_remap_channel, host_remap_line, host_remap_error}) || (!host_remap_error && $isunknown(host_remap_spare))) begin
        scoreboard.fail("host_remap", $sformatf("report with unknown bits: channel %h line %h spare %h error %b", host_remap_channel, host_remap_line, host_remap_spare, host_remap_error));
      end
      pending         = 1;
      current.channel = host_remap_channel;
      current.line    = host_remap_line;
      current.spare   = host_remap_spare;
      current.error   = host_remap_error;
      current.seen    = $realtime;
      scoreboard.remap_seen(current.channel, current.line, current.spare, current.error);
    end

    if (core_rst_n && host_remap_valid === 1'b1 && host_remap_ready) begin
      current.accepted = $realtime;
      accepted.push_back(current);
      scoreboard.remap_accepted(current.channel, current.line, current.spare, current.error);
      pending = 0;
    end

    if (armed && host_req_valid === 1'b1 && host_req_ready === 1'b1 && host_req_last === 1'b1 && host_req_line === trigger_line) begin
      armed     = 0;
      countdown = delay;
    end
    if (countdown == 0) begin
      hold      = 0;
      countdown = -1;
    end else if (countdown > 0) begin
      countdown--;
    end

    #(DRIVE_SKEW);
    host_remap_ready = !hold;
  end

endmodule
