// Context word fields, operation codes and sizes shared by the top and the partitions.
package sarangi_pkg;

  // OPERATIONS
  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_MUL       = 3'd1;
  localparam logic [2:0] OP_ABS2      = 3'd2;
  localparam logic [2:0] OP_MOVE      = 3'd3;
  localparam logic [2:0] OP_RECIP     = 3'd4;
  localparam logic [2:0] OP_RSQRT     = 3'd5;
  localparam logic [2:0] OP_LINK_EAST = 3'd6;
  localparam logic [2:0] OP_LINK_WEST = 3'd7;

  // CONTEXT WORD FIELDS
  localparam int CTX_OP_LSB        = 0;    // 3 bits
  localparam int CTX_CONJ_A        = 3;
  localparam int CTX_CONJ_B        = 4;
  localparam int CTX_ROT_A_LSB     = 5;    // 2 bits
  localparam int CTX_SHIFT_LSB     = 7;    // 5 bits
  localparam int CTX_SRC_A         = 12;
  localparam int CTX_SRC_B         = 13;
  localparam int CTX_DST           = 14;
  localparam int CTX_REG_STEP      = 15;
  localparam int CTX_REG_S_LSB     = 16;   // 4 bits
  localparam int CTX_REG_D_LSB     = 20;   // 4 bits
  localparam int CTX_COUNT_LSB     = 24;   // 10 bits
  localparam int CTX_GROUP_LSB     = 34;   // 5 bits
  localparam int CTX_A_BASE_LSB    = 39;   // 10 bits
  localparam int CTX_A_STRIDE_LSB  = 49;   // 4 bits
  localparam int CTX_B_BASE_LSB    = 53;   // 10 bits
  localparam int CTX_B_STRIDE_LSB  = 63;   // 4 bits
  localparam int CTX_R_BASE_LSB    = 67;   // 10 bits
  localparam int CTX_LANE_OFF_LSB  = 77;   // 5 bits
  localparam int CTX_PART_MASK_LSB = 82;   // 4 bits
  localparam int CTX_IN_PART_LSB   = 86;   // 2 bits
  localparam int CTX_IN_BEATS_LSB  = 88;   // 6 bits
  localparam int CTX_IN_BASE_LSB   = 94;   // 8 bits
  localparam int CTX_OUT_ORDER_LSB = 102;  // 8 bits
  localparam int CTX_OUT_PARTS_LSB = 110;  // 2 bits
  localparam int CTX_OUT_BEATS_LSB = 112;  // 6 bits
  localparam int CTX_OUT_BASE_LSB  = 118;  // 8 bits
  localparam int CTX_RND_EVEN      = 127;

  // SIZES
  localparam int PARTS            = 4;
  localparam int LANES            = 2;    // release value; lane_part takes 1 to 3
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_CORE_CHAINS  = 6;
  localparam int TOP_FAB_CHAINS   = 1;
  localparam int SCAN_CHAINS      = PARTS * PART_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;
  localparam int SU_UNITS         = 2;
  localparam int SU_QUEUE_DEPTH   = 4;
  localparam int INGRESS_CREDITS  = 8;
  localparam int EGRESS_CREDITS   = 4;
  localparam int SU_RSP_DATA_BITS = 22;

endpackage
