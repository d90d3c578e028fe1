// Expected-return line, collect register and credit return of the cull queue.
module oit_cull_return
  import oit_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              issued,          // quad in the dispatch register
  input  logic [CULL_W-1:0]                 chain_mask,      // end of the OR chain along the spine
  input  logic                              taken,           // transfer on the cull port
  output logic                              push,
  output logic [CULL_W-1:0]                 push_mask,
  output logic                              line_busy,
  output logic                              credit           // to the dispatcher, one cycle after the transfer
);

  // From the dispatch register (t+1) to the collect register (t+8)
  localparam int LINE = 7;

  logic [LINE-1:0]   expected_q;
  logic [CULL_W-1:0] collect_q;
  logic              credit_q;

  // EXPECTED-RETURN LINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_q <= '0;
    end else begin
      expected_q <= {expected_q[LINE-2:0], issued};
    end
  end

  // RETURN COLLECT
  // Clamped slices and slices in reset give zero, so a missing result reads as all-pass.
  always_ff @(posedge clk) begin
    collect_q <= chain_mask;
  end

  // CREDIT RETURN
  // cull_ready arrives late at the east edge, and the dispatcher's credit counter is at the
  // west end, so the transfer is registered here and its credit reaches the counter one cycle
  // later. The register clears with the queue and the counter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= taken;
    end
  end

  assign push      = expected_q[LINE-1];
  assign push_mask = collect_q;
  assign line_busy = |expected_q;
  assign credit    = credit_q;

endmodule
