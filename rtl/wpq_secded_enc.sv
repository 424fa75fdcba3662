// ============================================================================
// wpq_secded_enc.sv : SEC-DED (72,64) check bit generator
// ============================================================================

module wpq_secded_enc (
  input  logic [63:0] data,
  output logic [71:0] codeword
);

  // ==========================================================================
  // Hsiao columns
  // ==========================================================================

  // Data bit i takes the i-th odd-weight column: the 56 weight-3 values in
  // increasing order, then the first eight weight-5 values.
  function automatic logic [63:0][7:0] data_columns();
    int          found;
    int          ones;
    logic [7:0]  value;
    data_columns = '0;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int number = 1; number < 256; number++) begin
        value = number[7:0];
        ones = 0;
        for (int position = 0; position < 8; position++) begin
          ones += int'(value[position]);
        end
        if (ones == weight && found < 64) begin
          data_columns[found] = value;
          found++;
        end
      end
    end
  endfunction

  localparam logic [63:0][7:0] COLUMNS = data_columns();

  function automatic logic [63:0] row_mask(input int row);
    row_mask = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      row_mask[bit_index] = |(COLUMNS[bit_index] & (8'd1 << row));
    end
  endfunction

  // ==========================================================================
  // Check bits
  // ==========================================================================

  assign codeword[63:0] = data;

  for (genvar row = 0; row < 8; row++) begin : g_check
    localparam logic [63:0] MASK = row_mask(row);
    assign codeword[64 + row] = ^(data & MASK);
  end

endmodule
