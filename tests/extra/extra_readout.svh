// Fetch stream, mirror output and timing loop

class subframe_rec;
  int           index;
  logic [127:0] beats[$];
  bit           eol[$];
  int           valid_pct;
endclass

subframe_rec feed_q[$];
subframe_rec show_q[$];
subframe_rec fetch_cur = null;
subframe_rec show_cur = null;
int          fetch_ptr = 0;
int          feed_min_beats = 1;
int          feed_max_beats = 1;
bit          auto_feed = 1'b0;
longint      fetch_beats = 0;
longint      fetch_waits = 0;

realtime     sof_time[$];
int          shows_done = 0;
int          show_pair = 0;
bit          mir_valid_last = 1'b0;
logic [59:0] mir_data_last = '0;
logic [1:0]  mir_sub_last = '0;

// Subframe sizes that end a half exactly, just before and just after it
localparam int SIZES[12] = '{1, 2, 17, 127, 128, 129, 200, 255, 256, 257, 300, 383};

function automatic subframe_rec make_subframe(int index, int beats);
  subframe_rec sf = new();
  int line;

  sf.index = index;
  sf.valid_pct = urange(25, 100);
  line = urange(1, 40);
  for (int b = 0; b < beats; b++) begin
    sf.beats.push_back({7'd0, b == beats - 1, 24'(rand32()), rand32(), rand32(), rand32()});
    sf.eol.push_back((b % line == line - 1) || b == beats - 1);
  end
  return sf;
endfunction

function automatic void feed(int index);
  int beats;

  if (feed_max_beats > 1 && chance(60))
    beats = SIZES[rand32() % 12];
  else
    beats = urange(feed_min_beats, feed_max_beats);
  feed_q.push_back(make_subframe(index % 4, beats));
endfunction

task automatic fbr_step();
  bit transfer;

  transfer = fbr_valid && fbr_ready === 1'b1;
  if (!core_drive) begin
    next_fbr_valid = 1'b0;
    return;
  end
  if (transfer && fetch_cur != null) begin
    fetch_ptr++;
    fetch_beats++;
    if (fetch_ptr == fetch_cur.beats.size())
      fetch_cur = null;
  end
  if (fbr_valid && !transfer) begin
    fetch_waits++;
    return;
  end
  if (fetch_cur == null && feed_q.size() > 0) begin
    fetch_cur = feed_q.pop_front();
    fetch_ptr = 0;
    show_q.push_back(fetch_cur);
  end
  if (fetch_cur != null && chance(fetch_cur.valid_pct)) begin
    next_fbr_valid = 1'b1;
    next_fbr_data = fetch_cur.beats[fetch_ptr];
    next_fbr_sub = 2'(fetch_cur.index);
    next_fbr_sof = (fetch_ptr == 0);
    next_fbr_eol = fetch_cur.eol[fetch_ptr];
  end else begin
    next_fbr_valid = 1'b0;
    next_fbr_data = {rand32(), rand32(), rand32(), rand32()};
    next_fbr_sub = rand32() % 4;
    next_fbr_sof = rand32() % 2;
    next_fbr_eol = rand32() % 2;
  end
endtask

