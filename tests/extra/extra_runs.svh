// Runs

// Hold rst_core_n low for 64 core cycles (at least 4 clk_apb cycles), with the
// models emptied once the domain is in reset
task automatic core_reset();
  @(posedge clk_core);
  #(DRIVE_SKEW);
  rst_core_n = 1'b0;
  core_judge = 1'b0;
  mir_judge = 1'b0;
  core_cycles(4);
  core_drive = 1'b0;
  in_q.delete();
  out_q.delete();
  feed_q.delete();
  show_q.delete();
  fetch_cur = null;
  core_cycles(60);
  #(DRIVE_SKEW);
  rst_core_n = 1'b1;
  core_release_time = $realtime;
  core_cycles(8);
  core_drive = 1'b1;
  core_judge = 1'b1;
  repeat (20) @(posedge clk_mir);
  mir_judge = 1'b1;
endtask

// Loop settings: limits, loop enable and their reload at each commit
task automatic run_loop();
  longint inc;

  power_up();
  read_id();
  auto_feed = 1'b1;
  feed(1);

  // Refuse INC_MIN = 0 and read the shadows back
  write_reg(ADDR_INC_MIN, 0, 1'b1);
  write_loop(1'b0, 0, 0, 'h8000_0000, 'hC000_0000, 'h0100_0000);
  check_reg(ADDR_INC_MIN, 'hC000_0000);
  check_reg(ADDR_INC_MAX, 'h0100_0000);

  // Loop off: INC_NOM without the limits
  commit();
  check_spacing("loop off, limits ignored", loop_inc(1'b0, 0, 'h8000_0000, 'hC000_0000,
                'h0100_0000), 1);

  // Clamp to INC_MIN, bit 19 set, above the free increment
  write_loop(1'b1, 0, 0, 'h2000_0000, 'h4008_0000, 'hFFFF_FFFF);
  commit();
  inc = loop_inc(1'b1, 0, 'h2000_0000, 'h4008_0000, 'hFFFF_FFFF);
  check_spacing("INC_MIN 0x40080000 over INC_NOM 0x20000000", inc, 2);

  // Clamp to INC_MIN, bit 19 clear
  write_loop(1'b1, 0, 0, 'h0800_0000, 'h3FF7_5A5A, 'hFFFF_FFFF);
  commit();
  inc = loop_inc(1'b1, 0, 'h0800_0000, 'h3FF7_5A5A, 'hFFFF_FFFF);
  check_spacing("INC_MIN 0x3FF75A5A over INC_NOM 0x08000000", inc, 1);

  // INC_MIN above INC_MAX
  write_loop(1'b1, 0, 0, 'h3000_0000, 'hC00A_5A5A, 'h2000_0000);
  commit();
  inc = loop_inc(1'b1, 0, 'h3000_0000, 'hC00A_5A5A, 'h2000_0000);
  check_spacing("INC_MIN 0xC00A5A5A over INC_MAX 0x20000000", inc, 1);

  // Clamp to INC_MAX
  write_loop(1'b1, 0, 0, 'hF000_0000, 'h0000_0100, 'h8000_0000);
  commit();
  inc = loop_inc(1'b1, 0, 'hF000_0000, 'h0000_0100, 'h8000_0000);
  check_spacing("INC_MAX 0x80000000 under INC_NOM 0xF0000000", inc, 1);

  // Free increment between the limits
  write_loop(1'b1, 0, 0, 'hAAAA_0000, 'h0000_0001, 'hFFFF_FFFF);
  commit();
  inc = loop_inc(1'b1, 0, 'hAAAA_0000, 'h0000_0001, 'hFFFF_FFFF);
  check_spacing("INC_NOM 0xAAAA0000 inside the limits", inc, 1);
endtask

// Loop gains from single samples, and the loop settings after core resets
task automatic run_gain();
  realtime taken;
  real phase_low;
  real phase_high;
  longint inc_low;
  longint inc_high;
  int shown_before;

  power_up();
  read_id();
  auto_feed = 1'b1;
  feed(1);

  // Both terms from one sample
  write_loop(1'b1, 3, 15, 'h0010_0000, 'h0000_0001, 'hFFFF_FFFF);
  commit();
  loop_sample("KP 3, KI 15", 3, 15, 'h0010_0000, 'h0000_0001, 'hFFFF_FFFF, 'h7800, taken,
              phase_low, phase_high, inc_low, inc_high);
  check_first_token("KP 3, KI 15", taken, phase_low, phase_high, 64'h0010_0000, inc_low,
                    inc_high);

  // After a core reset the loop is off, so large errors change nothing
  core_reset();
  core_cycles(100);
  feed(1);
  shown_before = shows_done;
  repeat (3)
    send_sample('h7FFF, taken);
  core_cycles(40000);
  if (shows_done != shown_before)
    fail("start token within 40,000 cycles of a core reset: loop settings kept their committed values");
  else
    $display("sfg_extra_tb: core reset: no token in 40,000 cycles after three samples");

  // Proportional term, committed after the reset
  write_loop(1'b1, 15, 0, 'h0010_0000, 'h0000_0001, 'hFFFF_FFFF);
  commit();
  loop_sample("KP 15, KI 0", 15, 0, 'h0010_0000, 'h0000_0001, 'hFFFF_FFFF, 'h7000, taken,
              phase_low, phase_high, inc_low, inc_high);
  check_first_token("KP 15, KI 0", taken, phase_low, phase_high, 64'h0010_0000, inc_low,
                    inc_high);

  // A negative correction clamped to INC_MIN, which differs from it in bit 19
  core_reset();
  core_cycles(100);
  feed(1);
  write_loop(1'b1, 15, 0, 'h7000_0000, 'h4008_0000, 'hFFFF_FFFF);
  commit();
  loop_sample("clamp to INC_MIN", 15, 0, 'h7000_0000, 'h4008_0000, 'hFFFF_FFFF, -'h7000, taken,
              phase_low, phase_high, inc_low, inc_high);
  if (inc_low != inc_high)
    abort("clamp to INC_MIN: the sample's error range reaches above INC_MIN");
  core_cycles(40);
  check_spacing("clamp to INC_MIN 0x40080000 after a sample", inc_low, 2);
endtask

// Coefficient banks: load at the frame boundary after a commit, hold between
// commits, identity kernel after a core reset
task automatic run_banks();
  coef_set cs_a;
  coef_set cs_b;
  coef_set cs_c;
  int width;
  int height;
  int width_b;
  int height_b;
  int target;

  power_up();
  read_id();
  in_pct = 70;
  ready_mode = READY_RANDOM;

  // First set, taken while the writer waits
  width = 8 * urange(6, 8);
  height = 2 * urange(4, 5);
  write_reg(ADDR_WIDTH, width);
  write_reg(ADDR_HEIGHT, height);
  cs_a = new();
  write_random_coefs(cs_a);
  commit();
  $display("sfg_extra_tb: frames 1 and 2, %0d x %0d, first set", width, height);
  make_frame(width, height, height, cs_a);

  // Second set into the shadows while frame 1 runs
  cs_b = cs_a.copy();
  write_coef_changes(cs_b);
  width_b = 8 * urange(4, 8);
  height_b = 2 * urange(3, 5);
  write_reg(ADDR_WIDTH, width_b);
  write_reg(ADDR_HEIGHT, height_b);
  make_frame(width, height, height, cs_a);

  // Commit in the middle of frame 2, with its output held
  wait_first_output(2, 40000.0);
  ready_mode = READY_HOLD;
  commit_start();
  $display("sfg_extra_tb: commit in frame 2, %0d output beats so far", beats_out);
  write_reg(coef_addr(0, 0, 6), 100, 1'b1);
  check_reg(coef_addr(0, 0, 6), cs_b.value[0][0][6]);
  repeat (20) @(posedge clk_apb);
  if (frames_done >= 2)
    abort("frame 2 ended before the commit could arrive");
  ready_mode = READY_RANDOM;
  commit_wait(40000.0);

  // Frame 3 after COMMIT_DONE, then a third set in the shadows only
  $display("sfg_extra_tb: frames 3 and 4, %0d x %0d, second set", width_b, height_b);
  make_frame(width_b, height_b, height_b, cs_b);
  wait_first_output(3, 40000.0);
  cs_c = cs_b.copy();
  write_coef_changes(cs_c);
  make_frame(width_b, height_b, height_b, cs_b);
  wait_frames(4, 80000.0, "second set");

  // Third set, committed between frames
  commit();
  ready_mode = READY_PATTERN;
  $display("sfg_extra_tb: frames 5 and 6, third set");
  make_frame(width_b, height_b, height_b, cs_c);
  make_frame(width_b, height_b, height_b, cs_c);
  wait_frames(5, 80000.0, "third set");
  wait_first_output(6, 40000.0);

  // Core reset in the middle of frame 6
  ready_mode = READY_HOLD;
  in_stop = 1'b1;
  core_cycles(30);
  core_reset();
  in_stop = 1'b0;
  ready_mode = READY_RANDOM;

  // Reset geometry and identity kernel: five rows of a frame, judged on output rows 0 to 2
  $display("sfg_extra_tb: core reset, first rows of a 3840 x 2160 frame with the identity kernel");
  target = frames_done + 1;
  make_frame(3840, 2160, 5, identity_coefs());
  wait_frames(target, 100000.0, "identity kernel");
  for (int i = 0; i < 40000 && in_q.size() != 0; i++)
    core_cycles(1);
  if (in_q.size() != 0)
    fail($sformatf("%0d input beats not taken", in_q.size()));
  core_cycles(500);

  // Stop the output and drop what row 2 still owes
  ready_mode = READY_HOLD;
  core_cycles(4);
  if (out_q.size() >= 3840 / 4)
    fail($sformatf("%0d beats of output row 2 missing", out_q.size()));
  $display("sfg_extra_tb: %0d beats of output row 2 out, %0d still due", 3840 / 4 - out_q.size(),
           out_q.size());
  out_q.delete();
  $display("sfg_extra_tb: cycles with a beat waiting for ready: %0d input, %0d output",
           fbi_waits, fbo_waits);
endtask

// Streams: output skid under fbo_ready patterns, input and fetch gaps with changing data
task automatic run_streams();
  coef_set cs;
  int width;
  int height;
  realtime deadline;

  power_up();
  read_id();
  width = 8 * urange(6, 10);
  height = 2 * urange(2, 4);
  write_reg(ADDR_WIDTH, width);
  write_reg(ADDR_HEIGHT, height);
  cs = new();
  write_random_coefs(cs);
  write_loop(1'b0, 0, 0, 'hFFFF_FFFF, 'h0000_0001, 'hFFFF_FFFF);
  commit();

  // Subframes of up to three halves, one start token each
  feed_min_beats = 1;
  feed_max_beats = 383;
  auto_feed = 1'b1;
  feed(1);

  // Frames under the fbo_ready pattern until five subframes are shown
  $display("sfg_extra_tb: %0d x %0d frames beside the readout", width, height);
  ready_mode = READY_PATTERN;
  deadline = $realtime + 6.5 * token_spacing(64'hFFFF_FFFF) * core_period;
  while ((shows_done < 5 || show_cur != null) && $realtime < deadline) begin
    if (in_q.size() < 32) begin
      in_pct = chance(30) ? 100 : urange(20, 95);
      make_frame(width, height, height, cs);
    end
    core_cycles(64);
  end
  if (shows_done < 5 || show_cur != null)
    abort($sformatf("%0d subframes shown by %0.0f ns", shows_done, deadline));
  wait_frames(frames_made, 40000.0, "last frame");
  $display("sfg_extra_tb: %0d frames, %0d input beats, %0d output beats, %0d fetched beats",
           frames_made, beats_in, beats_out, fetch_beats);
  $display("sfg_extra_tb: cycles with a beat waiting for ready: %0d input, %0d output, %0d fetch",
           fbi_waits, fbo_waits, fetch_waits);
endtask

// Send one 8-row frame and count the filter's bubbles over input lines 2 to 5. With
// fbi_valid held, the writer's input slice stays full and takes a beat only as the filter
// frees one, so the cycles between the first transfers of lines 2 and 6, less the pixels
// of four lines, are the cycles in which the filter took no pixel.
task automatic measure_lines(int width, coef_set cs, int shift, string what, output int bubbles,
                             output longint cycles);
  string lines;

  rate_frame = frames_made + 1;
  rate_shift = shift;
  rate_row = -1;
  rate_start.delete();
  rate_gaps = 0;
  make_frame(width, 8, 8, cs);
  wait_frames(rate_frame, 20.0 * width * 8 * core_period + 4000.0, what);
  ready_mode = READY_ALWAYS;
  rate_frame = 0;
  core_cycles(8);

  if (!rate_start.exists(2) || !rate_start.exists(6))
    abort($sformatf("%s: line starts of the measured frame not seen", what));
  if (rate_gaps != 0)
    abort($sformatf("%s: fbi_valid low in %0d cycles of the window", what, rate_gaps));
  cycles = rate_start[6] - rate_start[2];
  bubbles = int'(cycles) - 4 * width;
  if (bubbles < 0)
    abort($sformatf("%s: %0d cycles for %0d pixels", what, cycles, 4 * width));

  // List the bubbles by line
  if (bubbles != 0) begin
    lines = "";
    for (int row = 2; row < 6; row++)
      lines = {lines, $sformatf(" %0d", rate_start[row + 1] - rate_start[row] - width)};
    $display("sfg_extra_tb: %s: bubbles by line%s", what, lines);
  end
endtask

// Filter acceptance at the core period: at most one bubble in four 3840-pixel lines with
// fbo_ready held, none in four 512-pixel lines with fbo_ready high 10 cycles in 32
task automatic run_rate();
  coef_set cs;
  int bubbles;
  int total;
  longint cycles;
  longint slowest;
  real rate;
  string what;

  power_up();
  read_id();
  in_pct = 100;
  ready_mode = READY_ALWAYS;

  // Workload window
  write_reg(ADDR_WIDTH, 3840);
  write_reg(ADDR_HEIGHT, 8);
  cs = new();
  write_random_coefs(cs);
  commit();
  $display("sfg_extra_tb: 3840 x 8 frame, fbo_ready held");
  measure_lines(3840, cs, -1, "workload window", bubbles, cycles);
  rate = 1000.0 * 15360.0 / (real'(cycles) * core_period);
  $display("FIGURE workload_bubbles %0d", bubbles);
  $display("FIGURE workload_mpix_per_s %0.2f", rate);
  if (bubbles > 1)
    fail($sformatf("workload window: %0d bubbles in four 3840-pixel lines, at most 1 allowed",
                   bubbles));

  // Rewrite window, once for each phase of fbo_ready against the frame's first transfer
  write_reg(ADDR_WIDTH, 512);
  commit();
  $display("sfg_extra_tb: 512 x 8 frames, fbo_ready high 10 cycles in 32 at each of 32 phases");
  total = 0;
  slowest = 0;
  for (int shift = 0; shift < 32; shift++) begin
    what = $sformatf("rewrite window, phase %0d", shift);
    measure_lines(512, cs, shift, what, bubbles, cycles);
    total += bubbles;
    if (cycles > slowest)
      slowest = cycles;
    if (bubbles > 0)
      fail($sformatf("%s: %0d bubbles in four 512-pixel lines, none allowed", what, bubbles));
  end
  rate = 1000.0 * 2048.0 / (real'(slowest) * core_period);
  $display("FIGURE rewrite_bubbles %0d", total);
  $display("FIGURE rewrite_mpix_per_s %0.2f", rate);
  $display("sfg_extra_tb: %0d frames, %0d input beats, %0d output beats, %0d output waits",
           frames_made, beats_in, beats_out, fbo_waits);
endtask
