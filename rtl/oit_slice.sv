// Slice of the depth sorter: four banks, their shared quad pipeline and the resolve reader.
module oit_slice
  import oit_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,   // chains are stitched in the flow
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic                    quad_valid,
  input  logic [SP_W-1:0]         quad_data,
  output logic [CULL_W-1:0]       cull_mask,
  input  logic                    resolve_grant,
  output logic                    resolve_request,
  output logic                    resolve_valid,
  output logic [BEAT_W-1:0]       resolve_data
);

  logic                               reset_n;

  logic                               read_request;
  logic [ADDR_W-1:0]                  read_address;
  logic                               tile_end;
  logic                               forward;
  logic                               insert_valid;
  logic                               cull_enable;
  logic [PTR_W-1:0]                   pointer;
  logic [NUM_BANKS-1:0][MASK_W-1:0]   masks;
  logic [NUM_BANKS-1:0][DEPTH_W-1:0]  depths;
  logic [ADDR_W-1:0]                  write_address;

  logic                               reading;
  logic                               reader_read;
  logic [ADDR_W-1:0]                  reader_address;
  logic [NUM_BANKS-1:0][MASK_W-1:0]   cull_bytes;
  logic [NUM_BANKS-1:0][RECORD_W-1:0] records;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN
  assign scan_out = '0;

  // QUAD PIPELINE
  oit_slice_input u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .tile_end      (tile_end),
    .forward       (forward),
    .insert_valid  (insert_valid),
    .cull_enable   (cull_enable),
    .pointer       (pointer),
    .masks         (masks),
    .depths        (depths),
    .write_address (write_address)
  );

  // BANKS
  oit_bank u_bank_0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .read_request   (read_request),
    .read_address   (read_address),
    .reading        (reading),
    .reader_read    (reader_read),
    .reader_address (reader_address),
    .forward        (forward),
    .insert_valid   (insert_valid),
    .cull_enable    (cull_enable),
    .depth          (depths[0]),
    .mask           (masks[0]),
    .pointer        (pointer),
    .write_address  (write_address),
    .cull_byte      (cull_bytes[0]),
    .record         (records[0])
  );

  oit_bank u_bank_1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .read_request   (read_request),
    .read_address   (read_address),
    .reading        (reading),
    .reader_read    (reader_read),
    .reader_address (reader_address),
    .forward        (forward),
    .insert_valid   (insert_valid),
    .cull_enable    (cull_enable),
    .depth          (depths[1]),
    .mask           (masks[1]),
    .pointer        (pointer),
    .write_address  (write_address),
    .cull_byte      (cull_bytes[1]),
    .record         (records[1])
  );

  oit_bank u_bank_2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .read_request   (read_request),
    .read_address   (read_address),
    .reading        (reading),
    .reader_read    (reader_read),
    .reader_address (reader_address),
    .forward        (forward),
    .insert_valid   (insert_valid),
    .cull_enable    (cull_enable),
    .depth          (depths[2]),
    .mask           (masks[2]),
    .pointer        (pointer),
    .write_address  (write_address),
    .cull_byte      (cull_bytes[2]),
    .record         (records[2])
  );

  oit_bank u_bank_3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .read_request   (read_request),
    .read_address   (read_address),
    .reading        (reading),
    .reader_read    (reader_read),
    .reader_address (reader_address),
    .forward        (forward),
    .insert_valid   (insert_valid),
    .cull_enable    (cull_enable),
    .depth          (depths[3]),
    .mask           (masks[3]),
    .pointer        (pointer),
    .write_address  (write_address),
    .cull_byte      (cull_bytes[3]),
    .record         (records[3])
  );

  // CULL MASK (e4)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cull_mask <= '0;
    end else begin
      cull_mask <= cull_bytes;
    end
  end

  // RESOLVE
  oit_resolve_reader u_reader (
    .clk             (clk),
    .rst_n           (reset_n),
    .tile_end        (tile_end),
    .records         (records),
    .reading         (reading),
    .reader_read     (reader_read),
    .reader_address  (reader_address),
    .resolve_grant   (resolve_grant),
    .resolve_request (resolve_request),
    .resolve_valid   (resolve_valid),
    .resolve_data    (resolve_data)
  );

endmodule
