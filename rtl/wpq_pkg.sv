// ============================================================================
// wpq_pkg.sv : sizes and encodings shared by every level
// ============================================================================

package wpq_pkg;

  // ==========================================================================
  // Queue sizes
  // ==========================================================================

  // Sizing parameter: match entries per channel, accepted range 32 to 160
  localparam int MATCH_ENTRIES     = 79;
  localparam int ENTRY_BITS        = 8;

  localparam int SLOTS             = 512;
  localparam int SLOT_BITS         = 9;
  localparam int READ_TRACKERS     = 16;
  localparam int TRACKER_BITS      = 4;
  localparam int REMAP_ENTRIES     = 16;
  localparam int REMAP_BITS        = 4;
  localparam int RSP_CREDITS       = 8;
  localparam int RSP_BITS          = 3;
  localparam int CHANNELS          = 4;

  // ==========================================================================
  // Field widths
  // ==========================================================================

  localparam int LINE_BITS         = 34;
  localparam int CHANNEL_LINE_BITS = 32;
  localparam int ID_BITS           = 8;
  localparam int SEQ_BITS          = 16;
  localparam int TAG_BITS          = 8;
  localparam int HOST_DATA_BITS    = 256;
  localparam int WORD_BITS         = 128;
  localparam int LINE_DATA_BITS    = 512;
  localparam int BEAT_BITS         = 72;

  // ==========================================================================
  // PHY response kinds
  // ==========================================================================

  localparam logic [1:0] RSP_WRITE_DONE  = 2'd0;
  localparam logic [1:0] RSP_WRITE_FAIL  = 2'd1;
  localparam logic [1:0] RSP_READ_DATA   = 2'd2;
  localparam logic [1:0] RSP_READ_FAIL   = 2'd3;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE          = 32'h5750_0100;

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_PARAMS          = 12'h004;
  localparam logic [11:0] REG_SCRATCH         = 12'h008;
  localparam logic [11:0] REG_WRITES_ACCEPTED = 12'h010;
  localparam logic [11:0] REG_READS_ACCEPTED  = 12'h014;
  localparam logic [11:0] REG_READ_HITS       = 12'h018;

  // Channel N registers sit at CHANNEL_BASE + N * CHANNEL_STRIDE
  localparam logic [11:0] CHANNEL_BASE          = 12'h100;
  localparam logic [11:0] CHANNEL_STRIDE        = 12'h040;
  localparam logic [5:0]  REG_SPARE_NEXT        = 6'h00;
  localparam logic [5:0]  REG_SPARE_LIMIT       = 6'h04;
  localparam logic [5:0]  REG_CHANNEL_STATUS    = 6'h08;
  localparam logic [5:0]  REG_WRITES_DONE       = 6'h0C;
  localparam logic [5:0]  REG_WRITE_FAILS       = 6'h10;
  localparam logic [5:0]  REG_ECC_CORRECTED     = 6'h14;
  localparam logic [5:0]  REG_ECC_UNCORRECTABLE = 6'h18;
  localparam logic [5:0]  REG_REMAPS            = 6'h1C;

endpackage
