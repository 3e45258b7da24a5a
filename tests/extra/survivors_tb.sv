// Saddleback-SFG directed bench

`timescale 1ns/1ps

module sfg_survivors_tb;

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
  string   test_name = "registers";
  realtime core_period = 0.833333;
  realtime mir_period = 1.666667;
  realtime apb_period = 10.0;
  realtime act_period = 40.0;
  realtime core_phase = 0.37;
  realtime mir_phase = 0.61;
  realtime apb_phase = 1.3;
  realtime act_phase = 2.9;
  realtime watchdog_ns = 400000.0;
  realtime act_rise_at = 0.0;
  bit      options_read = 1'b0;

  // Inputs change 100 ps after the edge, because flops behind a clock gate see the
  // edge a delta late and would race an input changed at the edge itself
  localparam realtime DRIVE_SKEW = 0.1;

  int              errors = 0;
  longint unsigned rng_state = 64'h6A09_E667_F3BC_C908;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL too many failures");
      $fatal(1, "too many failures");
    end
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
  endtask

  `include "survivors_apb.svh"
  `include "survivors_streams.svh"
  `include "survivors_cases.svh"
  `include "survivors_reset_loop.svh"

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

      // Stretch the low phase up to a planned rising edge
      if (!clk_act && act_rise_at > edge_time)
        edge_time = act_rise_at;
    end
  end

  // Read the run options
  initial begin : options
    real value;

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    options_read = 1'b1;
  end

  initial begin : watchdog
    wait (options_read);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns);
    $fatal(1, "watchdog");
  end

  initial begin : main
    wait (options_read);
    #0.001;
    $display("sfg_survivors_tb: test %s, clk_core %0.6f ns", test_name, core_period);
    case (test_name)
      "registers":        test_registers();
      "cuts":             test_cuts();
      "integrator":       test_integrator();
      "apb_reset_commit": test_apb_reset_commit();
      "reset_loop":       test_reset_loop();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", errors);
      $fatal(1, "%0d failures", errors);
    end
    $finish;
  end

endmodule
