// ============================================================================
// ssw_pkg.sv : Paisley-SSW sizes and shared constants
// ============================================================================

package ssw_pkg;

  // Ports and slices
  localparam int PORTS           = 16;
  localparam int SLICES          = 4;
  localparam int SLICE_PORTS     = PORTS / SLICES;
  localparam int DATA_BITS       = 32;

  // Route table, set from the first synthesis (8 to 32)
  localparam int ROUTE_ENTRIES   = 32;

  // FIFO word: data, last, stream ID, header flag, check bits
  localparam int SID_BITS        = 5;
  localparam int CHECK_BITS      = 7;
  localparam int PAYLOAD_BITS    = DATA_BITS + 1 + SID_BITS + 1;
  localparam int WORD_BITS       = PAYLOAD_BITS + CHECK_BITS;
  localparam int FIFO_DEPTH      = 32;
  localparam int FIFO_ADDR_BITS  = 5;

  localparam int WORD_LAST       = 32;
  localparam int WORD_SID_LSB    = 33;
  localparam int WORD_HEADER     = 38;
  localparam int WORD_CHECK_LSB  = 39;

  // Claims of the arbitration: a free output kept for its claimer opens
  // after two ticks of period 2^(KEEP_BASE + level), level < KEEP_LEVELS
  localparam int KEEP_BASE       = 4;
  localparam int KEEP_LEVELS     = 32;

  // Credit-managed buffers
  localparam int CORE_IN_DEPTH   = 8;
  localparam int EGRESS_DEPTH    = 6;

  // Scan chains per level
  localparam int SLICE_CHAINS    = 4;
  localparam int CORE_CHAINS     = 8;
  localparam int TOP_CHAINS      = 4;
  localparam int SCAN_CHAINS     = SLICES * SLICE_CHAINS + CORE_CHAINS + TOP_CHAINS;

  // Ring frame
  localparam int RING_NODE_DELAY = 6;
  localparam logic [7:0] RING_CMD_READ   = 8'h01;
  localparam logic [7:0] RING_CMD_WRITE  = 8'h02;
  localparam int RING_STATUS_DONE        = 0;
  localparam int RING_STATUS_TIMEOUT     = 1;
  localparam int RING_STATUS_DECODE      = 2;
  localparam int RING_STATUS_COMMAND     = 3;

  localparam logic [31:0] SWITCH_ID      = 32'h5353_5701;

endpackage
