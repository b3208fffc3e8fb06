package ume_pkg;

  // sizing
  localparam int NUM_PORTS = 160;
  localparam int BANKS = 4;
  localparam int SLOTS = 64;
  localparam int CLOCKS = 16;

  // latencies seen at the block edge
  localparam int READ_LATENCY = 9;
  localparam int RECORD_TO_PICK = 4;

  // tile
  localparam int SIDE_REGISTERS = 4;
  localparam int WORD_BITS = 256;
  localparam int ADDRESS_BITS = 17;
  localparam int OPERAND_BITS = 280;
  localparam int CFG_WORD_BITS = 21;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int SCHED_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int ALL_CHAINS = BANKS * TILE_CHAINS + SCHED_CHAINS + TOP_CHAINS;

  // register map
  localparam logic [11:0] ENTRY_BASE = 12'h000;
  localparam logic [11:0] BASE_WORD_BASE = 12'h100;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h200;
  localparam logic [11:0] STATUS_ADDRESS = 12'h201;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h202;
  localparam logic [11:0] STEP_COUNT_ADDRESS = 12'h203;

  // write response codes
  localparam logic [31:0] RESPONSE_DONE = 32'd0;
  localparam logic [31:0] RESPONSE_BUSY = 32'd1;
  localparam logic [31:0] RESPONSE_BAD_BASE = 32'd2;
  localparam logic [31:0] RESPONSE_BANK_FULL = 32'd3;
  localparam logic [31:0] RESPONSE_UNMAPPED = 32'd4;

  // a core reset has been seen, set and read by assertions alone
  bit reset_seen = 1'b0;

endpackage
