// Queue with a registered output entry in front of a circular store.
module oit_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORE   = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [STORE-1:0][WIDTH-1:0] store_q;
  logic [INDEX_W-1:0]          write_index_q;
  logic [INDEX_W-1:0]          read_index_q;
  logic [COUNT_W-1:0]          count_q;
  logic                        out_valid_q;
  logic [WIDTH-1:0]            out_q;

  logic                        out_free;
  logic                        store_empty;
  logic                        bypass;
  logic                        store_write;
  logic                        store_read;
  logic [WIDTH-1:0]            store_head;

  // CONTROL
  // Only the output entry waits for out_ready. The store is written on every push, and the
  // write index stays put when the packet goes straight to the output entry.
  assign out_free    = ~out_valid_q | out_ready;
  assign store_empty = count_q == '0;
  assign bypass      = push & out_free & store_empty;
  assign store_write = push & ~bypass;
  assign store_read  = out_free & ~store_empty;
  assign store_head  = store_q[read_index_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
      out_valid_q   <= 1'b0;
    end else begin
      if (store_write) begin
        write_index_q <= (write_index_q == INDEX_W'(STORE - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (store_read) begin
        read_index_q <= (read_index_q == INDEX_W'(STORE - 1)) ? '0 : read_index_q + 1'b1;
      end
      count_q     <= count_q + COUNT_W'(store_write) - COUNT_W'(store_read);
      out_valid_q <= ~out_free | store_read | push;
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (push) begin
      store_q[write_index_q] <= push_data;
    end
  end

  // OUTPUT ENTRY
  // Reset as well, so that the port never shows an unknown value.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_q <= '0;
    end else if (store_read) begin
      out_q <= store_head;
    end else if (bypass) begin
      out_q <= push_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_q;

endmodule
