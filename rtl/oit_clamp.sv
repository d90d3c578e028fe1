// Clamps on every output bit of one slice.
module oit_clamp
  import oit_pkg::*;
(
  input  logic                    clamp_enable,
  input  logic [CULL_W-1:0]       slice_cull_mask,
  input  logic                    slice_resolve_request,
  input  logic                    slice_resolve_valid,
  input  logic [BEAT_W-1:0]       slice_resolve_data,
  input  logic [SLICE_CHAINS-1:0] slice_scan_out,
  output logic [CULL_W-1:0]       cull_mask,
  output logic                    resolve_request,
  output logic                    resolve_valid,
  output logic [BEAT_W-1:0]       resolve_data,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int BITS = SLICE_CHAINS + BEAT_W + 2 + CULL_W;

  logic            pass;
  logic [BITS-1:0] slice_bits;
  logic [BITS-1:0] clamped_bits;

  assign pass = ~clamp_enable;

  assign slice_bits = {slice_scan_out, slice_resolve_data, slice_resolve_valid, slice_resolve_request, slice_cull_mask};

  for (genvar index = 0; index < BITS; index++) begin : g_bit
    oit_iso_and u_iso (
      .pass     (pass),
      .data_in  (slice_bits[index]),
      .data_out (clamped_bits[index])
    );
  end

  assign {scan_out, resolve_data, resolve_valid, resolve_request, cull_mask} = clamped_bits;

endmodule
