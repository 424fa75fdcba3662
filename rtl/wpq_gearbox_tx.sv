// ============================================================================
// wpq_gearbox_tx.sv : mclk_div2 pairs and commands out to PHY beats
// ============================================================================

module wpq_gearbox_tx (
  input  logic         clock,
  input  logic         divided_clock,
  input  logic         reset_n,
  input  logic         lane_enable,

  input  logic         pair_write,
  input  logic [143:0] pair_data,
  output logic [2:0]   pair_free,
  input  logic         command_push,
  input  logic         command_write,
  input  logic [7:0]   command_tag,
  input  logic [31:0]  command_addr,
  output logic [2:0]   command_free,

  output logic         phy_tx_valid,
  input  logic         phy_tx_ready,
  output logic         phy_tx_first,
  output logic [71:0]  phy_tx_data,
  output logic         phy_tx_cmd_valid,
  input  logic         phy_tx_cmd_ready,
  output logic         phy_tx_cmd_write,
  output logic [7:0]   phy_tx_cmd_tag,
  output logic [31:0]  phy_tx_cmd_addr
);

  // mclk_div2 is generated from mclk and timed against it both ways, so the
  // pointers below are read across the two clocks as ordinary timed paths.
  // reset_n is released on an mclk_div2 edge, which is also an mclk edge.

  logic         tx_valid_launch;
  logic         cmd_valid_launch;

  // ==========================================================================
  // Pair buffer, written on mclk_div2
  // ==========================================================================

  logic [143:0] pairs [4];
  logic [2:0]   pair_write_pointer;
  logic [2:0]   pair_read_pointer;
  logic [2:0]   pair_used;

  always_ff @(posedge divided_clock) begin
    if (!reset_n) begin
      pair_write_pointer <= 3'd0;
    end else if (pair_write) begin
      pair_write_pointer <= pair_write_pointer + 3'd1;
    end
  end

  always_ff @(posedge divided_clock) begin
    if (pair_write) begin
      pairs[pair_write_pointer[1:0]] <= pair_data;
    end
  end

  assign pair_used = pair_write_pointer - pair_read_pointer;
  assign pair_free = 3'd4 - pair_used;

  // ==========================================================================
  // Command buffer, written on mclk_div2
  // ==========================================================================

  logic [40:0] commands [4];
  logic [2:0]  command_write_pointer;
  logic [2:0]  command_read_pointer;
  logic [2:0]  command_used;

  always_ff @(posedge divided_clock) begin
    if (!reset_n) begin
      command_write_pointer <= 3'd0;
    end else if (command_push) begin
      command_write_pointer <= command_write_pointer + 3'd1;
    end
  end

  always_ff @(posedge divided_clock) begin
    if (command_push) begin
      commands[command_write_pointer[1:0]] <= {command_write, command_tag, command_addr};
    end
  end

  assign command_used = command_write_pointer - command_read_pointer;
  assign command_free = 3'd4 - command_used;

  // ==========================================================================
  // PHY pin registers for ready
  // ==========================================================================

  logic tx_ready_pin;
  logic cmd_ready_pin;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_ready_pin  <= 1'b0;
      cmd_ready_pin <= 1'b0;
    end else begin
      tx_ready_pin  <= phy_tx_ready;
      cmd_ready_pin <= phy_tx_cmd_ready;
    end
  end

  // ==========================================================================
  // Data lane: two beats per pair, low half first
  // ==========================================================================

  // A beat is launched only when the registered ready is high, and every
  // launched beat counts as taken: ready is a credit-safe level on this lane.
  logic         beat_launch;
  logic         second_half;
  logic [143:0] head_pair;

  assign head_pair   = pairs[pair_read_pointer[1:0]];
  assign beat_launch = tx_ready_pin && (pair_used != 3'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_valid_launch   <= 1'b0;
      phy_tx_first      <= 1'b0;
      second_half       <= 1'b0;
      pair_read_pointer <= 3'd0;
    end else begin
      tx_valid_launch <= beat_launch;
      if (beat_launch) begin
        phy_tx_first <= !second_half;
        second_half  <= !second_half;
      end
      if (beat_launch && second_half) begin
        pair_read_pointer <= pair_read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_launch) begin
      phy_tx_data <= second_half ? head_pair[143:72] : head_pair[71:0];
    end
  end

  // ==========================================================================
  // Command lane
  // ==========================================================================

  logic        command_launch;
  logic [40:0] head_command;

  assign head_command   = commands[command_read_pointer[1:0]];
  assign command_launch = cmd_ready_pin && (command_used != 3'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cmd_valid_launch     <= 1'b0;
      phy_tx_cmd_write     <= 1'b0;
      command_read_pointer <= 3'd0;
    end else begin
      cmd_valid_launch <= command_launch;
      if (command_launch) begin
        phy_tx_cmd_write     <= head_command[40];
        command_read_pointer <= command_read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (command_launch) begin
      phy_tx_cmd_tag   <= head_command[39:32];
      phy_tx_cmd_addr  <= head_command[31:0];
    end
  end

  // ==========================================================================
  // Valids out
  // ==========================================================================
  // lane_enable is the mclk reset synchronizer's output, which falls at once
  // with mclk_rst_n, so the valids fall with the pin even while mclk is
  // stopped and the synchronous reset cannot act. It is launched on mclk, so
  // the partition's timing view models the gate as it does the registers.

  assign phy_tx_valid     = tx_valid_launch && lane_enable;
  assign phy_tx_cmd_valid = cmd_valid_launch && lane_enable;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge divided_clock) begin
    if (reset_n && pair_write) begin
      assert (pair_used < 3'd4);
    end
  end

  always_ff @(posedge divided_clock) begin
    if (reset_n && command_push) begin
      assert (command_used < 3'd4);
    end
  end

endmodule
