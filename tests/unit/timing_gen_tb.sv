// Timing generator unit testbench

`timescale 1ns/1ps

module timing_gen_tb;

  localparam real CORE_PERIOD = 0.94118;
  localparam real ACT_PERIOD  = 40.0;

  localparam logic [31:0] INC_NOM_RESET = 32'h01E5_1423;
  localparam longint      MOST_POSITIVE = 64'sd2147483647;
  localparam longint      MOST_NEGATIVE = -64'sd2147483648;

  logic        clk_core = 1'b0;
  logic        clk_act = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_act_n = 1'b0;
  logic        rst_core;
  logic        rst_act;
  logic        act_valid = 1'b0;
  logic [15:0] act_pos = 16'd0;
  logic        loop_load = 1'b0;
  logic        cfg_loop_en = 1'b0;
  logic [3:0]  cfg_kp = 4'd0;
  logic [3:0]  cfg_ki = 4'd0;
  logic [31:0] cfg_inc_nom = INC_NOM_RESET;
  logic [31:0] cfg_inc_min = 32'd1;
  logic [31:0] cfg_inc_max = 32'hFFFF_FFFF;
  logic        tok_toggle;
  logic [1:0]  tok_index;
  logic        tok_pulse;
  logic [1:0]  next_index;

  // loop settings in force, as the model sees them
  logic        model_loop_en = 1'b0;
  int          model_kp = 0;
  int          model_ki = 0;
  longint      model_inc_nom = INC_NOM_RESET;
  longint      model_inc_min = 1;
  longint      model_inc_max = 64'hFFFF_FFFF;
  longint      model_integ = 0;
  longint      model_corr = 0;

  // phase and token model
  logic [47:0] model_phase = '0;
  logic        model_toggle = 1'b0;
  logic        model_pulse = 1'b0;
  logic        checking = 1'b0;
  int          settle_cycles = 0;
  int          tokens_seen = 0;
  int          strobes_seen = 0;

  // samples from the actuator side
  logic        sample_pending = 1'b0;
  logic [15:0] sample_value = 16'd0;
  realtime     sample_time = 0.0;
  realtime     excuse_until = 0.0;
  int          samples_sent = 0;

  int          passed = 0;
  int          failed = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(ACT_PERIOD / 2.0) clk_act = ~clk_act;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .scan_mode (1'b0),
    .rst       (rst_core)
  );

  reset_sync u_rst_act (
    .clk       (clk_act),
    .rst_n_pin (rst_act_n),
    .scan_mode (1'b0),
    .rst       (rst_act)
  );

  timing_gen dut (
    .clk_act     (clk_act),
    .rst_act     (rst_act),
    .act_valid   (act_valid),
    .act_pos     (act_pos),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .scan_en     (1'b0),
    .loop_load   (loop_load),
    .cfg_loop_en (cfg_loop_en),
    .cfg_kp      (cfg_kp),
    .cfg_ki      (cfg_ki),
    .cfg_inc_nom (cfg_inc_nom),
    .cfg_inc_min (cfg_inc_min),
    .cfg_inc_max (cfg_inc_max),
    .tok_toggle  (tok_toggle),
    .tok_index   (tok_index),
    .tok_pulse   (tok_pulse),
    .next_index  (next_index)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("  error at %0t ps: %s", $time, name);
    end
  endtask

  function automatic longint saturate(input longint value);
    if (value > MOST_POSITIVE)
      return MOST_POSITIVE;
    else if (value < MOST_NEGATIVE)
      return MOST_NEGATIVE;
    else
      return value;
  endfunction

  // Increment that the formulas give for the model state
  function automatic longint expected_inc();
    longint sum;
    if (!model_loop_en)
      return model_inc_nom;
    if (model_inc_min > model_inc_max)
      return model_inc_min;
    sum = model_inc_nom + model_corr;
    if (sum < model_inc_min)
      return model_inc_min;
    if (sum > model_inc_max)
      return model_inc_max;
    return sum;
  endfunction

  // Take each actuator sample that the act domain accepts. A sample at the
  // edge that enters reset may be lost, so it is excused like one in reset.
  always @(posedge clk_act) begin
    if (rst_act === 1'b1 || u_rst_act.first_stage === 1'b0)
      excuse_until = $realtime + ACT_PERIOD + 12 * CORE_PERIOD;
    if (rst_act !== 1'b1 && act_valid === 1'b1) begin
      check("previous sample reached the core", !sample_pending || $realtime < excuse_until);
      sample_pending = 1'b1;
      sample_value   = act_pos;
      sample_time    = $realtime;
      samples_sent++;
    end
  end

  // Check the core side in every cycle, from the values before each edge
  always @(posedge clk_core) begin
    longint err;
    longint p_term;
    longint i_term;
    logic [47:0] next_phase;

    if (rst_core === 1'b1) begin
      excuse_until = $realtime + 12 * CORE_PERIOD;
      model_phase   = '0;
      model_toggle  = 1'b0;
      model_pulse   = 1'b0;
      model_loop_en = 1'b0;
      model_kp      = 0;
      model_ki      = 0;
      model_inc_nom = INC_NOM_RESET;
      model_inc_min = 1;
      model_inc_max = 64'hFFFF_FFFF;
      model_integ   = 0;
      model_corr    = 0;
      settle_cycles = 0;
      checking      = 1'b1;
    end else if (checking) begin
      // compare the token outputs and the phase
      check("phase", dut.phase === model_phase);
      check("tok_toggle", tok_toggle === model_toggle);
      check("tok_pulse", tok_pulse === model_pulse);
      check("tok_index", tok_index === model_phase[47:46]);
      check("next_index", next_index === model_phase[47:46] + 2'd1);
      if (settle_cycles >= 8) begin
        check("increment", dut.inc === expected_inc());
        check("integrator", dut.integ === 32'(model_integ));
      end
      settle_cycles++;

      // match each sample pulse with a sample the actuator side sent
      if (dut.sample_strobe === 1'b1) begin
        strobes_seen++;
        check("sample pulse has a sample behind it", sample_pending);
        check("sample taken two to four cycles after its edge",
              $realtime - sample_time > 2.0 * CORE_PERIOD - 0.001 &&
              $realtime - sample_time < 4.0 * CORE_PERIOD + 0.001);
        sample_pending = 1'b0;
        if (model_loop_en) begin
          err = longint'(16'(sample_value - model_phase[47:32]));
          if (err > 32767)
            err = err - 65536;
          p_term = err <<< model_kp;
          i_term = err <<< model_ki;
          model_integ = saturate(model_integ + i_term);
          model_corr  = saturate(p_term + model_integ);
        end
        settle_cycles = 0;
      end else if (sample_pending && $realtime - sample_time > 4.5 * CORE_PERIOD) begin
        check("sample lost outside a reset", $realtime < excuse_until);
        sample_pending = 1'b0;
      end

      // take new loop settings
      if (loop_load === 1'b1) begin
        model_loop_en = cfg_loop_en;
        model_kp      = cfg_kp;
        model_ki      = cfg_ki;
        model_inc_nom = cfg_inc_nom;
        model_inc_min = cfg_inc_min;
        model_inc_max = cfg_inc_max;
        if (!cfg_loop_en) begin
          model_integ = 0;
          model_corr  = 0;
        end
        settle_cycles = 0;
      end

      // advance by the increment in force
      next_phase   = model_phase + {16'd0, dut.inc};
      model_pulse  = (next_phase[47:46] != model_phase[47:46]);
      model_toggle = model_toggle ^ model_pulse;
      if (model_pulse) begin
        tokens_seen++;
        check("token moves one quarter forward", next_phase[47:46] == model_phase[47:46] + 2'd1);
      end
      model_phase = next_phase;
    end
  end

  // Track the loop's state through a core reset too
  always @(posedge clk_core) begin
    if (checking && rst_core === 1'b1) begin
      check("no token during reset", tok_pulse !== 1'b1);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  // Pulse loop_load with new settings, as the core side of a commit does
  task automatic load_loop(input logic loop_en, input int kp, input int ki,
                           input logic [31:0] inc_nom, input logic [31:0] inc_min,
                           input logic [31:0] inc_max);
    @(negedge clk_core);
    cfg_loop_en = loop_en;
    cfg_kp      = 4'(kp);
    cfg_ki      = 4'(ki);
    cfg_inc_nom = inc_nom;
    cfg_inc_min = inc_min;
    cfg_inc_max = inc_max;
    loop_load   = 1'b1;
    @(negedge clk_core);
    loop_load   = 1'b0;
  endtask

  // Send samples with a chosen error against the phase at the time of sending
  task automatic send_samples(input int count, input int error_low, input int error_high,
                              input int idle_percent);
    repeat (count) begin
      @(negedge clk_act);
      act_valid = ($urandom_range(99) >= idle_percent);
      act_pos   = dut.phase[47:32] + 16'($urandom_range(error_high - error_low) + error_low);
    end
    @(negedge clk_act);
    act_valid = 1'b0;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    #($urandom_range(900) / 1000.0);
    rst_core_n = 1'b0;
    core_cycles(cycles);
    #($urandom_range(900) / 1000.0);
    rst_core_n = 1'b1;
    core_cycles(4);
  endtask

  task automatic pulse_act_reset(input int cycles);
    @(negedge clk_act);
    #($urandom_range(30000) / 1000.0);
    rst_act_n = 1'b0;
    repeat (cycles) @(posedge clk_act);
    #($urandom_range(30000) / 1000.0);
    rst_act_n = 1'b1;
  endtask

  initial begin
    int first_tokens;
    logic [31:0] held_inc;
    logic [31:0] held_integ;
    int held_samples;

    // Start both domains from reset
    $display("reset: both domains");
    #(5 * ACT_PERIOD);
    rst_act_n = 1'b1;
    core_cycles(10);
    rst_core_n = 1'b1;
    core_cycles(20);
    check("token toggle low after reset", tok_toggle === 1'b0);
    check("first token index is 1", next_index === 2'd1);
    check("reset increment", dut.inc === INC_NOM_RESET);

    // NCO tokens at the largest increment, loop off
    $display("nco: five quarter turns at the largest increment");
    load_loop(1'b0, 0, 0, 32'hFFFF_FFFF, 32'd1, 32'hFFFF_FFFF);
    first_tokens = tokens_seen;
    core_cycles(5 * 16384 + 100);
    check("five tokens in five quarter turns", tokens_seen - first_tokens == 5);

    // PI loop against the formulas
    $display("loop: small errors, gains 0 to 15");
    for (int round = 0; round < 16; round++) begin
      load_loop(1'b1, round, 15 - round, INC_NOM_RESET, 32'd1, 32'hFFFF_FFFF);
      send_samples(6, -200, 200, 10);
    end

    $display("loop: integrator and correction saturate both ways");
    load_loop(1'b1, 15, 15, INC_NOM_RESET, 32'd1, 32'hFFFF_FFFF);
    send_samples(8, 30000, 32000, 0);
    check("integrator saturated high", dut.integ === 32'h7FFF_FFFF);
    send_samples(10, -32000, -30000, 0);
    check("integrator saturated low", dut.integ === 32'h8000_0000);

    $display("loop: largest negative correction clamps at INC_MIN");
    load_loop(1'b1, 15, 15, INC_NOM_RESET, 32'd20000, 32'hFFFF_FFFF);
    send_samples(4, -32768, -32700, 0);
    core_cycles(10);
    check("correction at its negative limit", model_corr == MOST_NEGATIVE);
    check("increment clamped at INC_MIN", dut.inc === 32'd20000);
    first_tokens = tokens_seen;
    core_cycles(3000);

    $display("loop: clamp at INC_MAX and INC_MIN above INC_MAX");
    load_loop(1'b1, 15, 15, INC_NOM_RESET, 32'd1, 32'h0200_0000);
    send_samples(6, 30000, 32000, 0);
    core_cycles(10);
    check("increment clamped at INC_MAX", dut.inc === 32'h0200_0000);
    load_loop(1'b1, 15, 15, INC_NOM_RESET, 32'h0300_0000, 32'h0200_0000);
    send_samples(4, -1000, 1000, 0);
    core_cycles(10);
    check("INC_MIN wins over a lower INC_MAX", dut.inc === 32'h0300_0000);
    load_loop(1'b1, 3, 2, 32'hFFFF_0000, 32'd1, 32'hFFFF_FFFF);
    send_samples(4, 1000, 3000, 0);
    core_cycles(10);
    check("sum above 32 bits clamps at INC_MAX", dut.inc === 32'hFFFF_FFFF);

    $display("loop: LOOP_EN low clears the integrator and takes INC_NOM");
    load_loop(1'b0, 15, 15, 32'h0123_4567, 32'h0200_0000, 32'h0300_0000);
    send_samples(3, -1000, 1000, 0);
    core_cycles(10);
    check("integrator cleared", dut.integ === 32'd0);
    check("increment is INC_NOM unclamped", dut.inc === 32'h0123_4567);

    // Actuator resets, with the toggle at both levels
    $display("act reset: no sample from the reset, loop state kept");
    load_loop(1'b1, 4, 3, INC_NOM_RESET, 32'd1, 32'hFFFF_FFFF);
    for (int round = 0; round < 6; round++) begin
      send_samples(3 + round % 2, -500, 500, 0);
      core_cycles(60);
      held_inc = dut.inc;
      held_integ = dut.integ;
      held_samples = strobes_seen;
      pulse_act_reset(4 + round);
      core_cycles(200);
      check("no sample from the actuator reset", strobes_seen == held_samples);
      check("increment kept through the actuator reset", dut.inc === held_inc);
      check("integrator kept through the actuator reset", dut.integ === held_integ);
    end

    $display("act reset: in the middle of a sample stream");
    for (int round = 0; round < 8; round++) begin
      fork
        send_samples(12, -300, 300, 20);
        begin
          #(ACT_PERIOD * (2 + round % 5) + $urandom_range(40000) / 1000.0);
          pulse_act_reset(4);
        end
      join
    end

    // Core resets
    $display("core reset: phase, integrator and tokens start again");
    for (int round = 0; round < 4; round++) begin
      load_loop(1'b1, 2, 1, 32'hF000_0000, 32'd1, 32'hFFFF_FFFF);
      fork
        send_samples(20, -100, 100, 0);
        begin
          core_cycles(200 + 97 * round);
          pulse_core_reset(48 + round);
        end
      join
      check("increment back at reset value", dut.inc === INC_NOM_RESET);
      check("integrator back at 0", dut.integ === 32'd0);
      load_loop(1'b0, 0, 0, 32'hFFFF_FFFF, 32'd1, 32'hFFFF_FFFF);
      first_tokens = tokens_seen;
      core_cycles(16390);
      check("one token after a quarter turn", tokens_seen - first_tokens == 1);
      check("first token after reset has index 1", tok_index === 2'd1);
    end

    $display("both resets overlapping");
    fork
      send_samples(30, -100, 100, 10);
      begin
        #(3 * ACT_PERIOD);
        fork
          pulse_core_reset(60);
          pulse_act_reset(5);
        join
      end
    join
    load_loop(1'b1, 1, 1, INC_NOM_RESET, 32'd1, 32'hFFFF_FFFF);
    send_samples(10, -100, 100, 0);
    core_cycles(20);

    $display("timing_gen: %0d samples sent, %0d taken, %0d tokens", samples_sent, strobes_seen, tokens_seen);
    $display("timing_gen: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "timing generator checks failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL");
    $fatal(1, "timing generator testbench timed out");
  end

endmodule
