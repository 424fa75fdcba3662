// ============================================================================
// wpq_clock_divider.sv : divide-by-two clock with asynchronous clear
// ============================================================================

module wpq_clock_divider (
  input  logic clock,
  input  logic reset_n,
  output logic divided_clock
);

  logic phase;

  // Held low while the source domain is in reset, so the divided clock stops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // The generated clock is defined on this buffer's output: defining it on the
  // register's own output stops the clock tree builder.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (phase),
    .Y (divided_clock)
  );

endmodule
