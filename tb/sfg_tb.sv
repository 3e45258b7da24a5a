// Saddleback-SFG testbench

`timescale 1ns/1ps

module sfg_tb;

  localparam int CORE = 0;
  localparam int MIR = 1;
  localparam int APB = 2;
  localparam int ACT = 3;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_mir = 1'b0;
  logic         clk_apb = 1'b0;
  logic         clk_act = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mir_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         rst_act_n = 1'b0;

  logic         fbi_valid = 1'b0;
  logic         fbi_ready;
  logic [127:0] fbi_data = '0;
  logic         fbi_sof = 1'b0;
  logic         fbi_eol = 1'b0;

  logic         fbo_valid;
  logic         fbo_ready = 1'b0;
  logic [127:0] fbo_data;
  logic [1:0]   fbo_sub;
  logic         fbo_sof;
  logic         fbo_eol;

  logic         fbr_valid = 1'b0;
  logic         fbr_ready;
  logic [127:0] fbr_data = '0;
  logic [1:0]   fbr_sub = '0;
  logic         fbr_sof = 1'b0;
  logic         fbr_eol = 1'b0;

  logic         mir_valid;
  logic [59:0]  mir_data;
  logic         mir_sol;
  logic         mir_sof;
  logic [1:0]   mir_sub;

  logic         act_valid = 1'b0;
  logic [15:0]  act_pos = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Level under test, and the name in its ID register
`ifdef SFG_W256
  sfg_w256 dut (.*);
  localparam logic [23:0] ID_NAME = 24'h534657;
  localparam string LEVEL = "sfg_w256";
`else
  sfg dut (.*);
  localparam logic [23:0] ID_NAME = 24'h534647;
  localparam string LEVEL = "sfg";
`endif

  // Run options
  string           test_name = "workload";
  int              seed = 1;
  realtime         core_period = 0.941176;
  realtime         mir_period = 1.666667;
  realtime         apb_period = 10.0;
  realtime         act_period = 40.0;
  realtime         core_phase = 0.3;
  realtime         mir_phase = 0.5;
  realtime         apb_phase = 1.0;
  realtime         act_phase = 2.0;
  realtime         watchdog_ns = 400000.0;
  int              errors = 0;

  // Drive inputs 100 ps after the clock edge. Flops behind a clock gate see their edge a
  // delta later than the gate's clock, so an input changed at the edge itself would race them.
  localparam realtime DRIVE_SKEW = 0.1;

  // Edge counts and reset pin history of each domain
  longint  core_cycle = 0;
  longint  mir_cycle = 0;
  longint  apb_cycle = 0;
  longint  act_cycle = 0;
  bit      rst_pin[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint  rst_fall_edge[4] = '{0, 0, 0, 0};
  longint  rst_rise_edge[4] = '{0, 0, 0, 0};
  realtime rst_fall_time[4] = '{0.0, 0.0, 0.0, 0.0};
  realtime rst_rise_time[4] = '{0.0, 0.0, 0.0, 0.0};
  bit      core_judge = 1'b0;
  bit      mir_judge = 1'b0;
  bit      apb_judge = 1'b0;

  `include "tb_records.svh"
  `include "tb_reference.svh"

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    if (errors >= 10)
      $fatal(1, "BENCH FAIL too many failures");
  endfunction

  function automatic int unsigned rand32();
    return reference::rand32();
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Check reset windows from the third edge after the pin falls
  function automatic bit held_in_reset(int d, longint edge_count);
    if (edge_count < rst_fall_edge[d] + 4)
      return 1'b0;
    if (!rst_pin[d])
      return 1'b1;
    return edge_count <= rst_rise_edge[d] + 2;
  endfunction

  // Allow reset entry on the second edge after the pin falls
  function automatic bit entering_reset(int d, longint edge_count);
    return !rst_pin[d] && edge_count == rst_fall_edge[d] + 3;
  endfunction


  // Mirror-side state
  fetch_rec   mir_show = null;
  bit         mir_show_done = 1'b1;
  bit         mir_show_cut = 1'b0;
  realtime    mir_cut_time = 0.0;
  realtime    mir_show_start = 0.0;
  int         mir_pair = 0;
  logic [1:0] mir_sub_last = '0;
  logic [59:0] mir_data_last = '0;
  bit         mir_valid_last = 1'b0;
  int         shows_done = 0;
  int         shows_started = 0;
  realtime    reactive_times[$];

  // Actuator stimulus
  int      act_mode = 0;
  int      act_target = 0;
  int      act_burst = 0;
  real     act_anchor = 0.0;
  real     act_rate = 1.0;
  realtime act_anchor_time = 0.0;

  `include "tb_apb.svh"
  `include "tb_core.svh"
  `include "tb_monitors.svh"
  `include "tb_control.svh"
  `include "tb_tests.svh"
  `include "tb_rounding.svh"
  `include "tb_refusals.svh"
  `include "tb_more.svh"
  `include "tb_slots.svh"

  // Place every clock edge from the exact period, so that 1 ps rounding never adds up
  // and the throughput figure sees the specified core period
  initial begin : core_clock
    realtime next_edge;
    #0;
    next_edge = core_phase;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += core_period / 2.0;
    end
  end

  initial begin : mir_clock
    realtime next_edge;
    #0;
    next_edge = mir_phase;
    forever begin
      #(next_edge - $realtime);
      clk_mir = ~clk_mir;
      next_edge += mir_period / 2.0;
    end
  end

  initial begin : apb_clock
    realtime next_edge;
    #0;
    next_edge = apb_phase;
    forever begin
      #(next_edge - $realtime);
      clk_apb = ~clk_apb;
      next_edge += apb_period / 2.0;
    end
  end

  initial begin : act_clock
    realtime next_edge;
    #0;
    next_edge = act_phase;
    forever begin
      #(next_edge - $realtime);
      clk_act = ~clk_act;
      next_edge += act_period / 2.0;
    end
  end

  // Read run options
  initial begin : options
    real value;

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    reference::rng_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    void'(rand32());
    core_phase = 0.2 + core_period * real'(rand32() % 1000) / 1000.0;
    mir_phase = 0.2 + mir_period * real'(rand32() % 1000) / 1000.0;
    apb_phase = 0.2 + apb_period * real'(rand32() % 1000) / 1000.0;
    act_phase = 0.2 + act_period * real'(rand32() % 1000) / 1000.0;
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("next token %0d, %0d subframes due, show %s, %0d halves held, %0d frames expected",
             next_token, show_q.size(), (mir_show != null && !mir_show_done) ? "running" : "idle",
             held_halves, out_q.size());
    $fatal(1, "BENCH FAIL watchdog");
  end

  initial begin : main
    #0.001;
    $display("sfg_tb: %s, test %s, seed %0d, clk_core %0.6f ns", LEVEL, test_name, seed, core_period);
    run_test();
    finish_run();
  end

endmodule
