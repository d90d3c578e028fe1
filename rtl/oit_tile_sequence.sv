// Tile sequence number of the resolve port: the header entries written to the resolve queue
// since the top's reset, modulo 2**WIDTH. The queue is first in, first out and is cleared by
// the same reset, so a header's number is also the count of header beats that the port
// transferred before it since rst_n. The slice reset, the clamp and slices_off leave it as it is.
module oit_tile_sequence #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             header,      // the entry written to the queue in this cycle is a header
  input  logic [WIDTH-1:0] beat_bits,   // the entry's bits at the number's place otherwise
  output logic [WIDTH-1:0] entry_bits
);

  logic [WIDTH-1:0] number_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      number_q <= '0;
    end else if (header) begin
      number_q <= number_q + 1'b1;
    end
  end

  assign entry_bits = header ? number_q : beat_bits;

endmodule
