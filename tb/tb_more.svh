// Further runs and internal checks

// APB read data hold
logic [31:0] held_prdata = '0;
bit          held_pslverr = 1'b0;
bit          apb_may_load = 1'b1;

// The register file loads apb_prdata and apb_pslverr only at the edge that ends a setup
// phase, or a wait with apb_pready low, and keeps them until the next such edge. The
// ports show the load in every cycle, valid or not, so hold them to it.
always @(posedge clk_apb) begin
  if (!apb_may_load && apb_judge && !held_in_reset(APB, apb_cycle) &&
      (apb_prdata !== held_prdata || apb_pslverr !== held_pslverr))
    fail($sformatf("apb_prdata 0x%08h apb_pslverr %b changed to 0x%08h %b outside a setup phase",
                   held_prdata, held_pslverr, apb_prdata, apb_pslverr));
  apb_may_load = (apb_psel === 1'b1 && apb_penable !== 1'b1) || apb_pready !== 1'b1;
  held_prdata = apb_prdata;
  held_pslverr = apb_pslverr;
end

// Output FIFO entries, as the beats that last left each one showed them
logic [120:0] fifo_entry[8];
bit           fifo_known[8] = '{default: 1'b0};
int           fifo_head = 0;
int           fifo_quiet = 0;

// The output register loads the FIFO's head entry in every cycle in which it holds no beat,
// and fbo_data shows it without the valid bit. Once no frame is left in the writer, the
// filter or the FIFO, the head entry still holds the beat that left it eight beats earlier,
// group flags included, so hold fbo_data to that beat.
always @(posedge clk_core) begin
  if (rst_core_n !== 1'b1 || held_in_reset(CORE, core_cycle)) begin
    fifo_head = 0;
    fifo_known = '{default: 1'b0};
    fifo_quiet = 0;
  end else if (core_judge) begin
    if (fbo_valid === 1'b1) begin
      fifo_quiet = 0;
      if (fbo_ready === 1'b1) begin
        fifo_entry[fifo_head] = fbo_data[120:0];
        fifo_known[fifo_head] = 1'b1;
        fifo_head = (fifo_head + 1) % 8;
      end
    end else if (out_q.size() == 0 && fbi_q.size() == 0 && wr_frame == null) begin
      if (fifo_quiet >= 4 && fifo_known[fifo_head] && fbo_data[120:0] !== fifo_entry[fifo_head])
        fail($sformatf("idle fbo_data bit 120 and pixels %b %h, expected FIFO entry %0d as it left: %b %h",
                       fbo_data[120], fbo_data[119:0], fifo_head, fifo_entry[fifo_head][120],
                       fifo_entry[fifo_head][119:0]));
      fifo_quiet++;
    end else begin
      fifo_quiet = 0;
    end
  end
end

// Frame start latency
longint sof_cycle = -1;
int     start_latency[$];

always @(posedge clk_core) begin
  if (core_judge && fbi_valid && fbi_ready === 1'b1 && fbi_sof)
    sof_cycle = core_cycle;
  if (core_judge && fbo_valid === 1'b1 && fbo_ready === 1'b1 && sof_cycle >= 0) begin
    start_latency.push_back(int'(core_cycle - sof_cycle));
    sof_cycle = -1;
  end
end

// Send frames with both streams at full rate, each after the last has left, and time the
// first output beat from the fbi_sof beat. The latency is this implementation's: the writer
// begins a frame in the cycle after its fbi_sof beat, and a frame that follows another
// must begin as promptly as the first one after reset.
localparam int START_LATENCY = 85;

task automatic frame_start_latency();
  $display("[%0t] frame start latency at full rate", $time);
  start_streams(100, 100, 80);
  start_latency.delete();
  for (int i = 0; i < 3; i++) begin
    queue_frame(reference::make_frame(32, 4, 0), core_cfg);
    drain_streams();
    wait_core(200);
  end
  if (start_latency.size() != 3)
    fail($sformatf("%0d frame starts timed, expected 3", start_latency.size()));
  foreach (start_latency[i]) begin
    $display("[%0t] frame %0d: first output beat %0d core cycles after fbi_sof", $time, i,
             start_latency[i]);
    if (start_latency[i] != START_LATENCY)
      fail($sformatf("frame %0d: first output beat %0d core cycles after fbi_sof, expected %0d", i,
                     start_latency[i], START_LATENCY));
  end
endtask

// Accept INC_MIN with any one bit set, and refuse 0
task automatic inc_min_bits();
  $display("[%0t] INC_MIN with one bit set", $time);
  for (int b = 0; b < 32; b++) begin
    apb_write(A_INC_MIN, 1 << b);
    apb_expect(A_INC_MIN, 1 << b, $sformatf("INC_MIN after a write of bit %0d", b));
  end
  apb_write(A_INC_MIN, 32'h0000_0020);
  apb_write(A_INC_MIN, 0);
  apb_expect(A_INC_MIN, 32'h0000_0020, "INC_MIN after a refused write of 0");
endtask

// Start a good write right behind a refused read, whose apb_pslverr the register file
// still holds in the write's setup phase. Neither access may set WRITE_REFUSED.
task automatic write_after_refused_read();
  $display("[%0t] good write right after a refused read", $time);
  apb_write(A_IRQ_STATUS, 1 << B_REFUSED);
  apb_pair(1'b0, 12'h018, 0, 1'b1, A_IRQ_ENABLE, 0, "IRQ_ENABLE write right after a refused read");
  expect_refused("IRQ_ENABLE write right after a refused read");
endtask

// Read a written shadow in the first cycle out of an APB reset, which must already give the
// reset value
task automatic shadow_after_apb_reset();
  $display("[%0t] WIDTH read with its setup phase in the APB reset, after a write", $time);
  apb_write(A_WIDTH, 64);
  apb_expect(A_WIDTH, 64, "WIDTH before the APB reset");
  reset_pulse(APB, min_reset(APB));
  register_op(OP_EARLY_READ, A_WIDTH, 3840, "WIDTH read with its setup phase in the APB reset");
  expect_late_access("the WIDTH read");
endtask

// Carry every bit of the integrator from bit 11 up. With KI = 11 a sample at -1 takes
// exactly 2048 off it, so its low eleven bits stay 0. The samples are chosen so that a
// wrong bit 11 moves the token spacing by nearly twice the tolerance.
task automatic integrator_carries();
  $display("[%0t] integrator at -2048 a sample", $time);
  check_loop_arithmetic(16'hFFFF, 1024, 0, 11, 64'h8000_0000 + 64'd1 + 64'd2048 * 64'd1024);
endtask

// Settings before bring-up: measured latency, a quiet actuator and a stalled frame buffer
task automatic survivor_settings();
  nco_predict = 1'b0;
  synth_lines = 2;
  synth_beats = 4;
  fb_pct = 80;
  fb_enable = 1'b1;
  act_mode = 2;
endtask

// Cases right after bring-up, ahead of the refusals in the same run, since the bench
// has one run left for both
task automatic survivor_cases();
  frame_start_latency();
  write_after_refused_read();
  inc_min_bits();
  shadow_after_apb_reset();
  integrator_carries();
endtask

task automatic run_more_test();
  fail($sformatf("unknown test %s", test_name));
endtask
