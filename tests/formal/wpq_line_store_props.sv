// ============================================================================
// wpq_line_store_props.sv : drain words against the line read for them
// ============================================================================

module wpq_line_store_props
  import wpq_pkg::*;
(
  input logic                               clock,
  input logic                               reset_n,
  input logic                               read_valid,
  input logic [1:0]                         read_channel,
  input logic [3:0][WORD_BITS-1:0]          drain_word,
  input logic [CHANNELS-1:0]                drain_data_valid,
  input logic [CHANNELS-1:0][WORD_BITS-1:0] drain_data
);

  // Clock gates are latches, so the proof steps at both clock edges
  formal_clock u_clock (.clock);

  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!reset_n);
    end
  end

  // Line read for each channel and the word due next (4: no line)
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    logic [3:0][WORD_BITS-1:0] line;
    logic [2:0]                position;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        position <= 3'd4;
      end else if (read_valid && read_channel == channel[1:0]) begin
        position <= '0;
        line     <= drain_word;
      end else if (drain_data_valid[channel] && position != 3'd4) begin
        position <= position + 3'd1;
      end
    end

    always_comb begin
      if (!first_cycle && drain_data_valid[channel]) begin
        word_of_line  : assert (position != 3'd4);
        word_in_order : assert (drain_data[channel] == line[position[1:0]]);
      end
    end
  end

endmodule

bind wpq_line_store wpq_line_store_props u_props (
  .clock, .reset_n, .read_valid, .read_channel, .drain_word, .drain_data_valid, .drain_data
);
