// ============================================================================
// wpq_channel.sv : channel partition, clocks, resets and media path
// ============================================================================

module wpq_channel
  import wpq_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         mclk,
  input  logic                         mclk_rst_n,
  input  logic                         scan_clk,
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out,

  input  logic                         search_valid,
  input  logic                         search_write,
  input  logic [CHANNEL_LINE_BITS-1:0] search_line,
  input  logic [SLOT_BITS-1:0]         search_slot,
  input  logic [ID_BITS-1:0]           search_id,
  input  logic [RSP_BITS-1:0]          search_tag,
  output logic                         hit_valid,
  output logic                         hit_hit,
  output logic [RSP_BITS-1:0]          hit_tag,
  output logic [SLOT_BITS-1:0]         hit_slot,
  output logic                         free_entry,
  output logic [1:0]                   free_read,
  output logic                         free_slot_valid,
  output logic [SLOT_BITS-1:0]         free_slot,

  output logic                         drain_req_valid,
  output logic [SLOT_BITS-1:0]         drain_req_slot,
  input  logic                         drain_req_ack,
  input  logic                         drain_data_valid,
  input  logic [WORD_BITS-1:0]         drain_data,
  output logic                         rdata_valid,
  input  logic                         rdata_ready,
  output logic [ID_BITS-1:0]           rdata_id,
  output logic [WORD_BITS-1:0]         rdata_data,
  output logic                         rdata_last,
  output logic                         rdata_error,

  output logic                         remap_valid,
  output logic [CHANNEL_LINE_BITS-1:0] remap_line,
  output logic [CHANNEL_LINE_BITS-1:0] remap_spare,
  output logic                         remap_error,
  input  logic                         remap_ack,
  input  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_next,
  input  logic                         cfg_spare_load,
  input  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_limit,
  output logic [CHANNEL_LINE_BITS-1:0] status_spare_next,
  output logic                         status_spare_loaded,
  output logic [7:0]                   status_queue_level,
  output logic                         status_write_done,
  output logic                         status_write_fail,
  output logic                         status_ecc_corrected,
  output logic                         status_ecc_uncorrectable,
  output logic                         status_remap,

  output logic                         phy_tx_cmd_valid,
  input  logic                         phy_tx_cmd_ready,
  output logic                         phy_tx_cmd_write,
  output logic [TAG_BITS-1:0]          phy_tx_cmd_tag,
  output logic [CHANNEL_LINE_BITS-1:0] phy_tx_cmd_addr,
  output logic                         phy_tx_valid,
  input  logic                         phy_tx_ready,
  output logic                         phy_tx_first,
  output logic [BEAT_BITS-1:0]         phy_tx_data,
  input  logic                         phy_rx_rsp_valid,
  output logic                         phy_rx_rsp_ready,
  input  logic [1:0]                   phy_rx_rsp_kind,
  input  logic [TAG_BITS-1:0]          phy_rx_rsp_tag,
  input  logic                         phy_rx_valid,
  output logic                         phy_rx_ready,
  input  logic                         phy_rx_first,
  input  logic [BEAT_BITS-1:0]         phy_rx_data
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic mclk_muxed;
  logic divided_clock;
  logic mclk_div2;

  wpq_clock_mux u_mclk_mux (
    .clock_a (mclk),
    .clock_b (scan_clk),
    .select  (scan_mode),
    .clock   (mclk_muxed)
  );

  logic mclk_reset_n;

  wpq_clock_divider u_divider (
    .clock         (mclk_muxed),
    .reset_n       (mclk_reset_n),
    .divided_clock (divided_clock)
  );

  wpq_clock_mux u_mclk_div2_mux (
    .clock_a (divided_clock),
    .clock_b (scan_clk),
    .select  (scan_mode),
    .clock   (mclk_div2)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_reset_sync_n;
  logic media_reset_n;

  wpq_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_sync_n)
  );

  wpq_reset_sync u_mclk_reset_sync (
    .clock       (mclk_muxed),
    .reset_n_in  (mclk_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (mclk_reset_n)
  );

  // The media side (mclk and mclk_div2 logic) uses this one reset. It is
  // released on an mclk_div2 edge, which is also an mclk edge, so both clocks
  // leave reset together, and it asserts at once with mclk_rst_n.
  // mclk_div2 is stopped for the whole reset, so only a clear can set these
  // synchronizers, and flop models apply a clear on its falling edge. One is
  // cleared by mclk_reset_n, which has no falling edge when its flop starts
  // at 0, and one by the pin, which has none when a run starts with it low.
  // Both release on the same two mclk_div2 edges.
  logic media_reset_mclk_n;
  logic media_reset_pin_n;

  wpq_reset_sync u_media_reset_sync (
    .clock       (mclk_div2),
    .reset_n_in  (mclk_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (media_reset_mclk_n)
  );

  wpq_reset_sync u_media_pin_reset_sync (
    .clock       (mclk_div2),
    .reset_n_in  (mclk_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (media_reset_pin_n)
  );

  assign media_reset_n = media_reset_mclk_n && media_reset_pin_n;

  // ==========================================================================
  // Core reset handshake with the media side
  // ==========================================================================

  // The core side of both FIFOs is reset only through the media side's FIFO
  // reset (media_hold or the media reset), synchronized for assertion and
  // release, so every core-side FIFO flop resets on the same edge. A core
  // reset is handed to mclk_div2 as a request and applied there at a line end.
  // The core modules stay in reset until the FIFO core side has been reset
  // and released again.
  logic media_hold;
  logic media_hold_core;
  logic media_reset_core_n;
  logic fifo_reset_core_next;
  logic fifo_reset_core;
  logic core_reset_request;
  logic core_reset_done_media;
  logic core_reset_done;
  logic reset_pending;
  logic reset_release;
  logic core_release_n;
  logic core_reset_n;

  wpq_sync u_media_hold_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (media_hold),
    .data_out (media_hold_core)
  );

  wpq_sync u_media_reset_sync_core (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (media_reset_n),
    .data_out (media_reset_core_n)
  );

  assign fifo_reset_core_next = media_hold_core || !media_reset_core_n;

  always_ff @(posedge core_clk) begin
    fifo_reset_core <= fifo_reset_core_next;
  end

  wpq_sync u_done_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (core_reset_done_media),
    .data_out (core_reset_done)
  );

  // Four-phase request and acknowledge. The handshake runs during the core
  // reset as well as after it, so a long reset finds it complete at release.
  // A new request waits until the last acknowledge has fallen, because the
  // media side would otherwise take a request that never fell as the old one.
  assign reset_release = core_reset_sync_n && core_reset_request && core_reset_done && !fifo_reset_core;

  always_ff @(posedge core_clk) begin
    if (!core_reset_sync_n) begin
      reset_pending <= 1'b1;
    end else if (reset_release) begin
      reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_release) begin
      core_reset_request <= 1'b0;
    end else if ((reset_pending || !core_reset_sync_n) && !core_reset_done) begin
      core_reset_request <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_release_n <= core_reset_sync_n && !reset_pending;
  end

  // The synchronizer output takes the core modules into reset from the first
  // edge, before the release register has been loaded once
  assign core_reset_n = core_release_n && core_reset_sync_n;

  // ==========================================================================
  // Media-side reset control (mclk_div2)
  // ==========================================================================

  logic       request_media;
  logic       request_taken;
  logic       acknowledge_media;
  logic       apply_pending;
  logic       apply;
  logic [1:0] hold_age;
  logic       hold_clear;
  logic       hold_cleared;
  logic       line_started;

  wpq_sync u_request_sync (
    .clock    (mclk_div2),
    .reset_n  (1'b1),
    .data_in  (core_reset_request),
    .data_out (request_media)
  );

  wpq_sync u_acknowledge_sync (
    .clock    (mclk_div2),
    .reset_n  (1'b1),
    .data_in  (fifo_reset_core),
    .data_out (acknowledge_media)
  );

  // A core reset waits for the tx line in progress to finish
  assign apply_pending = request_media && !request_taken;
  assign apply         = apply_pending && !line_started;

  // The acknowledge rises on the edge that ends the hold started for the
  // request, and falls once the request has fallen. A media reset in between
  // drops the request taken, so the hold is started again after it.
  always_ff @(posedge mclk_div2) begin
    if (!media_reset_n || !request_media) begin
      request_taken         <= 1'b0;
      core_reset_done_media <= 1'b0;
    end else begin
      if (apply) begin
        request_taken <= 1'b1;
      end
      if (request_taken && media_hold && hold_cleared) begin
        core_reset_done_media <= 1'b1;
      end
    end
  end

  // The media-side pointers clear only when the core side has been seen in
  // reset on a sample taken at least two mclk_div2 cycles after the hold
  // began. The core side enters reset within three core_clk cycles of the
  // hold, so that sample cannot be left over from an earlier handshake.
  assign hold_clear = media_hold && (hold_age == 2'd3) && acknowledge_media;

  always_ff @(posedge mclk_div2) begin
    if (!media_reset_n || apply) begin
      media_hold   <= 1'b1;
      hold_age     <= 2'd0;
      hold_cleared <= 1'b0;
    end else if (media_hold) begin
      if (hold_age != 2'd3) begin
        hold_age <= hold_age + 2'd1;
      end
      if (hold_clear) begin
        hold_cleared <= 1'b1;
      end
      if (hold_cleared) begin
        media_hold <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Commands outstanding at the PHY (mclk_div2, kept through a core reset)
  // ==========================================================================

  // A command counts from its push until its response has left the rx
  // path, a read with its last word. After a core reset every response is
  // dropped and no command goes out until the count is zero, so no late
  // response meets a reused tag.
  logic       command_push;
  logic       write_answer_done;
  logic       read_answer_done;
  logic [8:0] outstanding;
  logic [8:0] outstanding_next;
  logic       draining;

  assign outstanding_next = outstanding + {8'd0, command_push} - {8'd0, write_answer_done} - {8'd0, read_answer_done};

  always_ff @(posedge mclk_div2) begin
    if (!media_reset_n) begin
      outstanding <= 9'd0;
      draining    <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      draining    <= (draining || apply) && (outstanding_next != 9'd0);
    end
  end

  // ==========================================================================
  // Core pin registers
  // ==========================================================================

  logic                         search_valid_pin;
  logic                         search_write_pin;
  logic [CHANNEL_LINE_BITS-1:0] search_line_pin;
  logic [SLOT_BITS-1:0]         search_slot_pin;
  logic [ID_BITS-1:0]           search_id_pin;
  logic [RSP_BITS-1:0]          search_tag_pin;
  logic                         drain_req_ack_pin;
  logic                         drain_data_valid_pin;
  logic [WORD_BITS-1:0]         drain_data_pin;
  logic                         rdata_ready_pin;
  logic                         remap_ack_pin;
  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_next_pin;
  logic                         cfg_spare_load_pin;
  logic [CHANNEL_LINE_BITS-1:0] cfg_spare_limit_pin;

  // Stage E3 of the search pipeline
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      search_valid_pin     <= 1'b0;
      drain_req_ack_pin    <= 1'b0;
      drain_data_valid_pin <= 1'b0;
      rdata_ready_pin      <= 1'b0;
      remap_ack_pin        <= 1'b0;
    end else begin
      search_valid_pin     <= search_valid;
      drain_req_ack_pin    <= drain_req_ack;
      drain_data_valid_pin <= drain_data_valid;
      rdata_ready_pin      <= rdata_ready;
      remap_ack_pin        <= remap_ack;
    end
  end

  // The register file is out of reset while the core modules may still wait
  // for the media side (rule 4 of the FIFO resets), so a load arriving then is
  // held until they leave reset. Only a new core reset drops it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_sync_n) begin
      cfg_spare_load_pin <= 1'b0;
    end else begin
      cfg_spare_load_pin <= cfg_spare_load || (cfg_spare_load_pin && !core_reset_n);
    end
  end

  always_ff @(posedge core_clk) begin
    search_write_pin    <= search_write;
    search_line_pin     <= search_line;
    search_slot_pin     <= search_slot;
    search_id_pin       <= search_id;
    search_tag_pin      <= search_tag;
    cfg_spare_next_pin  <= cfg_spare_next;
    cfg_spare_limit_pin <= cfg_spare_limit;
  end

  // Drain words load only with their valid
  logic drain_clock;

  wpq_clock_gate u_drain_gate (
    .clock       (core_clk),
    .enable      (drain_data_valid),
    .test_enable (scan_en),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_data_pin <= drain_data;
  end

  // ==========================================================================
  // Protocol core
  // ==========================================================================

  logic [CHANNEL_LINE_BITS-1:0] translate_line;
  logic [CHANNEL_LINE_BITS-1:0] translate_key;
  logic                         rekey_valid;
  logic [CHANNEL_LINE_BITS-1:0] rekey_from;
  logic [CHANNEL_LINE_BITS-1:0] rekey_to;
  logic                         miss_valid;
  logic [CHANNEL_LINE_BITS-1:0] miss_line;
  logic [ID_BITS-1:0]           miss_id;
  logic [MATCH_ENTRIES-1:0]     issuable;
  logic [ENTRY_BITS-1:0]        issue_index;
  logic                         issue_set;
  logic [CHANNEL_LINE_BITS-1:0] issue_key;
  logic [SLOT_BITS-1:0]         issue_slot;
  logic                         complete_valid;
  logic [ENTRY_BITS-1:0]        complete_index;
  logic                         fail_valid;
  logic [ENTRY_BITS-1:0]        fail_index;
  logic [MATCH_ENTRIES-1:0]     failed;
  logic [ENTRY_BITS-1:0]        retry_index;
  logic [CHANNEL_LINE_BITS-1:0] retry_key;
  logic                         reissue_valid;
  logic                         drop_valid;
  logic                         drop_ready;
  logic                         hit_credit;

  logic                         tx_line_ready;
  logic [4:0]                   tx_lines_free;
  logic                         tx_word_valid;
  logic [1:0]                   tx_word_index;
  logic [WORD_BITS-1:0]         tx_word_data;
  logic                         tx_line_valid;
  logic [CHANNEL_LINE_BITS-1:0] tx_line_addr;
  logic [TAG_BITS-1:0]          tx_line_tag;
  logic                         read_command_ready;
  logic                         read_command_valid;
  logic [CHANNEL_LINE_BITS-1:0] read_command_addr;
  logic [TRACKER_BITS-1:0]      read_command_tag;
  logic                         rx_line_valid;
  logic [1:0]                   rx_line_kind;
  logic [TAG_BITS-1:0]          rx_line_tag;
  logic                         rx_line_error;
  logic                         rx_line_pop;
  logic                         rx_word_valid;
  logic [WORD_BITS-1:0]         rx_word_data;
  logic                         rx_word_pop;

  assign hit_credit = hit_valid && hit_hit;

  wpq_match_array u_match_array (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .search_valid       (search_valid_pin),
    .search_write       (search_write_pin),
    .search_line        (search_line_pin),
    .search_slot        (search_slot_pin),
    .search_id          (search_id_pin),
    .search_tag         (search_tag_pin),
    .translate_line     (translate_line),
    .translate_key      (translate_key),
    .rekey_valid        (rekey_valid),
    .rekey_from         (rekey_from),
    .rekey_to           (rekey_to),
    .hit_valid          (hit_valid),
    .hit_hit            (hit_hit),
    .hit_tag            (hit_tag),
    .hit_slot           (hit_slot),
    .miss_valid         (miss_valid),
    .miss_line          (miss_line),
    .miss_id            (miss_id),
    .issuable           (issuable),
    .issue_index        (issue_index),
    .issue_set          (issue_set),
    .issue_key          (issue_key),
    .issue_slot         (issue_slot),
    .complete_valid     (complete_valid),
    .complete_index     (complete_index),
    .fail_valid         (fail_valid),
    .fail_index         (fail_index),
    .failed             (failed),
    .retry_index        (retry_index),
    .retry_key          (retry_key),
    .reissue_valid      (reissue_valid),
    .drop_valid         (drop_valid),
    .drop_ready         (drop_ready),
    .media_reset        (fifo_reset_core),
    .free_entry         (free_entry),
    .free_slot_valid    (free_slot_valid),
    .free_slot          (free_slot),
    .status_queue_level (status_queue_level),
    .scan_en            (scan_en)
  );

  wpq_retry_engine u_retry_engine (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .translate_line      (translate_line),
    .translate_key       (translate_key),
    .rekey_valid         (rekey_valid),
    .rekey_from          (rekey_from),
    .rekey_to            (rekey_to),
    .reissue_valid       (reissue_valid),
    .drop_valid          (drop_valid),
    .drop_ready          (drop_ready),
    .failed              (failed),
    .retry_index         (retry_index),
    .retry_key           (retry_key),
    .complete_valid      (complete_valid),
    .complete_index      (complete_index),
    .remap_valid         (remap_valid),
    .remap_line          (remap_line),
    .remap_spare         (remap_spare),
    .remap_error         (remap_error),
    .remap_ack           (remap_ack_pin),
    .cfg_spare_next      (cfg_spare_next_pin),
    .cfg_spare_load      (cfg_spare_load_pin),
    .cfg_spare_limit     (cfg_spare_limit_pin),
    .status_spare_next   (status_spare_next),
    .status_spare_loaded (status_spare_loaded),
    .status_remap        (status_remap),
    .scan_en             (scan_en)
  );

  logic                         write_answer_valid;
  logic                         write_answer_fail;
  logic [TAG_BITS-1:0]          write_answer_tag;
  logic                         write_answer_pop;

  wpq_issue u_issue (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .media_reset        (fifo_reset_core),
    .issuable           (issuable),
    .issue_index        (issue_index),
    .issue_set          (issue_set),
    .issue_key          (issue_key),
    .issue_slot         (issue_slot),
    .complete_valid     (complete_valid),
    .complete_index     (complete_index),
    .fail_valid         (fail_valid),
    .fail_index         (fail_index),
    .miss_valid         (miss_valid),
    .miss_line          (miss_line),
    .miss_id            (miss_id),
    .hit_credit         (hit_credit),
    .drain_req_valid    (drain_req_valid),
    .drain_req_slot     (drain_req_slot),
    .drain_req_ack      (drain_req_ack_pin),
    .drain_data_valid   (drain_data_valid_pin),
    .drain_data         (drain_data_pin),
    .rdata_valid        (rdata_valid),
    .rdata_id           (rdata_id),
    .rdata_data         (rdata_data),
    .rdata_last         (rdata_last),
    .rdata_error        (rdata_error),
    .rdata_ready        (rdata_ready_pin),
    .free_read          (free_read),
    .status_write_done  (status_write_done),
    .status_write_fail  (status_write_fail),
    .tx_line_ready      (tx_line_ready),
    .tx_lines_free      (tx_lines_free),
    .tx_word_valid      (tx_word_valid),
    .tx_word_index      (tx_word_index),
    .tx_word_data       (tx_word_data),
    .tx_line_valid      (tx_line_valid),
    .tx_line_addr       (tx_line_addr),
    .tx_line_tag        (tx_line_tag),
    .read_command_ready (read_command_ready),
    .read_command_valid (read_command_valid),
    .read_command_addr  (read_command_addr),
    .read_command_tag   (read_command_tag),
    .write_answer_valid (write_answer_valid),
    .write_answer_fail  (write_answer_fail),
    .write_answer_tag   (write_answer_tag),
    .write_answer_pop   (write_answer_pop),
    .rx_line_valid      (rx_line_valid),
    .rx_line_kind       (rx_line_kind),
    .rx_line_tag        (rx_line_tag),
    .rx_line_error      (rx_line_error),
    .rx_line_pop        (rx_line_pop),
    .rx_word_valid      (rx_word_valid),
    .rx_word_data       (rx_word_data),
    .rx_word_pop        (rx_word_pop),
    .scan_en            (scan_en)
  );

  // ==========================================================================
  // tx FIFO: core side writes, mclk_div2 side reads
  // ==========================================================================

  // Write lines and read commands cross in separate queues, so a read
  // command reaches the PHY without waiting behind queued write lines.
  // A missed read has no write of its line queued or in flight, so only
  // commands of other lines are passed.
  localparam int TX_META_BITS      = TAG_BITS + CHANNEL_LINE_BITS;
  localparam int READ_COMMANDS     = 8;
  localparam int READ_COMMAND_BITS = TRACKER_BITS + CHANNEL_LINE_BITS;

  logic [4:0]                   tx_write_used;
  logic [4:0]                   tx_read_available;
  logic [TX_META_BITS-1:0]      tx_read_meta;
  logic                         tx_word_read;
  logic [1:0]                   tx_word_read_index;
  logic [WORD_BITS-1:0]         tx_read_data;
  logic                         tx_release;
  logic [4:0]                   read_command_used;
  logic                         read_command_waiting;
  logic [READ_COMMAND_BITS-1:0] read_command_meta;
  logic                         read_command_push;
  logic                         line_workable;

  wpq_async_fifo #(
    .META_BITS     (TX_META_BITS),
    .COMMAND_LINES (READ_COMMANDS),
    .COMMAND_BITS  (READ_COMMAND_BITS)
  ) u_tx_fifo (
    .write_clock          (core_clk),
    .write_reset_n        (!fifo_reset_core),
    .write_clear          (fifo_reset_core),
    .write_word_enable    (tx_word_valid),
    .write_word_index     (tx_word_index),
    .write_word_data      (tx_word_data),
    .write_commit         (tx_line_valid),
    .write_meta           ({tx_line_tag, tx_line_addr}),
    .write_used           (tx_write_used),
    .write_command        (read_command_valid),
    .write_command_meta   ({read_command_tag, read_command_addr}),
    .write_command_used   (read_command_used),
    .read_clock           (mclk_div2),
    .read_reset_n         (!media_hold),
    .read_clear           (hold_clear),
    .read_available       (tx_read_available),
    .read_meta            (tx_read_meta),
    .read_word_enable     (tx_word_read),
    .read_clock_enable    (line_workable),
    .read_word_index      (tx_word_read_index),
    .read_word_data       (tx_read_data),
    .read_release         (tx_release),
    .read_command_valid   (read_command_waiting),
    .read_command_meta    (read_command_meta),
    .read_command_release (read_command_push),
    .scan_en              (scan_en)
  );

  // Core-side pointer steps are kept three core_clk cycles apart (2.86 ns),
  // longer than an mclk_div2 period, so every mclk_div2 sample of a core
  // pointer sees at most one Gray step. The ready flag also counts a commit
  // of this cycle and goes low on the same edge as the FIFO core-side reset.
  logic tx_commit_last;
  logic read_command_last;

  always_ff @(posedge core_clk) begin
    tx_commit_last <= tx_line_valid;
    tx_line_ready  <= !fifo_reset_core_next && !tx_line_valid && !tx_commit_last && (tx_write_used < 5'd16);
  end

  // Read commands keep the same spacing on their own pointer
  always_ff @(posedge core_clk) begin
    read_command_last  <= read_command_valid;
    read_command_ready <= !fifo_reset_core_next && !read_command_valid && !read_command_last
                          && (read_command_used < 5'(READ_COMMANDS));
  end

  // Free lines as the core side sees them, one cycle behind a commit
  always_ff @(posedge core_clk) begin
    if (fifo_reset_core_next) begin
      tx_lines_free <= 5'd0;
    end else begin
      tx_lines_free <= 5'd16 - tx_write_used;
    end
  end

  // ==========================================================================
  // tx line reader (mclk_div2)
  // ==========================================================================

  logic         write_command_push;
  logic         tx_word_in_flight;
  logic [2:0]   pair_free;
  logic [2:0]   command_free;
  logic         pair_space;
  logic [71:0]  tx_codeword_low;
  logic [71:0]  tx_codeword_high;

  assign line_workable = !media_hold && (tx_read_available != 5'd0);
  assign pair_space    = (pair_free > {2'd0, tx_word_in_flight});

  // A line starts only once committed, so its four words are all present.
  // A read command takes the command slot in any cycle that starts no line.
  assign write_command_push = line_workable && !line_started && !apply_pending && !draining && (command_free != 3'd0);
  assign read_command_push  = !media_hold && read_command_waiting && !write_command_push && !apply_pending && !draining
                              && (command_free != 3'd0);
  assign command_push       = write_command_push || read_command_push;
  assign tx_word_read       = line_workable && (line_started || write_command_push) && pair_space;
  assign tx_release         = tx_word_read && (tx_word_read_index == 2'd3);

  always_ff @(posedge mclk_div2) begin
    if (!media_reset_n || media_hold) begin
      line_started       <= 1'b0;
      tx_word_read_index <= 2'd0;
      tx_word_in_flight  <= 1'b0;
    end else begin
      line_started      <= (line_started || write_command_push) && !tx_release;
      tx_word_in_flight <= tx_word_read;
      if (tx_word_read) begin
        tx_word_read_index <= tx_word_read_index + 2'd1;
      end
    end
  end

  wpq_secded_enc u_encode_low (
    .data     (tx_read_data[63:0]),
    .codeword (tx_codeword_low)
  );

  wpq_secded_enc u_encode_high (
    .data     (tx_read_data[127:64]),
    .codeword (tx_codeword_high)
  );

  logic [TAG_BITS-1:0]          command_tag;
  logic [CHANNEL_LINE_BITS-1:0] command_addr;

  assign command_tag  = write_command_push ? tx_read_meta[TX_META_BITS-1 -: TAG_BITS]
                                           : TAG_BITS'(read_command_meta[READ_COMMAND_BITS-1 -: TRACKER_BITS]);
  assign command_addr = write_command_push ? tx_read_meta[CHANNEL_LINE_BITS-1:0]
                                           : read_command_meta[CHANNEL_LINE_BITS-1:0];

  wpq_gearbox_tx u_gearbox_tx (
    .clock            (mclk_muxed),
    .divided_clock    (mclk_div2),
    .reset_n          (media_reset_n),
    .lane_enable      (mclk_reset_n),
    .pair_write       (tx_word_in_flight),
    .pair_data        ({tx_codeword_high, tx_codeword_low}),
    .pair_free        (pair_free),
    .command_push     (command_push),
    .command_write    (write_command_push),
    .command_tag      (command_tag),
    .command_addr     (command_addr),
    .command_free     (command_free),
    .phy_tx_valid     (phy_tx_valid),
    .phy_tx_ready     (phy_tx_ready),
    .phy_tx_first     (phy_tx_first),
    .phy_tx_data      (phy_tx_data),
    .phy_tx_cmd_valid (phy_tx_cmd_valid),
    .phy_tx_cmd_ready (phy_tx_cmd_ready),
    .phy_tx_cmd_write (phy_tx_cmd_write),
    .phy_tx_cmd_tag   (phy_tx_cmd_tag),
    .phy_tx_cmd_addr  (phy_tx_cmd_addr)
  );

  // ==========================================================================
  // rx gearbox and decoders (mclk, mclk_div2)
  // ==========================================================================

  logic         pair_valid;
  logic [143:0] pair_data;
  logic         pair_take;
  logic         response_valid;
  logic [1:0]   response_kind;
  logic [7:0]   response_tag;
  logic         decode_advance;
  logic         decoded_valid;
  logic         decoded_high_valid;
  logic [127:0] decoded_data;
  logic [1:0]   decoded_corrected;
  logic [1:0]   decoded_uncorrectable;
  logic         word_take;
  logic         response_take;

  wpq_gearbox_rx u_gearbox_rx (
    .clock            (mclk_muxed),
    .divided_clock    (mclk_div2),
    .reset_n          (media_reset_n),
    .lane_enable      (mclk_reset_n),
    .phy_rx_valid     (phy_rx_valid),
    .phy_rx_ready     (phy_rx_ready),
    .phy_rx_first     (phy_rx_first),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_rsp_valid (phy_rx_rsp_valid),
    .phy_rx_rsp_ready (phy_rx_rsp_ready),
    .phy_rx_rsp_kind  (phy_rx_rsp_kind),
    .phy_rx_rsp_tag   (phy_rx_rsp_tag),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_take        (pair_take),
    .response_valid   (response_valid),
    .response_kind    (response_kind),
    .response_tag     (response_tag),
    .response_take    (response_take)
  );

  // The decoders and the pair buffer advance together, stalled by the writer
  assign decode_advance = !decoded_valid || word_take;
  assign pair_take      = pair_valid && decode_advance;

  wpq_secded_dec u_decode_low (
    .clock             (mclk_div2),
    .reset_n           (media_reset_n),
    .enable            (decode_advance),
    .in_valid          (pair_valid),
    .in_codeword       (pair_data[71:0]),
    .out_valid         (decoded_valid),
    .out_data          (decoded_data[63:0]),
    .out_corrected     (decoded_corrected[0]),
    .out_uncorrectable (decoded_uncorrectable[0])
  );

  wpq_secded_dec u_decode_high (
    .clock             (mclk_div2),
    .reset_n           (media_reset_n),
    .enable            (decode_advance),
    .in_valid          (pair_valid),
    .in_codeword       (pair_data[143:72]),
    .out_valid         (decoded_high_valid),
    .out_data          (decoded_data[127:64]),
    .out_corrected     (decoded_corrected[1]),
    .out_uncorrectable (decoded_uncorrectable[1])
  );

  // ==========================================================================
  // rx answers (mclk_div2)
  // ==========================================================================

  // Responses leave the gearbox one a cycle. Write answers cross in their
  // own queue, so they take no cycle from the read lines, and read answers
  // wait here for their data in the order of the rx data lane.
  localparam int READ_ANSWERS  = 4;
  localparam int WRITE_ANSWERS = 8;

  logic                rx_discard;
  logic [4:0]          write_answer_used;
  logic                write_answer_space;
  logic                write_answer_commit;
  logic [TAG_BITS:0]   read_answers [READ_ANSWERS];
  logic [2:0]          read_answer_write_pointer;
  logic [2:0]          read_answer_read_pointer;
  logic [2:0]          read_answers_used;
  logic                read_answer_valid;
  logic                read_answer_failed;
  logic [TAG_BITS-1:0] read_answer_tag;

  // While the FIFO's media side is held or old responses are drained, every
  // response and its data are consumed and dropped.
  assign rx_discard          = media_hold || draining;
  assign write_answer_space  = rx_discard || (write_answer_used < 5'(WRITE_ANSWERS));
  assign response_take       = response_valid && (response_kind[1] ? (read_answers_used != 3'(READ_ANSWERS)) : write_answer_space);
  assign write_answer_done   = response_take && !response_kind[1];
  assign write_answer_commit = write_answer_done && !rx_discard;

  // Kept through a core reset like the gearbox, so that old read data is
  // still matched with its answer while it is dropped
  always_ff @(posedge mclk_div2) begin
    if (!media_reset_n) begin
      read_answer_write_pointer <= 3'd0;
      read_answer_read_pointer  <= 3'd0;
    end else begin
      if (response_take && response_kind[1]) begin
        read_answer_write_pointer <= read_answer_write_pointer + 3'd1;
      end
      if (read_answer_done) begin
        read_answer_read_pointer <= read_answer_read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge mclk_div2) begin
    if (response_take && response_kind[1]) begin
      read_answers[read_answer_write_pointer[1:0]] <= {response_kind == RSP_READ_FAIL, response_tag};
    end
  end

  assign read_answers_used  = read_answer_write_pointer - read_answer_read_pointer;
  assign read_answer_valid  = (read_answers_used != 3'd0);
  assign read_answer_failed = read_answers[read_answer_read_pointer[1:0]][TAG_BITS];
  assign read_answer_tag    = read_answers[read_answer_read_pointer[1:0]][TAG_BITS-1:0];

  // ==========================================================================
  // rx line writer (mclk_div2)
  // ==========================================================================

  localparam int RX_META_BITS = 1 + TAG_BITS + 2;

  logic [4:0] rx_write_used;
  logic       rx_space;
  logic [1:0] rx_word_write_index;
  logic       line_corrected;
  logic       line_uncorrectable;
  logic       word_corrected;
  logic       word_uncorrectable;
  logic       rx_commit;

  assign rx_space           = (rx_write_used < 5'd16);
  assign word_take          = read_answer_valid && !read_answer_failed && decoded_valid && (rx_discard || rx_space);
  assign read_answer_done   = read_answer_valid && (read_answer_failed ? (rx_discard || rx_space) : (word_take && (rx_word_write_index == 2'd3)));
  assign rx_commit          = read_answer_done && !rx_discard;
  assign word_corrected     = |decoded_corrected;
  assign word_uncorrectable = |decoded_uncorrectable;

  always_ff @(posedge mclk_div2) begin
    if (!media_reset_n) begin
      rx_word_write_index <= 2'd0;
      line_corrected      <= 1'b0;
      line_uncorrectable  <= 1'b0;
    end else if (read_answer_done) begin
      rx_word_write_index <= 2'd0;
      line_corrected      <= 1'b0;
      line_uncorrectable  <= 1'b0;
    end else if (word_take) begin
      rx_word_write_index <= rx_word_write_index + 2'd1;
      line_corrected      <= line_corrected || word_corrected;
      line_uncorrectable  <= line_uncorrectable || word_uncorrectable;
    end
  end

  // ==========================================================================
  // rx FIFO: mclk_div2 side writes, core side reads
  // ==========================================================================

  localparam int WRITE_ANSWER_BITS = 1 + TAG_BITS;

  logic [4:0]                   rx_read_available;
  logic [RX_META_BITS-1:0]      rx_read_meta;
  logic                         rx_word_read;
  logic [1:0]                   rx_word_read_index;
  logic [WORD_BITS-1:0]         rx_read_data;
  logic                         rx_release;
  logic [RX_META_BITS-1:0]      rx_write_meta;
  logic                         write_answer_waiting;
  logic [WRITE_ANSWER_BITS-1:0] write_answer_meta;
  logic                         write_answer_release;

  assign rx_write_meta = {read_answer_failed, read_answer_tag, line_corrected || (word_take && word_corrected),
                          line_uncorrectable || (word_take && word_uncorrectable)};

  wpq_async_fifo #(
    .META_BITS     (RX_META_BITS),
    .COMMAND_LINES (WRITE_ANSWERS),
    .COMMAND_BITS  (WRITE_ANSWER_BITS)
  ) u_rx_fifo (
    .write_clock          (mclk_div2),
    .write_reset_n        (!media_hold),
    .write_clear          (hold_clear),
    .write_word_enable    (word_take && !rx_discard),
    .write_word_index     (rx_word_write_index),
    .write_word_data      (decoded_data),
    .write_commit         (rx_commit),
    .write_meta           (rx_write_meta),
    .write_used           (rx_write_used),
    .write_command        (write_answer_commit),
    .write_command_meta   ({response_kind[0], response_tag}),
    .write_command_used   (write_answer_used),
    .read_clock           (core_clk),
    .read_reset_n         (!fifo_reset_core),
    .read_clear           (fifo_reset_core),
    .read_available       (rx_read_available),
    .read_meta            (rx_read_meta),
    .read_word_enable     (rx_word_read),
    .read_clock_enable    (rx_word_read),
    .read_word_index      (rx_word_read_index),
    .read_word_data       (rx_read_data),
    .read_release         (rx_release),
    .read_command_valid   (write_answer_waiting),
    .read_command_meta    (write_answer_meta),
    .read_command_release (write_answer_release),
    .scan_en              (scan_en)
  );

  // ==========================================================================
  // rx head line and word prefetch (core)
  // ==========================================================================

  logic                 rx_line_corrected;
  logic                 rx_head_load;
  logic                 rx_line_taken;
  logic [2:0]           rx_words_requested;
  logic                 rx_word_in_flight;
  logic [1:0]           rx_queue_count;
  logic [1:0]           rx_queue_count_next;
  logic [WORD_BITS-1:0] rx_queue [3];
  logic                 rx_queue_pop;
  logic                 rx_release_last;

  assign rx_head_load  = !rx_line_valid && !rx_release_last && (rx_read_available != 5'd0);
  assign rx_line_taken = rx_line_valid && rx_line_pop;
  assign rx_release    = rx_line_taken;

  // Three places cover the register file's cycle of latency at one word a cycle
  assign rx_word_read       = rx_line_valid && (rx_line_kind == RSP_READ_DATA) && !rx_words_requested[2]
                              && (({1'b0, rx_queue_count} + {2'd0, rx_word_in_flight}) <= 3'd2);
  assign rx_word_read_index = rx_words_requested[1:0];
  assign rx_queue_pop       = rx_word_valid && rx_word_pop;

  always_comb begin
    rx_queue_count_next = rx_queue_count;
    if (rx_word_in_flight && !rx_queue_pop) begin
      rx_queue_count_next = rx_queue_count + 2'd1;
    end
    if (rx_queue_pop && !rx_word_in_flight) begin
      rx_queue_count_next = rx_queue_count - 2'd1;
    end
  end

  // The head and its words are dropped on the edge at which the FIFO core
  // side enters reset, so the core modules never see a line with media_reset.
  always_ff @(posedge core_clk) begin
    if (fifo_reset_core_next || fifo_reset_core || rx_line_taken) begin
      rx_line_valid      <= 1'b0;
      rx_words_requested <= 3'd0;
    end else if (rx_head_load) begin
      rx_line_valid      <= 1'b1;
      rx_words_requested <= 3'd0;
    end else if (rx_word_read) begin
      rx_words_requested <= rx_words_requested + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_head_load) begin
      rx_line_kind       <= rx_read_meta[RX_META_BITS-1] ? RSP_READ_FAIL : RSP_READ_DATA;
      rx_line_tag        <= rx_read_meta[RX_META_BITS-2 -: TAG_BITS];
      rx_line_corrected  <= rx_read_meta[1];
      rx_line_error      <= rx_read_meta[0];
    end
  end

  // The next head waits a cycle after a release, which spaces the read
  // pointer steps three cycles apart like the tx commits.
  always_ff @(posedge core_clk) begin
    rx_release_last <= rx_line_taken;
  end

  always_ff @(posedge core_clk) begin
    if (fifo_reset_core_next || fifo_reset_core) begin
      rx_word_in_flight <= 1'b0;
      rx_queue_count    <= 2'd0;
      rx_word_valid     <= 1'b0;
    end else begin
      rx_word_in_flight <= rx_word_read;
      rx_queue_count    <= rx_queue_count_next;
      rx_word_valid     <= (rx_queue_count_next != 2'd0);
    end
  end

  // The head word sits in a fixed register, so rx_word_data is a flop output
  always_ff @(posedge core_clk) begin
    for (int place = 0; place < 3; place++) begin
      if (rx_queue_pop) begin
        if (rx_word_in_flight && (place == int'(rx_queue_count) - 1)) begin
          rx_queue[place] <= rx_read_data;
        end else if (place < 2) begin
          rx_queue[place] <= rx_queue[place + 1];
        end
      end else if (rx_word_in_flight && (place == int'(rx_queue_count))) begin
        rx_queue[place] <= rx_read_data;
      end
    end
  end

  assign rx_word_data = rx_queue[0];

  // ==========================================================================
  // Write answer head (core)
  // ==========================================================================

  // Every answer shown is taken in its cycle. The next one waits a cycle
  // after a release, which spaces the read pointer steps three cycles apart.
  logic write_answer_load;
  logic write_answer_release_last;

  assign write_answer_load    = !write_answer_valid && !write_answer_release_last && write_answer_waiting;
  assign write_answer_release = write_answer_valid && write_answer_pop;

  always_ff @(posedge core_clk) begin
    if (fifo_reset_core_next || fifo_reset_core || write_answer_release) begin
      write_answer_valid <= 1'b0;
    end else if (write_answer_load) begin
      write_answer_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_answer_load) begin
      write_answer_fail <= write_answer_meta[TAG_BITS];
      write_answer_tag  <= write_answer_meta[TAG_BITS-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    write_answer_release_last <= write_answer_release;
  end

  // ==========================================================================
  // ECC event pulses, one per kind-2 line taken
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_ecc_corrected     <= 1'b0;
      status_ecc_uncorrectable <= 1'b0;
    end else begin
      status_ecc_corrected     <= rx_line_taken && (rx_line_kind == RSP_READ_DATA) && rx_line_corrected;
      status_ecc_uncorrectable <= rx_line_taken && (rx_line_kind == RSP_READ_DATA) && rx_line_error;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No command goes out while responses of the old core domain are drained
  always_ff @(posedge mclk_div2) begin
    if (media_reset_n && command_push) begin
      assert (!draining);
    end
  end

  // Every response belongs to a command that was sent
  always_ff @(posedge mclk_div2) begin
    if (media_reset_n) begin
      assert ({1'b0, outstanding} + {9'd0, command_push} >= {9'd0, write_answer_done} + {9'd0, read_answer_done});
    end
  end

  always_ff @(posedge mclk_div2) begin
    if (media_reset_n) begin
      assert (decoded_valid == decoded_high_valid);
    end
  end

  // A kind-2 line is released only after its four words were taken
  always_ff @(posedge core_clk) begin
    if (core_reset_n && rx_line_taken && rx_line_kind == RSP_READ_DATA) begin
      assert (rx_words_requested == 3'd4 && !rx_word_in_flight && (rx_queue_count_next == 2'd0));
    end
  end

endmodule
