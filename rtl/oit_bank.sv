// One bank of a slice: the SRAM of one quad position and its insert pipeline.
module oit_bank
  import oit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read_request,
  input  logic [ADDR_W-1:0]   read_address,
  input  logic                reading,
  input  logic                reader_read,
  input  logic [ADDR_W-1:0]   reader_address,
  input  logic                forward,
  input  logic                insert_valid,
  input  logic                cull_enable,
  input  logic [DEPTH_W-1:0]  depth,
  input  logic [MASK_W-1:0]   mask,
  input  logic [PTR_W-1:0]    pointer,
  input  logic [ADDR_W-1:0]   write_address,
  output logic [MASK_W-1:0]   cull_byte,
  output logic [RECORD_W-1:0] record
);

  localparam int SLOTS_W = SLOTS * SLOT_W;

  logic                         sram_enable;
  logic                         sram_write;
  logic [ADDR_W-1:0]            sram_address;
  logic [255:0]                 sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]                 sram_read_data;   // bits above the record are written zero and never read
  /* verilator lint_on UNUSEDSIGNAL */

  logic [QUADS-1:0]             record_valid;

  logic                         read_done;
  logic                         word_valid;
  logic [SLOTS-1:0][SLOT_W-1:0] stored_slots;
  logic [COUNT_W-1:0]           stored_count;
  logic [SLOTS-1:0][SLOT_W-1:0] next_slots;
  logic [COUNT_W-1:0]           next_count;
  logic [SLOTS-1:0][MASK_W-1:0] next_front;
  logic [SLOTS-1:0]             next_occupied;
  logic [SLOTS-1:0]             next_covered;
  logic [SLOTS-1:0][SLOT_W-1:0] read_slots;
  logic [COUNT_W-1:0]           read_count;
  logic [SLOTS-1:0]             read_occupied;   // slot below the count
  logic [SLOTS-1:0]             read_covered;    // masks up to this slot cover every sample

  logic [SLOTS-1:0]             ahead;
  logic                         insert;
  logic [MASK_W-1:0]            cull_result;

  logic                         inserting;
  logic [SLOTS-1:0][SLOT_W-1:0] old_slots;
  logic [COUNT_W-1:0]           old_count;
  logic [SLOTS-1:0]             old_ahead;
  logic [DEPTH_W-1:0]           fragment_depth;
  logic [MASK_W-1:0]            fragment_mask;
  logic [PTR_W-1:0]             fragment_pointer;
  logic [SLOTS-1:0][SLOT_W-1:0] new_slots;
  logic [COUNT_W-1:0]           new_count;
  logic [SLOTS-1:0][SLOT_W-1:0] result_slots;
  logic [COUNT_W-1:0]           result_count;

  // SRAM PORT
  // The address is chosen by registered state only, to keep the valid bit lookup short. No quad
  // reads while the reader is busy, and the top keeps every read off the edge of a write.
  assign sram_write = inserting;
  assign sram_enable = sram_write || read_request || reader_read;

  always_comb begin
    if (sram_write) begin
      sram_address = write_address;
    end else if (reading) begin
      sram_address = reader_address;
    end else begin
      sram_address = read_address;
    end
  end

  assign sram_write_data = 256'({new_count, new_slots});

  oit_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // RECORD VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else if (sram_write) begin
      record_valid[write_address] <= 1'b1;
    end else if (reader_read) begin
      record_valid[reader_address] <= 1'b0;
    end
  end

  // READ REGISTER (e2)
  // Loaded only in the cycle after a read, because the macro output is not defined in other cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_enable && !sram_write;
    end
  end

  always_ff @(posedge clk) begin
    word_valid <= record_valid[sram_address];
  end

  // A quad two cycles behind another on the same address takes that quad's result in place of the
  // SRAM word, which is written only at this edge. The mux sits here to keep it off the compare path.
  assign stored_slots = sram_read_data[SLOTS_W-1:0];
  assign stored_count = word_valid ? sram_read_data[SLOTS_W +: COUNT_W] : '0;
  assign next_slots = forward ? result_slots : stored_slots;
  assign next_count = forward ? result_count : stored_count;

  // Occupancy and coverage depend on the list alone, so they are found here rather than in insert A.
  assign next_front[0] = next_slots[0][DEPTH_W +: MASK_W];

  for (genvar i = 1; i < SLOTS; i++) begin : g_front
    assign next_front[i] = next_front[i-1] | next_slots[i][DEPTH_W +: MASK_W];
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_summary
    assign next_occupied[i] = COUNT_W'(i) < next_count;
    assign next_covered[i] = &next_front[i];
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_slots <= next_slots;
      read_count <= next_count;
      read_occupied <= next_occupied;
      read_covered <= next_covered;
    end
  end

  assign record = {read_count, read_slots};

  // INSERT A (e3)
  oit_bank_insert_a u_insert_a (
    .slots       (read_slots),
    .occupied    (read_occupied),
    .covered     (read_covered),
    .valid       (insert_valid),
    .cull_enable (cull_enable),
    .depth       (depth),
    .mask        (mask),
    .ahead       (ahead),
    .insert      (insert),
    .cull_byte   (cull_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserting <= 1'b0;
      cull_byte <= '0;
    end else begin
      inserting <= insert;
      cull_byte <= cull_result;
    end
  end

  always_ff @(posedge clk) begin
    old_slots <= read_slots;
    old_count <= read_count;
    old_ahead <= ahead;
    fragment_depth <= depth;
    fragment_mask <= mask;
    fragment_pointer <= pointer;
  end

  // INSERT B AND WRITE-BACK (e4)
  oit_bank_insert_b u_insert_b (
    .slots     (old_slots),
    .count     (old_count),
    .ahead     (old_ahead),
    .depth     (fragment_depth),
    .mask      (fragment_mask),
    .pointer   (fragment_pointer),
    .new_slots (new_slots),
    .new_count (new_count)
  );

  assign result_slots = inserting ? new_slots : old_slots;
  assign result_count = inserting ? new_count : old_count;

endmodule
