// Subframe packer

module packer #(
  parameter int INFLIGHT = 5
) (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  // filtered pixels
  input  logic         px_valid,
  input  logic [29:0]  px_data,
  input  logic         px_odd_row,
  input  logic         px_first_group,
  input  logic         px_last_group,
  input  logic         px_top,
  input  logic         px_bottom,
  output logic         pk_room,

  // subframe output stream
  output logic         fbo_valid,
  input  logic         fbo_ready,
  output logic [127:0] fbo_data,
  output logic [1:0]   fbo_sub,
  output logic         fbo_sof,
  output logic         fbo_eol
);

  // Size the store as four groups of an even-column and an odd-column beat
  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int GROUP_BITS = ENTRY_BITS - 1;

  // Reserve two entries for each group that the pixels in flight can open
  localparam int RESERVE = 2 * ((INFLIGHT + 8) / 8);
  localparam logic [ENTRY_BITS:0] ROOM_LIMIT = (ENTRY_BITS + 1)'(DEPTH - RESERVE);

  // Track the pixel as group with wrap bit, pair within the group and column
  logic [GROUP_BITS+3:0]  fill_position;
  logic [ENTRY_BITS:0]    read_pointer;
  logic [ENTRY_BITS:0]    committed;
  logic [ENTRY_BITS:0]    reserved;
  logic [ENTRY_BITS:0]    reserved_after;
  logic                   room_with_pop;
  logic                   room_without_pop;
  logic [ENTRY_BITS-1:0]  write_entry;
  logic [GROUP_BITS-1:0]  write_group;
  logic [1:0]             write_slot;
  logic                   group_open;
  logic                   group_opens;

  logic [119:0]           beat_store [DEPTH];
  logic [3:0]             group_flags [DEPTH/2];
  logic                   readable;
  logic                   pop;
  logic [119:0]           head_pixels;
  logic [3:0]             head_flags;
  logic [124:0]           head_beat;

  logic                   out_valid;
  logic                   out_load;
  logic [124:0]           out_beat;
  logic                   skid_valid;
  logic [124:0]           skid_beat;

  assign write_entry = {fill_position[GROUP_BITS+2:3], fill_position[0]};
  assign write_group = fill_position[GROUP_BITS+2:3];
  assign write_slot  = fill_position[2:1];

  // Store each pixel straight into its beat, each slot behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        slot_clock;
      logic [29:0] pixel;

      clock_gate u_slot_gate (
        .clk         (clk_core),
        .enable      (px_valid && write_entry == ENTRY_BITS'(entry) && write_slot == 2'(slot)),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        pixel <= px_data;
      end

      assign beat_store[entry][30*slot +: 30] = pixel;
    end
  end

  // Keep the sideband of each group
  always_ff @(posedge clk_core) begin
    for (int group = 0; group < DEPTH / 2; group++) begin
      if (px_valid && fill_position[2:0] == 3'd0 && write_group == GROUP_BITS'(group))
        group_flags[group] <= {px_odd_row,
                               px_first_group & px_top,
                               px_last_group,
                               px_last_group & px_bottom};
    end
  end

  // Count pixels
  always_ff @(posedge clk_core) begin
    if (rst_core)
      fill_position <= '0;
    else
      fill_position <= fill_position + (GROUP_BITS + 4)'(px_valid);
  end

  // Commit the even beat after the seventh pixel of its group
  assign committed = {fill_position[GROUP_BITS+3:3], fill_position[2:0] == 3'b111};
  assign readable  = read_pointer != committed;
  assign pop       = readable & ~skid_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      read_pointer <= '0;
    else
      read_pointer <= read_pointer + (ENTRY_BITS + 1)'(pop);
  end

  // Reserve room one cycle ahead. Both outcomes of this cycle's pop are
  // compared in parallel, so that the pop selects only at the end.
  assign group_open       = fill_position[2:0] != 3'd0;
  assign group_opens      = px_valid & ~group_open;
  assign reserved         = {fill_position[GROUP_BITS+3:3] + (GROUP_BITS + 1)'(group_open), 1'b0} - read_pointer;
  assign reserved_after   = reserved + (ENTRY_BITS + 1)'({group_opens, 1'b0});
  assign room_with_pop    = reserved_after <= ROOM_LIMIT + (ENTRY_BITS + 1)'(1);
  assign room_without_pop = reserved_after <= ROOM_LIMIT;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      pk_room <= 1'b0;
    else
      pk_room <= pop ? room_with_pop : room_without_pop;
  end

  // Read the head beat
  assign head_pixels = beat_store[read_pointer[ENTRY_BITS-1:0]];
  assign head_flags  = group_flags[read_pointer[ENTRY_BITS-1:1]];
  assign head_beat   = {head_flags[3], read_pointer[0], head_flags[2:0], head_pixels};

  // Load the output slice
  assign out_load = fbo_ready | ~out_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= skid_valid | pop;
      if (skid_valid)
        skid_valid <= ~out_load;
      else
        skid_valid <= pop & ~out_load;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_load)
      out_beat <= skid_valid ? skid_beat : head_beat;
  end

  // The skid register loads only when it takes a beat that the slice can't
  logic skid_clock;

  clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (pop & ~out_load & ~skid_valid),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat <= head_beat;
  end

  // Drive the port. The sideband is gated by the valid bit, because the
  // output register also loads empty FIFO entries, which hold no reset value.
  assign fbo_valid = out_valid & ~rst_core;
  assign fbo_sub   = out_beat[124:123] & {2{fbo_valid}};
  assign fbo_sof   = out_beat[122] & fbo_valid;
  assign fbo_eol   = out_beat[121] & fbo_valid;
  assign fbo_data  = {7'd0, out_beat[120:0]};

endmodule
