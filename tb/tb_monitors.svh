// Mirror, actuator and APB monitors

// Mirror output
task automatic mirror_abort();
  if (mir_show != null && !mir_show_done) begin
    release_rec(mir_show);
    mir_show_done = 1'b1;
  end
endtask

task automatic start_show();
  show_exp expected;
  fetch_rec rec;
  int index;

  if (mir_show != null && !mir_show_done && !mir_show_cut)
    fail($sformatf("mir_sof of a new subframe while subframe %0d is at pair %0d", mir_show.sf.id,
                   mir_pair));
  shows_started++;
  rec = null;
  if (nco_predict) begin
    if (show_q.size() == 0) begin
      fail($sformatf("mir_sof (mir_sub %0d) with no subframe due at a token", mir_sub));
    end else begin
      expected = show_q.pop_front();
      rec = expected.rec;
      if (rec.probe)
        resolve_probe(rec, expected);
      if (expected.edges_after > 0)
        $display("[%0t] subframe %0d starts %0d clk_mir edges after token %0d", $time,
                 rec.sf.id, expected.edges_after - 1, expected.token);
    end
  end else begin
    index = (reactive_last + 1) % 4;
    if (held_recs.size() == 0)
      fail($sformatf("mir_sof (mir_sub %0d) with nothing fetched", mir_sub));
    else
      rec = held_recs.pop_front();
    if (mir_sub !== 2'(index))
      fail($sformatf("token index went from %0d to %0d", reactive_last, mir_sub));
    reactive_last = mir_sub;
    if (fetch_pending > 0)
      fetch_pending--;
    reactive_request = 1'b1;
    reactive_at = $realtime + 100.0;
    reactive_times.push_back($realtime);
    act_anchor = real'(int'(mir_sub) << 14);
    act_anchor_time = $realtime - 4.0 * mir_period;
  end
  mir_show = rec;
  mir_pair = 0;
  mir_show_done = (rec == null);
  mir_show_cut = 1'b0;
  mir_show_start = $realtime;
  if (rec != null && mir_sub !== 2'(rec.sf.index))
    fail($sformatf("mir_sub %0d shows subframe %0d of index %0d", mir_sub, rec.sf.id,
                   rec.sf.index));
endtask

task automatic check_pair();
  int b;
  int h;
  int last;
  logic [127:0] word;
  logic want_sol;

  if (mir_show_cut && $realtime > mir_cut_time) begin
    fail($sformatf("pair %0d of cut subframe %0d shown", mir_pair, mir_show.sf.id));
    mir_show_done = 1'b1;
    return;
  end
  b = mir_pair / 2;
  h = mir_pair % 2;
  last = mir_show.sf.beats() - 1;
  word = mir_show.sf.data[b];
  want_sol = (mir_pair == 0) || (h == 0 && mir_show.sf.eol[b - 1]);
  if (mir_data !== word[60 * h +: 60] || mir_sol !== want_sol || mir_sof !== (mir_pair == 0))
    fail($sformatf("subframe %0d pair %0d: mir_data %015h sol %b sof %b, expected %015h sol %b sof %b",
                   mir_show.sf.id, mir_pair, mir_data, mir_sol, mir_sof, word[60 * h +: 60],
                   want_sol, mir_pair == 0));
  mir_pair++;
  if (h == 1 && ((b + 1) % 128 == 0 || b == last) && !mir_show.dead) begin
    mir_show.halves_released++;
    held_halves--;
  end
  if (h == 1 && b == last) begin
    mir_show_done = 1'b1;
    shows_done++;
    $display("[%0t] subframe %0d (index %0d, %0d beats) shown", $time, mir_show.sf.id,
             mir_show.sf.index, mir_show.sf.beats());
  end
endtask

task automatic mirror_clear();
  mirror_abort();
  mir_sub_last = '0;
  mir_data_last = '0;
  mir_valid_last = 1'b0;
endtask

task automatic mirror_step();
  if (mir_cycle == rst_fall_edge[MIR] + 4)
    mir_judge = 1'b1;
  if (held_in_reset(MIR, mir_cycle)) begin
    if ({mir_valid, mir_sol, mir_sof, mir_sub, mir_data} !== '0)
      fail($sformatf("mirror outputs not 0 in reset: valid %b sol %b sof %b sub %0d data %015h",
                     mir_valid, mir_sol, mir_sof, mir_sub, mir_data));
    mirror_clear();
    return;
  end
  if (!mir_judge)
    return;

  // The domain may enter reset one edge early, and every output then falls together.
  // Outputs that did not all fall take the normal checks below.
  if (entering_reset(MIR, mir_cycle) &&
      {mir_valid, mir_sol, mir_sof, mir_sub, mir_data} === '0) begin
    mirror_clear();
    return;
  end
  if ($isunknown({mir_valid, mir_sub}))
    fail("unknown mir_valid or mir_sub");
  // Stop the show after a core reset
  if (mir_show != null && !mir_show_done && rst_fall_time[CORE] > mir_show_start &&
      $realtime > rst_fall_time[CORE] + 4.0 * core_period + 6.0 * mir_period)
    mirror_abort();

  if (show_q.size() > 0 && $realtime > show_q[0].token_time)
    show_q[0].edges_after++;
  if (mir_valid !== 1'b1) begin
    if (mir_sol !== 1'b0 || mir_sof !== 1'b0)
      fail($sformatf("mir_sol %b mir_sof %b while mir_valid is 0", mir_sol, mir_sof));
    if (mir_data !== mir_data_last)
      fail($sformatf("mir_data changed from %015h to %015h while mir_valid is 0", mir_data_last,
                     mir_data));
  end else if (mir_sof === 1'b1 && mir_valid_last) begin
    fail("mir_sof with no idle cycle before it");
  end
  mir_valid_last = (mir_valid === 1'b1);
  if (mir_valid === 1'b1)
    mir_data_last = mir_data;

  if (mir_valid === 1'b1) begin
    if (mir_sof === 1'b1)
      start_show();
    if (mir_show == null || mir_show_done)
      fail($sformatf("mir_valid with no subframe being shown (sof %b sub %0d)", mir_sof, mir_sub));
    else
      check_pair();
  end
  if (show_q.size() > 0 && show_q[0].edges_after >= 9 + show_q[0].extra) begin
    fail($sformatf("subframe %0d not started within 7 clk_mir of token %0d", show_q[0].rec.sf.id,
                   show_q[0].token));
    void'(show_q.pop_front());
  end
  if (!(mir_valid === 1'b1 && mir_sof === 1'b1) && mir_sub !== mir_sub_last)
    fail($sformatf("mir_sub changed from %0d to %0d without mir_sof", mir_sub_last, mir_sub));
  mir_sub_last = mir_sub;
endtask

always @(posedge clk_mir) begin
  mir_cycle++;
  mirror_step();
end

// Actuator samples
function automatic int phase_estimate(realtime t);
  longint n;
  longint unsigned phase;

  n = longint'((t - core_phase) / core_period) + 1 + 3;
  if (!nco_predict)
    return int'(act_anchor + act_rate * ((t - act_anchor_time) / core_period)) & 16'hFFFF;
  if (n < epoch_start + 5)
    return 0;
  phase = epoch_inc * longint'(n - epoch_start - 5);
  return int'((phase >> 32) & 64'hFFFF);
endfunction

always @(posedge clk_act) begin
  act_cycle++;
  case (act_mode)
    1: begin
      act_valid <= #(DRIVE_SKEW) 1'b1;
      act_pos <= #(DRIVE_SKEW) 16'(phase_estimate($realtime + act_period) + act_target);
    end
    2: begin
      act_valid <= #(DRIVE_SKEW) 1'b0;
      act_pos <= #(DRIVE_SKEW) 16'(rand32());
    end
    3: begin
      act_valid <= #(DRIVE_SKEW) (act_burst > 0);
      act_pos <= #(DRIVE_SKEW) 16'(phase_estimate($realtime + act_period) + act_target);
      if (act_burst > 0)
        act_burst--;
    end
    4: begin
      act_valid <= #(DRIVE_SKEW) (act_burst > 0);
      act_pos <= #(DRIVE_SKEW) 16'(act_target);
      if (act_burst > 0)
        act_burst--;
    end
    default: begin
      act_valid <= #(DRIVE_SKEW) chance(80);
      act_pos <= #(DRIVE_SKEW) 16'(rand32());
    end
  endcase
end

// APB outputs
int irq_high_bad = 0;
int irq_low_bad = 0;
bit irq_was_high = 1'b0;

// The APB domain leaves reset on the second or third edge after its pin rises, and an
// access in progress in its last reset cycle waits one more cycle. Follow both exits.
bit apb_psel_at_exit[2] = '{1'b0, 1'b0};
bit apb_exit_ok[2] = '{1'b1, 1'b1};
int apb_exit_edge = 0;

function automatic bit pready_after_reset(int exit_offset, longint edge_count);
  longint exit_edge;

  exit_edge = rst_rise_edge[APB] + exit_offset;
  if (edge_count <= exit_edge)
    return 1'b0;
  if (edge_count == exit_edge + 1)
    return !apb_psel_at_exit[exit_offset - 2];
  return 1'b1;
endfunction

function automatic void judge_pready_exit();
  longint rise;

  rise = rst_rise_edge[APB];
  if (apb_cycle == rise + 2 || apb_cycle == rise + 3)
    apb_psel_at_exit[apb_cycle - rise - 2] = (apb_psel === 1'b1);
  if (apb_cycle == rise + 2) begin
    apb_exit_ok = '{1'b1, 1'b1};
    apb_exit_edge = 0;
  end
  if (apb_cycle < rise + 3 || apb_cycle > rise + 4)
    return;
  for (int i = 0; i < 2; i++)
    if (apb_pready !== pready_after_reset(i + 2, apb_cycle))
      apb_exit_ok[i] = 1'b0;
  if (!apb_exit_ok[0] && !apb_exit_ok[1])
    fail($sformatf("apb_pready %b at edge %0d after the APB reset pin rose, with apb_psel %b and %b in the last cycles that may be in reset",
                   apb_pready, apb_cycle - rise, apb_psel_at_exit[0], apb_psel_at_exit[1]));
  else if (apb_cycle == rise + 4)
    apb_exit_edge = apb_exit_ok[0] ? 2 : 3;
endfunction

always @(posedge clk_apb) begin
  apb_cycle++;
  if (apb_cycle == rst_fall_edge[APB] + 4)
    apb_judge = 1'b1;
  if (held_in_reset(APB, apb_cycle)) begin
    if (apb_pready !== 1'b0 || apb_irq !== 1'b0)
      fail($sformatf("APB domain in reset: apb_pready %b apb_irq %b", apb_pready, apb_irq));
    irq_high_bad = 0;
    irq_low_bad = 0;
  end
  if (rst_pin[APB] && apb_judge)
    judge_pready_exit();
  if (!held_in_reset(APB, apb_cycle) && apb_judge) begin
    // Expect apb_pready up to the edge at which the domain enters reset, and after the
    // exit edges that judge_pready_exit follows
    if (apb_pready !== 1'b1 && !entering_reset(APB, apb_cycle) &&
        !(rst_pin[APB] && apb_cycle <= rst_rise_edge[APB] + 4))
      fail($sformatf("apb_pready %b outside reset%s", apb_pready,
                     rst_pin[APB] ? "" : " while the APB reset pin is low"));
  end
  if (!held_in_reset(APB, apb_cycle) && apb_judge && rst_pin[APB] &&
      $realtime > rst_rise_time[APB] + 4.0 * apb_period) begin
    if ($isunknown(apb_irq))
      fail("unknown apb_irq");
    irq_high_bad = (apb_irq === 1'b1 && (irq_may_vector() & irq_enable_model) == 0) ? irq_high_bad + 1 : 0;
    irq_low_bad = (apb_irq === 1'b0 && (irq_must_vector() & irq_enable_model) != 0) ? irq_low_bad + 1 : 0;
    if (irq_high_bad == 3)
      fail($sformatf("apb_irq high with no enabled status bit set (enable 0x%02h)", irq_enable_model));
    if (irq_low_bad == 3)
      fail($sformatf("apb_irq low with enabled status bits 0x%02h set",
                     irq_must_vector() & irq_enable_model));

    // Count a rise with only COMMIT_DONE enabled, but not the one that an enable write
    // of a bit already set gives a cycle later
    if (apb_irq === 1'b1 && !irq_was_high && irq_enable_model == (1 << B_DONE) &&
        $realtime > irq_enable_time + 3.0 * apb_period)
      done_seen("apb_irq rose");
  end
  irq_was_high = (apb_irq === 1'b1);
end
