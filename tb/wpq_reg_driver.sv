// ============================================================================
// wpq_reg_driver.sv : register port driver, four-phase handshake
// ============================================================================

`timescale 1ns / 1ps

module wpq_reg_driver (
  input  logic        cfg_sample,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import wpq_tb_pkg::*;
  import wpq_scoreboard_pkg::*;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  // Accesses are queued and served one at a time by one process, so that a
  // caller waits on its ticket only
  request_t    requests[$];
  int unsigned submitted;
  int unsigned completed;
  logic [31:0] results[int unsigned];

  longint      timeout_cycles;
  logic [31:0] ack_data;

  initial begin
    timeout_cycles = 4000;
    ack_data       = '0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    submitted      = 0;
    completed      = 0;
  end

  function automatic int unsigned submit(bit write, logic [11:0] address, logic [31:0] data);
    request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    requests.push_back(request);
    submitted++;
    return submitted - 1;
  endfunction

  initial begin
    request_t    request;
    logic [31:0] read_data;
    forever begin
      while (requests.size() == 0) begin
        @(posedge cfg_sample);
      end
      request = requests.pop_front();
      access(request.write, request.address, request.data, read_data);
      results[completed]         = read_data;
      completed++;
    end
  end

  // The core domain has been out of reset for the last span ns
  function automatic bit core_quiet_since(realtime span);
    if (wpq_tb_pkg::core_reset_active) begin
      return 0;
    end
    return wpq_tb_pkg::core_resets == 0 || $realtime - wpq_tb_pkg::core_reset_release_time > span;
  endfunction

  // One access. A cfg reset during it abandons the access.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    longint waited;
    int     ack_cycles;
    read_data = 'x;

    // A request that waits through a cfg reset is raised with the release,
    // so the port samples it at the first edge after the reset. The port
    // then takes it five cycles later (interface, Section 3.2).
    if (cfg_rst_n !== 1'b1) begin
      wait (cfg_rst_n === 1'b1);
      ack_cycles = 13;
    end else begin
      @(posedge cfg_sample);
      #(DRIVE_SKEW);
      ack_cycles = 8;
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;

    // ack rises within ack_cycles of the first edge that samples req, unless
    // a core reset holds the access
    waited = 0;
    do begin
      @(posedge cfg_sample);
      waited++;
      if (waited == ack_cycles + 2 && core_quiet_since(100.0 * 8)) begin
        scoreboard.fail("reg", $sformatf("no acknowledge within %0d cfg_clk cycles for %s of %h", ack_cycles, write ? "write" : "read", address));
      end
      if (!cfg_rst_n) begin
        #(DRIVE_SKEW);
        reg_req = 1'b0;
        return;
      end
      if (waited > timeout_cycles) begin
        scoreboard.fail("reg", $sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        #(DRIVE_SKEW);
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(DRIVE_SKEW);
    reg_req = 1'b0;

    // ack falls within 8 cycles of the first edge that samples req low
    waited = 0;
    do begin
      @(posedge cfg_sample);
      waited++;
      if (waited == 10 && core_quiet_since(100.0 * 8)) begin
        scoreboard.fail("reg", $sformatf("acknowledge of %h still high 8 cfg_clk cycles after req fell", address));
      end
      if (!cfg_rst_n) begin
        return;
      end
      if (waited > timeout_cycles) begin
        scoreboard.fail("reg", $sformatf("acknowledge of %h never fell", address));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic wait_ticket(input int unsigned ticket, output logic [31:0] data);
    while (completed <= ticket) begin
      @(posedge cfg_sample);
    end
    data = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    wait_ticket(submit(1, address, data), unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    wait_ticket(submit(0, address, '0), data);
  endtask

  // rdata is valid while ack is high
  logic        ack_before;
  logic [31:0] rdata_before;
  initial begin
    ack_before   = 1'b0;
    rdata_before = '0;
  end
  always @(posedge cfg_sample) begin
    if (cfg_rst_n && ack_before && reg_ack === 1'b1) begin
      assert (reg_rdata === rdata_before)
        else $error("reg: rdata changed from %h to %h while ack was high", rdata_before, reg_rdata);
    end
    ack_before   <= cfg_rst_n && reg_ack === 1'b1;
    rdata_before <= reg_rdata;
  end

endmodule
