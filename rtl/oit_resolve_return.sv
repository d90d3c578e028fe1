// Credit return of the resolve queue.
module oit_resolve_return (
  input  logic clk,
  input  logic reset_n,
  input  logic taken,    // transfer on the resolve port
  output logic credit    // to the resolve arbiter, one cycle after the transfer
);

  logic credit_q;

  // CREDIT RETURN
  // resolve_ready arrives late at the east edge, and the resolve arbiter's credit counter
  // lies inward of the resolve queue, so the transfer is registered beside the queue and its
  // credit reaches the counter one cycle later (run t10). A credit taken by a token in cycle c
  // can serve another token in cycle c+7 at the earliest, so the eight credits keep the
  // resolve stream at one beat per cycle while resolve_ready stays high. The
  // register clears with the queue and the counter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= taken;
    end
  end

  assign credit = credit_q;

endmodule
