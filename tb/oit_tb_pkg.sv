package oit_tb_pkg;
  import oit_pkg::*;
  import oit_model_pkg::*;

  typedef struct packed {
    logic [TILE_W-1:0] y;
    logic [TILE_W-1:0] x;
  } tile_t;

  typedef struct {
    int                seq;
    logic [QUAD_W-1:0] data;
    bit                is_quad;
    bit                bypass;
    bit                cull_enable;
  } packet_record_t;

  typedef struct {
    int                seq;
    logic [CULL_W-1:0] mask;
    logic [CULL_W-1:0] alternative;
    bit                uncertain;
    int                cycle;
    int                start;         // last edge that held the cull port back
    int                ahead;         // masks ahead of it at that edge
  } cull_expect_t;

  typedef struct {
    logic [QUAD_W-1:0] data;
    int                delay;
  } offer_t;

  // Scoreboard, port driver and packet source of the top-level bench. It lives in a class so
  // that Verilator compiles each method once instead of inlining it at every call.
  class oit_bench;
    string test_name = "random";
    int    max_cycles = 40000;
    int    errors = 0;
    int    cycle = 0;
    int    events = 0;
    bit    finished = 0;

    // SCOREBOARD
    oit_model       model = new();
    packet_record_t inflight [$];     // accepted after the last packet known to have been dispatched
    cull_expect_t   cull_expected [$];
    tile_entry      candidates [$];
    int             packet_seq = 0;
    int             quads_accepted = 0;
    int             last_accept_cycle = -100;
    int             last_progress_cycle = 0;
    int             last_output_cycle = -100;
    int             tiles_done = 0;
    int             beat_count = 0;
    bit             in_tile = 0;
    bit             tile_failed = 0;
    bit             measure_latency = 0;
    int             latency_max = 0;
    int             latency_samples = 0;
    int             lost_tiles = 0;
    int             emptied_tiles = 0;
    int             uncertain_masks = 0;
    int             all_pass_masks = 0;
    int             first_accesses = 0;
    int             missed_first_accesses = 0;
    bit             after_reset = 0;

    // CULL PORT STALLS
    bit             check_drain = 0;       // every mask out within 12 cycles plus the masks ahead
    bit             check_credits = 0;     // a full stall holds exactly the queue and the input buffer
    int             expect_accept = -1;    // edge that must take the quad offered there
    int             cull_low_run = 0;
    int             port_stall_run = 0;
    int             quiet_run = 0;
    int             quads_in_row = 0;
    int             saturations = 0;
    bit             saturation_seen = 0;
    bit             credit_wait = 0;       // port full for want of credits, first transfer not yet seen
    int             credit_transfer = -1;
    int             credit_refills = 0;
    int             drain_checked = 0;

    // RESOLVE PORT STALLS
    bit             check_resolve_stalls = 0;  // every kind of stall below must have held a beat
    int             resolve_low_run = 0;       // edges with resolve_ready low and a beat offered
    int             resolve_toggle_run = 0;
    int             resolve_stalls_1 = 0;
    int             resolve_stalls_2 = 0;
    int             resolve_stalls_long = 0;   // 30 cycles or more
    int             resolve_toggles = 0;       // 10 edges or more of resolve_ready alternating
    int             resets_ended = 0;
    int             resolve_low_after_reset = 0;
    int             resolve_rate_edges = 0;
    int             resolve_rate_beats = 0;

    // TILE SEQUENCE NUMBER
    bit             check_sequence = 0;        // every case below must have occurred
    int             numbers_checked = 0;
    int             number_wraps = 0;          // headers numbered 0 after one numbered 255
    int             number_restarts = 0;       // first headers after an rst_n that followed other headers
    bit             restart_pending = 0;
    int             headers_first_low = 0;     // taken at the first edge that samples rst_n low
    int             headers_second_low = 0;    // taken at the second
    int             headers_cleared = 0;       // still offered at the second low edge, so cleared
    int             lost_headers = 0;          // headers of tiles completed with empty beats

    // Pin histories, bit 0 sampled at this edge. They start at 1 so that the checks of the
    // reset itself begin only with the first low sample.
    logic [7:0] rst_history = '1;
    logic [7:0] srt_history = '1;
    logic [7:0] slice_history = '1;   // rst_n & srt_rst_n
    logic [7:0] clamp_history = '1;
    logic [7:0] enable_history = '1;  // clamp enable register, one edge behind the clamp request
    bit         reset_acted = 0;      // outputs are judged only once the power-on reset has cleared them

    logic                 last_cull_valid = 0;
    logic                 last_cull_ready = 0;
    logic [CULL_W-1:0]    last_cull_mask = '0;
    logic                 last_resolve_valid = 0;
    logic                 last_resolve_ready = 0;
    logic [RESOLVE_W-1:0] last_resolve_data = '0;

    // DRIVER
    offer_t            offers [$];
    bit                offering = 0;
    bit                waiting = 0;
    int                gap_left = 0;
    logic [QUAD_W-1:0] offer_data = '0;
    int                offer_since = 0;
    int                cull_ready_pct = 100;
    int                resolve_ready_pct = 100;
    bit                cull_pattern [$];    // cull_ready values to drive ahead of cull_ready_pct
    bit                resolve_pattern [$]; // resolve_ready values to drive ahead of resolve_ready_pct
    logic              drive_valid = 0;
    logic [QUAD_W-1:0] drive_data = '0;
    logic              drive_cull_ready = 0;
    logic              drive_resolve_ready = 0;

    // PACKET SOURCE
    int    fresh_count = 0;
    int    traffic_tiles = 3;         // open tiles aimed at
    int    traffic_end_pm = 10;       // TILE_END per mille of packets
    int    traffic_config_pm = 0;
    int    traffic_gap_pct = 10;
    tile_t traffic_pool [$];          // tiles to draw from, fresh tiles when empty

    // RATE WINDOW
    int  window_start_cycle = 0;
    int  window_start_count = 0;

    // EDGE LOGS
    bit  log_edges = 0;
    int  accept_edges [$];            // edges that took a quad
    int  cull_edges [$];              // edges of cull port transfers

    // RUN CONTROL
    function void finish_run();
      if (finished)
        return;
      finished = 1;
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    endfunction

    function void fail(string message);
      if (finished)
        return;
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 20)
        finish_run();
    endfunction

    // QUAD PORT
    function void accept_packet(logic [QUAD_W-1:0] data);
      packet_record_t record;
      bit bypass;
      bypass = enable_history[1] || enable_history[0];
      packet_seq++;
      record.seq = packet_seq;
      record.data = data;
      record.is_quad = !data[Q_TYPE];
      record.bypass = bypass;
      record.cull_enable = model.cull_enable;
      if (!data[Q_TYPE]) begin
        cull_expect_t entry;
        entry.seq = packet_seq;
        entry.alternative = '0;
        entry.uncertain = 0;
        entry.cycle = cycle;
        entry.start = cycle;
        entry.ahead = cull_expected.size();
        if (bypass) begin
          entry.mask = '0;
        end else begin
          if (model.is_tainted(packet_tile_x(data), packet_tile_y(data)))
            fail("bench fault: quad sent to a tile that a lost quad may have opened");
          entry.mask = model.quad(data, packet_seq, cycle);
        end
        cull_expected.push_back(entry);
        quads_accepted++;
        if (log_edges)
          accept_edges.push_back(cycle);
      end else begin
        void'(model.configuration(data, packet_seq, bypass));
      end
      quads_in_row = data[Q_TYPE] ? 0 : quads_in_row + 1;
      inflight.push_back(record);
      last_accept_cycle = cycle;
    endfunction

    function void retire_inflight(int seq);
      while (inflight.size() > 0 && inflight[0].seq <= seq)
        void'(inflight.pop_front());
    endfunction

    // CULL PORT
    function void take_cull(logic [CULL_W-1:0] mask);
      cull_expect_t entry;
      int latency;
      if (cull_expected.size() == 0) begin
        fail($sformatf("cull mask %h offered with no quad outstanding", mask));
        return;
      end
      entry = cull_expected.pop_front();
      retire_inflight(entry.seq);
      if (log_edges)
        cull_edges.push_back(cycle);
      if (mask != entry.mask && !(entry.uncertain && (mask == '0 || mask == entry.alternative))) begin
        string either = entry.uncertain ? " or all-pass" : "";
        fail($sformatf("cull mask of quad %0d: expected %h%s, seen %h", entry.seq, entry.mask, either, mask));
      end
      if (entry.uncertain) begin
        uncertain_masks++;
        if (mask == '0 && entry.mask != '0)
          all_pass_masks++;
      end
      latency = cycle - entry.cycle;
      if (measure_latency) begin
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != 10)
          fail($sformatf("uncontended cull latency of quad %0d is %0d cycles, specified 10", entry.seq,
                         latency));
      end
    endfunction

    // RESOLVE PORT
    function void take_header(logic [RESOLVE_W-1:0] beat);
      logic [TILE_W-1:0] x = beat[R_TILE_X_LSB +: TILE_W];
      logic [TILE_W-1:0] y = beat[R_TILE_Y_LSB +: TILE_W];
      logic [SEQUENCE_W-1:0] number = beat[SEQUENCE_LSB +: SEQUENCE_W];
      int since_reset = model.headers;
      logic [SEQUENCE_W-1:0] expected_number = model.header_number();
      if (in_tile)
        fail($sformatf("header beat after %0d pixel beats of a tile", beat_count));
      if (beat != header_beat(x, y, number))
        fail($sformatf("header beat %h has bits outside its fields", beat));

      // Headers taken at the first two edges that sample rst_n low carry their number from
      // before, and the count since rst_n restarts after them.
      numbers_checked++;
      if (number != expected_number)
        fail($sformatf("header of tile (%0d,%0d) carries tile sequence number %0d, expected %0d (%0d headers since rst_n)",
                       x, y, number, expected_number, since_reset));
      if (since_reset > 0 && expected_number == 0)
        number_wraps++;
      if (restart_pending && since_reset == 0)
        number_restarts++;
      restart_pending = 0;
      if (!rst_history[0] && rst_history[1])
        headers_first_low++;
      if (!rst_history[0] && !rst_history[1])
        headers_second_low++;
      model.find_candidates(x, y, candidates);
      in_tile = 0;
      if (candidates.size() == 0) begin
        if (model.expected.size() == 0)
          fail($sformatf("tile (%0d,%0d) resolved with no tile ended", x, y));
        else
          fail($sformatf("tile (%0d,%0d) resolved, expected tile (%0d,%0d) next", x, y,
                         model.expected[0].x, model.expected[0].y));
        return;
      end
      foreach (candidates[i]) begin
        candidates[i].diverged = 0;
        candidates[i].fits = 1;
        candidates[i].progress = 0;
      end
      in_tile = 1;
      tile_failed = 0;
      beat_count = 0;
    endfunction

    function void take_pixel(logic [RESOLVE_W-1:0] beat);
      bit any = 0;
      if (!in_tile) begin
        fail($sformatf("pixel beat %h outside a tile", beat));
        return;
      end
      if (beat[R_LAST] != (beat_count == PIXEL_BEATS - 1))
        fail($sformatf("tile (%0d,%0d) pixel beat %0d has last flag %0d", candidates[0].x, candidates[0].y,
                       beat_count, beat[R_LAST]));
      foreach (candidates[i])
        if (candidates[i].fits) begin
          candidates[i].fits = candidates[i].beat_fits(beat_count, beat);
          candidates[i].progress = beat_count + 1;
          any |= candidates[i].fits;
        end
      if (!any && !tile_failed) begin
        tile_failed = 1;
        fail($sformatf("tile (%0d,%0d) pixel beat %0d (quad %0d pixel %0d): expected %h%s, seen %h",
                       candidates[0].x, candidates[0].y, beat_count, beat_count / 4, beat_count % 4,
                       pixel_beat(candidates[0].pixel[beat_count], beat_count == PIXEL_BEATS - 1),
                       candidates[0].lost ? " or empty" : "", beat));
      end
      beat_count++;
      if (beat_count == PIXEL_BEATS) begin
        tile_entry chosen = candidates[0];
        foreach (candidates[i])
          if (candidates[i].fits) begin
            chosen = candidates[i];
            break;
          end
        if (!chosen.lost && chosen.end_seq >= 0)
          retire_inflight(chosen.end_seq);
        if (chosen.lost) begin
          lost_tiles++;
          lost_headers++;
        end
        if (chosen.diverged)
          emptied_tiles++;
        model.retire(chosen);
        candidates.delete();
        in_tile = 0;
        tiles_done++;
      end
    endfunction

    // EVENTS
    function void clear_scoreboard();
      if (model.headers > 0)
        restart_pending = 1;
      model.clear();
      inflight.delete();
      cull_expected.delete();
      candidates.delete();
      in_tile = 0;
    endfunction

    // Packets after the frontier may have been dispatched before or after the event. Only the
    // last few can be anywhere but the cull queue: two in the input buffer and one for each of
    // the eight edges from dispatch to the return collect register, with two to spare.
    function void lose_in_flight(bit slice_reset);
      int frontier = packet_seq;
      int group;
      events++;
      if (inflight.size() > 0)
        frontier = inflight[inflight.size() > 12 ? inflight.size() - 12 : 0].seq - 1;
      foreach (cull_expected[i])
        if (cull_expected[i].seq > frontier)
          cull_expected[i].uncertain = 1;

      // A quad taken at the edge that first samples srt_clamp high is dispatched no earlier than
      // the edge at which the clamps go on, so it is bypassed or its result is clamped.
      if (!slice_reset)
        foreach (cull_expected[i])
          if (cull_expected[i].cycle == cycle - 1) begin
            cull_expected[i].mask = '0;
            cull_expected[i].uncertain = 0;
          end
      group = model.lose_tiles(frontier, !slice_reset);
      model.publish_tainted(group);
      model.tainted.delete();
      if (slice_reset) begin
        foreach (inflight[i])
          if (inflight[i].seq > frontier && inflight[i].is_quad && !inflight[i].bypass) begin
            logic [CULL_W-1:0] alternative = model.add_uncertain(inflight[i].data, inflight[i].cull_enable);
            foreach (cull_expected[j])
              if (cull_expected[j].seq == inflight[i].seq)
                cull_expected[j].alternative = alternative;
          end
        model.publish_tainted(group);
      end
    endfunction

    // IDLE
    // The delay of srt_idle is not specified. It must be low from the third cycle after a tile
    // opens until fewer than 16 beats of every ended tile are left to come out, more than the
    // resolve queue and its pipeline hold, and high after eight quiet cycles.
    function void check_idle(logic srt_idle);
      bit busy = 0;
      bit quiet;
      if (!reset_acted || rst_history[3:0] != 4'hF)
        return;
      foreach (model.open_tiles[i])
        if (model.open_tiles[i].open_cycle <= cycle - 3)
          busy = 1;
      foreach (model.expected[i])
        if (!model.expected[i].optional && model.expected[i].progress < PIXEL_BEATS - 16 &&
            model.expected[i].open_cycle <= cycle - 3)
          busy = 1;
      if (busy && srt_idle)
        fail("srt_idle high while a tile is open or not yet streamed");
      quiet = cycle - last_accept_cycle >= 8 && cycle - last_output_cycle >= 8 &&
              cull_expected.size() == 0 && model.expected.size() == 0 && !in_tile &&
              model.open_tiles.size() == 0 && model.tainted.size() == 0 &&
              rst_history == '1 && slice_history == '1;
      if (quiet && !srt_idle)
        fail("srt_idle low with no work in the block");
    endfunction

    // CULL DRAIN AND CREDITS
    // Once cull_ready stays high, a mask leaves within the uncontended limit of 12 cycles plus one
    // cycle for each mask ahead of it, counted from its acceptance or from the last edge that held
    // the port back (cull_ready low, a reset or a clamp change). With cull_ready low long enough
    // for every credit to come home and the quad port refusing a quad, the 16 credits of the cull
    // queue and the two entries of the input buffer are exactly what is held. The first transfer
    // after that, at edge k, returns its credit at k+1, so no quad is taken before k+3.
    function void check_cull_flow(logic quad_valid, logic quad_ready, logic cull_ready, bit transfer,
                                  bit taken);
      bit held = !cull_ready || rst_history[4:0] != '1 || slice_history[4:0] != '1 ||
                 enable_history[0] != enable_history[1];
      cull_low_run = cull_ready ? 0 : cull_low_run + 1;
      port_stall_run = (quad_valid && !quad_ready) ? port_stall_run + 1 : 0;
      quiet_run = (rst_history[4:0] != '1 || slice_history[4:0] != '1 || enable_history[0] != enable_history[1]) ?
                  0 : quiet_run + 1;
      if (held)
        foreach (cull_expected[i]) begin
          cull_expected[i].start = cycle;
          cull_expected[i].ahead = i;
        end
      if (check_drain && cull_expected.size() > 0) begin
        drain_checked++;
        if (cycle - cull_expected[0].start == 12 + cull_expected[0].ahead + 1)
          fail($sformatf("mask of quad %0d not out within %0d cycles of edge %0d with %0d masks ahead",
                         cull_expected[0].seq, 12 + cull_expected[0].ahead, cull_expected[0].start,
                         cull_expected[0].ahead));
      end
      if (credit_wait && quiet_run == 0)
        credit_wait = 0;
      if (credit_wait && transfer && credit_transfer < 0)
        credit_transfer = cycle;
      if (credit_wait && taken) begin
        credit_wait = 0;
        credit_refills++;
        if (credit_transfer < 0 || cycle < credit_transfer + 3)
          fail($sformatf("quad taken at edge %0d after a full stall, first transfer at edge %0d, expected edge %0d at the earliest",
                         cycle, credit_transfer, credit_transfer + 3));
      end
      if (port_stall_run == 0)
        saturation_seen = 0;
      if (check_credits && !saturation_seen && port_stall_run >= 2 && cull_low_run >= 10 && quiet_run >= 10 &&
          quads_in_row >= 2) begin
        saturation_seen = 1;
        saturations++;
        credit_wait = 1;
        credit_transfer = -1;
        if (cull_expected.size() != 18)
          fail($sformatf("%0d quads held with cull_ready low and quad_ready low, expected 18 (16 cull queue credits and two input buffer entries)",
                         cull_expected.size()));
      end
    endfunction

    // RESOLVE STREAM
    // Inside a tile, from its first pixel beat on, the stream keeps one beat per cycle while
    // resolve_ready is high, whatever stalls came before. The eight queue credits must cover the
    // credit return, so any gap here is a credit shortfall. Edges near a reset or a clamp change
    // are left out.
    function void check_resolve_flow(logic resolve_valid, logic resolve_ready);
      bit stable = rst_history == '1 && slice_history == '1 &&
                   (enable_history == '0 || enable_history == '1);
      if (resolve_valid && !resolve_ready) begin
        resolve_low_run++;
      end else if (resolve_low_run > 0) begin
        if (resolve_low_run == 1)
          resolve_stalls_1++;
        else if (resolve_low_run == 2)
          resolve_stalls_2++;
        else if (resolve_low_run >= 30)
          resolve_stalls_long++;
        resolve_low_run = 0;
      end
      if (resolve_valid && resolve_ready != last_resolve_ready) begin
        resolve_toggle_run++;
        if (resolve_toggle_run == 10)
          resolve_toggles++;
      end else begin
        resolve_toggle_run = 0;
      end
      if (stable && in_tile && beat_count >= 1 && resolve_ready) begin
        resolve_rate_edges++;
        if (resolve_valid)
          resolve_rate_beats++;
        else
          fail($sformatf("resolve stream of tile (%0d,%0d) stopped after pixel beat %0d with resolve_ready high, one beat per cycle specified",
                         candidates[0].x, candidates[0].y, beat_count - 1));
      end
    endfunction

    // first edge that samples a reset pin high
    function void count_reset_end(logic resolve_ready);
      if (!(rst_history[1:0] == 2'b01 || slice_history[1:0] == 2'b01))
        return;
      resets_ended++;
      if (!resolve_ready)
        resolve_low_after_reset++;
    endfunction

    // Called one cycle ahead of a release: resolve_ready low at the first edge that samples the
    // reset pin high, then a short stall, a long one or toggling.
    function void resolve_after_reset();
      resolve_pattern.delete();
      resolve_pattern.push_back(1'b0);
      case ($urandom_range(3))
        0: ;
        1: resolve_pattern.push_back(1'b0);
        2: repeat (29) resolve_pattern.push_back(1'b0);
        default: repeat (10) begin
          resolve_pattern.push_back(1'b1);
          resolve_pattern.push_back(1'b0);
        end
      endcase
    endfunction

    // EDGE
    // Called at every rising edge with the values that the DUT sees and drives at that edge.
    function void step(logic rst_n, logic srt_rst_n, logic srt_clamp, logic quad_valid,
                       logic [QUAD_W-1:0] quad_data, logic quad_ready, logic cull_valid,
                       logic [CULL_W-1:0] cull_mask, logic cull_ready, logic resolve_valid,
                       logic [RESOLVE_W-1:0] resolve_data, logic resolve_ready, logic srt_idle);
      bit taken = 0;

      if (finished)
        return;
      cycle++;
      rst_history = {rst_history[6:0], rst_n};
      srt_history = {srt_history[6:0], srt_rst_n};
      slice_history = {slice_history[6:0], rst_n & srt_rst_n};
      clamp_history = {clamp_history[6:0], srt_clamp};
      enable_history = {enable_history[6:0], rst_history[1] ? clamp_history[1] : 1'b1};
      if (!rst_history[2])
        reset_acted = 1;

      // Ports in reset. With rst_n sampled low from edge a to edge b-1, the top's reset register
      // clears the output queues at edge a+1, so transfers at edges a and a+1 complete as usual
      // and nothing is offered from edge a+2. quad_ready is low from edge a+1, and no quad is
      // taken before edge b+3, or b+2 when srt_clamp is sampled high at edge b. With the clamp
      // enable off, no quad is taken while a stage of the slice reset is asserted.
      if ((!rst_history[1] || !rst_history[2]) && quad_ready)
        fail("quad_ready high in rst_n");
      if (!rst_history[2] && (cull_valid || resolve_valid))
        fail($sformatf("output offered in rst_n: cull_valid %0d resolve_valid %0d", cull_valid, resolve_valid));
      if (!rst_history[3] && !clamp_history[2] && quad_ready)
        fail("quad_ready high at the second edge after rst_n with srt_clamp low at the first");
      if (enable_history[4:1] == 4'h0 && slice_history[3:1] != 3'b111 && quad_ready)
        fail("quad_ready high while a stage of the slice reset is asserted");

      // output handshakes
      if (reset_acted && rst_history[2] && last_cull_valid && !last_cull_ready &&
          (!cull_valid || cull_mask != last_cull_mask))
        fail($sformatf("cull offer %h withdrawn or changed before transfer", last_cull_mask));
      if (reset_acted && rst_history[2] && last_resolve_valid && !last_resolve_ready &&
          (!resolve_valid || resolve_data != last_resolve_data))
        fail($sformatf("resolve offer %h withdrawn or changed before transfer", last_resolve_data));

      if (reset_acted && rst_history[2])
        check_resolve_flow(resolve_valid, resolve_ready);
      count_reset_end(resolve_ready);

      if (reset_acted && rst_history[2]) begin
        if (cull_valid && cull_ready) begin
          take_cull(cull_mask);
          last_progress_cycle = cycle;
          last_output_cycle = cycle;
        end else if (cull_valid && cull_expected.size() == 0) begin
          fail($sformatf("cull mask %h offered with no quad outstanding", cull_mask));
        end
        if (resolve_valid && resolve_ready) begin
          if (resolve_data[R_HEADER])
            take_header(resolve_data);
          else
            take_pixel(resolve_data);
          last_progress_cycle = cycle;
          last_output_cycle = cycle;
        end else if (resolve_valid && !in_tile && model.expected.size() == 0) begin
          fail($sformatf("resolve beat %h offered with no tile ended", resolve_data));
        end
        if (rst_history[1:0] == 2'b00 && resolve_valid && !resolve_ready && resolve_data[R_HEADER])
          headers_cleared++;
      end

      // first cycle of quad_ready after a reset
      if (!rst_n || !srt_rst_n)
        after_reset = 1;
      else if (after_reset && quad_ready) begin
        after_reset = 0;
        if (quad_valid)
          first_accesses++;
        else
          missed_first_accesses++;
      end

      if (expect_accept == cycle) begin
        expect_accept = -1;
        if (!(quad_valid && quad_ready))
          fail($sformatf("quad offered at edge %0d after rst_n not taken (quad_valid %0d quad_ready %0d)",
                         cycle, quad_valid, quad_ready));
      end

      if (quad_valid && quad_ready) begin
        taken = 1;
        last_progress_cycle = cycle;
        if (rst_history[1:0] == 2'b11)
          accept_packet(quad_data);
      end
      if (cull_expected.size() > 18)
        fail($sformatf("%0d quads without their masks, more than the cull queue and input buffer hold",
                       cull_expected.size()));

      if (!rst_history[1])
        clear_scoreboard();
      else if (!rst_n)
        ;
      else if (enable_history[0] && !enable_history[1])
        lose_in_flight(0);
      else if (!srt_rst_n && srt_history[1] && !enable_history[0] && !enable_history[1])
        lose_in_flight(1);

      if (reset_acted && rst_history[2])
        check_cull_flow(quad_valid, quad_ready, cull_ready, cull_valid && cull_ready, taken);
      check_idle(srt_idle);

      last_cull_valid = cull_valid;
      last_cull_ready = cull_ready;
      last_cull_mask = cull_mask;
      last_resolve_valid = resolve_valid;
      last_resolve_ready = resolve_ready;
      last_resolve_data = resolve_data;

      // watchdogs
      if (cycle >= max_cycles) begin
        fail("watchdog: cycle limit reached");
        finish_run();
      end
      if (!offering && cull_expected.size() == 0 && !in_tile && model.required_tiles() == 0)
        last_progress_cycle = cycle;
      if (cycle - last_progress_cycle > 3000) begin
        fail("watchdog: no transfer for 3000 cycles with work outstanding");
        finish_run();
      end

      // next offer
      if (taken)
        offering = 0;
      if (!offering && !waiting && offers.size() > 0) begin
        gap_left = offers[0].delay;
        waiting = 1;
      end
      if (waiting) begin
        if (gap_left == 0) begin
          offer_t next = offers.pop_front();
          waiting = 0;
          offering = 1;
          offer_data = next.data;
          offer_since = cycle;
        end else begin
          gap_left--;
        end
      end
      if (offering && cycle - offer_since > 3000) begin
        fail("watchdog: quad port held off for 3000 cycles");
        finish_run();
      end

      drive_valid = offering;
      drive_data = offer_data;
      if (!offering)
        drive_data = QUAD_W'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      if (cull_pattern.size() > 0)
        drive_cull_ready = cull_pattern.pop_front();
      else
        drive_cull_ready = cull_ready_pct >= 100 || $urandom_range(99) < cull_ready_pct;
      if (resolve_pattern.size() > 0)
        drive_resolve_ready = resolve_pattern.pop_front();
      else
        drive_resolve_ready = resolve_ready_pct >= 100 || $urandom_range(99) < resolve_ready_pct;
    endfunction

    // STATUS FOR THE TESTS
    function void send(logic [QUAD_W-1:0] data, int delay = 0);
      offer_t entry;
      entry.data = data;
      entry.delay = delay;
      offers.push_back(entry);
    endfunction

    function bit sent();
      return offers.size() == 0 && !offering && !waiting;
    endfunction

    function bit all_out();
      return sent() && cull_expected.size() == 0 && !in_tile && model.required_tiles() == 0;
    endfunction

    function bit streaming(int beats);
      return in_tile && beat_count >= beats;
    endfunction

    function void open_window();
      window_start_cycle = cycle;
      window_start_count = quads_accepted;
    endfunction

    // accepted quads per 100 cycles since the window opened
    function int window_rate();
      return (quads_accepted - window_start_count) * 100 / (cycle - window_start_cycle);
    endfunction

    function void report_latency();
      $display("FIGURE cull_latency_cycles %0d", latency_max);
    endfunction

    function void report_end();
      if (model.expected.size() > model.required_tiles())
        $display("note: %0d optional tiles did not come out", model.expected.size() - model.required_tiles());
      $display("%0d quads, %0d tiles, %0d clamp or slice reset events", quads_accepted, tiles_done, events);
      if (events > 0)
        $display("%0d lost tiles, %0d of them cut short, %0d masks in flight, %0d of them all-pass",
                 lost_tiles, emptied_tiles, uncertain_masks, all_pass_masks);
      if (check_drain || check_credits)
        $display("cull port: %0d full stalls held 18 quads, %0d refills timed, drain limit checked at %0d edges",
                 saturations, credit_refills, drain_checked);
      $display("resolve port: %0d of %0d edges with resolve_ready high inside a tile carried a beat; stalls holding a beat: %0d of 1 cycle, %0d of 2, %0d of 30 or more, %0d toggled runs",
               resolve_rate_beats, resolve_rate_edges, resolve_stalls_1, resolve_stalls_2, resolve_stalls_long,
               resolve_toggles);
      if (resets_ended > 0)
        $display("resolve_ready low at the first edge after %0d of %0d reset releases", resolve_low_after_reset,
                 resets_ended);
      if (check_resolve_stalls && (resolve_stalls_1 == 0 || resolve_stalls_2 == 0 || resolve_stalls_long == 0 ||
                                   resolve_toggles == 0 || resolve_rate_edges == 0))
        fail("bench fault: a resolve_ready stall of 1, 2 or 30 cycles, a toggled run or a checked stream did not occur");
      if (first_accesses + missed_first_accesses > 0)
        $display("first cycle of quad_ready after a reset: %0d with a packet offered, %0d without",
                 first_accesses, missed_first_accesses);
      $display("tile sequence: %0d numbers checked, %0d wraps from 255 to 0, %0d restarts at 0 after rst_n, %0d headers taken at the first edge of rst_n, %0d at the second, %0d cleared, %0d of lost tiles",
               numbers_checked, number_wraps, number_restarts, headers_first_low, headers_second_low,
               headers_cleared, lost_headers);
      if (check_sequence && (number_wraps == 0 || number_restarts == 0 || headers_first_low == 0 ||
                             headers_second_low == 0 || headers_cleared == 0 || lost_headers == 0))
        fail("bench fault: a wrap, a restart after rst_n, a header at the first or second edge of rst_n, a cleared header or a lost tile's header did not occur");
      finish_run();
    endfunction

    // PACKETS
    function tile_t make_tile(int x, int y);
      tile_t tile;
      tile.x = TILE_W'(x);
      tile.y = TILE_W'(y);
      return tile;
    endfunction

    function tile_t fresh_tile();
      fresh_count++;
      return make_tile(1024 + 37 * fresh_count, 2048 + fresh_count);
    endfunction

    function tile_t open_tile(int index);
      return make_tile(int'(model.open_tiles[index].x), int'(model.open_tiles[index].y));
    endfunction

    function logic [MASK_W-1:0] random_mask();
      int pick = $urandom_range(9);
      if (pick == 0)
        return '0;
      if (pick <= 4)
        return '1;
      return MASK_W'($urandom);
    endfunction

    function logic [QUAD_W-1:0] quad_at(tile_t tile, int quad_x, int quad_y, int depth_base = 0,
                                        int depth_range = 64);
      logic [4*MASK_W-1:0] masks;
      logic [4*DEPTH_W-1:0] depths;
      logic [QUAD_W-1:0] data;
      for (int p = 0; p < 4; p++) begin
        masks[MASK_W*p +: MASK_W] = random_mask();
        depths[DEPTH_W*p +: DEPTH_W] = DEPTH_W'(depth_base + $urandom_range(depth_range - 1));
      end
      data = make_quad(tile.x, tile.y, 3'(quad_x), 3'(quad_y), PTR_W'($urandom), masks, depths);
      data[Q_TYPE - 1] = 1'($urandom);
      return data;
    endfunction

    function logic [QUAD_W-1:0] random_quad(tile_t tile, int depth_range = 64);
      return quad_at(tile, $urandom_range(7), $urandom_range(7), 0, depth_range);
    endfunction

    // Every pixel with the same mask, depths one apart.
    function logic [QUAD_W-1:0] quad_fixed(tile_t tile, int quad_x, int quad_y, logic [MASK_W-1:0] mask,
                                           int depth);
      logic [4*MASK_W-1:0] masks;
      logic [4*DEPTH_W-1:0] depths;
      for (int p = 0; p < 4; p++) begin
        masks[MASK_W*p +: MASK_W] = mask;
        depths[DEPTH_W*p +: DEPTH_W] = DEPTH_W'(depth + p);
      end
      return make_quad(tile.x, tile.y, 3'(quad_x), 3'(quad_y), PTR_W'($urandom), masks, depths);
    endfunction

    function logic [QUAD_W-1:0] tile_end(tile_t tile);
      logic [QUAD_W-1:0] data = make_config(OP_TILE_END, tile.x, tile.y, 1'b0);
      data[Q_TYPE - 1] = 1'($urandom);
      return data;
    endfunction

    function logic [QUAD_W-1:0] control(bit enable);
      logic [QUAD_W-1:0] data = make_config(OP_CONTROL, TILE_W'($urandom), TILE_W'($urandom), enable);
      data[Q_TYPE - 1] = 1'($urandom);
      return data;
    endfunction

    function logic [QUAD_W-1:0] reserved_packet();
      logic [3:0] opcode;
      do
        opcode = 4'($urandom);
      while (opcode == OP_TILE_END || opcode == OP_CONTROL);
      return make_config(opcode, TILE_W'($urandom), TILE_W'($urandom), 1'($urandom));
    endfunction

    function void end_open_tiles();
      tile_t tiles [$];
      foreach (model.open_tiles[i])
        tiles.push_back(open_tile(i));
      foreach (tiles[i])
        send(tile_end(tiles[i]));
    endfunction

    // A lost quad may have opened a tile that the slice reset did not reach. A TILE_END closes
    // each such tile before anything else is sent to it.
    function void flush_tainted();
      tile_t tiles [$];
      foreach (model.tainted[key])
        tiles.push_back(make_tile(int'(model.tainted[key].x), int'(model.tainted[key].y)));
      foreach (tiles[i])
        send(tile_end(tiles[i]));
    endfunction

    // RANDOM TRAFFIC
    function tile_t traffic_new_tile();
      tile_t tile;
      if (traffic_pool.size() > 0)
        tile = traffic_pool[$urandom_range(traffic_pool.size() - 1)];
      else
        tile = fresh_tile();
      if (model.is_tainted(tile.x, tile.y))
        tile = fresh_tile();
      return tile;
    endfunction

    function logic [QUAD_W-1:0] traffic_packet();
      int pick = $urandom_range(999);
      int open_count = model.open_tiles.size();
      if (pick < traffic_end_pm) begin
        if (open_count > 0 && $urandom_range(7) != 0)
          return tile_end(open_tile($urandom_range(open_count - 1)));
        return tile_end(traffic_new_tile());
      end
      if (pick < traffic_end_pm + traffic_config_pm) begin
        if ($urandom_range(3) == 0)
          return reserved_packet();
        return control($urandom_range(3) != 0);
      end
      if (open_count == 0 || (open_count < traffic_tiles && $urandom_range(15) == 0))
        return random_quad(traffic_new_tile());
      return random_quad(open_tile($urandom_range(open_count - 1)));
    endfunction

    // Packets are made one at a time as the port takes them, so that each choice sees the
    // model as it stands.
    function void traffic_cycle();
      if (offers.size() == 0 && !waiting)
        send(traffic_packet(), ($urandom_range(99) < traffic_gap_pct) ? $urandom_range(1, 4) : 0);
    endfunction
  endclass

endpackage
