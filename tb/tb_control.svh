// Reset control and waits

sfg_config core_cfg = new();

function automatic longint domain_edges(int d);
  case (d)
    CORE:    return core_cycle;
    MIR:     return mir_cycle;
    APB:     return apb_cycle;
    default: return act_cycle;
  endcase
endfunction

function automatic realtime domain_period(int d);
  case (d)
    CORE:    return core_period;
    MIR:     return mir_period;
    APB:     return apb_period;
    default: return act_period;
  endcase
endfunction

function automatic string domain_name(int d);
  case (d)
    CORE:    return "core";
    MIR:     return "mirror";
    APB:     return "APB";
    default: return "actuator";
  endcase
endfunction

task automatic wait_core(int cycles);
  repeat (cycles) @(posedge clk_core);
endtask

// Minimum reset lengths
function automatic realtime min_reset(int d);
  case (d)
    CORE:    return ((48.0 * core_period > 4.0 * apb_period) ? 48.0 * core_period : 4.0 * apb_period) + 0.3;
    MIR:     return ((24.0 * mir_period > 4.0 * apb_period) ? 24.0 * mir_period : 4.0 * apb_period) + 0.3;
    APB:     return 4.0 * apb_period + 0.3;
    default: return 4.0 * act_period + 0.3;
  endcase
endfunction

// Move between two clock edges
task automatic off_edge(int d, real fraction = -1.0);
  case (d)
    CORE:    @(posedge clk_core);
    MIR:     @(posedge clk_mir);
    APB:     @(posedge clk_apb);
    default: @(posedge clk_act);
  endcase
  if (fraction < 0.0)
    fraction = 0.15 + 0.7 * real'(rand32() % 1000) / 1000.0;
  #(domain_period(d) * fraction);
endtask

task automatic drive_reset(int d, logic value);
  case (d)
    CORE:    rst_core_n = value;
    MIR:     rst_mir_n = value;
    APB:     rst_apb_n = value;
    default: rst_act_n = value;
  endcase
endtask

// Let a count change just before its domain's reset go either way
function automatic void soften_recent(int field);
  if ($realtime - last_event[field] < settle_time()) begin
    last_may[field] = last_event[field];
    last_event[field] = -1.0e9;
  end
endfunction

