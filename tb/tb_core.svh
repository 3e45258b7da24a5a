// Core-domain streams and readout model

// Token edges are known to within the reset synchronizer and the commit crossing after
// rst_core_n rises, so each token gets a window from D_LO to D_HI cycles past its ideal edge.
// No fbr_sof is sent within GUARD cycles of a window, and the 7-cycle start is counted from
// its latest edge.
localparam int GUARD = 24;
localparam int D_LO = 2;
localparam int D_HI = 8;
localparam longint unsigned QUARTER = 64'h0000_4000_0000_0000;

localparam int A_NONE    = 0;
localparam int A_NORMAL  = 1;
localparam int A_WRONG   = 2;
localparam int A_LATE    = 3;
localparam int A_DOUBLE  = 4;
localparam int A_CUT     = 5;
localparam int A_BIG     = 6;
localparam int A_STARTUP = 7;
localparam int A_AHEAD   = 8;
localparam int A_STALL   = 9;

// Input stream and writer
in_beat_t fbi_q[$];
int       fbi_pct = 100;
bit       fbi_enable = 1'b0;
frame_rec wr_frame = null;
int       wr_pos = 0;
longint   fbi_block_until = 0;
longint   fbi_block_from = 0;
int       fbi_taken = 0;
int       measure_frame = -1;
realtime  row_time[int];
longint   sof_edge[int];

// Output stream and frame buffer store
frame_rec out_q[$];
int       fbo_pct = 100;
int       fbo_stall = 0;
int       fbo_window = 0;
int       fbo_open = 0;
bit       fbo_enable = 1'b0;
bit       fbo_hold = 1'b0;
logic [127:0] fbo_held_data = '0;
logic [1:0]   fbo_held_sub = '0;
logic         fbo_held_sof = 1'b0;
logic         fbo_held_eol = 1'b0;
int       frames_out = 0;
int       beats_out = 0;
subframe  building[4];
subframe  store[4];

// Edges from..until-1 at which a case holds fbo_ready low or offers no new input beat
longint   fbo_gap_from = 0;
longint   fbo_gap_until = 0;
longint   fbi_gap_from = 0;
longint   fbi_gap_until = 0;

// Start tokens
bit              nco_predict = 1'b1;
bit              epoch_valid = 1'b0;
int              epoch_id = 0;
longint          epoch_start = 0;
longint unsigned epoch_inc = 64'h01E5_1423;
int              next_token = 1;
int              next_interval = 1;
int              tokens_seen = 0;

// Fetch side
fetch_rec fetch_cur = null;
int       fetch_pending = 0;
fetch_rec held_recs[$];
int       held_halves = 0;
longint   last_two_held = 0;
int       ready_low_run = 0;
show_exp  show_q[$];

// Fetch stream driver
fetch_item fb_items[$];
fetch_item fb_cur = null;
int        fb_ptr = 0;
int        fb_pct = 100;
bit        fb_enable = 1'b0;
bit        fb_use_store = 1'b0;
bit        sof_hold = 1'b0;
int        synth_lines = 4;
int        synth_beats = 4;
int        plan_default = A_NONE;
int        plan_action[int];
int        plan_arg[int];
fetch_item tail_items[int];
int        fetched_subframes = 0;
longint    last_fetch_cycle = 0;

// Probe trains that find the exact edge of a token, and the token that they fixed
fetch_item probe_items[$];
longint    probe_cycles[$];
int        probe_token = 0;
bit        epoch_exact = 1'b0;
int        exact_token = 0;
longint    exact_cycle = 0;

// Token edges that a case has computed from the phase itself
longint    pinned_lo[int];
longint    pinned_hi[int];

// Fetch after each shown subframe when token times are not predicted
bit      reactive_request = 1'b0;
realtime reactive_at = 0.0;
int      reactive_last = 0;

function automatic longint ceil_ratio(longint unsigned num, longint unsigned den);
  return longint'((num + den - 1) / den);
