// Shared sizes and packet layouts of the depth sorter.
package oit_pkg;

`ifndef OIT_SLOTS
`define OIT_SLOTS 5
`endif

  // SIZING
  localparam int SLOTS        = `OIT_SLOTS;   // fragments kept per pixel, 3 to 5
  localparam int NUM_SLICES   = 8;
  localparam int NUM_BANKS    = 4;           // one per pixel of a quad
  localparam int QUADS        = 64;          // quads in a 16x16 tile, one SRAM word each
  localparam int ADDR_W       = 6;
  localparam int DEPTH_W      = 24;
  localparam int MASK_W       = 8;
  localparam int PTR_W        = 16;
  localparam int COUNT_W      = 3;
  localparam int TILE_W       = 12;
  localparam int SLICE_W      = 3;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 4;
  localparam int SCAN_W       = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;

  // PORT PACKETS
  localparam int QUAD_W       = 176;
  localparam int CULL_W       = 32;
  localparam int RESOLVE_W    = 128;

  localparam int Q_TYPE       = 175;
  localparam int Q_TILE_Y_LSB = 162;
  localparam int Q_TILE_X_LSB = 150;
  localparam int Q_QY_LSB     = 147;
  localparam int Q_QX_LSB     = 144;
  localparam int Q_PTR_LSB    = 128;
  localparam int Q_MASK_LSB   = 96;
  localparam int Q_DEPTH_LSB  = 0;
  localparam int Q_OPCODE_LSB = 146;         // configuration packets only
  localparam int Q_CULL_EN    = 0;           // operand of CONTROL

  localparam logic [3:0] OP_TILE_END = 4'd1;
  localparam logic [3:0] OP_CONTROL  = 4'd2;

  // SPINE PACKET, top to slice
  localparam int SP_W         = 152;
  localparam int SP_KIND      = 151;         // 0 insert, 1 tile end
  localparam int SP_CULL_EN   = 150;
  localparam int SP_ADDR_LSB  = 144;         // {quad y, quad x}
  localparam int SP_PTR_LSB   = 128;
  localparam int SP_MASK_LSB  = 96;
  localparam int SP_DEPTH_LSB = 0;

  // PIXEL RECORD, one per SRAM word and bank
  localparam int SLOT_W       = DEPTH_W + MASK_W + PTR_W;          // {ptr, mask, depth}
  localparam int RECORD_W     = SLOTS * SLOT_W + COUNT_W;          // {count, slot[SLOTS-1] .. slot[0]}

  // PIXEL BEAT, slice to top, and resolve port layout
  localparam int BEAT_SLOT_W  = PTR_W + MASK_W;                    // {ptr, mask}
  localparam int BEAT_W       = SLOTS * BEAT_SLOT_W + COUNT_W + 1; // {last, count, slot[SLOTS-1] .. slot[0]}
  localparam int R_HEADER     = 127;
  localparam int R_LAST       = 126;
  localparam int R_COUNT_LSB  = 120;
  localparam int R_SEQ_LSB    = 24;          // header beat: tile sequence number
  localparam int SEQ_W        = 8;
  localparam int R_TILE_Y_LSB = 12;
  localparam int R_TILE_X_LSB = 0;
  localparam int PIXEL_BEATS  = 256;

endpackage
