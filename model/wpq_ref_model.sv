// ============================================================================
// wpq_ref_model.sv : transaction-level reference model of the queue
// ============================================================================

`timescale 1ns / 1ps

package wpq_ref_model_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int          CHANNELS    = 4;

  // Longest time a write completion can spend inside a channel between the
  // PHY and the core side (gearbox, rx FIFO, synchronizers)
  localparam realtime     REPEAT_WINDOW = 100.0;
  localparam logic [31:0] ID_VALUE    = 32'h5750_0100;

  localparam logic [1:0]  KIND_WRITE_DONE = 2'd0;
  localparam logic [1:0]  KIND_WRITE_FAIL = 2'd1;
  localparam logic [1:0]  KIND_READ_DATA  = 2'd2;
  localparam logic [1:0]  KIND_READ_FAIL  = 2'd3;

  typedef logic [511:0] line_data_t;
  typedef logic [33:0]  host_line_t;

  // Media read outcome as the PHY reports it to the scoreboard
  typedef enum int {
    MEDIA_CLEAN,
    MEDIA_CORRECTED,
    MEDIA_UNCORRECTABLE,
    MEDIA_FAILED
  } media_outcome_t;

  // ==========================================================================
  // Line data patterns
  // ==========================================================================

  // Word 0 carries the write serial under a marker nibble, so that every line
  // seen at the media names its write. Bit 9 of the serial complements the
  // whole line, so a slot reused after 512 writes gets complementary data.
  class wpq_patterns;
    static function line_data_t write_line(int unsigned serial);
      line_data_t  data;
      logic [31:0] mixed;
      for (int word = 0; word < 16; word++) begin
        mixed = (serial & ~32'h200) * 32'h9E37_79B1 + word * 32'h85EB_CA6B;
        mixed = mixed ^ (mixed >> 15) ^ {word[3:0], 28'h0};
        data[32*word +: 32] = mixed;
      end
      data[31:0] = {4'hC, serial[27:0]};
      if (serial[9]) begin
        data = ~data;
      end
      return data;
    endfunction

    static function line_data_t media_line(int channel, logic [31:0] address);
      line_data_t  data;
      logic [31:0] mixed;
      for (int word = 0; word < 16; word++) begin
        mixed = address * 32'hC2B2_AE35 + (channel * 16 + word) * 32'h27D4_EB2F;
        data[32*word +: 32] = mixed ^ (mixed >> 13);
      end
      data[31:0] = {4'h6, channel[1:0], address[25:0]};
      return data;
    endfunction
  endclass

  function automatic line_data_t write_pattern(int unsigned serial);
    return wpq_patterns::write_line(serial);
  endfunction

  // Serial of a line written by the bench, or -1 for any other line
  function automatic int write_serial(line_data_t data);
    int serial;
    if (data[31:28] == 4'hC) begin
      serial = int'(data[27:0]);
    end else if (data[31:28] == 4'h3) begin
      serial = int'({4'h0, ~data[27:0]});
    end else begin
      return -1;
    end
    if (write_pattern(serial) !== data) begin
      return -1;
    end
    return serial;
  endfunction

  // Content of a media line that the bench never wrote
  function automatic line_data_t media_initial(int channel, logic [31:0] address);
    return wpq_patterns::media_line(channel, address);
  endfunction

  function automatic string line_text(line_data_t data);
    return $sformatf("%h_%h..%h", data[511:480], data[479:448], data[31:0]);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef enum int {
    WRITE_QUEUED,
    WRITE_DONE,
    WRITE_DROPPED
  } write_state_t;

  class wpq_write_record;
    int unsigned  serial;
    host_line_t   host_line;
    int           channel;
    int           logical;
    line_data_t   data;
    write_state_t state;
    int           epoch;
    int           completions;
    int           failures;
    bit           in_flight;
    logic [31:0]  last_address;
    bit           last_failed;
    bit           cancelled;
    realtime      answered_time;
    bit           reported;
  endclass

  // A logical line is what the host sees as one line. A remap gives it a
  // second address, and after the report is accepted the host uses that one.
  class wpq_logical_line;
    int           index;
    int           channel;
    logic [31:0]  host_address;
    logic [31:0]  media_address;
    logic [31:0]  chain_start;
    bit           chain_active;
    bit           unknown;
    bit           has_value;
    bit           value_undefined;
    line_data_t   value;
    int           pending[$];
    int           in_flight;
  endclass

  class wpq_read_record;
    int           id;
    host_line_t   host_line;
    int           channel;
    int           logical;
    line_data_t   allowed[$];
    bit           expect_media;
    bit           any_data;
    bit           error_allowed;
    bit           attached;
    bit           shared;
    line_data_t   media_data;
    bit           media_error;
    int           epoch;
    realtime      accepted;
  endclass

  // A commit whose answer came shortly before an mclk reset may have been
  // cut inside the channel (may_be_cut). A later report that passes it marks
  // it passed, and it must then be committed again by a repeat of its write.
  class wpq_remap_report;
    int           channel;
    logic [31:0]  line;
    logic [31:0]  spare;
    bit           error;
    int unsigned  serial;
    realtime      answered;
    bit           may_be_cut;
    bit           passed;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class wpq_ref_model;

    // state that the host and the media see
    wpq_write_record  writes[int];
    wpq_logical_line  lines[$];
    int               line_of_address[logic [33:0]];
    line_data_t       media[logic [33:0]];
    wpq_read_record   reads[int];
    int               epoch;

    // spare allocation per channel, as loaded by the host
    logic [31:0]      spare_base[CHANNELS];
    logic [31:0]      spare_limit[CHANNELS];
    bit               spare_loaded[CHANNELS];
    bit               spare_used[logic [33:0]];
    int               spares_taken[CHANNELS];

    // what the host knows of the spares, kept through a core reset
    logic [31:0]      host_spare_next[CHANNELS];
    logic [31:0]      host_spare_limit[CHANNELS];

    // counters of the register file since the last core reset
    int unsigned      writes_accepted;
    int unsigned      reads_accepted;
    int unsigned      writes_done[CHANNELS];
    int unsigned      write_fails[CHANNELS];
    int unsigned      ecc_corrected[CHANNELS];
    int unsigned      ecc_uncorrectable[CHANNELS];
    int unsigned      remaps[CHANNELS];
    int               match_entries;

    // remap reports that the media outcome makes due, per channel
    wpq_remap_report  due_reports[CHANNELS][$];
    bit               exhaustion_due[CHANNELS];

    // mclk resets seen, for completions that a reset cut off inside the channel
    int               mclk_resets_seen[CHANNELS];
    realtime          mclk_reset_time[CHANNELS];

    function new();
      epoch          = 0;
      match_entries  = 128;
      clear_counters();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        spare_base[channel]   = '0;
        spare_limit[channel]  = '0;
        spare_loaded[channel] = 0;
        spares_taken[channel] = 0;
        exhaustion_due[channel] = 0;
        mclk_resets_seen[channel] = 0;
        mclk_reset_time[channel]  = 0;
        host_spare_next[channel]  = '0;
        host_spare_limit[channel] = '0;
      end
    endfunction

    function void clear_counters();
      writes_accepted = 0;
      reads_accepted  = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        writes_done[channel]       = 0;
        write_fails[channel]       = 0;
        ecc_corrected[channel]     = 0;
        ecc_uncorrectable[channel] = 0;
        remaps[channel]            = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Addressing
    // ------------------------------------------------------------------------

    static function logic [33:0] key(int channel, logic [31:0] address);
      return {address, channel[1:0]};
    endfunction

    function line_data_t media_read(int channel, logic [31:0] address);
      logic [33:0] media_key;
      media_key = key(channel, address);
      if (media.exists(media_key)) begin
        return media[media_key];
      end
      return media_initial(channel, address);
    endfunction

    function int logical_line(int channel, logic [31:0] address);
      logic [33:0]     line_key;
      wpq_logical_line line;
      line_key = key(channel, address);
      if (line_of_address.exists(line_key)) begin
        return line_of_address[line_key];
      end
      line               = new();
      line.index         = lines.size();
      line.channel       = channel;
      line.host_address  = address;
      line.media_address = address;
      line.chain_start   = address;
      line.in_flight     = -1;
      lines.push_back(line);
      line_of_address[line_key] = line.index;
      return line.index;
    endfunction

    function bit in_spare_region(int channel, logic [31:0] address);
      return spare_loaded[channel] && address >= spare_base[channel] && address < spare_limit[channel];
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    // SPARE_NEXT written by the host: a new spare region starts there
    function string spare_load(int channel, logic [31:0] next, logic [31:0] limit);
      string message;
      message = "";
      if (exhaustion_due[channel] && spare_loaded[channel] && !spares_exhausted(channel)) begin
        message = $sformatf("channel %0d reported exhausted spares, yet spare %h..%h was never used", channel, spare_next(channel), spare_limit[channel]);
      end
      exhaustion_due[channel] = 0;
      spare_base[channel]   = next;
      spare_limit[channel]  = limit;
      spare_loaded[channel] = 1;
      spares_taken[channel] = 0;
      return message;
    endfunction

    function logic [31:0] spare_next(int channel);
      return spare_base[channel] + spares_taken[channel];
    endfunction

    // Next spare the host would load: one past every spare it has seen
    function logic [31:0] host_next(int channel);
      return spare_loaded[channel] ? spare_next(channel) : host_spare_next[channel];
    endfunction

    function logic [31:0] host_limit(int channel);
      return spare_loaded[channel] ? spare_limit[channel] : host_spare_limit[channel];
    endfunction

    function bit spares_exhausted(int channel);
      return spare_next(channel) >= spare_limit[channel];
    endfunction

    // Expected read value of a register, or 'x where the model cannot tell
    function logic [31:0] register_value(logic [11:0] address, logic [31:0] scratch);
      int channel;
      if (address == 12'h000) return ID_VALUE;
      if (address == 12'h004) return {8'd8, 8'd16, 8'd16, match_entries[7:0]};
      if (address == 12'h008) return scratch;
      if (address == 12'h010) return writes_accepted;
      if (address == 12'h014) return reads_accepted;
      if (address >= 12'h100 && address < 12'h200) begin
        channel = (address - 12'h100) / 12'h40;
        case ((address - 12'h100) % 12'h40)
          12'h00:  return spare_next(channel);
          12'h04:  return spare_limit[channel];
          12'h0C:  return writes_done[channel];
          12'h10:  return write_fails[channel];
          12'h14:  return ecc_corrected[channel];
          12'h18:  return ecc_uncorrectable[channel];
          12'h1C:  return remaps[channel];
          default: return 'x;
        endcase
      end
      return 'x;
    endfunction

    // ------------------------------------------------------------------------
    // Host requests
    // ------------------------------------------------------------------------

    function int unsigned host_write(host_line_t host_line, line_data_t data);
      wpq_write_record record;
      wpq_logical_line line;
      record              = new();
      record.serial       = write_serial(data);
      record.host_line    = host_line;
      record.channel      = host_line[1:0];
      record.logical      = logical_line(record.channel, host_line[33:2]);
      record.data         = data;
      record.state        = WRITE_QUEUED;
      record.epoch        = epoch;
      record.completions  = 0;
      record.failures     = 0;
      record.in_flight    = 0;
      record.last_failed  = 0;
      record.cancelled    = 0;
      record.reported     = 0;
      writes[record.serial] = record;
      line                = lines[record.logical];
      line.pending.push_back(record.serial);
      line.value          = data;
      line.has_value      = 1;
      line.value_undefined = 0;
      line.unknown        = 0;
      writes_accepted++;
      return record.serial;
    endfunction

    // Returns an error text, or "" when the read may be accepted
    function string host_read(host_line_t host_line, int id, realtime now);
      wpq_read_record  record;
      wpq_logical_line line;
      if (reads.exists(id)) begin
        return $sformatf("read id %0d reused while outstanding", id);
      end
      record               = new();
      record.id            = id;
      record.host_line     = host_line;
      record.channel       = host_line[1:0];
      record.logical       = logical_line(record.channel, host_line[33:2]);
      record.epoch         = epoch;
      record.accepted      = now;
      record.error_allowed = 0;
      record.attached      = 0;
      record.shared        = 0;
      line                 = lines[record.logical];
      record.any_data      = line.value_undefined;
      if (line.unknown) begin
        record.expect_media = 1;
      end else if (line.has_value) begin
        record.allowed.push_back(line.value);
      end else begin
        record.allowed.push_back(media_read(line.channel, line.media_address));
      end
      reads[id] = record;
      reads_accepted++;
      return "";
    endfunction

    // Response of a read on host_rsp_, both beats joined
    function string host_response(int id, line_data_t data, bit error);
      wpq_read_record record;
      bit             found;
      if (!reads.exists(id)) begin
        return $sformatf("response id %0d matches no outstanding read", id);
      end
      record = reads[id];
      reads.delete(id);
      if (record.attached && record.media_error) begin
        if (!error) begin
          return $sformatf("read id %0d line %h: media reported an uncorrectable or failed read, response has error 0", id, record.host_line);
        end
        return "";
      end
      if (error) begin
        if (record.error_allowed) begin
          return "";
        end
        return $sformatf("read id %0d line %h: error set on a clean read", id, record.host_line);
      end
      if (record.any_data) begin
        return "";
      end
      if (record.expect_media) begin
        if (!record.attached && !record.shared) begin
          return $sformatf("read id %0d line %h: line lost to a core reset, yet answered without a media read", id, record.host_line);
        end
        if (data !== record.media_data) begin
          return $sformatf("read id %0d line %h: expected media data %s, observed %s", id, record.host_line, line_text(record.media_data), line_text(data));
        end
        return "";
      end
      found = 0;
      foreach (record.allowed[index]) begin
        if (record.allowed[index] === data) begin
          found = 1;
        end
      end
      if (!found) begin
        return $sformatf("read id %0d line %h: expected %s (serial %0d), observed %s (serial %0d)", id, record.host_line, line_text(record.allowed[0]), write_serial(record.allowed[0]), line_text(data), write_serial(data));
      end
      return "";
    endfunction

    function int outstanding_reads();
      return reads.num();
    endfunction

    // ------------------------------------------------------------------------
    // Media
    // ------------------------------------------------------------------------

    // A media read answered: the outcome belongs to the oldest outstanding
    // read of a host address that maps to this media address. Reads of a line
    // lost to a core reset all see the same media data until a younger write
    // of the line completes, which waits for them, so each of them may take
    // the data of any such answer.
    function void media_read_answered(int channel, logic [31:0] address, line_data_t data, media_outcome_t outcome, bit dropped);
      int             best;
      realtime        best_time;
      wpq_read_record record;
      best = -1;
      foreach (reads[id]) begin
        record = reads[id];
        if (record.channel == channel && !record.attached && lines[record.logical].media_address == address) begin
          if (best < 0 || record.accepted < best_time) begin
            best      = id;
            best_time = record.accepted;
          end
        end
      end
      if (dropped) begin
        return;
      end
      if (outcome == MEDIA_CORRECTED) begin
        ecc_corrected[channel]++;
      end
      if (outcome == MEDIA_UNCORRECTABLE) begin
        ecc_uncorrectable[channel]++;
      end
      if (outcome == MEDIA_CLEAN || outcome == MEDIA_CORRECTED) begin
        foreach (reads[id]) begin
          record = reads[id];
          if (id != best && record.channel == channel && record.expect_media && !record.attached && lines[record.logical].media_address == address) begin
            record.media_data = data;
            record.shared     = 1;
          end
        end
      end
      if (best < 0) begin
        return;
      end
      record             = reads[best];
      record.attached    = 1;
      record.shared      = 0;
      record.media_data  = data;
      record.media_error = outcome == MEDIA_UNCORRECTABLE || outcome == MEDIA_FAILED;
    endfunction

    // Eight beats of a write arrived at the PHY: the line names its write.
    function string media_write_issued(int channel, logic [31:0] address, line_data_t data);
      int              serial;
      wpq_write_record record;
      wpq_logical_line line;
      serial = write_serial(data);
      if (serial < 0 || !writes.exists(serial)) begin
        return $sformatf("channel %0d media write to %h carries data of no accepted write: %s", channel, address, line_text(data));
      end
      record = writes[serial];
      line   = lines[record.logical];
      if (record.channel != channel) begin
        return $sformatf("write serial %0d of line %h reached channel %0d", serial, record.host_line, channel);
      end
      // A completion still inside the channel when mclkN_rst_n falls is lost
      // with the channel's state, so the write is issued once more.
      if (record.state == WRITE_DONE && address == record.last_address && answer_cut_by_mclk_reset(channel, record)) begin
        return repeat_issued(channel, record, line);
      end
      if (record.state != WRITE_QUEUED) begin
        return $sformatf("write serial %0d of line %h issued again to %h after it was %s at %0.3f ns", serial, record.host_line, address, record.state.name(), record.answered_time);
      end
      if (line.in_flight >= 0 && line.in_flight != serial) begin
        return $sformatf("write serial %0d of line %h issued to %h while serial %0d of the same line is in flight at %h", serial, record.host_line, address, line.in_flight, writes[line.in_flight].last_address);
      end
      if (record.in_flight) begin
        return $sformatf("write serial %0d of line %h issued twice without an answer", serial, record.host_line);
      end

      // order within the line, for writes of the current epoch
      if (record.epoch == epoch) begin
        foreach (line.pending[index]) begin
          if (line.pending[index] < serial && writes[line.pending[index]].state == WRITE_QUEUED && writes[line.pending[index]].epoch == epoch) begin
            return $sformatf("write serial %0d of line %h issued ahead of older serial %0d", serial, record.host_line, line.pending[index]);
          end
        end
      end

      // destination address
      if (record.cancelled) begin
        if (address != record.last_address) begin
          return $sformatf("write serial %0d of line %h reissued after an mclk reset to %h, first sent to %h", serial, record.host_line, address, record.last_address);
        end
        record.cancelled = 0;
      end else if (record.last_failed && address == record.last_address && answer_cut_by_mclk_reset(channel, record)) begin
        // the channel never saw the failure, so nothing of it stands
        record.last_failed = 0;
        record.failures--;
        if (record.epoch == epoch) begin
          write_fails[channel]--;
        end
        if (line.chain_active && line.chain_start == address && record.failures == 0) begin
          line.chain_active = 0;
        end
      end else if (record.last_failed) begin
        if (address == record.last_address) begin
          return $sformatf("write serial %0d of line %h reissued to the address %h where it failed", serial, record.host_line, address);
        end
        // a reissue sent before a core reset may reach the PHY after it
        if (record.epoch == epoch && !in_spare_region(channel, address)) begin
          return $sformatf("write serial %0d of line %h reissued to %h outside the spare region %h..%h", serial, record.host_line, address, spare_base[channel], spare_limit[channel]);
        end
        if (spare_used.exists(key(channel, address))) begin
          return $sformatf("write serial %0d of line %h reissued to spare %h, which is already taken", serial, record.host_line, address);
        end
        spare_used[key(channel, address)] = 1;
        if (record.epoch == epoch) begin
          spares_taken[channel]++;
          line.media_address = address;
        end
        record.last_failed = 0;
      end else if (address != line.media_address && !(address == line.chain_start && spares_exhausted(channel))) begin
        return $sformatf("write serial %0d of line %h sent to %h, expected %h", serial, record.host_line, address, line.media_address);
      end

      record.in_flight    = 1;
      record.last_address = address;
      line.in_flight      = serial;
      return "";
    endfunction

    // The repeat shows that the first answer never reached the core logic,
    // so the write was not completed there. It is queued and in flight again,
    // is counted and commits its remap at the repeat's answer, and stays the
    // oldest write of its line.
    function string repeat_issued(int channel, wpq_write_record record, wpq_logical_line line);
      int insert;
      if (record.reported) begin
        return $sformatf("write serial %0d of line %h issued again to %h after its remap was reported", record.serial, record.host_line, record.last_address);
      end
      if (line.in_flight >= 0 && line.in_flight != record.serial) begin
        return $sformatf("write serial %0d of line %h issued again to %h while younger serial %0d of the line is in flight", record.serial, record.host_line, record.last_address, line.in_flight);
      end
      record.state = WRITE_QUEUED;
      record.completions--;
      if (record.epoch == epoch) begin
        insert = 0;
        while (insert < line.pending.size() && line.pending[insert] < record.serial) begin
          insert++;
        end
        line.pending.insert(insert, record.serial);
        writes_done[channel]--;
        foreach (due_reports[channel][index]) begin
          if (due_reports[channel][index].serial == record.serial) begin
            due_reports[channel].delete(index);
            line.chain_active = 1;
            break;
          end
        end
      end
      record.in_flight = 1;
      line.in_flight   = record.serial;
      return "";
    endfunction

    // The last answer of the write reached the PHY pins shortly before an
    // mclk reset of its channel, which may have lost it inside the channel
    function bit answer_cut_by_mclk_reset(int channel, wpq_write_record record);
      return mclk_resets_seen[channel] > 0 && mclk_reset_time[channel] > record.answered_time
             && mclk_reset_time[channel] - record.answered_time < REPEAT_WINDOW;
    endfunction

    // The PHY answered a write (accepted on the response lane)
    function string media_write_answered(int channel, logic [31:0] address, line_data_t data, bit failed);
      int              serial;
      wpq_write_record record;
      wpq_logical_line line;
      wpq_remap_report report;
      serial = write_serial(data);
      if (serial < 0 || !writes.exists(serial)) begin
        return $sformatf("channel %0d answer for a write of unknown data at %h", channel, address);
      end
      record = writes[serial];
      line   = lines[record.logical];
      record.in_flight = 0;
      if (line.in_flight == serial) begin
        line.in_flight = -1;
      end

      if (failed) begin
        record.failures++;
        record.last_failed    = 1;
        record.answered_time = $realtime;
        if (record.epoch != epoch) begin
          return "";
        end
        write_fails[channel]++;
        if (!line.chain_active) begin
          line.chain_active   = 1;
          line.chain_start    = address;
        end
        return "";
      end

      record.last_failed = 0;
      record.answered_time = $realtime;
      record.completions++;
      media[key(channel, address)] = data;
      if (record.completions > 1) begin
        return $sformatf("write serial %0d of line %h reached the media %0d times", serial, record.host_line, record.completions);
      end
      record.state = WRITE_DONE;
      foreach (line.pending[index]) begin
        if (line.pending[index] == serial) begin
          line.pending.delete(index);
          break;
        end
      end
      if (record.epoch != epoch) begin
        return "";
      end
      writes_done[channel]++;
      if (line.chain_active && record.failures > 0) begin
        report            = new();
        report.channel    = channel;
        report.line       = line.chain_start;
        report.spare      = address;
        report.error      = 0;
        report.serial     = serial;
        report.answered   = $realtime;
        report.may_be_cut = 0;
        report.passed     = 0;
        due_reports[channel].push_back(report);
        line.chain_active = 0;
      end
      return "";
    endfunction

    // mclkN_rst_n cancels every command at PHY N
    function void media_cancelled(int channel, logic [31:0] address, line_data_t data);
      int serial;
      serial = write_serial(data);
      if (serial < 0 || !writes.exists(serial)) begin
        return;
      end
      writes[serial].in_flight = 0;
      writes[serial].cancelled = 1;
      if (lines[writes[serial].logical].in_flight == serial) begin
        lines[writes[serial].logical].in_flight = -1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Remap reports
    // ------------------------------------------------------------------------

    // Report seen on host_remap_ (first cycle of valid)
    function string remap_seen(int channel, logic [31:0] failed_line, logic [31:0] spare, bit error);
      wpq_logical_line line;
      int              found;
      string           order;
      if (!error) begin
        // Reports of a channel leave in the order in which the remaps commit.
        // A commit that an mclk reset may have cut is committed again by the
        // repeat of its write, so a later report may pass it, and the
        // specification allows either order until the repeat shows which.
        for (int index = 0; index < due_reports[channel].size(); index++) begin
          if (due_reports[channel][index].line == failed_line && due_reports[channel][index].spare == spare) begin
            order = "";
            for (int earlier = 0; earlier < index; earlier++) begin
              if (!due_reports[channel][earlier].may_be_cut && order == "") begin
                order = $sformatf("remap report channel %0d line %h spare %h ahead of the earlier commit of line %h", channel, failed_line, spare, due_reports[channel][earlier].line);
              end
              due_reports[channel][earlier].passed = 1;
            end
            if (due_reports[channel][index].passed && order == "") begin
              order = $sformatf("remap report channel %0d line %h spare %h sent after a later commit, although its write was never issued again", channel, failed_line, spare);
            end
            if (writes.exists(due_reports[channel][index].serial)) begin
              writes[due_reports[channel][index].serial].reported = 1;
            end
            due_reports[channel].delete(index);
            line = lines[line_of_address[key(channel, failed_line)]];
            line_of_address[key(channel, spare)] = line.index;
            remaps[channel]++;
            return order;
          end
        end
        return $sformatf("remap report channel %0d line %h spare %h matches no committed reissue", channel, failed_line, spare);
      end

      // spares exhausted: the write whose chain began at this line is dropped
      found = -1;
      foreach (lines[index]) begin
        if (lines[index].channel == channel && lines[index].chain_active && lines[index].chain_start == failed_line) begin
          found = index;
        end
      end
      if (found < 0) begin
        return $sformatf("remap error report channel %0d line %h matches no failed write", channel, failed_line);
      end
      // a spare taken just before may not have reached the PHY yet
      if (!spares_exhausted(channel)) begin
        exhaustion_due[channel] = 1;
      end
      line = lines[found];
      line.chain_active  = 0;
      line.media_address = line.chain_start;
      foreach (line.pending[index]) begin
        if (writes[line.pending[index]].last_failed) begin
          drop_write(line, line.pending[index]);
          line.pending.delete(index);
          break;
        end
      end
      return "";
    endfunction

    // A read that would return the dropped write's data may return any data
    // until a younger write of the line is accepted.
    function void drop_write(wpq_logical_line line, int serial);
      writes[serial].state = WRITE_DROPPED;
      foreach (reads[id]) begin
        if (reads[id].logical == line.index && reads[id].allowed.size() > 0 && reads[id].allowed[0] == writes[serial].data) begin
          reads[id].any_data = 1;
        end
      end
      if (line.value == writes[serial].data) begin
        line.value_undefined = 1;
      end
    endfunction

    // Report accepted: the host addresses the spare from the next cycle on
    function void remap_accepted(int channel, logic [31:0] failed_line, logic [31:0] spare, bit error);
      wpq_logical_line line;
      if (error || !line_of_address.exists(key(channel, failed_line))) begin
        return;
      end
      line = lines[line_of_address[key(channel, failed_line)]];
      line.host_address = spare;
    endfunction

    function int due_report_count();
      int count;
      count = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        count += due_reports[channel].size();
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // core_rst_n empties the queue: every queued write may be lost, every
    // outstanding read is gone, and lines that lost writes read the media.
    function void core_reset();
      epoch++;
      reads.delete();
      foreach (lines[index]) begin
        if (lines[index].pending.size() > 0 || lines[index].chain_active) begin
          lines[index].unknown = 1;
        end
        lines[index].pending.delete();
        lines[index].chain_active  = 0;
        lines[index].media_address = lines[index].host_address;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        due_reports[channel].delete();
        if (spare_loaded[channel]) begin
          host_spare_next[channel]  = spare_next(channel);
          host_spare_limit[channel] = spare_limit[channel];
        end
        spare_loaded[channel] = 0;
        spare_base[channel]   = '0;
        spare_limit[channel]  = '0;
        spares_taken[channel] = 0;
      end
      clear_counters();
    endfunction

    // mclkN_rst_n: outstanding reads of channel N may be answered with error,
    // and recent commits of channel N may have been cut inside the channel
    function void mclk_reset(int channel);
      mclk_resets_seen[channel]++;
      mclk_reset_time[channel] = $realtime;
      foreach (due_reports[channel][index]) begin
        if ($realtime - due_reports[channel][index].answered < REPEAT_WINDOW) begin
          due_reports[channel][index].may_be_cut = 1;
        end
      end
      foreach (reads[id]) begin
        if (reads[id].channel == channel) begin
          reads[id].error_allowed = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    // Every write of the current epoch has reached the media exactly once or
    // was dropped with a report. Older epochs may have lost theirs.
    function string final_check(output int unsigned lost);
      lost = 0;
      foreach (writes[serial]) begin
        if (writes[serial].state == WRITE_QUEUED) begin
          if (writes[serial].epoch == epoch) begin
            return $sformatf("write serial %0d of line %h never completed at the media", serial, writes[serial].host_line);
          end
          lost++;
        end
      end
      if (reads.num() > 0) begin
        foreach (reads[id]) begin
          return $sformatf("read id %0d of line %h never answered (%0d outstanding)", id, reads[id].host_line, reads.num());
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (exhaustion_due[channel] && spare_loaded[channel] && !spares_exhausted(channel)) begin
          return $sformatf("channel %0d reported exhausted spares, yet spare %h..%h was never used", channel, spare_next(channel), spare_limit[channel]);
        end
        if (due_reports[channel].size() > 0) begin
          return $sformatf("channel %0d remap of line %h to %h committed at the media and never reported", channel, due_reports[channel][0].line, due_reports[channel][0].spare);
        end
      end
      foreach (lines[index]) begin
        if (lines[index].chain_active) begin
          return $sformatf("channel %0d line %h failed and was never reported", lines[index].channel, lines[index].chain_start);
        end
      end
      return "";
    endfunction

  endclass

endpackage
