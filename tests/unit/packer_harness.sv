// Packer test harness

`timescale 1ns / 1ps

module packer_harness #(
  parameter int    INFLIGHT = 5,
  parameter string NAME     = "packer"
) (
  output logic done,
  output int   errors
);

  typedef struct packed {
    logic [29:0] data;
    logic        odd_row;
    logic        first_group;
    logic        last_group;
    logic        top;
    logic        bottom;
  } pixel_t;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   sub;
    logic         sof;
    logic         eol;
  } beat_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_AFTER_VALID, READY_HOLD_ODD} ready_mode_t;

  logic         clk_core = 1'b0;
  logic         rst_core = 1'b1;
  logic         px_valid;
  logic [29:0]  px_data;
  logic         px_odd_row;
  logic         px_first_group;
  logic         px_last_group;
  logic         px_top;
  logic         px_bottom;
  logic         pk_room;
  logic         fbo_valid;
  logic         fbo_ready = 1'b0;
  logic [127:0] fbo_data;
  logic [1:0]   fbo_sub;
  logic         fbo_sof;
  logic         fbo_eol;

  pixel_t       pending [$];
  beat_t        expected [$];
  pixel_t       pipe_pixel [INFLIGHT];
  logic         pipe_valid [INFLIGHT];

  ready_mode_t  ready_mode = READY_ALWAYS;
  int           want_percent = 100;
  int           ready_percent = 100;
  int           stall_count = 0;
  int           odd_holds = 0;
  logic         check_rate = 1'b0;
  int           rate_misses = 0;
  int           beats_seen = 0;
  logic         held_valid = 1'b0;
  beat_t        held_beat;

  always #0.47059 clk_core = ~clk_core;

  packer #(
    .INFLIGHT (INFLIGHT)
  ) dut (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (1'b0),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_odd_row     (px_odd_row),
    .px_first_group (px_first_group),
    .px_last_group  (px_last_group),
    .px_top         (px_top),
    .px_bottom      (px_bottom),
    .pk_room        (pk_room),
    .fbo_valid      (fbo_valid),
    .fbo_ready      (fbo_ready),
    .fbo_data       (fbo_data),
    .fbo_sub        (fbo_sub),
    .fbo_sof        (fbo_sof),
    .fbo_eol        (fbo_eol)
  );

  assign px_valid       = pipe_valid[INFLIGHT-1];
  assign px_data        = pipe_pixel[INFLIGHT-1].data;
  assign px_odd_row     = pipe_pixel[INFLIGHT-1].odd_row;
  assign px_first_group = pipe_pixel[INFLIGHT-1].first_group;
  assign px_last_group  = pipe_pixel[INFLIGHT-1].last_group;
  assign px_top         = pipe_pixel[INFLIGHT-1].top;
  assign px_bottom      = pipe_pixel[INFLIGHT-1].bottom;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("[%s] ERROR at %0t: %s", NAME, $time, message);
  endfunction

  // Queue a frame and the beats that the specification expects from it
  function automatic void add_frame(int width, int height);
    pixel_t row [];
    beat_t  beat;
    row = new[width];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        row[x].data        = 30'($urandom());
        row[x].odd_row     = y[0];
        row[x].first_group = x < 8;
        row[x].last_group  = x >= width - 8;
        row[x].top         = y < 2;
        row[x].bottom      = y >= height - 2;
        pending.push_back(row[x]);
      end
      for (int group = 0; group < width / 8; group++) begin
        for (int column = 0; column < 2; column++) begin
          beat.data = '0;
          for (int k = 0; k < 4; k++)
            beat.data[30*k +: 30] = row[8*group + 2*k + column].data;
          beat.data[120] = (group == width / 8 - 1) && (y >= height - 2);
          beat.sub       = 2'(2 * (y % 2) + column);
          beat.sof       = (group == 0) && (y < 2);
          beat.eol       = group == width / 8 - 1;
          expected.push_back(beat);
        end
      end
    end
  endfunction

  // Front end: pk_room lets one pixel in, which reaches the packer INFLIGHT cycles later
  always @(posedge clk_core) begin
    logic take;
    take = !rst_core && pk_room && pending.size() > 0 && ($urandom_range(99) < want_percent);
    if (check_rate && pending.size() > 0 && !pk_room)
      rate_misses++;
    if (rst_core) begin
      for (int stage = 0; stage < INFLIGHT; stage++)
        pipe_valid[stage] <= 1'b0;
    end else begin
      pipe_valid[0] <= take;
      if (take)
        pipe_pixel[0] <= pending.pop_front();
      for (int stage = 1; stage < INFLIGHT; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
        pipe_pixel[stage] <= pipe_pixel[stage-1];
      end
    end
  end

  // Sink: drive fbo_ready by the current pattern
  always @(posedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS:
        fbo_ready <= 1'b1;
      READY_RANDOM:
        fbo_ready <= $urandom_range(99) < ready_percent;
      READY_STALLS: begin
        if (stall_count == 0)
          stall_count = $urandom_range(1, 400);
        stall_count--;
        fbo_ready <= stall_count < 20;
      end
      READY_AFTER_VALID:
        fbo_ready <= fbo_valid && !fbo_ready && ($urandom_range(99) < 70);
      READY_HOLD_ODD: begin
        if (stall_count > 0) begin
          stall_count--;
          fbo_ready <= 1'b0;
        end else if (fbo_valid && !fbo_ready && fbo_sub[0] && $urandom_range(1) == 0) begin
          stall_count = $urandom_range(60, 200);
          odd_holds++;
          fbo_ready <= 1'b0;
        end else begin
          fbo_ready <= fbo_valid && !fbo_ready;
        end
      end
    endcase
  end

  // Check every transfer, the held beat and the unused bits
  always @(posedge clk_core) begin
    beat_t beat;
    if (rst_core) begin
      if (fbo_valid)
        fail("fbo_valid is 1 in reset");
      held_valid <= 1'b0;
    end else begin
      beat = {fbo_data, fbo_sub, fbo_sof, fbo_eol};
      if (held_valid && (!fbo_valid || beat != held_beat))
        fail("the beat changed before its transfer");
      if (fbo_valid && fbo_data[127:121] != 7'd0)
        fail("fbo_data[127:121] is not 0");
      if (fbo_valid && fbo_ready) begin
        if (expected.size() == 0) begin
          fail("a beat that no pixel made");
        end else if (beat != expected[0]) begin
          fail($sformatf("beat %0d: got sub %0d sof %0d eol %0d end %0d data %h, expected sub %0d sof %0d eol %0d end %0d data %h",
                         beats_seen, fbo_sub, fbo_sof, fbo_eol, fbo_data[120], fbo_data[119:0],
                         expected[0].sub, expected[0].sof, expected[0].eol, expected[0].data[120],
                         expected[0].data[119:0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        beats_seen++;
      end
      held_valid <= fbo_valid && !fbo_ready;
      held_beat  <= beat;
    end
  end

  task automatic wait_drained(int limit);
    int cycles = 0;
    while ((pending.size() > 0 || expected.size() > 0) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (pending.size() > 0 || expected.size() > 0)
      fail($sformatf("not drained after %0d cycles: %0d pixels and %0d beats left",
                     limit, pending.size(), expected.size()));
  endtask

  task automatic apply_reset(int cycles);
    @(posedge clk_core);
    rst_core <= 1'b1;
    #0.1;
    if (fbo_valid)
      fail("fbo_valid did not fall with the reset");
    repeat (cycles) @(posedge clk_core);
    pending.delete();
    expected.delete();
    rst_core <= 1'b0;
  endtask

  task automatic random_frame();
    int width = 8 * $urandom_range(2, 12);
    int height = 2 * $urandom_range(2, 4);
    add_frame(width, height);
  endtask

  initial begin
    errors = 0;
    done = 1'b0;
    repeat (5) @(posedge clk_core);
    rst_core <= 1'b0;

    $display("[%s] INFLIGHT %0d: full rate, fbo_ready held at 1", NAME, INFLIGHT);
    ready_mode = READY_ALWAYS;
    want_percent = 100;
    repeat (3) @(posedge clk_core);
    add_frame(3840, 4);
    add_frame(16, 4);
    check_rate = 1'b1;
    wait_drained(40000);
    check_rate = 1'b0;
    if (rate_misses != 0)
      fail($sformatf("pk_room fell %0d times with the output stream ready", rate_misses));

    $display("[%s] random fbo_ready and pixel gaps", NAME);
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 6; round++) begin
      ready_percent = $urandom_range(10, 95);
      want_percent = $urandom_range(30, 100);
      repeat (3) random_frame();
      wait_drained(60000);
    end

    $display("[%s] long stalls of the output stream", NAME);
    ready_mode = READY_STALLS;
    want_percent = 100;
    repeat (4) random_frame();
    wait_drained(200000);

    $display("[%s] sink that waits for fbo_valid", NAME);
    ready_mode = READY_AFTER_VALID;
    repeat (3) random_frame();
    wait_drained(60000);

    // Hold an odd-column beat at the port, so that the next even beat waits in
    // the skid register and the store fills with the read pointer odd
    $display("[%s] sink that holds odd-column beats with the store full", NAME);
    ready_mode = READY_HOLD_ODD;
    stall_count = 0;
    repeat (3) random_frame();
    wait_drained(100000);
    $display("[%s] %0d odd-column beats held", NAME, odd_holds);
    if (odd_holds < 10)
      fail($sformatf("only %0d odd-column beats were held", odd_holds));

    $display("[%s] resets in mid-traffic", NAME);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int round = 0; round < 4; round++) begin
      repeat (4) random_frame();
      repeat ($urandom_range(20, 600)) @(posedge clk_core);
      apply_reset($urandom_range(1, 6));
      ready_mode = READY_ALWAYS;
      random_frame();
      wait_drained(60000);
      ready_mode = READY_RANDOM;
    end

    $display("[%s] %0d beats checked, %0d errors", NAME, beats_seen, errors);
    done = 1'b1;
  end

endmodule
