// Slice input register and the shared stages of the insert pipeline.
module oit_slice_input
  import oit_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              quad_valid,
  input  logic [SP_W-1:0]                   quad_data,
  output logic                              read_request,
  output logic [ADDR_W-1:0]                 read_address,
  output logic                              tile_end,
  output logic                              forward,
  output logic                              insert_valid,
  output logic                              cull_enable,
  output logic [PTR_W-1:0]                  pointer,
  output logic [NUM_BANKS-1:0][MASK_W-1:0]  masks,
  output logic [NUM_BANKS-1:0][DEPTH_W-1:0] depths,
  output logic [ADDR_W-1:0]                 write_address
);

  localparam int PACKET_W = SP_KIND;        // packet without its kind bit

  logic                input_valid;
  logic [SP_W-1:0]     input_packet;
  logic                valid_1;
  logic [PACKET_W-1:0] packet_1;
  logic                valid_2;
  logic [PACKET_W-1:0] packet_2;
  logic [ADDR_W-1:0]   address_3;

  // INPUT REGISTER (e0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_packet <= quad_data;
  end

  assign read_request = input_valid && !input_packet[SP_KIND];
  assign read_address = input_packet[SP_ADDR_LSB +: ADDR_W];
  assign tile_end = input_valid && input_packet[SP_KIND];

  // READ AND INSERT STAGES (e1 to e3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= read_request;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    packet_1 <= input_packet[PACKET_W-1:0];
    packet_2 <= packet_1;
    address_3 <= packet_2[SP_ADDR_LSB +: ADDR_W];
  end

  assign insert_valid = valid_2;
  assign cull_enable = packet_2[SP_CULL_EN];
  assign pointer = packet_2[SP_PTR_LSB +: PTR_W];
  assign masks = packet_2[SP_MASK_LSB +: NUM_BANKS * MASK_W];
  assign depths = packet_2[SP_DEPTH_LSB +: NUM_BANKS * DEPTH_W];
  assign write_address = address_3;

  // HAZARDS
  // A quad two cycles behind another on the same address reads before that quad writes. The match is
  // registered a cycle early because the select fans out to every read register bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= read_request && valid_2 && (read_address == packet_2[SP_ADDR_LSB +: ADDR_W]);
    end
  end

endmodule
