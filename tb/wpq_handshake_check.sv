// ============================================================================
// wpq_handshake_check.sv : valid/ready payload stability assertion
// ============================================================================

`timescale 1ns / 1ps

module wpq_handshake_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "port",
  parameter int    INDEX = -1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  logic             stalled;
  logic [WIDTH-1:0] held;
  string            label;

  initial begin
    stalled = 1'b0;
    held    = '0;
    label   = INDEX < 0 ? NAME : $sformatf("%s channel %0d", NAME, INDEX);
  end

  // Once offered, a transfer stays offered with the same payload until taken.
  // A reset of the source's domain ends the offer.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stalled <= 1'b0;
    end else begin
      if (stalled) begin
        assert (valid === 1'b1)
          else $error("%s: valid fell while ready was low", label);
        assert (payload === held)
          else $error("%s: payload changed from %h to %h while ready was low", label, held, payload);
      end
      stalled <= valid === 1'b1 && ready !== 1'b1;
      held    <= payload;
    end
  end

endmodule
