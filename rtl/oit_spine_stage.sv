// Spine register that broadcasts each packet to the slices.
module oit_spine_stage
  import oit_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  kill,
  input  logic [NUM_SLICES-1:0] in_valid,
  input  logic [SP_W-1:0]       in_packet,
  output logic [NUM_SLICES-1:0] out_valid,
  output logic [SP_W-1:0]       out_packet
);

  logic [NUM_SLICES-1:0] valid_q;
  logic [SP_W-1:0]       packet_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= in_valid & ~{NUM_SLICES{kill}};
    end
  end

  always_ff @(posedge clk) begin
    packet_q <= in_packet;
  end

  assign out_valid  = valid_q;
  assign out_packet = packet_q;

endmodule
