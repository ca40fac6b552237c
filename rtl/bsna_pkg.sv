// ============================================================================
// bsna_pkg.sv
// Shared sizes, register addresses and ring constants
// ============================================================================

package bsna_pkg;

  // sizes
  localparam int LANES         = 16;
  localparam int SLICES        = 4;
  localparam int SLICE_LANES   = 4;
  localparam int DATA_WIDTH    = 64;
  localparam int BSN_WIDTH     = 64;
  localparam int BLOCK_WORDS   = 32;
  localparam int WORD_WIDTH    = 5;
  localparam int COUNT_WIDTH   = 32;
  localparam int LANE_BITS     = 4;
  localparam int MAP_WIDTH     = LANES * LANE_BITS;
  localparam int DEPTH_WIDTH   = 3;
  localparam int RING_WIDTH    = 16;

  // Tag width of the slice; the slice takes it as its parameter default and
  // the top sizes its lane registers from it, so the two can never differ.
  localparam int TAG_WIDTH     = 38;

  // scan chains by level
  localparam int SLICE_CHAINS  = 10;
  localparam int XBAR_CHAINS   = 8;
  localparam int TOP_CHAINS    = 13;
  localparam int SCAN_CHAINS   = SLICES * SLICE_CHAINS + XBAR_CHAINS + TOP_CHAINS;

  // counters
  localparam logic [1:0] CNT_LOST    = 2'd0;
  localparam logic [1:0] CNT_FILLER  = 2'd1;
  localparam logic [1:0] CNT_DROPPED = 2'd2;

  // ring node
  localparam logic [5:0] RING_NODE   = 6'h01;
  localparam logic [31:0] RING_ID    = 32'h4253_4E41;

  // register addresses
  localparam logic [7:0] REG_CONTROL  = 8'h00;
  localparam logic [7:0] REG_MAP_LO   = 8'h01;
  localparam logic [7:0] REG_MAP_HI   = 8'h02;
  localparam logic [7:0] REG_APPLY    = 8'h03;
  localparam logic [7:0] REG_CNT_CMD  = 8'h04;
  localparam logic [7:0] REG_CNT_DATA = 8'h05;
  localparam logic [7:0] REG_STATUS   = 8'h06;
  localparam logic [7:0] REG_ID       = 8'h07;

  // reset values
  localparam logic [2:0]  DEPTH_RESET = 3'd4;
  localparam logic [63:0] MAP_RESET   = 64'hFEDC_BA98_7654_3210;

endpackage
