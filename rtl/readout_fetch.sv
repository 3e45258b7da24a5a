// Readout fetch side

module readout_fetch (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_mir,
  input  logic         scan_en,

  // fetch stream
  input  logic         fbr_valid,
  output logic         fbr_ready,
  input  logic [120:0] fbr_data,
  input  logic [1:0]   fbr_sub,
  input  logic         fbr_sof,
  input  logic         fbr_eol,

  // start tokens
  input  logic         tok_pulse,
  input  logic [1:0]   next_index,

  // ping-pong write port
  output logic [1:0]   pp_write,
  output logic [6:0]   pp_write_address,
  output logic [63:0]  pp_write_low,
  output logic [63:0]  pp_write_high,

  // half handover and release
  output logic [1:0]   handover_toggle,
  output logic [1:0]   half_first,
  output logic [1:0]   half_empty,
  output logic [3:0]   half_index,
  input  logic [1:0]   release_toggle,

  // token miss
  input  logic         miss_toggle,
  input  logic [1:0]   miss_index,

  // mirror side out of reset
  input  logic         mirror_active,

  output logic [7:0]   cnt_drop_gray
);

  logic          rst_mir_seen;
  logic          mirror_active_seen;
  logic [2:0]    reset_tail;
  logic          hold;
  logic          pp_reset;

  logic [125:0]  slot_beat [2];
  logic          write_slot;
  logic          read_slot;
  logic          data_slot;
  logic [1:0]    slice_count;
  logic [1:0]    slice_count_next;
  logic          ready_flop;
  logic          accept;

  logic          head_valid;
  logic          head_sof;
  logic          head_match;
  logic          head_eol;
  logic [1:0]    head_sub;
  logic          head_end;
  logic [119:0]  head_pixels;

  logic [2:0]    pending;
  logic [2:0]    waiting;
  logic [1:0]    expected_index;

  logic          miss_pulse;
  logic          miss_seen;
  logic [1:0]    missed_index;
  logic [1:0]    release_pulse;

  logic          accepting;
  logic [1:0]    accept_index;
  logic          line_start;
  logic          half_pointer;
  logic [6:0]    address;
  logic [1:0]    mirror_holds;

  logic          abandon;
  logic          first_open;
  logic          close_empty;
  logic          starts;
  logic          continues;
  logic          store;
  logic          stall;
  logic          take;
  logic          write;
  logic [6:0]    write_address;
  logic          half_done;
  logic          sof_drop;
  logic          drop_owed;
  logic          drop_event;
  logic          drop_counted;

  logic          west_write;
  logic          west_half;
  logic [6:0]    west_address;
  logic [2:0]    west_marks;
  logic [119:0]  west_pixels;
  logic          west_handover;
  logic          west_empty;
  logic          east_write;
  logic          east_half;
  logic [6:0]    east_address;
  logic [2:0]    east_marks;
  logic [119:0]  east_pixels;
  logic          east_handover;
  logic          east_empty;

  // Hold the ping-pong state while either domain is in reset and for four
  // cycles after. It also stays held until the mirror side has left its own
  // hold, so that no handover is sent while the mirror side would mask it.
  sync_2ff #(
    .WIDTH (2)
  ) u_mirror_reset_sync (
    .clk (clk_core),
    .d   ({rst_mir, mirror_active}),
    .q   ({rst_mir_seen, mirror_active_seen})
  );

  always_ff @(posedge clk_core) begin
    if (rst_core | rst_mir_seen)
      reset_tail <= 3'd4;
    else if (reset_tail != 3'd0)
      reset_tail <= reset_tail - 3'd1;
  end

  assign hold     = rst_core | rst_mir_seen | (reset_tail != 3'd0);
  assign pp_reset = hold | ~mirror_active_seen;

  // Take beats into the fetch slice
  assign fbr_ready = ready_flop & ~rst_core;
  assign accept    = fbr_valid & fbr_ready;

  // Count accepted subframes still waiting for their tokens. The token's own
  // cycle already shows the new next_index, so its decrement is applied at once.
  // The count rises at the transfer, where the index is compared, so that an
  // fbr_sof right behind another one sees it. Two fbr_sof beats can wait in the
  // slice beyond the two held halves, so the count reaches 4, and more only
  // when subframes are ended early by the next fbr_sof.
  assign waiting        = pending - 3'(tok_pulse & (pending != 3'd0));
  assign expected_index = next_index + waiting[1:0];

  always_ff @(posedge clk_core) begin
    if (pp_reset)
      pending <= 3'd0;
    else
      pending <= waiting + 3'(accept & fbr_sof & (fbr_sub == expected_index));
  end

  // Compare the index in the cycle of the transfer, which decides the subframe
  // even when the beat then waits in the slice for a free half. A beat that
  // arrives while the state is held loses its fbr_sof, so that it is discarded
  // without a count and is never accepted uncounted after the hold.
  // Each slot loads through its own gate on an accepted beat; a beat that is
  // not accepted is never read
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clock;
    logic [125:0] beat;

    clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (accept && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= {fbr_sof & ~pp_reset, fbr_sub == expected_index, fbr_eol, fbr_sub, fbr_data};
    end

    assign slot_beat[slot] = beat;
  end

  assign slice_count_next = slice_count + 2'(accept) - 2'(take);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slice_count <= 2'd0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      data_slot   <= 1'b0;
      ready_flop  <= 1'b1;
    end else begin
      slice_count <= slice_count_next;
      write_slot  <= write_slot ^ accept;
      read_slot   <= read_slot ^ take;
      data_slot   <= data_slot ^ take;
      ready_flop  <= slice_count_next != 2'd2;
    end
  end

  // Select the pixels with a copy of the read slot, so that the decision
  // does not wait for the fanout of the wide select
  assign head_valid  = slice_count != 2'd0;
  assign head_pixels = slot_beat[data_slot][119:0];
  assign {head_sof, head_match, head_eol, head_sub, head_end} = slot_beat[read_slot][125:120];

  // Receive releases and misses
  sync_pulse u_release_sync0 (
    .clk    (clk_core),
    .hold   (pp_reset),
    .toggle (release_toggle[0]),
    .pulse  (release_pulse[0])
  );

  sync_pulse u_release_sync1 (
    .clk    (clk_core),
    .hold   (pp_reset),
    .toggle (release_toggle[1]),
    .pulse  (release_pulse[1])
  );

  sync_pulse u_miss_sync (
    .clk    (clk_core),
    .hold   (pp_reset),
    .toggle (miss_toggle),
    .pulse  (miss_pulse)
  );

  // Take the index of a missed token
  always_ff @(posedge clk_core) begin
    miss_seen <= miss_pulse;
    if (miss_pulse)
      missed_index <= miss_index;
  end

  // Decide on the head beat. An fbr_sof that ends a subframe before its first
  // half is full waits one cycle, in which that half is handed over empty. The
  // empty half stands for the subframe until its token, so that the mirror side
  // never meets a later subframe's first half before the ended one's token.
  assign abandon       = ~pp_reset & miss_seen & accepting & (accept_index == missed_index);
  assign close_empty   = ~pp_reset & head_valid & head_sof & accepting & first_open & ~abandon;
  assign starts        = head_sof & head_match;
  assign continues     = ~head_sof & accepting & ~abandon;
  assign store         = ~pp_reset & (starts | continues);
  assign stall         = store & mirror_holds[half_pointer];
  assign take          = head_valid & ~stall & ~close_empty;
  assign write         = take & store;
  // A subframe starts at word 0, which discards a half that an earlier one left partly filled
  assign write_address = starts ? 7'd0 : address;
  assign half_done     = write & (head_end | (write_address == 7'd127));
  assign sof_drop      = ~pp_reset & take & head_sof & ~head_match;

  always_ff @(posedge clk_core) begin
    if (pp_reset) begin
      accepting    <= 1'b0;
      first_open   <= 1'b0;
      half_pointer <= 1'b0;
      address      <= 7'd0;
    end else begin
      if (take & head_sof)
        accepting <= head_match & ~head_end;
      else if (abandon | close_empty | (write & head_end))
        accepting <= 1'b0;

      if (write & starts)
        first_open <= ~half_done;
      else if (half_done | abandon | close_empty)
        first_open <= 1'b0;

      if (half_done | close_empty) begin
        half_pointer <= ~half_pointer;
        address      <= 7'd0;
      end else if (write) begin
        address <= write_address + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take & starts)
      accept_index <= head_sub;
    if (write)
      line_start <= head_eol;
  end

  // Track the halves that the mirror side holds
  always_ff @(posedge clk_core) begin
    for (int half = 0; half < 2; half++) begin
      if (pp_reset)
        mirror_holds[half] <= 1'b0;
      else if ((half_done | close_empty) && half_pointer == 1'(half))
        mirror_holds[half] <= 1'b1;
      else if (release_pulse[half])
        mirror_holds[half] <= 1'b0;
    end
  end

  // Describe each half at its first beat, and keep it until the half returns.
  // Write each half through a constant select, because a variable part-select
  // here is flattened into a shift by a negative amount, which one simulator
  // reads as a shift by zero.
  always_ff @(posedge clk_core) begin
    for (int half = 0; half < 2; half++) begin
      if (write && write_address == 7'd0 && half_pointer == 1'(half)) begin
        half_first[half]         <= starts;
        half_empty[half]         <= 1'b0;
        half_index[2*half +: 2] <= starts ? head_sub : accept_index;
      end else if (close_empty && half_pointer == 1'(half)) begin
        half_empty[half] <= 1'b1;
      end
    end
  end

  // Count drops. A sof drop in the cycle of an abandon owes one count to the next cycle.
  assign drop_event = sof_drop | abandon | drop_owed;

  always_ff @(posedge clk_core) begin
    if (pp_reset)
      drop_owed <= 1'b0;
    else
      drop_owed <= sof_drop & (abandon | drop_owed);
  end

  // Count one cycle later to keep the decision off the counter path
  always_ff @(posedge clk_core) begin
    if (rst_core)
      drop_counted <= 1'b0;
    else
      drop_counted <= drop_event;
  end

  gray_counter #(
    .WIDTH (8)
  ) u_drop_count (
    .clk   (clk_core),
    .rst   (rst_core),
    .up    (drop_counted),
    .count (cnt_drop_gray)
  );

  // Register the write at the west end. The data loads in every cycle, so
  // that the decision drives the valid bit alone.
  always_ff @(posedge clk_core) begin
    if (pp_reset) begin
      west_write <= 1'b0;
      west_empty <= 1'b0;
    end else begin
      west_write <= write;
      west_empty <= close_empty;
    end
    west_half     <= half_pointer;
    west_address  <= write_address;
    west_marks    <= {head_end, starts | line_start, starts};
    west_pixels   <= head_pixels;
    west_handover <= half_done;
  end

  // Register it again at the east end, beside the macros
  always_ff @(posedge clk_core) begin
    if (pp_reset) begin
      east_write <= 1'b0;
      east_empty <= 1'b0;
    end else begin
      east_write <= west_write;
      east_empty <= west_empty;
    end
    east_half     <= west_half;
    east_address  <= west_address;
    east_marks    <= west_marks;
    east_pixels   <= west_pixels;
    east_handover <= west_handover;
  end

  // Write the macros. Bits 63:60 of both words hold the marks {0, end, sol, sof}.
  assign pp_write         = {east_write & east_half, east_write & ~east_half};
  assign pp_write_address = east_address;
  assign pp_write_low     = {1'b0, east_marks, east_pixels[59:0]};
  assign pp_write_high    = {1'b0, east_marks, east_pixels[119:60]};

  // Hand a half over at the edge that writes its last beat, or empty in its turn
  always_ff @(posedge clk_core) begin
    if (pp_reset)
      handover_toggle <= 2'b00;
    else if ((east_write & east_handover) | east_empty)
      handover_toggle[east_half] <= ~handover_toggle[east_half];
  end

endmodule
