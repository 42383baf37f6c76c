package dse_pkg;

  // sizing
  localparam int NUM_TERMS = 6;
  localparam int TABLE_ENTRIES = 1 << NUM_TERMS;
  localparam int TABLE_WORDS = TABLE_ENTRIES / 32;
  localparam int NUM_LANES = 4;

  // scan chains per level, clk and ctrl_clk kept apart
  localparam int LANE_CHAINS = 12;
  localparam int FILTER_CHAINS = 6;
  localparam int TOP_CHAINS = 10;
  localparam int CTRL_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_LANES * LANE_CHAINS + FILTER_CHAINS + TOP_CHAINS + CTRL_CHAINS;

  // page format
  localparam logic [31:0] PAGE_MAGIC = 32'h4C5A3450;
  localparam int PAGE_BYTES = 8192;
  localparam int MAX_BLOCKS = 16;

  // page descriptor: {malformed, blocks dropped, sequence}
  localparam int SEQ_W = 15;
  localparam int DROP_W = 5;
  localparam int DESC_W = SEQ_W + DROP_W + 1;
  localparam int DESC_SEQ_LSB = 0;
  localparam int DESC_DROP_LSB = SEQ_W;
  localparam int DESC_BAD_BIT = SEQ_W + DROP_W;

  // page status word: {sequence, rows passed, blocks dropped, malformed, lane}
  localparam int STS_LANE_LSB = 0;
  localparam int STS_BAD_BIT = 2;
  localparam int STS_DROP_LSB = 3;
  localparam int STS_ROWS_LSB = 8;
  localparam int STS_SEQ_LSB = 17;

  // term operators
  localparam logic [2:0] OP_EQ = 3'd0;
  localparam logic [2:0] OP_NE = 3'd1;
  localparam logic [2:0] OP_LT = 3'd2;
  localparam logic [2:0] OP_LE = 3'd3;
  localparam logic [2:0] OP_GT = 3'd4;
  localparam logic [2:0] OP_GE = 3'd5;

  // register map, byte addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ROW_LEN = 12'h008;
  localparam logic [11:0] REG_KEY_SEL = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_PAGES_IN = 12'h018;
  localparam logic [11:0] REG_PAGES_OUT = 12'h01C;
  localparam logic [11:0] REG_BLOCKS_DROPPED = 12'h020;
  localparam logic [11:0] REG_MALFORMED_PAGES = 12'h024;
  localparam logic [11:0] REG_ROWS_PASSED = 12'h028;
  localparam logic [11:0] REG_ID = 12'h02C;
  localparam logic [11:0] REG_TERM_BASE = 12'h100;
  localparam logic [11:0] REG_TABLE_BASE = 12'h200;

  localparam logic [31:0] ENGINE_ID = {16'h0D5E, 8'(NUM_LANES), 8'(NUM_TERMS)};

endpackage
