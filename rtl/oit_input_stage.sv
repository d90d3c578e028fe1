// Two-entry input buffer with packet decode, table match and a registered ready.
module oit_input_stage
  import oit_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                quad_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUAD_W-1:0]                   quad_data,     // bit 174 is reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                quad_ready,
  input  logic                                accept_allowed,
  input  logic                                reset_pin_n,   // rst_n as it comes in
  input  logic                                clamp_enable,
  input  logic                                pop,
  input  logic [NUM_SLICES-1:0]               open_select,
  input  logic [NUM_SLICES-1:0][2*TILE_W-1:0] table_tiles,
  output logic                                head_valid,
  output logic                                head_bypass,
  output logic                                head_is_quad,
  output logic                                head_is_tile_end,
  output logic                                head_is_control,
  output logic [2*TILE_W-1:0]                 head_tile,
  output logic [SP_CULL_EN-1:0]               head_body,
  output logic [NUM_SLICES-1:0]               head_match,
  output logic                                buffer_busy
);

  typedef struct packed {
    logic                  bypass;     // accepted while clamped
    logic                  is_quad;
    logic                  is_tile_end;
    logic                  is_control;
  } kind_t;

  typedef struct packed {
    kind_t                 kind;
    logic [2*TILE_W-1:0]   tile;       // {tile y, tile x}
    logic [SP_CULL_EN-1:0] body;       // spine packet below the cull enable
  } entry_t;

  logic                             quad_ready_q;
  logic [1:0]                       slot_valid_q;
  entry_t [1:0]                     slot_q;
  logic [1:0][NUM_SLICES-1:0]       match_x_q;
  logic [1:0][NUM_SLICES-1:0]       match_y_q;
  logic                             read_q;
  logic                             write_q;
  logic                             head_valid_q;
  kind_t                            head_kind_q;
  logic [NUM_SLICES-1:0]            head_match_x_q;
  logic [NUM_SLICES-1:0]            head_match_y_q;

  entry_t                           incoming;
  logic [3:0]                       opcode;
  logic                             push;
  logic [1:0]                       push_slot;
  logic [1:0]                       load_slot;
  logic [1:0]                       pop_slot;
  logic [1:0]                       slot_valid_next;
  logic                             read_next;
  kind_t [1:0]                      kind_next;
  logic [1:0][NUM_SLICES-1:0]       match_x_next;
  logic [1:0][NUM_SLICES-1:0]       match_y_next;
  logic [2*TILE_W-1:0]              head_tile_slot;
  logic [2*TILE_W-1:0]              second_tile;
  logic                             second_same_x;
  logic                             second_same_y;
  logic [NUM_SLICES-1:0]            incoming_table_x;
  logic [NUM_SLICES-1:0]            incoming_table_y;
  logic                             incoming_head_x;
  logic                             incoming_head_y;
  logic [NUM_SLICES-1:0]            incoming_match_x;
  logic [NUM_SLICES-1:0]            incoming_match_y;

  // DECODE
  assign opcode = quad_data[Q_OPCODE_LSB +: 4];

  assign incoming.kind.bypass      = clamp_enable;
  assign incoming.kind.is_quad     = ~quad_data[Q_TYPE];
  assign incoming.kind.is_tile_end = quad_data[Q_TYPE] & (opcode == OP_TILE_END);
  assign incoming.kind.is_control  = quad_data[Q_TYPE] & (opcode == OP_CONTROL);
  assign incoming.tile             = {quad_data[Q_TILE_Y_LSB +: TILE_W], quad_data[Q_TILE_X_LSB +: TILE_W]};
  assign incoming.body             = quad_data[SP_CULL_EN-1:0];

  // SLOTS
  // The slots never move, so that only the pointers and valid bits wait for the dispatch decision.
  // While ready is high the write slot is free, and it is loaded whether or not a packet comes.
  assign push      = quad_valid & quad_ready;
  assign push_slot = {push & write_q, push & ~write_q};
  assign load_slot = {quad_ready_q & write_q, quad_ready_q & ~write_q};
  assign pop_slot  = {pop & read_q, pop & ~read_q};
  assign read_next = read_q ^ pop;

  assign slot_valid_next = (slot_valid_q & ~pop_slot) | push_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= '0;
      read_q       <= 1'b0;
      write_q      <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_next;
      read_q       <= read_next;
      write_q      <= write_q ^ push;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load_slot[slot]) begin
        slot_q[slot] <= incoming;
      end
    end
  end

  assign head_tile_slot = slot_q[read_q].tile;
  assign second_tile    = slot_q[~read_q].tile;

  // TABLE MATCH
  // Each slot keeps its match against the table tiles, x and y apart, so the dispatcher needs
  // no compare. An entry that opens this cycle takes the head tile, which is compared instead.
  for (genvar entry = 0; entry < NUM_SLICES; entry++) begin : g_compare
    assign incoming_table_x[entry] = incoming.tile[0 +: TILE_W] == table_tiles[entry][0 +: TILE_W];
    assign incoming_table_y[entry] = incoming.tile[TILE_W +: TILE_W] == table_tiles[entry][TILE_W +: TILE_W];
  end

  assign incoming_head_x  = incoming.tile[0 +: TILE_W] == head_tile_slot[0 +: TILE_W];
  assign incoming_head_y  = incoming.tile[TILE_W +: TILE_W] == head_tile_slot[TILE_W +: TILE_W];
  assign incoming_match_x = (incoming_table_x & ~open_select) | ({NUM_SLICES{incoming_head_x}} & open_select);
  assign incoming_match_y = (incoming_table_y & ~open_select) | ({NUM_SLICES{incoming_head_y}} & open_select);
  assign second_same_x    = second_tile[0 +: TILE_W] == head_tile_slot[0 +: TILE_W];
  assign second_same_y    = second_tile[TILE_W +: TILE_W] == head_tile_slot[TILE_W +: TILE_W];

  for (genvar slot = 0; slot < 2; slot++) begin : g_next
    assign kind_next[slot]    = load_slot[slot] ? incoming.kind : slot_q[slot].kind;
    assign match_x_next[slot] = load_slot[slot] ? incoming_match_x
                                                : (match_x_q[slot] & ~open_select) | ({NUM_SLICES{second_same_x}} & open_select);
    assign match_y_next[slot] = load_slot[slot] ? incoming_match_y
                                                : (match_y_q[slot] & ~open_select) | ({NUM_SLICES{second_same_y}} & open_select);
  end

  always_ff @(posedge clk) begin
    match_x_q <= match_x_next;
    match_y_q <= match_y_next;
  end

  // HEAD COPY
  // The dispatcher reads the head's kind and match from a copy, not through the slot select,
  // because the slot select drives the whole packet and is too slow for the dispatch decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= slot_valid_next[read_next];
    end
  end

  always_ff @(posedge clk) begin
    head_kind_q    <= kind_next[read_next];
    head_match_x_q <= match_x_next[read_next];
    head_match_y_q <= match_y_next[read_next];
  end

  // READY
  // Ready means that one slot is free after this edge, whatever the dispatcher does next.
  always_ff @(posedge clk) begin
    quad_ready_q <= accept_allowed & ~(&slot_valid_next);
  end

  // The registered ready is still high at the first edge that samples rst_n low, when the
  // buffer is about to be cleared, so the pin itself holds ready low in every cycle of a reset.
  assign quad_ready       = quad_ready_q & reset_pin_n;
  assign head_valid       = head_valid_q;
  assign head_bypass      = head_kind_q.bypass;
  assign head_is_quad     = head_kind_q.is_quad;
  assign head_is_tile_end = head_kind_q.is_tile_end;
  assign head_is_control  = head_kind_q.is_control;
  assign head_tile        = head_tile_slot;
  assign head_body        = slot_q[read_q].body;
  assign head_match       = head_match_x_q & head_match_y_q;
  assign buffer_busy      = |slot_valid_q;

endmodule
