// Control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  `include "netlist_top.svh"

  localparam real CORE_PERIOD = 0.833333;
  localparam real MIR_PERIOD = 1.666667;
  localparam real APB_PERIOD = 10.0;
  localparam real ACT_PERIOD = 40.0;
  // The actuator reset needs 4 clk_act cycles, the longest of the minimum reset lengths
  localparam real RESET_TIME = 5 * ACT_PERIOD;
  // Every domain has left reset three of its clock edges after the release
  localparam real SETTLE_TIME = 4 * ACT_PERIOD;
  localparam real CHECK_TIME = 2000.0;

  logic clk_core = 1'b0;
  logic clk_mir = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_act = 1'b0;
  logic rst_core_n;
  logic rst_mir_n;
  logic rst_apb_n;
  logic rst_act_n;
  logic fbi_valid;
  logic fbi_ready;
  logic [127:0] fbi_data;
  logic fbi_sof;
  logic fbi_eol;
  logic fbo_valid;
  logic fbo_ready;
  logic [127:0] fbo_data;
  logic [1:0] fbo_sub;
  logic fbo_sof;
  logic fbo_eol;
  logic fbr_valid;
  logic fbr_ready;
  logic [127:0] fbr_data;
  logic [1:0] fbr_sub;
  logic fbr_sof;
  logic fbr_eol;
  logic mir_valid;
  logic [59:0] mir_data;
  logic mir_sol;
  logic mir_sof;
  logic [1:0] mir_sub;
  logic act_valid;
  logic [15:0] act_pos;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `NETLIST_TOP dut (.*);

  // Run the functional clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MIR_PERIOD / 2) clk_mir = ~clk_mir;
  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  always #(ACT_PERIOD / 2) clk_act = ~clk_act;

  localparam int CONTROLS = 15;
  string names [CONTROLS] = '{"fbi_ready", "fbo_valid", "fbo_sof", "fbo_eol", "fbo_sub[0]", "fbo_sub[1]",
                              "fbr_ready", "mir_valid", "mir_sol", "mir_sof", "mir_sub[0]", "mir_sub[1]",
                              "apb_pready", "apb_pslverr", "apb_irq"};
  logic [CONTROLS-1:0] controls;
  assign controls = {apb_irq, apb_pslverr, apb_pready, mir_sub, mir_sof, mir_sol, mir_valid, fbr_ready,
                     fbo_sub, fbo_eol, fbo_sof, fbo_valid, fbi_ready};

  int samples;
  int unknown [CONTROLS];
  int failed;

  initial begin
    {fbi_valid, fbi_data, fbi_sof, fbi_eol, fbo_ready, fbr_valid, fbr_data, fbr_sub, fbr_sof, fbr_eol} = '0;
    {act_valid, act_pos, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {scan_en, scan_mode, scan_in} = '0;
    {rst_core_n, rst_mir_n, rst_apb_n, rst_act_n} = '0;
    for (int index = 0; index < CONTROLS; index++)
      unknown[index] = 0;

    // Reset every domain with its clock running
    $display("reset_x: all four resets low for %0.0f ns", RESET_TIME);
    #(RESET_TIME);
    {rst_core_n, rst_mir_n, rst_apb_n, rst_act_n} = '1;
    $display("reset_x: resets released at %0.1f ns", $realtime);
    #(SETTLE_TIME);

    // Sample every control output at each falling edge of the core clock
    $display("reset_x: checking %0d control outputs for %0.0f ns from %0.1f ns", CONTROLS, CHECK_TIME, $realtime);
    samples = 0;
    while ($realtime < RESET_TIME + SETTLE_TIME + CHECK_TIME) begin
      @(negedge clk_core);
      samples++;
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0)
            $display("reset_x: %s is %b at %0.1f ns", names[index], controls[index], $realtime);
          unknown[index]++;
        end
    end

    // Report each output
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset_x: %s unknown in %0d of %0d samples: %s", names[index], unknown[index], samples,
               unknown[index] == 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0)
        failed++;
    end
    $display("%0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0)
      $error("reset_x: FAIL, %0d control outputs unknown after reset", failed);
    else
      $display("reset_x: PASS");
    $finish;
  end

endmodule
