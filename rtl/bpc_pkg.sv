// Boolean processor cluster constants

package bpc_pkg;

  // Sizing
  localparam int BANK_DEPTH = 160;
  localparam int ENTRY_BITS = $clog2(BANK_DEPTH);
  localparam int TILES = 8;
  localparam int SLOTS = 8;
  localparam int OPERANDS = 4;
  localparam int EXCHANGE_BITS = TILES * SLOTS;
  localparam int STEPS = 256;
  localparam int STEP_BITS = 8;

  // Slot fields, least significant first
  localparam int OP_BANK_LSB = 0;
  localparam int OP_ENTRY_LSB = 12;
  localparam int TRUTH_TABLE_LSB = OP_ENTRY_LSB + OPERANDS * ENTRY_BITS;
  localparam int RESULT_WE_BIT = TRUTH_TABLE_LSB + 16;
  localparam int RESULT_ENTRY_LSB = RESULT_WE_BIT + 1;
  localparam int IMPORT_WE_BIT = RESULT_ENTRY_LSB + ENTRY_BITS;
  localparam int IMPORT_SRC_LSB = IMPORT_WE_BIT + 1;
  localparam int IMPORT_ENTRY_LSB = IMPORT_SRC_LSB + 6;
  localparam int SLOT_BITS = IMPORT_ENTRY_LSB + ENTRY_BITS;
  localparam int TILE_INSTR_BITS = SLOTS * SLOT_BITS;

  // Instruction word and memories
  localparam int SLOT_PITCH = 96;
  localparam int WORD_BITS = SLOTS * SLOT_PITCH;
  localparam int SRAM_BITS = 256;
  localparam int SLICES = WORD_BITS / SRAM_BITS;

  // Ring packets
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_PROGRAM = 4'd3;
  localparam logic [3:0] OPCODE_RESPONSE = 4'd8;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CORE_RESET = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_FRAMING = 4'd3;
  localparam logic [3:0] STATUS_BAD_REQUEST = 4'd4;

  // Register indexes
  localparam logic [7:0] REG_NODE_INFO = 8'h00;
  localparam logic [7:0] REG_RING_STATUS = 8'h01;
  localparam logic [7:0] REG_RUN_CTRL = 8'h10;
  localparam logic [7:0] REG_LAST_STEP = 8'h11;
  localparam logic [7:0] REG_PASS_COUNT = 8'h12;
  localparam logic [7:0] REG_RUN_STATUS = 8'h13;
  localparam logic [7:0] REG_TILE_CTRL = 8'h14;

  localparam int DRAIN_CYCLES = 5;

endpackage
