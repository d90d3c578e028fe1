package oit_model_pkg;
  import oit_pkg::*;

  // PACKET FIELDS
  function automatic logic [TILE_W-1:0] packet_tile_x(logic [QUAD_W-1:0] data);
    return data[Q_TILE_X_LSB +: TILE_W];
  endfunction

  function automatic logic [TILE_W-1:0] packet_tile_y(logic [QUAD_W-1:0] data);
    return data[Q_TILE_Y_LSB +: TILE_W];
  endfunction

  function automatic int tile_key(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y);
    return int'({y, x});
  endfunction

  function automatic logic [3:0] packet_opcode(logic [QUAD_W-1:0] data);
    return data[Q_OPCODE_LSB +: 4];
  endfunction

  function automatic logic [QUAD_W-1:0] make_quad(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y,
                                                  logic [2:0] quad_x, logic [2:0] quad_y,
                                                  logic [PTR_W-1:0] ptr, logic [4*MASK_W-1:0] masks,
                                                  logic [4*DEPTH_W-1:0] depths);
    logic [QUAD_W-1:0] data = '0;
    data[Q_TILE_Y_LSB +: TILE_W] = y;
    data[Q_TILE_X_LSB +: TILE_W] = x;
    data[Q_QY_LSB +: 3] = quad_y;
    data[Q_QX_LSB +: 3] = quad_x;
    data[Q_PTR_LSB +: PTR_W] = ptr;
    data[Q_MASK_LSB +: 4*MASK_W] = masks;
    data[Q_DEPTH_LSB +: 4*DEPTH_W] = depths;
    return data;
  endfunction

  function automatic logic [QUAD_W-1:0] make_config(logic [3:0] opcode, logic [TILE_W-1:0] x,
                                                    logic [TILE_W-1:0] y, bit cull_enable);
    logic [QUAD_W-1:0] data = '0;
    data[Q_TYPE] = 1'b1;
    data[Q_TILE_Y_LSB +: TILE_W] = y;
    data[Q_TILE_X_LSB +: TILE_W] = x;
    data[Q_OPCODE_LSB +: 4] = opcode;
    data[Q_CULL_EN] = cull_enable;
    return data;
  endfunction

  // PIXEL LISTS
  typedef struct packed {
    logic [PTR_W-1:0]   ptr;
    logic [MASK_W-1:0]  mask;
    logic [DEPTH_W-1:0] depth;
  } slot_t;

  typedef struct packed {
    logic [COUNT_W-1:0] count;
    slot_t [SLOTS-1:0]  slot;
  } pixel_list_t;

  // Insert, cull and merge of one fragment.
  function automatic pixel_list_t insert_fragment(pixel_list_t list, logic [DEPTH_W-1:0] depth,
                                                  logic [MASK_W-1:0] mask, logic [PTR_W-1:0] ptr,
                                                  bit cull_enable, output logic [MASK_W-1:0] culled);
    pixel_list_t result = list;
    slot_t fragment;
    logic [MASK_W-1:0] covered = '0;
    int count = int'(list.count);
    int position = 0;

    culled = '0;
    if (mask == '0)
      return list;

    fragment.ptr = ptr;
    fragment.mask = mask;
    fragment.depth = depth;
    for (int i = 0; i < count; i++)
      if (list.slot[i].depth <= depth)
        position++;
    for (int i = 0; i < position; i++)
      covered |= list.slot[i].mask;

    if (cull_enable && count == SLOTS && covered == '1) begin
      culled = mask;
      return list;
    end

    if (count < SLOTS) begin
      for (int i = count; i > position; i--)
        result.slot[i] = list.slot[i-1];
      result.slot[position] = fragment;
      result.count = COUNT_W'(count + 1);
    end else if (position < SLOTS) begin
      for (int i = SLOTS - 1; i > position; i--)
        result.slot[i] = list.slot[i-1];
      result.slot[position] = fragment;
      result.slot[SLOTS-1].mask |= list.slot[SLOTS-1].mask;
    end else begin
      result.slot[SLOTS-1].mask |= mask;
    end
    return result;
  endfunction

  // RESOLVE BEATS
  // The tile sequence number's place in a header beat, typed in from the Interface
  // specification rather than taken from the RTL package, so that a wrong field there shows.
  localparam int SEQUENCE_LSB = 24;
  localparam int SEQUENCE_W   = 8;

  function automatic logic [RESOLVE_W-1:0] header_beat(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y,
                                                       logic [SEQUENCE_W-1:0] number);
    logic [RESOLVE_W-1:0] beat = '0;
    beat[R_HEADER] = 1'b1;
    beat[SEQUENCE_LSB +: SEQUENCE_W] = number;
    beat[R_TILE_Y_LSB +: TILE_W] = y;
    beat[R_TILE_X_LSB +: TILE_W] = x;
    return beat;
  endfunction

  function automatic logic [RESOLVE_W-1:0] pixel_beat(pixel_list_t list, bit last);
    logic [RESOLVE_W-1:0] beat = '0;
    beat[R_LAST] = last;
    beat[R_COUNT_LSB +: COUNT_W] = list.count;
    for (int i = 0; i < SLOTS; i++)
      if (i < int'(list.count))
        beat[BEAT_SLOT_W*i +: BEAT_SLOT_W] = {list.slot[i].ptr, list.slot[i].mask};
    return beat;
  endfunction

  // Beat k of a tile is pixel k mod 4 of the quad at address k div 4.
  function automatic int beat_index(logic [2:0] quad_x, logic [2:0] quad_y, int pixel);
    return 4 * (8 * int'(quad_y) + int'(quad_x)) + pixel;
  endfunction

  typedef struct packed {
    logic [DEPTH_W-1:0] depth;
    logic [MASK_W-1:0]  mask;
    logic [PTR_W-1:0]   ptr;
    logic               cull_enable;
    logic [7:0]         beat;
    logic               certain;      // applied for sure, not one of the fragments lost in a reset
  } fragment_t;

  // TILE ENTRIES
  class tile_entry;
    logic [TILE_W-1:0] x;
    logic [TILE_W-1:0] y;
    pixel_list_t       pixel [PIXEL_BEATS];
    fragment_t         fragments [$];     // kept only for tainted copies
    int                group;             // entries of one group may come out in any order
    int                open_seq;
    int                open_cycle;
    int                end_seq;           // packet that ended the tile, -1 for a reset or clamp
    bit                lost;              // pixel beats may turn empty, and then stay empty
    bit                optional;          // the tile may never come out
    bit                tainted;           // pixels are any ordered subset of the fragments
    bit                diverged;
    bit                fits;
    int                progress;

    function new(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y, int open_seq, int open_cycle);
      this.x = x;
      this.y = y;
      this.open_seq = open_seq;
      this.open_cycle = open_cycle;
      end_seq = -1;
      group = -1;
      foreach (pixel[k])
        pixel[k] = '0;
    endfunction

    function tile_entry copy();
      tile_entry twin = new(x, y, open_seq, open_cycle);
      twin.pixel = pixel;
      twin.fragments = fragments;
      twin.group = group;
      twin.end_seq = end_seq;
      twin.lost = lost;
      twin.optional = optional;
      twin.tainted = tainted;
      return twin;
    endfunction

    function logic [CULL_W-1:0] apply_quad(logic [QUAD_W-1:0] data, bit cull_enable, bit certain);
      logic [CULL_W-1:0] culled = '0;
      logic [2:0] quad_x = data[Q_QX_LSB +: 3];
      logic [2:0] quad_y = data[Q_QY_LSB +: 3];
      logic [PTR_W-1:0] ptr = data[Q_PTR_LSB +: PTR_W];
      for (int p = 0; p < 4; p++) begin
        int k = beat_index(quad_x, quad_y, p);
        logic [MASK_W-1:0] mask = data[Q_MASK_LSB + MASK_W*p +: MASK_W];
        logic [DEPTH_W-1:0] depth = data[Q_DEPTH_LSB + DEPTH_W*p +: DEPTH_W];
        logic [MASK_W-1:0] byte_culled;
        pixel[k] = insert_fragment(pixel[k], depth, mask, ptr, cull_enable, byte_culled);
        culled[MASK_W*p +: MASK_W] = byte_culled;
        if (tainted && mask != '0)
          fragments.push_back('{depth: depth, mask: mask, ptr: ptr, cull_enable: cull_enable,
                                 beat: 8'(k), certain: certain});
      end
      return culled;
    endfunction

    // Any ordered subset of the uncertain fragments, with every certain one.
    function bit replay_fits(int k, logic [RESOLVE_W-1:0] beat);
      fragment_t candidates [$];
      int uncertain = 0;
      foreach (fragments[i])
        if (int'(fragments[i].beat) == k) begin
          candidates.push_back(fragments[i]);
          if (!fragments[i].certain)
            uncertain++;
        end
      if (uncertain > 12)
        return 1'b1;
      for (int subset = 0; subset < (1 << candidates.size()); subset++) begin
        pixel_list_t list = '0;
        logic [MASK_W-1:0] culled;
        bit skip = 0;
        foreach (candidates[i])
          if (candidates[i].certain && !subset[i])
            skip = 1;
        if (skip)
          continue;
        foreach (candidates[i])
          if (subset[i])
            list = insert_fragment(list, candidates[i].depth, candidates[i].mask, candidates[i].ptr,
                                   candidates[i].cull_enable, culled);
        if (pixel_beat(list, k == PIXEL_BEATS - 1) == beat)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit beat_fits(int k, logic [RESOLVE_W-1:0] beat);
      logic [RESOLVE_W-1:0] expected = pixel_beat(pixel[k], k == PIXEL_BEATS - 1);
      logic [RESOLVE_W-1:0] empty = pixel_beat('0, k == PIXEL_BEATS - 1);
      if (tainted)
        return replay_fits(k, beat);
      if (beat == expected && !diverged)
        return 1'b1;
      if (lost && beat == empty) begin
        if (expected != empty)
          diverged = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // OPEN-TILE TABLE AND RESOLVE ORDER
  class oit_model;
    bit        cull_enable;
    tile_entry open_tiles [$];      // oldest first
    tile_entry expected [$];        // ended, in resolve order
    tile_entry tainted [int];       // tiles that the top may hold open after a slice reset
    int        next_group;
    int        headers;             // header beats transferred since rst_n

    function new();
      clear();
    endfunction

    function void clear();
      cull_enable = 1'b1;
      open_tiles.delete();
      expected.delete();
      tainted.delete();
      next_group = 0;
      headers = 0;
    endfunction

    // Tile sequence number of the header beat transferred now. It counts every header since
    // rst_n, lost tiles included, modulo 256. The slice reset and the clamp leave it alone.
    function logic [SEQUENCE_W-1:0] header_number();
      logic [SEQUENCE_W-1:0] number = SEQUENCE_W'(headers);
      headers++;
      return number;
    endfunction

    function int find_open(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y);
      foreach (open_tiles[i])
        if (open_tiles[i].x == x && open_tiles[i].y == y)
          return i;
      return -1;
    endfunction

    function void end_tile(int index, int seq);
      tile_entry entry = open_tiles[index];
      open_tiles.delete(index);
      entry.end_seq = seq;
      entry.group = next_group++;
      expected.push_back(entry);
    endfunction

    function bit is_tainted(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y);
      return tainted.exists(tile_key(x, y));
    endfunction

    function logic [CULL_W-1:0] quad(logic [QUAD_W-1:0] data, int seq, int cycle);
      logic [TILE_W-1:0] x = packet_tile_x(data);
      logic [TILE_W-1:0] y = packet_tile_y(data);
      int index = find_open(x, y);
      if (index < 0) begin
        if (open_tiles.size() == NUM_SLICES)
          end_tile(0, seq);
        begin
          tile_entry entry = new(x, y, seq, cycle);
          open_tiles.push_back(entry);
        end
        index = open_tiles.size() - 1;
      end
      return open_tiles[index].apply_quad(data, cull_enable, 1'b1);
    endfunction

    // Returns 1 when the packet ended a tile.
    function bit configuration(logic [QUAD_W-1:0] data, int seq, bit clamped);
      logic [TILE_W-1:0] x = packet_tile_x(data);
      logic [TILE_W-1:0] y = packet_tile_y(data);
      case (packet_opcode(data))
        OP_CONTROL:
          cull_enable = data[Q_CULL_EN];
        OP_TILE_END: begin
          int index = find_open(x, y);
          if (clamped)
            return 1'b0;
          if (index >= 0) begin
            end_tile(index, seq);
            return 1'b1;
          end
          if (is_tainted(x, y)) begin
            tile_entry twin = tainted[tile_key(x, y)].copy();
            twin.group = next_group++;
            expected.push_back(twin);
            tainted.delete(tile_key(x, y));
          end
        end
        default: ;
      endcase
      return 1'b0;
    endfunction

    // Clamp or slice reset with packets after the frontier still in flight. Every tile in the
    // table is lost. Tiles ended or opened by packets in flight join one group, since their
    // order against the event is not known. At a clamp, a tile that was both opened and ended
    // in flight may never have reached the table, since its quads and its TILE_END can all be
    // bypassed.
    function int lose_tiles(int frontier, bit clamp);
      int group = next_group++;
      foreach (expected[i]) begin
        expected[i].lost = 1'b1;
        if (expected[i].end_seq > frontier)
          expected[i].group = group;
        if (clamp && expected[i].open_seq > frontier)
          expected[i].optional = 1'b1;
      end
      foreach (open_tiles[i]) begin
        open_tiles[i].lost = 1'b1;
        open_tiles[i].group = group;
        if (open_tiles[i].open_seq > frontier)
          open_tiles[i].optional = 1'b1;
        expected.push_back(open_tiles[i]);
      end
      open_tiles.delete();
      return group;
    endfunction

    // After a slice reset, a quad in flight may have opened a fresh entry that the reset did not
    // reach. Its fragments, each one present or lost, are kept in a tainted copy of the tile.
    function logic [CULL_W-1:0] add_uncertain(logic [QUAD_W-1:0] data, bit quad_cull_enable);
      logic [TILE_W-1:0] x = packet_tile_x(data);
      logic [TILE_W-1:0] y = packet_tile_y(data);
      int key = tile_key(x, y);
      if (!tainted.exists(key)) begin
        tile_entry entry = new(x, y, -1, 0);
        entry.tainted = 1'b1;
        entry.optional = 1'b1;
        tainted[key] = entry;
      end
      return tainted[key].apply_quad(data, quad_cull_enable, 1'b0);
    endfunction

    function void publish_tainted(int group);
      foreach (tainted[key]) begin
        tile_entry twin = tainted[key].copy();
        twin.group = group;
        expected.push_back(twin);
      end
    endfunction

    // Entries that may be the tile whose header has just come out. Optional entries can be
    // passed over, and a group can come out in any order.
    function void find_candidates(logic [TILE_W-1:0] x, logic [TILE_W-1:0] y, output tile_entry found [$]);
      int blocking = -1;
      found.delete();
      foreach (expected[i]) begin
        if (blocking >= 0 && expected[i].group != blocking)
          break;
        if (expected[i].x == x && expected[i].y == y)
          found.push_back(expected[i]);
        if (!expected[i].optional && blocking < 0)
          blocking = expected[i].group;
      end
    endfunction

    function void retire(tile_entry entry);
      int index = -1;
      foreach (expected[i])
        if (expected[i] == entry && index < 0)
          index = i;
      for (int i = index - 1; i >= 0; i--)
        if (expected[i].optional && expected[i].group != entry.group) begin
          expected.delete(i);
          index--;
        end
      expected.delete(index);
    endfunction

    function int required_tiles();
      int count = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          count++;
      return count;
    endfunction
  endclass

endpackage
