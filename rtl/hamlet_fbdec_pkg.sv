// Sizes and codes shared by the units of the tile decoder.
package hamlet_fbdec_pkg;

  // SIZING
  localparam int LANES = 3;  // set by the first synthesis, see the specification
  localparam int LANE_BITS = 3;

  // TILES AND FRAMEBUFFER
  localparam int TILE_COLUMNS = 32;
  localparam int TILE_ROWS = 19;
  localparam int TILE_SIZE = 32;
  localparam int FRAME_LINES = 608;

  // TILE BUFFER
  localparam int POOL_ROWS = 36;
  localparam int RING_ROWS = 28;
  localparam int RING_WORDS = RING_ROWS * 8;
  localparam int RING_BYTES = RING_WORDS * 8;
  localparam int HOLD_SLOTS = 4;

  // TABLE RAM LAYOUT
  localparam int CONTEXT0_BASE = 0;
  localparam int CONTEXT1_BASE = 128;
  localparam int CONTEXT2_BASE = 192;
  localparam int DICTIONARY_BASE = 224;
  localparam int MAX_CODE_BITS = 12;

  // PACKET TYPES
  localparam logic [7:0] PACKET_TABLE = 8'h01;
  localparam logic [7:0] PACKET_TILE = 8'h02;
  localparam int TABLE_PACKET_BYTES = 389;

  // CONTEXT 0 SYMBOLS
  localparam int SYMBOL_RUN_FIRST = 16;
  localparam int SYMBOL_DICTIONARY = 32;
  localparam int SYMBOL_DELTA_FIRST = 64;
  localparam int SYMBOL_LITERAL_FIRST = 96;

  // RING REGISTER ADDRESSES
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_TILES_DONE = 7'h03;
  localparam logic [6:0] REG_LATE_LINES = 7'h04;
  localparam logic [6:0] REG_FB_ROW = 7'h05;
  localparam logic [6:0] REG_HOLD_ROW = 7'h06;
  localparam logic [6:0] REG_GUARD = 7'h07;
  localparam logic [6:0] REG_H_ACTIVE = 7'h08;
  localparam logic [6:0] REG_H_TOTAL = 7'h09;
  localparam logic [6:0] REG_H_SYNC_START = 7'h0A;
  localparam logic [6:0] REG_H_SYNC_END = 7'h0B;
  localparam logic [6:0] REG_V_ACTIVE = 7'h0C;
  localparam logic [6:0] REG_V_TOTAL = 7'h0D;
  localparam logic [6:0] REG_V_SYNC_START = 7'h0E;
  localparam logic [6:0] REG_V_SYNC_END = 7'h0F;
  localparam logic [6:0] REG_HELD_TILES = 7'h10;
  localparam logic [31:0] ID_VALUE = 32'h4642_0000;

endpackage
