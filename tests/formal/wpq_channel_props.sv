// ============================================================================
// wpq_channel_props.sv : drain data cleared while its valid is low
// ============================================================================

module wpq_channel_props
  import wpq_pkg::*;
(
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 drain_data_valid,
  input logic [WORD_BITS-1:0] drain_data
);

  (* keep *) logic [WORD_BITS-1:0] drain_data_held;

  assign drain_data_held = drain_data_valid ? drain_data : '0;

endmodule

bind wpq_channel wpq_channel_props u_props (.*);
