// Shared sizes, encodings and command formats of the permute unit.
package vperm_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int RESULT_BUFFERS = 4;        // plan 3, accepted 2 to 4; 4 comes nearest the lane size estimate
  localparam int QUEUE_DEPTH = 64;
  localparam int CONTEXTS = 4;
  localparam int TAG_DEPTH = 16;
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 12;      // chains 0 to 10 on clk, chain 11 on axi_clk
  localparam int UNIT_SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // MICRO-OP CODES
  localparam logic [2:0] OP_GATHER = 3'd0;
  localparam logic [2:0] OP_SLIDEUP = 3'd1;
  localparam logic [2:0] OP_SLIDEDOWN = 3'd2;
  localparam logic [2:0] OP_COMPRESS = 3'd3;
  localparam logic [2:0] OP_EXPAND = 3'd4;
  localparam logic [2:0] OP_ZIP = 3'd5;
  localparam logic [2:0] OP_UNZIP = 3'd6;
  localparam logic [2:0] OP_NOP = 3'd7;

  // MICRO-OP FIELDS
  localparam int F_OP = 0;         // [2:0]
  localparam int F_EW = 3;         // [4:3]
  localparam int F_VD = 5;         // [9:5]
  localparam int F_VS1 = 10;       // [14:10]
  localparam int F_VS2 = 15;       // [19:15]
  localparam int F_VARIANT = 20;   // [20]
  localparam int F_AMOUNT = 21;    // [28:21]
  localparam int F_TAG = 32;       // [39:32]

  // STAGING READ KINDS
  localparam logic [1:0] STG_SOURCE = 2'd0;
  localparam logic [1:0] STG_INDEX = 2'd1;
  localparam logic [1:0] STG_MASK = 2'd2;

  // MODE BITS
  localparam int MODE_OOB_KEEP = 0;
  localparam int MODE_TAIL_KEEP = 1;
  localparam int MODE_BITS = 2;

endpackage
