`timescale 1ns / 1ps

module oit_reset_tb;
  import oit_pkg::*;

  localparam real PERIOD_NS = 0.889;
  localparam int  QUADS_SENT = 6;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 quad_valid = 1'b0;
  logic [QUAD_W-1:0]    quad_data = '0;
  logic                 quad_ready;
  logic                 cull_valid;
  logic [CULL_W-1:0]    cull_mask;
  logic                 cull_ready = 1'b0;
  logic                 resolve_valid;
  logic [RESOLVE_W-1:0] resolve_data;
  logic                 resolve_ready = 1'b0;
  logic                 srt_clamp = 1'b1;
  logic                 srt_rst_n = 1'b0;
  logic                 srt_idle;
  logic                 scan_en = 1'b0;
  logic [SCAN_W-1:0]    scan_in = '0;
  logic [SCAN_W-1:0]    scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  oit_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_ready    (quad_ready),
    .cull_valid    (cull_valid),
    .cull_mask     (cull_mask),
    .cull_ready    (cull_ready),
    .resolve_valid (resolve_valid),
    .resolve_data  (resolve_data),
    .resolve_ready (resolve_ready),
    .srt_clamp     (srt_clamp),
    .srt_rst_n     (srt_rst_n),
    .srt_idle      (srt_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The script writes the forces that put the clock nets of a netlist on the bench clock,
  // because a zero-delay simulation of a buffered clock tree races the paths between flops.
  `include "reset_clocks.svh"

  // CHECKS
  // Outputs are sampled a quarter period ahead of the rising edge, after the inputs have
  // changed at the falling edge.
  bit checking = 1'b0;
  int cycle = 0;
  int errors = 0;
  int masks_taken = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      if ($isunknown(quad_ready))
        report("quad_ready");
      if ($isunknown(cull_valid))
        report("cull_valid");
      if ($isunknown(resolve_valid))
        report("resolve_valid");
      if ($isunknown(srt_idle))
        report("srt_idle");
      if (cull_valid === 1'b1 && $isunknown(cull_mask))
        report("cull_mask while cull_valid");
      if (resolve_valid === 1'b1 && $isunknown(resolve_data))
        report("resolve_data while resolve_valid");
      if (cull_valid === 1'b1 && cull_ready)
        masks_taken++;
      if (resolve_valid === 1'b1 && resolve_ready)
        beats_taken++;
    end
  end

  task automatic report(string signal);
    errors++;
    if (errors <= 10)
      $display("ERROR %s unknown after rising edge %0d", signal, cycle);
  endtask

  // STIMULUS
  // Inputs change at the falling edge. Ready is registered, so its value there holds for the
  // next rising edge.
  task automatic send(logic [QUAD_W-1:0] packet);
    quad_valid = 1'b1;
    quad_data = packet;
    while (quad_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  function automatic logic [QUAD_W-1:0] quad(int address, int depth);
    logic [QUAD_W-1:0] packet = '0;
    packet[Q_TILE_Y_LSB +: TILE_W] = TILE_W'(2);
    packet[Q_TILE_X_LSB +: TILE_W] = TILE_W'(9);
    packet[Q_QX_LSB +: 3] = 3'(address);
    packet[Q_QY_LSB +: 3] = 3'(address >> 3);
    packet[Q_PTR_LSB +: PTR_W] = PTR_W'(16'h4000 + address);
    packet[Q_MASK_LSB +: 4 * MASK_W] = 32'h0F_FF_01_80;
    for (int p = 0; p < NUM_BANKS; p++)
      packet[Q_DEPTH_LSB + DEPTH_W * p +: DEPTH_W] = DEPTH_W'(depth + p);
    return packet;
  endfunction

  function automatic logic [QUAD_W-1:0] tile_end();
    logic [QUAD_W-1:0] packet = '0;
    packet[Q_TYPE] = 1'b1;
    packet[Q_TILE_Y_LSB +: TILE_W] = TILE_W'(2);
    packet[Q_TILE_X_LSB +: TILE_W] = TILE_W'(9);
    packet[Q_OPCODE_LSB +: 4] = OP_TILE_END;
    return packet;
  endfunction

  initial begin
    #(PERIOD_NS * 3000);
    $display("BENCH FAIL: watchdog after %0d cycles, %0d masks and %0d beats", cycle, masks_taken, beats_taken);
    $finish;
  end

  // SEQUENCE
  // Both resets are low for exactly two rising edges with the clamp on, as after power-up, and
  // the clamp is cleared one cycle after they rise. The receivers hold ready low at first, so
  // that an output valid without a reset stays unknown instead of being drained.
  initial begin
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    srt_rst_n = 1'b1;
    @(negedge clk);
    srt_clamp = 1'b0;
    repeat (12)
      @(negedge clk);

    cull_ready = 1'b1;
    resolve_ready = 1'b1;
    for (int n = 0; n < QUADS_SENT; n++)
      send(quad(3 * n, 100 * n));
    send(tile_end());

    while (beats_taken < PIXEL_BEATS + 1 && cycle < 2000)
      @(negedge clk);
    repeat (10)
      @(negedge clk);

    if (masks_taken != QUADS_SENT) begin
      errors++;
      $display("ERROR %0d cull masks came out, %0d quads were sent", masks_taken, QUADS_SENT);
    end
    if (beats_taken != PIXEL_BEATS + 1) begin
      errors++;
      $display("ERROR %0d resolve beats came out, one tile has %0d", beats_taken, PIXEL_BEATS + 1);
    end
    $display("reset checked over %0d cycles, %0d masks and %0d beats", cycle, masks_taken, beats_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
