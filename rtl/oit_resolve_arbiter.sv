// Resolve turns, slice grants and the beat line into the resolve queue.
module oit_resolve_arbiter
  import oit_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [NUM_SLICES-1:0]             resolve_head,
  input  logic [NUM_SLICES-1:0]             lost_entries,
  input  logic [2*TILE_W-1:0]               turn_tile,
  output logic [NUM_SLICES-1:0]             turn,
  output logic [NUM_SLICES-1:0]             free_select,
  input  logic [NUM_SLICES-1:0]             slice_request,
  input  logic                              north_valid,   // ends of the rows' OR chains
  input  logic                              south_valid,
  input  logic [BEAT_W-1:0]                 north_beat,
  input  logic [BEAT_W-1:0]                 south_beat,
  output logic [NUM_SLICES-1:0]             grant,
  output logic                              push,
  output logic [BEAT_W:0]                   push_data,     // {header flag, beat}
  input  logic                              queue_taken
);

  // From the grant register to the collect registers
  localparam int LINE     = 4;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_W  = $clog2(PIXEL_BEATS);

  logic [NUM_SLICES-1:0] request_q;
  logic [NUM_SLICES-1:0] turn_q;
  logic [NUM_SLICES-1:0] grant_q;
  logic                  streaming_q;
  logic                  draining_q;
  logic [INDEX_W-1:0]    count_q;
  logic [CREDIT_W-1:0]   credits_q;
  logic [LINE-1:0]       token_q;
  logic [LINE-1:0]       token_header_q;
  logic [LINE-1:0]       token_last_q;
  logic                  north_valid_q;
  logic                  south_valid_q;
  logic [BEAT_W-1:0]     north_beat_q;
  logic [BEAT_W-1:0]     south_beat_q;

  logic                  credit_ok;
  logic                  turn_lost;
  logic                  turn_requested;
  logic                  start;
  logic                  pixel;
  logic                  last_pixel;
  logic                  token;
  logic                  done;
  logic                  arrived;
  logic [BEAT_W:0]       header_beat;
  logic [BEAT_W:0]       slice_beat_entry;
  logic [BEAT_W:0]       empty_beat;
  logic [BEAT_W:0]       push_entry;
  logic [SEQ_W-1:0]      sequence_bits;

  // TURNS
  // Every token takes a queue credit and writes the queue exactly LINE cycles later. It writes
  // the header, the beat that came back, or an empty pixel when none came, which completes lost tiles.
  assign credit_ok      = credits_q != '0;
  assign turn_lost      = |(turn_q & lost_entries);
  assign turn_requested = |(turn_q & request_q);

  assign start      = ~streaming_q & ~draining_q & (|resolve_head) & credit_ok;
  assign pixel      = streaming_q & credit_ok & (turn_lost | turn_requested);
  assign last_pixel = pixel & (count_q == INDEX_W'(PIXEL_BEATS - 1));
  assign token      = start | pixel;
  assign done       = draining_q & token_q[LINE-1] & token_last_q[LINE-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q   <= '0;
      turn_q      <= '0;
      grant_q     <= '0;
      streaming_q <= 1'b0;
      draining_q  <= 1'b0;
      count_q     <= '0;
    end else begin
      request_q <= slice_request;
      grant_q   <= turn_q & {NUM_SLICES{pixel & ~turn_lost}};
      if (start) begin
        turn_q      <= resolve_head;
        streaming_q <= 1'b1;
      end
      if (pixel) begin
        count_q <= count_q + 1'b1;
      end
      if (last_pixel) begin
        streaming_q <= 1'b0;
        draining_q  <= 1'b1;
      end
      if (done) begin
        draining_q <= 1'b0;
      end
    end
  end

  // QUEUE CREDITS AND BEAT LINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q      <= CREDIT_W'(QUEUE_DEPTH);
      token_q        <= '0;
      token_header_q <= '0;
      token_last_q   <= '0;
    end else begin
      credits_q      <= credits_q - CREDIT_W'(token) + CREDIT_W'(queue_taken);
      token_q        <= {token_q[LINE-2:0], token};
      token_header_q <= {token_header_q[LINE-2:0], start};
      token_last_q   <= {token_last_q[LINE-2:0], last_pixel};
    end
  end

  // RETURN COLLECT
  always_ff @(posedge clk) begin
    north_valid_q <= north_valid;
    south_valid_q <= south_valid;
    north_beat_q  <= north_beat;
    south_beat_q  <= south_beat;
  end

  // QUEUE WRITE
  // The header's tile sequence number is set by the sequence counter, which passes the bits
  // of every other entry.
  always_comb begin
    header_beat                         = '0;
    header_beat[BEAT_W]                 = 1'b1;
    header_beat[R_TILE_Y_LSB +: TILE_W] = turn_tile[TILE_W +: TILE_W];
    header_beat[R_TILE_X_LSB +: TILE_W] = turn_tile[0 +: TILE_W];
  end

  assign arrived          = north_valid_q | south_valid_q;
  assign slice_beat_entry = {1'b0, north_beat_q | south_beat_q};
  assign empty_beat       = {1'b0, token_last_q[LINE-1], {(BEAT_W - 1){1'b0}}};

  assign push       = token_q[LINE-1];
  assign push_entry = token_header_q[LINE-1] ? header_beat : (arrived ? slice_beat_entry : empty_beat);

  oit_tile_sequence #(
    .WIDTH (SEQ_W)
  ) u_tile_sequence (
    .clk        (clk),
    .reset_n    (reset_n),
    .header     (token_header_q[LINE-1]),
    .beat_bits  (push_entry[R_SEQ_LSB +: SEQ_W]),
    .entry_bits (sequence_bits)
  );

  assign push_data = {push_entry[BEAT_W:R_SEQ_LSB+SEQ_W], sequence_bits, push_entry[R_SEQ_LSB-1:0]};

  assign turn        = turn_q;
  assign free_select = turn_q & {NUM_SLICES{done}};
  assign grant       = grant_q;

endmodule
