// ============================================================================
// wpq_reg_port.sv : register port handshake in cfg_clk
// ============================================================================

module wpq_reg_port (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          core_reset_n,

  // Register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Crossing to the core register file
  output logic          port_request,
  output logic          port_write,
  output logic [11:0]   port_address,
  output logic [31:0]   port_write_data,
  input  logic          port_acknowledge,
  input  logic [31:0]   port_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t          state;
  logic            acknowledge_sync;
  logic            acknowledge;
  logic [1:0]      settle;
  logic            acknowledge_seen;

  // ==========================================================================
  // Acknowledge synchronizer
  // ==========================================================================
  // Not reset with cfg_rst_n, so that it still shows an acknowledge that the
  // core side raised for a request from before the reset.

  wpq_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (port_acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================
  // After a reset the port waits three cycles and then for the core side to
  // drop its acknowledge, which covers an acknowledge still on its way
  // through the synchronizer.
  //
  // core_reset_n is core_rst_n synchronized into cfg_clk. A core reset clears
  // the register file and its acknowledge, so an acknowledge seen before
  // three cycles after the reset may be from an access that the reset undid.
  // A request keeps port_request high through the reset and is performed
  // again once the core leaves it. So is an access whose acknowledge was
  // registered but cleared by the reset before the host could sample it. An
  // access whose acknowledge the host has sampled is ended as though the host
  // had released it, and the port then waits for reg_req to fall.

  logic settled;

  assign settled = (settle == 2'd0);

  // acknowledge_seen is 1 from a cfg_clk edge that samples reg_ack at 1
  // until one that samples reg_req at 0: the host has taken an acknowledge
  // and may still hold its request, which the port must not take as a new
  // one. reg_ack is 0 while either reset is asserted, so a reset cannot set
  // it, and it is not reset with cfg_rst_n, so that it also holds through a
  // cfg reset. A host that keeps reg_req at 0 in reset clears it at the first
  // edge.
  always_ff @(posedge clock) begin
    acknowledge_seen <= reg_ack || (acknowledge_seen && reg_req);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state        <= IDLE;
      settle       <= 2'd3;
      port_request <= 1'b0;
      acknowledge  <= 1'b0;
    end else if (!core_reset_n) begin
      settle      <= 2'd3;
      acknowledge <= 1'b0;
      if (state == ACKNOWLEDGE) begin
        if (acknowledge_seen) begin
          port_request <= 1'b0;
          state        <= RELEASE;
        end else begin
          state        <= REQUEST;
        end
      end
    end else begin
      if (!settled) begin
        settle <= settle - 2'd1;
      end
      case (state)
        IDLE: begin
          if (settled && reg_req && !acknowledge_seen && !acknowledge_sync) begin
            port_request <= 1'b1;
            state        <= REQUEST;
          end
        end
        REQUEST: begin
          if (settled && acknowledge_sync) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!reg_req) begin
            port_request <= 1'b0;
            state        <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Both reset synchronizers assert at once, so reg_ack falls with cfg_rst_n
  // and with core_rst_n
  assign reg_ack = acknowledge && reset_n && core_reset_n;

  // ==========================================================================
  // Held request and read data
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      port_write      <= reg_write;
      port_address    <= reg_addr;
      port_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else if (core_reset_n && (state == REQUEST) && settled && acknowledge_sync) begin
      reg_rdata <= port_read_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  request_held : assert property (@(posedge clock) disable iff (!reset_n)
    !(state == REQUEST) || reg_req);
  request_stable : assert property (@(posedge clock) disable iff (!reset_n)
    !(state == REQUEST) || ((reg_addr == port_address) && (reg_write == port_write)
                            && (reg_wdata == port_write_data)));

endmodule
