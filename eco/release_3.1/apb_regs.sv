// APB register file

module apb_regs #(
  parameter int NCOEF = 13
) (
  input  logic                       clk_apb,
  input  logic                       rst_apb,
  input  logic                       scan_en,

  // register interface
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  output logic                       apb_irq,

  // configuration commit
  output logic                       cfg_req,
  input  logic                       cfg_ack,
  output logic [12:0]                cfg_width,
  output logic [12:0]                cfg_height,
  output logic                       cfg_loop_en,
  output logic [3:0]                 cfg_kp,
  output logic [3:0]                 cfg_ki,
  output logic [31:0]                cfg_inc_nom,
  output logic [31:0]                cfg_inc_min,
  output logic [31:0]                cfg_inc_max,
  output logic [4*3*NCOEF*12-1:0]    cfg_coef,

  // status counts and their resets
  input  logic [7:0]                 cnt_fbi_err_gray,
  input  logic [7:0]                 cnt_drop_gray,
  input  logic [7:0]                 cnt_miss_gray,
  input  logic [7:0]                 cnt_cut_gray,
  input  logic                       rst_core,
  input  logic                       rst_mir
);

  localparam int GROUPS = 12;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_COUNTS     = 10'h005;
  localparam logic [9:0] WORD_WIDTH      = 10'h008;
  localparam logic [9:0] WORD_HEIGHT     = 10'h009;
  localparam logic [9:0] WORD_LOOP       = 10'h00A;
  localparam logic [9:0] WORD_INC_NOM    = 10'h00B;
  localparam logic [9:0] WORD_INC_MIN    = 10'h00C;
  localparam logic [9:0] WORD_INC_MAX    = 10'h00D;

  localparam logic [31:0] ID_VALUE = {24'h534647, 8'(NCOEF)};

  localparam logic [12:0] WIDTH_RESET   = 13'd3840;
  localparam logic [12:0] HEIGHT_RESET  = 13'd2160;
  localparam logic [31:0] INC_NOM_RESET = 32'h01E5_1423;
  localparam logic [31:0] INC_MIN_RESET = 32'h0000_0001;
  localparam logic [31:0] INC_MAX_RESET = 32'hFFFF_FFFF;
  localparam logic [11:0] COEF_UNITY    = 12'd1024;
  localparam int          COEF_CENTRE   = 6;

  logic [9:0]  word;
  logic [3:0]  coef_group;
  logic [3:0]  coef_slot;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_counts;
  logic        hit_width;
  logic        hit_height;
  logic        hit_loop;
  logic        hit_inc_nom;
  logic        hit_inc_min;
  logic        hit_inc_max;
  logic        hit_coef;
  logic        hit_shadow;
  logic        hit_read_only;
  logic        listed;
  logic [12:0] width_value;
  logic [12:0] height_value;
  logic        width_bad;
  logic        height_bad;
  logic        inc_min_bad;
  logic        write_refused;
  logic        access_error;
  logic        load;
  logic        loaded;
  logic        late_access;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [11:0] coef_read;
  logic        rst_apb_late;
  logic        shadow_reset;

  logic        ack_seen;
  logic        release_wait;
  logic        pending;
  logic        commit_done;

  logic [12:0] width;
  logic [12:0] height;
  logic        loop_en;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [31:0] inc_nom;
  logic [31:0] inc_min;
  logic [31:0] inc_max;
  logic [11:0] coef [16][16];
  logic [11:0] coef_data;
  logic [11:0] centre_data;

  logic        core_reset_seen;
  logic        mir_reset_seen;
  logic [7:0]  fbi_err_sync;
  logic [7:0]  drop_sync;
  logic [7:0]  miss_sync;
  logic [7:0]  cut_sync;
  logic [7:0]  fbi_err_last;
  logic [7:0]  drop_last;
  logic [7:0]  miss_last;
  logic [7:0]  cut_last;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;

  // Convert a Gray count to binary
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  // Decode the address
  assign word       = apb_paddr[11:2];
  assign coef_group = word[7:4] - 4'd4;
  assign coef_slot  = word[3:0];

  assign hit_id         = (word == WORD_ID);
  assign hit_ctrl       = (word == WORD_CTRL);
  assign hit_status     = (word == WORD_STATUS);
  assign hit_irq_status = (word == WORD_IRQ_STATUS);
  assign hit_irq_enable = (word == WORD_IRQ_ENABLE);
  assign hit_counts     = (word == WORD_COUNTS);
  assign hit_width      = (word == WORD_WIDTH);
  assign hit_height     = (word == WORD_HEIGHT);
  assign hit_loop       = (word == WORD_LOOP);
  assign hit_inc_nom    = (word == WORD_INC_NOM);
  assign hit_inc_min    = (word == WORD_INC_MIN);
  assign hit_inc_max    = (word == WORD_INC_MAX);
  assign hit_coef       = (word[9:8] == 2'd0) & (word[7:6] != 2'd0) & (32'(coef_slot) < NCOEF);

  assign hit_shadow    = hit_width | hit_height | hit_loop | hit_inc_nom | hit_inc_min | hit_inc_max | hit_coef;
  assign hit_read_only = hit_id | hit_status | hit_counts;
  assign listed        = hit_shadow | hit_read_only | hit_ctrl | hit_irq_status | hit_irq_enable;

  // Check the written values
  assign width_value  = apb_pwdata[12:0];
  assign height_value = apb_pwdata[12:0];
  assign width_bad    = (width_value < 13'd16) | (width_value > 13'd4096) | (width_value[2:0] != 3'd0);
  assign height_bad   = (height_value < 13'd4) | (height_value > 13'd4094) | height_value[0];
  assign inc_min_bad  = (apb_pwdata == 32'd0);

  assign write_refused = hit_read_only
                       | (hit_shadow & pending)
                       | (hit_ctrl & apb_pwdata[0] & pending)
                       | (hit_width & width_bad)
                       | (hit_height & height_bad)
                       | (hit_inc_min & inc_min_bad);

  assign access_error = ~listed | (apb_pwrite & write_refused);

  // Select the read data
  assign coef_read = coef[coef_group][coef_slot];

  always_comb begin
    unique case (1'b1)
      hit_id:         read_value = ID_VALUE;
      hit_ctrl:       read_value = {31'd0, pending};
      hit_status:     read_value = {31'd0, pending};
      hit_irq_status: read_value = {27'd0, irq_status};
      hit_irq_enable: read_value = {27'd0, irq_enable};
      hit_counts:     read_value = {gray_to_binary(cut_sync), gray_to_binary(miss_sync),
                                    gray_to_binary(drop_sync), gray_to_binary(fbi_err_sync)};
      hit_width:      read_value = {19'd0, width};
      hit_height:     read_value = {19'd0, height};
      hit_loop:       read_value = {12'd0, ki, 4'd0, kp, 7'd0, loop_en};
      hit_inc_nom:    read_value = inc_nom;
      hit_inc_min:    read_value = inc_min;
      hit_inc_max:    read_value = inc_max;
      hit_coef:       read_value = {{20{coef_read[11]}}, coef_read};
      default:        read_value = '0;
    endcase
  end

  // Answer in the access phase from flops loaded in the setup phase. An access
  // still in progress at the end of a reset is loaded in its first cycle out of
  // reset instead, and waits that cycle with pready low. pready comes from flops
  // alone, since the APB budgets leave no time for a path from the inputs.
  assign load         = apb_psel & ~loaded;
  assign write_strobe = apb_psel & apb_penable & loaded & apb_pwrite & ~apb_pslverr & ~rst_apb;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      loaded      <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (load) begin
      loaded      <= 1'b1;
      apb_pslverr <= access_error;
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
    end else if (apb_penable) begin
      loaded      <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb) begin
    late_access <= rst_apb & apb_psel;
  end

  assign apb_pready = ~rst_apb & ~late_access;

  // Commit handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk_apb),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  // A core reset is seen no later than the acknowledge that it clears, because
  // the acknowledge falls one core cycle after the reset rises. The request is
  // therefore raised again whenever the core was reset before the handshake ended.
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      cfg_req      <= 1'b0;
      release_wait <= 1'b0;
    end else if (cfg_req) begin
      if (ack_seen) begin
        cfg_req      <= 1'b0;
        release_wait <= 1'b1;
      end
    end else if (release_wait) begin
      if (core_reset_seen) begin
        cfg_req      <= 1'b1;
        release_wait <= 1'b0;
      end else if (!ack_seen) begin
        release_wait <= 1'b0;
      end
    end else if (write_strobe && hit_ctrl && apb_pwdata[0]) begin
      cfg_req <= 1'b1;
    end
  end

  assign pending     = cfg_req | release_wait | ack_seen;
  assign commit_done = release_wait & ~core_reset_seen & ~ack_seen;

  // Reset the shadows one cycle after the request falls, so that a core that
  // still sees the request takes stable values
  always_ff @(posedge clk_apb) begin
    rst_apb_late <= rst_apb;
  end

  assign shadow_reset = rst_apb & rst_apb_late;

  // Write the shadow registers
  always_ff @(posedge clk_apb) begin
    if (shadow_reset) begin
      width   <= WIDTH_RESET;
      height  <= HEIGHT_RESET;
      loop_en <= 1'b0;
      kp      <= 4'd0;
      ki      <= 4'd0;
      inc_nom <= INC_NOM_RESET;
      inc_min <= INC_MIN_RESET;
      inc_max <= INC_MAX_RESET;
    end else if (write_strobe) begin
      if (hit_width)
        width <= apb_pwdata[12:0];
      if (hit_height)
        height <= apb_pwdata[12:0];
      if (hit_loop) begin
        loop_en <= apb_pwdata[0];
        kp      <= apb_pwdata[11:8];
        ki      <= apb_pwdata[19:16];
      end
      if (hit_inc_nom)
        inc_nom <= apb_pwdata;
      if (hit_inc_min)
        inc_min <= apb_pwdata;
      if (hit_inc_max)
        inc_max <= apb_pwdata;
    end
  end

  // Write the coefficient bank through one clock gate per coefficient, so that
  // every flop takes a shared data bus instead of its own hold multiplexer
  assign coef_data   = shadow_reset ? 12'd0 : apb_pwdata[11:0];
  assign centre_data = shadow_reset ? COEF_UNITY : apb_pwdata[11:0];

  for (genvar group = 0; group < 16; group++) begin : g_group
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      if (group < GROUPS && slot < NCOEF) begin : g_coef
        logic        coef_enable;
        logic        coef_clk;
        logic [11:0] coef_value;

        assign coef_enable = shadow_reset
                           | (write_strobe & hit_coef & (coef_group == 4'(group)) & (coef_slot == 4'(slot)));

        clock_gate u_gate (
          .clk         (clk_apb),
          .enable      (coef_enable),
          .test_enable (scan_en),
          .gclk        (coef_clk)
        );

        always_ff @(posedge coef_clk) begin
          coef_value <= (slot == COEF_CENTRE) ? centre_data : coef_data;
        end

        assign coef[group][slot] = coef_value;
        assign cfg_coef[(group * NCOEF + slot) * 12 +: 12] = coef_value;
      end else begin : g_unused
        assign coef[group][slot] = 12'd0;
      end
    end
  end

  // Drive the configuration from the shadows
  assign cfg_width   = width;
  assign cfg_height  = height;
  assign cfg_loop_en = loop_en;
  assign cfg_kp      = kp;
  assign cfg_ki      = ki;
  assign cfg_inc_nom = inc_nom;
  assign cfg_inc_min = inc_min;
  assign cfg_inc_max = inc_max;

  // Synchronize the other domains' resets
  sync_2ff #(
    .WIDTH (2)
  ) u_reset_sync (
    .clk (clk_apb),
    .d   ({rst_mir, rst_core}),
    .q   ({mir_reset_seen, core_reset_seen})
  );

  // Synchronize the counts
  sync_2ff #(
    .WIDTH (32)
  ) u_count_sync (
    .clk (clk_apb),
    .d   ({cnt_cut_gray, cnt_miss_gray, cnt_drop_gray, cnt_fbi_err_gray}),
    .q   ({cut_sync, miss_sync, drop_sync, fbi_err_sync})
  );

  // Follow the counts in every cycle, so a hold never leaves a stale change
  always_ff @(posedge clk_apb) begin
    fbi_err_last <= fbi_err_sync;
    drop_last    <= drop_sync;
    miss_last    <= miss_sync;
    cut_last     <= cut_sync;
  end

  // Update the interrupt status. A count returns to 0 one source cycle after
  // its domain enters reset and stays there, so the synchronized reset already
  // covers that change.
  assign irq_set[0] = (fbi_err_sync != fbi_err_last) & ~core_reset_seen;
  assign irq_set[1] = (drop_sync != drop_last) & ~core_reset_seen;
  assign irq_set[2] = (miss_sync != miss_last) & ~mir_reset_seen;
  assign irq_set[3] = (cut_sync != cut_last) & ~mir_reset_seen;
  assign irq_set[4] = commit_done;

  assign irq_clear = (write_strobe && hit_irq_status) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && hit_irq_enable)
        irq_enable <= apb_pwdata[4:0];
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
