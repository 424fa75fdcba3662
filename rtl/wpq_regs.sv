// ============================================================================
// wpq_regs.sv : core_clk register file and event counters
// ============================================================================

module wpq_regs
  import wpq_pkg::*;
(
  input  logic                                          clock,
  input  logic                                          reset_n,

  // Request from the register port, held until acknowledged
  input  logic                                          port_request,
  input  logic                                          port_write,
  input  logic [11:0]                                   port_address,
  input  logic [31:0]                                   port_write_data,
  output logic                                          port_acknowledge,
  output logic [31:0]                                   port_read_data,

  // Top events
  input  logic                                          write_accepted,
  input  logic                                          read_accepted,
  input  logic                                          read_hit,

  // Partition configuration
  output logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    cfg_spare_next,
  output logic [CHANNELS-1:0]                           cfg_spare_load,
  output logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    cfg_spare_limit,

  // Partition status, straight from the pins
  input  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]    status_spare_next,
  input  logic [CHANNELS-1:0]                           status_spare_loaded,
  input  logic [CHANNELS-1:0][7:0]                      status_queue_level,
  input  logic [CHANNELS-1:0]                           status_write_done,
  input  logic [CHANNELS-1:0]                           status_write_fail,
  input  logic [CHANNELS-1:0]                           status_ecc_corrected,
  input  logic [CHANNELS-1:0]                           status_ecc_uncorrectable,
  input  logic [CHANNELS-1:0]                           status_remap
);

  localparam int EVENTS = 5;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  // The address, write flag and data were launched with the request in
  // cfg_clk and are stable by the time the synchronized request rises.

  logic                 request_sync;
  logic                 access;
  logic                 write_access;
  logic                 channel_space;
  logic [1:0]           channel_index;
  logic [5:0]           channel_offset;

  wpq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (port_request),
    .data_out (request_sync)
  );

  assign access         = request_sync && !port_acknowledge;
  assign write_access   = access && port_write;
  assign channel_space  = (port_address[11:8] == CHANNEL_BASE[11:8]);
  assign channel_index  = port_address[7:6];
  assign channel_offset = port_address[5:0];

  // ==========================================================================
  // Status capture
  // ==========================================================================

  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0]   spare_next;
  logic [CHANNELS-1:0]                          spare_loaded;
  logic [CHANNELS-1:0][7:0]                     queue_level;
  logic [CHANNELS-1:0][EVENTS-1:0]              channel_event;
  logic [CHANNELS-1:0]                          spare_exhausted;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      spare_next      <= '0;
      spare_loaded    <= '0;
      queue_level     <= '0;
      channel_event   <= '0;
      spare_exhausted <= '0;
    end else begin
      spare_next   <= status_spare_next;
      spare_loaded <= status_spare_loaded;
      queue_level  <= status_queue_level;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_event[channel]   <= {status_remap[channel],
                                     status_ecc_uncorrectable[channel],
                                     status_ecc_corrected[channel],
                                     status_write_fail[channel],
                                     status_write_done[channel]};
        spare_exhausted[channel] <= (spare_next[channel] >= cfg_spare_limit[channel]);
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Channel events in register order: writes done, write fails, corrected,
  // uncorrectable, remaps.

  logic [31:0]                                  writes_accepted_count;
  logic [31:0]                                  reads_accepted_count;
  logic [31:0]                                  read_hits_count;
  logic [CHANNELS-1:0][EVENTS-1:0][31:0]        event_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      writes_accepted_count <= '0;
      reads_accepted_count  <= '0;
      read_hits_count       <= '0;
      event_count           <= '0;
    end else begin
      if (write_accepted) begin
        writes_accepted_count <= writes_accepted_count + 32'd1;
      end
      if (read_accepted) begin
        reads_accepted_count <= reads_accepted_count + 32'd1;
      end
      if (read_hit) begin
        read_hits_count <= read_hits_count + 32'd1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < EVENTS; index++) begin
          if (channel_event[channel][index]) begin
            event_count[channel][index] <= event_count[channel][index] + 32'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic [31:0]          scratch;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scratch         <= '0;
      cfg_spare_next  <= '0;
      cfg_spare_limit <= '0;
      cfg_spare_load  <= '0;
    end else begin
      cfg_spare_load <= '0;
      if (write_access && (port_address == REG_SCRATCH)) begin
        scratch <= port_write_data;
      end
      if (write_access && channel_space && (channel_offset == REG_SPARE_NEXT)) begin
        cfg_spare_next[channel_index] <= port_write_data;
        cfg_spare_load[channel_index] <= 1'b1;
      end
      if (write_access && channel_space && (channel_offset == REG_SPARE_LIMIT)) begin
        cfg_spare_limit[channel_index] <= port_write_data;
      end
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0]          read_value;

  always_comb begin
    read_value = '0;
    if (channel_space) begin
      case (channel_offset)
        REG_SPARE_NEXT:        read_value = spare_next[channel_index];
        REG_SPARE_LIMIT:       read_value = cfg_spare_limit[channel_index];
        REG_CHANNEL_STATUS:    read_value = {16'd0, queue_level[channel_index], 6'd0,
                                             spare_exhausted[channel_index], spare_loaded[channel_index]};
        REG_WRITES_DONE:       read_value = event_count[channel_index][0];
        REG_WRITE_FAILS:       read_value = event_count[channel_index][1];
        REG_ECC_CORRECTED:     read_value = event_count[channel_index][2];
        REG_ECC_UNCORRECTABLE: read_value = event_count[channel_index][3];
        REG_REMAPS:            read_value = event_count[channel_index][4];
        default:               read_value = '0;
      endcase
    end else begin
      case (port_address)
        REG_ID:                read_value = ID_VALUE;
        REG_PARAMS:            read_value = {8'(RSP_CREDITS), 8'(READ_TRACKERS),
                                             8'(REMAP_ENTRIES), 8'(MATCH_ENTRIES)};
        REG_SCRATCH:           read_value = scratch;
        REG_WRITES_ACCEPTED:   read_value = writes_accepted_count;
        REG_READS_ACCEPTED:    read_value = reads_accepted_count;
        REG_READ_HITS:         read_value = read_hits_count;
        default:               read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_acknowledge <= 1'b0;
      port_read_data   <= '0;
    end else begin
      if (access) begin
        port_acknowledge <= 1'b1;
        port_read_data   <= read_value;
      end else if (!request_sync) begin
        port_acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  single_load : assert property (@(posedge clock) disable iff (!reset_n)
    (cfg_spare_load & (cfg_spare_load - 1'b1)) == '0);

endmodule
