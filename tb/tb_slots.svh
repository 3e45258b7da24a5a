// Word-slot cases

localparam int SLOT_WIDTH = 16;
localparam int SLOT_HEIGHT = 8;

// Edges after a frame's fbi_sof at which the sweeps start their stalls. The output
// stalls fill the packer while the live rows run and again in the flush rows.
localparam int SLOT_OUT_LIVE = 48;
localparam int SLOT_OUT_FLUSH = 120;
localparam int SLOT_IN_LIVE = 24;
localparam int SLOT_IN_LATE = 88;
localparam int SLOT_IN_BOTH = 56;

task automatic wait_edge(longint count);
  while (core_cycle < count)
    wait_core(1);
endtask

// Wait for a frame to leave the output stream, and look more often than wait_frames_out
task automatic wait_slot_frame(int count);
  realtime start;

  start = $realtime;
  while (frames_out < count) begin
    wait_core(4);
    if ($realtime - start > 10000.0) begin
      fail($sformatf("only %0d of %0d frames left the output stream", frames_out, count));
      break;
    end
  end
endtask

// Wait for the fbi_sof transfer of frame f, and return its edge
task automatic wait_sof(frame_rec f, output longint start_edge);
  realtime start;

  start = $realtime;
  start_edge = 0;
  while (!sof_edge.exists(f.id)) begin
    wait_core(1);
    if ($realtime - start > 20000.0) begin
      fail($sformatf("frame %0d never started", f.id));
      return;
    end
  end
  start_edge = sof_edge[f.id];
endtask

// Commit a geometry while the writer waits between frames
task automatic slot_geometry(int width, int height);
  sfg_config c;

  drain_streams();
  c = core_cfg.copy();
  c.width = width;
  c.height = height;
  write_shadows(c);
  commit_request();
  wait_commit_done(5000.0);
  core_cfg = c;
endtask

// Send frames with no gap between the last beat of one and the fbi_sof beat of the next
task automatic back_to_back(int width, int height, int count);
  int done;

  $display("[%0t] slots: %0d back-to-back frames of %0d x %0d", $time, count, width, height);
  slot_geometry(width, height);
  done = frames_out;
  for (int i = 0; i < count; i++)
    queue_frame(reference::make_frame(width, height, i % 3), core_cfg);
  wait_frames_out(done + count, 20000.0);
endtask

// Run a 16-pixel frame with fbo_ready held low and no new input beat offered, each from its
// first edge after the frame's fbi_sof for its length of edges. A nonzero later repeats
// both stalls that many edges on.
task automatic stall_frame(int height, int pattern, int out_at, int out_length, int in_at,
                           int in_length, int later);
  frame_rec f;
  longint start;
  int done;

  f = reference::make_frame(SLOT_WIDTH, height, pattern);
  done = frames_out;
  queue_frame(f, core_cfg);
  wait_sof(f, start);
  fbo_gap_from = start + out_at;
  fbo_gap_until = fbo_gap_from + out_length;
  fbi_gap_from = start + in_at;
  fbi_gap_until = fbi_gap_from + in_length;
  if (later > 0) begin
    wait_edge((fbo_gap_until > fbi_gap_until) ? fbo_gap_until : fbi_gap_until);
    fbo_gap_from = start + out_at + later;
    fbo_gap_until = fbo_gap_from + out_length;
    fbi_gap_from = start + in_at + later;
    fbi_gap_until = fbi_gap_from + in_length;
  end
  wait_slot_frame(done + 1);
endtask

