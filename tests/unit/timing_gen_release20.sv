// Timing generator of release 2.0, reference for the equivalence bench

module timing_gen_release20 (
  // actuator samples
  input  logic        clk_act,
  input  logic        rst_act,
  input  logic        act_valid,
  input  logic [15:0] act_pos,

  // core domain
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,

  // loop settings
  input  logic        loop_load,
  input  logic        cfg_loop_en,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [31:0] cfg_inc_nom,
  input  logic [31:0] cfg_inc_min,
  input  logic [31:0] cfg_inc_max,

  // start token
  output logic        tok_toggle,
  output logic [1:0]  tok_index,
  output logic        tok_pulse,
  output logic [1:0]  next_index
);

  localparam logic [31:0] INC_NOM_RESET = 32'h01E5_1423;
  localparam logic [31:0] INC_MIN_RESET = 32'h0000_0001;
  localparam logic [31:0] INC_MAX_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] MOST_POSITIVE = 32'h7FFF_FFFF;
  localparam logic [31:0] MOST_NEGATIVE = 32'h8000_0000;

  logic        sample_toggle;
  logic [15:0] sample_pos;
  logic        act_reset_seen;
  logic        sample_strobe;
  logic [15:0] sample_core;
  logic [15:0] phase_at_sample;
  logic        sample_taken;
  logic        terms_ready;
  logic        integ_ready;
  logic [15:0] err;
  logic [31:0] err_wide;
  logic [31:0] p_term;
  logic [31:0] i_term;
  logic [32:0] integ_sum;
  logic [31:0] integ;
  logic [32:0] corr_sum;
  logic [31:0] corr;
  logic        loop_en;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [31:0] inc_nom;
  logic [31:0] inc_min;
  logic [31:0] inc_ceiling;
  logic [33:0] inc_sum;
  logic        below_min;
  logic        above_max;
  logic [31:0] inc_clamped;
  logic [31:0] inc;
  logic [47:0] phase;
  logic [32:0] low_sum;
  logic        quarter_carry;

  // Saturate a 33-bit sum to the signed 32-bit range
  function automatic logic [31:0] saturate(input logic [32:0] value);
    if (value[32] == value[31])
      return value[31:0];
    else if (value[32])
      return MOST_NEGATIVE;
    else
      return MOST_POSITIVE;
  endfunction

  // Capture samples in the actuator domain
  always_ff @(posedge clk_act) begin
    if (rst_act) begin
      sample_toggle <= 1'b0;
    end else if (act_valid) begin
      sample_toggle <= ~sample_toggle;
      sample_pos    <= act_pos;
    end
  end

  // Synchronize the actuator reset
  sync_2ff #(
    .WIDTH (1)
  ) u_act_reset_sync (
    .clk (clk_core),
    .d   (rst_act),
    .q   (act_reset_seen)
  );

  // Hold pulses while the actuator reset is seen. Its toggle returns to 0 one
  // actuator cycle after that reset starts and at least two before it ends, so
  // the change falls inside the hold. A pulse during a core reset is dropped
  // by the reset of the loop pipeline.
  sync_pulse u_sample_sync (
    .clk    (clk_core),
    .hold   (act_reset_seen),
    .toggle (sample_toggle),
    .pulse  (sample_strobe)
  );

  // Take the held sample and the phase it is compared with
  logic sample_clock;

  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (sample_strobe),
    .test_enable (scan_en),
    .gclk        (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_core     <= sample_pos;
    phase_at_sample <= phase[47:32];
  end

  // Track the loop pipeline
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sample_taken <= 1'b0;
      terms_ready  <= 1'b0;
      integ_ready  <= 1'b0;
    end else begin
      sample_taken <= sample_strobe;
      terms_ready  <= sample_taken;
      integ_ready  <= terms_ready;
    end
  end

  // Load the loop settings
  logic settings_clock;

  clock_gate u_settings_gate (
    .clk         (clk_core),
    .enable      (rst_core | loop_load),
    .test_enable (scan_en),
    .gclk        (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst_core) begin
      loop_en     <= 1'b0;
      kp          <= 4'd0;
      ki          <= 4'd0;
      inc_nom     <= INC_NOM_RESET;
      inc_min     <= INC_MIN_RESET;
      inc_ceiling <= INC_MAX_RESET;
    end else begin
      loop_en     <= cfg_loop_en;
      kp          <= cfg_kp;
      ki          <= cfg_ki;
      inc_nom     <= cfg_inc_nom;
      inc_min     <= cfg_inc_min;
      inc_ceiling <= (cfg_inc_max < cfg_inc_min) ? cfg_inc_min : cfg_inc_max;
    end
  end

  // Form the phase error and its shifted terms
  assign err      = sample_core - phase_at_sample;
  assign err_wide = {{16{err[15]}}, err};

  logic terms_clock;

  clock_gate u_terms_gate (
    .clk         (clk_core),
    .enable      (sample_taken),
    .test_enable (scan_en),
    .gclk        (terms_clock)
  );

  always_ff @(posedge terms_clock) begin
    p_term <= err_wide << kp;
    i_term <= err_wide << ki;
  end

  // Update the integrator
  assign integ_sum = {integ[31], integ} + {i_term[31], i_term};

  always_ff @(posedge clk_core) begin
    if (rst_core || !loop_en)
      integ <= '0;
    else if (terms_ready)
      integ <= saturate(integ_sum);
  end

  // Form the correction
  assign corr_sum = {p_term[31], p_term} + {integ[31], integ};

  always_ff @(posedge clk_core) begin
    if (rst_core || !loop_en)
      corr <= '0;
    else if (integ_ready)
      corr <= saturate(corr_sum);
  end

  // Add the correction to the nominal increment
  always_ff @(posedge clk_core) begin
    inc_sum <= {2'b00, inc_nom} + {{2{corr[31]}}, corr};
  end

  // Clamp the increment
  assign below_min = inc_sum[33] | (inc_sum[32:0] < {1'b0, inc_min});
  assign above_max = ~inc_sum[33] & (inc_sum[32:0] > {1'b0, inc_ceiling});

  always_comb begin
    if (below_min)
      inc_clamped = inc_min;
    else if (above_max)
      inc_clamped = inc_ceiling;
    else
      inc_clamped = inc_sum[31:0];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      inc <= INC_NOM_RESET;
    else if (loop_en)
      inc <= inc_clamped;
    else
      inc <= inc_nom;
  end

  // Advance the phase as a 32-bit add and a 16-bit increment.
  // The carry into bit 46 is the start token, found from the low carry so
  // that it adds nothing to the accumulator path.
  assign low_sum       = {1'b0, phase[31:0]} + {1'b0, inc};
  assign quarter_carry = low_sum[32] & (&phase[45:32]);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      phase <= '0;
    else
      phase <= {phase[47:32] + {15'd0, low_sum[32]}, low_sum[31:0]};
  end

  // Flag the start token
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tok_toggle <= 1'b0;
      tok_pulse  <= 1'b0;
    end else begin
      tok_toggle <= tok_toggle ^ quarter_carry;
      tok_pulse  <= quarter_carry;
    end
  end

  assign tok_index  = phase[47:46];
  assign next_index = phase[47:46] + 2'd1;

endmodule
