// In-order dispatch of the buffer head to a slice, the bypass or the configuration.
module oit_dispatcher
  import oit_pkg::*;
#(
  parameter int CULL_CREDITS = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clamp_enable,
  input  logic                  slices_in_reset,
  input  logic                  head_valid,
  input  logic                  head_bypass,
  input  logic                  head_is_quad,
  input  logic                  head_is_tile_end,
  input  logic                  head_is_control,
  input  logic [SP_CULL_EN-1:0] head_body,
  output logic                  pop,
  input  logic [NUM_SLICES-1:0] head_match,
  input  logic [NUM_SLICES-1:0] first_free,
  input  logic [NUM_SLICES-1:0] oldest_open,
  input  logic [NUM_SLICES-1:0] open_entries,
  output logic [NUM_SLICES-1:0] open_select,
  output logic [NUM_SLICES-1:0] end_select,
  input  logic                  cull_credit,
  output logic [NUM_SLICES-1:0] dispatch_valid,
  output logic [SP_W-1:0]       dispatch_packet,
  output logic                  dispatch_quad
);

  localparam int CREDIT_W = $clog2(CULL_CREDITS + 1);

  logic [NUM_SLICES-1:0] dispatch_valid_q;
  logic [SP_W-1:0]       dispatch_packet_q;
  logic                  dispatch_quad_q;
  logic [NUM_SLICES-1:0] sent_two_q;
  logic [NUM_SLICES-1:0] sent_three_q;
  logic [NUM_SLICES-1:0] sent_four_q;
  logic [NUM_SLICES-1:0] held_three_q;                // head refused three cycles after its slice's last packet
  logic [CREDIT_W-1:0]   credits_q;
  logic                  cull_enable_q;

  logic                  bypass;
  logic                  to_slices;
  logic                  credit_ok;
  logic [NUM_SLICES-1:0] blocked;
  logic [NUM_SLICES-1:0] wanted;
  logic [NUM_SLICES-1:0] hit;
  logic                  hit_any;
  logic                  hit_fits;
  logic                  free_fits;
  logic                  all_open;
  logic [NUM_SLICES-1:0] quad_target;
  logic                  quad_fits;
  logic                  oldest_fits;
  logic                  head_quad;
  logic                  head_end;
  logic                  head_control;
  logic                  head_reserved;
  logic                  bypass_quad;
  logic                  slice_quad;
  logic                  slice_end;
  logic                  force_end;
  logic                  dropped;
  logic                  quad_issued;
  logic [NUM_SLICES-1:0] send;

  // CONDITIONS
  assign bypass    = head_bypass | clamp_enable;
  assign to_slices = ~bypass & ~slices_in_reset;
  assign credit_ok = credits_q != '0;
  assign hit       = open_entries & head_match;
  assign hit_any   = |hit;
  assign all_open  = &open_entries;

  // A slice takes nothing one or three cycles after the last packet sent to it. A packet
  // refused because its slice's last packet went exactly three cycles before waits for the
  // fifth cycle after that packet, not the fourth: two tiles that alternate would otherwise
  // lock at one packet every two cycles. A packet sent to the slice since then clears the
  // hold, so one tile alone still goes every second cycle.
  assign wanted  = head_quad ? (hit_any ? hit : first_free) : (head_end ? hit : '0);
  assign blocked = dispatch_valid_q | sent_three_q | (sent_four_q & held_three_q);

  assign hit_fits    = |(hit & ~blocked);
  assign free_fits   = |(first_free & ~blocked);
  assign oldest_fits = |(oldest_open & ~blocked);
  assign quad_target = hit_any ? hit : first_free;
  assign quad_fits   = hit_any ? hit_fits : free_fits;

  assign head_quad     = head_valid & head_is_quad;
  assign head_end      = head_valid & head_is_tile_end;
  assign head_control  = head_valid & head_is_control;
  assign head_reserved = head_valid & ~head_is_quad & ~head_is_tile_end & ~head_is_control;

  // ACTIONS
  assign bypass_quad = head_quad & bypass & credit_ok;
  assign slice_quad  = head_quad & to_slices & credit_ok & quad_fits;
  assign slice_end   = head_end & to_slices & hit_fits;
  assign force_end   = head_quad & to_slices & ~hit_any & all_open & oldest_fits;
  assign dropped     = (head_end & bypass) | (head_end & to_slices & ~hit_any) | head_reserved;

  assign pop         = bypass_quad | slice_quad | slice_end | dropped | head_control;
  assign quad_issued = bypass_quad | slice_quad;

  assign send        = ({NUM_SLICES{slice_quad}} & quad_target) | end_select;
  assign open_select = {NUM_SLICES{slice_quad & ~hit_any}} & first_free;
  assign end_select  = ({NUM_SLICES{slice_end}} & hit) | ({NUM_SLICES{force_end}} & oldest_open);

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid_q <= '0;
      dispatch_quad_q  <= 1'b0;
      sent_two_q       <= '0;
      sent_three_q     <= '0;
      sent_four_q      <= '0;
      held_three_q     <= '0;
    end else begin
      dispatch_valid_q <= send;
      dispatch_quad_q  <= quad_issued;
      sent_two_q       <= dispatch_valid_q;
      sent_three_q     <= sent_two_q;
      sent_four_q      <= sent_three_q;
      held_three_q     <= wanted & sent_three_q & ~dispatch_valid_q & ~sent_two_q & ~{NUM_SLICES{pop}};
    end
  end

  always_ff @(posedge clk) begin
    dispatch_packet_q <= {slice_end | force_end, cull_enable_q, head_body};
  end

  // CULL ENABLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cull_enable_q <= 1'b1;
    end else if (head_control) begin
      cull_enable_q <= head_body[Q_CULL_EN];
    end
  end

  // CULL QUEUE CREDITS
  // A credit comes back from a register beside the cull queue, one cycle after its transfer,
  // so the count never exceeds the queue's free entries.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= CREDIT_W'(CULL_CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_W'(quad_issued) + CREDIT_W'(cull_credit);
    end
  end

  assign dispatch_valid  = dispatch_valid_q;
  assign dispatch_packet = dispatch_packet_q;
  assign dispatch_quad   = dispatch_quad_q;

endmodule
