// ============================================================================
// wpq_phy_model.sv : media PHY model of one channel
// ============================================================================

`timescale 1ns / 1ps

module wpq_phy_model (
  input  logic        mclk_sample,
  input  logic        mclk_rst_n,
  input  logic [1:0]  channel,

  input  logic        tx_cmd_valid,
  output logic        tx_cmd_ready,
  input  logic        tx_cmd_write,
  input  logic [7:0]  tx_cmd_tag,
  input  logic [31:0] tx_cmd_addr,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_first,
  input  logic [71:0] tx_data,

  output logic        rx_rsp_valid,
  input  logic        rx_rsp_ready,
  output logic [1:0]  rx_rsp_kind,
  output logic [7:0]  rx_rsp_tag,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic        rx_first,
  output logic [71:0] rx_data
);

  import wpq_tb_pkg::*;
  import wpq_ref_model_pkg::*;
  import wpq_scoreboard_pkg::*;

  // ==========================================================================
  // Commands
  // ==========================================================================

  typedef struct {
    bit             write;
    logic [7:0]     tag;
    logic [31:0]    address;
    realtime        accepted;
    bit             has_data;
    line_data_t     data;
    bit             failed;
    media_outcome_t outcome;
    logic [71:0]    beats [8];
    longint         due;
  } command_t;

  command_t    commands[int];
  int          next_handle;
  int          awaiting_data[$];
  int          scheduled[$];
  int          responses[$];
  longint      response_times[$];
  logic [71:0] rx_beats[$];
  longint      cycle;

  // tx line under assembly
  logic [71:0] tx_line[8];
  int          tx_beat_count;
  line_data_t  tx_lines[$];

  int unsigned write_answers;
  int unsigned spare_writes_done;
  logic [31:0] last_write_address;
  realtime     line_times[$];
  int unsigned rx_beat_index;

  string       name;

  // ready as sampled at the last two edges, for the credit rule of the tx lanes
  logic [1:0]  command_ready_seen;
  logic [1:0]  data_ready_seen;

  // transfers presented on the rx lanes for the next edge
  int          presented_response;
  bit          presented_beat;

  bit          trace;

  initial begin
    name              = "";
    trace             = $test$plusargs("trace");
    spare_writes_done = 0;
    clear_state();
  end

  function automatic void clear_state();
    commands.delete();
    awaiting_data.delete();
    scheduled.delete();
    responses.delete();
    response_times.delete();
    rx_beats.delete();
    tx_lines.delete();
    next_handle    = 0;
    tx_beat_count  = 0;
    cycle          = 0;
    rx_beat_index  = 0;
    write_answers      = 0;
    last_write_address = '0;
    command_ready_seen = 2'b00;
    data_ready_seen    = 2'b00;
    presented_response = -1;
    presented_beat     = 0;
  endfunction

  function automatic int latency(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + $urandom_range(high - low);
  endfunction

  // ==========================================================================
  // Command lane
  // ==========================================================================

  function automatic void accept_command();
    command_t command;
    int       handle;
    wpq_phy_config config_handle;
    config_handle = phy_config[channel];

    if ($isunknown({tx_cmd_write, tx_cmd_tag, tx_cmd_addr})) begin
      scoreboard.fail(name, $sformatf("command with unknown bits: write %b tag %h address %h", tx_cmd_write, tx_cmd_tag, tx_cmd_addr));
      return;
    end

    // tags are unique among outstanding commands of one kind
    foreach (commands[other]) begin
      if (commands[other].write == tx_cmd_write && commands[other].tag == tx_cmd_tag) begin
        scoreboard.fail(name, $sformatf("%s tag %0d reused while outstanding (address %h, first %h)", tx_cmd_write ? "write" : "read", tx_cmd_tag, tx_cmd_addr, commands[other].address));
      end
    end

    // no new command while commands from before a core reset are outstanding
    if (core_resets > 0 && $realtime > core_reset_boundary()) begin
      foreach (commands[other]) begin
        if (commands[other].accepted < core_reset_boundary()) begin
          scoreboard.fail(name, $sformatf("%s command to %h issued after the core reset while a %s command to %h from before it is outstanding", tx_cmd_write ? "write" : "read", tx_cmd_addr, commands[other].write ? "write" : "read", commands[other].address));
          break;
        end
      end
    end

    // at most MATCH_ENTRIES writes and 16 reads outstanding
    if (outstanding(tx_cmd_write) >= (tx_cmd_write ? match_entries_limit : 16)) begin
      scoreboard.fail(name, $sformatf("%0d %s commands already outstanding", outstanding(tx_cmd_write), tx_cmd_write ? "write" : "read"));
    end

    command.write    = tx_cmd_write;
    command.tag      = tx_cmd_tag;
    command.address  = tx_cmd_addr;
    command.accepted = $realtime;
    command.has_data = 0;
    command.failed   = 0;
    command.outcome  = MEDIA_CLEAN;
    command.due      = 0;
    handle           = next_handle;
    next_handle++;
    if (trace) begin
      $display("%0.3f ns trace %s command %s tag %0d address %h", $realtime, name, tx_cmd_write ? "write" : "read", tx_cmd_tag, tx_cmd_addr);
    end

    if (tx_cmd_write) begin
      commands[handle] = command;
      awaiting_data.push_back(handle);
      match_lines();
    end else begin
      command.due = cycle + latency(config_handle.read_latency_min, config_handle.read_latency_max) + config_handle.extra_latency_of(tx_cmd_addr);
      commands[handle] = command;
      scheduled.push_back(handle);
    end
  endfunction

  // A read is performed when it is answered, so a write of its line that is
  // answered earlier is seen. The PHY may perform commands in any order.
  function automatic void prepare_read(ref command_t command);
    line_data_t   data;
    logic [63:0]  word;
    read_inject_t inject;
    int           beat_index;
    data        = scoreboard.model.media_read(channel, command.address);
    command.data = data;
    inject      = phy_config[channel].next_read_inject(command.address);
    beat_index  = phy_config[channel].read_inject_beat;
    for (int beat = 0; beat < 8; beat++) begin
      word = data[64*beat +: 64];
      command.beats[beat] = secded_encode(word);
    end
    case (inject)
      INJECT_SINGLE: begin
        command.beats[beat_index][5 + beat_index] ^= 1'b1;
        command.outcome = MEDIA_CORRECTED;
      end
      INJECT_CHECK_BIT: begin
        command.beats[beat_index][66] ^= 1'b1;
        command.outcome = MEDIA_CORRECTED;
      end
      INJECT_DOUBLE: begin
        command.beats[beat_index][17] ^= 1'b1;
        command.beats[beat_index][40] ^= 1'b1;
        command.outcome = MEDIA_UNCORRECTABLE;
      end
      INJECT_READ_FAIL: begin
        command.outcome = MEDIA_FAILED;
      end
      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Tx data lane
  // ==========================================================================

  function automatic void accept_beat();
    line_data_t line;
    if ($isunknown({tx_first, tx_data})) begin
      scoreboard.fail(name, $sformatf("tx beat %0d with unknown bits: first %b data %h", tx_beat_count, tx_first, tx_data));
    end
    if (tx_first != (tx_beat_count % 2 == 0)) begin
      scoreboard.fail(name, $sformatf("tx beat %0d of a line has first = %b", tx_beat_count, tx_first));
    end
    if (secded_syndrome(tx_data) !== 8'h00) begin
      scoreboard.fail(name, $sformatf("tx beat %0d has check bits %h, data %h needs %h", tx_beat_count, tx_data[71:64], tx_data[63:0], secded_check(tx_data[63:0])));
    end
    tx_line[tx_beat_count] = tx_data;
    tx_beat_count++;
    if (tx_beat_count == 8) begin
      for (int beat = 0; beat < 8; beat++) begin
        line[64*beat +: 64] = tx_line[beat][63:0];
      end
      tx_lines.push_back(line);
      line_times.push_back($realtime);
      if (trace) begin
        $display("%0.3f ns trace %s line of serial %0d", $realtime, name, write_serial(line));
      end
      tx_beat_count = 0;
      match_lines();
    end
  endfunction

  // Lines pair with write commands in command order
  function automatic void match_lines();
    int            handle;
    command_t      command;
    wpq_phy_config config_handle;
    config_handle = phy_config[channel];
    while (awaiting_data.size() > 0 && tx_lines.size() > 0) begin
      handle           = awaiting_data.pop_front();
      command          = commands[handle];
      command.data     = tx_lines.pop_front();
      command.has_data = 1;
      command.failed   = config_handle.write_fails(command.address);
      command.due      = cycle + latency(config_handle.write_latency_min, config_handle.write_latency_max) + config_handle.extra_latency_of(command.address);
      commands[handle] = command;
      scheduled.push_back(handle);
      scoreboard.media_write_issued(channel, command.address, command.data);
    end
  endfunction

  // ==========================================================================
  // Response lanes
  // ==========================================================================

  // While responses are held, release_count writes may still be answered,
  // oldest first
  function automatic void release_due();
    int index;
    if (phy_config[channel].hold_responses) begin
      index = 0;
      while (phy_config[channel].release_count > 0 && index < scheduled.size()) begin
        if (commands[scheduled[index]].write) begin
          phy_config[channel].release_count--;
          queue_response(scheduled[index]);
          scheduled.delete(index);
        end else begin
          index++;
        end
      end
    end
    index = 0;
    while (index < scheduled.size()) begin
      if (commands[scheduled[index]].due <= cycle && !(phy_config[channel].hold_responses && (commands[scheduled[index]].write || phy_config[channel].hold_reads))) begin
        queue_response(scheduled[index]);
        scheduled.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  // A read line goes onto the rx data lane as its response is queued, so its
  // beats may come before or after the response itself.
  function automatic void queue_response(int handle);
    command_t command;
    if (!commands[handle].write) begin
      command = commands[handle];
      prepare_read(command);
      commands[handle] = command;
    end
    responses.push_back(handle);
    response_times.push_back(cycle);
    if (!commands[handle].write && commands[handle].outcome != MEDIA_FAILED) begin
      for (int beat = 0; beat < 8; beat++) begin
        rx_beats.push_back(commands[handle].beats[beat]);
      end
      response_times[$] = cycle + phy_config[channel].response_lag;
    end
  endfunction

  function automatic void response_taken(int handle);
    command_t command;
    bit       dropped;
    command = commands[handle];
    commands.delete(handle);
    dropped = command.accepted < core_reset_boundary();
    if (command.write) begin
      write_answers++;
      last_write_address = command.address;
      if (!command.failed && command.address >= phy_config[channel].spare_low && command.address < phy_config[channel].spare_high) begin
        spare_writes_done++;
      end
    end
    if (trace) begin
      $display("%0.3f ns trace %s response kind %0d tag %0d address %h", $realtime, name, response_kind(command), command.tag, command.address);
    end
    if (command.write) begin
      scoreboard.media_write_answered(channel, command.address, command.data, command.failed);
    end else begin
      scoreboard.media_read_answered(channel, command.address, command.data, command.outcome, dropped);
    end
  endfunction

  // Commands sent up to this time count as sent before the last core reset.
  // The mclk_div2 side learns of the reset through a synchronizer and may
  // still send what was committed before it.
  function automatic realtime core_reset_boundary();
    if (core_resets == 0) begin
      return 0.0;
    end
    if (core_reset_release_time > core_reset_assert_time + 20.0) begin
      return core_reset_release_time;
    end
    return core_reset_assert_time + 20.0;
  endfunction

  function automatic logic [1:0] response_kind(command_t command);
    if (command.write) begin
      return command.failed ? KIND_WRITE_FAIL : KIND_WRITE_DONE;
    end
    return command.outcome == MEDIA_FAILED ? KIND_READ_FAIL : KIND_READ_DATA;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The PHY is reset with its channel's mclk domain and cancels every command
  function automatic void cancel_all();
    foreach (commands[handle]) begin
      if (commands[handle].write && commands[handle].has_data) begin
        scoreboard.media_cancelled(channel, commands[handle].address, commands[handle].data);
      end
    end
    clear_state();
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  // The PHY is reset with its channel's mclk domain, at once. Beats of a read
  // whose response has already gone are dropped too, although no command is
  // left, because a reset PHY sends nothing for a command from before it.
  always @(negedge mclk_rst_n) begin
    if (commands.num() > 0 || tx_beat_count > 0 || tx_lines.size() > 0) begin
      cancel_all();
    end
    responses.delete();
    response_times.delete();
    rx_beats.delete();
    rx_beat_index      = 0;
    command_ready_seen = 2'b00;
    data_ready_seen    = 2'b00;
    presented_response = -1;
    presented_beat     = 0;
    tx_cmd_ready = 1'b0;
    tx_ready     = 1'b0;
    rx_rsp_valid = 1'b0;
    rx_rsp_kind  = 2'd0;
    rx_rsp_tag   = 8'd0;
    rx_valid     = 1'b0;
    rx_first     = 1'b0;
    rx_data      = '0;
  end

  // What the lanes show before an edge is transferred at it. The lanes are
  // driven after the edge, unless a reset has come in between.
  always @(posedge mclk_sample) begin
    bit          next_command_ready;
    bit          next_data_ready;
    bit          next_response;
    logic [1:0]  next_kind;
    logic [7:0]  next_tag;
    bit          next_beat;
    bit          next_first;
    logic [71:0] next_data;

    if (mclk_rst_n) begin
      cycle++;
      name = $sformatf("phy%0d", channel);

      // tx lanes: every valid beat is taken, and the channel may send only
      // while ready was 1 at one of the two edges before
      if (tx_cmd_valid === 1'b1) begin
        if (command_ready_seen == 2'b00) begin
          scoreboard.fail(name, "command sent two edges after tx_cmd_ready fell");
        end
        accept_command();
      end else if (tx_cmd_valid !== 1'b0) begin
        scoreboard.fail(name, $sformatf("tx_cmd_valid is %b", tx_cmd_valid));
      end
      if (tx_valid === 1'b1) begin
        if (data_ready_seen == 2'b00) begin
          scoreboard.fail(name, "tx beat sent two edges after tx_ready fell");
        end
        accept_beat();
      end else if (tx_valid !== 1'b0) begin
        scoreboard.fail(name, $sformatf("tx_valid is %b", tx_valid));
      end
      command_ready_seen = {command_ready_seen[0], tx_cmd_ready};
      data_ready_seen    = {data_ready_seen[0], tx_ready};

      // rx lanes: what was presented is taken at this edge
      if (presented_response >= 0) begin
        response_taken(presented_response);
        presented_response = -1;
      end
      if (presented_beat) begin
        rx_beat_index++;
        presented_beat = 0;
      end
      release_due();

      // next cycle: a transfer is presented only after ready was seen 1
      next_command_ready = $urandom_range(99) < phy_config[channel].command_ready_percent;
      next_data_ready    = $urandom_range(99) < phy_config[channel].data_ready_percent;
      next_response      = 0;
      next_kind          = 2'd0;
      next_tag           = 8'd0;
      if (rx_rsp_ready === 1'b1 && responses.size() > 0 && response_times[0] <= cycle && $urandom_range(99) < phy_config[channel].response_percent) begin
        presented_response = responses.pop_front();
        void'(response_times.pop_front());
        next_response      = 1;
        next_kind          = response_kind(commands[presented_response]);
        next_tag           = commands[presented_response].tag;
      end
      next_beat  = 0;
      next_first = 1'b0;
      next_data  = '0;
      if (rx_ready === 1'b1 && rx_beats.size() > 0 && $urandom_range(99) < phy_config[channel].response_percent) begin
        presented_beat = 1;
        next_beat      = 1;
        next_first     = rx_beat_index % 2 == 0;
        next_data      = rx_beats.pop_front();
      end

      #(DRIVE_SKEW);
      if (mclk_rst_n) begin
        tx_cmd_ready = next_command_ready;
        tx_ready     = next_data_ready;
        rx_rsp_valid = next_response;
        if (next_response) begin
          rx_rsp_kind = next_kind;
          rx_rsp_tag  = next_tag;
        end
        rx_valid = next_beat;
        if (next_beat) begin
          rx_first = next_first;
          rx_data  = next_data;
        end
      end
    end
  end

  // ==========================================================================
  // End of test
  // ==========================================================================

  function automatic void final_check();
    if (tx_beat_count != 0) begin
      scoreboard.fail(name, $sformatf("tx line cut off after %0d beats", tx_beat_count));
    end
    if (tx_lines.size() > 0) begin
      scoreboard.fail(name, $sformatf("%0d tx lines with no write command", tx_lines.size()));
    end
    if (awaiting_data.size() > 0) begin
      scoreboard.fail(name, $sformatf("%0d write commands never got their eight beats", awaiting_data.size()));
    end
  endfunction

  function automatic int outstanding(bit write);
    int count;
    count = 0;
    foreach (commands[handle]) begin
      if (commands[handle].write == write) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int busy();
    return commands.num() + rx_beats.size() + tx_lines.size() + tx_beat_count + presented_beat;
  endfunction

endmodule
