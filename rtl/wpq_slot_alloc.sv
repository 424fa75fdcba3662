// ============================================================================
// wpq_slot_alloc.sv : free list of the line slots
// ============================================================================

module wpq_slot_alloc
  import wpq_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,

  // Slot returns, straight from the partition pins
  input  logic [CHANNELS-1:0]                    free_slot_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]     free_slot,

  // Allocation
  input  logic                                   take,
  output logic                                   slot_valid,
  output logic [SLOT_BITS-1:0]                   slot
);

  localparam int GROUPS       = 16;
  localparam int GROUP_BITS   = 4;
  localparam int GROUP_SIZE   = SLOTS / GROUPS;
  localparam int OFFSET_BITS  = SLOT_BITS - GROUP_BITS;
  localparam int AHEAD        = 4;
  localparam int AHEAD_BITS   = 2;

  // ==========================================================================
  // Returned slots
  // ==========================================================================
  // A returned slot passes a capture and a delay register before it is free
  // again. With the bitmap, group and pick stages it cannot reach the write
  // buffer before E9 of a hit that read it, which covers a partition that
  // reports the free one cycle ahead of that hit.

  logic [CHANNELS-1:0]                    capture_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]     capture_slot;
  logic [CHANNELS-1:0]                    delay_valid;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]     delay_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_valid <= '0;
      delay_valid   <= '0;
    end else begin
      capture_valid <= free_slot_valid;
      delay_valid   <= capture_valid;
    end
  end

  always_ff @(posedge clock) begin
    capture_slot <= free_slot;
    delay_slot   <= capture_slot;
  end

  // ==========================================================================
  // Free bitmap
  // ==========================================================================
  // A set bit is a free slot that is not yet in the look-ahead queue.

  logic [SLOTS-1:0]                       free_map;
  logic [SLOTS-1:0]                       return_map;
  logic [SLOTS-1:0]                       pick_map;

  always_comb begin
    return_map = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (delay_valid[channel]) begin
        return_map[delay_slot[channel]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~pick_map) | return_map;
    end
  end

  // ==========================================================================
  // Group stage
  // ==========================================================================
  // The search is split in two registered stages: the lowest group with a
  // free slot, then the lowest free slot in that group. The pick stage reads
  // the live bitmap, so a group emptied in between only costs a cycle.

  logic [GROUPS-1:0]                      group_free;
  logic [GROUP_BITS-1:0]                  group_lowest;
  logic [GROUP_BITS-1:0]                  group_select;
  logic                                   group_found;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    assign group_free[group] = |free_map[group*GROUP_SIZE +: GROUP_SIZE];
  end

  always_comb begin
    group_lowest = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_free[group]) begin
        group_lowest = GROUP_BITS'(group);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      group_found  <= 1'b0;
      group_select <= '0;
    end else begin
      group_found  <= |group_free;
      group_select <= group_lowest;
    end
  end

  // ==========================================================================
  // Pick stage
  // ==========================================================================

  logic [GROUP_SIZE-1:0]                  group_word;
  logic [GROUP_SIZE-1:0]                  lower_free;
  logic [GROUP_SIZE-1:0]                  pick_bit;
  logic [OFFSET_BITS-1:0]                 pick_offset;
  logic                                   pick;
  logic [AHEAD_BITS:0]                    ahead_count;

  assign group_word = free_map[group_select*GROUP_SIZE +: GROUP_SIZE];

  // An OR prefix rather than an increment, so that synthesis balances it
  always_comb begin
    lower_free = '0;
    for (int index = 1; index < GROUP_SIZE; index++) begin
      lower_free[index] = lower_free[index-1] | group_word[index-1];
    end
  end

  assign pick_bit   = group_word & ~lower_free;
  assign pick       = group_found && (|group_word) && (ahead_count != (AHEAD_BITS+1)'(AHEAD));

  always_comb begin
    pick_offset = '0;
    for (int index = 0; index < GROUP_SIZE; index++) begin
      if (pick_bit[index]) begin
        pick_offset = pick_offset | OFFSET_BITS'(index);
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_pick
    assign pick_map[group*GROUP_SIZE +: GROUP_SIZE] =
      (pick && (group_select == GROUP_BITS'(group))) ? pick_bit : '0;
  end

  // ==========================================================================
  // Look-ahead queue
  // ==========================================================================

  logic [AHEAD-1:0][SLOT_BITS-1:0]        ahead_slot;
  logic [AHEAD_BITS-1:0]                  ahead_write;
  logic [AHEAD_BITS-1:0]                  ahead_read;

  always_ff @(posedge clock) begin
    if (pick) begin
      ahead_slot[ahead_write] <= {group_select, pick_offset};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ahead_count <= '0;
      ahead_write <= '0;
      ahead_read  <= '0;
    end else begin
      ahead_count <= ahead_count + (AHEAD_BITS+1)'(pick) - (AHEAD_BITS+1)'(take);
      if (pick) begin
        ahead_write <= ahead_write + AHEAD_BITS'(1);
      end
      if (take) begin
        ahead_read <= ahead_read + AHEAD_BITS'(1);
      end
    end
  end

  assign slot_valid = (ahead_count != '0);
  assign slot       = ahead_slot[ahead_read];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  take_present : assert property (@(posedge clock) disable iff (!reset_n)
    !take || slot_valid);
  return_not_free : assert property (@(posedge clock) disable iff (!reset_n)
    (return_map & free_map) == '0);
  ahead_bound : assert property (@(posedge clock) disable iff (!reset_n)
    ahead_count <= (AHEAD_BITS+1)'(AHEAD));

endmodule
