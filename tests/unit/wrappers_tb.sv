// Wrapper unit testbench

`timescale 1ns/1ps

module wrappers_tb;

  logic       clk = 1'b0;
  logic       rst_n_pin = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst;
  logic [2:0] sync_d = 3'd0;
  logic [2:0] sync_q;
  logic       hold = 1'b0;
  logic       toggle = 1'b0;
  logic       pulse;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gclk;
  int         passed = 0;
  int         failed = 0;
  int         gclk_edges = 0;

  always #5 clk = ~clk;

  always @(posedge gclk)
    gclk_edges++;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_sync_2ff (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  sync_pulse u_sync_pulse (
    .clk    (clk),
    .hold   (hold),
    .toggle (toggle),
    .pulse  (pulse)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  error at %0t ns: %s", $time, name);
    end
  endtask

  // Wait for a number of rising edges, then step past them
  task automatic edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Count pulses over a number of cycles
  task automatic count_pulses(input int cycles, output int count);
    count = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (pulse === 1'b1)
        count++;
    end
    #1;
  endtask

  initial begin
    int count;

    // Reset synchronizer
    $display("reset_sync: entry and release on the second edge");
    rst_n_pin = 1'b0;
    edges(3);
    check("reset asserted", rst === 1'b1);
    #2 rst_n_pin = 1'b1;
    edges(1);
    check("reset held after one edge", rst === 1'b1);
    edges(1);
    check("reset released after two edges", rst === 1'b0);
    #2 rst_n_pin = 1'b0;
    edges(1);
    check("reset not yet asserted after one edge", rst === 1'b0);
    edges(1);
    check("reset asserted after two edges", rst === 1'b1);

    $display("reset_sync: scan mode holds the domain out of reset");
    scan_mode = 1'b1;
    #1;
    check("scan mode forces reset low", rst === 1'b0);
    scan_mode = 1'b0;
    #1;
    check("reset returns with scan mode off", rst === 1'b1);
    rst_n_pin = 1'b1;
    edges(3);

    // Two-flop synchronizer
    $display("sync_2ff: two edges of latency on every bit");
    @(negedge clk) sync_d = 3'b101;
    edges(1);
    check("not through after one edge", sync_q !== 3'b101);
    edges(1);
    check("through after two edges", sync_q === 3'b101);
    @(negedge clk) sync_d = 3'b010;
    edges(2);
    check("second value through", sync_q === 3'b010);

    // Toggle to pulse
    $display("sync_pulse: one pulse for each toggle");
    edges(4);
    @(negedge clk) toggle = ~toggle;
    count_pulses(8, count);
    check("one pulse for a rising toggle", count == 1);
    @(negedge clk) toggle = ~toggle;
    count_pulses(8, count);
    check("one pulse for a falling toggle", count == 1);

    $display("sync_pulse: hold suppresses without leaving a late pulse");
    @(negedge clk) hold = 1'b1;
    toggle = ~toggle;
    count_pulses(6, count);
    check("no pulse while held", count == 0);
    @(negedge clk) hold = 1'b0;
    count_pulses(6, count);
    check("no late pulse after the hold", count == 0);
    @(negedge clk) toggle = ~toggle;
    count_pulses(8, count);
    check("pulses resume after the hold", count == 1);

    // Clock gate
    $display("clock_gate: enable, test enable and glitch-free changes");
    @(negedge clk) enable = 1'b0;
    gclk_edges = 0;
    repeat (4) @(posedge clk);
    #1;
    check("no edges while disabled", gclk_edges == 0);
    @(negedge clk) enable = 1'b1;
    gclk_edges = 0;
    repeat (4) @(posedge clk);
    #1;
    check("every edge while enabled", gclk_edges == 4);
    @(negedge clk) enable = 1'b0;
    test_enable = 1'b1;
    gclk_edges = 0;
    repeat (4) @(posedge clk);
    #1;
    check("every edge with test enable", gclk_edges == 4);
    @(negedge clk) test_enable = 1'b0;
    #1;

    // Change the enable while the clock is high: the latch must hold it off
    @(posedge clk);
    #1 enable = 1'b1;
    #1;
    check("no output rise inside a high phase", gclk === 1'b0);
    gclk_edges = 0;
    @(posedge clk);
    #1;
    check("enable taken on the next edge", gclk_edges == 1);
    @(posedge clk);
    #1 enable = 1'b0;
    #1;
    check("no output fall inside a high phase", gclk === 1'b1);

    $display("wrappers: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "wrapper checks failed");
    end
    $finish;
  end

endmodule
