module oit_tb;
  import oit_pkg::*;
  import oit_model_pkg::*;
  import oit_tb_pkg::*;

  // CLOCK
  real period_ns = 0.889;
  logic clk = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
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

  // SCOREBOARD AND DRIVER
  oit_bench bench = new();

  // Outputs are sampled and inputs driven with nonblocking assignments at the rising edge.
  always @(posedge clk) begin
    bench.step(rst_n, srt_rst_n, srt_clamp, quad_valid, quad_data, quad_ready, cull_valid, cull_mask,
               cull_ready, resolve_valid, resolve_data, resolve_ready, srt_idle);
    // Interface specification, section Scan: every scan_out is 0 while scan_en is low.
    if (scan_en === 1'b0 && scan_out !== '0)
      bench.fail($sformatf("scan_out is %h with scan_en low", scan_out));
    quad_valid <= bench.drive_valid;
    quad_data <= bench.drive_data;
    cull_ready <= bench.drive_cull_ready;
    resolve_ready <= bench.drive_resolve_ready;
  end

  // STIMULUS HELPERS
  // Tests run on the falling edge, away from the edge where the DUT and the scoreboard act.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (!bench.sent())
      @(negedge clk);
  endtask

  task automatic drain();
    int start = bench.cycle;
    while (!bench.all_out()) begin
      if (bench.cycle - start > 8000) begin
        bench.fail($sformatf("drain timed out: %0d masks and %0d tiles outstanding",
                             bench.cull_expected.size(), bench.model.required_tiles()));
        bench.finish_run();
      end
      @(negedge clk);
    end
  endtask

  // drain, then some idle cycles in which nothing may come out
  task automatic settle();
    drain();
    cycles(20);
  endtask

  task automatic traffic(int count);
    repeat (count) begin
      bench.traffic_cycle();
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(int limit);
    int start = bench.cycle;
    while (!srt_idle) begin
      if (bench.cycle - start > limit) begin
        bench.fail("srt_idle never rose");
        bench.finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_streaming(int beats);
    int start = bench.cycle;
    while (!bench.streaming(beats)) begin
      if (bench.cycle - start > 4000) begin
        bench.fail("bench fault: no tile streamed");
        bench.finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_quads(int count);
    while (bench.quads_accepted < count)
      @(negedge clk);
  endtask

  // RESETS AND POWER
  task automatic power_on();
    rst_n = 1'b0;
    srt_rst_n = 1'b0;
    srt_clamp = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    cycles(3);
    srt_rst_n = 1'b1;
    cycles(1);
    srt_clamp = 1'b0;
    cycles(4);
  endtask

  // Traffic goes on through every reset, so that a packet waits at the port for the first
  // cycle in which quad_ready is high again.
  task automatic pulse_top_reset(int length);
    rst_n = 1'b0;
    traffic(length - 1);
    bench.resolve_after_reset();
    traffic(1);
    rst_n = 1'b1;
  endtask

  // The quad offered at the first edge of the reset and the one behind it open fresh tiles, so
  // that no quad after the reset is aimed at a tile that a lost quad may have opened.
  task automatic pulse_slice_reset(int length, bit with_top);
    logic [QUAD_W-1:0] first = bench.random_quad(bench.fresh_tile());
    logic [QUAD_W-1:0] second = bench.random_quad(bench.fresh_tile());
    int start = bench.cycle;
    bench.send(first);
    bench.send(second);
    while (!(bench.offering && bench.offer_data == first)) begin
      if (bench.cycle - start > 3000) begin
        bench.fail("bench fault: quad port never reached the marked quad");
        bench.finish_run();
      end
      @(negedge clk);
    end
    srt_rst_n = 1'b0;
    if (with_top)
      rst_n = 1'b0;
    traffic(length - 1);
    bench.resolve_after_reset();
    traffic(1);
    srt_rst_n = 1'b1;
    rst_n = 1'b1;
    bench.flush_tainted();
  endtask

  // Traffic runs on through the slice reset and the fall of the clamp.
  task automatic power_up(int reset_length);
    srt_rst_n = 1'b0;
    traffic(reset_length - 1);
    bench.resolve_after_reset();
    traffic(1);
    srt_rst_n = 1'b1;
    traffic(1 + $urandom_range(2));
    srt_clamp = 1'b0;
  endtask

  // Two tiles fill one row of quads with near fragments of full coverage, then take far
  // fragments there at one quad per cycle, every one of them culled.
  task automatic culled_stream(tile_t first, tile_t second, int count);
    for (int address = 0; address < 4; address++)
      for (int n = 0; n < SLOTS; n++) begin
        bench.send(bench.quad_fixed(first, address, 7, '1, 10 + n));
        bench.send(bench.quad_fixed(second, address, 7, '1, 10 + n));
      end
    for (int n = 0; n < count; n++)
      bench.send(bench.quad_fixed(n % 2 ? second : first, n / 2 % 4, 7, '1, 500));
  endtask

  // Slot masks for every_slice_lists. List k gains one sample a slot until slot k covers the
  // rest, and list SLOTS never covers every sample.
  function automatic logic [MASK_W-1:0] cover_step(int list, int slot);
    if (slot < list || list == SLOTS)
      return MASK_W'(1) << slot;
    if (slot == list)
      return {MASK_W{1'b1}} << slot;
    return MASK_W'(1);
  endfunction

  // With an empty table eight fresh tiles take slices 0 to 7, and every bank of each gets
  // SLOTS + 1 full lists. In list k a fragment lands just behind slot k, where the cover first
  // becomes full, and is culled. In list SLOTS it lands behind every slot and merges into the tail.
  task automatic every_slice_lists();
    tile_t tiles [NUM_SLICES];
    foreach (tiles[slice])
      tiles[slice] = bench.make_tile(60 + slice, 9);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int list = 0; list <= SLOTS; list++)
        foreach (tiles[slice])
          bench.send(bench.quad_fixed(tiles[slice], list, 6, cover_step(list, slot), 10 * (slot + 1)));
    for (int list = 0; list <= SLOTS; list++)
      foreach (tiles[slice])
        if (list == SLOTS)
          bench.send(bench.quad_fixed(tiles[slice], list, 6, 8'h80, 1000));
        else
          bench.send(bench.quad_fixed(tiles[slice], list, 6, 8'hA5, 10 * (list + 1) + 5));
    foreach (tiles[slice])
      bench.send(bench.tile_end(tiles[slice]));
    settle();
  endtask

  // With an empty table the tiles open in slices 0 to 7. The streaming slice is resolving its
  // tile, the slices 1, 2 and 4 places further on wait with their tiles ended, and the other four
  // are open when the clamp rises. The waiting tiles must come out next, in the order in which
  // they ended. Over the eight calls every ordered pair of slices is once waiting and open.
  task automatic clamp_order(int streaming);
    tile_t tiles [NUM_SLICES];
    int waiting [3] = '{1, 2, 4};
    int open [4] = '{3, 5, 6, 7};
    foreach (tiles[slice]) begin
      tiles[slice] = bench.make_tile(800 + NUM_SLICES * streaming + slice, 12);
      bench.send(bench.random_quad(tiles[slice]));
    end
    bench.send(bench.tile_end(tiles[streaming]));
    foreach (waiting[i])
      bench.send(bench.tile_end(tiles[(streaming + waiting[i]) % NUM_SLICES]));

    // Near fragments of full coverage in the open tiles. Their masks retire the TILE_END packets,
    // so that the bench knows they came ahead of the clamp.
    for (int n = 0; n < SLOTS; n++)
      foreach (open[i])
        bench.send(bench.quad_fixed(tiles[(streaming + open[i]) % NUM_SLICES], 0, 7, '1, 10 + n));
    while (!bench.sent() || bench.cull_expected.size() > 0)
      @(negedge clk);

    // Far fragments at one quad per cycle, every one culled. The open slices have results in
    // flight when the clamp rises, and each must come back whole or all-pass.
    for (int n = 0; n < 24; n++)
      bench.send(bench.quad_fixed(tiles[(streaming + open[n % 4]) % NUM_SLICES], 0, 7, '1, 500));
    wait_quads(bench.quads_accepted + 12);
    srt_clamp = 1'b1;
    wait_sent();

    cycles(4);
    srt_rst_n = 1'b0;
    cycles(1);
    bench.resolve_after_reset();
    cycles(1);
    srt_rst_n = 1'b1;
    cycles(2);
    srt_clamp = 1'b0;
    settle();
  endtask

  // The clamp request is first sampled high at the edge that takes a culled quad of a tile in the
  // given slice, with nothing else in flight. With an empty table fresh tiles take the lower
  // slices first. The quad reaches its slice only once the clamps are on, so its mask must be
  // all-pass.
  task automatic clamp_at_acceptance(int slice);
    tile_t target = bench.fresh_tile();
    logic [QUAD_W-1:0] far = bench.quad_fixed(target, 0, 7, '1, 500);
    int start;
    if (bench.model.open_tiles.size() != 0)
      bench.fail($sformatf("bench fault: %0d tiles open ahead of the clamp in slice %0d",
                           bench.model.open_tiles.size(), slice));
    for (int n = 0; n < slice; n++)
      bench.send(bench.random_quad(bench.fresh_tile()));
    for (int n = 0; n < SLOTS; n++)
      bench.send(bench.quad_fixed(target, 0, 7, '1, 10 + n));
    while (!bench.sent() || bench.cull_expected.size() > 0)
      @(negedge clk);

    bench.send(far);
    start = bench.cycle;
    while (!(quad_valid && quad_data == far && quad_ready)) begin
      if (bench.cycle - start > 100) begin
        bench.fail("bench fault: the culled quad was never offered with quad_ready high");
        bench.finish_run();
      end
      @(negedge clk);
    end
    srt_clamp = 1'b1;
    wait_sent();

    cycles(4);
    srt_rst_n = 1'b0;
    cycles(1);
    bench.resolve_after_reset();
    cycles(1);
    srt_rst_n = 1'b1;
    cycles(2);
    srt_clamp = 1'b0;
    settle();
  endtask

  // CULL PORT STALLS
  tile_t stream_tiles [2];
  int    stream_addresses = 4;
  int    stream_next = 0;

  // Near fragments of full coverage in the first addresses of two tiles. Every later fragment
  // behind them is culled, so its mask comes back as its own coverage and masks rarely repeat.
  task automatic fill_near(tile_t first, tile_t second, int addresses);
    stream_tiles[0] = first;
    stream_tiles[1] = second;
    stream_addresses = addresses;
    stream_next = 0;
    for (int n = 0; n < SLOTS; n++)
      for (int address = 0; address < addresses; address++) begin
        bench.send(bench.quad_fixed(first, address % 8, address / 8, '1, 10 + n));
        bench.send(bench.quad_fixed(second, address % 8, address / 8, '1, 10 + n));
      end
  endtask

  function automatic logic [QUAD_W-1:0] far_quad(tile_t tile);
    int address = $urandom_range(stream_addresses - 1);
    logic [QUAD_W-1:0] data = bench.quad_at(tile, address % 8, address / 8, 500, 500);
    data[Q_MASK_LSB +: 4*MASK_W] = (4*MASK_W)'($urandom);
    return data;
  endfunction

  // quad port offered in every cycle, the two tiles alternating
  task automatic feed(int count);
    repeat (count) begin
      while (bench.offers.size() < 2) begin
        bench.send(far_quad(stream_tiles[stream_next]));
        stream_next ^= 1;
      end
      @(negedge clk);
    end
  endtask

  task automatic stall(int low, int high);
    repeat (low)
      bench.cull_pattern.push_back(1'b0);
    repeat (high)
      bench.cull_pattern.push_back(1'b1);
    while (bench.cull_pattern.size() > 0)
      feed(1);
  endtask

  task automatic two_tile_rate(string when);
    int rate;
    bench.open_window();
    feed(200);
    rate = bench.window_rate();
    $display("two tiles took %0d quads per 100 cycles %s", rate, when);
    if (rate < 100)
      bench.fail($sformatf("two alternating tiles accepted %0d quads per 100 cycles %s, expected 100", rate, when));
  endtask

  // The lead tile's second quad finds its slice three cycles after its first, so it waits for
  // the fifth cycle. From then on the two tiles take one quad per cycle.
  task automatic check_lock_gaps(string what, int edges [$]);
    int    expected [8] = '{2, 3, 1, 1, 1, 1, 1, 1};
    string seen = "";
    bit    wrong = edges.size() < 9;
    for (int i = 0; i < 8 && i + 1 < edges.size(); i++) begin
      seen = {seen, $sformatf(" %0d", edges[i + 1] - edges[i])};
      if (edges[i + 1] - edges[i] != expected[i])
        wrong = 1;
    end
    if (wrong)
      bench.fail($sformatf("%s: gaps of%s cycles, expected 2 3 1 1 1 1 1 1", what, seen));
  endtask

  // Two ways into the lock, each from an empty pipeline with every credit home. The lead tile is
  // dispatched first, and its slice is the one that must hold its second quad to the fifth cycle.
  task automatic pair_lock(tile_t lead, tile_t other, string slices);
    stream_tiles[0] = lead;
    stream_tiles[1] = other;

    // one idle cycle between the first quads of the two tiles, seen at the cull port
    wait_sent();
    drain();
    cycles(20);
    bench.cull_edges.delete();
    bench.log_edges = 1;
    bench.send(far_quad(lead));
    bench.send(far_quad(other), 1);
    stream_next = 0;
    feed(60);
    bench.log_edges = 0;
    check_lock_gaps($sformatf("cull transfers after one idle cycle between the first quads, lead on %s", slices),
                    bench.cull_edges);
    two_tile_rate($sformatf("after one idle cycle between the first quads, lead on %s", slices));

    // A full stall released with cull_ready high, low and then high again returns the first two
    // credits two cycles apart. Sixteen quads take the credits, so the lead's quad heads the input
    // buffer, and every later dispatch shows as an acceptance one edge after it.
    wait_sent();
    drain();
    cycles(20);
    stream_next = 0;
    bench.cull_ready_pct = 0;
    feed(40);
    bench.accept_edges.delete();
    bench.log_edges = 1;
    bench.cull_pattern = '{1'b1, 1'b0};
    bench.cull_ready_pct = 100;
    feed(60);
    bench.log_edges = 0;
    check_lock_gaps($sformatf("quads taken after a full stall released high, low, high, lead on %s", slices),
                    bench.accept_edges);
    two_tile_rate($sformatf("after a full stall released high, low, high, lead on %s", slices));
  endtask

  // One tile alone runs at one quad every two cycles. Each mask leaves the cull port a fixed
  // number of edges after its dispatch, so with cull_ready high the masks must be two edges apart.
  task automatic check_single_gaps(string what, int edges [$], int count);
    string seen = "";
    int    bad = -1;
    real   per_quad;
    if (edges.size() != count) begin
      bench.fail($sformatf("%s: %0d cull transfers logged for %0d quads", what, edges.size(), count));
      return;
    end
    for (int i = 0; i + 1 < edges.size(); i++) begin
      if (i < 8)
        seen = {seen, $sformatf(" %0d", edges[i + 1] - edges[i])};
      if (bad < 0 && edges[i + 1] - edges[i] != 2)
        bad = i;
    end
    per_quad = real'(edges[edges.size() - 1] - edges[0]) / real'(edges.size() - 1);
    $display("one tile, %s: %0d masks, %0.2f cycles per quad, first gaps%s", what, count, per_quad, seen);
    if (bad >= 0)
      bench.fail($sformatf("%s: gap of %0d cycles between cull masks %0d and %0d (edges %0d and %0d), expected 2; first gaps%s; %0.2f cycles per quad over %0d masks, expected 2.0",
                           what, edges[bad + 1] - edges[bad], bad + 1, bad + 2, edges[bad], edges[bad + 1], seen,
                           per_quad, count));
    else if (edges[edges.size() - 1] - edges[0] != 2 * (edges.size() - 1))
      bench.fail($sformatf("%s: %0.2f cycles per quad over %0d masks, expected 2.0", what, per_quad, count));
  endtask

  // The quads of one tile offered in every cycle from an empty pipeline, every one at the same
  // address or each at a random address of the tile.
  task automatic single_tile_run(tile_t tile, bit one_address, int count);
    int    quad_x = $urandom_range(7);
    int    quad_y = $urandom_range(7);
    string what = one_address ? $sformatf("every quad at address (%0d,%0d)", quad_x, quad_y)
                              : "quads at random addresses";
    wait_sent();
    drain();
    cycles(20);
    bench.cull_edges.delete();
    bench.log_edges = 1;
    for (int n = 0; n < count; n++)
      bench.send(one_address ? bench.quad_at(tile, quad_x, quad_y) : bench.random_quad(tile));
    wait_sent();
    drain();
    bench.log_edges = 0;
    check_single_gaps(what, bench.cull_edges, count);
    bench.send(bench.tile_end(tile));
    settle();
  endtask

  // Masks held back ahead of a reset. They are taken at the first low edges of the reset, or
  // cull_ready stays low into it.
  task automatic cull_before_reset(int kind);
    int choice = $urandom_range(2);
    if (choice == 0)
      return;
    bench.cull_ready_pct = 0;
    if (kind == 0)
      feed($urandom_range(10, 30));
    else
      cycles($urandom_range(10, 30));
    if (choice == 1) begin
      bench.cull_ready_pct = 100;
      if (kind == 0)
        feed(1);
      else
        cycles(1);
    end
  endtask

  // Called one cycle ahead of the release, so that the pattern starts at the first edge that
  // samples the reset pin high, or a few edges later.
  function automatic void cull_after_reset();
    int lead = $urandom_range(3) == 0 ? $urandom_range(1, 3) : 0;
    bench.cull_ready_pct = 100;
    bench.cull_pattern.delete();
    repeat (lead)
      bench.cull_pattern.push_back(1'b1);
    case ($urandom_range(4))
      0: bench.cull_pattern.push_back(1'b0);
      1: repeat (2) bench.cull_pattern.push_back(1'b0);
      2: repeat (30) bench.cull_pattern.push_back(1'b0);
      3: repeat (10) begin
        bench.cull_pattern.push_back(1'b0);
        bench.cull_pattern.push_back(1'b1);
      end
      default: repeat (60) bench.cull_pattern.push_back(1'b0);
    endcase
  endfunction

  // TESTS
  task automatic test_workload();
    tile_t tiles [8];
    int rate;
    realtime start_ns;
    for (int i = 0; i < 8; i++)
      tiles[i] = bench.make_tile(3 * i + (i == 7 ? 4000 : 0), 5 * i + 1);
    for (int round = 0; round < 400; round++)
      for (int i = 0; i < 8; i++)
        bench.send(bench.random_quad(tiles[i], 256));
    wait_quads(100);
    bench.open_window();
    start_ns = $realtime;
    wait_quads(3100);
    rate = bench.window_rate();
    $display("FIGURE workload_quad_rate_pct %0d", rate);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    if (rate < 100)
      bench.fail($sformatf("eight-tile workload accepted %0d quads per 100 cycles, expected 100", rate));
    for (int i = 0; i < 8; i++)
      bench.send(bench.tile_end(tiles[i]));
    settle();
  endtask

  task automatic test_two_tile();
    tile_t pairs [4];
    int rate;
    pairs[0] = bench.make_tile(0, 0);
    pairs[1] = bench.make_tile(4, 0);
    pairs[2] = bench.make_tile(8, 16);
    pairs[3] = bench.make_tile(0, 16);
    for (int i = 0; i < 1200; i++)
      bench.send(bench.random_quad(pairs[i % 2]));
    wait_quads(100);
    bench.open_window();
    wait_quads(1100);
    rate = bench.window_rate();
    $display("FIGURE two_tile_quad_rate_pct %0d", rate);
    if (rate < 100)
      bench.fail($sformatf("two alternating tiles accepted %0d quads per 100 cycles, expected 100", rate));
    bench.send(bench.tile_end(pairs[0]));
    bench.send(bench.tile_end(pairs[1]));

    // second pair while the first still streams
    for (int i = 0; i < 400; i++)
      bench.send(bench.random_quad(pairs[2 + i % 2]));
    bench.send(bench.tile_end(pairs[3]));
    bench.send(bench.tile_end(pairs[2]));
    settle();
  endtask

  // One tile alone, after reset with the clamp low and both output ports ready, at one address
  // and then at random addresses.
  task automatic test_one_tile();
    single_tile_run(bench.make_tile(90, 9), 1, 300);
    single_tile_run(bench.make_tile(91, 9), 0, 300);
  endtask

  task automatic test_latency();
    tile_t tiles [3];
    tiles[0] = bench.make_tile(1, 1);
    tiles[1] = bench.make_tile(2, 1);
    tiles[2] = bench.make_tile(1, 2);
    bench.measure_latency = 1;
    for (int i = 0; i < 40; i++)
      bench.send(bench.random_quad(tiles[i % 3]), 16 + $urandom_range(4));
    drain();
    bench.measure_latency = 0;
    bench.report_latency();
    if (bench.latency_samples != 40)
      bench.fail($sformatf("latency measured on %0d quads, expected 40", bench.latency_samples));
    for (int i = 0; i < 3; i++)
      bench.send(bench.tile_end(tiles[i]));
    settle();
  endtask

  task automatic test_hazard();
    tile_t first = bench.make_tile(0, 0);
    tile_t second = bench.make_tile(1, 0);
    tile_t third = bench.make_tile(2, 0);

    // same pixel at input gaps 1 to 5
    for (int gap = 1; gap <= 5; gap++)
      for (int n = 0; n < 3 * SLOTS; n++)
        bench.send(bench.quad_at(first, gap, 1, 0, 24), n == 0 ? 0 : gap - 1);

    // equal depths keep arrival order
    for (int n = 0; n < SLOTS + 2; n++)
      bench.send(bench.quad_fixed(first, 0, 2, MASK_W'(1 << n), 100), 1);

    // zero coverage into full lists
    for (int n = 0; n < SLOTS; n++)
      bench.send(bench.quad_fixed(first, 3, 3, '1, 50 + 10 * n), 1);
    for (int gap = 2; gap <= 5; gap++) begin
      logic [QUAD_W-1:0] data = bench.quad_fixed(first, 3, 3, '1, 1);
      data[Q_MASK_LSB +: 2*MASK_W] = '0;
      data[Q_MASK_LSB + 3*MASK_W +: MASK_W] = '0;
      bench.send(data, gap - 1);
    end

    // full lists, with culls behind full cover and merges into the tail
    for (int n = 0; n < SLOTS; n++)
      bench.send(bench.quad_fixed(first, 4, 4, '1, 10 * (n + 1)), 1);
    bench.send(bench.quad_fixed(first, 4, 4, 8'h0F, 1000), 1);
    bench.send(bench.quad_fixed(first, 4, 4, 8'h30, 5), 2);
    bench.send(bench.quad_fixed(first, 4, 4, 8'hC0, 1000), 3);
    bench.send(bench.quad_fixed(first, 4, 4, 8'h01, 15), 4);
    for (int n = 0; n < SLOTS; n++)
      bench.send(bench.quad_fixed(first, 5, 4, 8'h11 << (n % 4), 10 * (n + 1)), 1);
    bench.send(bench.quad_fixed(first, 5, 4, 8'h80, 1000), 1);
    bench.send(bench.quad_fixed(first, 5, 4, 8'h40, 1000), 1);

    // a second tile alternating on the same address
    for (int n = 0; n < 12; n++)
      bench.send(bench.quad_at(n % 2 ? third : first, 6, 6, 0, 16));
    bench.send(bench.tile_end(first));
    bench.send(bench.tile_end(third));
    settle();

    // A fresh tile in the slice that held the first one. At a gap of two the forward must carry
    // the record valid bit, or the later quad sees the stale SRAM word or an empty list.
    for (int address = 0; address < 8; address++) begin
      logic [QUAD_W-1:0] data = bench.quad_at(second, address % 6, 1 + address / 6, 0, 24);
      if (address % 2)
        data[Q_MASK_LSB +: MASK_W] = '0;
      bench.send(data, 2);
      bench.send(bench.quad_at(second, address % 6, 1 + address / 6, 0, 24), 1);
      bench.send(bench.quad_at(second, address % 6, 1 + address / 6, 0, 24), 1);
    end
    bench.send(bench.tile_end(second));
    settle();

    // random hazards over a few addresses of two tiles
    for (int n = 0; n < 600; n++)
      bench.send(bench.quad_at(n % 3 ? first : second, $urandom_range(1), $urandom_range(1), 0, 32),
                 $urandom_range(3) == 0 ? $urandom_range(1, 4) : 0);
    bench.send(bench.tile_end(first));
    bench.send(bench.tile_end(second));
    settle();
  endtask

  task automatic test_backpressure();
    bench.traffic_tiles = 4;
    bench.traffic_end_pm = 10;
    bench.traffic_gap_pct = 5;
    traffic(200);
    bench.cull_ready_pct = 0;
    traffic(300);
    bench.cull_ready_pct = 30;
    traffic(500);
    bench.cull_ready_pct = 100;
    bench.resolve_ready_pct = 0;
    bench.traffic_end_pm = 20;
    traffic(700);
    bench.resolve_ready_pct = 100;
    traffic(300);
    bench.cull_ready_pct = 50;
    bench.resolve_ready_pct = 50;
    traffic(1200);
    bench.resolve_ready_pct = 5;
    traffic(400);
    bench.resolve_ready_pct = 60;
    traffic(200);
    resolve_stalls();
    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  // RESOLVE PORT STALLS
  // resolve_ready low for 1, 2 and 30 cycles between runs held high, then toggling every cycle,
  // with tiles ending often enough that the stream seldom stops.
  task automatic resolve_stalls();
    int lows [3] = '{1, 2, 30};
    bench.check_resolve_stalls = 1;
    bench.resolve_ready_pct = 100;
    bench.cull_ready_pct = 100;
    bench.traffic_end_pm = 25;
    foreach (lows[i])
      repeat (lows[i] == 30 ? 12 : 60) begin
        repeat ($urandom_range(1, 40))
          bench.resolve_pattern.push_back(1'b1);
        repeat (lows[i])
          bench.resolve_pattern.push_back(1'b0);
      end
    repeat (300) begin
      bench.resolve_pattern.push_back(1'b0);
      bench.resolve_pattern.push_back(1'b1);
    end
    while (bench.resolve_pattern.size() > 0)
      traffic(1);
  endtask

  task automatic test_tile_end();
    tile_t tiles [9];

    // TILE_END right behind the last quad, then a new tile on the same address
    for (int gap = 1; gap <= 4; gap++) begin
      tile_t ending = bench.make_tile(10 + gap, 5);
      tile_t beside = bench.make_tile(20 + gap, 5);
      tile_t after = bench.make_tile(30 + gap, 5);
      for (int n = 0; n < 4; n++)
        bench.send(bench.quad_at(ending, 2, 5, 0, 16), 1);
      bench.send(bench.tile_end(ending), gap - 1);
      for (int n = 0; n < 4; n++)
        bench.send(bench.quad_at(beside, 2, 5, 0, 16));
      wait_sent();
      while (bench.model.required_tiles() > 0 || bench.in_tile)
        @(negedge clk);
      for (int n = 0; n < 4; n++)
        bench.send(bench.quad_at(after, 2, 5, 0, 16), 1);
      bench.send(bench.tile_end(after));
      bench.send(bench.tile_end(beside));
      settle();
    end

    // quads of new tiles while slices are resolving
    bench.resolve_ready_pct = 0;
    for (int i = 0; i < 8; i++) begin
      tiles[i] = bench.make_tile(100 + i, 7);
      bench.send(bench.random_quad(tiles[i]));
    end
    for (int i = 0; i < 4; i++)
      bench.send(bench.tile_end(tiles[i]));
    for (int n = 0; n < 40; n++)
      bench.send(bench.random_quad(bench.make_tile(200 + n % 4, 7)));
    for (int n = 0; n < 20; n++)
      bench.send(bench.random_quad(tiles[4 + n % 4]));
    cycles(300);
    bench.resolve_ready_pct = 70;
    wait_sent();
    bench.end_open_tiles();
    settle();
    bench.resolve_ready_pct = 100;

    // nine tiles: the oldest is ended, and its later quads open a new entry
    for (int i = 0; i < 9; i++) begin
      tiles[i] = bench.make_tile(300 + 8 * i, 0);
      for (int n = 0; n < 3; n++)
        bench.send(bench.random_quad(tiles[i]));
    end
    for (int n = 0; n < 6; n++)
      bench.send(bench.random_quad(tiles[0]));

    // a TILE_END for a tile never opened is dropped
    bench.send(bench.tile_end(bench.make_tile(4095, 4095)));
    for (int n = 0; n < 6; n++)
      bench.send(bench.random_quad(tiles[n % 9]));
    wait_sent();
    bench.end_open_tiles();
    settle();

    // TILE_END of the sixth tile, then a ninth tile, which waits for that slice and ends nothing
    for (int i = 0; i < 9; i++)
      tiles[i] = bench.make_tile(500 + i, 3);
    for (int i = 0; i < 8; i++)
      for (int n = 0; n < 3; n++)
        bench.send(bench.random_quad(tiles[i]));
    bench.send(bench.tile_end(tiles[5]));
    bench.send(bench.random_quad(tiles[8]));
    for (int n = 0; n < 8; n++)
      bench.send(bench.random_quad(tiles[n % 2 ? 0 : 8]));
    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  task automatic test_reset_top();
    bench.traffic_tiles = 3;
    bench.traffic_end_pm = 15;
    traffic(300);
    pulse_top_reset(3);
    traffic(300);

    // mid-resolve
    wait_sent();
    bench.end_open_tiles();
    bench.resolve_ready_pct = 70;
    wait_streaming(50);
    pulse_top_reset(2);
    traffic(200);

    // both resets together, then rst_n in mid-traffic with resolve stalled
    rst_n = 1'b0;
    srt_rst_n = 1'b0;
    traffic(2);
    bench.resolve_after_reset();
    traffic(1);
    rst_n = 1'b1;
    srt_rst_n = 1'b1;
    traffic(250);
    bench.resolve_ready_pct = 0;
    bench.traffic_end_pm = 50;
    traffic(150);
    pulse_top_reset(4);
    bench.resolve_ready_pct = 100;
    bench.traffic_end_pm = 15;
    traffic(200);

    // Both resets at their minimum length, then srt_clamp high at the first edge after them
    // only, or from the second edge on. The quad waiting at the port is taken at the second
    // edge after the resets in the first case alone. A clamp that rises after the resets is
    // cleared only after another slice reset.
    for (int late = 0; late < 2; late++) begin
      wait_sent();
      rst_n = 1'b0;
      srt_rst_n = 1'b0;
      cycles(1);
      bench.resolve_after_reset();
      cycles(1);
      rst_n = 1'b1;
      srt_rst_n = 1'b1;
      srt_clamp = late == 0;
      bench.send(bench.random_quad(bench.fresh_tile()));
      if (late == 0)
        bench.expect_accept = bench.cycle + 1 + 2;
      cycles(1);
      srt_clamp = late == 1;
      cycles(1);
      if (late == 1)
        power_up(2);
      traffic(100);
    end
    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  task automatic test_reset_slice();
    tile_t reused;
    bench.traffic_tiles = 3;
    bench.traffic_end_pm = 10;
    bench.traffic_config_pm = 20;
    traffic(300);
    pulse_slice_reset(3, 0);
    traffic(300);

    // mid-resolve, with a second TILE_END queued behind
    wait_sent();
    if (bench.model.open_tiles.size() < 2)
      bench.send(bench.random_quad(bench.fresh_tile()));
    bench.send(bench.random_quad(bench.fresh_tile()));
    wait_sent();
    reused = bench.open_tile(0);
    bench.end_open_tiles();
    bench.resolve_ready_pct = 60;
    wait_streaming(40);
    pulse_slice_reset(2, 0);
    bench.resolve_ready_pct = 100;

    // the lost tile again, which starts empty
    if (!bench.model.is_tainted(reused.x, reused.y))
      for (int n = 0; n < 8; n++)
        bench.send(bench.random_quad(reused));
    traffic(300);

    // culled quads in flight
    wait_sent();
    culled_stream(bench.fresh_tile(), bench.fresh_tile(), 40);
    pulse_slice_reset(2, 0);
    traffic(100);

    // long reset in mid-traffic with masks held back
    bench.cull_ready_pct = 20;
    traffic(100);
    pulse_slice_reset(6, 0);
    bench.cull_ready_pct = 100;
    traffic(300);
    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  task automatic test_reset_min();
    bench.traffic_tiles = 3;
    bench.traffic_end_pm = 15;
    bench.traffic_config_pm = 20;
    for (int n = 0; n < 10; n++) begin
      int kind = n % 3;
      bench.resolve_ready_pct = $urandom_range(1) ? 100 : 50;
      traffic($urandom_range(40, 200));
      if ($urandom_range(2) == 0) begin
        wait_sent();
        bench.end_open_tiles();
        if (bench.model.expected.size() > 0)
          wait_streaming($urandom_range(1, 200));
      end
      case (kind)
        0: pulse_top_reset(2);
        1: pulse_slice_reset(2, 0);
        default: pulse_slice_reset(2, 1);
      endcase
      traffic(60);
    end
    bench.resolve_ready_pct = 100;
    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  task automatic test_power();
    tile_t kept [3];
    int bypass_first;
    int bypass_cycles;
    bench.max_cycles = 60000;
    kept[0] = bench.make_tile(40, 40);
    kept[1] = bench.make_tile(41, 40);
    kept[2] = bench.make_tile(40, 41);

    // ended tiles ahead of open ones at the clamp, from an empty table
    for (int streaming = 0; streaming < NUM_SLICES; streaming++)
      clamp_order(streaming);

    // traffic, then power-down once idle
    bench.traffic_pool = '{kept[0], kept[1], kept[2]};
    bench.traffic_tiles = 3;
    bench.traffic_end_pm = 10;
    traffic(300);
    wait_sent();
    bench.end_open_tiles();
    wait_idle(6000);
    srt_clamp = 1'b1;
    cycles(3);

    // bypass at one quad per cycle, TILE_END dropped, CONTROL kept
    bench.send(bench.random_quad(kept[0]));
    wait_sent();
    bypass_first = bench.quads_accepted;
    bench.open_window();
    for (int n = 0; n < 120; n++) begin
      if (n == 40)
        bench.send(bench.tile_end(kept[1]));
      if (n == 60)
        bench.send(bench.control(0));
      if (n == 80)
        bench.send(bench.control(1));
      bench.send(bench.random_quad(kept[n % 3]));
    end
    wait_sent();
    bypass_cycles = bench.cycle - bench.window_start_cycle;
    if (bypass_cycles > bench.quads_accepted - bypass_first + 3 + 2)
      bench.fail($sformatf("bypass took %0d cycles for %0d quads and 3 packets", bypass_cycles,
                           bench.quads_accepted - bypass_first));
    power_up(3);

    // the same tiles start empty after power-up
    traffic(300);

    // clamp in mid-resolve, with quads in flight
    wait_sent();
    bench.end_open_tiles();
    bench.traffic_end_pm = 0;
    bench.resolve_ready_pct = 50;
    while (!bench.streaming(60))
      traffic(1);
    srt_clamp = 1'b1;
    traffic(80);
    power_up(2);
    bench.resolve_ready_pct = 100;
    bench.traffic_end_pm = 10;
    traffic(300);

    // srt_idle stays low while ended tiles wait for resolve_ready
    wait_sent();
    bench.end_open_tiles();
    settle();
    bench.resolve_ready_pct = 0;
    bench.send(bench.random_quad(kept[0]));
    bench.send(bench.random_quad(kept[1]));
    bench.send(bench.tile_end(kept[0]));
    bench.send(bench.tile_end(kept[1]));
    cycles(300);
    bench.resolve_ready_pct = 100;
    settle();
    wait_idle(40);

    // clamp with tiles open and nothing streaming, then bypass with masks held back
    traffic(200);
    wait_sent();
    bench.cull_ready_pct = 30;
    srt_clamp = 1'b1;
    traffic(150);
    bench.cull_ready_pct = 100;
    power_up(2);
    traffic(200);

    // culled quads in flight when the clamp rises, then culled quads in bypass
    wait_sent();
    culled_stream(kept[0], kept[2], 60);
    wait_quads(bench.quads_accepted + 8 * SLOTS + 30);
    srt_clamp = 1'b1;
    wait_sent();
    power_up(2);
    bench.traffic_end_pm = 10;
    traffic(100);
    wait_sent();
    bench.end_open_tiles();
    settle();

    // clamp at the acceptance of a culled quad, in each slice
    for (int slice = 0; slice < NUM_SLICES; slice++)
      clamp_at_acceptance(slice);
  endtask

  task automatic test_config();
    tile_t tile = bench.make_tile(7, 9);

    // cull enable off, then on again, on full lists
    for (int n = 0; n < SLOTS; n++)
      for (int address = 0; address < 4; address++)
        bench.send(bench.quad_fixed(tile, address, 0, '1, 10 + n));
    bench.send(bench.control(0));
    for (int address = 0; address < 4; address++)
      bench.send(bench.quad_fixed(tile, address, 0, 8'h0F, 900));
    bench.send(bench.control(1));
    for (int address = 0; address < 4; address++)
      bench.send(bench.quad_fixed(tile, address, 0, 8'hF0, 900));

    // reserved opcodes, some naming the open tile, change nothing
    for (int n = 0; n < 16; n++) begin
      logic [QUAD_W-1:0] data = bench.reserved_packet();
      if (n % 2) begin
        data[Q_TILE_X_LSB +: TILE_W] = tile.x;
        data[Q_TILE_Y_LSB +: TILE_W] = tile.y;
      end
      data[Q_CULL_EN] = 1'b0;
      bench.send(data);
      bench.send(bench.quad_fixed(tile, n % 8, 1, '1, 5 + n));
    end
    for (int address = 0; address < 4; address++)
      bench.send(bench.quad_fixed(tile, address, 0, 8'h01, 1000));
    bench.send(bench.tile_end(tile));
    settle();

    // every slice and bank, from an empty table
    every_slice_lists();

    // random mix
    bench.traffic_tiles = 4;
    bench.traffic_end_pm = 15;
    bench.traffic_config_pm = 120;
    traffic(1500);
    wait_sent();
    bench.send(bench.control(1));
    bench.end_open_tiles();
    settle();
  endtask

  task automatic test_random();
    for (int i = 0; i < 12; i++)
      bench.traffic_pool.push_back(bench.make_tile($urandom_range(3) == 0 ? 4095 - i : 4 * i, i % 3));
    bench.traffic_tiles = 10;
    bench.traffic_end_pm = 15;
    bench.traffic_config_pm = 40;
    bench.traffic_gap_pct = 20;
    for (int phase = 0; phase < 20; phase++) begin
      int cull_pick = $urandom_range(9);
      int resolve_pick = $urandom_range(9);
      bench.cull_ready_pct = cull_pick == 0 ? 0 : cull_pick <= 2 ? 40 : 100;
      bench.resolve_ready_pct = resolve_pick == 0 ? 10 : resolve_pick <= 3 ? 60 : 100;
      traffic($urandom_range(100, 300));
    end
    bench.cull_ready_pct = 100;
    bench.resolve_ready_pct = 100;
    wait_sent();
    bench.send(bench.control(1));
    bench.end_open_tiles();
    settle();
  endtask

  // Stretches of cull_ready low of exactly 1, 2 and 30 cycles at one quad per cycle, then held
  // low until quad_ready falls. Then two alternating tiles are led into the lock and out of it,
  // with every slice leading once.
  task automatic test_cull_stall();
    int lows [3] = '{1, 2, 30};
    tile_t first = bench.make_tile(70, 3);
    tile_t second = bench.make_tile(71, 3);
    bench.check_drain = 1;
    bench.check_credits = 1;
    fill_near(first, second, 64);
    feed(40);

    foreach (lows[i])
      for (int n = 0; n < (lows[i] == 30 ? 40 : 300); n++)
        stall(lows[i], $urandom_range(1, lows[i] == 30 ? 40 : 12));
    for (int n = 0; n < 300; n++)
      stall(lows[$urandom_range(2)], $urandom_range(1, 20));

    for (int n = 0; n < 30; n++) begin
      bench.cull_ready_pct = 0;
      while (quad_ready)
        feed(1);
      feed($urandom_range(5));
      bench.cull_ready_pct = 100;
      feed($urandom_range(1, 30));
    end

    feed(40);
    two_tile_rate("after the random stalls");

    // Every slice leads the lock once. Pairs kept open move the next pair up by two slices, since
    // a new tile takes the lowest-numbered free slice.
    pair_lock(first, second, "slice 0");
    pair_lock(second, first, "slice 1");
    for (int pair = 1; pair < NUM_SLICES / 2; pair++) begin
      tile_t lead = bench.make_tile(70 + 2 * pair, 3);
      tile_t other = bench.make_tile(71 + 2 * pair, 3);
      wait_sent();
      fill_near(lead, other, 4);
      wait_sent();
      if (bench.model.open_tiles.size() != 2 * pair + 2)
        bench.fail($sformatf("bench fault: %0d tiles open, expected %0d", bench.model.open_tiles.size(), 2 * pair + 2));
      pair_lock(lead, other, $sformatf("slice %0d", 2 * pair));
      pair_lock(other, lead, $sformatf("slice %0d", 2 * pair + 1));
    end

    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  // cull_ready low or toggling from the first edge after each reset, with quads offered in every
  // cycle: rst_n, srt_rst_n alone, and the power-up sequence (clamp, srt_rst_n, clamp cleared).
  task automatic test_cull_reset();
    bench.check_drain = 1;
    bench.check_credits = 1;
    bench.max_cycles = 80000;
    for (int round = 0; round < 24; round++) begin
      int kind = round % 3;
      int length = $urandom_range(2, kind == 0 ? 4 : 6);

      // Each round starts from an empty table. Spare tiles move the pair onto other slices.
      repeat ($urandom_range(2))
        bench.send(bench.random_quad(bench.fresh_tile()));
      fill_near(bench.fresh_tile(), bench.fresh_tile(), 4);
      bench.cull_ready_pct = $urandom_range(1) ? 100 : 60;
      feed($urandom_range(20, 150));
      bench.cull_ready_pct = 100;

      // Ahead of a slice reset or a clamp the quad port and the input buffer fall idle, and the
      // stream goes on to fresh tiles from the first edge after it, since the quads in flight may
      // reopen theirs. A quad held in the buffer through a clamp for want of a credit would be
      // dispatched to the slices after it, which the scoreboard does not follow.
      if (kind != 0) begin
        wait_sent();
        cycles(20);
      end
      cull_before_reset(kind);

      case (kind)
        0: begin
          rst_n = 1'b0;
          feed(length - 1);
          cull_after_reset();
          bench.resolve_after_reset();
          feed(1);
          rst_n = 1'b1;
          bench.expect_accept = bench.cycle + 1 + 3;
          fill_near(bench.fresh_tile(), bench.fresh_tile(), 4);
        end
        1: begin
          srt_rst_n = 1'b0;
          cycles(1);
          fill_near(bench.fresh_tile(), bench.fresh_tile(), 4);
          feed(length - 2);
          cull_after_reset();
          bench.resolve_after_reset();
          feed(1);
          srt_rst_n = 1'b1;
          bench.flush_tainted();
        end
        default: begin
          srt_clamp = 1'b1;
          cycles(1);
          stream_tiles[0] = bench.fresh_tile();
          stream_tiles[1] = bench.fresh_tile();
          feed($urandom_range(4, 40));
          srt_rst_n = 1'b0;
          feed(length - 1);
          cull_after_reset();
          bench.resolve_after_reset();
          feed(1);
          srt_rst_n = 1'b1;
          feed($urandom_range(1, 3));
          if ($urandom_range(1))
            cull_after_reset();
          feed(1);
          srt_clamp = 1'b0;
          bench.flush_tainted();
          fill_near(bench.fresh_tile(), bench.fresh_tile(), 4);
        end
      endcase

      feed($urandom_range(60, 150));
      bench.cull_pattern.delete();
      bench.cull_ready_pct = 100;
      wait_sent();
      bench.end_open_tiles();
      wait_sent();
      wait_idle(4000);
    end
    settle();
  endtask

  // TILE SEQUENCE NUMBER
  // Tiles of one to six quads, ended one after another. The quad port is kept a few tiles ahead
  // of the resolve port.
  task automatic sequence_tiles(int count);
    repeat (count) begin
      tile_t tile = bench.fresh_tile();
      repeat ($urandom_range(1, 6))
        bench.send(bench.random_quad(tile));
      bench.send(bench.tile_end(tile));
      while (bench.offers.size() > 16)
        @(negedge clk);
    end
  endtask

  // rst_n falls while resolve_ready holds a header at the port. The header is taken at the
  // first edge that samples rst_n low (when = 0), at the second (when = 1), or not at all, and
  // then the reset clears it. A quad waits at the port through the reset and must be taken at
  // the third edge after it.
  task automatic reset_at_header(int when);
    tile_t tile = bench.fresh_tile();
    int start = bench.cycle;
    bench.resolve_ready_pct = 0;
    bench.resolve_pattern.delete();
    bench.send(bench.random_quad(tile));
    bench.send(bench.tile_end(tile));
    while (!(bench.sent() && resolve_valid && resolve_data[R_HEADER] && !resolve_ready)) begin
      if (bench.cycle - start > 3000) begin
        bench.fail("bench fault: no header held at the resolve port");
        bench.finish_run();
      end
      @(negedge clk);
    end

    // resolve_ready for the two edges that sample rst_n low
    if (when == 0)
      bench.resolve_pattern = '{1'b1};
    else
      bench.resolve_pattern = '{1'b0, when == 1};
    cycles(1);
    bench.send(bench.random_quad(bench.fresh_tile()));
    rst_n = 1'b0;
    cycles(1);
    bench.resolve_after_reset();
    bench.resolve_ready_pct = 100;
    cycles(1);
    rst_n = 1'b1;
    bench.expect_accept = bench.cycle + 1 + 3;
  endtask

  // More than 256 tiles without rst_n, so that the number wraps, with resolve_ready stalls, a
  // slice reset in mid-resolve and with headers unsent, and a clamp in mid-resolve. Then rst_n
  // at a held header in three ways and in mid-traffic, each followed by tiles numbered from 0.
  task automatic test_sequence();
    int lows [3] = '{1, 2, 30};
    bench.check_sequence = 1;
    bench.check_resolve_stalls = 1;
    bench.max_cycles = 120000;

    // stalls of 1, 2 and 30 cycles, then toggling, over the first tiles
    foreach (lows[i])
      repeat (lows[i] == 30 ? 12 : 40) begin
        repeat ($urandom_range(1, 40))
          bench.resolve_pattern.push_back(1'b1);
        repeat (lows[i])
          bench.resolve_pattern.push_back(1'b0);
      end
    repeat (100) begin
      bench.resolve_pattern.push_back(1'b0);
      bench.resolve_pattern.push_back(1'b1);
    end
    sequence_tiles(40);
    while (bench.resolve_pattern.size() > 0)
      sequence_tiles(1);

    // slice reset in mid-resolve
    wait_sent();
    sequence_tiles(3);
    wait_streaming(50);
    pulse_slice_reset(2, 0);
    sequence_tiles(10);

    // slice reset with ended tiles whose headers are not yet sent
    wait_sent();
    settle();
    bench.resolve_ready_pct = 0;
    sequence_tiles(3);
    wait_sent();
    cycles(20);
    pulse_slice_reset(3, 0);
    bench.resolve_ready_pct = 100;
    sequence_tiles(10);

    // clamp in mid-resolve, with quads in flight
    wait_sent();
    bench.traffic_tiles = 3;
    bench.traffic_end_pm = 0;
    sequence_tiles(2);
    bench.resolve_ready_pct = 50;
    while (!bench.streaming(60))
      traffic(1);
    srt_clamp = 1'b1;
    traffic(40);
    power_up(2);
    bench.resolve_ready_pct = 100;
    wait_sent();
    bench.end_open_tiles();
    settle();

    // on past the wrap
    if (bench.model.headers < 262)
      sequence_tiles(262 - bench.model.headers);
    wait_sent();
    settle();

    // rst_n at a held header, the header cleared, taken at the first low edge, at the second
    for (int when = 2; when >= 0; when--) begin
      reset_at_header(when);
      sequence_tiles(3);
      wait_sent();
      bench.end_open_tiles();
      settle();
    end

    // rst_n in mid-traffic, with a tile streaming
    bench.traffic_end_pm = 30;
    bench.traffic_gap_pct = 0;
    traffic(200);
    while (!bench.streaming(100))
      traffic(1);
    pulse_top_reset(3);
    bench.expect_accept = bench.cycle + 1 + 3;
    traffic(300);
    wait_sent();
    bench.end_open_tiles();
    settle();
  endtask

  // MAIN
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", bench.max_cycles));
    void'($urandom(seed));
    $display("test %s seed %0d SLOTS %0d period %0.3f ns", bench.test_name, seed, SLOTS, period_ns);

    power_on();
    case (bench.test_name)
      "workload":     test_workload();
      "two_tile": begin
        test_latency();
        test_two_tile();
        test_one_tile();
      end
      "latency":      test_latency();
      "one_tile":     test_one_tile();
      "hazard": begin
        test_hazard();
        test_config();
      end
      "backpressure": test_backpressure();
      "tile_end":     test_tile_end();
      "reset_top": begin
        test_reset_top();
        test_reset_min();
      end
      "reset_slice":  test_reset_slice();
      "reset_min":    test_reset_min();
      "power":        test_power();
      "config":       test_config();
      "random":       test_random();
      "cull_stall":   test_cull_stall();
      "cull_reset":   test_cull_reset();
      "sequence":     test_sequence();
      default:        bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    bench.report_end();
  end

endmodule
