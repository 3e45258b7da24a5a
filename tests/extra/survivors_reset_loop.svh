// Core reset against a crossing actuator sample

// Position d puts the first core edge after the sample's clk_act edge d core edges
// before the edge at which the core leaves reset (negative d: after it), so the new
// toggle sits in the first synchronizer stage at that edge for d = 0, in the second for
// d = 1 and in the capture for d = 2. The sample is taken 2 to 4 core cycles after its
// clk_act edge and the core leaves reset on the second or third edge after the pin
// rises, so the specification requires the sample for d <= 0, allows either for d = 1
// to 3 and drops it for d >= 4. The early position is a sample taken before the pin falls.
localparam int RESET_LOOP_EARLY = 200;
localparam int RESET_LOOP_POSITIONS[8] = '{-2, -1, 0, 1, 2, 3, 4, RESET_LOOP_EARLY};
localparam int RESET_LOOP_OFFSETS = 4;

// A last step takes a sample with an error 11 to 13 cycles after the exit, while the
// loop is still off, and its commit reaches the core at least 9 cycles after the
// sample's increment is due
localparam int LOOP_OFF_POSITION = -10;
localparam int LOOP_OFF_OFFSET = 32;

localparam int              LOOP_GAINS = 32'h000F_0F01;
localparam longint unsigned INC_AT_RESET = 64'h01E5_1423;
localparam longint unsigned INC_AFTER_PROBE = INC_AT_RESET + 64'h7FFF_0000;
localparam longint unsigned INC_RUN = 64'h8001_0000;
localparam longint unsigned INC_TOP = 64'hFFFF_FFFF;
localparam longint unsigned PHASE_UNIT = 64'h1_0000_0000;
localparam longint unsigned PHASE_QUARTER = 64'h4000_0000_0000;
localparam logic [15:0]     STALE_POSITION = 16'h8000;

// The probe sample meets phase[47:32] = 28 at every allowed timing, about 3,800 core
// cycles after the reset, and lies 0x7FFF above it. Its error of +32767 raises the
// increment by 0x7FFF0000. Had a sample of error -32768 left its correction in the
// loop after the reset, the phase would lag by at least 32768 a cycle, meet unit 27,
// and the probe's error would wrap to -32768 and drop the increment to INC_MIN.
localparam longint PROBE_UNIT = 28;
localparam longint PROBE_EDGE = (PROBE_UNIT * PHASE_UNIT + INC_AT_RESET - 1) / INC_AT_RESET + 1;

int      reset_loop_samples = 0;
int      reset_loop_passed = 0;
realtime core_anchor = 0.0;

// First core edge after a time, from a measured edge
function automatic realtime core_edge_after(realtime when);
  return core_anchor + ($floor((when - core_anchor) / core_period) + 1.0) * core_period;
endfunction

// Tell a time within 1% of a period from a core edge
function automatic bit near_core_edge(realtime when);
  real cycles;

  cycles = (when - core_anchor) / core_period;
  return cycles - $floor(cycles) < 0.01 || cycles - $floor(cycles) > 0.99;
endfunction

// Let the sample at position take effect on the clk_act edge at capture. The low phase
// before that edge is stretched, so the call needs at least 120 ns of lead.
task automatic act_sample_at(realtime capture, logic [15:0] position);
  @(posedge clk_act);
  while (capture - $realtime > 3.0 * act_period - 0.001)
    @(posedge clk_act);
  if (capture - $realtime < 2.0 * act_period - 0.001) begin
    fail($sformatf("bench error: sample at %0.3f ns planned too late", capture));
    return;
  end
  #(1.0);
  act_value = position;
  act_left = 1;
  @(posedge clk_act);
  #(1.0);
  act_rise_at = capture;
  @(posedge clk_act);
  if ($realtime < capture - 0.002 || $realtime > capture + 0.002)
    fail($sformatf("bench error: clk_act edge at %0.3f ns, planned %0.3f ns", $realtime, capture));
  reset_loop_samples++;
endtask

