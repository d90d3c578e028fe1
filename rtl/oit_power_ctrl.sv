// Resets, clamp enable, quad port hold-off and idle flag of the top.
module oit_power_ctrl
  import oit_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  srt_rst_n,
  input  logic                  srt_clamp,
  input  logic                  busy,
  output logic                  reset_n,
  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic                  clamp_enable,
  output logic [NUM_SLICES-1:0] slice_clamp_enable,
  output logic                  slices_in_reset,
  output logic                  accept_allowed,
  output logic                  srt_idle
);

  logic                  reset_q;
  logic                  slice_reset_q;
  logic [NUM_SLICES-1:0] slice_reset_stage_q;
  logic                  slice_reset_shadow_q;
  logic                  slices_in_reset_q;
  logic                  srt_clamp_q;
  logic                  clamp_enable_q;
  logic [NUM_SLICES-1:0] slice_clamp_enable_q;
  logic                  clamp_enable_next;
  logic                  srt_idle_q;
  logic                  slice_reset_pins;

  // TOP RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // SLICE RESET
  assign slice_reset_pins = rst_n & srt_rst_n;

  always_ff @(posedge clk) begin
    slice_reset_q <= slice_reset_pins;
  end

  // One stage per slice, placed beside it. Keep stops synthesis from merging the copies.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_stage
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_stage_q[slice] <= slice_reset_q;
    end
  end

  // The shadow matches the slice stages, and each slice registers the reset once more, so the
  // flag below is high in every cycle in which any of the three stages is asserted.
  (* keep *)
  always_ff @(posedge clk) begin
    slice_reset_shadow_q <= slice_reset_q;
  end

  always_ff @(posedge clk) begin
    slices_in_reset_q <= ~(slice_reset_pins & slice_reset_q & slice_reset_shadow_q);
  end

  // CLAMP REQUEST
  // srt_clamp is registered once beside its pin, and everything inside takes the clamp from
  // that register. The clamp enable registers lie beside the slices across the die, so their
  // clocks cannot all sit within the port budget's skew of the tree's mean (run t10); only
  // this register is on the port's path. Keep stops synthesis from merging it.
  (* keep *)
  always_ff @(posedge clk) begin
    srt_clamp_q <= srt_clamp;
  end

  // CLAMP ENABLE
  // The central register serves the top's own logic. Each slice's clamps have a copy of their
  // own, which the placer puts beside the slice, so that no clamp enable crosses the die. Keep
  // stops synthesis from merging the copies, the central one included.
  assign clamp_enable_next = ~reset_q | srt_clamp_q;

  (* keep *)
  always_ff @(posedge clk) begin
    clamp_enable_q <= clamp_enable_next;
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_clamp_enable
    (* keep *)
    always_ff @(posedge clk) begin
      slice_clamp_enable_q[slice] <= clamp_enable_next;
    end
  end

  // QUAD PORT HOLD-OFF
  // Taken from the reset pins, so that quad_ready is already low in the first cycle of either
  // reset. It stays low one cycle after the top reset, while the clamp enable still holds its
  // reset value. The clamp term comes from the clamp request register, as the clamp enables do.
  assign accept_allowed = rst_n & reset_q & (srt_clamp_q | (srt_rst_n & slice_reset_q & slice_reset_shadow_q));

  // IDLE FLAG
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      srt_idle_q <= 1'b1;
    end else begin
      srt_idle_q <= ~busy;
    end
  end

  assign reset_n            = reset_q;
  assign slice_rst_n        = slice_reset_stage_q;
  assign clamp_enable       = clamp_enable_q;
  assign slice_clamp_enable = slice_clamp_enable_q;
  assign slices_in_reset    = slices_in_reset_q;
  assign srt_idle           = srt_idle_q;

endmodule
