`timescale 1ns / 1ps

module oit_isolation_gates_tb #(
  parameter int STOP_ERRORS = 20,  // the run ends at this many errors
  parameter int CLAMP_DELAY = 4    // 1 clears the clamp at the earliest edge the interface allows
);
  import oit_pkg::*;

  localparam real PERIOD_NS = 0.889;
  // Two tiles before and after the power cycle keep the gate-level run to a few minutes. The
  // slices without traffic still feed the return chains, so their outputs are watched as well.
  localparam int  TILES = 2;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 quad_valid = 1'b0;
  logic [QUAD_W-1:0]    quad_data = '0;
  logic                 quad_ready;
  logic                 cull_valid;
  logic [CULL_W-1:0]    cull_mask;
  logic                 cull_ready = 1'b1;
  logic                 resolve_valid;
  logic [RESOLVE_W-1:0] resolve_data;
  logic                 resolve_ready = 1'b1;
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

  int cycle = 0;
  bit progress = $test$plusargs("progress");
  int clamp_delay = CLAMP_DELAY;  // cycles from rail on to the reset, and from its end to the clamp's
  int errors = 0;
  bit watching = 1'b0;
  bit slices_off = 1'b0;
  bit isolating = 1'b0;
  int unknown_at_power_down = 0;
  int shown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (progress && cycle % 250 == 0) begin
      $display("cycle %0d", cycle);
      $fflush;
    end
  end

  task automatic error(string message);
    errors++;
    if (slices_off)
      $display("ERROR %s in cycle %0d, slice outputs unknown", message, cycle);
    else
      $display("ERROR %s in cycle %0d", message, cycle);
    if (errors == STOP_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // NETLIST LISTS
  // The script writes the vector flops of every flop output of the top, with flop_names, the
  // clock forces of both levels, the tasks force_slice_outputs and release_slice_outputs, and
  // lose_slice_state, which turns every flop and SRAM word of the slices unknown. Slice outputs
  // are forced on the nets that they drive in the top. A flop's state is lost by a change of its
  // timing-check notifier, which the kit's flop primitive answers with an unknown state.
  `include "isolation_watch.svh"

  // ALWAYS-ON FLOPS
  // A flop counts as known once it has held a known value at a falling edge, and from then on
  // it must never be unknown. Assigning to a two-state vector turns unknown bits into zeros.
  bit [FLOPS-1:0] flops_known = '0;
  bit [FLOPS-1:0] flops_now;
  bit [FLOPS-1:0] flops_lost;

  always @(negedge clk) begin
    if (watching) begin
      flops_now = ~(flops ^ flops);
      flops_lost = flops_known & ~flops_now;
      if (flops_lost != '0)
        for (int index = 0; index < FLOPS; index++)
          if (flops_lost[index])
            error($sformatf("flop %s unknown", flop_names[index]));
      flops_known = (flops_known & ~flops_lost) | flops_now;
    end
  end

  // OUTPUT PORTS
  task automatic watch_port(logic [RESOLVE_W-1:0] value, string name);
    if (watching && $isunknown(value))
      error($sformatf("top output port %s unknown", name));
  endtask

  always @(quad_ready) watch_port(quad_ready, "quad_ready");
  always @(cull_valid) watch_port(cull_valid, "cull_valid");
  always @(cull_mask) watch_port(cull_mask, "cull_mask");
  always @(resolve_valid) watch_port(resolve_valid, "resolve_valid");
  always @(resolve_data) watch_port(resolve_data, "resolve_data");
  always @(srt_idle) watch_port(srt_idle, "srt_idle");
  // With scan_en low, scan_out is undefined while the slices run (Interface specification,
  // Scan), so it is held to known values only from rail off until the clamp is cleared.
  always @(scan_out) if (isolating) watch_port(scan_out, "scan_out");

  // RAIL OFF AND ON
  // While the rail is off the slice outputs are forced unknown. At power-up they are released
  // onto slices whose every flop and SRAM word is unknown, and only the slice reset may make
  // them known again.
  task automatic rail_off();
    isolating = 1'b1;
    watch_port(scan_out, "scan_out");
    force_slice_outputs();
    lose_slice_state();
    slices_off = 1'b1;
  endtask

  task automatic rail_on();
    lose_slice_state();
    release_slice_outputs();
    slices_off = 1'b0;
  endtask

  // KNOWN ANSWERS
  // Every tile gets SLOTS quads of full coverage at one address, a farther quad there that is
  // culled where its coverage is not zero, and one quad into empty lists at a second address.
  // The two addresses never meet, since 6 * tile can never equal 43 modulo 64.
  localparam logic [4*MASK_W-1:0] CULLED_COVERAGE = 32'h00_33_F0_0F;
  localparam logic [4*MASK_W-1:0] SINGLE_COVERAGE = 32'h08_04_02_01;

  function automatic int tile_x(int tile);
    return (3 + 37 * tile) % 4096;
  endfunction

  function automatic int tile_y(int tile);
    return (4095 - 11 * tile) % 4096;
  endfunction

  function automatic int full_address(int tile);
    return (10 + 13 * tile) % QUADS;
  endfunction

  function automatic int single_address(int tile);
    return (53 + 7 * tile) % QUADS;
  endfunction

  function automatic int pointer_base(int tile);
    return 16'h1000 * (tile + 1);
  endfunction

  logic [CULL_W-1:0] expected_masks [$];
  int                expected_tiles [$];
  int                beat_index = 0;
  int                masks_checked = 0;
  int                beats_checked = 0;

  function automatic logic [QUAD_W-1:0] quad(int tile, int address, logic [4*MASK_W-1:0] coverage,
                                             int depth, int pointer);
    logic [QUAD_W-1:0] packet = '0;
    packet[Q_TILE_Y_LSB +: TILE_W] = TILE_W'(tile_y(tile));
    packet[Q_TILE_X_LSB +: TILE_W] = TILE_W'(tile_x(tile));
    packet[Q_QX_LSB +: 3] = 3'(address);
    packet[Q_QY_LSB +: 3] = 3'(address >> 3);
    packet[Q_PTR_LSB +: PTR_W] = PTR_W'(pointer);
    packet[Q_MASK_LSB +: 4 * MASK_W] = coverage;
    for (int p = 0; p < NUM_BANKS; p++)
      packet[Q_DEPTH_LSB + DEPTH_W * p +: DEPTH_W] = DEPTH_W'(depth + 3 * p);
    return packet;
  endfunction

  function automatic logic [QUAD_W-1:0] tile_end(int tile);
    logic [QUAD_W-1:0] packet = '0;
    packet[Q_TYPE] = 1'b1;
    packet[Q_TILE_Y_LSB +: TILE_W] = TILE_W'(tile_y(tile));
    packet[Q_TILE_X_LSB +: TILE_W] = TILE_W'(tile_x(tile));
    packet[Q_OPCODE_LSB +: 4] = OP_TILE_END;
    return packet;
  endfunction

  // Headers taken since rst_n, which sets the next header's tile sequence number
  // (Interface specification, Tile sequence number); rst_n rises once in this bench.
  int headers_taken = 0;

  function automatic logic [RESOLVE_W-1:0] expected_beat(int tile, int index);
    logic [RESOLVE_W-1:0] beat = '0;
    int address = (index - 1) / 4;
    int pixel = (index - 1) % 4;
    if (index == 0) begin
      beat[R_HEADER] = 1'b1;
      beat[R_TILE_Y_LSB +: TILE_W] = TILE_W'(tile_y(tile));
      beat[R_TILE_X_LSB +: TILE_W] = TILE_W'(tile_x(tile));
      beat[R_SEQ_LSB +: SEQ_W] = SEQ_W'(headers_taken);
      return beat;
    end
    beat[R_LAST] = index == PIXEL_BEATS;
    if (address == full_address(tile)) begin
      beat[R_COUNT_LSB +: COUNT_W] = COUNT_W'(SLOTS);
      for (int slot = 0; slot < SLOTS; slot++)
        beat[BEAT_SLOT_W * slot +: BEAT_SLOT_W] = {PTR_W'(pointer_base(tile) + slot), 8'hFF};
    end else if (address == single_address(tile)) begin
      beat[R_COUNT_LSB +: COUNT_W] = COUNT_W'(1);
      beat[0 +: BEAT_SLOT_W] = {PTR_W'(pointer_base(tile) + 16'h0100), SINGLE_COVERAGE[MASK_W * pixel +: MASK_W]};
    end
    return beat;
  endfunction

  // Outputs and readies are sampled a quarter period ahead of the rising edge that takes them,
  // after the inputs have changed at the falling edge.
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (cull_valid === 1'b1 && cull_ready) begin
      if (expected_masks.size() == 0) begin
        error($sformatf("cull mask %h with none expected", cull_mask));
      end else begin
        if (cull_mask !== expected_masks[0])
          error($sformatf("cull mask %h, expected %h", cull_mask, expected_masks[0]));
        void'(expected_masks.pop_front());
        masks_checked++;
      end
    end
    if (resolve_valid === 1'b1 && resolve_ready) begin
      if (expected_tiles.size() == 0) begin
        error($sformatf("resolve beat %h with no tile expected", resolve_data));
      end else begin
        if (resolve_data !== expected_beat(expected_tiles[0], beat_index))
          error($sformatf("resolve beat %0d of tile %0d is %h, expected %h", beat_index, expected_tiles[0],
                          resolve_data, expected_beat(expected_tiles[0], beat_index)));
        beats_checked++;
        if (beat_index == 0)
          headers_taken++;
        beat_index++;
        if (beat_index == PIXEL_BEATS + 1) begin
          beat_index = 0;
          void'(expected_tiles.pop_front());
        end
      end
    end
  end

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

  task automatic send_quad(logic [QUAD_W-1:0] packet, logic [CULL_W-1:0] mask);
    expected_masks.push_back(mask);
    send(packet);
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic drain(int limit);
    int start = cycle;
    while (expected_masks.size() > 0 || expected_tiles.size() > 0 || srt_idle !== 1'b1) begin
      if (cycle - start > limit) begin
        error($sformatf("%0d masks and %0d tiles still expected after %0d cycles", expected_masks.size(),
                        expected_tiles.size(), limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Quads of the given tiles, interleaved, then their TILE_END packets in order
  task automatic fill_tiles(int first, int count);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int tile = first; tile < first + count; tile++)
        send_quad(quad(tile, full_address(tile), '1, 100 + 10 * slot, pointer_base(tile) + slot), '0);
    for (int tile = first; tile < first + count; tile++) begin
      send_quad(quad(tile, full_address(tile), CULLED_COVERAGE, 900, 16'hDEAD), CULLED_COVERAGE);
      send_quad(quad(tile, single_address(tile), SINGLE_COVERAGE, 40, pointer_base(tile) + 16'h0100), '0);
    end
    for (int tile = first; tile < first + count; tile++) begin
      expected_tiles.push_back(tile);
      send(tile_end(tile));
    end
  endtask

  function automatic int unknown_flops();
    int count = 0;
    for (int index = 0; index < FLOPS; index++)
      count += !flops_known[index];
    return count;
  endfunction

  // SEQUENCE
  initial begin
    #(PERIOD_NS * 8000);
    error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("clamp_delay=%d", clamp_delay));

    // Reset at its minimum length with the clamp on, then the clamp off
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    srt_rst_n = 1'b1;
    @(negedge clk);
    srt_clamp = 1'b0;
    cycles(3);
    watching = 1'b1;

    // Traffic in every slice. The receivers hold ready low at first, so that every entry of
    // both output queues is written before the slices go off.
    cull_ready = 1'b0;
    resolve_ready = 1'b0;
    fork
      begin
        cycles(60);
        cull_ready = 1'b1;
      end
    join_none
    // Zero-coverage quads leave every list as it is and fill the last entries of the cull queue.
    for (int n = 0; n < 4; n++)
      send_quad(quad(0, 20 + n, '0, 50, 16'h0F00), '0);
    fill_tiles(0, TILES);
    cycles(40);
    resolve_ready = 1'b1;
    drain(4000);

    // Power-down in the order of the Interface specification: clamp, then rail off. srt_clamp is
    // first sampled at edge e and the clamp enables load it at e+1, so the rail goes off just
    // after e+2, the earliest edge allowed.
    srt_clamp = 1'b1;
    repeat (3)
      @(posedge clk);
    #(PERIOD_NS / 8.0);
    unknown_at_power_down = unknown_flops();
    for (int index = 0; index < FLOPS && shown < 10; index++)
      if (!flops_known[index]) begin
        $display("flop %s never loaded before power-down", flop_names[index]);
        shown++;
      end
    rail_off();

    // Bypass while the rail is off: all-pass masks, and TILE_END is dropped
    @(negedge clk);
    for (int n = 0; n < 4; n++)
      send_quad(quad(0, full_address(0), '1, 2000 + n, 16'h0BAD), '0);
    send(tile_end(0));
    cycles(30);

    // Power-up: rail on with the clamp still set, the slice reset at its minimum length, then the
    // clamp cleared. The slices run unreset for a few cycles first.
    rail_on();
    cycles(clamp_delay);
    srt_rst_n = 1'b0;
    cycles(2);
    srt_rst_n = 1'b1;
    cycles(clamp_delay);
    srt_clamp = 1'b0;
    repeat (2)
      @(posedge clk);
    isolating = 1'b0;
    cycles(3);

    // Traffic again, in two slices
    fill_tiles(TILES, TILES);
    drain(2000);

    $display("isolation checked over %0d cycles: %0d masks and %0d beats as expected, %0d of %0d flops never loaded at power-down",
             cycle, masks_checked, beats_checked, unknown_at_power_down, FLOPS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
