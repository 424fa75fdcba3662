// ============================================================================
// wpq_scoreboard.sv : checks observed transactions against the model
// ============================================================================

`timescale 1ns / 1ps

package wpq_scoreboard_pkg;

  import wpq_ref_model_pkg::*;

  class wpq_scoreboard;

    wpq_ref_model model;
    int           errors;
    int           error_limit;
    string        test;

    // totals for the summary
    int unsigned  host_writes;
    int unsigned  host_reads;
    int unsigned  responses;
    int unsigned  error_responses;
    int unsigned  media_writes;
    int unsigned  media_failures;
    int unsigned  media_reads;
    int unsigned  remap_reports;

    function new();
      model           = new();
      errors          = 0;
      error_limit     = 10;
      test            = "";
      host_writes     = 0;
      host_reads      = 0;
      responses       = 0;
      error_responses = 0;
      media_writes    = 0;
      media_failures  = 0;
      media_reads     = 0;
      remap_reports   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string source, string message);
      errors++;
      $display("BENCH FAIL %0.3f ns %s %s: %s", $realtime, test, source, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    function void check(string source, string message);
      if (message != "") begin
        fail(source, message);
      end
    endfunction

    function void note(string message);
      $display("%0.3f ns %s: %s", $realtime, test, message);
    endfunction

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------

    function int unsigned write_accepted(host_line_t line, line_data_t data);
      host_writes++;
      return model.host_write(line, data);
    endfunction

    function void read_accepted(host_line_t line, int id);
      host_reads++;
      check("host_req", model.host_read(line, id, $realtime));
    endfunction

    function void response(int id, line_data_t data, bit error);
      responses++;
      if (error) begin
        error_responses++;
      end
      check("host_rsp", model.host_response(id, data, error));
    endfunction

    function void remap_seen(int channel, logic [31:0] line, logic [31:0] spare, bit error);
      remap_reports++;
      check("host_remap", model.remap_seen(channel, line, spare, error));
    endfunction

    function void remap_accepted(int channel, logic [31:0] line, logic [31:0] spare, bit error);
      model.remap_accepted(channel, line, spare, error);
    endfunction

    // ------------------------------------------------------------------------
    // Media side
    // ------------------------------------------------------------------------

    function void media_write_issued(int channel, logic [31:0] address, line_data_t data);
      check($sformatf("phy%0d", channel), model.media_write_issued(channel, address, data));
    endfunction

    function void media_write_answered(int channel, logic [31:0] address, line_data_t data, bit failed);
      if (failed) begin
        media_failures++;
      end else begin
        media_writes++;
      end
      check($sformatf("phy%0d", channel), model.media_write_answered(channel, address, data, failed));
    endfunction

    function void media_read_answered(int channel, logic [31:0] address, line_data_t data, media_outcome_t outcome, bit dropped);
      media_reads++;
      model.media_read_answered(channel, address, data, outcome, dropped);
    endfunction

    function void media_cancelled(int channel, logic [31:0] address, line_data_t data);
      model.media_cancelled(channel, address, data);
    endfunction

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    function void final_check();
      int unsigned lost;
      string       message;
      message = model.final_check(lost);
      check("final", message);
      $display("%s: %0d writes, %0d reads, %0d responses (%0d with error), %0d media writes, %0d media failures, %0d media reads, %0d remap reports, %0d writes lost to core resets",
               test, host_writes, host_reads, responses, error_responses, media_writes, media_failures, media_reads, remap_reports, lost);
    endfunction

  endclass

  wpq_scoreboard scoreboard;

endpackage
