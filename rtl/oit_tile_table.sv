// Open-tile table with its age order and resolve order.
module oit_tile_table
  import oit_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic [NUM_SLICES-1:0]               open_select,
  input  logic [2*TILE_W-1:0]                 open_tile,
  input  logic [NUM_SLICES-1:0]               end_select,
  input  logic                                end_all,        // ends every tile and marks it lost
  input  logic [NUM_SLICES-1:0]               free_select,
  input  logic [NUM_SLICES-1:0]               read_select,
  output logic [2*TILE_W-1:0]                 read_tile,
  output logic [NUM_SLICES-1:0][2*TILE_W-1:0] tiles,
  output logic [NUM_SLICES-1:0]               open_entries,
  output logic [NUM_SLICES-1:0]               ended_entries,
  output logic [NUM_SLICES-1:0]               lost_entries,
  output logic [NUM_SLICES-1:0]               first_free,
  output logic [NUM_SLICES-1:0]               oldest_open,
  output logic [NUM_SLICES-1:0]               resolve_head
);

  logic [NUM_SLICES-1:0]                 open_q;
  logic [NUM_SLICES-1:0]                 ended_q;
  logic [NUM_SLICES-1:0]                 lost_q;
  logic [NUM_SLICES-1:0][2*TILE_W-1:0]   tile_q;
  logic [2*TILE_W-1:0]                   read_tile_next;
  logic [2*TILE_W-1:0]                   read_tile_q;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] ahead;   // ahead[i][j]: entry j comes before entry i
  logic [NUM_SLICES-1:0]                 free_entries;
  logic [NUM_SLICES-1:0]                 move_back;
  logic [NUM_SLICES-1:0]                 end_every;

  // STATE
  assign end_every = {NUM_SLICES{end_all}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q  <= '0;
      ended_q <= '0;
      lost_q  <= '0;
    end else begin
      open_q  <= (open_q & ~end_select & ~end_every) | open_select;
      ended_q <= (ended_q & ~free_select) | end_select | (open_q & end_every);
      lost_q  <= (lost_q | (end_every & (open_q | ended_q))) & ~free_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_SLICES; index++) begin
      if (open_select[index]) begin
        tile_q[index] <= open_tile;
      end
    end
  end

  // ORDER
  // One order serves both purposes. Open entries keep the order in which they opened and ended
  // entries the order in which they ended, and nothing compares an open entry with an ended one.
  // An entry that opens or ends moves behind every other. A bulk end moves the open entries,
  // in their age order, behind the entries already ended.
  assign move_back = open_select | end_select;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_row
    assign ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < NUM_SLICES; j++) begin : g_pair
      logic first_q;   // entry i comes before entry j

      always_ff @(posedge clk) begin
        if (move_back[j]) begin
          first_q <= 1'b1;
        end else if (move_back[i]) begin
          first_q <= 1'b0;
        end else if (end_all & open_q[j] & ~open_q[i]) begin
          first_q <= 1'b1;
        end else if (end_all & open_q[i] & ~open_q[j]) begin
          first_q <= 1'b0;
        end
      end

      assign ahead[j][i] = first_q;
      assign ahead[i][j] = ~first_q;
    end
  end

  // SELECTION
  assign free_entries = ~open_q & ~ended_q;
  assign first_free   = free_entries & (~free_entries + NUM_SLICES'(1));

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_entry
    assign oldest_open[i]  = open_q[i] & ~|(open_q & ahead[i]);
    assign resolve_head[i] = ended_q[i] & ~|(ended_q & ahead[i]);
  end

  // The read is registered, since the resolve arbiter sits at the other end of the die. It
  // takes the tile for its header four edges after it selects the entry, and the entry holds
  // its tile until the arbiter frees it.
  always_comb begin
    read_tile_next = '0;
    for (int index = 0; index < NUM_SLICES; index++) begin
      read_tile_next = read_tile_next | (tile_q[index] & {2*TILE_W{read_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    read_tile_q <= read_tile_next;
  end

  assign read_tile = read_tile_q;

  assign tiles         = tile_q;
  assign open_entries  = open_q;
  assign ended_entries = ended_q;
  assign lost_entries  = lost_q;

endmodule
