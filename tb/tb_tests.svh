// Test sequences

bit feeding = 1'b0;
int feed_width = 32;
int feed_height = 8;

// Feed frames
initial begin : frame_feeder
  #1;
  forever begin
    wait_core(32);
    if (feeding && fbi_q.size() < 2 * feed_width)
      queue_frame(reference::make_frame(feed_width, feed_height, 0), core_cfg);
  end
end

function automatic sfg_config base_config(int width, int height);
  sfg_config c;

  c = new();
  c.width = width;
  c.height = height;
  c.inc_nom = 64'hFFFF_FFFF;
  return c;
endfunction

function automatic void start_streams(int in_pct, int out_pct, int fetch_pct);
  fbi_pct = in_pct;
  fbo_pct = out_pct;
  fb_pct = fetch_pct;
  fbi_enable = 1'b1;
  fbo_enable = 1'b1;
  fb_enable = 1'b1;
  $display("[%0t] streams: fbi_valid %0d%%, fbo_ready %0d%%, fbr_valid %0d%%", $time, in_pct,
           out_pct, fetch_pct);
endfunction

// Plan fetches of the next epoch
function automatic void plan_ahead(int k, int action, int arg = 0);
  plan_action[(epoch_id + 1) * 4096 + k] = action;
  plan_arg[(epoch_id + 1) * 4096 + k] = arg;
endfunction

task automatic wait_writer(frame_rec f, int position);
  realtime start;

  start = $realtime;
  while (!(wr_frame == f && wr_pos >= position)) begin
    wait_core(1);
    if ($realtime - start > 100000.0) begin
      fail($sformatf("frame %0d never reached beat %0d at the writer", f.id, position));
      break;
    end
  end
endtask

task automatic drain_streams();
  realtime start;

  start = $realtime;
  while (fbi_q.size() > 0 || out_q.size() > 0) begin
    wait_core(64);
    if ($realtime - start > 100000.0) begin
      fail($sformatf("streams did not drain: %0d input beats, %0d frames expected", fbi_q.size(),
                     out_q.size()));
      break;
    end
  end
endtask

