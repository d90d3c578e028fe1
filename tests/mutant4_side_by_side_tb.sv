`timescale 1ns / 1ps

module mutant4_side_by_side_tb;
  import oit_pkg::*;

  localparam int OUTPUT_W = 4 + CULL_W + RESOLVE_W + SCAN_W;
  localparam int TILES    = 10;
  localparam int PREMISES = 8;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                 rst_n = 1'b0;
  logic                 srt_rst_n = 1'b0;
  logic                 srt_clamp = 1'b1;
  logic                 quad_valid = 1'b0;
  logic [QUAD_W-1:0]    quad_data = '0;
  logic                 cull_ready = 1'b0;
  logic                 resolve_ready = 1'b0;
  logic                 scan_en = 1'b0;
  logic [SCAN_W-1:0]    scan_in = '0;

  logic                 design_quad_ready,    mutant_quad_ready;
  logic                 design_cull_valid,    mutant_cull_valid;
  logic [CULL_W-1:0]    design_cull_mask,     mutant_cull_mask;
  logic                 design_resolve_valid, mutant_resolve_valid;
  logic [RESOLVE_W-1:0] design_resolve_data,  mutant_resolve_data;
  logic                 design_srt_idle,      mutant_srt_idle;
  logic [SCAN_W-1:0]    design_scan_out,      mutant_scan_out;

  // TWO COPIES
  oit_top design_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_ready    (design_quad_ready),
    .cull_valid    (design_cull_valid),
    .cull_mask     (design_cull_mask),
    .cull_ready    (cull_ready),
    .resolve_valid (design_resolve_valid),
    .resolve_data  (design_resolve_data),
    .resolve_ready (resolve_ready),
    .srt_clamp     (srt_clamp),
    .srt_rst_n     (srt_rst_n),
    .srt_idle      (design_srt_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (design_scan_out)
  );

  mutant_oit_top mutant_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_ready    (mutant_quad_ready),
    .cull_valid    (mutant_cull_valid),
    .cull_mask     (mutant_cull_mask),
    .cull_ready    (cull_ready),
    .resolve_valid (mutant_resolve_valid),
    .resolve_data  (mutant_resolve_data),
    .resolve_ready (resolve_ready),
    .srt_clamp     (srt_clamp),
    .srt_rst_n     (srt_rst_n),
    .srt_idle      (mutant_srt_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  wire [OUTPUT_W-1:0] design_outputs = {design_quad_ready, design_cull_valid, design_cull_mask, design_resolve_valid,
                                        design_resolve_data, design_srt_idle, design_scan_out};
  wire [OUTPUT_W-1:0] mutant_outputs = {mutant_quad_ready, mutant_cull_valid, mutant_cull_mask, mutant_resolve_valid,
                                        mutant_resolve_data, mutant_srt_idle, mutant_scan_out};

  // COUNTS
  int    cycle = 0;
  int    mismatches = 0;
  int    enables_differ = 0;
  int    enables_differ_out_of_reset = 0;
  int    open_outputs = 0;
  int    open_outputs_out_of_reset = 0;
  int    collect_differ = 0;
  int    state_differs = 0;
  int    quads_accepted = 0;
  int    masks_taken = 0;
  int    beats_taken = 0;
  int    reset_edges = 0;
  int    early_accepts = 0;
  int    premise_failures [PREMISES] = '{default: 0};
  string premise_names [PREMISES] = '{"ready", "head", "slice_reset", "expected", "resolve", "slice_enables", "scan",
                                      "next_cycle"};
  bit    differed_before = 1'b0;

  // Any output of a slice whose clamp enables differ, read before the clamps
  function automatic bit slice_outputs_busy();
    bit busy = 1'b0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      if (design_top.slice_clamp_enable[slice] != mutant_top.slice_clamp_enable[slice])
        busy |= (design_top.raw_cull_mask[slice] != 0) | design_top.raw_request[slice] | design_top.raw_valid[slice]
              | (design_top.raw_beat[slice] != 0);
    return busy;
  endfunction

  function automatic bit enables_different();
    return design_top.clamp_enable != mutant_top.clamp_enable
        || design_top.slice_clamp_enable != mutant_top.slice_clamp_enable;
  endfunction

  task automatic report_mismatch(string moment);
    string ports;
    ports = "";
    if (design_quad_ready !== mutant_quad_ready)
      ports = {ports, $sformatf(" quad_ready %b/%b", design_quad_ready, mutant_quad_ready)};
    if (design_cull_valid !== mutant_cull_valid)
      ports = {ports, $sformatf(" cull_valid %b/%b", design_cull_valid, mutant_cull_valid)};
    if (design_cull_mask !== mutant_cull_mask)
      ports = {ports, $sformatf(" cull_mask %h/%h", design_cull_mask, mutant_cull_mask)};
    if (design_resolve_valid !== mutant_resolve_valid)
      ports = {ports, $sformatf(" resolve_valid %b/%b", design_resolve_valid, mutant_resolve_valid)};
    if (design_resolve_data !== mutant_resolve_data)
      ports = {ports, $sformatf(" resolve_data %h/%h", design_resolve_data, mutant_resolve_data)};
    if (design_srt_idle !== mutant_srt_idle)
      ports = {ports, $sformatf(" srt_idle %b/%b", design_srt_idle, mutant_srt_idle)};
    if (design_scan_out !== mutant_scan_out)
      ports = {ports, $sformatf(" scan_out %h/%h", design_scan_out, mutant_scan_out)};

    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH cycle %0d %s, design/mutant:%s", cycle, moment, ports);
  endtask

  // PORT COMPARE AND PREMISES
  // The premises are read in the unchanged copy, since the argument is about what the design
  // does in the cycles where the mutant's enables differ. Its top state must also equal the
  // mutant's, apart from the return collect registers, which the open clamps may load.
  always @(negedge clk) begin
    bit differ;
    differ = enables_different();

    if (design_outputs !== mutant_outputs)
      report_mismatch("at the falling edge");

    if (differ) begin
      enables_differ++;
      if (slice_outputs_busy())
        open_outputs++;
      if (design_top.reset_n) begin
        enables_differ_out_of_reset++;
        if (slice_outputs_busy())
          open_outputs_out_of_reset++;
      end

      if (design_top.u_input_stage.quad_ready_q)
        premise_failures[0]++;
      if (design_top.head_valid)
        premise_failures[1]++;
      if (!design_top.slices_in_reset)
        premise_failures[2]++;
      if (design_top.u_cull_return.expected_q != 0)
        premise_failures[3]++;
      if (design_top.u_resolve_arbiter.token_q != 0 || design_top.u_resolve_arbiter.turn_q != 0
          || design_top.u_resolve_arbiter.streaming_q)
        premise_failures[4]++;
      if ((design_top.slice_clamp_enable ^ mutant_top.slice_clamp_enable) != '1
          || design_top.clamp_enable == mutant_top.clamp_enable)
        premise_failures[5]++;
      if (design_top.raw_scan_out != 0)
        premise_failures[6]++;
    end

    if (differed_before)
      if (design_top.u_cull_return.push || design_top.u_resolve_arbiter.push || design_top.u_resolve_arbiter.turn_q != 0)
        premise_failures[7]++;
    differed_before = differ;

    if (design_top.u_input_stage.slot_q != mutant_top.u_input_stage.slot_q
        || design_top.u_input_stage.head_kind_q != mutant_top.u_input_stage.head_kind_q
        || design_top.u_tile_table.open_q != mutant_top.u_tile_table.open_q
        || design_top.u_tile_table.ended_q != mutant_top.u_tile_table.ended_q
        || design_top.u_tile_table.lost_q != mutant_top.u_tile_table.lost_q
        || design_top.u_tile_table.ahead != mutant_top.u_tile_table.ahead
        || design_top.u_dispatcher.credits_q != mutant_top.u_dispatcher.credits_q
        || design_top.u_dispatcher.dispatch_packet_q != mutant_top.u_dispatcher.dispatch_packet_q
        || design_top.spine_valid != mutant_top.spine_valid
        || design_top.spine_packet != mutant_top.spine_packet
        || design_top.grant != mutant_top.grant)
      state_differs++;

    if (design_top.u_cull_return.collect_q != mutant_top.u_cull_return.collect_q
        || design_top.u_resolve_arbiter.north_beat_q != mutant_top.u_resolve_arbiter.north_beat_q
        || design_top.u_resolve_arbiter.south_beat_q != mutant_top.u_resolve_arbiter.south_beat_q
        || design_top.u_resolve_arbiter.request_q != mutant_top.u_resolve_arbiter.request_q)
      collect_differ++;
  end

  // TRAFFIC COUNTS
  logic [2:0] reset_history = '1;

  always @(posedge clk) begin
    if (design_quad_ready && quad_valid)
      quads_accepted++;
    if (design_quad_ready && quad_valid && reset_history[2:1] == 2'b01 && rst_n)
      early_accepts++;
    if (design_cull_valid && cull_ready)
      masks_taken++;
    if (design_resolve_valid && resolve_ready)
      beats_taken++;
    if (!rst_n)
      reset_edges++;
    reset_history <= {reset_history[1:0], rst_n};
  end

  // PACKETS
  // Ten tiles and depths up to 40 keep the lists full and the table turning over.
  int tile_x [TILES];
  int tile_y [TILES];

  function automatic logic [QUAD_W-1:0] random_packet();
    logic [QUAD_W-1:0] packet = '0;
    int kind = $urandom_range(999);
    int tile = $urandom_range(TILES - 1);
    packet[Q_TILE_Y_LSB +: TILE_W] = TILE_W'(tile_y[tile]);
    packet[Q_TILE_X_LSB +: TILE_W] = TILE_W'(tile_x[tile]);
    if (kind < 25) begin
      packet[Q_TYPE] = 1'b1;
      packet[Q_OPCODE_LSB +: 4] = OP_TILE_END;
    end else if (kind < 32) begin
      packet[Q_TYPE] = 1'b1;
      packet[Q_OPCODE_LSB +: 4] = OP_CONTROL;
      packet[Q_CULL_EN] = $urandom_range(3) != 0;
    end else if (kind < 35) begin
      packet[Q_TYPE] = 1'b1;
      packet[Q_OPCODE_LSB +: 4] = 4'($urandom_range(3, 15));
    end else begin
      packet[Q_QX_LSB +: 3] = 3'($urandom_range(1));
      packet[Q_QY_LSB +: 3] = 3'($urandom_range(1));
      packet[Q_PTR_LSB +: PTR_W] = PTR_W'($urandom);
      for (int pixel = 0; pixel < 4; pixel++) begin
        packet[Q_MASK_LSB + 8 * pixel +: 8] = $urandom_range(2) == 0 ? 8'($urandom) : 8'hFF;
        packet[Q_DEPTH_LSB + 24 * pixel +: 24] = 24'($urandom_range(40));
      end
    end
    return packet;
  endfunction

  // RESET AND CLAMP EVENTS
  // Each entry of the script is {rst_n, srt_rst_n, srt_clamp} for one edge. With rst_n sampled
  // low at edges a to b-1, the enables of the two copies differ from edge a+1 to edge b+1.
  int pin_script [$];
  int quiet_cycles = 0;

  task automatic plan_event();
    int kind = $urandom_range(9);
    int length = $urandom_range(2, 5);
    bit clamp_now = srt_clamp;
    pin_script.delete();
    case (kind)
      // rst_n alone, clamp as it is
      0, 1, 2:
        repeat (length) pin_script.push_back({1'b0, 1'b1, clamp_now});

      // rst_n with the clamp low, then the clamp high at edge b only
      3: begin
        repeat (length) pin_script.push_back({1'b0, 1'b1, 1'b0});
        pin_script.push_back({1'b1, 1'b1, 1'b1});
      end

      // both resets, the clamp high from edge b or b-1 for one or two edges
      4: begin
        repeat (length - 1) pin_script.push_back({1'b0, 1'b0, 1'b0});
        pin_script.push_back({1'b0, 1'b0, 1'($urandom_range(1))});
        repeat ($urandom_range(1, 2)) pin_script.push_back({1'b1, 1'b1, 1'b1});
      end

      // clamp, slice reset under it, clamp release at a random spacing, some too early
      5, 6: begin
        repeat ($urandom_range(1, 20)) pin_script.push_back({1'b1, 1'b1, 1'b1});
        repeat (length) pin_script.push_back({1'b1, 1'b0, 1'b1});
        repeat ($urandom_range(0, 3)) pin_script.push_back({1'b1, 1'b1, 1'b1});
      end

      // slice reset alone
      7:
        repeat (length) pin_script.push_back({1'b1, 1'b0, clamp_now});

      // rst_n under the clamp, the clamp falling at a random edge around b
      8: begin
        repeat ($urandom_range(0, 3)) pin_script.push_back({1'b1, 1'b1, 1'b1});
        repeat (length) pin_script.push_back({1'b0, 1'($urandom_range(1)), 1'b1});
        repeat ($urandom_range(0, 2)) pin_script.push_back({1'b1, 1'b1, 1'b1});
      end

      // rst_n for one edge, shorter than allowed
      default:
        pin_script.push_back({1'b0, 1'b1, clamp_now});
    endcase
  endtask

  // STIMULUS
  // Inputs change at the falling edge, and the ports are compared again half a phase later so
  // that an output that follows an input within the cycle is seen too.
  logic taken = 1'b0;
  int   seed = 1;
  int   cycles = 200000;

  always @(posedge clk)
    taken <= quad_valid && design_quad_ready;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    foreach (tile_x[i]) begin
      tile_x[i] = $urandom_range(4095);
      tile_y[i] = $urandom_range(4095);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    srt_rst_n = 1'b1;
    @(negedge clk);
    srt_clamp = 1'b0;
    quiet_cycles = 50;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (pin_script.size() > 0) begin
        int pins;
        pins = pin_script.pop_front();
        rst_n = pins[2];
        srt_rst_n = pins[1];
        srt_clamp = pins[0];
        if (pin_script.size() == 0)
          quiet_cycles = $urandom_range(5, 120);
      end else begin
        rst_n = 1'b1;
        srt_rst_n = 1'b1;
        if (srt_clamp && $urandom_range(30) == 0)
          srt_clamp = 1'b0;
        if (quiet_cycles == 0)
          plan_event();
        else
          quiet_cycles--;
      end

      if (!quad_valid || (taken && $urandom_range(3) != 0)) begin
        quad_valid = $urandom_range(4) != 0;
        quad_data = random_packet();
      end
      cull_ready = $urandom_range(9) != 0;
      resolve_ready = $urandom_range(9) != 0;
      scan_en = $urandom_range(499) == 0;
      scan_in = SCAN_W'({$urandom, $urandom});

      #0.5;
      if (design_outputs !== mutant_outputs)
        report_mismatch("after the input change");
    end

    // SUMMARY
    $display("seed %0d: %0d cycles, %0d port mismatches", seed, cycles, mismatches);
    $display("clamp enables differ in %0d cycles, %0d of them with the top out of reset", enables_differ,
             enables_differ_out_of_reset);
    $display("a slice output is nonzero at the differing clamps in %0d of those cycles, %0d with the top out of reset",
             open_outputs, open_outputs_out_of_reset);
    $display("return collect registers differ in %0d cycles, other top state in %0d", collect_differ, state_differs);
    $display("%0d quads accepted, %0d at edge b+2, %0d masks and %0d beats taken, %0d edges with rst_n low",
             quads_accepted, early_accepts, masks_taken, beats_taken, reset_edges);
    begin
      string line;
      int total;
      line = "premises broken:";
      total = 0;
      foreach (premise_failures[i]) begin
        line = {line, $sformatf(" %s %0d", premise_names[i], premise_failures[i])};
        total += premise_failures[i];
      end
      $display("%s", line);
      $display("RESULT seed=%0d cycles=%0d mismatches=%0d enables_differ=%0d out_of_reset=%0d open_outputs=%0d premises=%0d state=%0d",
               seed, cycles, mismatches, enables_differ, enables_differ_out_of_reset, open_outputs_out_of_reset, total,
               state_differs);
    end
    $finish;
  end

endmodule
