// ============================================================================
// wpq_gearbox_rx.sv : PHY beats and responses in to mclk_div2
// ============================================================================

module wpq_gearbox_rx (
  input  logic         clock,
  input  logic         divided_clock,
  input  logic         reset_n,
  input  logic         lane_enable,

  input  logic         phy_rx_valid,
  output logic         phy_rx_ready,
  input  logic         phy_rx_first,
  input  logic [71:0]  phy_rx_data,
  input  logic         phy_rx_rsp_valid,
  output logic         phy_rx_rsp_ready,
  input  logic [1:0]   phy_rx_rsp_kind,
  input  logic [7:0]   phy_rx_rsp_tag,

  output logic         pair_valid,
  output logic [143:0] pair_data,
  input  logic         pair_take,
  output logic         response_valid,
  output logic [1:0]   response_kind,
  output logic [7:0]   response_tag,
  input  logic         response_take
);

  // mclk_div2 is generated from mclk and timed against it both ways, so the
  // pointers below are read across the two clocks as ordinary timed paths.

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Ready is a credit-safe level. After it falls, the beat in the pin
  // register and up to four launched beats still arrive, plus one cycle for
  // a PHY that registers ready before using it, so ready needs six free places.
  localparam int          PAIRS          = 8;
  localparam int          RESPONSES      = 16;
  localparam int          IN_FLIGHT      = 6;
  localparam logic [4:0]  BEAT_LIMIT     = 5'(2 * PAIRS - IN_FLIGHT);
  localparam logic [4:0]  RESPONSE_LIMIT = 5'(RESPONSES - IN_FLIGHT);

  // ==========================================================================
  // PHY pin registers
  // ==========================================================================

  logic        beat_valid_pin;
  logic        beat_first_pin;
  logic [71:0] beat_data_pin;
  logic        response_valid_pin;
  logic [1:0]  response_kind_pin;
  logic [7:0]  response_tag_pin;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid_pin     <= 1'b0;
      response_valid_pin <= 1'b0;
    end else begin
      beat_valid_pin     <= phy_rx_valid;
      response_valid_pin <= phy_rx_rsp_valid;
    end
  end

  always_ff @(posedge clock) begin
    beat_first_pin    <= phy_rx_first;
    beat_data_pin     <= phy_rx_data;
    response_kind_pin <= phy_rx_rsp_kind;
    response_tag_pin  <= phy_rx_rsp_tag;
  end

  // ==========================================================================
  // Beat buffer: pairs written on mclk, read on mclk_div2
  // ==========================================================================

  logic [143:0] pairs [PAIRS];
  logic [3:0]   pair_write_pointer;
  logic [3:0]   pair_read_pointer;
  logic         second_half;
  logic [4:0]   beats_used;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pair_write_pointer <= 4'd0;
      second_half        <= 1'b0;
    end else if (beat_valid_pin) begin
      second_half <= beat_first_pin;
      if (!beat_first_pin) begin
        pair_write_pointer <= pair_write_pointer + 4'd1;
      end
    end
  end

  // The first flag frames each pair, so a lost beat costs one pair only
  always_ff @(posedge clock) begin
    if (beat_valid_pin && beat_first_pin) begin
      pairs[pair_write_pointer[2:0]][71:0] <= beat_data_pin;
    end
    if (beat_valid_pin && !beat_first_pin) begin
      pairs[pair_write_pointer[2:0]][143:72] <= beat_data_pin;
    end
  end

  always_ff @(posedge divided_clock) begin
    if (!reset_n) begin
      pair_read_pointer <= 4'd0;
    end else if (pair_take) begin
      pair_read_pointer <= pair_read_pointer + 4'd1;
    end
  end

  assign beats_used = {pair_write_pointer - pair_read_pointer, second_half};
  assign pair_valid = (pair_write_pointer != pair_read_pointer);
  assign pair_data  = pairs[pair_read_pointer[2:0]];

  // ==========================================================================
  // Response buffer: written on mclk, read on mclk_div2
  // ==========================================================================

  logic [9:0] responses [RESPONSES];
  logic [4:0] response_write_pointer;
  logic [4:0] response_read_pointer;
  logic [4:0] responses_used;
  logic [9:0] head_response;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_write_pointer <= 5'd0;
    end else if (response_valid_pin) begin
      response_write_pointer <= response_write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (response_valid_pin) begin
      responses[response_write_pointer[3:0]] <= {response_kind_pin, response_tag_pin};
    end
  end

  always_ff @(posedge divided_clock) begin
    if (!reset_n) begin
      response_read_pointer <= 5'd0;
    end else if (response_take) begin
      response_read_pointer <= response_read_pointer + 5'd1;
    end
  end

  assign responses_used = response_write_pointer - response_read_pointer;
  assign response_valid = (responses_used != 5'd0);
  assign head_response  = responses[response_read_pointer[3:0]];
  assign response_kind  = head_response[9:8];
  assign response_tag   = head_response[7:0];

  // ==========================================================================
  // Ready launch registers
  // ==========================================================================

  // lane_enable falls at once with mclk_rst_n, so the readies fall with the
  // pin even while mclk is stopped and the synchronous reset cannot act
  logic rx_ready_launch;
  logic rsp_ready_launch;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rx_ready_launch  <= 1'b0;
      rsp_ready_launch <= 1'b0;
    end else begin
      rx_ready_launch  <= (beats_used <= BEAT_LIMIT);
      rsp_ready_launch <= (responses_used <= RESPONSE_LIMIT);
    end
  end

  assign phy_rx_ready     = rx_ready_launch && lane_enable;
  assign phy_rx_rsp_ready = rsp_ready_launch && lane_enable;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Pairs keep their framing, and neither buffer overflows
  always_ff @(posedge clock) begin
    if (reset_n && beat_valid_pin) begin
      assert (beat_first_pin == !second_half);
      assert (beats_used < 5'(2 * PAIRS));
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && response_valid_pin) begin
      assert (responses_used < 5'(RESPONSES));
    end
  end

endmodule