// Register map checks
task automatic register_map_checks();
  int unlisted[8];
  int data;
  bit err;

  $display("[%0t] register map checks", $time);
  unlisted = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h0FC, 12'h400, 12'h7FC, 12'hFFC};
  foreach (unlisted[i])
    apb_expect_unlisted(unlisted[i]);
  for (int j = reference::ncoef; j < 16; j++)
    apb_expect_unlisted(coef_address(urange(0, 3), urange(0, 2), j));

  apb_write(A_ID, 0);
  apb_write(A_STATUS, 1);
  apb_write(A_COUNTS, 32'hFFFF_FFFF);
  apb_expect(A_ID, {ID_NAME, 8'(reference::ncoef)}, "ID after a write");
  apb_expect(A_STATUS, 0, "STATUS after a write");
  apb_expect(A_COUNTS, 0, "COUNTS after a write");

  apb_write(A_WIDTH, 8);
  apb_write(A_WIDTH, 4104);
  apb_write(A_WIDTH, 20);
  apb_write(A_HEIGHT, 2);
  apb_write(A_HEIGHT, 4096);
  apb_write(A_HEIGHT, 7);
  apb_write(A_INC_MIN, 0);
  apb_expect(A_WIDTH, shadow.width, "WIDTH after refused writes");
  apb_expect(A_HEIGHT, shadow.height, "HEIGHT after refused writes");
  apb_expect(A_INC_MIN, int'(shadow.inc_min), "INC_MIN after a refused write");
  apb_write(A_WIDTH, 16);
  apb_expect(A_WIDTH, 16, "WIDTH");
  apb_write(A_WIDTH, 4096);
  apb_expect(A_WIDTH, 4096, "WIDTH");
  apb_write(A_HEIGHT, 4);
  apb_expect(A_HEIGHT, 4, "HEIGHT");
  apb_write(A_HEIGHT, 4094);
  apb_expect(A_HEIGHT, 4094, "HEIGHT");
  apb_write(A_INC_MIN, 32'hFFFF_FFFF);
  apb_expect(A_INC_MIN, 32'hFFFF_FFFF, "INC_MIN above INC_MAX");

  // Read each loop register twice, since a read must leave the register as it was
  apb_write(A_INC_NOM, 32'h1357_9BDF);
  apb_write(A_INC_MAX, 32'h2468_ACE0);
  apb_write(A_LOOP, 32'h0003_0501);
  for (int i = 0; i < 2; i++) begin
    apb_expect(A_INC_NOM, 32'h1357_9BDF, "INC_NOM read again");
    apb_expect(A_INC_MIN, 32'hFFFF_FFFF, "INC_MIN read again");
    apb_expect(A_INC_MAX, 32'h2468_ACE0, "INC_MAX read again");
    apb_expect(A_LOOP, 32'h0003_0501, "LOOP read again");
    apb_expect(A_WIDTH, 4096, "WIDTH read again");
    apb_expect(A_HEIGHT, 4094, "HEIGHT read again");
  end

  apb_write(A_IRQ_ENABLE, 32'hFFFF_FFE0);
  apb_expect(A_IRQ_ENABLE, 32'h20, "IRQ_ENABLE bit 5 and unused bits");
  apb_write(A_LOOP, 32'hFFFF_FFFF);
  apb_expect(A_LOOP, 32'h000F_0F01, "LOOP unused bits");
  apb_write(coef_address(3, 2, 0), 32'h7FFF_F800);
  apb_expect(coef_address(3, 2, 0), 32'hFFFF_F800, "COEF sign extension");
  apb_write(coef_address(0, 1, reference::ncoef - 1), 32'h8000_07FF);
  apb_expect(coef_address(0, 1, reference::ncoef - 1), 32'h0000_07FF, "COEF unused bits");

  // Ignore paddr[1:0]
  apb_raw_write(A_IRQ_ENABLE | 2, 32'h15, err);
  if (err !== 1'b0)
    fail("write with paddr[1:0] = 2 refused");
  apb_expect(A_IRQ_ENABLE | 1, 32'h15, "IRQ_ENABLE read with paddr[1:0] = 1");
  apb_write(A_CTRL, 0);
  apb_expect(A_STATUS, 0, "STATUS after CTRL write of 0");

  write_shadows(core_cfg);
  apb_write(A_IRQ_ENABLE, urange(0, 63));
endtask

// Workload
task automatic test_workload();
  sfg_config c;
  frame_rec f;
  real rate;

  watchdog_ns = 300000.0;
  c = reference::random_coefficients(base_config(3840, 8), 1'b0);
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  synth_lines = 4;
  synth_beats = 60;
  start_streams(100, 100, 100);
  bring_up(c);

  f = reference::make_frame(3840, 8, 0);
  measure_frame = f.id;
  queue_frame(f, c);
  queue_frame(reference::make_frame(3840, 8, 0), c);
  wait_frames_out(2, 200000.0);

  // Input beats are taken only as fast as the filter consumes pixels once the input slice is
  // full, so the acceptance times of the first beats of lines 2 and 6 span four whole lines.
  if (!row_time.exists(2) || !row_time.exists(6)) begin
    fail("line start times of the measured frame were not recorded");
  end else begin
    rate = 15360.0 / ((row_time[6] - row_time[2]) / 1000.0);
    $display("FIGURE filter_mpix_per_s %0.1f", rate);
    if (rate < 1062.4)
      fail($sformatf("filter throughput %0.1f Mpix/s is below 1062.4", rate));
  end
  wait_token(next_token);
  check_status("workload");
endtask

// Stalls on every stream, in two rounds of their own geometry, coefficients and rates
task automatic test_stalls();
  sfg_config c;
  int widths[5];
  int heights[4];
  int width;
  int height;

  watchdog_ns = 300000.0;
  widths = '{32, 48, 64, 96, 128};
  heights = '{4, 6, 8, 10};
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  for (int round = 0; round < 2; round++) begin
    width = widths[urange(0, 4)];
    height = heights[urange(0, 3)];
    c = reference::random_coefficients(base_config(width, height), round == 1);
    start_streams(urange(25, 90), urange(25, 90), urange(25, 90));
    if (round == 0) begin
      bring_up(c);
    end else begin
      write_shadows(c);
      commit_request();
      wait_commit_done(20000.0);
    end
    core_cfg = c;
    apb_write(A_IRQ_ENABLE, urange(0, 63));
    for (int i = 0; i < 4; i++)
      queue_frame(reference::make_frame(width, height, (i == 3) ? 2 : 0), c);
    frames_with_traffic(4 * (round + 1), 150000.0);
    wait_token(next_token);
    wait_token(next_token);
    check_status($sformatf("stalls, round %0d", round + 1));
  end
endtask

// Complementary rewrites
task automatic test_rewrite();
  sfg_config c;
  frame_rec f;
  real rate;

  watchdog_ns = 300000.0;
  c = reference::random_coefficients(base_config(4096, 6), 1'b0);
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  start_streams(100, 100, 100);
  bring_up(c);
  f = reference::make_frame(4096, 6, 1);
  queue_frame(f, c);
  queue_frame(reference::complement_frame(f), c);
  wait_frames_out(2, 200000.0);

  // The packer holds eight beats and keeps two for the pixels in flight, so the filter must
  // ride out 22 cycles of fbo_ready low, which is under six beats, without a bubble
  $display("[%0t] throughput with fbo_ready high 10 cycles in every 32", $time);
  c.width = 512;
  c.height = 8;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  f = reference::make_frame(512, 8, 0);
  measure_frame = f.id;
  row_time.delete();
  queue_frame(f, c);
  fbo_window = 32;
  fbo_open = 10;
  wait_frames_out(3, 20000.0);
  fbo_window = 0;
  rate = 2048.0 / ((row_time[6] - row_time[2]) / 1000.0);
  $display("[%0t] filter throughput %0.1f Mpix/s with fbo_ready high 10 cycles in 32", $time, rate);
  if (rate < 1062.4)
    fail($sformatf("filter throughput %0.1f Mpix/s with fbo_ready high 10 cycles in 32 is below 1062.4",
                   rate));
  wait_token(next_token);
  check_status("rewrite");
endtask

// Smallest frame
task automatic test_smallest();
  sfg_config c;

  watchdog_ns = 200000.0;
  c = reference::random_coefficients(base_config(16, 4), 1'b0);
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  start_streams(70, 60, 60);
  bring_up(c);
  slot_cases();
  for (int i = 0; i < 6; i++)
    queue_frame(reference::make_frame(16, 4, (i == 5) ? 2 : 0), c);
  wait_frames_out(6, 100000.0);
  wait_token(next_token);
  wait_token(next_token);
  check_status("smallest");
endtask

// Frames and commits
task automatic test_frames();
  sfg_config c0;
  sfg_config c1;
  sfg_config next;
  frame_rec f;
  frame_rec first;
  frame_rec second;
  in_beat_t junk;
  int done;

  watchdog_ns = 300000.0;
  c0 = reference::random_coefficients(base_config(64, 8), 1'b0);
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  start_streams(100, 80, 80);
  bring_up(c0);
  register_map_checks();

  $display("[%0t] single frame", $time);
  f = reference::make_frame(64, 8, 0);
  queue_frame(f, c0);
  wait_frames_out(1, 20000.0);

  $display("[%0t] back-to-back frames, commit in mid-frame", $time);
  c1 = reference::random_coefficients(c0, 1'b0);
  write_shadows(c1);
  first = reference::make_frame(64, 8, 0);
  second = reference::make_frame(64, 8, 0);
  queue_frame(first, c0);
  queue_frame(second, c0, c1);
  while (first.beats_out == 0)
    wait_core(1);
  commit_request();
  apb_expect(A_CTRL, 1, "CTRL with a commit pending");
  apb_expect(A_STATUS, 1, "STATUS with a commit pending");
  apb_write(coef_address(1, 2, 3), 77);
  apb_expect(coef_address(1, 2, 3), c1.coef[1][2][3], "COEF after a refused write");
  apb_write(A_WIDTH, 128);
  apb_write(A_CTRL, 1);
  wait_commit_done(5000.0);
  core_cfg = c1;
  queue_frame(reference::make_frame(64, 8, 0), c1);
  wait_frames_out(4, 20000.0);

  $display("[%0t] commits that land on a frame boundary", $time);
  for (int rep = 0; rep < 3; rep++) begin
    next = reference::random_coefficients(core_cfg, 1'b0);
    write_shadows(next);
    first = reference::make_frame(64, 8, 0);
    second = reference::make_frame(64, 8, 0);
    f = reference::make_frame(64, 8, 0);
    queue_frame(first, core_cfg);
    queue_frame(second, core_cfg, next);
    queue_frame(f, core_cfg, next);
    second.follow = f;
    done = frames_out;
    while (first.beats_out < first.expect0.size() - 8 + 4 * rep)
      wait_core(1);
    commit_request();
    wait_frames_out(done + 3, 20000.0);
    wait_commit_done(5000.0);
    $display("[%0t] boundary commit %0d: frames %0d and %0d took configurations %0d and %0d", $time,
             rep, second.id, f.id, second.alive[0] ? 1 : 2, f.alive[0] ? 1 : 2);
    core_cfg = next;
  end

  $display("[%0t] geometry change in mid-frame", $time);
  next = reference::random_coefficients(core_cfg, 1'b0);
  next.width = 24;
  next.height = 6;
  write_shadows(next);
  f = reference::make_frame(64, 8, 0);
  queue_frame(f, core_cfg);
  while (f.beats_out == 0)
    wait_core(1);
  commit_request();
  done = frames_out;
  wait_commit_done(5000.0);
  wait_frames_out(done + 1, 20000.0);
  core_cfg = next;
  wait_token(next_token);
  queue_frame(reference::make_frame(24, 6, 0), core_cfg);
  wait_frames_out(done + 2, 20000.0);
  wait_token(next_token);
  wait_token(next_token);
  check_status("geometry");

  $display("[%0t] input framing errors", $time);
  f = reference::make_frame(24, 6, 0);
  reference::expect_with(f, core_cfg);
  reference::frame_beats(f);
  f.inbeats[2].beat.eol = 1'b1;
  f.inbeats[5].beat.eol = 1'b0;
  f.inbeats[9].beat.sof = 1'b1;
  junk = f.inbeats[4];
  junk.beat.sof = 1'b0;
  for (int i = 0; i < 3; i++)
    fbi_q.push_back(junk);
  foreach (f.inbeats[i])
    fbi_q.push_back(f.inbeats[i]);
  wait_frames_out(done + 3, 20000.0);
  check_status("framing");
  wait_token(next_token);
endtask

// Subframes ended early by the next fbr_sof
int phase_counts = 0;
int phase_shows = 0;

// Queue a fetch that is sent as fast as fbr_ready takes it
function automatic void send_fast(subframe sf, int first = 0, int last = -1,
                                  longint start_cycle = 0);
  fetch_item item;

  item = new_item(sf, first, last);
  item.pct = 100;
  item.early = 1'b1;
  item.start_cycle = start_cycle;
  fb_items.push_back(item);
endfunction

// Build a subframe of ten 20-beat lines, a full half and 72 beats more
function automatic subframe long_subframe(int k);
  return reference::make_subframe(k % 4, 10, 20);
endfunction

task automatic phase_start(string where);
  check_status(where);
  apb_read(A_COUNTS, phase_counts);
  phase_shows = shows_started;
endtask

// Check the shows and the count steps since the last phase at the ports
task automatic phase_end(string where, int shows, int misses, int drops, int cuts);
  int counts;
  int step[4];

  check_status(where);
  apb_read(A_COUNTS, counts);
  for (int field = 0; field < 4; field++)
    step[field] = ((counts >> (8 * field)) - (phase_counts >> (8 * field))) & 255;
  $display("[%0t] %s: %0d subframes shown, %0d misses, %0d drops, %0d cuts", $time, where,
           shows_started - phase_shows, step[B_MISS], step[B_DROP], step[B_CUT]);
  if (shows_started - phase_shows != shows || step[B_MISS] != misses || step[B_DROP] != drops ||
      step[B_CUT] != cuts)
    fail($sformatf("%s: %0d subframes shown, %0d misses, %0d drops and %0d cuts, expected %0d, %0d, %0d and %0d",
                   where, shows_started - phase_shows, step[B_MISS], step[B_DROP], step[B_CUT],
                   shows, misses, drops, cuts));
  phase_counts = counts;
  phase_shows = shows_started;
endtask

task automatic early_end_cases();
  subframe sf;
  int k;

  // Let the planned fetches finish
  plan_default = A_NONE;
  wait_token(next_interval - 1);
  phase_start("before the early ends");

  // Each subframe is accepted shortly after the token before its own, so the one after
  // the early end is accepted ahead of the ended one's token
  $display("[%0t] subframe ended by the next fbr_sof before its first half is full", $time);
  k = next_token;
  send_fast(long_subframe(k));
  send_fast(long_subframe(k + 1));
  send_fast(long_subframe(k + 2), 0, 50);
  for (int i = 3; i < 7; i++)
    send_fast(long_subframe(k + i));
  wait_token(k + 6);
  phase_end("early end", 6, 1, 0, 0);

  // Restart the ended subframe, which is dropped because the ended one is still counted
  $display("[%0t] subframe ended early by an fbr_sof that is dropped", $time);
  k = next_token;
  send_fast(long_subframe(k), 0, 50);
  send_fast(reference::make_subframe(k % 4, 1, 20));
  send_fast(long_subframe(k + 1));
  send_fast(long_subframe(k + 2));
  wait_token(k + 2);
  phase_end("early end by a dropped fbr_sof", 2, 1, 1, 0);

  // End a subframe after its first half and the next one before its first half is full.
  // The show stops at the empty half, and the next token cuts it and misses.
  $display("[%0t] shown subframe ended after its first half, the next one before it", $time);
  k = next_token;
  send_fast(long_subframe(k), 0, 148);
  send_fast(long_subframe(k + 1), 0, 50);
  send_fast(long_subframe(k + 2));
  wait_token(k + 2);
  phase_end("cut followed by an empty half", 2, 1, 0, 1);

  // Hold back the rest of the first half until after the token
  $display("[%0t] subframe abandoned at the miss of its token", $time);
  k = next_token;
  sf = long_subframe(k);
  send_fast(sf, 0, 40);
  send_fast(sf, 40, 200, tok_hi(k) + 200);
  send_fast(long_subframe(k + 1));
  send_fast(long_subframe(k + 2));
  wait_token(k + 2);
  phase_end("abandon after a miss", 2, 1, 1, 0);
endtask

// Readout
task automatic test_readout();
  sfg_config c;

  watchdog_ns = 600000.0;
  c = base_config(32, 4);
  synth_lines = 6;
  synth_beats = 10;
  fb_pct = 70;
  fb_enable = 1'b1;
  plan_default = A_NORMAL;
  plan_ahead(1, A_STARTUP, 0);
  plan_ahead(2, A_BIG, 384);
  plan_ahead(3, A_WRONG, 2);
  plan_ahead(5, A_WRONG, 2);
  plan_ahead(7, A_LATE);
  plan_ahead(9, A_DOUBLE);
  plan_ahead(10, A_AHEAD);
  plan_ahead(11, A_NONE);
  plan_ahead(12, A_CUT);
  plan_ahead(13, A_NONE);
  plan_ahead(14, A_BIG, 512);
  bring_up(c);
  apb_write(A_IRQ_ENABLE, 32'h0E);

  wait_token(1);
  check_status("start-up");
  wait_token(6);
  check_status("repeated and skipped subframes");
  wait_token(8);
  check_status("late subframe");
  wait_token(11);
  check_status("subframes fetched ahead");
  wait_token(13);
  check_status("cut");

  // Reset the core in mid-subframe
  while (next_token <= 14 || mir_show == null || mir_show_done || mir_pair < 300)
    wait_core(8);
  plan_ahead(1, A_STARTUP, 3);
  plan_ahead(2, A_STALL, 330);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(2000.0);
  wait_token(2);
  check_status("core reset in mid-subframe");
  wait_token(3);
  check_status("token in the last half of a subframe");

  early_end_cases();
endtask

// Loop at its correction limits
task automatic check_token_spacing(string where, real cycles);
  int n;
  real spacing;

  n = reactive_times.size();
  for (int i = n - 2; i < n; i++) begin
    spacing = (reactive_times[i] - reactive_times[i - 1]) / core_period;
    $display("[%0t] %s: %0.1f core cycles between tokens, expected %0.1f", $time, where, spacing,
             cycles);
    if (spacing < cycles * 0.995 || spacing > cycles * 1.005)
      fail($sformatf("%s: %0.1f core cycles between tokens, expected %0.1f", where, spacing,
                     cycles));
  end
endtask

function automatic longint sat32(longint value);
  if (value > 64'sh7FFF_FFFF)
    return 64'sh7FFF_FFFF;
  if (value < -64'sh8000_0000)
    return -64'sh8000_0000;
  return value;
endfunction

// Predict the increment after a burst of equal samples taken while phase[47:32] is 0
function automatic longint unsigned burst_increment(sfg_config c, int position, int samples);
  longint err;
  longint integ;
  longint corr;
  longint sum;

  err = longint'(signed'(16'(position)));
  integ = 0;
  corr = 0;
  for (int i = 0; i < samples; i++) begin
    integ = sat32(integ + (err <<< c.ki));
    corr = sat32((err <<< c.kp) + integ);
  end
  sum = longint'(c.inc_nom) + corr;
  if (sum > longint'(c.inc_max))
    sum = longint'(c.inc_max);
  if (sum < longint'(c.inc_min))
    sum = longint'(c.inc_min);
  return longint'(sum);
endfunction

// Check the loop arithmetic from the token spacing. A core reset clears the phase and
// the integrator, and INC_MAX = 1 holds phase[47:32] at 0 while the samples arrive, so
// every sample has the same error. Raising INC_MAX then releases the predicted increment.
task automatic check_loop_arithmetic(int position, int samples, int kp, int ki,
                                     longint unsigned inc_nom);
  sfg_config c;
  longint unsigned inc;
  int first;
  real quarter;
  real spacing;
  real tolerance;

  c = base_config(32, 4);
  c.loop_en = 1'b1;
  c.kp = kp;
  c.ki = ki;
  c.inc_nom = inc_nom;
  c.inc_min = 64'd1;
  c.inc_max = 64'd1;
  act_mode = 2;
  write_shadows(c);
  while (mir_show != null && !mir_show_done)
    wait_core(16);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(2000.0);
  first = reactive_times.size();

  // Send the burst
  act_target = position;
  act_burst = samples;
  act_mode = 4;
  while (act_burst > 0)
    wait_core(16);
  repeat (3) @(posedge clk_act);
  wait_core(16);
  act_mode = 2;
  if (reactive_times.size() != first)
    fail("token while the increment was held at 1");

  c.inc_max = 64'hFFFF_FFFF;
  inc = burst_increment(c, position, samples);
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  core_cfg = c;
  while (reactive_times.size() < first + 2)
    wait_core(256);

  // Allow 8 clk_mir of start latency at each token and one core cycle of token rounding
  quarter = real'(QUARTER) / real'(inc);
  spacing = (reactive_times[first + 1] - reactive_times[first]) / core_period;
  tolerance = (8.0 * mir_period + core_period) / core_period;
  $display("[%0t] loop: %0d samples at %0d, KP %0d, KI %0d: increment 0x%08h, %0.1f core cycles between tokens, expected %0.1f",
           $time, samples, position, kp, ki, inc, spacing, quarter);
  if (spacing < quarter - tolerance || spacing > quarter + tolerance)
    fail($sformatf("loop: %0.1f core cycles between tokens after %0d samples at %0d, expected %0.1f for increment 0x%08h",
                   spacing, samples, position, quarter, inc));
endtask

// Phase after core edge k of an epoch whose loop settings load on its edge 1. Edges 0 to 3
// add the reset increment, the next ones INC_NOM, and those from edge corrected on the
// corrected increment.
function automatic longint unsigned epoch_phase(longint k, longint unsigned nominal,
                                                longint unsigned increment, longint corrected);
  if (k < 4)
    return 64'h01E5_1423 * longint'(k + 1);
  if (k < corrected)
    return 4 * 64'h01E5_1423 + nominal * longint'(k - 3);
  return 4 * 64'h01E5_1423 + nominal * longint'(corrected - 4) +
         increment * longint'(k - corrected + 1);
endfunction

// Edge at which the phase of an epoch first reaches a quarter turn
function automatic longint quarter_edge(longint unsigned nominal, longint unsigned increment,
                                        longint corrected);
  longint k;

  k = 3 + ceil_ratio(QUARTER - 4 * 64'h01E5_1423, nominal);
  if (k < corrected)
    return k;
  return corrected - 1 +
         ceil_ratio(QUARTER - epoch_phase(corrected - 1, nominal, increment, corrected), increment);
endfunction

// Edge of the second quarter turn when the loop settings that set increment after are
// loaded on edge load
function automatic longint second_quarter_edge(longint unsigned nominal, longint unsigned increment,
                                               longint corrected, longint load,
                                               longint unsigned after);
  longint unsigned phase;

  phase = epoch_phase(load + 1, nominal, increment, corrected);
  return load + 1 + ceil_ratio(2 * QUARTER - phase, after);
endfunction

task automatic loop_epoch(sfg_config c);
  while (mir_show != null && !mir_show_done)
    wait_core(16);
  write_shadows(c);
  core_reset_with_commit(100.0);
  wait_commit_done(2000.0);
endtask

// With KP and KI at 0 one sample with an error of 262 gives a correction of 524, and INC_NOM
// is 512 below INC_MAX, so the increment reaches INC_MAX only if bit 9 of the correction
// counts. INC_MAX puts the quarter turn just past a core edge, where the quarter of an
// increment that a lost 512 costs by token 1 makes that token one edge late.
task automatic loop_edge_case();
  sfg_config c;
  sfg_config fast;
  longint unsigned top;
  longint unsigned overshoot;
  longint first;
  longint offset;
  longint capture;
  longint corrected;
  longint crossing;
  longint commit_start;
  longint commit_end;
  int phase_hi;
  realtime sampled;

  $display("[%0t] loop: exact token edge after a correction that needs bit 9", $time);
  nco_predict = 1'b1;
  fb_pct = 100;
  act_mode = 2;
  c = base_config(32, 4);
  c.loop_en = 1'b1;

  // Find the probes' offset from the phase on a fast epoch
  c.inc_max = 64'hF000_0000;
  c.inc_nom = c.inc_max - 512;
  loop_epoch(c);
  first = rst_rise_edge[CORE] + 3;
  send_probes(1);
  wait_token(2);
  if (!epoch_exact || exact_token != 1) begin
    fail("loop: the probes fixed no edge of token 1");
    return;
  end
  offset = exact_cycle - first - quarter_edge(c.inc_nom, c.inc_max, 64'h7FFF_FFFF);
  $display("[%0t] loop: token 1 at phase edge %0d plus %0d", $time, exact_cycle - first - offset,
           offset);

  // Choose INC_MAX near 2^28.5
  top = 64'h16A0_9E66;
  do begin
    top += 16;
    crossing = quarter_edge(top - 512, top, 400);
    overshoot = epoch_phase(crossing, top - 512, top, 400) - QUARTER;
  end while (overshoot < top / 20 || overshoot > top / 10);
  c.inc_max = top;
  c.inc_nom = top - 512;
  if (burst_increment(c, 261, 1) != top || burst_increment(c, 263, 1) != top)
    fail("bench error: the loop case's sample is not corrected to INC_MAX");
  loop_epoch(c);
  first = rst_rise_edge[CORE] + 3;
  epoch_inc = top;

  // Send one sample 262 above the phase that it meets
  @(posedge clk_act);
  #1;
  sampled = $realtime - 1.0 + 2.0 * act_period;
  capture = longint'($floor((sampled - core_phase) / core_period)) + 1 + 3 - first;
  corrected = capture + 6;
  phase_hi = int'(epoch_phase(capture - 1, c.inc_nom, top, corrected) >> 32);
  act_target = (phase_hi + 262) & 16'hFFFF;
  act_burst = 1;
  act_mode = 4;
  while ($realtime < sampled + 1.0)
    @(posedge clk_act);
  act_mode = 2;

  // Pin token 1 to the edges that the corrected phase gives
  pinned_lo[1] = first + offset + quarter_edge(c.inc_nom, top, corrected - 4);
  pinned_hi[1] = first + offset + quarter_edge(c.inc_nom, top, corrected + 4);
  crossing = quarter_edge(c.inc_nom, top, corrected);
  overshoot = epoch_phase(crossing, c.inc_nom, top, corrected) - QUARTER;
  $display("[%0t] loop: INC_MAX 0x%08h, sample at phase %0d, token 1 due at core edge %0d to %0d, %0.3f increments past the quarter turn",
           $time, top, phase_hi, pinned_lo[1], pinned_hi[1], real'(overshoot) / real'(top));
  send_probes(1);

  // Speed up for token 2, which shows the probe
  fast = c.copy();
  fast.loop_en = 1'b0;
  fast.inc_nom = 64'hF000_0000;
  write_shadows(fast);
  commit_start = core_cycle;
  commit_request();
  commit_end = core_cycle + 8;
  wait_commit_done(2000.0);
  core_cfg = fast;
  pinned_lo[2] = first + offset - 2 +
                 second_quarter_edge(c.inc_nom, top, corrected, commit_start - first, fast.inc_nom);
  pinned_hi[2] = first + offset + 2 +
                 second_quarter_edge(c.inc_nom, top, corrected, commit_end - first, fast.inc_nom);
  wait_token(2);
  check_status("loop: exact token edge after a correction");
endtask

task automatic test_loop();
  sfg_config c;
  int shows;

  watchdog_ns = 1200000.0;
  nco_predict = 1'b0;
  c = base_config(32, 4);
  synth_lines = 2;
  synth_beats = 4;
  fb_pct = 80;
  fb_enable = 1'b1;
  act_mode = 2;
  bring_up(c);
  refusal_cases();
  apb_write(A_IRQ_ENABLE, 32'h0E);
  while (shows_done < 1)
    wait_core(64);

  $display("[%0t] loop: correction driven to its negative limit", $time);
  c.loop_en = 1'b1;
  c.kp = 15;
  c.ki = 15;
  c.inc_nom = 64'h6000_0000;
  c.inc_min = 64'h8000_0000;
  c.inc_max = 64'hE000_0000;
  act_rate = 0.5;
  act_target = -8192;
  act_mode = 1;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  shows = shows_done;
  while (shows_done < shows + 4)
    wait_core(256);
  check_token_spacing("negative limit", 32768.0);

  $display("[%0t] loop: correction driven to its positive limit", $time);
  c.inc_nom = 64'hA000_0000;
  act_rate = 0.875;
  act_target = 8192;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  shows = shows_done;
  while (shows_done < shows + 4)
    wait_core(256);
  check_token_spacing("positive limit", 18724.6);

  $display("[%0t] loop: INC_MIN above INC_MAX", $time);
  c.inc_min = 64'hC000_0000;
  c.inc_max = 64'h8000_0000;
  act_rate = 0.75;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  shows = shows_done;
  while (shows_done < shows + 4)
    wait_core(256);
  check_token_spacing("INC_MIN above INC_MAX", 21845.3);
  act_mode = 2;
  check_status("loop at its limits");

  $display("[%0t] loop: integrator and correction after a burst of equal samples", $time);
  check_loop_arithmetic(129, 256, 12, 15, 64'h4000_0000);
  check_loop_arithmetic(229, 256, 12, 15, 64'h4000_0000);
  check_status("loop arithmetic");

  loop_edge_case();
endtask

// Recovery from resets
task automatic test_recovery();
  sfg_config c;
  sfg_config next;
  frame_rec f;
  int done;
  int beats;
  int k;

  watchdog_ns = 300000.0;
  c = reference::random_coefficients(base_config(64, 8), 1'b0);
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  start_streams(100, 90, 90);
  bring_up(c);
  apb_write(A_IRQ_ENABLE, 32'h3F);

  $display("[%0t] core reset with a commit pending", $time);
  next = reference::random_coefficients(c, 1'b0);
  write_shadows(next);
  f = reference::make_frame(64, 8, 0);
  queue_frame(f, c);
  wait_writer(f, 40);
  commit_request();
  apb_expect(A_STATUS, 1, "STATUS before the core reset");
  core_reset_with_commit(min_reset(CORE));
  done = frames_out;
  wait_commit_done(3000.0);
  core_cfg = next;
  queue_frame(reference::make_frame(64, 8, 0), next);
  wait_frames_out(done + 1, 20000.0);
  check_status("commit through a core reset");

  $display("[%0t] APB reset with a commit pending", $time);
  next = reference::random_coefficients(core_cfg, 1'b0);
  write_shadows(next);
  f = reference::make_frame(64, 8, 0);
  queue_frame(f, core_cfg);
  wait_writer(f, 40);
  commit_request();
  reset_pulse(APB, min_reset(APB));
  f = reference::make_frame(64, 8, 0);
  queue_frame(f, core_cfg, next);
  done = frames_out;
  wait_frames_out(done + 2, 20000.0);
  if (!f.alive[0])
    core_cfg = next;
  $display("[%0t] the core took %s of the commit", $time, f.alive[0] ? "none" : "all");
  queue_frame(reference::make_frame(64, 8, 0), core_cfg);
  wait_frames_out(done + 3, 20000.0);
  apb_expect(A_WIDTH, 3840, "WIDTH after the APB reset");
  apb_expect(A_STATUS, 0, "STATUS after the APB reset");
  write_shadows(core_cfg);
  apb_write(A_IRQ_ENABLE, 32'h3F);
  check_status("commit through an APB reset");

  $display("[%0t] mirror reset with both halves full", $time);
  k = next_interval + 1;
  plan(k, A_BIG, 512);
  while (!(next_interval > k && held_halves >= 2 && fbr_ready === 1'b0))
    wait_core(4);
  wait_core(100);
  reset_pulse(MIR, min_reset(MIR));
  wait_token(k + 1);
  check_status("mirror reset with both halves full");

  // Output rows 0 to 3 read input rows 0 to 5 alone, so a six-row frame predicts them for
  // the 2160-row frame of the reset geometry. Five input rows are sent, so that the rows
  // after row 3 push output rows 0 and 1 through the pipeline.
  $display("[%0t] core reset with no commit: reset geometry and coefficients", $time);
  reset_pulse(CORE, min_reset(CORE));
  core_cfg = new();
  f = reference::make_frame(3840, 6, 0);
  reference::expect_with(f, core_cfg);
  reference::frame_beats(f);
  for (int i = 0; i < 5 * 3840 / 4; i++)
    fbi_q.push_back(f.inbeats[i]);
  beats = 2 * 3840 / 4;
  while (f.beats_out < beats) begin
    wait_core(64);
    if ($realtime - rst_rise_time[CORE] > 40000.0) begin
      fail($sformatf("only %0d of %0d beats of the reset-geometry frame left the output stream",
                     f.beats_out, beats));
      break;
    end
  end
  $display("[%0t] rows 0 and 1 of a 3840 x 2160 frame filtered with the reset coefficients",
           $time);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(3000.0);
  queue_frame(reference::make_frame(64, 8, 0), core_cfg);
  done = frames_out;
  wait_frames_out(done + 1, 20000.0);
  check_status("core reset with no commit");
endtask

// Resets
task automatic act_reset_case(int burst, real fraction);
  int phase_hi;

  act_burst = burst;
  wait_core(2500);
  phase_hi = phase_estimate($realtime);
  while (phase_hi < 3000 || phase_hi > 30000 || in_token_window(core_cycle + 400) ||
         in_token_window(core_cycle)) begin
    wait_core(300);
    phase_hi = phase_estimate($realtime);
  end
  off_edge(ACT, fraction);
  reset_assert(ACT);
  #(min_reset(ACT));
  reset_release(ACT);
  wait_core(8000);
  act_burst = 3;
  wait_core(500);
endtask

// Check that an access really was in progress in the last cycle of the APB reset. Wait
// past the edge first, so that the monitor has judged the exit in any simulator.
task automatic expect_late_access(string what);
  #(DRIVE_SKEW);
  if (apb_exit_edge < 2 || !apb_psel_at_exit[apb_exit_edge - 2])
    fail($sformatf("bench error: %s was not in progress in the last cycle of the APB reset", what));
endtask

// Write with its setup phase some cycles before the APB reset pin rises, so that it
// waits in its access phase through the end of the reset
task automatic write_across_apb_reset(int addr, int data);
  off_edge(APB);
  reset_assert(APB);
  fork
    begin
      #(min_reset(APB));
      reset_release(APB);
    end
    begin
      #(min_reset(APB) - 2.0 * apb_period);
      apb_write(addr, data);
    end
  join
endtask

// Accesses in progress in the last cycle of an APB reset, each answered after one wait
// cycle and checked, and a read in the cycle after it
task automatic apb_exit_cases();
  $display("[%0t] APB accesses in progress at the end of an APB reset", $time);
  reset_pulse(APB, min_reset(APB));
  register_op(OP_EARLY_READ, A_WIDTH, 3840, "WIDTH read with its setup phase in the APB reset");
  expect_late_access("the WIDTH read");
  reset_pulse(APB, min_reset(APB));
  @(posedge clk_apb);
  register_op(OP_EARLY_READ, A_HEIGHT, 2160, "HEIGHT read one cycle later");

  reset_pulse(APB, min_reset(APB));
  apb_write(A_WIDTH, 16);
  expect_late_access("the WIDTH write");
  apb_expect(A_WIDTH, 16, "WIDTH written with its setup phase in the APB reset");
  reset_pulse(APB, min_reset(APB));
  apb_write(A_HEIGHT, 7);
  expect_late_access("the refused HEIGHT write");
  apb_expect(A_HEIGHT, 2160, "HEIGHT after a refused write with its setup phase in the APB reset");

  write_across_apb_reset(A_INC_MIN, 32'h0000_1234);
  expect_late_access("the INC_MIN write");
  apb_expect(A_INC_MIN, 32'h0000_1234, "INC_MIN written across the end of the APB reset");
endtask

task automatic reset_at_random(int d);
  #(real'(urange(0, 30000)) / 1000.0);
  reset_assert(d);
  #(min_reset(d) + real'(urange(0, 20)));
  reset_release(d);
endtask

task automatic test_resets();
  sfg_config c;
  in_beat_t junk;
  int data;
  int offsets[3];
  int taken;
  int k;

  watchdog_ns = 900000.0;
  feed_width = 32;
  feed_height = 8;
  c = reference::random_coefficients(base_config(feed_width, feed_height), 1'b0);
  core_cfg = c.copy();
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  plan_ahead(1, A_WRONG, 3);
  junk.beat = '0;
  junk.frame = -1;
  junk.index = -1;
  fbi_q.push_back(junk);
  fbi_q.push_back(junk);
  start_streams(80, 70, 80);
  feeding = 1'b1;
  bring_up(c);
  apb_write(A_IRQ_ENABLE, 32'h3F);

  $display("[%0t] core reset alone in mid-frame, after an odd number of tokens", $time);
  wait_token(1);
  check_status("before the core reset");
  while (wr_frame == null || wr_pos < 20)
    wait_core(1);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(2000.0);
  plan(2, A_WRONG, 0);
  wait_token(2);
  check_status("after the core reset in mid-frame");

  $display("[%0t] core reset alone between frames, after an even number of tokens", $time);
  feeding = 1'b0;
  drain_streams();
  fbi_enable = 1'b0;
  queue_frame(reference::make_frame(feed_width, feed_height, 0), core_cfg);
  check_status("before the core reset between frames");
  core_reset_with_commit(min_reset(CORE), 1'b1);
  feeding = 1'b1;
  wait_commit_done(2000.0);
  plan(2, A_NONE);
  wait_token(2);
  check_status("after the core reset between frames");

  $display("[%0t] mirror reset alone in mid-subframe", $time);
  plan(4, A_BIG, 512);
  wait_token(3);
  check_status("before the mirror reset");
  while (next_token <= 4 || mir_show == null || mir_show_done || mir_pair < 200)
    wait_core(4);
  reset_pulse(MIR, min_reset(MIR));
  wait_token(5);
  check_status("after a mirror reset with an odd token count");
  wait_core(2000);
  reset_pulse(MIR, min_reset(MIR));
  wait_token(6);
  check_status("after a mirror reset with an even token count");

  $display("[%0t] APB reset alone with every count nonzero", $time);
  plan(8, A_WRONG, 1);
  fbi_q.push_back(junk);
  wait_token(8);
  check_status("before the APB reset");
  reset_pulse(APB, min_reset(APB));
  apb_first_read(A_COUNTS, data);
  for (int field = 0; field < 4; field++)
    if (((((data >> (8 * field)) & 255) - exp_count[field] + 256) % 256) > exp_extra[field])
      fail($sformatf("COUNTS read 0x%08h in the first cycle after the APB reset", data));
  apb_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after the APB reset");
  apb_expect(A_STATUS, 0, "STATUS after the APB reset");
  apb_exit_cases();
  write_shadows(core_cfg);
  apb_write(A_IRQ_ENABLE, 32'h3F);

  // Pin the increment at INC_MAX with small positive errors. A false sample from an
  // actuator reset has a large negative error, so it slows the NCO and makes later tokens late.
  $display("[%0t] actuator reset alone, loop on with the increment at its upper limit", $time);
  c = core_cfg.copy();
  c.loop_en = 1'b1;
  c.kp = 15;
  c.ki = 0;
  c.inc_min = 64'h4000_0000;
  act_target = 64;
  act_burst = 0;
  act_mode = 3;
  write_shadows(c);
  commit_request();
  wait_commit_done(3000.0);
  core_cfg = c;
  act_reset_case(0, (seed % 2) ? 0.3 : 0.7);
  act_reset_case(5, (seed % 2) ? 0.1 : 0.35);
  act_reset_case(5, (seed % 2) ? 0.6 : 0.85);
  wait_token(next_token);
  act_mode = 0;
  c = core_cfg.copy();
  c.loop_en = 1'b0;
  write_shadows(c);
  commit_request();
  wait_commit_done(3000.0);
  core_cfg = c;
  check_status("after the actuator resets");

  $display("[%0t] mirror and core resets a few cycles after a token", $time);
  offsets = (seed % 2) ? '{0, 2, 4} : '{1, 3, 5};
  foreach (offsets[i]) begin
    k = next_token + 1;
    plan(k, A_NONE);
    wait_token(k - 1);
    hold_fetch_sof();
    while (core_cycle < tok_lo(k) + 2)
      wait_core(1);
    #(core_edge_time(tok_hi(k)) - $realtime + real'(offsets[i]) * mir_period + 0.2);
    reset_assert(MIR);
    count_may(B_MISS);
    #(min_reset(MIR));
    reset_release(MIR);
    wait_core(3000);
    check_status($sformatf("mirror reset %0d clk_mir after a token", offsets[i]));
  end
  foreach (offsets[i]) begin
    k = next_token + 1;
    plan(k, A_NONE);
    wait_token(k - 1);
    while (core_cycle < tok_hi(k) + offsets[i])
      wait_core(1);
    exp_count[B_MISS] = (exp_count[B_MISS] + 255) % 256;
    count_may(B_MISS);
    last_event[B_MISS] = -1.0e9;
    core_reset_with_commit(min_reset(CORE));
    wait_commit_done(2000.0);
    wait_core(3000);
    check_status($sformatf("core reset %0d clk_core after a token", offsets[i]));
  end

  $display("[%0t] APB reset at steps after a status event", $time);
  foreach (offsets[i]) begin
    taken = fbi_taken;
    feeding = 1'b0;
    drain_streams();
    fbi_q.push_back(junk);
    while (fbi_taken == taken)
      wait_core(1);
    repeat (offsets[i]) @(posedge clk_apb);
    reset_pulse(APB, min_reset(APB));
    apb_first_read(A_STATUS, data);
    if (data !== 0)
      fail($sformatf("STATUS read 0x%08h in the first cycle after the APB reset", data));
    write_shadows(core_cfg);
    apb_write(A_IRQ_ENABLE, 32'h3F);
    feeding = 1'b1;
    check_status($sformatf("APB reset %0d clk_apb after a framing error", offsets[i]));
  end

  $display("[%0t] all resets at their minimum lengths from a random state", $time);
  feeding = 1'b0;
  drain_streams();
  hold_fetch_sof();
  wait_core(urange(0, 400));
  fork
    reset_at_random(CORE);
    reset_at_random(MIR);
    reset_at_random(APB);
    reset_at_random(ACT);
  join
  apb_first_read(A_COUNTS, data);
  if (data !== 0)
    fail($sformatf("COUNTS read 0x%08h after every domain was reset", data));
  apb_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after every domain was reset");
  write_shadows(core_cfg, 1'b1);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(2000.0);
  apb_write(A_IRQ_ENABLE, 32'h3F);
  feeding = 1'b1;
  wait_token(2);
  feeding = 1'b0;
  drain_streams();
  check_status("resets");
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "stalls":   test_stalls();
    "resets":   test_resets();
    "readout":  test_readout();
    "rewrite":  test_rewrite();
    "frames":   test_frames();
    "loop":     test_loop();
    "smallest": test_smallest();
    "recovery": test_recovery();
    "crossings": test_crossings();
    "rounding": test_rounding();
    "refusals": test_refusals();
    "slots":    test_slots();
    default:    run_more_test();
  endcase
endtask

// Reset sweeps over the clock crossings
function automatic sfg_config nudge_coefficients(sfg_config base, int count);
  sfg_config c;

  c = base.copy();
  for (int i = 0; i < count; i++)
    c.coef[urange(0, 3)][urange(0, 2)][urange(0, reference::ncoef - 1)] = urange(-200, 200);
  return c;
endfunction

// Reset the APB domain at a core cycle near the frame boundary where a pending commit is taken
task automatic apb_reset_at_boundary(int shift, realtime pin_offset);
  sfg_config next;
  frame_rec first;
  frame_rec second;
  realtime apb_edge;
  int done;
  int data;

  next = nudge_coefficients(core_cfg, 3);
  write_shadows(next);
  fbo_enable = 1'b0;
  first = reference::make_frame(32, 8, 0);
  second = reference::make_frame(32, 8, 0);
  queue_frame(first, core_cfg);
  queue_frame(second, core_cfg, next);
  done = frames_out;
  wait_writer(first, 4);
  wait_core(200);
  commit_request();
  @(posedge clk_apb);
  apb_edge = $realtime;
  fork
    begin
      #(real'(shift) * core_period + 0.1);
      fbo_enable = 1'b1;
    end
    begin
      #(pin_offset);
      reset_assert(APB);
      #(min_reset(APB));
      reset_release(APB);
      apb_first_read(A_WIDTH, data);
      if (data !== 3840)
        fail($sformatf("WIDTH read 0x%08h in the first cycle after the APB reset", data));
    end
  join
  wait_frames_out(done + 2, 10000.0);
  if (second.alive == 2'b10)
    core_cfg = next;
  $display("[%0t] APB reset %0.1f ns after a clk_apb edge, output released %0d clk_core after it: the core took %s of the commit",
           $time, pin_offset, shift, second.alive[1] ? "all" : "none");
  wait_commit_done(2000.0);
  write_shadows(core_cfg);
  apb_write(A_IRQ_ENABLE, 32'h3F);
endtask

// Put a beat on the input and the fetch stream for the first cycle after a core reset. The
// input beat has no fbi_sof, so it counts as a framing error, and the fetch beat must be
// discarded without a count.
task automatic first_cycle_beats();
  in_beat_t junk;
  fetch_item item;

  while (!held_in_reset(CORE, core_cycle))
    wait_core(1);
  junk.beat = '0;
  junk.frame = -1;
  junk.index = -1;
  fbi_q.push_back(junk);
  item = new_item(reference::make_subframe(next_fetch_index(), 1, 1));
  item.early = 1'b1;
  fb_items.push_back(item);
endtask

// COMMIT_DONE is seen on apb_irq with only its own interrupt enabled. apb_irq is driven on
// the edge after IRQ_STATUS changes, so COMMIT_DONE was set one clk_apb period before.
bit      done_watch = 1'b0;
realtime done_rises[$];

always @(posedge apb_irq)
  if (done_watch)
    done_rises.push_back($realtime);

// Send the first row of a 32-pixel frame. It breaks the framing rules only if the core
// is at the reset geometry, 3840 pixels wide, as which the model takes it.
task automatic reset_geometry_probe();
  frame_rec f;
  in_beat_t item;

  f = new();
  f.id = reference::next_frame_id++;
  f.width = 3840;
  f.height = 2160;
  reference::frames_by_id[f.id] = f;
  for (int i = 0; i < 8; i++) begin
    item.beat.data = {4{rand32()}};
    item.beat.sub = '0;
    item.beat.sof = (i == 0);
    item.beat.eol = (i == 7);
    item.frame = f.id;
    item.index = i;
    fbi_q.push_back(item);
  end
  while (fbi_q.size() > 0)
    wait_core(8);
endtask

// Reset the core at a time after the COMMIT write, with the writer waiting between frames.
// A reset whose pin falls at least 3 clk_core and 3 clk_apb periods before COMMIT_DONE is
// set must leave the commit in force. A later one may instead find the commit complete,
// and the core then returns to its reset values, which a framing error shows. Either way
// COMMIT_DONE is set once.
task automatic commit_core_reset_case(realtime offset);
  sfg_config next;
  frame_rec f;
  realtime window;
  realtime done_time;
  realtime start;
  bit in_window;
  int done;

  next = nudge_coefficients(core_cfg, 3);
  write_shadows(next);
  apb_write(A_IRQ_STATUS, 1 << B_DONE);
  apb_write(A_IRQ_ENABLE, 1 << B_DONE);
  hold_fetch_sof();
  done_rises.delete();
  done_watch = 1'b1;
  @(posedge clk_apb);
  commit_request();
  start = $realtime;
  fork
    begin
      #(offset);
      reset_assert(CORE);
      first_cycle_beats();
      wait (core_cycle > rst_fall_edge[CORE] + 4);
      if ($realtime < rst_fall_time[CORE] + min_reset(CORE))
        #(rst_fall_time[CORE] + min_reset(CORE) - $realtime);
      reset_release(CORE);
    end
    // Clear COMMIT_DONE once set, so that a second one shows on apb_irq
    begin
      while (done_rises.size() == 0 && $realtime < start + offset + 3000.0)
        @(posedge clk_apb);
      if (done_rises.size() > 0)
        apb_write(A_IRQ_STATUS, 1 << B_DONE);
    end
  join
  if (done_rises.size() == 0) begin
    fail($sformatf("core reset %0.1f ns after the COMMIT write: COMMIT_DONE never set", offset));
    return;
  end

  // Wait for a commit taken again, and for its COMMIT_DONE
  wait_commit_done(3000.0);
  repeat (8) @(posedge clk_apb);
  done_watch = 1'b0;
  window = 3.0 * core_period + 3.0 * apb_period;
  done_time = done_rises[0] - apb_period;
  in_window = done_time - rst_fall_time[CORE] < window;
  $display("[%0t] core reset %0.1f ns after the COMMIT write: COMMIT_DONE set %0.1f ns after the pin fell (window %0.1f ns), %0d times",
           $time, offset, done_time - rst_fall_time[CORE], window, done_rises.size());
  last_event[B_DONE] = done_rises[0];
  last_any_event = $realtime;
  if (done_rises.size() > 1)
    fail($sformatf("core reset %0.1f ns after the COMMIT write: COMMIT_DONE set %0d times for one commit",
                   offset, done_rises.size()));

  // The reset lasts longer than the window, so a commit taken again completes after it
  if (in_window) begin
    $display("[%0t] the core reset found the commit complete: expecting the reset geometry", $time);
    epoch_inc = 64'h01E5_1423;
    apb_expect(A_CTRL, 0, "CTRL after a commit that the core reset found complete");
    reset_geometry_probe();
    check_status($sformatf("core reset %0.1f ns after the COMMIT write, reset geometry", offset));
    core_reset_with_commit(min_reset(CORE));
    wait_commit_done(3000.0);
  end
  core_cfg = next;

  f = reference::make_frame(32, 8, 0);
  done = frames_out;
  queue_frame(f, core_cfg);
  wait_frames_out(done + 1, 5000.0);
  apb_write(A_IRQ_ENABLE, 32'h3F);
  check_status($sformatf("core reset %0.1f ns after the COMMIT write", offset));
endtask

// Reset a readout domain a number of core cycles after the last beat of a one-half subframe,
// while its half is handed over
task automatic handover_reset_case(int d, int step);
  longint sent;

  sent = last_fetch_cycle;
  fb_items.push_back(new_item(pick_subframe(next_fetch_index())));
  while (last_fetch_cycle == sent)
    wait_core(1);
  wait_core(step);
  if (d == CORE) begin
    core_reset_with_commit(min_reset(CORE));
    wait_commit_done(2000.0);
  end else begin
    reset_pulse(MIR, min_reset(MIR));
  end
  wait_core(100);
endtask

// Reset a readout domain from six pairs before the end of a shown subframe onward, so that
// the domain enters reset in each cycle in which its half is released
task automatic release_reset_case(int d, int step);
  int k;

  k = next_token + 1;
  plan(k, A_NORMAL);
  wait_token(k - 1);
  while (next_token <= k || mir_show == null || mir_show_done ||
         mir_pair < 2 * mir_show.sf.beats() - 6 + step)
    @(posedge clk_mir);
  if (d == CORE) begin
    core_reset_with_commit(min_reset(CORE));
    wait_commit_done(2000.0);
  end else begin
    reset_pulse(MIR, min_reset(MIR));
  end
  check_status($sformatf("%s reset %0d pairs before the end of a show", domain_name(d), 6 - step));
endtask

// Reset the actuator domain around the last of a few samples
task automatic sample_reset_case(int left, real fraction);
  act_burst = 3;
  while (act_burst != left)
    @(posedge clk_act);
  #(fraction * act_period);
  reset_assert(ACT);
  #(min_reset(ACT));
  reset_release(ACT);
  repeat (8) @(posedge clk_act);
endtask

// Hold both halves with two one-beat subframes fetched ahead, then send beats without
// fbr_sof. No subframe is being accepted, so they are discarded and fbr_ready stays 1.
task automatic stray_beats_case();
  int k;

  $display("[%0t] beats without fbr_sof while both halves are held", $time);
  k = next_token + 1;
  while (core_cycle < interval_start(k))
    wait_core(1);
  fb_items.push_back(new_item(reference::make_subframe(k % 4, 1, 1)));
  fb_items.push_back(new_item(reference::make_subframe((k + 1) % 4, 1, 1)));
  while (held_halves < 2 || fb_cur != null || fb_items.size() > 0)
    wait_core(1);
  wait_core(40);
  fb_items.push_back(new_item(reference::make_subframe(k % 4, 1, 16), 1, 16));
  wait_core(60);
  if (fb_cur != null || fb_items.size() > 0)
    fail("fbr_ready held low for beats without fbr_sof while no subframe is being accepted");
  wait_token(k + 1);
  check_status("beats without fbr_sof");
endtask

// Pin the increment at INC_MAX with small positive errors, so that a false sample, which has
// a large negative error, would slow the NCO and make the next token late
task automatic sample_sweep();
  sfg_config c;

  $display("[%0t] samples: actuator resets at each clk_act cycle around a sample", $time);

  // Stop the random samples before the loop is turned on, since any of them would move the
  // increment off INC_MAX and put the following tokens off their predicted edges
  act_target = 64;
  act_burst = 0;
  act_mode = 3;
  repeat (4) @(posedge clk_act);
  c = core_cfg.copy();
  c.loop_en = 1'b1;
  c.kp = 15;
  c.inc_min = 64'h4000_0000;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  core_cfg = c;
  for (int left = 0; left < 3; left++) begin
    sample_reset_case(left, 0.25);
    sample_reset_case(left, 0.75);
  end
  wait_token(next_token);
  check_status("samples");
endtask

// Send three samples, which take the toggle from 0 to 1, and drop the actuator reset pin
// half a clk_act cycle before or after the edge of the last one. The toggle then falls
// back 2 or 3 clk_act cycles after that edge, and a false sample there would repeat a
// position about 100 phase units old, with an error near -40. That lowers the increment
// enough to make a token 16 core cycles late after 1.9 quarter turns, so the shows run up
// to the first token that far after the reset.
task automatic stale_sample_case(real offset);
  longint judged_from;
  int last;

  act_burst = 3;
  wait (act_burst == 0);
  #((1.0 + offset) * act_period);
  reset_assert(ACT);
  judged_from = core_cycle + ceil_ratio(19 * QUARTER / 10, epoch_inc);
  last = next_token;
  while (tok_lo(last) < judged_from)
    last++;
  for (int k = next_interval; k <= last; k++)
    plan(k, A_NORMAL);
  #(min_reset(ACT));
  reset_release(ACT);
  wait_token(last);
  check_status($sformatf("actuator reset pin %0.1f clk_act from the last sample", offset));
endtask

// Pin the increment at INC_MAX with INC_NOM 48 << KP below it, so that any sample with an
// error under 48 lowers the increment. The good samples have an error of 64.
task automatic stale_sample_cases();
  sfg_config c;

  $display("[%0t] samples: false sample of a position about 100 phase units old", $time);
  act_target = 64;
  act_burst = 0;
  act_mode = 3;

  // Clear the toggle with the loop off, since a false sample there would repeat an old position
  c = core_cfg.copy();
  c.loop_en = 1'b0;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  reset_pulse(ACT, min_reset(ACT));
  repeat (4) @(posedge clk_act);

  // Pin the increment, then lower INC_NOM under it
  c.loop_en = 1'b1;
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  act_burst = 2;
  wait (act_burst == 0);
  repeat (2) @(posedge clk_act);
  c.inc_nom = 64'hFFFF_FFFF - (64'd48 << c.kp);
  write_shadows(c);
  commit_request();
  wait_commit_done(2000.0);
  core_cfg = c;

  stale_sample_case(-0.5);
  stale_sample_case(0.5);
endtask

// Drop the core reset pin in core cycle step after the first core edge that follows a
// sample's clk_act edge. With entry on the third edge, the reset first acts on the edge of
// the synchronizer's first stage for step -3 and of the capture for step -1, and the steps
// from -4 to 1 give each cycle of the crossing a reset for either entry edge. The reset
// clears the loop, so the correction must be 0 until the next sample and token 1 of the
// new epoch must come at INC_NOM. The sample's position is far ahead of the phase, so a
// sample that survived the reset would bring token 1 about a thousand cycles early.
task automatic sample_core_reset_case(int step);
  realtime sampled;
  longint first;

  // Start after token 1, or early in the first epoch, which has no reset to judge
  while ((phase_estimate($realtime) & 'h3FFF) < 'h0400 || show_q.size() > 0 ||
         (mir_show != null && !mir_show_done))
    wait_core(64);

  // Clear the toggle, so that the sample takes it from 0 to 1
  reset_pulse(ACT, min_reset(ACT));
  repeat (4) @(posedge clk_act);

  hold_fetch_sof();
  plan_ahead(1, A_NORMAL);
  act_burst = 1;
  wait (act_burst == 0);
  sampled = $realtime + act_period;
  first = longint'($floor((sampled - core_phase) / core_period)) + 2;
  #(core_edge_time(first + step) + 0.5 * core_period - $realtime);
  reset_assert(CORE);
  commit_request();
  if ($realtime < rst_fall_time[CORE] + min_reset(CORE))
    #(rst_fall_time[CORE] + min_reset(CORE) - $realtime);
  reset_release(CORE);
  core_cfg = commit_cfg.copy();
  wait_commit_done(2000.0);
  wait_token(1);
  check_status($sformatf("core reset pin in core cycle %0d of a sample's crossing", step));
endtask

// Run the loop with KP and KI at 15 and no samples but the one of each case
task automatic sample_core_reset_sweep();
  sfg_config c;

  $display("[%0t] samples: core resets at each core cycle of a sample's crossing", $time);
  act_target = 'h6000;
  act_burst = 0;
  act_mode = 4;
  c = core_cfg.copy();
  c.loop_en = 1'b1;
  c.kp = 15;
  c.ki = 15;
  c.inc_nom = 64'hF000_0000;
  c.inc_min = 64'h4000_0000;
  c.inc_max = 64'hFFFF_FFFF;
  write_shadows(c);
  plan_ahead(1, A_NORMAL);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(2000.0);
  for (int step = -4; step <= 1; step++)
    sample_core_reset_case(step);
  act_mode = 3;
endtask

task automatic test_crossings();
  sfg_config c;
  subframe race_sf;
  fetch_item item;
  in_beat_t junk;
  int taken;

  watchdog_ns = 800000.0;
  c = nudge_coefficients(base_config(32, 8), 3);
  fb_use_store = 1'b1;
  start_streams(100, 100, 100);
  fb_enable = 1'b0;
  bring_up(c);
  apb_write(A_IRQ_ENABLE, 32'h3F);
  for (int shift = 0; shift < 12; shift++)
    apb_reset_at_boundary(shift, 195.0);
  for (int step = 0; step < 14; step++)
    commit_core_reset_case(2.0 + 5.0 * step);

  // A probe at token 1 fixes the epoch, so the starts at tokens 2 and 3 are judged from
  // exact edges, the second one after a mirror reset
  $display("[%0t] exact token edges after a core reset and after a mirror reset", $time);
  core_reset_with_commit(min_reset(CORE));
  wait_commit_done(2000.0);
  fb_enable = 1'b1;
  send_probes(1);
  wait_token(2);
  reset_pulse(MIR, min_reset(MIR));
  fb_items.push_back(new_item(pick_subframe(3)));
  wait_token(3);
  check_status("exact token edges");

  // Send the second and third halves of subframe 4 just before token 5, and the fbr_sof of
  // subframe 5 behind them. It waits in the fetch slice while both halves are held, token 5
  // cuts the show and drops both, and the miss must abandon subframe 5.
  $display("[%0t] token miss that races an fbr_sof waiting in the fetch slice", $time);
  race_sf = reference::make_subframe(0, 12, 32);
  while (core_cycle < interval_start(4))
    wait_core(1);
  fb_items.push_back(new_item(race_sf, 0, 128));
  item = new_item(race_sf, 128, 384);
  item.start_cycle = tok_lo(5) - 300;
  fb_items.push_back(item);
  item = new_item(pick_subframe(1));
  item.early = 1'b1;
  fb_items.push_back(item);
  plan(6, A_NORMAL);
  wait_token(6);
  check_status("token miss racing an fbr_sof in the fetch slice");

  $display("[%0t] releases: mirror and core resets in each clk_mir cycle of a release", $time);
  for (int step = 0; step < 6; step++)
    release_reset_case((step % 2) ? CORE : MIR, step);

  $display("[%0t] handovers: core and mirror resets at each core cycle after a half's last beat", $time);
  for (int step = 0; step < 9; step++)
    handover_reset_case(CORE, step);
  for (int step = 0; step < 9; step++)
    handover_reset_case(MIR, step);
  fb_items.push_back(new_item(pick_subframe(next_fetch_index())));
  wait_token(next_token);
  check_status("handovers");

  $display("[%0t] counts: core resets at each clk_apb cycle after a framing error", $time);
  for (int step = 0; step < 6; step++) begin
    taken = fbi_taken;
    junk.beat = '0;
    junk.frame = -1;
    junk.index = -1;
    fbi_q.push_back(junk);
    while (fbi_taken == taken)
      wait_core(1);
    repeat (step) @(posedge clk_apb);
    core_reset_with_commit(min_reset(CORE));
    wait_commit_done(2000.0);
    check_status($sformatf("core reset %0d clk_apb after a framing error", step));
  end

  // The stray beats' shows judge the token edges after the sweeps
  sample_sweep();
  stale_sample_cases();
  sample_core_reset_sweep();
  stray_beats_case();
endtask
