// ============================================================================
// wpq_secded_dec.sv : SEC-DED (72,64) check and correction, two stages
// ============================================================================

module wpq_secded_dec (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [71:0] in_codeword,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_corrected,
  output logic        out_uncorrectable
);

  // ==========================================================================
  // Hsiao columns (same code as wpq_secded_enc)
  // ==========================================================================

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
  // Stage 1: syndrome
  // ==========================================================================

  logic [7:0]  syndrome;
  logic        syndrome_valid;
  logic [7:0]  syndrome_q;
  logic [63:0] data_q;

  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    localparam logic [63:0] MASK = row_mask(row);
    assign syndrome[row] = (^(in_codeword[63:0] & MASK)) ^ in_codeword[64 + row];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      syndrome_valid <= 1'b0;
    end else if (enable) begin
      syndrome_valid <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (enable) begin
      syndrome_q <= syndrome;
      data_q     <= in_codeword[63:0];
    end
  end

  // ==========================================================================
  // Stage 2: correction
  // ==========================================================================

  logic [63:0] flip;
  logic        check_bit_error;
  logic        single_error;
  logic        any_error;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_flip
    localparam logic [7:0] COLUMN = COLUMNS[bit_index];
    assign flip[bit_index] = (syndrome_q == COLUMN);
  end

  // A syndrome of weight one points at a check bit, so the data is intact
  assign check_bit_error = (syndrome_q != 8'd0) && ((syndrome_q & (syndrome_q - 8'd1)) == 8'd0);
  assign single_error    = (|flip) || check_bit_error;
  assign any_error       = (syndrome_q != 8'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (enable) begin
      out_data          <= data_q ^ flip;
      out_corrected     <= single_error;
      out_uncorrectable <= any_error && !single_error;
    end
  end

endmodule
