// Shift and tail merge that place one fragment into its pixel list.
module oit_bank_insert_b
  import oit_pkg::*;
(
  input  logic [SLOTS-1:0][SLOT_W-1:0] slots,
  input  logic [COUNT_W-1:0]           count,
  input  logic [SLOTS-1:0]             ahead,
  input  logic [DEPTH_W-1:0]           depth,
  input  logic [MASK_W-1:0]            mask,
  input  logic [PTR_W-1:0]             pointer,
  output logic [SLOTS-1:0][SLOT_W-1:0] new_slots,
  output logic [COUNT_W-1:0]           new_count
);

  localparam int TAIL = SLOTS - 1;

  logic [SLOT_W-1:0]            fragment;
  logic [SLOTS-1:0][SLOT_W-1:0] placed;
  logic                         full;
  logic [MASK_W-1:0]            displaced;

  assign fragment = {pointer, mask, depth};
  assign full = count == COUNT_W'(SLOTS);

  // SHIFT
  assign placed[0] = ahead[0] ? slots[0] : fragment;

  for (genvar j = 1; j < SLOTS; j++) begin : g_shift
    assign placed[j] = ahead[j] ? slots[j] : (ahead[j-1] ? fragment : slots[j-1]);
  end

  // TAIL MERGE
  // The fragment leaving a full list is the old tail, or the new one when it lies behind all slots.
  assign displaced = ahead[TAIL] ? mask : slots[TAIL][DEPTH_W +: MASK_W];

  for (genvar j = 0; j < TAIL; j++) begin : g_keep
    assign new_slots[j] = placed[j];
  end

  assign new_slots[TAIL][DEPTH_W-1:0] = placed[TAIL][DEPTH_W-1:0];
  assign new_slots[TAIL][DEPTH_W +: MASK_W] = placed[TAIL][DEPTH_W +: MASK_W] | (full ? displaced : '0);
  assign new_slots[TAIL][SLOT_W-1:DEPTH_W+MASK_W] = placed[TAIL][SLOT_W-1:DEPTH_W+MASK_W];

  assign new_count = full ? count : count + 1'b1;

endmodule