endfunction

// Once a probe has fixed the edge of token j, the phase there lies within one increment
// of its boundary, so token k comes at one of two edges
function automatic longint tok_lo(int k);
  if (pinned_lo.exists(k))
    return pinned_lo[k];
  if (epoch_exact && k > exact_token)
    return exact_cycle + ceil_ratio(QUARTER * longint'(k - exact_token), epoch_inc) - 1;
  return epoch_start + D_LO - 1 + ceil_ratio(QUARTER * longint'(k), epoch_inc);
endfunction

function automatic longint tok_hi(int k);
  if (pinned_hi.exists(k))
    return pinned_hi[k];
  if (epoch_exact && k > exact_token)
    return exact_cycle + ceil_ratio(QUARTER * longint'(k - exact_token), epoch_inc);
  return epoch_start + D_HI + ceil_ratio(QUARTER * longint'(k), epoch_inc);
endfunction

function automatic longint interval_start(int k);
  return (k == 1) ? epoch_start + 40 : tok_hi(k - 1) + GUARD;
endfunction

function automatic realtime core_edge_time(longint n);
  return core_phase + real'(n - 1) * core_period;
endfunction

function automatic bit in_token_window(longint n);
  if (!nco_predict || !epoch_valid)
    return 1'b0;
  if (n >= tok_lo(next_token) - GUARD)
    return 1'b1;
  return (next_token > 1) && (n <= tok_hi(next_token - 1) + GUARD);
endfunction

// Index that the next fbr_sof must carry
function automatic int next_fetch_index();
  if (!nco_predict)
    return (reactive_last + 1 + fetch_pending) % 4;
  return (next_token + fetch_pending) % 4;
endfunction

// Check both readout domains have settled
function automatic bit readout_settled();
  return rst_pin[CORE] && rst_pin[MIR] &&
         $realtime > rst_rise_time[CORE] + 40.0 * core_period &&
         $realtime > rst_rise_time[MIR] + 8.0 * mir_period + 40.0 * core_period;
endfunction

function automatic bit core_running();
  return rst_pin[CORE] && core_cycle > rst_rise_edge[CORE] + 4;
endfunction

function automatic int plan_key(int k);
  return epoch_id * 4096 + k;
endfunction

// Plan the fetches before token k
function automatic void plan(int k, int action, int arg = 0);
  plan_action[plan_key(k)] = action;
  plan_arg[plan_key(k)] = arg;
endfunction

// Release dropped halves
function automatic void release_rec(fetch_rec rec);
  if (rec == null || rec.dead)
    return;
  held_halves -= rec.halves_done - rec.halves_released;
  rec.halves_released = rec.halves_done;
  rec.dead = 1'b1;
endfunction

function automatic void clear_fetch_model();
  if (fetch_cur != null)
    release_rec(fetch_cur);
  fetch_cur = null;
  foreach (held_recs[i])
    release_rec(held_recs[i]);
  held_recs.delete();
  held_halves = 0;
  fetch_pending = 0;
endfunction

// Apply a core reset to the models
task automatic core_reset_effects();
  if (core_cycle != rst_fall_edge[CORE] + 4)
    return;
  wr_frame = null;
  wr_pos = 0;
  fbi_block_until = 0;
  out_q.delete();
  fbo_hold = 1'b0;
  for (int s = 0; s < 4; s++)
    building[s] = null;
  count_reset(B_FRAMING);
  count_reset(B_DROP);
  clear_fetch_model();
  show_q.delete();
  fb_items.delete();
  epoch_valid = 1'b0;
endtask

// Start a token epoch
function automatic void start_epoch();
  epoch_id++;
  epoch_start = core_cycle;
  epoch_exact = 1'b0;
  pinned_lo.delete();
  pinned_hi.delete();
  epoch_inc = commit_outstanding ? commit_cfg.inc_nom : 64'h01E5_1423;
  next_token = 1;
  next_interval = 1;
  reactive_last = 0;
  reactive_request = !nco_predict;
  reactive_at = $realtime + 60.0;
  epoch_valid = 1'b1;
endfunction

task automatic core_port_checks();
  if (core_cycle == rst_fall_edge[CORE] + 4)
    core_judge = 1'b1;
  if (held_in_reset(CORE, core_cycle)) begin
    if (fbi_ready !== 1'b0 || fbo_valid !== 1'b0 || fbr_ready !== 1'b0)
      fail($sformatf("core domain in reset: fbi_ready %b fbo_valid %b fbr_ready %b", fbi_ready,
                     fbo_valid, fbr_ready));
  end else if (core_judge) begin
    if ($isunknown({fbi_ready, fbo_valid, fbr_ready}))
      fail("unknown ready or valid on a core-domain stream");
  end
endtask

// Follow the writer's framing
function automatic void writer_accept(in_beat_t item);
  int per_row;
  bit want_eol;

  if (wr_frame == null) begin
    if (!item.beat.sof) begin
      count_event(B_FRAMING);
      return;
    end
    if (item.index != 0)
      fail("bench error: fbi_sof sent inside a frame while the writer waits");
    wr_frame = reference::frames_by_id[item.frame];
    wr_pos = 0;
    sof_edge[wr_frame.id] = core_cycle;
    out_q.push_back(wr_frame);
    $display("[%0t] frame %0d (%0d x %0d) started", $time, wr_frame.id, wr_frame.width,
             wr_frame.height);
  end else if (item.frame != wr_frame.id || item.index != wr_pos) begin
    fail($sformatf("bench error: beat %0d of frame %0d sent at position %0d of frame %0d",
                   item.index, item.frame, wr_pos, wr_frame.id));
  end

  per_row = wr_frame.width / 4;
  want_eol = (wr_pos % per_row) == per_row - 1;
  if (item.beat.sof != (wr_pos == 0) || item.beat.eol != want_eol)
    count_event(B_FRAMING);
  if (wr_frame.id == measure_frame && (wr_pos % per_row) == 0)
    row_time[wr_pos / per_row] = $realtime;
  wr_pos++;
  if (wr_pos == per_row * wr_frame.height) begin
    fbi_block_until = core_cycle + 2 * wr_frame.width;
    fbi_block_from = core_cycle;
    wr_frame = null;
  end
endfunction

task automatic fbi_step();
  bit transfer;

  transfer = fbi_valid && (fbi_ready === 1'b1);
  if (transfer) begin
    if (held_in_reset(CORE, core_cycle))
      fail("fbi beat transferred while the core domain is in reset");
    if (core_cycle <= fbi_block_until && core_cycle > fbi_block_from + 2)
      fail("fbi beat accepted within two row times of the frame's last beat");
    if (core_cycle <= fbi_block_until)
      fbi_block_from = -8;
    writer_accept(fbi_q.pop_front());
    fbi_taken++;
  end
  if (!fbi_valid || transfer) begin
    if (core_judge && fbi_enable && fbi_q.size() > 0 &&
        !(core_cycle + 1 >= fbi_gap_from && core_cycle + 1 < fbi_gap_until) && chance(fbi_pct)) begin
      fbi_valid <= #(DRIVE_SKEW) 1'b1;
      fbi_data <= #(DRIVE_SKEW) fbi_q[0].beat.data;
      fbi_sof <= #(DRIVE_SKEW) fbi_q[0].beat.sof;
      fbi_eol <= #(DRIVE_SKEW) fbi_q[0].beat.eol;
    end else begin
      fbi_valid <= #(DRIVE_SKEW) 1'b0;
      fbi_data <= #(DRIVE_SKEW) {4{rand32()}};
      fbi_sof <= #(DRIVE_SKEW) rand32() % 2;
      fbi_eol <= #(DRIVE_SKEW) rand32() % 2;
    end
  end
endtask

// Score output beats and store them
function automatic string beat_text(logic [127:0] data, logic [1:0] sub, logic sof, logic eol);
  return $sformatf("sub %0d sof %b eol %b data %032h", sub, sof, eol, data);
endfunction

function automatic void store_output(logic [127:0] data, logic [1:0] sub, logic sof, logic eol,
                                     int frame);
  if (sof || building[sub] == null) begin
    building[sub] = new();
    building[sub].id = reference::next_subframe_id++;
    building[sub].index = sub;
    building[sub].frame = frame;
  end
  building[sub].data.push_back(data);
  building[sub].eol.push_back(eol);
  if (data[120]) begin
    store[sub] = building[sub];
    building[sub] = null;
  end
endfunction

function automatic void check_output(logic [127:0] data, logic [1:0] sub, logic sof, logic eol);
  frame_rec f;
  beat_t want;
  bit [1:0] alive;
  int groups;
  int row;

  if (out_q.size() == 0) begin
    fail($sformatf("fbo beat with no frame in progress: %s", beat_text(data, sub, sof, eol)));
    return;
  end
  f = out_q[0];
  alive = f.alive;
  if (alive[0]) begin
    want = f.expect0[f.beats_out];
    if (data !== want.data || sub !== want.sub || sof !== want.sof || eol !== want.eol)
      alive[0] = 1'b0;
  end
  if (alive[1]) begin
    want = f.expect1[f.beats_out];
    if (data !== want.data || sub !== want.sub || sof !== want.sof || eol !== want.eol)
      alive[1] = 1'b0;
  end
  if (alive == 2'b00) begin
    want = f.alive[0] ? f.expect0[f.beats_out] : f.expect1[f.beats_out];
    groups = f.width / 8;
    row = f.beats_out / (2 * groups);
    fail($sformatf("frame %0d beat %0d (row %0d group %0d): got %s, expected %s", f.id,
                   f.beats_out, row, (f.beats_out / 2) % groups, beat_text(data, sub, sof, eol),
                   beat_text(want.data, want.sub, want.sof, want.eol)));
    alive = f.alive;
  end
  f.alive = alive;
  f.beats_out++;
  beats_out++;
  store_output(data, sub, sof, eol, f.id);
  if (f.beats_out == f.expect0.size()) begin
    out_q.pop_front();
    if (f.alive == 2'b10 && f.follow != null)
      f.follow.alive &= 2'b10;
    frames_out++;
    $display("[%0t] frame %0d output complete (%0d beats, configuration %0d of %0d)", $time,
             f.id, f.beats_out, f.alive[0] ? 1 : 2, f.cand.size());
  end
endfunction

task automatic fbo_step();
  bit transfer;

  // Hold the beat up to the edge at which the domain enters reset
  if (fbo_hold && core_judge && !held_in_reset(CORE, core_cycle) &&
      !(entering_reset(CORE, core_cycle) && {fbi_ready, fbo_valid, fbr_ready} === 3'b000)) begin
    if (fbo_valid !== 1'b1 || fbo_data !== fbo_held_data || fbo_sub !== fbo_held_sub ||
        fbo_sof !== fbo_held_sof || fbo_eol !== fbo_held_eol)
      fail($sformatf("fbo_valid or its beat changed before the transfer%s",
                     rst_pin[CORE] ? "" : " while the core reset pin is low"));
  end
  transfer = core_judge && (fbo_valid === 1'b1) && fbo_ready;
  if (transfer) begin
    if (held_in_reset(CORE, core_cycle))
      fail("fbo beat transferred while the core domain is in reset");
    else
      check_output(fbo_data, fbo_sub, fbo_sof, fbo_eol);
  end
  fbo_hold = core_judge && (fbo_valid === 1'b1) && !fbo_ready;
  fbo_held_data = fbo_data;
  fbo_held_sub = fbo_sub;
  fbo_held_sof = fbo_sof;
  fbo_held_eol = fbo_eol;

  if (fbo_stall > 0)
    fbo_stall--;
  else if (fbo_pct < 100 && rand32() % 256 == 0)
    fbo_stall = 20 + int'(rand32() % 200);
  if (core_cycle + 1 >= fbo_gap_from && core_cycle + 1 < fbo_gap_until)
    fbo_ready <= #(DRIVE_SKEW) 1'b0;
  else if (fbo_window > 0)
    fbo_ready <= #(DRIVE_SKEW) core_judge && fbo_enable && (core_cycle % fbo_window) < fbo_open;
  else
    fbo_ready <= #(DRIVE_SKEW) core_judge && fbo_enable && fbo_stall == 0 && chance(fbo_pct);
endtask

// Decide what token k shows
task automatic process_token(int k);
  int index;
  int extra;
  fetch_rec rec;
  show_exp expect_show;

  index = k % 4;
  tokens_seen++;
  if (fetch_pending > 0)
    fetch_pending--;
  if (mir_show != null && !mir_show_done && !mir_show_cut) begin
    count_event(B_CUT);
    mir_show_cut = 1'b1;
    mir_cut_time = core_edge_time(tok_hi(k)) + 10.0 * mir_period;
    release_rec(mir_show);
    $display("[%0t] token %0d cuts subframe %0d", $time, k, mir_show.sf.id);
  end

  extra = 0;
  while (held_recs.size() > 0 && held_recs[0].sf.index != index) begin
    rec = held_recs.pop_front();
    extra += rec.halves_done;
    release_rec(rec);
  end

  if (held_recs.size() > 0 && !held_recs[0].empty) begin
    rec = held_recs.pop_front();
    expect_show = new();
    expect_show.rec = rec;
    expect_show.token = k;
    expect_show.token_time = core_edge_time(tok_hi(k));
    expect_show.extra = extra;
    expect_show.edges_after = 0;
    show_q.push_back(expect_show);
    $display("[%0t] token %0d (index %0d): subframe %0d due", $time, k, index, rec.sf.id);
  end else begin
    count_event(B_MISS);
    if (held_recs.size() > 0) begin
      rec = held_recs.pop_front();
      release_rec(rec);
      $display("[%0t] token %0d (index %0d): subframe %0d ended early, miss", $time, k, index,
               rec.sf.id);
    end else begin
      $display("[%0t] token %0d (index %0d): nothing held, miss", $time, k, index);
    end
    if (fetch_cur != null && !fetch_cur.dead && fetch_cur.sf.index == index) begin
      count_event(B_DROP);
      release_rec(fetch_cur);
      fetch_cur = null;
    end
  end
endtask

function automatic subframe pick_subframe(int index);
  if (fb_use_store && store[index] != null)
    return store[index];
  return reference::make_subframe(index, synth_lines, synth_beats);
endfunction

function automatic fetch_item new_item(subframe sf, int first = 0, int last = -1);
  fetch_item item;

  item = new();
  item.sf = sf;
  item.first = first;
  item.last = (last < 0) ? sf.beats() : last;
  item.pct = fb_pct;
  item.late = 1'b0;
  item.token = 0;
  item.start_cycle = 0;
  item.early = 1'b0;
  item.probe = 1'b0;
  return item;
endfunction

// Queue the fetches before token k
function automatic void load_interval(int k);
  int index;
  int key;
  int action;
  int arg;
  subframe sf;
  fetch_item item;

  index = k % 4;
  key = plan_key(k);
  if (tail_items.exists(key))
    fb_items.push_back(tail_items[key]);
  action = plan_action.exists(key) ? plan_action[key] : plan_default;
  arg = plan_arg.exists(key) ? plan_arg[key] : 0;
  if (!fb_enable)
    action = A_NONE;
  case (action)
    A_NORMAL:
      fb_items.push_back(new_item(pick_subframe(index)));
    A_WRONG:
      fb_items.push_back(new_item(pick_subframe(arg)));
    A_LATE: begin
      item = new_item(reference::make_subframe(index, 4, 4));
      item.late = 1'b1;
      item.token = k;
      fb_items.push_back(item);
    end
    A_DOUBLE: begin
      sf = pick_subframe(index);
      fb_items.push_back(new_item(sf));
      fb_items.push_back(new_item(sf));
    end
    A_CUT: begin
      sf = reference::make_subframe(index, 10, 16);
      fb_items.push_back(new_item(sf, 0, 144));
      tail_items[plan_key(k + 2)] = new_item(sf, 144, 160);
    end
    A_BIG:
      fb_items.push_back(new_item(reference::make_subframe(index, arg / 32, 32)));
    A_STARTUP: begin
      fb_items.push_back(new_item(pick_subframe(arg)));
      fb_items.push_back(new_item(pick_subframe(index)));
    end
    A_AHEAD: begin
      fb_items.push_back(new_item(reference::make_subframe(index, 2, 8)));
      fb_items.push_back(new_item(reference::make_subframe((index + 1) % 4, 2, 8)));
    end
    // Hold back the end of the second half until shortly before the next token, so that
    // the token cuts the show in that half while the next subframe's first half is held
    A_STALL: begin
      sf = reference::make_subframe(index, 8, 32);
      fb_items.push_back(new_item(sf, 0, 248));
      item = new_item(sf, 248, 256);
      item.start_cycle = tok_lo(k + 1) - arg;
      fb_items.push_back(item);
    end
    default: ;
  endcase
endfunction

task automatic token_step();
  if (!epoch_valid || !rst_pin[CORE])
    return;
  if (nco_predict) begin
    while (core_cycle >= tok_lo(next_token)) begin
      process_token(next_token);
      next_token++;
    end
    while (core_cycle >= interval_start(next_interval)) begin
      load_interval(next_interval);
      next_interval++;
    end
  end else if (reactive_request && $realtime >= reactive_at && fb_enable) begin
    reactive_request = 1'b0;
    fb_items.push_back(new_item(pick_subframe((reactive_last + 1) % 4)));
  end
endtask

// Send one-beat subframes of index k + 1 in every cycle around token k, which holds no
// subframe. Each is dropped but the first one transferred after the token's edge, which
// token k + 1 then shows.
task automatic send_probes(int k);
  fetch_item item;
  longint first;
  longint last;

  first = tok_lo(k) - 4;
  last = tok_hi(k) + 2;
  while (core_cycle < first - 40)
    @(posedge clk_core);
  probe_items.delete();
  probe_cycles.delete();
  probe_token = k;
  for (longint c = first; c <= last; c++) begin
    item = new_item(reference::make_subframe((k + 1) % 4, 1, 1));
    item.probe = 1'b1;
    item.start_cycle = c;
    fb_items.push_back(item);
  end
  while (core_cycle <= last + 2 || fb_cur != null)
    @(posedge clk_core);
  if (probe_cycles.size() != last - first + 1 || probe_cycles[$] - probe_cycles[0] != last - first)
    fail($sformatf("bench error: %0d probes sent from cycle %0d to %0d", probe_cycles.size(),
                   probe_cycles[0], probe_cycles[$]));
  end_probes();
endtask

// Hold the probe that the fetch side kept
function automatic void end_probes();
  fetch_rec rec;

  rec = new();
  rec.sf = reference::make_subframe((probe_token + 1) % 4, 1, 1);
  rec.probe = 1'b1;
  for (int i = 1; i < probe_items.size(); i++)
    count_event(B_DROP);
  fetch_pending = (fetch_pending + 1) % 8;
  fetch_store(rec);
  fetched_subframes++;
endfunction

// Count the clk_mir edges up to a time
function automatic longint mir_edges_upto(realtime t);
  return longint'($floor((t - mir_phase) / mir_period)) + 1;
endfunction

// Find the probe that is shown, which fixes the edge of the probed token, and judge the
// start of this show from the exact edge of its own token
function automatic void resolve_probe(fetch_rec rec, show_exp expected);
  int found;
  longint token_edge;
  longint edges;

  found = -1;
  foreach (probe_items[i])
    if (probe_items[i].sf.data[0][59:0] === mir_data)
      found = i;
  if (found < 0) begin
    fail($sformatf("mir_data %015h of the shown probe matches none of the %0d probes sent", mir_data,
                   probe_items.size()));
    return;
  end
  rec.sf = probe_items[found].sf;
  token_edge = probe_cycles[found] - 1;
  if (found == 0 || token_edge < tok_lo(probe_token) || token_edge > tok_hi(probe_token))
    fail($sformatf("probe %0d of %0d kept: token %0d at core edge %0d, expected %0d to %0d", found,
                   probe_items.size(), probe_token, token_edge, tok_lo(probe_token), tok_hi(probe_token)));
  $display("[%0t] token %0d came at core edge %0d, %0d after the epoch started", $time, probe_token,
           token_edge, token_edge - epoch_start);
  epoch_exact = 1'b1;
  exact_token = probe_token;
  exact_cycle = token_edge;
  if (expected != null) begin
    edges = mir_edges_upto($realtime) - mir_edges_upto(core_edge_time(tok_hi(expected.token)));
    $display("[%0t] subframe %0d starts %0d clk_mir edges after the exact edge of token %0d", $time,
             rec.sf.id, edges - 1, expected.token);
    if (edges >= 9 + expected.extra)
      fail($sformatf("subframe %0d not started within 7 clk_mir of the exact edge of token %0d",
                     rec.sf.id, expected.token));
  end
endfunction

// Follow fetch acceptance and halves
function automatic void fetch_store(fetch_rec rec);
  rec.beats_in++;
  if (rec.beats_in % 128 == 0 || rec.beats_in == rec.sf.beats()) begin
    rec.halves_done++;
    if (!rec.dead) begin
      held_halves++;
      if (rec.halves_done == 1)
        held_recs.push_back(rec);
    end
  end
  if (rec.beats_in == rec.sf.beats() && fetch_cur == rec)
    fetch_cur = null;
endfunction

// Hand over a subframe that the next fbr_sof ended before its first half was full. Its
// empty half stays held until the subframe's token.
function automatic void hand_over_empty(fetch_rec rec);
  rec.empty = 1'b1;
  rec.halves_done = 1;
  held_halves++;
  held_recs.push_back(rec);
  $display("[%0t] subframe %0d ended after %0d beats, handed over empty", $time, rec.sf.id,
           rec.beats_in);
endfunction

function automatic void fetch_model_beat(fetch_item item, int beat);
  fetch_rec rec;
  int index;

  if (item.probe) begin
    probe_items.push_back(item);
    probe_cycles.push_back(core_cycle);
    return;
  end
  if (beat == 0) begin
    if (in_token_window(core_cycle))
      fail($sformatf("fbr_sof of subframe %0d transferred inside the window of token %0d",
                     item.sf.id, next_token));
    if (fetch_cur != null && !fetch_cur.dead && fetch_cur.halves_done == 0)
      hand_over_empty(fetch_cur);
    fetch_cur = null;
    index = next_fetch_index();
    if (!readout_settled()) begin
      $display("[%0t] fetch of subframe %0d discarded after a reset", $time, item.sf.id);
    end else if (item.sf.index == index) begin
      rec = new();
      rec.sf = item.sf;
      fetch_cur = rec;
      fetch_pending = (fetch_pending + 1) % 8;
      fetch_store(rec);
      fetched_subframes++;
    end else begin
      count_event(B_DROP);
      $display("[%0t] fetch of subframe %0d (index %0d) dropped, next token index %0d", $time,
               item.sf.id, item.sf.index, index);
    end
  end else if (fetch_cur != null && fetch_cur.sf == item.sf) begin
    fetch_store(fetch_cur);
  end
endfunction

function automatic bit sof_allowed(fetch_item item);
  if (sof_hold || !readout_settled())
    return 1'b0;
  if (held_halves > 1 || core_cycle - last_two_held < 32)
    return 1'b0;
  if (!nco_predict || !epoch_valid)
    return 1'b1;
  if (item.late)
    return core_cycle >= tok_lo(item.token) - 60 && core_cycle < tok_lo(item.token) - GUARD - 8;
  if (core_cycle + 3 * GUARD >= tok_lo(next_token))
    return 1'b0;
  return next_token == 1 || core_cycle > tok_hi(next_token - 1) + GUARD;
endfunction

task automatic fbr_step();
  bit transfer;
  bit go;

  transfer = fbr_valid && (fbr_ready === 1'b1);
  if (transfer) begin
    if (held_in_reset(CORE, core_cycle))
      fail("fbr beat transferred while the core domain is in reset");
    if (fb_cur == null)
      fail("bench error: fetch transfer with no item");
    else begin
      if (rst_pin[CORE] && core_cycle > rst_rise_edge[CORE] + 1)
        fetch_model_beat(fb_cur, fb_ptr);
      fb_ptr++;
      if (fb_ptr >= fb_cur.last) begin
        fb_cur = null;
        last_fetch_cycle = core_cycle;
      end
    end
  end

  if (fb_cur == null && fb_items.size() > 0) begin
    fb_cur = fb_items.pop_front();
    fb_ptr = fb_cur.first;
  end

  if (!fbr_valid || transfer) begin
    go = 1'b0;
    if (fb_cur != null && core_judge) begin
      if (fb_cur.probe)
        go = core_cycle >= fb_cur.start_cycle - 1;
      else if (fb_ptr == 0)
        go = fb_cur.early || sof_allowed(fb_cur);
      else if (core_cycle < fb_cur.start_cycle)
        go = 1'b0;
      else if (fb_cur.late)
        go = (core_cycle % 8) == 0;
      else
        go = chance(fb_cur.pct);
    end
    if (go) begin
      fbr_valid <= #(DRIVE_SKEW) 1'b1;
      fbr_data <= #(DRIVE_SKEW) fb_cur.sf.data[fb_ptr];
      fbr_sub <= #(DRIVE_SKEW) 2'(fb_cur.sf.index);
      fbr_sof <= #(DRIVE_SKEW) (fb_ptr == 0);
      fbr_eol <= #(DRIVE_SKEW) fb_cur.sf.eol[fb_ptr];
    end else begin
      fbr_valid <= #(DRIVE_SKEW) 1'b0;
      fbr_data <= #(DRIVE_SKEW) {4{rand32()}};
      fbr_sub <= #(DRIVE_SKEW) rand32() % 4;
      fbr_sof <= #(DRIVE_SKEW) rand32() % 2;
      fbr_eol <= #(DRIVE_SKEW) rand32() % 2;
    end
  end
endtask

// Watch fbr_ready against held halves
task automatic fetch_ready_watch();
  if (held_halves >= 2)
    last_two_held = core_cycle;
  if (!core_judge || !core_running() || !rst_pin[MIR] ||
      $realtime < rst_rise_time[MIR] + 8.0 * mir_period + 16.0 * core_period) begin
    ready_low_run = 0;
    return;
  end
  if (fbr_ready === 1'b0 && core_cycle - last_two_held > 32)
    ready_low_run++;
  else
    ready_low_run = 0;
  if (ready_low_run == 32)
    fail($sformatf("fbr_ready low for 64 cycles while the mirror side holds %0d halves",
                   held_halves));
endtask

always @(posedge clk_core) begin
  core_cycle++;
  core_port_checks();
  core_reset_effects();
  fbi_step();
  fbo_step();
  token_step();
  fbr_step();
  fetch_ready_watch();
end
