// ============================================================================
// reset_x_check.sv : counts unknown values on control outputs
// ============================================================================

`timescale 1ns / 1ps

// NAMES lists the signals of control in the order of their concatenation,
// most significant first, one name a bit.
module reset_x_check #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""
) (
  input logic             clock,
  input logic             enable,
  input logic [WIDTH-1:0] control
);

  string names   [WIDTH];
  int    unknown [WIDTH];
  int    samples;

  initial begin
    int    index;
    string word;
    index = WIDTH - 1;
    word  = "";
    for (int position = 0; position <= NAMES.len(); position++) begin
      if (position == NAMES.len() || NAMES[position] == " ") begin
        if (word.len() > 0 && index >= 0) begin
          names[index] = word;
          index--;
        end
        word = "";
      end else begin
        word = {word, NAMES.substr(position, position)};
      end
    end
    if (index != -1) begin
      $fatal(1, "reset_x_check: %0d names for %0d bits", WIDTH - 1 - index, WIDTH);
    end
    clear();
  end

  always @(negedge clock) begin
    if (enable) begin
      samples++;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown[bit_index]++;
        end
      end
    end
  end

  function automatic void clear();
    samples = 0;
    foreach (unknown[bit_index]) begin
      unknown[bit_index] = 0;
    end
  endfunction

  // Prints each output that was unknown in the phase; returns their number
  function automatic int report(string phase);
    int bad;
    bad = 0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (unknown[bit_index] > 0) begin
        bad++;
        $display("     %s X or Z in %0d of %0d samples (%s)", names[bit_index], unknown[bit_index],
                 samples, phase);
      end
    end
    if (samples == 0) begin
      $display("     no samples taken (%s)", phase);
      bad++;
    end
    return bad;
  endfunction

endmodule
