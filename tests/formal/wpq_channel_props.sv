// ============================================================================
// wpq_channel_props.sv : drain pin register loads only valid words
// ============================================================================

module wpq_channel_props
  import wpq_pkg::*;
(
  input logic                 core_clk,
  input logic                 scan_en,
  input logic                 drain_data_valid,
  input logic [WORD_BITS-1:0] drain_data,
  input logic [WORD_BITS-1:0] drain_data_pin
);

  // The drain gate is a latch, so the proof steps at both clock edges
  formal_clock u_clock (.clock(core_clk));

  logic                 first_cycle = 1'b1;
  logic                 valid_at_rise;
  logic [WORD_BITS-1:0] data_at_rise;
  logic [WORD_BITS-1:0] pin_at_rise;
  logic [WORD_BITS-1:0] pin_at_fall;

  always_ff @(posedge core_clk) begin
    first_cycle   <= 1'b0;
    valid_at_rise <= drain_data_valid;
    data_at_rise  <= drain_data;
    pin_at_rise   <= drain_data_pin;
  end

  always_ff @(negedge core_clk) begin
    pin_at_fall <= drain_data_pin;
  end

  always_comb begin
    functional_mode : assume (!scan_en);

    if (!first_cycle && core_clk) begin
      load_when_valid : assert (drain_data_pin == (valid_at_rise ? data_at_rise : pin_at_rise));
    end

    if (!first_cycle && !core_clk) begin
      hold_at_fall : assert (drain_data_pin == pin_at_fall);
    end
  end

endmodule

bind wpq_channel wpq_channel_props u_props (.*);
