`timescale 1ns / 1ps

module oit_scan_tb;
  import oit_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  STREAM = 64;           // pseudo-random bits into every chain

`ifdef OIT_TOP_LEVEL
  localparam int PORTS = SCAN_W;
`else
  localparam int PORTS = SLICE_CHAINS;
`endif

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Functional inputs are held at zero. With scan_en high no flop takes its D input.
`ifdef OIT_TOP_LEVEL
  logic srt_clamp = 1'b1;

  oit_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_valid    (1'b0),
    .quad_data     ('0),
    .cull_ready    (1'b0),
    .resolve_ready (1'b0),
    .srt_clamp     (srt_clamp),
    .srt_rst_n     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  oit_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .quad_valid    (1'b0),
    .quad_data     ('0),
    .resolve_grant (1'b0)
  );
`endif

  // CHAIN LIST
  // The script writes CHAINS, LONGEST and FLOPS, the tables chain_port, chain_length and
  // chain_start, the vector chain_flops of every chain flop output in chain order with
  // chain_names, and the forces that put every flop clock net on the bench clock. A zero-delay
  // simulation of the buffered tree would race the shift paths.
  `include "scan_chains.svh"

  int errors = 0;
  int shifts = 0;

  task automatic error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endtask

  // SHIFT
  // Each chain takes its own pseudo-random sequence, then zeros until they fill it.
  // Every SDFH stage inverts, so the bit that entered at shift t leaves after shift
  // t + length - 1, inverted when the length is odd. The zeros leave flop k of a chain at
  // (k + 1) mod 2, so each listed flop is then checked at the place that the chain file gives it.
  logic [PORTS-1:0] sent [LONGEST + STREAM];
  logic [31:0]      lfsr [CHAINS];

  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    for (int t = 0; t < LONGEST + STREAM; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_port[chain]] = t < STREAM ? lfsr[chain][0] : 1'b0;
        lfsr[chain] = next_lfsr(lfsr[chain]);
      end
      sent[t] = scan_in;
      @(posedge clk);
      shifts++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int port = chain_port[chain];
        int first = t - chain_length[chain] + 1;
        logic expected;
        if (first < 0)
          continue;
        expected = sent[first][port] ^ 1'(chain_length[chain] % 2);
        if (scan_out[port] !== expected)
          error($sformatf("scan_out[%0d] is %b after shift %0d, expected %b (chain of %0d flops)", port,
                          scan_out[port], t, expected, chain_length[chain]));
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < chain_length[chain]; position++)
        if (chain_flops[chain_start[chain] + position] !== 1'((position + 1) % 2))
          error($sformatf("chain %0d place %0d (%s) holds %b after zeros, expected %b", chain, position,
                          chain_names[chain_start[chain] + position], chain_flops[chain_start[chain] + position],
                          1'((position + 1) % 2)));
  endtask

`ifdef OIT_TOP_LEVEL
  // SHIFT IN RESET
  // rst_n stays low and srt_clamp low, so every clamp enable holds 1 from the second edge of
  // reset on. Each slice port must then read 0 in every shift, whatever its chain holds,
  // while the top's chains shift their streams through as in shift(). Only the slice
  // netlist's chains can show a clamp left open, since the slice RTL drives scan_out at 0.
  localparam int SLICE_PORTS = NUM_SLICES * SLICE_CHAINS;
  localparam int RESET_EDGES = 2;

  int reset_shifts = 0;
  int slice_chains = 0;
  int top_chains = 0;
  int open_samples = 0;
  int open_ones = 0;

  task automatic shift_in_reset();
    logic [31:0] stream [PORTS];

    for (int port = 0; port < PORTS; port++)
      stream[port] = 32'h9e37_79b9 + 32'h0101_0101 * port;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_port[chain] < SLICE_PORTS)
        slice_chains++;
      else
        top_chains++;

    for (int t = 0; t < LONGEST + STREAM; t++) begin
      for (int port = 0; port < PORTS; port++) begin
        scan_in[port] = stream[port][0];
        stream[port] = next_lfsr(stream[port]);
      end
      sent[t] = scan_in;
      @(posedge clk);
      reset_shifts++;
      @(negedge clk);

      for (int port = 0; port < SLICE_PORTS; port++)
        if (scan_out[port] !== 1'b0) begin
          open_samples++;
          open_ones += int'(scan_out[port] === 1'b1);
          error($sformatf("clamped scan_out[%0d] is %b after shift %0d in reset, expected 0", port,
                          scan_out[port], t));
        end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int port = chain_port[chain];
        int first = t - chain_length[chain] + 1;
        logic expected;
        if (port < SLICE_PORTS || first < 0)
          continue;
        expected = sent[first][port] ^ 1'(chain_length[chain] % 2);
        if (scan_out[port] !== expected)
          error($sformatf("scan_out[%0d] is %b after shift %0d in reset, expected %b (chain of %0d flops)", port,
                          scan_out[port], t, expected, chain_length[chain]));
      end
    end
  endtask
`endif

  initial begin
    #(PERIOD_NS * (3 * LONGEST + 2 * STREAM + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
`ifdef OIT_TOP_LEVEL
    srt_clamp = 1'b0;
    repeat (RESET_EDGES)
      @(negedge clk);
    scan_en = 1'b1;
    shift_in_reset();
    $display("reset shift checked: %0d shifts after %0d edges of rst_n low, %0d slice chains listed, %0d top chains compared, scan_out 0 to %0d not 0 in %0d samples, %0d of them 1",
             reset_shifts, RESET_EDGES, slice_chains, top_chains, SLICE_PORTS - 1, open_samples, open_ones);
    scan_en = 1'b0;

    // The clamps on the slice chains open after one edge of reset and one without
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(negedge clk);
`else
    rst_n = 1'b1;
    @(negedge clk);
`endif
    scan_en = 1'b1;
    shift();
    $display("scan checked: %0d chains of %0d to %0d flops (%0d in all), %0d shifts at %0.0f ns", CHAINS,
             shortest(), LONGEST, FLOPS, shifts, PERIOD_NS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  function automatic int shortest();
    int length = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] < length)
        length = chain_length[chain];
    return length;
  endfunction

endmodule
