// Writer stalls under output backpressure

// Pick the input pacing for the next hold of fbo_ready. Four idle cycles after each
// beat make the writer wait exactly one cycle at phase 1 of every slot, and only that
// wait lets the packer's stop land on phase 3.
function automatic void stall_pacing();
  int choice;

  choice = urange(1, 100);
  if (choice <= 70) begin
    in_idle = 4;
    in_pct = 100;
  end else if (choice <= 85) begin
    in_idle = 0;
    in_pct = 100;
  end else begin
    in_idle = 0;
    in_pct = urange(20, 60);
  end
endfunction

// Frames with fbo_ready held low long enough to fill the packer and stop the writer,
// again and again at random points of the frame, judged beat by beat
task automatic run_stall();
  coef_set cs;
  int width;
  int height;
  int frames;
  int holds;
  int reported;
  int waits_before;
  longint expected_beats;

  power_up();
  read_id();
  width = 8 * urange(4, 8);
  height = 2 * urange(3, 4);
  write_reg(ADDR_WIDTH, width);
  write_reg(ADDR_HEIGHT, height);
  cs = new();
  write_random_coefs(cs);
  commit();

  // Queue the frames
  frames = 40;
  for (int frame = 0; frame < frames; frame++)
    make_frame(width, height, height, cs);
  expected_beats = longint'(frames) * width * height / 4;
  $display("sfg_extra_tb: %0d frames of %0d x %0d under long fbo_ready holds", frames, width,
           height);

  // Hold the output for 60 to 150 cycles, then open it for 1 to 40
  holds = 0;
  reported = 0;
  waits_before = fbi_waits;
  fork
    begin
      while (frames_done < frames) begin
        if (frames_done >= reported + 10) begin
          reported = frames_done;
          $display("sfg_extra_tb: %0d frames out after %0d holds", frames_done, holds);
        end
        stall_pacing();
        ready_mode = READY_HOLD;
        holds++;
        core_cycles(urange(60, 150));
        ready_mode = READY_ALWAYS;
        core_cycles(urange(1, 40));
      end
    end
    wait_frames(frames, 400000.0, "held frames");
  join
  in_idle = 0;
  in_pct = 100;
  ready_mode = READY_ALWAYS;

  // Let any stray beat show
  core_cycles(200);
  if (in_q.size() != 0)
    fail($sformatf("%0d input beats not taken", in_q.size()));
  if (out_q.size() != 0)
    fail($sformatf("%0d output beats missing", out_q.size()));
  if (beats_out != expected_beats)
    fail($sformatf("%0d output beats, expected %0d", beats_out, expected_beats));
  if (frames_done != frames)
    fail($sformatf("%0d frames out, expected %0d", frames_done, frames));

  $display("sfg_extra_tb: %0d holds, %0d output beats, %0d cycles with a beat waiting for ready",
           holds, beats_out, fbo_waits);
  $display("sfg_extra_tb: %0d cycles with an input beat refused", fbi_waits - waits_before);

  // Fail a run whose holds no longer reach back to the input
  if (fbi_waits - waits_before < 1000)
    fail($sformatf("%0d cycles with an input beat refused, at least 1000 needed",
                   fbi_waits - waits_before));
endtask
