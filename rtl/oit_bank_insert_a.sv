// Insert position and cull decision of one fragment against its pixel list.
module oit_bank_insert_a
  import oit_pkg::*;
(
  input  logic [SLOTS-1:0][SLOT_W-1:0] slots,
  input  logic [SLOTS-1:0]             occupied,
  input  logic [SLOTS-1:0]             covered,
  input  logic                         valid,
  input  logic                         cull_enable,
  input  logic [DEPTH_W-1:0]           depth,
  input  logic [MASK_W-1:0]            mask,
  output logic [SLOTS-1:0]             ahead,
  output logic                         insert,
  output logic [MASK_W-1:0]            cull_byte
);

  logic culled;

  // SLOTS AHEAD OF THE FRAGMENT
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign ahead[i] = occupied[i] && (slots[i][DEPTH_W-1:0] <= depth);
  end

  // DECISION
  // The slots ahead form a prefix and coverage only grows along the list, so the
  // coverage in front of the fragment is full exactly when some slot ahead is covered.
  assign culled = cull_enable && occupied[SLOTS-1] && (|(ahead & covered));
  assign insert = valid && (mask != '0) && !culled;
  assign cull_byte = (valid && culled) ? mask : '0;

endmodule
