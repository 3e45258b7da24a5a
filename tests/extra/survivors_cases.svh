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