task automatic mir_step();
  int beat;
  int half;
  bit want_sol;

  if (!mir_judge) begin
    show_cur = null;
    mir_valid_last = (mir_valid === 1'b1);
    mir_data_last = mir_data;
    mir_sub_last = mir_sub;
    return;
  end
  if (mir_valid === 1'b1) begin
    if (mir_sof === 1'b1) begin
      if (mir_valid_last)
        fail("mir_sof without a cycle of mir_valid = 0 before it");
      if (show_cur != null)
        fail($sformatf("subframe %0d ended after %0d pairs of %0d", show_cur.index, show_pair,
                       2 * show_cur.beats.size()));
      show_cur = null;
      if (show_q.size() == 0) begin
        fail($sformatf("subframe %0d shown that was not fetched", mir_sub));
      end else begin
        show_cur = show_q.pop_front();
        if (mir_sub !== 2'(show_cur.index))
          fail($sformatf("mir_sub %0d at a start, expected subframe %0d", mir_sub,
                         show_cur.index));
        sof_time.push_back($realtime);
        shows_done++;
        show_pair = 0;
        if (auto_feed)
          feed(show_cur.index + 1);
      end
    end
    if (show_cur == null) begin
      fail("mir_valid outside a subframe");
    end else begin
      beat = show_pair / 2;
      half = show_pair % 2;
      want_sol = (show_pair == 0) || (half == 0 && show_cur.eol[beat - 1]);
      if (mir_data !== show_cur.beats[beat][60 * half +: 60])
        fail($sformatf("subframe %0d pair %0d: mir_data %h, expected %h", show_cur.index,
                       show_pair, mir_data, show_cur.beats[beat][60 * half +: 60]));
      if (mir_sol !== want_sol)
        fail($sformatf("subframe %0d pair %0d: mir_sol %0d", show_cur.index, show_pair,
                       mir_sol));
      if (mir_sof !== (show_pair == 0))
        fail($sformatf("subframe %0d pair %0d: mir_sof %0d", show_cur.index, show_pair,
                       mir_sof));
      show_pair++;
      if (show_pair == 2 * show_cur.beats.size()) begin
        if (feed_max_beats > 1)
          $display("sfg_extra_tb: subframe %0d shown, %0d beats", show_cur.index,
                   show_cur.beats.size());
        show_cur = null;
      end
    end
  end else begin
    if (mir_sol !== 1'b0 || mir_sof !== 1'b0)
      fail("mir_sol or mir_sof set while mir_valid is 0");
    if (mir_data !== mir_data_last)
      fail("mir_data changed while mir_valid is 0");
  end
  if (!(mir_valid === 1'b1 && mir_sof === 1'b1) && mir_sub !== mir_sub_last)
    fail($sformatf("mir_sub changed from %0d to %0d without mir_sof", mir_sub_last, mir_sub));
  mir_valid_last = (mir_valid === 1'b1);
  mir_data_last = mir_data;
  mir_sub_last = mir_sub;
endtask

task automatic wait_shows(int count, realtime limit_ns, string what);
  realtime deadline;

  deadline = $realtime + limit_ns;
  while (shows_done < count && $realtime < deadline)
    @(posedge clk_mir);
  if (shows_done < count)
    abort($sformatf("%s: start %0d not shown within %0.0f ns", what, count, limit_ns));
endtask

// Loop model
localparam real TURN_QUARTER = 70368744177664.0;

function automatic longint sat32(longint value);
  if (value > 64'sh7FFF_FFFF)
    return 64'sh7FFF_FFFF;
  if (value < -64'sh8000_0000)
    return -64'sh8000_0000;
  return value;
endfunction

function automatic longint unsigned to_unsigned(int value);
  return longint'(unsigned'(value));
endfunction

function automatic longint loop_inc(bit loop_en, longint corr, int inc_nom, int inc_min,
                                    int inc_max);
  longint sum;

  if (!loop_en)
    return to_unsigned(inc_nom);
  sum = to_unsigned(inc_nom) + corr;
  if (sum > to_unsigned(inc_max))
    sum = to_unsigned(inc_max);
  if (sum < to_unsigned(inc_min))
    sum = to_unsigned(inc_min);
  return sum;
endfunction

function automatic longint loop_corr(int err, int kp, int ki, longint integ);
  longint integ_new;

  integ_new = sat32(integ + (longint'(err) <<< ki));
  return sat32((longint'(err) <<< kp) + integ_new);
endfunction

function automatic real cycles_between(realtime from_time, realtime to_time);
  return (to_time - from_time) / core_period;
endfunction

function automatic real token_spacing(longint inc);
  return TURN_QUARTER / real'(inc);
endfunction

task automatic send_sample(int pos, output realtime taken);
  @(posedge clk_act);
  #(DRIVE_SKEW);
  act_valid = 1'b1;
  act_pos = 16'(pos);
  @(posedge clk_act);
  taken = $realtime;
  #(DRIVE_SKEW);
  act_valid = 1'b0;
  act_pos = 16'(rand32());
endtask

// Compare n token intervals after the next start with the spacing of inc
task automatic check_spacing(string what, longint inc, int n);
  int start;
  real got;
  real want;
  real slack;

  start = shows_done;
  wait_shows(start + 1, (token_spacing(inc) + 200.0) * core_period, what);
  wait_shows(start + 1 + n, (real'(n) * token_spacing(inc) + 200.0) * core_period, what);
  got = cycles_between(sof_time[start], sof_time[start + n]);
  want = real'(n) * token_spacing(inc);

  // Allow the start's 8 clk_mir window at both ends and one cycle of rounding
  slack = 8.0 * mir_period / core_period + 2.0;
  if (got < want - slack || got > want + slack)
    fail($sformatf("%s: %0d token intervals took %0.1f core cycles, expected %0.1f +- %0.1f (inc 0x%08h)",
                   what, n, got, want, slack, inc));
  else
    $display("sfg_extra_tb: %s: %0d token intervals of %0.1f core cycles, expected %0.1f (inc 0x%08h)",
             what, n, got, want, inc);
endtask

localparam longint INC_RESET = 64'h01E5_1423;
localparam real    PHASE_LSB_HI = 4294967296.0;

// Bounds of the NCO phase at a sample: the reset increment runs from the core reset
// until the commit arrives, somewhere between its write and COMMIT_DONE, and inc_new after it
task automatic phase_range(realtime taken, longint inc_new, output real low, output real high);
  real steps[2];
  real arrivals[2];
  real phase;

  steps[0] = cycles_between(core_release_time, taken) - 3.0;
  steps[1] = cycles_between(core_release_time, taken) + 5.0;
  arrivals[0] = cycles_between(core_release_time, commit_write_time) - 4.0;
  arrivals[1] = cycles_between(core_release_time, commit_done_time) + 1.0;
  low = 1.0e30;
  high = 0.0;
  foreach (steps[i])
    foreach (arrivals[k]) begin
      phase = real'(INC_RESET) * arrivals[k] + real'(inc_new) * (steps[i] - arrivals[k]);
      if (phase < low)
        low = phase;
      if (phase > high)
        high = phase;
    end
endtask

function automatic int phase_top(real phase);
  return int'(longint'($floor(phase / PHASE_LSB_HI)) & 'hFFFF);
endfunction

// Send one sample aimed offset above the phase, and return the range of increments
// that the loop may compute from it
task automatic loop_sample(string what, int kp, int ki, int inc_nom, int inc_min, int inc_max,
                           int offset, output realtime taken, output real phase_low,
                           output real phase_high, output longint inc_low,
                           output longint inc_high);
  longint inc_before;
  longint inc;
  real estimate_low;
  real estimate_high;
  int pos;
  int err_low;
  int err_high;

  inc_before = loop_inc(1'b1, 0, inc_nom, inc_min, inc_max);
  phase_range($realtime + 2.5 * act_period, inc_before, estimate_low, estimate_high);
  pos = (phase_top((estimate_low + estimate_high) / 2.0) + offset) & 'hFFFF;
  send_sample(pos, taken);
  phase_range(taken, inc_before, phase_low, phase_high);
  err_low = int'(16'(pos - phase_top(phase_high)));
  err_low = (err_low > 32767) ? err_low - 65536 : err_low;
  err_high = err_low + (phase_top(phase_high) - phase_top(phase_low));
  inc_low = 64'h1_0000_0000;
  inc_high = 0;
  for (int err = err_low; err <= err_high; err++) begin
    inc = loop_inc(1'b1, loop_corr(err, kp, ki, 0), inc_nom, inc_min, inc_max);
    inc_low = (inc < inc_low) ? inc : inc_low;
    inc_high = (inc > inc_high) ? inc : inc_high;
  end
  $display("sfg_extra_tb: %s: sample 0x%04h, error %0d to %0d, increment 0x%08h to 0x%08h",
           what, pos, err_low, err_high, inc_low, inc_high);
endtask

// Check the first start after a sample against the phase and the new increment
task automatic check_first_token(string what, realtime taken, real phase_low, real phase_high,
                                 longint inc_before, longint inc_low, longint inc_high);
  real boundary;
  realtime earliest;
  realtime latest;
  int start;

  boundary = TURN_QUARTER * ($floor(phase_high / TURN_QUARTER) + 1.0);
  if ($floor(phase_low / TURN_QUARTER) != $floor(phase_high / TURN_QUARTER))
    abort($sformatf("%s: sample phase straddles a token", what));
  earliest = taken + core_period
             * (1.0 + (boundary - phase_high - 12.0 * real'(inc_before)) / real'(inc_high));
  latest = taken + core_period * (13.0 + (boundary - phase_low) / real'(inc_low))
           + 8.0 * mir_period;
  start = shows_done;
  wait_shows(start + 1, latest - $realtime + 100.0, what);
  if (sof_time[start] < earliest || sof_time[start] > latest)
    fail($sformatf("%s: first start at %0.1f ns, expected %0.1f to %0.1f ns", what,
                   sof_time[start], earliest, latest));
  else
    $display("sfg_extra_tb: %s: first start %0.1f core cycles after the sample, window %0.1f to %0.1f",
             what, cycles_between(taken, sof_time[start]), cycles_between(taken, earliest),
             cycles_between(taken, latest));
endtask
