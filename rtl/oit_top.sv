// Top of the depth sorter: quad dispatch, eight slices, return paths and power control.
module oit_top
  import oit_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 quad_valid,
  input  logic [QUAD_W-1:0]    quad_data,
  output logic                 quad_ready,
  output logic                 cull_valid,
  output logic [CULL_W-1:0]    cull_mask,
  input  logic                 cull_ready,
  output logic                 resolve_valid,
  output logic [RESOLVE_W-1:0] resolve_data,
  input  logic                 resolve_ready,
  input  logic                 srt_clamp,
  input  logic                 srt_rst_n,
  output logic                 srt_idle,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]    scan_in,    // top chains are joined at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]    scan_out
);

  localparam int CULL_QUEUE_DEPTH    = 16;
  localparam int RESOLVE_QUEUE_DEPTH = 8;
  localparam int SLOTS_W             = SLOTS * BEAT_SLOT_W;

  logic                                   reset_n;
  logic [NUM_SLICES-1:0]                  slice_rst_n;
  logic                                   clamp_enable;
  logic [NUM_SLICES-1:0]                  slice_clamp_enable;
  logic                                   slices_in_reset;
  logic                                   accept_allowed;
  logic                                   busy;

  logic                                   head_valid;
  logic                                   head_bypass;
  logic                                   head_is_quad;
  logic                                   head_is_tile_end;
  logic                                   head_is_control;
  logic [2*TILE_W-1:0]                    head_tile;
  logic [SP_CULL_EN-1:0]                  head_body;
  logic                                   buffer_busy;
  logic                                   pop;

  logic [NUM_SLICES-1:0]                  head_match;
  logic [NUM_SLICES-1:0][2*TILE_W-1:0]    table_tiles;
  logic [NUM_SLICES-1:0]                  open_select;
  logic [NUM_SLICES-1:0]                  end_select;
  logic [NUM_SLICES-1:0]                  free_select;
  logic [NUM_SLICES-1:0]                  open_entries;
  logic [NUM_SLICES-1:0]                  ended_entries;
  logic [NUM_SLICES-1:0]                  lost_entries;
  logic [NUM_SLICES-1:0]                  first_free;
  logic [NUM_SLICES-1:0]                  oldest_open;
  logic [NUM_SLICES-1:0]                  resolve_head;
  logic [NUM_SLICES-1:0]                  turn;
  logic [2*TILE_W-1:0]                    turn_tile;

  logic [NUM_SLICES-1:0]                  dispatch_valid;
  logic [SP_W-1:0]                        dispatch_packet;
  logic                                   dispatch_quad;
  logic [NUM_SLICES-1:0]                  spine_valid;
  logic [SP_W-1:0]                        spine_packet;

  logic [NUM_SLICES-1:0]                  grant;
  logic [NUM_SLICES-1:0][CULL_W-1:0]      raw_cull_mask;
  logic [NUM_SLICES-1:0]                  raw_request;
  logic [NUM_SLICES-1:0]                  raw_valid;
  logic [NUM_SLICES-1:0][BEAT_W-1:0]      raw_beat;
  logic [NUM_SLICES-1:0][SLICE_CHAINS-1:0] raw_scan_out;
  logic [NUM_SLICES-1:0][CULL_W-1:0]      clamped_cull_mask;
  logic [NUM_SLICES-1:0]                  clamped_request;
  logic [NUM_SLICES-1:0]                  clamped_valid;
  logic [NUM_SLICES-1:0][BEAT_W-1:0]      clamped_beat;
  logic [NUM_SLICES-1:0][SLICE_CHAINS-1:0] clamped_scan_out;
  logic [NUM_SLICES-1:0][CULL_W-1:0]      cull_chain;
  logic [NUM_SLICES-1:0][BEAT_W:0]        beat_chain;

  logic                                   cull_push;
  logic [CULL_W-1:0]                      cull_push_mask;
  logic                                   cull_line_busy;
  logic                                   cull_credit;
  logic                                   resolve_credit;
  logic                                   resolve_push;
  logic [BEAT_W:0]                        resolve_push_data;
  logic [BEAT_W:0]                        resolve_entry;

  // POWER CONTROL AND RESETS
  oit_power_ctrl u_power_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .srt_rst_n          (srt_rst_n),
    .srt_clamp          (srt_clamp),
    .busy               (busy),
    .reset_n            (reset_n),
    .slice_rst_n        (slice_rst_n),
    .clamp_enable       (clamp_enable),
    .slice_clamp_enable (slice_clamp_enable),
    .slices_in_reset    (slices_in_reset),
    .accept_allowed     (accept_allowed),
    .srt_idle           (srt_idle)
  );

  assign busy = (|open_entries) | (|ended_entries) | buffer_busy | (|dispatch_valid) | dispatch_quad
              | (|spine_valid) | cull_line_busy;

  // INPUT
  oit_input_stage u_input_stage (
    .clk              (clk),
    .reset_n          (reset_n),
    .quad_valid       (quad_valid),
    .quad_data        (quad_data),
    .quad_ready       (quad_ready),
    .accept_allowed   (accept_allowed),
    .reset_pin_n      (rst_n),
    .clamp_enable     (clamp_enable),
    .pop              (pop),
    .open_select      (open_select),
    .table_tiles      (table_tiles),
    .head_valid       (head_valid),
    .head_bypass      (head_bypass),
    .head_is_quad     (head_is_quad),
    .head_is_tile_end (head_is_tile_end),
    .head_is_control  (head_is_control),
    .head_tile        (head_tile),
    .head_body        (head_body),
    .head_match       (head_match),
    .buffer_busy      (buffer_busy)
  );

  // OPEN-TILE TABLE
  oit_tile_table u_tile_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .open_select   (open_select),
    .open_tile     (head_tile),
    .end_select    (end_select),
    .end_all       (clamp_enable | slices_in_reset),
    .free_select   (free_select),
    .read_select   (turn),
    .read_tile     (turn_tile),
    .tiles         (table_tiles),
    .open_entries  (open_entries),
    .ended_entries (ended_entries),
    .lost_entries  (lost_entries),
    .first_free    (first_free),
    .oldest_open   (oldest_open),
    .resolve_head  (resolve_head)
  );

  // DISPATCH
  oit_dispatcher #(
    .CULL_CREDITS (CULL_QUEUE_DEPTH)
  ) u_dispatcher (
    .clk              (clk),
    .reset_n          (reset_n),
    .clamp_enable     (clamp_enable),
    .slices_in_reset  (slices_in_reset),
    .head_valid       (head_valid),
    .head_bypass      (head_bypass),
    .head_is_quad     (head_is_quad),
    .head_is_tile_end (head_is_tile_end),
    .head_is_control  (head_is_control),
    .head_body        (head_body),
    .pop              (pop),
    .head_match       (head_match),
    .first_free       (first_free),
    .oldest_open      (oldest_open),
    .open_entries     (open_entries),
    .open_select      (open_select),
    .end_select       (end_select),
    .cull_credit      (cull_credit),
    .dispatch_valid   (dispatch_valid),
    .dispatch_packet  (dispatch_packet),
    .dispatch_quad    (dispatch_quad)
  );

  // SPINE
  oit_spine_stage u_spine_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .kill       (slices_in_reset),
    .in_valid   (dispatch_valid),
    .in_packet  (dispatch_packet),
    .out_valid  (spine_valid),
    .out_packet (spine_packet)
  );

  // SLICES
  // Slices 0 to 3 form the north row and 4 to 7 the south row, each from west to east.
  oit_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[0]),
    .quad_valid      (spine_valid[0]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[0]),
    .resolve_grant   (grant[0]),
    .resolve_request (raw_request[0]),
    .resolve_valid   (raw_valid[0]),
    .resolve_data    (raw_beat[0])
  );

  oit_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[1]),
    .quad_valid      (spine_valid[1]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[1]),
    .resolve_grant   (grant[1]),
    .resolve_request (raw_request[1]),
    .resolve_valid   (raw_valid[1]),
    .resolve_data    (raw_beat[1])
  );

  oit_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[2]),
    .quad_valid      (spine_valid[2]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[2]),
    .resolve_grant   (grant[2]),
    .resolve_request (raw_request[2]),
    .resolve_valid   (raw_valid[2]),
    .resolve_data    (raw_beat[2])
  );

  oit_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[3]),
    .quad_valid      (spine_valid[3]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[3]),
    .resolve_grant   (grant[3]),
    .resolve_request (raw_request[3]),
    .resolve_valid   (raw_valid[3]),
    .resolve_data    (raw_beat[3])
  );

  oit_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[4]),
    .quad_valid      (spine_valid[4]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[4]),
    .resolve_grant   (grant[4]),
    .resolve_request (raw_request[4]),
    .resolve_valid   (raw_valid[4]),
    .resolve_data    (raw_beat[4])
  );

  oit_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[5]),
    .quad_valid      (spine_valid[5]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[5]),
    .resolve_grant   (grant[5]),
    .resolve_request (raw_request[5]),
    .resolve_valid   (raw_valid[5]),
    .resolve_data    (raw_beat[5])
  );

  oit_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[6]),
    .quad_valid      (spine_valid[6]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[6]),
    .resolve_grant   (grant[6]),
    .resolve_request (raw_request[6]),
    .resolve_valid   (raw_valid[6]),
    .resolve_data    (raw_beat[6])
  );

  oit_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (raw_scan_out[7]),
    .quad_valid      (spine_valid[7]),
    .quad_data       (spine_packet),
    .cull_mask       (raw_cull_mask[7]),
    .resolve_grant   (grant[7]),
    .resolve_request (raw_request[7]),
    .resolve_valid   (raw_valid[7]),
    .resolve_data    (raw_beat[7])
  );

  // CLAMPS
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_clamp
    oit_clamp u_clamp (
      .clamp_enable          (slice_clamp_enable[slice]),
      .slice_cull_mask       (raw_cull_mask[slice]),
      .slice_resolve_request (raw_request[slice]),
      .slice_resolve_valid   (raw_valid[slice]),
      .slice_resolve_data    (raw_beat[slice]),
      .slice_scan_out        (raw_scan_out[slice]),
      .cull_mask             (clamped_cull_mask[slice]),
      .resolve_request       (clamped_request[slice]),
      .resolve_valid         (clamped_valid[slice]),
      .resolve_data          (clamped_beat[slice]),
      .scan_out              (clamped_scan_out[slice])
    );
  end

  // The chains' last flops have no reset, so every scan_out is held at 0 outside shift, which
  // keeps the block's outputs known in functional mode. Scan insertion gates the top's own
  // chains the same way.
  assign scan_out = {{TOP_CHAINS{1'b0}}, clamped_scan_out & {(NUM_SLICES * SLICE_CHAINS){scan_en}}};

  // RETURN CHAINS
  // The cull masks run east along the spine through one OR stage beside every slice, taking
  // the north and south slice of each column in turn. The resolve beats run east along the
  // north and south margins, one chain a row. The chains end at the east end.
  // The first stage is named by a parameter, as in the beat chains: with a condition on the
  // index itself there, Icarus takes the index for a variable and refuses the port expression.
  for (genvar step = 0; step < NUM_SLICES; step++) begin : g_cull_chain
    localparam int SLICE = step / 2 + (step % 2) * (NUM_SLICES / 2);
    localparam bit FIRST = step == 0;

    oit_or_stage #(
      .WIDTH (CULL_W)
    ) u_stage (
      .chain_in  (FIRST ? CULL_W'(0) : cull_chain[FIRST ? step : step - 1]),
      .data      (clamped_cull_mask[SLICE]),
      .chain_out (cull_chain[step])
    );
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_beat_chain
    localparam bit FIRST = (slice % (NUM_SLICES / 2)) == 0;

    oit_or_stage #(
      .WIDTH (BEAT_W + 1)
    ) u_stage (
      .chain_in  (FIRST ? (BEAT_W + 1)'(0) : beat_chain[FIRST ? slice : slice - 1]),
      .data      ({clamped_valid[slice], clamped_beat[slice]}),
      .chain_out (beat_chain[slice])
    );
  end

  // CULL RETURN
  oit_cull_return u_cull_return (
    .clk             (clk),
    .reset_n         (reset_n),
    .issued          (dispatch_quad),
    .chain_mask      (cull_chain[NUM_SLICES - 1]),
    .taken           (cull_valid & cull_ready),
    .push            (cull_push),
    .push_mask       (cull_push_mask),
    .line_busy       (cull_line_busy),
    .credit          (cull_credit)
  );

  oit_fifo #(
    .WIDTH (CULL_W),
    .DEPTH (CULL_QUEUE_DEPTH)
  ) u_cull_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (cull_push),
    .push_data (cull_push_mask),
    .out_ready (cull_ready),
    .out_valid (cull_valid),
    .out_data  (cull_mask)
  );

  // RESOLVE
  oit_resolve_arbiter #(
    .QUEUE_DEPTH (RESOLVE_QUEUE_DEPTH)
  ) u_resolve_arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .resolve_head  (resolve_head),
    .lost_entries  (lost_entries),
    .turn_tile     (turn_tile),
    .turn          (turn),
    .free_select   (free_select),
    .slice_request (clamped_request),
    .north_valid   (beat_chain[NUM_SLICES/2 - 1][BEAT_W]),
    .south_valid   (beat_chain[NUM_SLICES - 1][BEAT_W]),
    .north_beat    (beat_chain[NUM_SLICES/2 - 1][BEAT_W-1:0]),
    .south_beat    (beat_chain[NUM_SLICES - 1][BEAT_W-1:0]),
    .grant         (grant),
    .push          (resolve_push),
    .push_data     (resolve_push_data),
    .queue_taken   (resolve_credit)
  );

  oit_resolve_return u_resolve_return (
    .clk     (clk),
    .reset_n (reset_n),
    .taken   (resolve_valid & resolve_ready),
    .credit  (resolve_credit)
  );

  oit_fifo #(
    .WIDTH (BEAT_W + 1),
    .DEPTH (RESOLVE_QUEUE_DEPTH)
  ) u_resolve_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (resolve_push),
    .push_data (resolve_push_data),
    .out_ready (resolve_ready),
    .out_valid (resolve_valid),
    .out_data  (resolve_entry)
  );

  // Port layout: header, last, three zero bits, count, then the slots from bit 0 up
  assign resolve_data[R_HEADER]                       = resolve_entry[BEAT_W];
  assign resolve_data[R_LAST]                         = resolve_entry[BEAT_W-1];
  assign resolve_data[R_LAST-1:R_COUNT_LSB+COUNT_W]   = '0;
  assign resolve_data[R_COUNT_LSB +: COUNT_W]         = resolve_entry[SLOTS_W +: COUNT_W];
  assign resolve_data[R_COUNT_LSB-1:0]                = R_COUNT_LSB'(resolve_entry[SLOTS_W-1:0]);

endmodule
