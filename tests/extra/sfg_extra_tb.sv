// Saddleback-SFG gated-register bench

`timescale 1ns/1ps

module sfg_extra_tb;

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

`ifdef SFG_W256
  sfg_w256 dut (.*);
`else
  sfg dut (.*);
`endif

  // Run options
  string   test_name = "loop";
  int      seed = 1;
  realtime core_period = 0.833333;
  realtime mir_period = 1.666667;
  realtime apb_period = 10.0;
  realtime act_period = 40.0;
  realtime core_phase = 0.0;
  realtime mir_phase = 0.0;
  realtime apb_phase = 0.0;
  realtime act_phase = 0.0;
  realtime watchdog_ns = 1000000.0;
  bit      options_read = 1'b0;

  // Inputs change 100 ps after the edge, because gated flops see their edge a delta
  // after the free ones and an input changed at the edge itself would race them.
  localparam realtime DRIVE_SKEW = 0.1;

  int              errors = 0;
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;
  longint          core_cycle = 0;
  longint          mir_cycle = 0;

  // Stream inputs for the next core cycle
  logic         next_fbi_valid = 1'b0;
  logic [127:0] next_fbi_data = '0;
  logic         next_fbi_sof = 1'b0;
  logic         next_fbi_eol = 1'b0;
  logic         next_fbo_ready = 1'b0;
  logic         next_fbr_valid = 1'b0;
  logic [127:0] next_fbr_data = '0;
  logic [1:0]   next_fbr_sub = '0;
  logic         next_fbr_sof = 1'b0;
  logic         next_fbr_eol = 1'b0;

  // Checks run while judge is set; drivers run while drive is set
  bit      core_judge = 1'b0;
  bit      core_drive = 1'b0;
  bit      mir_judge = 1'b0;
  realtime core_release_time = 0.0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // Stop a run whose later steps would only repeat the failure. The caller waits here
  // because the run ends only at the end of the time step.
  task automatic abort(string reason);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
    #(watchdog_ns);
  endtask

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  `include "extra_apb.svh"
  `include "extra_front.svh"
  `include "extra_readout.svh"
  `include "extra_runs.svh"
  `include "extra_stall.svh"

  // Clocks, each edge placed from the exact period
  initial begin : core_clock
    realtime edge_time;
    wait (options_read);
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      edge_time += core_period / 2.0;
    end
  end

  initial begin : mir_clock
    realtime edge_time;
    wait (options_read);
    edge_time = mir_phase;
    forever begin
      #(edge_time - $realtime);
      clk_mir = ~clk_mir;
      edge_time += mir_period / 2.0;
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    wait (options_read);
    edge_time = apb_phase;
    forever begin
      #(edge_time - $realtime);
      clk_apb = ~clk_apb;
      edge_time += apb_period / 2.0;
    end
  end

  initial begin : act_clock
    realtime edge_time;
    wait (options_read);
    edge_time = act_phase;
    forever begin
      #(edge_time - $realtime);
      clk_act = ~clk_act;
      edge_time += act_period / 2.0;
    end
  end

  // Monitors and drivers
  always @(posedge clk_core) begin
    core_cycle++;
    fbi_step();
    fbo_step();
    fbr_step();
    #(DRIVE_SKEW);
    fbi_valid = next_fbi_valid;
    fbi_data = next_fbi_data;
    fbi_sof = next_fbi_sof;
    fbi_eol = next_fbi_eol;
    fbo_ready = next_fbo_ready;
    fbr_valid = next_fbr_valid;
    fbr_data = next_fbr_data;
    fbr_sub = next_fbr_sub;
    fbr_sof = next_fbr_sof;
    fbr_eol = next_fbr_eol;
  end

  always @(posedge clk_mir) begin
    mir_cycle++;
    mir_step();
  end

  initial begin : options
    real value;

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    rng_state ^= 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    void'(rand32());
    core_phase = 0.25 + core_period * real'(rand32() % 1000) / 1000.0;
    mir_phase = 0.25 + mir_period * real'(rand32() % 1000) / 1000.0;
    apb_phase = 0.25 + apb_period * real'(rand32() % 1000) / 1000.0;
    act_phase = 0.25 + act_period * real'(rand32() % 1000) / 1000.0;
    options_read = 1'b1;
  end

  initial begin : watchdog
    wait (options_read);
    #(watchdog_ns);
    abort($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  initial begin : main
    wait (options_read);
    #0.01;
    $display("sfg_extra_tb: test %s, seed %0d, clk_core %0.6f ns", test_name, seed, core_period);
    case (test_name)
      "loop":    run_loop();
      "gain":    run_gain();
      "banks":   run_banks();
      "streams": run_streams();
      "rate":    run_rate();
      "stall":   run_stall();
      default:   abort($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("sfg_extra_tb: test %s done at %0.1f us, %0d core cycles", test_name,
               $realtime / 1000.0, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", errors);
    end
    $finish;
  end

endmodule
