// ============================================================================
// wpq_async_fifo.sv : two-clock line FIFO with Gray-coded pointers
// ============================================================================

module wpq_async_fifo #(
  parameter int META_BITS     = 8,
  parameter int COMMAND_LINES = 0,
  parameter int COMMAND_BITS  = 1
) (
  input  logic                    write_clock,
  input  logic                    write_reset_n,
  input  logic                    write_clear,
  input  logic                    write_word_enable,
  input  logic [1:0]              write_word_index,
  input  logic [127:0]            write_word_data,
  input  logic                    write_commit,
  input  logic [META_BITS-1:0]    write_meta,
  output logic [4:0]              write_used,
  input  logic                    write_command,
  input  logic [COMMAND_BITS-1:0] write_command_meta,
  output logic [4:0]              write_command_used,

  input  logic                    read_clock,
  input  logic                    read_reset_n,
  input  logic                    read_clear,
  output logic [4:0]              read_available,
  output logic [META_BITS-1:0]    read_meta,
  input  logic                    read_word_enable,
  input  logic                    read_clock_enable,
  input  logic [1:0]              read_word_index,
  output logic [127:0]            read_word_data,
  input  logic                    read_release,
  output logic                    read_command_valid,
  output logic [COMMAND_BITS-1:0] read_command_meta,
  input  logic                    read_command_release,

  input  logic                    scan_en
);

  // ==========================================================================
  // Pointer codes
  // ==========================================================================

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    to_binary[4] = gray[4];
    for (int position = 3; position >= 0; position--) begin
      to_binary[position] = to_binary[position + 1] ^ gray[position];
    end
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [4:0]           write_binary;
  logic [4:0]           write_gray;
  logic [4:0]           write_binary_next;
  logic                 write_commit_taken;
  logic [4:0]           write_gray_synced;
  logic [4:0]           read_binary;
  logic [4:0]           read_gray;
  logic [4:0]           read_binary_next;
  logic                 read_release_taken;
  logic [4:0]           read_gray_synced;
  logic [META_BITS-1:0] meta [16];


  assign write_commit_taken = write_reset_n && write_commit;
  assign write_binary_next  = write_binary + 5'd1;

  // Pointers clear only on write_clear, which the owner raises once the far
  // side is known to be in reset, so the far side never sees the jump.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_commit_taken) begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_commit_taken) begin
      meta[write_binary[3:0]] <= write_meta;
    end
  end

  wpq_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clock    (write_clock),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign write_used = write_binary - to_binary(read_gray_synced);

  // ==========================================================================
  // Line storage: two 64x64 register files side by side
  // ==========================================================================

  logic       storage_write;
  logic       storage_read;
  logic [5:0] storage_write_address;
  logic [5:0] storage_read_address;

  logic       storage_write_clock;
  logic       storage_read_clock;

  assign storage_write         = write_reset_n && write_word_enable;
  assign storage_write_address = {write_binary[3:0], write_word_index};
  assign storage_read          = read_reset_n && read_word_enable;
  assign storage_read_address  = {read_binary[3:0], read_word_index};

  // The write port is clocked only for a write, so its enable pin is tied
  // high and the gate alone decides the access.
  wpq_clock_gate u_write_gate (
    .clock       (write_clock),
    .enable      (storage_write),
    .test_enable (scan_en),
    .gated_clock (storage_write_clock)
  );

  // The read port keeps its enable pin, and its clock runs whenever the
  // owner's read_clock_enable covers a possible read. On the tx side the read
  // also waits for gearbox space counted on mclk, which zero-delay simulation
  // updates before the divided clock rises, so a gate latching it would
  // disagree with the mclk_div2 registers that take the same read.
  wpq_clock_gate u_read_gate (
    .clock       (read_clock),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clock (storage_read_clock)
  );

  wpq_regfile_64x64 u_storage_low (
    .write_clock   (storage_write_clock),
    .write_enable  (1'b1),
    .write_address (storage_write_address),
    .write_data    (write_word_data[63:0]),
    .read_clock    (storage_read_clock),
    .read_enable   (storage_read),
    .read_address  (storage_read_address),
    .read_data     (read_word_data[63:0])
  );

  wpq_regfile_64x64 u_storage_high (
    .write_clock   (storage_write_clock),
    .write_enable  (1'b1),
    .write_address (storage_write_address),
    .write_data    (write_word_data[127:64]),
    .read_clock    (storage_read_clock),
    .read_enable   (storage_read),
    .read_address  (storage_read_address),
    .read_data     (read_word_data[127:64])
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_release_taken = read_reset_n && read_release;
  assign read_binary_next   = read_binary + 5'd1;

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (read_release_taken) begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

  wpq_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clock    (read_clock),
    .reset_n  (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_available = to_binary(write_gray_synced) - read_binary;

  // Metadata flops of the write domain, selected by the read pointer. A line
  // is only selected once its pointer step has crossed, so the word is stable.
  assign read_meta = meta[read_binary[3:0]];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Each side is checked once its clear has acted after four edges in reset
  // in a row. From a random start the registers and synchronizers ahead of
  // these resets hold any value for their first three edges. The counters and
  // flags serve the checks alone and start at 0 in simulation.
  logic [1:0] write_reset_edges = 2'd0;
  logic [1:0] read_reset_edges  = 2'd0;
  logic       write_checked     = 1'b0;
  logic       read_checked      = 1'b0;

  always_ff @(posedge write_clock) begin
    if (write_reset_n) begin
      write_reset_edges <= 2'd0;
    end else if (write_reset_edges != 2'd3) begin
      write_reset_edges <= write_reset_edges + 2'd1;
    end
    if (!write_reset_n && write_clear && (write_reset_edges == 2'd3)) begin
      write_checked <= 1'b1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_reset_n) begin
      read_reset_edges <= 2'd0;
    end else if (read_reset_edges != 2'd3) begin
      read_reset_edges <= read_reset_edges + 2'd1;
    end
    if (!read_reset_n && read_clear && (read_reset_edges == 2'd3)) begin
      read_checked <= 1'b1;
    end
  end

  // Each Gray pointer steps by one bit, and each synchronized copy moves by
  // at most one bit per cycle, which needs source steps further apart than
  // the destination period
  always_ff @(posedge write_clock) begin
    if (write_checked) begin
      assert ($countones(write_gray ^ $past(write_gray)) <= 1 || $past(write_clear) || write_clear);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_checked) begin
      assert ($countones(read_gray ^ $past(read_gray)) <= 1 || $past(read_clear) || read_clear);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_checked && read_reset_n && $past(read_reset_n)) begin
      assert ($countones(write_gray_synced ^ $past(write_gray_synced)) <= 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_checked && write_reset_n && $past(write_reset_n)) begin
      assert ($countones(read_gray_synced ^ $past(read_gray_synced)) <= 1);
    end
  end

  // No overflow and no underflow
  always_ff @(posedge write_clock) begin
    if (write_checked && write_commit_taken) begin
      assert (write_used < 5'd16);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_checked && read_release_taken) begin
      assert (read_available != 5'd0);
    end
  end

  // A side that has been out of reset for five of its own cycles never has
  // the other side in reset for all of them, so neither side reads or writes
  // against a side in reset beyond the synchronizer latency.
  always_ff @(posedge read_clock) begin
    if (read_checked && read_reset_n && $past(read_reset_n, 1) && $past(read_reset_n, 2)
        && $past(read_reset_n, 3) && $past(read_reset_n, 4)) begin
      assert (write_reset_n || $past(write_reset_n, 1) || $past(write_reset_n, 2) || $past(write_reset_n, 3)
              || $past(write_reset_n, 4));
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_checked && write_reset_n && $past(write_reset_n, 1) && $past(write_reset_n, 2)
        && $past(write_reset_n, 3) && $past(write_reset_n, 4)) begin
      assert (read_reset_n || $past(read_reset_n, 1) || $past(read_reset_n, 2) || $past(read_reset_n, 3)
              || $past(read_reset_n, 4));
    end
  end

  // Pointers clear only while their own side is in reset
  always_ff @(posedge write_clock) begin
    if (write_checked && write_clear) begin
      assert (!write_reset_n);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_checked && read_clear) begin
      assert (!read_reset_n);
    end
  end

  // ==========================================================================
  // Command queue: metadata only, with its own pair of pointers
  // ==========================================================================

  // Commands that carry no words pass the lines queued ahead of them here.
  // Its pointers cross and clear under the same rules as the line pointers.
  localparam int COMMAND_INDEX_BITS = (COMMAND_LINES > 1) ? $clog2(COMMAND_LINES) : 1;
  localparam int COMMAND_POINTER    = COMMAND_INDEX_BITS + 1;

  if (COMMAND_LINES > 0) begin : command_queue

    logic [COMMAND_POINTER-1:0] write_binary;
    logic [COMMAND_POINTER-1:0] write_gray;
    logic [COMMAND_POINTER-1:0] write_binary_next;
    logic [COMMAND_POINTER-1:0] write_gray_synced;
    logic [COMMAND_POINTER-1:0] read_binary;
    logic [COMMAND_POINTER-1:0] read_gray;
    logic [COMMAND_POINTER-1:0] read_binary_next;
    logic [COMMAND_POINTER-1:0] read_gray_synced;
    logic                       write_taken;
    logic                       read_taken;
    logic [COMMAND_BITS-1:0]    meta [COMMAND_LINES];

    function automatic logic [COMMAND_POINTER-1:0] command_gray(input logic [COMMAND_POINTER-1:0] binary);
      command_gray = binary ^ (binary >> 1);
    endfunction

    function automatic logic [COMMAND_POINTER-1:0] command_binary(input logic [COMMAND_POINTER-1:0] gray);
      command_binary[COMMAND_POINTER-1] = gray[COMMAND_POINTER-1];
      for (int position = COMMAND_POINTER - 2; position >= 0; position--) begin
        command_binary[position] = command_binary[position + 1] ^ gray[position];
      end
    endfunction

    // Write side
    assign write_taken       = write_reset_n && write_command;
    assign write_binary_next = write_binary + 1'b1;

    always_ff @(posedge write_clock) begin
      if (write_clear) begin
        write_binary <= '0;
        write_gray   <= '0;
      end else if (write_taken) begin
        write_binary <= write_binary_next;
        write_gray   <= command_gray(write_binary_next);
      end
    end

    always_ff @(posedge write_clock) begin
      if (write_taken) begin
        meta[write_binary[COMMAND_INDEX_BITS-1:0]] <= write_command_meta;
      end
    end

    wpq_sync #(
      .WIDTH (COMMAND_POINTER)
    ) u_read_gray_sync (
      .clock    (write_clock),
      .reset_n  (1'b1),
      .data_in  (read_gray),
      .data_out (read_gray_synced)
    );

    assign write_command_used = 5'(write_binary - command_binary(read_gray_synced));

    // Read side
    assign read_taken       = read_reset_n && read_command_release;
    assign read_binary_next = read_binary + 1'b1;

    always_ff @(posedge read_clock) begin
      if (read_clear) begin
        read_binary <= '0;
        read_gray   <= '0;
      end else if (read_taken) begin
        read_binary <= read_binary_next;
        read_gray   <= command_gray(read_binary_next);
      end
    end

    wpq_sync #(
      .WIDTH (COMMAND_POINTER)
    ) u_write_gray_sync (
      .clock    (read_clock),
      .reset_n  (1'b1),
      .data_in  (write_gray),
      .data_out (write_gray_synced)
    );

    assign read_command_valid = write_gray_synced != read_gray;
    assign read_command_meta  = meta[read_binary[COMMAND_INDEX_BITS-1:0]];

    // Checks, enabled with those of the line pointers
    always_ff @(posedge write_clock) begin
      if (write_checked) begin
        assert ($countones(write_gray ^ $past(write_gray)) <= 1 || $past(write_clear) || write_clear);
      end
      if (write_checked && write_reset_n && $past(write_reset_n)) begin
        assert ($countones(read_gray_synced ^ $past(read_gray_synced)) <= 1);
      end
      if (write_checked && write_taken) begin
        assert (write_command_used < 5'(COMMAND_LINES));
      end
    end

    always_ff @(posedge read_clock) begin
      if (read_checked) begin
        assert ($countones(read_gray ^ $past(read_gray)) <= 1 || $past(read_clear) || read_clear);
      end
      if (read_checked && read_reset_n && $past(read_reset_n)) begin
        assert ($countones(write_gray_synced ^ $past(write_gray_synced)) <= 1);
      end
      if (read_checked && read_taken) begin
        assert (read_command_valid);
      end
    end

  end else begin : no_command_queue

    assign write_command_used = 5'd0;
    assign read_command_valid = 1'b0;
    assign read_command_meta  = '0;

  end

endmodule
