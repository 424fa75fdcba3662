// ============================================================================
// wpq_response_monitor.sv : host response port, ready and checks
// ============================================================================

`timescale 1ns / 1ps

module wpq_response_monitor (
  input  logic         core_sample,
  input  logic         core_rst_n,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [7:0]   host_rsp_id,
  input  logic [255:0] host_rsp_data,
  input  logic         host_rsp_last,
  input  logic         host_rsp_error
);

  import wpq_tb_pkg::*;
  import wpq_ref_model_pkg::*;
  import wpq_scoreboard_pkg::*;

  // ready policy: percent of cycles, forced low while hold_low is set
  int          ready_percent;
  bit          hold_low;

  bit          have_first;
  logic [7:0]  first_id;
  logic        first_error;
  logic [255:0] first_data;

  // first-beat record for the latency figure
  longint      cycle;
  longint      first_beat_cycle[int];
  longint      last_first_beat_cycle;
  int unsigned beats;
  int unsigned lines;
  int          response_ids[$];

  bit          trace;

  initial begin
    trace          = $test$plusargs("trace");
    ready_percent  = 100;
    hold_low       = 0;
    have_first     = 0;
    first_id       = '0;
    first_error    = 1'b0;
    first_data     = '0;
    cycle          = 0;
    last_first_beat_cycle = 0;
    beats          = 0;
    lines          = 0;
    host_rsp_ready = 1'b0;
  end

  always @(posedge core_sample) begin
    cycle++;
    // a response cut by a core reset is gone
    if (!core_rst_n) begin
      have_first = 0;
      first_beat_cycle.delete();
    end

    if (core_rst_n && host_rsp_valid === 1'b1 && !first_beat_cycle.exists(host_rsp_id)) begin
      first_beat_cycle[host_rsp_id] = cycle;
    end

    if (core_rst_n && host_rsp_valid === 1'b1 && host_rsp_ready) begin
      beats++;
      if ($isunknown({host_rsp_id, host_rsp_last, host_rsp_error})) begin
        scoreboard.fail("host_rsp", $sformatf("beat with unknown control bits: id %h last %b error %b", host_rsp_id, host_rsp_last, host_rsp_error));
      end else if (!have_first) begin
        if (host_rsp_last) begin
          scoreboard.fail("host_rsp", $sformatf("id %0d: first beat has last set", host_rsp_id));
        end
        have_first  = 1;
        first_id    = host_rsp_id;
        first_error = host_rsp_error;
        first_data  = host_rsp_data;
      end else begin
        have_first = 0;
        if (!host_rsp_last) begin
          scoreboard.fail("host_rsp", $sformatf("id %0d: second beat has last clear", host_rsp_id));
        end else if (host_rsp_id != first_id) begin
          scoreboard.fail("host_rsp", $sformatf("beats of one line carry ids %0d and %0d", first_id, host_rsp_id));
        end else if (host_rsp_error != first_error) begin
          scoreboard.fail("host_rsp", $sformatf("id %0d: error %b on the first beat, %b on the second", host_rsp_id, first_error, host_rsp_error));
        end else begin
          lines++;
          response_ids.push_back(host_rsp_id);
          if (trace) begin
            $display("%0.3f ns trace host_rsp id %0d error %b", $realtime, host_rsp_id, host_rsp_error);
          end
          last_first_beat_cycle = first_beat_cycle[host_rsp_id];
          first_beat_cycle.delete(host_rsp_id);
          scoreboard.response(host_rsp_id, {host_rsp_data, first_data}, host_rsp_error);
        end
      end
    end

    #(DRIVE_SKEW);
    host_rsp_ready = !hold_low && $urandom_range(99) < ready_percent;
  end

endmodule
