// Ditchling-BFP constants
package bfp_pkg;

  // sizing parameter, fixed after the first synthesis
  localparam int FILTER_SLOTS = 7;

  // lanes and banks
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WORD_BITS = 64;
  localparam int KEY_BITS = 64;
  localparam int HASH_BITS = 32;

  // row tags and the reorder buffer
  localparam int TAG_BITS = 8;
  localparam int ROB_ENTRIES = 256;
  localparam int SAMPLE_INTERVAL = 64;
  localparam int DUE_DISTANCE = 512;

  // lane sizes and credits
  localparam int ROW_CONTEXTS = 16;
  localparam int ROW_QUEUE_DEPTH = 8;
  localparam int CFG_QUEUE_DEPTH = 4;
  localparam int RANK_BITS = 4;
  localparam int SLOT_BITS = 4;

  // statistics
  localparam int COUNT_BITS = 16;
  localparam logic [COUNT_BITS-1:0] WINDOW_DEFAULT = 16'd64;
  localparam logic [COUNT_BITS-1:0] WINDOW_MIN = 16'd8;
  // three quarters of the default window, so the disable rule acts from reset
  localparam logic [COUNT_BITS-1:0] THRESHOLD_DEFAULT = 16'd48;

  // reset stretch in core cycles after lock and rst_n
  localparam int CORE_RESET_CYCLES = 16;

  // scan chains: four a lane, then the top's core, fabric and reference chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 2;

  // row beat fields
  localparam int BEAT_BITS = 288;
  localparam int BEAT_ROW0_PRESENT = 256;
  localparam int BEAT_ROW1_PRESENT = 257;
  localparam int BEAT_CONFIG = 258;
  localparam int BEAT_OPCODE_LSB = 259;
  localparam int OPCODE_BITS = 5;

  // configuration opcodes
  localparam logic [OPCODE_BITS-1:0] OP_NOP = 5'd0;
  localparam logic [OPCODE_BITS-1:0] OP_WRITE_WORD = 5'd1;
  localparam logic [OPCODE_BITS-1:0] OP_SET_SEED = 5'd2;
  localparam logic [OPCODE_BITS-1:0] OP_SET_FILTER = 5'd3;
  localparam logic [OPCODE_BITS-1:0] OP_PUSH = 5'd4;
  localparam logic [OPCODE_BITS-1:0] OP_CLEAR = 5'd5;
  localparam logic [OPCODE_BITS-1:0] OP_SET_WINDOW = 5'd6;
  localparam logic [OPCODE_BITS-1:0] OP_SET_THRESHOLD = 5'd7;

  // configuration payload fields
  localparam int CFG_DATA_LSB = 0;
  localparam int CFG_WORD_LSB = 64;
  localparam int CFG_BANK_LSB = 72;
  localparam int CFG_SLOT_LSB = 80;

  // lane configuration port
  localparam int LANE_OPCODE_BITS = 3;
  localparam int LANE_ADDRESS_BITS = 11;

  // SET_FILTER data fields
  localparam int FILTER_BASE_LSB = 0;
  localparam int FILTER_SIZE_LSB = 8;
  localparam int FILTER_COLUMN_BIT = 12;

  // hash fields
  localparam int HASH_BANK_LSB = 0;
  localparam int HASH_WORD_LSB = 3;
  localparam int HASH_BIT0_LSB = 11;
  localparam int HASH_BIT1_LSB = 17;
  localparam int HASH_BIT2_LSB = 23;

endpackage