// Edge, counted from the exit edge, at which the phase reaches a quarter turn. The
// phase adds INC_AT_RESET up to edge probe_edge, INC_AFTER_PROBE up to run_edge and
// INC_TOP after it.
function automatic longint quarter_edge(longint probe_edge, longint run_edge);
  longint unsigned phase;

  phase = INC_AT_RESET * longint'(probe_edge) + INC_AFTER_PROBE * longint'(run_edge - probe_edge);
  if (phase >= PHASE_QUARTER)
    fail("bench error: quarter turn before the run increment");
  return run_edge + longint'((PHASE_QUARTER - phase + INC_TOP - 1) / INC_TOP);
endfunction

function automatic longint edges_between(realtime from_edge, realtime to_time);
  return longint'($floor((to_time - from_edge) / core_period + 0.001));
endfunction

// One step: the sample at position crosses as the core leaves reset, and the loop
// settings arrive offset cycles after a pending commit's would. Offset 0 is a COMMIT
// written during the reset. For offset j > 0 the first core edge after the write's last
// clk_apb edge is edge j - 1 after the exit edge. In the design a pending commit puts
// the settings in force from cycle 2 after the exit edge and offset j from cycle j + 2.
// Cycles 0 and 1 can't be reached, because the request is seen on the first edge out
// of reset at the earliest and loads the settings one edge later.
task automatic reset_loop_step(int position, int offset);
  bit              must_drop;
  bit              loop_off;
  int              stale;
  logic [15:0]     crossing;
  logic [15:0]     probe;
  realtime         apb_anchor;
  realtime         setup_edge;
  realtime         write_edge;
  realtime         first_edge;
  realtime         exit_edge;
  realtime         cross_time;
  realtime         fall_time;
  realtime         rise_time;
  realtime         probe_time;
  realtime         commit_written;
  realtime         commit_seen;
  realtime         earliest;
  realtime         latest;
  realtime         shown;
  longint          early_edge;
  longint          late_edge;
  int              lead;
  int              shows_before;
  string           zone;
  string           what;

  must_drop = position >= 4;
  loop_off = position == LOOP_OFF_POSITION;
  zone = must_drop ? "dropped" : loop_off ? "loop off" : position <= 0 ? "taken" : "either";
  what = $sformatf("position %0d (%s), offset %0d", position, zone, offset);

  // Give every sample from before the reset an error of -32768 against the reset phase.
  // Where the crossing sample may be taken it has no error, so either outcome leaves
  // the loop as it is, and the reset meets an odd sample count, a toggle at 1. Where it
  // must be dropped it carries the stale error itself after an even count. With the
  // loop off it carries that error too, which LOOP_EN = 0 must keep out of the loop.
  stale = must_drop ? reset_loop_samples % 2 : 1 + reset_loop_samples % 2;
  crossing = (must_drop || loop_off) ? STALE_POSITION : 16'h0000;
  probe = 16'(PROBE_UNIT + 32'h7FFF);

  // Plan the step from the next clk_apb edges, passing over any that fall within a
  // few picoseconds of a core edge, where the first core edge after it is unclear
  @(posedge clk_apb);
  apb_anchor = $realtime;
  @(posedge clk_core);
  core_anchor = $realtime;
  lead = 4;
  do begin
    lead++;
    setup_edge = apb_anchor + real'(lead) * apb_period;
    write_edge = setup_edge + 2.0 * apb_period;
    first_edge = core_edge_after(write_edge);
    if (offset == 0)
      exit_edge = first_edge + 40.0 * core_period;
    else
      exit_edge = first_edge - real'(offset - 1) * core_period;
    cross_time = exit_edge - (real'(position) + 0.5) * core_period;
    fall_time = exit_edge - 80.0 * core_period + DRIVE_SKEW;
  end while (near_core_edge(write_edge) || cross_time - 120.0 * real'(stale) < $realtime + 130.0
             || fall_time < $realtime + 1.0);
  rise_time = exit_edge - 2.0 * core_period + DRIVE_SKEW;
  probe_time = exit_edge + (real'(PROBE_EDGE) - 0.5) * core_period;
  show_q.delete();

  // Drive the samples, the reset pin and the commit
  fork
    begin
      for (int k = stale; k >= 1; k--)
        act_sample_at(cross_time - 120.0 * real'(k), STALE_POSITION);
      act_sample_at(cross_time, crossing);
    end
    begin
      #(fall_time - $realtime);
      rst_core_n = 1'b0;
      #(rise_time - $realtime);
      rst_core_n = 1'b1;
    end
    begin
      #(setup_edge - apb_period + 1.0 - $realtime);
      apb_write(A_CTRL, 1);
    end
  join
  wait_commit();
  apb_write(A_INC_NOM, int'(INC_RUN));

  // Queue subframe 1 for token 1 once the readout is out of reset
  if ($realtime < exit_edge + 300.0 * core_period)
    #(exit_edge + 300.0 * core_period - $realtime);
  show_q.push_back(queue_subframe(1, 8, 4, 1'b1, 8));

  // Probe the phase, then raise INC_NOM so that the probe's correction reaches INC_MAX
  act_sample_at(probe_time, probe);
  apb_write(A_CTRL, 1);
  commit_written = $realtime - DRIVE_SKEW;
  wait_commit();
  commit_seen = $realtime;

  // Token 1 falls between the earliest and the latest reading: exit on the second or
  // third edge after the pin, the probe's increment from its first core edge or 12
  // edges later, and the run increment from the first core edge after the COMMIT write
  // or 8 edges after the status read that shows it done
  early_edge = quarter_edge(PROBE_EDGE,
                            edges_between(exit_edge, core_edge_after(commit_written - 0.05)) - 1);
  late_edge = 1 + quarter_edge(PROBE_EDGE + 11,
                               edges_between(exit_edge + core_period, core_edge_after(commit_seen)) + 8);
  earliest = exit_edge + real'(early_edge) * core_period;
  latest = exit_edge + real'(late_edge) * core_period + 8.0 * mir_period + core_period;

  // Judge the start of token 1
  shows_before = shows_started;
  while (shows_started == shows_before && $realtime < latest + 200.0)
    core_cycles(16);
  if (shows_started == shows_before) begin
    fail($sformatf("%s: token 1 not shown by %0.1f ns, due %0.1f to %0.1f ns", what, $realtime,
                   earliest, latest));
    return;
  end
  shown = sof_times[sof_times.size() - 1];
  if (shown < earliest || shown > latest)
    fail($sformatf("%s: token 1 shown %0.1f core cycles after the exit, expected %0.1f to %0.1f",
                   what, (shown - exit_edge) / core_period, (earliest - exit_edge) / core_period,
                   (latest - exit_edge) / core_period));
  else begin
    reset_loop_passed++;
    $display("[%0t] reset_loop: %s: token 1 shown %0.1f core cycles after the exit (%0.1f to %0.1f)",
             $time, what, (shown - exit_edge) / core_period, (earliest - exit_edge) / core_period,
             (latest - exit_edge) / core_period);
  end
endtask

// Sweep a sample that crosses into clk_core over the end of a core reset against the
// cycle in which a commit turns the loop on with KP and KI at 15
task automatic test_reset_loop();
  int steps;

  watchdog_ns = 1500000.0;
  steps = $size(RESET_LOOP_POSITIONS) * RESET_LOOP_OFFSETS + 1;
  if (INC_AT_RESET * (PROBE_EDGE - 1) < PROBE_UNIT * PHASE_UNIT
      || INC_AT_RESET * (PROBE_EDGE + 3) >= (PROBE_UNIT + 1) * PHASE_UNIT)
    fail("bench error: the probe's phase range leaves its unit");
  $display("[%0t] reset_loop: %0d steps, probe at core cycle %0d after each exit", $time, steps,
           PROBE_EDGE);

  bring_up(3840, 2160, LOOP_GAINS, int'(INC_AT_RESET), 1, -1);
  fbr_enable = 1'b1;
  mir_judge = 1'b1;
  foreach (RESET_LOOP_POSITIONS[p]) begin
    for (int offset = 0; offset < RESET_LOOP_OFFSETS; offset++) begin
      apb_write(A_INC_NOM, int'(INC_AT_RESET));
      reset_loop_step(RESET_LOOP_POSITIONS[p], offset);
    end
  end
  apb_write(A_INC_NOM, int'(INC_AT_RESET));
  reset_loop_step(LOOP_OFF_POSITION, LOOP_OFF_OFFSET);
  $display("[%0t] reset_loop: %0d of %0d steps passed, %0d samples sent", $time,
           reset_loop_passed, steps, reset_loop_samples);
endtask
