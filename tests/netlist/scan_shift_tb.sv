// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"
  `include "netlist_top.svh"

  localparam real SHIFT_PERIOD = 10.0;

  logic clk_core;
  logic clk_mir;
  logic clk_apb;
  logic clk_act;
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

  // Every clock port carries the shift clock
  logic shift_clock = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;
  assign clk_core = shift_clock;
  assign clk_mir = shift_clock;
  assign clk_apb = shift_clock;
  assign clk_act = shift_clock;

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    {fbi_valid, fbi_data, fbi_sof, fbi_eol, fbo_ready, fbr_valid, fbr_data, fbr_sub, fbr_sof, fbr_eol} = '0;
    {act_valid, act_pos, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {rst_core_n, rst_mir_n, rst_apb_n, rst_act_n} = '1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = 2 * longest + 16;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift random bits in, and compare what leaves each chain once it is full
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            mismatches[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d, %4d flops, %s, %4d bits compared, %0d wrong: %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverted" : "not inverted", compared[chain], mismatches[chain],
               (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed_chains++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains != 0)
      $error("scan_shift: FAIL, %0d of %0d chains do not shift", failed_chains, CHAINS);
    else
      $display("scan_shift: PASS");
    $finish;
  end

endmodule