// Send an odd number of beats of a frame, so that the writer holds one beat of a word,
// drop the core reset pin some edges after the last of them is taken, and send a good frame
task automatic half_word_reset(int beats, int delay);
  frame_rec f;
  int taken;
  int done;

  f = reference::make_frame(core_cfg.width, core_cfg.height, 0);
  reference::expect_with(f, core_cfg);
  reference::frame_beats(f);
  hold_fetch_sof();
  taken = fbi_taken;
  for (int i = 0; i < beats; i++)
    fbi_q.push_back(f.inbeats[i]);
  while (fbi_taken < taken + beats)
    off_edge(CORE, 0.3);
  repeat (delay)
    off_edge(CORE, 0.3);
  reset_assert(CORE);
  commit_request();
  if ($realtime < rst_fall_time[CORE] + min_reset(CORE))
    #(rst_fall_time[CORE] + min_reset(CORE) - $realtime);
  reset_release(CORE);
  core_cfg = commit_cfg.copy();
  wait_commit_done(3000.0);
  done = frames_out;
  queue_frame(reference::make_frame(core_cfg.width, core_cfg.height, 1), core_cfg);
  wait_slot_frame(done + 1);
endtask

// Cases of 16-pixel lines, back-to-back frames, flush rows, stalls and core resets around
// the word slot. The smallest run, which brings the block up at 16-pixel lines too, runs
// them first, since the bench has twelve runs at most.
task automatic slot_cases();
  sfg_config first;
  int rates[2];
  int reset_beats[4];
  int reset_delays[3];

  reset_beats = '{1, 3, 9, 15};
  reset_delays = '{0, 2, 40};
  first = core_cfg;
  rates = '{fbi_pct, fbo_pct};
  fbi_pct = 100;
  fbo_pct = 100;
  fbi_enable = 1'b1;
  fbo_enable = 1'b1;

  back_to_back(16, 4, 4);
  back_to_back(24, 6, 3);
  back_to_back(16, 6, 3);

  slot_geometry(SLOT_WIDTH, SLOT_HEIGHT);
  $display("[%0t] slots: fbo_ready low from each edge of a slot", $time);
  for (int offset = 0; offset < 8; offset++) begin
    stall_frame(SLOT_HEIGHT, offset % 3, SLOT_OUT_LIVE + offset, 29, 0, 0,
                SLOT_OUT_FLUSH - SLOT_OUT_LIVE);
    stall_frame(SLOT_HEIGHT, offset % 3, SLOT_OUT_LIVE + offset, 37, 0, 0,
                SLOT_OUT_FLUSH - SLOT_OUT_LIVE);
  end
  $display("[%0t] slots: no input beat offered from each edge of two words", $time);
  for (int offset = 0; offset < 16; offset++)
    stall_frame(SLOT_HEIGHT, offset % 3, 0, 0, SLOT_IN_LIVE + offset, 19,
                SLOT_IN_LATE - SLOT_IN_LIVE);

  // The packer lowers pk_room only as a group of eight pixels opens, so an output stall
  // alone always stops the writer in the same cycle of its slot. An input stall that ends
  // in the few cycles before that moves the stop earlier, so sweep input stalls of each
  // start and several lengths across a fixed output stall.
  slot_geometry(SLOT_WIDTH, 6);
  $display("[%0t] slots: input stalls from each edge of two words before an output stall", $time);
  for (int offset = 0; offset < 16; offset++)
    for (int length = 10; length < 16; length++)
      stall_frame(6, offset % 3, SLOT_OUT_LIVE, 29, SLOT_IN_BOTH + offset, length, 0);
  check_status("slots: stalls");

  $display("[%0t] slots: core resets 0, 2 and 40 edges after an odd number of beats", $time);
  foreach (reset_beats[i])
    foreach (reset_delays[j])
      half_word_reset(reset_beats[i], reset_delays[j]);
  check_status("slots: core resets with half a word");

  drain_streams();
  write_shadows(first);
  commit_request();
  wait_commit_done(5000.0);
  core_cfg = first;
  fbi_pct = rates[0];
  fbo_pct = rates[1];
endtask

task automatic test_slots();
  watchdog_ns = 200000.0;
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  start_streams(100, 100, 100);
  bring_up(reference::random_coefficients(base_config(SLOT_WIDTH, 4), 1'b0));
  slot_cases();
  wait_token(next_token);
  check_status("slots");
endtask
