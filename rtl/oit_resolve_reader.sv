// Resolve reader that streams the pixel lists of a slice after its tile ends.
module oit_resolve_reader
  import oit_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               tile_end,
  input  logic [NUM_BANKS-1:0][RECORD_W-1:0] records,
  output logic                               reading,
  output logic                               reader_read,
  output logic [ADDR_W-1:0]                  reader_address,
  input  logic                               resolve_grant,
  output logic                               resolve_request,
  output logic                               resolve_valid,
  output logic [BEAT_W-1:0]                  resolve_data
);

  localparam int PIXEL_W = BEAT_W - 1;      // beat without its last flag
  localparam int SLOTS_W = SLOTS * SLOT_W;

  logic                              tile_ended;
  logic                              read_inflight;
  logic                              next_full;
  logic                              current_full;
  logic                              move;
  logic                              pixel_done;

  logic [NUM_BANKS-1:0][PIXEL_W-1:0] next_pixels;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0] current_pixels;

  logic                              grant;
  logic                              last_grant;
  logic [7:0]                        grants_taken;
  logic [1:0]                        beat_pixel;
  logic                              beat_last;

  // START AFTER THE LAST INSERT
  // The first read falls three edges after TILE_END is captured. A quad sent two cycles ahead of
  // TILE_END, the closest the top allows, has written one edge earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ended <= 1'b0;
    end else begin
      tile_ended <= tile_end;
    end
  end

  // READS
  // A word is read only when the next-word stage is free when its data lands, since grants may pause.
  assign move = next_full && (!current_full || pixel_done);
  assign reader_read = reading && !read_inflight && (!next_full || move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reader_address <= '0;
      read_inflight <= 1'b0;
      next_full <= 1'b0;
      current_full <= 1'b0;
    end else begin
      reading <= (reading && !(reader_read && (&reader_address))) || tile_ended;
      reader_address <= reader_address + ADDR_W'(reader_read);
      read_inflight <= reader_read;
      next_full <= read_inflight || (next_full && !move);
      current_full <= move || (current_full && !pixel_done);
    end
  end

  // BEAT FORMAT
  // Depths are dropped and slots at or above the count are cleared.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [COUNT_W-1:0] count;

    assign count = records[b][SLOTS_W +: COUNT_W];
    assign next_pixels[b][SLOTS * BEAT_SLOT_W +: COUNT_W] = count;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign next_pixels[b][i * BEAT_SLOT_W +: BEAT_SLOT_W] =
        (COUNT_W'(i) < count) ? records[b][i * SLOT_W + DEPTH_W +: BEAT_SLOT_W] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      current_pixels <= next_pixels;
    end
  end

  // GRANTS
  assign last_grant = &grants_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_request <= 1'b0;
      grant <= 1'b0;
      grants_taken <= '0;
    end else begin
      resolve_request <= (resolve_request || (move && !current_full)) && !(resolve_grant && last_grant);
      grant <= resolve_grant;
      grants_taken <= grants_taken + 8'(resolve_grant);
    end
  end

  always_ff @(posedge clk) begin
    beat_pixel <= grants_taken[1:0];
    beat_last <= last_grant;
  end

  assign pixel_done = grant && (&beat_pixel);

  // PIXEL BEATS
  // Idle beats are zero because the top joins the slices' beats on an OR chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_data <= '0;
    end else begin
      resolve_valid <= grant;
      resolve_data <= grant ? {beat_last, current_pixels[beat_pixel]} : '0;
    end
  end

endmodule