task automatic reset_assert(int d);
  sof_hold = 1'b0;
  if (d == CORE) begin
    soften_recent(B_FRAMING);
    soften_recent(B_DROP);
  end
  if (d == MIR) begin
    soften_recent(B_MISS);
    soften_recent(B_CUT);
  end
  rst_pin[d] = 1'b0;
  rst_fall_edge[d] = domain_edges(d);
  rst_fall_time[d] = $realtime;
  drive_reset(d, 1'b0);
  case (d)
    MIR: begin
      clear_fetch_model();
      show_q.delete();
      count_reset(B_MISS);
      count_reset(B_CUT);
    end
    APB: begin
      shadow = new();
      irq_enable_model = 0;
      refused_model = 1'b0;
      commit_outstanding = 1'b0;
      done_left = 0;
      done_clear = 1'b1;
    end
    default: ;
  endcase
  $display("[%0t] %s reset asserted", $time, domain_name(d));
endtask

task automatic reset_release(int d);
  rst_pin[d] = 1'b1;
  rst_rise_edge[d] = domain_edges(d);
  rst_rise_time[d] = $realtime;
  drive_reset(d, 1'b1);
  case (d)
    CORE: start_epoch();
    APB:
      for (int b = 0; b < 5; b++)
        last_clear[b] = $realtime + 4.0 * apb_period;
    default: ;
  endcase
  $display("[%0t] %s reset released", $time, domain_name(d));
endtask

// Hold back fbr_sof around a readout reset
task automatic hold_fetch_sof();
  sof_hold = 1'b1;
  while (fbr_valid && fbr_sof)
    wait_core(1);
endtask

task automatic reset_pulse(int d, realtime length);
  if (d == CORE || d == MIR)
    hold_fetch_sof();
  off_edge(d);
  reset_assert(d);
  #(length);
  reset_release(d);
endtask

// Keep a commit pending through a core reset, so that the increment returns with it
task automatic core_reset_with_commit(realtime length, bit enable_input = 1'b0);
  realtime start;

  hold_fetch_sof();
  off_edge(CORE);
  reset_assert(CORE);
  if (enable_input)
    fbi_enable = 1'b1;
  start = $realtime;
  if (!commit_outstanding)
    commit_request();
  if ($realtime < start + length)
    #(start + length - $realtime);
  reset_release(CORE);
  if (commit_outstanding)
    core_cfg = commit_cfg.copy();
endtask

task automatic wait_frames_out(int count, realtime limit_ns);
  realtime start;

  start = $realtime;
  while (frames_out < count) begin
    wait_core(64);
    if ($realtime - start > limit_ns) begin
      fail($sformatf("only %0d of %0d frames left the output stream after %0.0f ns", frames_out,
                     count, limit_ns));
      break;
    end
  end
endtask

// Wait for token k and its subframe
task automatic wait_token(int k);
  while (!epoch_valid || next_token <= k)
    wait_core(16);
  wait_core(64);
  while (show_q.size() > 0 || (mir_show != null && !mir_show_done && !mir_show_cut))
    wait_core(16);
endtask

function automatic void queue_frame(frame_rec f, sfg_config first, sfg_config second = null);
  reference::expect_with(f, first, second);
  reference::frame_beats(f);
  foreach (f.inbeats[i])
    fbi_q.push_back(f.inbeats[i]);
endfunction

// Bring up every domain
task automatic bring_up(sfg_config c);
  int id;
  int order[3];

  #(200.0);
  order = '{MIR, APB, ACT};
  for (int i = 0; i < 3; i++) begin
    int j;
    int t;
    j = urange(0, 2);
    t = order[i];
    order[i] = order[j];
    order[j] = t;
  end
  foreach (order[i]) begin
    off_edge(order[i]);
    reset_release(order[i]);
  end
  repeat (6) @(posedge clk_apb);

  apb_read(A_ID, id);
  if (id[31:8] !== ID_NAME || id[7:0] < 7 || id[7:0] > 13)
    fail($sformatf("ID reads 0x%08h", id));
  reference::ncoef = id[7:0];
  $display("[%0t] ID 0x%08h, NCOEF %0d", $time, id, reference::ncoef);
  if (test_name == "frames")
    check_reset_values();
  write_shadows(c);
  commit_request();
  repeat (2) @(posedge clk_apb);
  apb_expect(A_CTRL, 1, "CTRL while the core is in reset");
  off_edge(CORE);
  reset_release(CORE);
  core_cfg = c.copy();
  wait_commit_done(2000.0);
  check_status("bring-up");
endtask

// Check register reset values
task automatic check_reset_values();
  apb_expect(A_CTRL, 0, "CTRL");
  apb_expect(A_STATUS, 0, "STATUS");
  apb_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
  apb_expect(A_IRQ_ENABLE, 0, "IRQ_ENABLE");
  apb_expect(A_COUNTS, 0, "COUNTS");
  apb_expect(A_WIDTH, 3840, "WIDTH");
  apb_expect(A_HEIGHT, 2160, "HEIGHT");
  apb_expect(A_LOOP, 0, "LOOP");
  apb_expect(A_INC_NOM, 32'h01E5_1423, "INC_NOM");
  apb_expect(A_INC_MIN, 1, "INC_MIN");
  apb_expect(A_INC_MAX, 32'hFFFF_FFFF, "INC_MAX");
  for (int p = 0; p < 4; p++)
    for (int c = 0; c < 3; c++)
      for (int j = 0; j < reference::ncoef; j++)
        apb_expect(coef_address(p, c, j), (j == 6) ? 1024 : 0, "COEF");
endtask

task automatic finish_run();
  if (out_q.size() > 0)
    fail($sformatf("%0d frames still expected on the output stream", out_q.size()));
  $display("[%0t] %0d frames out, %0d beats out, %0d fetches, %0d tokens, %0d subframes shown, %0d register accesses",
           $time, frames_out, beats_out, fetched_subframes, tokens_seen, shows_done, apb_accesses);
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $fatal(1, "BENCH FAIL %0d failures", errors);
  end
endtask
