// One stage of an OR chain that runs past the slices of a row.
module oit_or_stage #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] chain_in,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] chain_out
);

  assign chain_out = chain_in | data;

endmodule
