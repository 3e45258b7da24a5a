// Timing generator equivalence bench

`timescale 1ns/1ps

module timing_gen_equiv_tb;

  // Each core cycle has four quarters, and the actuator clock may move at the
  // two quarters between core edges, so its edges never meet a core edge.
  localparam realtime QUARTER = 1.0;
  localparam logic [31:0] INC_NOM_RESET = 32'h01E5_1423;

  logic        clk_core = 1'b0;
  logic        clk_act = 1'b0;
  logic        rst_core = 1'b1;
  logic        rst_act = 1'b1;
  logic        scan_en = 1'b0;
  logic        act_valid = 1'b0;
  logic [15:0] act_pos = '0;
  logic        loop_load = 1'b0;
  logic        cfg_loop_en = 1'b0;
  logic [3:0]  cfg_kp = '0;
  logic [3:0]  cfg_ki = '0;
  logic [31:0] cfg_inc_nom = INC_NOM_RESET;
  logic [31:0] cfg_inc_min = 32'd1;
  logic [31:0] cfg_inc_max = 32'hFFFF_FFFF;

  logic        tok_toggle;
  logic [1:0]  tok_index;
  logic        tok_pulse;
  logic [1:0]  next_index;
  logic        reference_tok_toggle;
  logic [1:0]  reference_tok_index;
  logic        reference_tok_pulse;
  logic [1:0]  reference_next_index;

  // scenario of the current stretch of cycles
  int          act_rate;
  int          valid_rate;
  int          error_mode;
  int          load_rate;
  int          core_reset_rate;
  int          act_reset_rate;
  int          act_reset_left = 0;
  int          core_reset_left = 0;

  // coverage of the cases that the restructured logic must get right
  longint      cycles = 0;
  longint      mismatches = 0;
  longint      carries = 0;
  longint      tokens = 0;
  longint      turns = 0;
  longint      strobes = 0;
  longint      close_strobes = 0;
  longint      saturated_high = 0;
  longint      saturated_low = 0;
  longint      clamped_low = 0;
  longint      clamped_high = 0;
  longint      scan_cycles = 0;

  timing_gen dut (
    .clk_act     (clk_act),
    .rst_act     (rst_act),
    .act_valid   (act_valid),
    .act_pos     (act_pos),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .scan_en     (scan_en),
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

  timing_gen_release20 reference (
    .clk_act     (clk_act),
    .rst_act     (rst_act),
    .act_valid   (act_valid),
    .act_pos     (act_pos),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .scan_en     (scan_en),
    .loop_load   (loop_load),
    .cfg_loop_en (cfg_loop_en),
    .cfg_kp      (cfg_kp),
    .cfg_ki      (cfg_ki),
    .cfg_inc_nom (cfg_inc_nom),
    .cfg_inc_min (cfg_inc_min),
    .cfg_inc_max (cfg_inc_max),
    .tok_toggle  (reference_tok_toggle),
    .tok_index   (reference_tok_index),
    .tok_pulse   (reference_tok_pulse),
    .next_index  (reference_next_index)
  );

  // Draw a word from the ranges where carries and clamps change behaviour
  function automatic logic [31:0] pick_word();
    case ($urandom_range(7))
      0: return $urandom();
      1: return 32'hFFFF_FFFF - 32'($urandom_range(255));
      2: return 32'($urandom_range(255));
      3: return 32'h7FFF_FF00 + 32'($urandom_range(511));
      4: return 32'hFFFF_0000 | 32'($urandom_range(65535));
      5: return INC_NOM_RESET + 32'($urandom_range(65535)) - 32'd32768;
      6: return 32'h0000_FF00 + 32'($urandom_range(511));
      default: return $urandom() >> $urandom_range(31);
    endcase
  endfunction

  // Draw new loop settings, often with the clamp limits close to the nominal
  task automatic draw_settings();
    logic [31:0] margin;

    cfg_loop_en = ($urandom_range(3) != 0);
    cfg_kp      = 4'($urandom());
    cfg_ki      = 4'($urandom());
    cfg_inc_nom = pick_word();
    margin      = 32'($urandom_range(1 << $urandom_range(20)));
    case ($urandom_range(3))
      0: begin
        cfg_inc_min = cfg_inc_nom - margin;
        cfg_inc_max = cfg_inc_nom + margin;
      end
      1: begin
        cfg_inc_min = pick_word();
        cfg_inc_max = pick_word();
      end
      2: begin
        cfg_inc_min = 32'd1;
        cfg_inc_max = 32'hFFFF_FFFF;
      end
      default: begin
        cfg_inc_min = cfg_inc_nom + margin;
        cfg_inc_max = cfg_inc_nom;
      end
    endcase
  endtask

  // Draw the rates and error sizes of a new stretch
  task automatic draw_scenario();
    int rates[4] = '{1000, 500, 100, 5};

    act_rate        = rates[$urandom_range(3)];
    valid_rate      = 50 + $urandom_range(950);
    error_mode      = $urandom_range(2);
    load_rate       = ($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(200);
    core_reset_rate = ($urandom_range(7) == 0) ? 1 + $urandom_range(20) : 0;
    act_reset_rate  = ($urandom_range(7) == 0) ? 1 + $urandom_range(200) : 0;
    scan_en         = ($urandom_range(15) == 0);
  endtask

  // Compare both designs after the core edge
  task automatic compare();
    string name;

    name = "";
    if (tok_toggle !== reference_tok_toggle) name = {name, " tok_toggle"};
    if (tok_index !== reference_tok_index) name = {name, " tok_index"};
    if (tok_pulse !== reference_tok_pulse) name = {name, " tok_pulse"};
    if (next_index !== reference_next_index) name = {name, " next_index"};
    if (dut.phase !== reference.phase) name = {name, " phase"};
    if (dut.integ !== reference.integ) name = {name, " integ"};
    if (dut.inc !== reference.inc) name = {name, " inc"};
    if (name != "") begin
      mismatches++;
      if (mismatches <= 10)
        $display("timing_gen_equiv: cycle %0d differs in%s: phase %h against %h, integ %h against %h",
                 cycles, name, dut.phase, reference.phase, dut.integ, reference.integ);
    end
  endtask

  // Count the corner cases that the reference reaches in this cycle
  task automatic count_cases();
    if (reference.low_sum[32] && !rst_core) carries++;
    if (reference.quarter_carry && !rst_core) begin
      tokens++;
      if (reference.phase[47:46] == 2'd3) turns++;
    end
    if (reference.sample_strobe) begin
      strobes++;
      if (reference.sample_taken || reference.terms_ready) close_strobes++;
    end
    if (reference.terms_ready && reference.loop_en && !rst_core &&
        reference.integ_sum[32] != reference.integ_sum[31]) begin
      if (reference.integ_sum[32])
        saturated_low++;
      else
        saturated_high++;
    end
    if (reference.loop_en && reference.below_min) clamped_low++;
    if (reference.loop_en && !reference.below_min && reference.above_max) clamped_high++;
    if (scan_en) scan_cycles++;
  endtask

  // Move the actuator clock with the chosen rate, and its inputs while it is low
  task automatic actuator_quarter();
    if ($urandom_range(999) < act_rate) begin
      clk_act = ~clk_act;
      if (!clk_act) begin
        if (act_reset_left > 0) begin
          act_reset_left--;
        end else if (act_reset_rate > 0 && $urandom_range(9999) < act_reset_rate) begin
          act_reset_left = 1 + $urandom_range(6);
        end
        rst_act   = (act_reset_left > 0);
        act_valid = ($urandom_range(999) < valid_rate);
        case (error_mode)
          0: act_pos = reference.phase[47:32] + 16'($urandom_range(400)) - 16'd200;
          1: act_pos = 16'($urandom());
          default: act_pos = reference.phase[47:32] + (($urandom_range(1) != 0) ? 16'h7FFF : 16'h8000);
        endcase
      end
    end
  endtask

  // Drive the core inputs for the next edge
  task automatic core_inputs();
    if (core_reset_left > 0) begin
      core_reset_left--;
    end else if (core_reset_rate > 0 && $urandom_range(99999) < core_reset_rate) begin
      core_reset_left = 1 + $urandom_range(20);
    end
    rst_core = (core_reset_left > 0);

    loop_load = (load_rate > 0 && $urandom_range(99999) < load_rate);
    if (loop_load) begin
      draw_settings();
    end else if ($urandom_range(7) == 0) begin
      cfg_loop_en = 1'($urandom());
      cfg_kp      = 4'($urandom());
      cfg_ki      = 4'($urandom());
      cfg_inc_nom = pick_word();
      cfg_inc_min = pick_word();
      cfg_inc_max = pick_word();
    end
  endtask

  initial begin
    int     seed;
    longint total;
    int     stretch_left;
    longint report_every;
    string  unreached;

    seed = 1;
    total = 300000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", total));
    void'($urandom(seed));
    report_every = (total >= 10) ? total / 10 : 1;
    $display("timing_gen_equiv: seed %0d, %0d cycles", seed, total);

    // Start both designs from reset with the actuator clock running
    draw_scenario();
    act_rate = 500;
    scan_en = 1'b0;
    repeat (40) begin
      #(QUARTER) clk_core = 1'b1;
      #(QUARTER) actuator_quarter();
      #(QUARTER) clk_core = 1'b0;
      #(QUARTER) actuator_quarter();
    end
    rst_act = 1'b0;
    rst_core = 1'b0;
    stretch_left = 0;

    // Run the drawn stretches, checking every cycle
    while (cycles < total) begin
      if (stretch_left == 0) begin
        draw_scenario();
        stretch_left = 2000 + $urandom_range(200000);
      end
      stretch_left--;

      #(QUARTER) clk_core = 1'b1;
      #(QUARTER) actuator_quarter();
      #(QUARTER) clk_core = 1'b0;
      compare();
      count_cases();
      core_inputs();
      #(QUARTER) actuator_quarter();

      cycles++;
      if (cycles % report_every == 0)
        $display("timing_gen_equiv: %0d cycles, %0d tokens, %0d samples, %0d mismatches",
                 cycles, tokens, strobes, mismatches);
    end

    // Every case must have been reached, or the run proves little
    $display("timing_gen_equiv: carries %0d, tokens %0d, full turns %0d, samples %0d, samples within two cycles %0d",
             carries, tokens, turns, strobes, close_strobes);
    $display("timing_gen_equiv: integrator saturated high %0d, low %0d; increment clamped low %0d, high %0d; scan cycles %0d",
             saturated_high, saturated_low, clamped_low, clamped_high, scan_cycles);
    unreached = "";
    if (carries == 0) unreached = {unreached, " carries"};
    if (tokens == 0) unreached = {unreached, " tokens"};
    if (strobes == 0) unreached = {unreached, " samples"};
    if (close_strobes == 0) unreached = {unreached, " close samples"};
    if (saturated_high == 0) unreached = {unreached, " high saturation"};
    if (saturated_low == 0) unreached = {unreached, " low saturation"};
    if (clamped_low == 0) unreached = {unreached, " low clamp"};
    if (clamped_high == 0) unreached = {unreached, " high clamp"};

    // Full turns and scan stretches need a long run
    if (total >= 2000000 && turns == 0) unreached = {unreached, " full turns"};
    if (total >= 2000000 && scan_cycles == 0) unreached = {unreached, " scan cycles"};

    $display("timing_gen_equiv: %0d cycles compared, %0d mismatches", cycles, mismatches);
    if (mismatches == 0 && unreached == "") begin
      $display("PASS");
    end else begin
      if (unreached != "")
        $display("timing_gen_equiv: never reached:%s", unreached);
      $display("FAIL");
      $fatal(1, "timing generator equivalence failed");
    end
    $finish;
  end

endmodule
