// Refused writes and WRITE_REFUSED

// apb_irq one cycle after WRITE_REFUSED and its enable. Sample just after the edge, when
// the register model has taken the transfer that completed on it, and report the first
// cycle of each mismatch.
bit irq_refused_due = 1'b0;
bit irq_others_off = 1'b0;
bit irq_refused_bad = 1'b0;

always @(posedge clk_apb) begin
  bit bad;

  #(DRIVE_SKEW / 2.0);
  bad = 1'b0;
  if (rst_pin[APB] && apb_cycle > rst_rise_edge[APB] + 4) begin
    if (irq_refused_due && apb_irq !== 1'b1) begin
      bad = 1'b1;
      if (!irq_refused_bad)
        fail($sformatf("apb_irq %b one clk_apb cycle after WRITE_REFUSED was set and enabled",
                       apb_irq));
    end else if (!irq_refused_due && irq_others_off && apb_irq !== 1'b0) begin
      bad = 1'b1;
      if (!irq_refused_bad)
        fail($sformatf("apb_irq %b one clk_apb cycle after IRQ_ENABLE 0x%02h with WRITE_REFUSED %b",
                       apb_irq, irq_enable_model, refused_model));
    end
  end
  irq_refused_bad = bad;
  irq_refused_due = refused_model && irq_enable_model[B_REFUSED];
  irq_others_off = (irq_enable_model & 'h1F) == 0;
end

// Writes refused at any time
int refusal_addr[$];
int refusal_data[$];
string refusal_name[$];

function automatic void add_refusal(int addr, int data, string name);
  refusal_addr.push_back(addr);
  refusal_data.push_back(data);
  refusal_name.push_back(name);
endfunction

function automatic void list_refusals();
  refusal_addr.delete();
  refusal_data.delete();
  refusal_name.delete();
  add_refusal(A_ID, 0, "ID");
  add_refusal(A_STATUS, 1, "STATUS");
  add_refusal(A_COUNTS, 32'hFFFF_FFFF, "COUNTS");
  add_refusal(A_WIDTH, 8, "WIDTH below 16");
  add_refusal(A_WIDTH, 4104, "WIDTH above 4096");
  add_refusal(A_WIDTH, 20, "WIDTH not a multiple of 8");
  add_refusal(A_WIDTH, 32'h0001_0000, "WIDTH 0 in bits 12:0");
  add_refusal(A_HEIGHT, 2, "HEIGHT below 4");
  add_refusal(A_HEIGHT, 4096, "HEIGHT above 4094");
  add_refusal(A_HEIGHT, 7, "odd HEIGHT");
  add_refusal(A_INC_MIN, 0, "INC_MIN 0");
  add_refusal(12'h018, 32'h0000_0020, "unlisted 0x018");
  add_refusal(12'h03B, 32'hFFFF_FFFF, "unlisted 0x038 with paddr[1:0] 3");
  add_refusal(12'h0FC, 1, "unlisted 0x0FC");
  add_refusal(12'h400, 32'h0000_0400, "COEF past phase 3");
  add_refusal(12'hFFC, 32'h8000_0000, "unlisted 0xFFC");
  if (reference::ncoef < 16)
    add_refusal(coef_address(2, 1, reference::ncoef), 5, "COEF past NCOEF");
endfunction

int unlisted_reads[4] = '{12'h01C, 12'h038, 12'h3FC, 12'hFFD};

// Tell release 3.2 from 3.1 as the specification says: a set WRITE_REFUSED answers at
// once, else enable bit 5 for a moment and read it back. Interrupts and enables must end
// as they began.
task automatic release_probe(bit flagged, int enables);
  int status;
  int first;
  int data;

  if (flagged)
    apb_write(A_ID, 0);
  else
    apb_write(A_IRQ_STATUS, 1 << B_REFUSED);
  apb_write(A_IRQ_ENABLE, enables);
  apb_read(A_IRQ_STATUS, status);
  if (status[B_REFUSED] !== flagged)
    fail($sformatf("release probe: IRQ_STATUS 0x%08h with WRITE_REFUSED %b", status, flagged));
  if (!status[B_REFUSED]) begin
    apb_read(A_IRQ_ENABLE, first);
    apb_write(A_IRQ_ENABLE, first | (1 << B_REFUSED));
    apb_read(A_IRQ_ENABLE, data);
    if (data[B_REFUSED] !== 1'b1)
      fail($sformatf("release probe: IRQ_ENABLE read 0x%08h after setting bit 5", data));
    apb_write(A_IRQ_ENABLE, first);
  end
  apb_read(A_IRQ_ENABLE, data);
  if (data !== enables)
    fail($sformatf("release probe: IRQ_ENABLE 0x%08h afterwards, 0x%08h before", data, enables));
  apb_read(A_IRQ_STATUS, data);
  if (data[B_REFUSED] !== flagged)
    fail($sformatf("release probe: IRQ_STATUS 0x%08h afterwards with WRITE_REFUSED %b", data, flagged));
endtask

// Check that a good write leaves WRITE_REFUSED clear, that a refused one sets it for the
// next access, that a refused read leaves it, and that a W1C right behind a refused write
// clears it
task automatic refusal_case(int addr, int data, string name, int enable, int step);
  string where;

  where = $sformatf("%s write", name);
  apb_pair(1'b1, A_IRQ_ENABLE, enable, 1'b0, A_IRQ_STATUS, 0, {"good write before the ", where});
  apb_pair(1'b1, addr, data, 1'b0, A_IRQ_STATUS, 0, {"read right after the refused ", where});
  repeat (step % 3) @(posedge clk_apb);
  apb_pair(1'b0, unlisted_reads[step % 4], 0, 1'b0, A_IRQ_STATUS, 0,
           {"refused read after the ", where});
  apb_pair(1'b1, addr, data, 1'b1, A_IRQ_STATUS, (step % 2) ? 32'hFFFF_FFFF : 32'h20,
           {"W1C right after the refused ", where});
  repeat (step % 2) @(posedge clk_apb);
  apb_pair(1'b0, unlisted_reads[(step + 1) % 4], 0, 1'b0, A_IRQ_STATUS, 0,
           {"refused read after the W1C of the ", where});
endtask

// Refusals of shadow and COMMIT writes, with a commit held pending by a core reset. The
// status and enable must come through the core reset.
task automatic pending_refusals();
  int shadows[8];
  int step;

  $display("[%0t] refusals while a commit is pending", $time);
  apb_write(A_IRQ_ENABLE, 1 << B_REFUSED);
  apb_write(A_HEIGHT, 5);
  expect_refused("WRITE_REFUSED set before the core reset");
  hold_fetch_sof();
  off_edge(CORE);
  reset_assert(CORE);
  repeat (8) @(posedge clk_apb);
  expect_refused("core reset asserted");
  apb_pair(1'b1, A_CTRL, 1, 1'b0, A_IRQ_STATUS, 0, "COMMIT write");
  apb_pair(1'b1, A_CTRL, 0, 1'b0, A_IRQ_STATUS, 0, "CTRL write of 0 while pending");
  apb_write(A_IRQ_STATUS, 1 << B_REFUSED);
  shadows = '{A_CTRL, A_WIDTH, A_HEIGHT, A_LOOP, A_INC_NOM, A_INC_MIN, A_INC_MAX,
              coef_address(3, 2, reference::ncoef - 1)};
  step = 0;
  foreach (shadows[i]) begin
    refusal_case(shadows[i], (shadows[i] == A_CTRL) ? 1 : 32, $sformatf("0x%03h pending", shadows[i]),
                 (step % 2) << B_REFUSED, step);
    step++;
  end
  apb_write(A_INC_MAX, 32'h1234_5678);
  expect_refused("refused INC_MAX write before the core reset ends");
  if ($realtime < rst_fall_time[CORE] + min_reset(CORE))
    #(rst_fall_time[CORE] + min_reset(CORE) - $realtime);
  reset_release(CORE);
  core_cfg = commit_cfg.copy();
  wait_commit_done(2000.0);
  expect_refused("after the core reset");
endtask

// Request a write to a read-only register 0.3 cycles after an edge, so that it completes
// on the third edge after, and drop the APB reset pin offset + 0.5 cycles after the
// request. The domain then enters reset before, on or after that edge.
task automatic refused_at_apb_reset(int offset);
  apb_write(A_IRQ_ENABLE, 1 << B_REFUSED);
  apb_write(A_IRQ_STATUS, 1 << B_REFUSED);
  @(posedge clk_apb);
  #(0.3 * apb_period);
  fork
    apb_write(A_COUNTS, offset);
    begin
      #((real'(offset) + 0.5) * apb_period);
      reset_assert(APB);
      #(min_reset(APB));
      reset_release(APB);
    end
  join
  repeat (2) @(posedge clk_apb);
  expect_refused($sformatf("refused write with the APB reset pin falling %0d.8 cycles after its request",
                           offset));
endtask

// Random register traffic with refused writes and reads
task automatic refusal_traffic_step();
  int pick;
  int n;

  pick = urange(0, 9);
  n = urange(0, refusal_addr.size() - 1);
  case (pick)
    0, 1, 2:
      apb_pair(1'b1, refusal_addr[n], refusal_data[n], 1'b0, A_IRQ_STATUS, 0,
               {"traffic: ", refusal_name[n]});
    3, 4:
      apb_pair(1'b1, A_IRQ_STATUS, rand32(), 1'b0, unlisted_reads[n % 4], 0, "traffic: W1C");
    5:
      apb_pair(1'b0, unlisted_reads[n % 4], 0, 1'b1, refusal_addr[n], refusal_data[n],
               {"traffic: refused read and ", refusal_name[n]});
    6:
      apb_write(A_IRQ_ENABLE, rand32());
    7:
      expect_refused("traffic");
    default:
      apb_pair(1'b1, refusal_addr[n], refusal_data[n], 1'b1, A_IRQ_STATUS, 1 << B_REFUSED,
               {"traffic: W1C after ", refusal_name[n]});
  endcase
endtask

// APB reset in mid-traffic. Traffic stops when the pin falls, or in odd rounds just
// before, so that no access waits through the reset. A read of IRQ_STATUS then has its
// setup phase on the second or third edge after the pin rises, which is the first cycle
// out of reset for one of the two exit edges.
bit apb_reset_busy = 1'b0;
bit traffic_pause = 1'b0;

task automatic apb_reset_in_traffic(int round);
  longint setup_edge;
  realtime start;
  int data;

  apb_write(A_IRQ_ENABLE, 1 << B_REFUSED);
  apb_write(A_ID, round);
  apb_reset_busy = 1'b1;
  traffic_pause = 1'b0;
  start = $realtime;
  fork
    begin
      repeat (urange(4, 20)) @(posedge clk_apb);
      if (round % 2) begin
        traffic_pause = 1'b1;
        wait (svc_request == 1'b0);
      end
      #(apb_period * real'(urange(5, 95)) / 100.0);
      reset_assert(APB);
      #(min_reset(APB) + real'(urange(0, 20)));
      reset_release(APB);
      apb_reset_busy = 1'b0;
    end
  join_none
  while (rst_fall_time[APB] < start && !traffic_pause)
    refusal_traffic_step();
  wait (!apb_reset_busy);
  setup_edge = rst_rise_edge[APB] + 2 + round / 2;
  if (apb_cycle < setup_edge) begin
    while (apb_cycle < setup_edge - 1)
      @(posedge clk_apb);
    #(DRIVE_SKEW);
    apb_read(A_IRQ_STATUS, data);
    if (data[B_REFUSED] !== 1'b0 || (data & ~'h3F) != 0)
      fail($sformatf("IRQ_STATUS 0x%08h in the first access after APB reset %0d in mid-traffic",
                     data, round));
    $display("[%0t] APB reset %0d in mid-traffic: IRQ_STATUS 0x%02h read with its setup phase on edge %0d after the pin rose, the domain left reset on edge %0d",
             $time, round, data, setup_edge - rst_rise_edge[APB], apb_exit_edge);
  end else begin
    $display("[%0t] APB reset %0d in mid-traffic: an access waited through it", $time, round);
  end
  expect_refused($sformatf("after APB reset %0d in mid-traffic", round));
endtask

task automatic test_refusals();
  watchdog_ns = 400000.0;
  survivor_settings();
  bring_up(base_config(32, 4));
  refusal_cases();
endtask

// The cases of the refusals run after its bring-up. The loop run, which brings the
// block up the same way, runs them too, since the bench has twelve runs at most.
task automatic refusal_cases();
  sfg_config c;
  int data;

  c = core_cfg;
  survivor_cases();
  list_refusals();

  $display("[%0t] refusals, each set and cleared", $time);
  expect_refused("after bring-up");
  apb_write(A_IRQ_ENABLE, 1 << B_REFUSED);
  apb_read(A_IRQ_ENABLE, data);
  if (data !== 32'h20)
    fail($sformatf("IRQ_ENABLE read 0x%08h after a write of bit 5", data));
  apb_pair(1'b1, A_WIDTH, 40, 1'b0, A_IRQ_STATUS, 0, "good WIDTH write");
  apb_pair(1'b1, A_WIDTH, c.width, 1'b1, A_IRQ_STATUS, 32'h20, "good WIDTH write and W1C");
  foreach (refusal_addr[i])
    refusal_case(refusal_addr[i], refusal_data[i], refusal_name[i], (i % 2) << B_REFUSED, i);

  // Clear every other status bit with WRITE_REFUSED set
  apb_write(A_COUNTS, 0);
  apb_write(A_IRQ_STATUS, 32'hFFFF_FFDF);
  expect_refused("W1C of every other bit");
  apb_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
  expect_refused("IRQ_ENABLE written with every bit");
  $display("[%0t] release probe", $time);
  release_probe(1'b0, 0);
  release_probe(1'b1, 0);
  release_probe(1'b0, 32'h15);
  release_probe(1'b1, 32'h0A);
  apb_write(A_IRQ_ENABLE, 1 << B_REFUSED);

  $display("[%0t] WRITE_REFUSED through mirror and actuator resets", $time);
  reset_pulse(MIR, min_reset(MIR));
  expect_refused("after a mirror reset");
  reset_pulse(ACT, min_reset(ACT));
  expect_refused("after an actuator reset");
  pending_refusals();

  $display("[%0t] refused writes at the start of an APB reset", $time);
  for (int offset = 0; offset < 4; offset++)
    refused_at_apb_reset(offset);

  $display("[%0t] APB resets in mid-traffic", $time);
  for (int round = 0; round < 4; round++)
    apb_reset_in_traffic(round);
  write_shadows(core_cfg);
  check_status("refusals");
endtask

// Wait for frames with register traffic beside them
task automatic frames_with_traffic(int count, realtime limit_ns);
  bit stop;

  if (refusal_addr.size() == 0)
    list_refusals();
  stop = 1'b0;
  fork
    begin
      wait_frames_out(count, limit_ns);
      stop = 1'b1;
    end
    while (!stop) begin
      repeat (urange(2, 20)) @(posedge clk_apb);
      if (!stop)
        refusal_traffic_step();
    end
  join
endtask
