// Directed cases

localparam int INC_NOM_RESET = 32'h01E5_1423;

// Wait for a number of shows on the mirror output
task automatic wait_shows(int count, realtime limit_ns);
  realtime start;

  start = $realtime;
  while (shows_started < count) begin
    core_cycles(64);
    if ($realtime - start > limit_ns) begin
      fail($sformatf("only %0d of %0d shows after %0.0f ns", shows_started, count, limit_ns));
      break;
    end
  end
endtask

task automatic expect_count(int field, int value, string what);
  int count;

  read_count(field, count);
  if (count != value)
    fail($sformatf("%s count reads %0d, expected %0d", what, count, value));
endtask

// Read a shadow register through an access that an APB reset holds up
task automatic read_across_apb_reset(int addr, int value, string what);
  int rdata;
  bit err;

  @(posedge clk_apb);
  #(2.0);
  rst_apb_n = 1'b0;
  apb_cycles(3);
  fork
    apb_access(1'b0, addr, 0, rdata, err, 20);
    begin
      apb_cycles(5);
      #(2.0);
      rst_apb_n = 1'b1;
    end
  join
  if (apb_waits < 2)
    fail($sformatf("access held through an APB reset took %0d wait cycles", apb_waits));
  if (err !== 1'b0 || rdata !== value)
    fail($sformatf("%s read across an APB reset gives 0x%08h (pslverr %b), expected 0x%08h",
                   what, rdata, err, value));
endtask

// Register writes and the reset of the shadow registers
task automatic test_registers();
  bring_up(3840, 2160, 0, INC_NOM_RESET, 1, -1);

  // Accept every INC_MIN with one bit set, and refuse 0
  $display("[%0t] INC_MIN values", $time);
  for (int b = 0; b < 32; b++) begin
    apb_write(A_INC_MIN, 1 << b);
    apb_expect(A_INC_MIN, 1 << b, $sformatf("INC_MIN after a write of bit %0d", b));
  end
  apb_write(A_INC_MIN, 32'h0000_0020);
  apb_write(A_INC_MIN, 0, 1'b1);
  apb_expect(A_INC_MIN, 32'h0000_0020, "INC_MIN after a refused write of 0");

  // Return the shadows to reset values under an access that waits out the reset
  $display("[%0t] shadow registers across an APB reset", $time);
  apb_write(A_WIDTH, 64);
  apb_write(A_HEIGHT, 8);
  apb_write(A_INC_NOM, 32'h0000_1234);
  apb_expect(A_WIDTH, 64, "WIDTH");
  read_across_apb_reset(A_WIDTH, 3840, "WIDTH");
  apb_expect(A_HEIGHT, 2160, "HEIGHT after an APB reset");
  apb_write(A_INC_MIN, 32'h0000_0020);
  read_across_apb_reset(A_INC_MIN, 1, "INC_MIN");
  apb_expect(A_INC_NOM, INC_NOM_RESET, "INC_NOM after an APB reset");
endtask

// Cut sixteen shows in a row, each by the token that shows the next subframe. Every
// subframe fills one half and then stops, so its show waits for a half that never
// comes. Sixteen cuts carry into bit 4 of the count's Gray code.
task automatic test_cuts();
  int tokens = 17;
  int irq;

  bring_up(3840, 2160, 0, -1, 1, -1);
  fbr_enable = 1'b1;
  mir_judge = 1'b1;
  show_q.push_back(queue_subframe(1, 128, 8, 1'b0, 128));
  for (int k = 1; k <= tokens; k++) begin
    wait_shows(k, 20000.0);
    if (shows_started < k)
      break;
    core_cycles(1500);
    expect_count(B_CUT, k - 1, $sformatf("after token %0d, cut", k));
    expect_count(B_MISS, 0, "token miss");
    expect_count(B_DROP, 0, "fetch drop");
    if (k < tokens)
      show_q.push_back(queue_subframe((k + 1) % 4, 128, 8, 1'b0, 128));
  end
  apb_read(A_IRQ_STATUS, irq);
  if (!irq[B_CUT] || irq[B_MISS] || irq[B_DROP])
    fail($sformatf("IRQ_STATUS reads 0x%02h after the cuts", irq));
endtask

// Drive the integrator with a constant error of -1 while the increment is held at 1,
// then let the increment free and time two tokens. With KI = 11 each sample takes
// exactly 2048 off the integrator, so its low eleven bits stay 0 and every higher bit
// carries.
task automatic test_integrator();
  int      samples = 1536;
  int      kp = 0;
  int      ki = 11;
  longint  increment = 64'h8000_0000;
  longint  nominal;
  real     interval;
  real     expected;
  real     slack;

  // Take the commit in the core's first cycles out of reset. The reset increment needs
  // 135 cycles to carry into phase[47:32], which then reads 0 throughout the samples.
  bring_up(3840, 2160, 1 | (kp << 8) | (ki << 16), 0, 1, 1);
  act_value = 16'hFFFF;
  act_left = samples;
  while (act_left > 0 || act_valid)
    core_cycles(256);
  core_cycles(100);
  if (samples_sent != samples)
    fail($sformatf("%0d samples sent, planned %0d", samples_sent, samples));

  // Free the increment. The correction is -1 - 2048 * samples.
  nominal = increment + 1 + 2048 * samples;
  apb_write(A_INC_NOM, int'(nominal));
  apb_write(A_INC_MAX, -1);
  commit();
  fbr_enable = 1'b1;
  mir_judge = 1'b1;
  show_q.push_back(queue_subframe(1, 8, 4, 1'b1, 8));
  show_q.push_back(queue_subframe(2, 8, 4, 1'b1, 8));
  wait_shows(2, 2.5 * 65536.0 * core_period);
  if (shows_started >= 2) begin
    expected = 2.0 ** 46 / real'(increment);
    interval = (sof_times[1] - sof_times[0]) / core_period;
    slack = 8.0 * mir_period / core_period + 1.0;
    $display("[%0t] tokens 1 and 2 %0.1f core cycles apart, expected %0.1f +- %0.1f", $time,
             interval, expected, slack);
    if (interval < expected - slack || interval > expected + slack)
      fail($sformatf("tokens 1 and 2 are %0.1f core cycles apart, expected %0.1f", interval,
                     expected));
  end
endtask

// Geometries of the APB reset case. A frame sent in the new geometry gives 128
// output beats when the writer counts the new one and 64 when it counts the old
// one, whose frame ends halfway and leaves the rest to be discarded ahead of
// fbi_sof. The 3840 x 2160 of reset gives none.
localparam int OLD_WIDTH = 32;
localparam int OLD_HEIGHT = 8;
localparam int NEW_WIDTH = 64;
localparam int NEW_HEIGHT = 8;
localparam int OLD_BEATS = OLD_WIDTH / 4 * OLD_HEIGHT;
localparam int NEW_BEATS = NEW_WIDTH / 4 * NEW_HEIGHT;
localparam int HOLD_BEATS = 40;

// Wait until the input queue is empty and the output stream has been quiet for 400 core cycles
task automatic wait_quiet();
  int quiet = 0;
  int waited = 0;
  int previous;

  while (quiet < 400 && waited < 8000) begin
    previous = out_beats;
    core_cycles(16);
    #(DRIVE_SKEW);
    waited += 16;
    quiet = (out_beats == previous && fbi_q.size() == 0) ? quiet + 16 : 0;
  end
  if (quiet < 400)
    fail($sformatf("streams still moving after %0d core cycles", waited));
endtask

// Send a frame in the old geometry and hold its last output rows back. The hold
// leaves 24 beats behind, more than the packer stores, so the filter keeps the
// frame's last pixel and the writer stays short of the frame boundary.
task automatic send_held_frame();
  int waited = 0;

  fbo_hold_at = out_beats + HOLD_BEATS;
  queue_frame(OLD_WIDTH, OLD_HEIGHT);
  while (fbo_hold_at >= 0 && waited < 4000) begin
    core_cycles(1);
    #(DRIVE_SKEW);
    waited++;
  end
  if (fbo_hold_at >= 0)
    fail($sformatf("held frame stopped %0d beats short of the hold", fbo_hold_at - out_beats));
  core_cycles(200);
  if (fbi_q.size() != 0)
    fail($sformatf("%0d input beats of the held frame still queued", fbi_q.size()));
endtask

// Release the held rows and count core cycles until fbi_ready rises at the boundary
task automatic release_and_time(output int delay);
  @(posedge clk_core);
  #(DRIVE_SKEW);
  fbo_ready = 1'b1;
  delay = 0;
  do begin
    @(posedge clk_core);
    delay++;
    #(DRIVE_SKEW);
  end while (fbi_ready !== 1'b1 && delay < 2000);
  if (fbi_ready !== 1'b1)
    fail("fbi_ready still 0 2000 core cycles after fbo_ready rose");
endtask

// Assert rst_apb_n and release the held rows so that the writer loads the geometry
// at the given offset in core cycles from the first core edge after the APB edge
// that clears the request. The pin falls just after an APB edge, so the
// synchronized reset rises two edges later and clears the request at the third.
// The load comes two core cycles after fbi_ready rises. At offsets 0 to 2 the
// request has been cleared but the core still sees it through its synchronizer.
task automatic reset_at_boundary(int delay, int offset);
  int      apb_lead;
  int      release_edge;
  realtime apb_edge;
  realtime core_edge;
  realtime clear_edge;

  apb_lead = int'($ceil(real'(delay) * core_period / apb_period)) + 1;
  @(posedge clk_apb);
  apb_edge = $realtime;
  @(posedge clk_core);
  core_edge = $realtime;
  clear_edge = apb_edge + real'(apb_lead + 3) * apb_period;
  release_edge = int'($floor((clear_edge - core_edge) / core_period)) + 1 - (delay + 2) + offset;
  if (release_edge < 1)
    fail($sformatf("offset %0d: release %0d core cycles ahead of the reset", offset, release_edge));

  fork
    begin
      apb_cycles(apb_lead);
      #(DRIVE_SKEW);
      rst_apb_n = 1'b0;
      apb_cycles(5);
      #(DRIVE_SKEW);
      rst_apb_n = 1'b1;
    end
    begin
      core_cycles(release_edge);
      #(DRIVE_SKEW);
      fbo_ready = 1'b1;
    end
  join
  apb_cycles(4);
endtask

// Withdraw a pending commit by an APB reset while the writer reaches the frame
// boundary, at a sweep of offsets around the cycles in which the core still sees
// the request. The next frame must come out in the commit's geometry or the old
// one, and the sweep must give both.
task automatic test_apb_reset_commit();
  int delay;
  int start;
  int beats;
  int irq;
  int taken_new = 0;
  int taken_old = 0;

  bring_up(OLD_WIDTH, OLD_HEIGHT, 0, INC_NOM_RESET, 1, -1);
  fbo_ready = 1'b1;

  // Time the boundary with a plain commit
  start = out_beats;
  send_held_frame();
  apb_write(A_CTRL, 1);
  apb_expect(A_STATUS, 1, "STATUS while the last output rows are held");
  release_and_time(delay);
  wait_quiet();
  if (out_beats - start != OLD_BEATS)
    fail($sformatf("held frame gave %0d beats, expected %0d", out_beats - start, OLD_BEATS));
  wait_commit();
  $display("[%0t] fbi_ready rises %0d core cycles after fbo_ready", $time, delay);
  if (errors > 0)
    return;

  for (int offset = -3; offset <= 5; offset++) begin
    $display("[%0t] offset %0d", $time, offset);

    // Hold a frame in the old geometry with the new one pending
    apb_write(A_WIDTH, OLD_WIDTH);
    apb_write(A_HEIGHT, OLD_HEIGHT);
    commit();
    start = out_beats;
    send_held_frame();
    apb_write(A_WIDTH, NEW_WIDTH);
    apb_write(A_HEIGHT, NEW_HEIGHT);
    apb_write(A_CTRL, 1);
    apb_expect(A_STATUS, 1, "STATUS while the last output rows are held");

    // Reset the APB domain at the boundary
    reset_at_boundary(delay, offset);
    wait_quiet();
    if (out_beats - start != OLD_BEATS)
      fail($sformatf("held frame gave %0d beats, expected %0d", out_beats - start, OLD_BEATS));
    apb_expect(A_STATUS, 0, "STATUS after the APB reset");
    apb_read(A_IRQ_STATUS, irq);
    if (irq[B_DONE])
      fail("COMMIT_DONE set for a commit withdrawn by an APB reset");

    // Judge the geometry of the next frame
    start = out_beats;
    queue_frame(NEW_WIDTH, NEW_HEIGHT);
    wait_quiet();
    beats = out_beats - start;
    if (beats == NEW_BEATS) begin
      taken_new++;
      $display("[%0t] offset %0d: commit taken, %0d beats out", $time, offset, beats);
    end else if (beats == OLD_BEATS) begin
      taken_old++;
      $display("[%0t] offset %0d: commit dropped, %0d beats out", $time, offset, beats);
    end else begin
      fail($sformatf("offset %0d: next frame gave %0d beats, expected %0d (new) or %0d (old)",
                     offset, beats, NEW_BEATS, OLD_BEATS));
      return;
    end
  end

  if (taken_new == 0 || taken_old == 0)
    fail($sformatf("the offsets missed the withdrawn request: commit taken %0d times, dropped %0d",
                   taken_new, taken_old));
endtask
