// Register file unit testbench

`timescale 1ns/1ps

module apb_regs_tb;

  localparam int  NCOEF       = 13;
  localparam int  COEF_BITS   = 4 * 3 * NCOEF * 12;
  localparam real APB_PERIOD  = 10.0;
  localparam real CORE_PERIOD = 0.94118;
  localparam real MIR_PERIOD  = 1.66667;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_COUNTS     = 12'h014;
  localparam logic [11:0] ADDR_WIDTH      = 12'h020;
  localparam logic [11:0] ADDR_HEIGHT     = 12'h024;
  localparam logic [11:0] ADDR_LOOP       = 12'h028;
  localparam logic [11:0] ADDR_INC_NOM    = 12'h02C;
  localparam logic [11:0] ADDR_INC_MIN    = 12'h030;
  localparam logic [11:0] ADDR_INC_MAX    = 12'h034;
  localparam logic [11:0] ADDR_COEF       = 12'h100;

  localparam int BUNDLE_BITS = 13 + 13 + 1 + 4 + 4 + 32 + 32 + 32 + COEF_BITS;

  logic        clk_apb = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_mir = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mir_n = 1'b0;
  logic        rst_apb;
  logic        rst_core;
  logic        rst_mir;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic                 cfg_req;
  logic                 cfg_ack;
  logic [12:0]          cfg_width;
  logic [12:0]          cfg_height;
  logic                 cfg_loop_en;
  logic [3:0]           cfg_kp;
  logic [3:0]           cfg_ki;
  logic [31:0]          cfg_inc_nom;
  logic [31:0]          cfg_inc_min;
  logic [31:0]          cfg_inc_max;
  logic [COEF_BITS-1:0] cfg_coef;

  logic [7:0] fbi_err_count = '0;
  logic [7:0] drop_count = '0;
  logic [7:0] miss_count = '0;
  logic [7:0] cut_count = '0;
  logic [7:0] cnt_fbi_err_gray;
  logic [7:0] cnt_drop_gray;
  logic [7:0] cnt_miss_gray;
  logic [7:0] cnt_cut_gray;
  int         fbi_err_bumps = 0;
  int         drop_bumps = 0;
  int         miss_bumps = 0;
  int         cut_bumps = 0;
  realtime    last_change [4] = '{-1000.0, -1000.0, -1000.0, -1000.0};
  logic       core_mixed = 1'b0;
  logic       mir_mixed = 1'b0;
  logic [7:0] mixed_gray [4] = '{8'd0, 8'd0, 8'd0, 8'd0};

  // expected register contents
  logic [12:0] shadow_width;
  logic [12:0] shadow_height;
  logic [31:0] shadow_loop;
  logic [31:0] shadow_inc_nom;
  logic [31:0] shadow_inc_min;
  logic [31:0] shadow_inc_max;
  logic [11:0] shadow_coef [12][NCOEF];
  logic [5:0]  model_status = '0;
  logic [5:0]  model_enable = '0;
  logic        model_irq = 1'b0;
  logic        model_ready = 1'b0;
  logic        done_last = 1'b0;

  // core-side stand-in
  logic                   req_core;
  logic [1:0]             stand_state = 2'd0;
  int                     frame_wait = 0;
  logic [BUNDLE_BITS-1:0] snapshot;
  logic [BUNDLE_BITS-1:0] taken;
  logic [BUNDLE_BITS-1:0] bundle;
  int                     loads_seen = 0;
  int                     commits_taken = 0;
  int                     withdrawn = 0;
  int                     min_frame_wait = 0;
  int                     release_delay = 0;
  int                     release_count = 0;
  int                     max_frame_wait = 40;

  int passed = 0;
  int failed = 0;
  int coincidences = 0;

  always #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(MIR_PERIOD / 2.0) clk_mir = ~clk_mir;

  reset_sync u_rst_apb (.clk(clk_apb), .rst_n_pin(rst_apb_n), .scan_mode(1'b0), .rst(rst_apb));
  reset_sync u_rst_core (.clk(clk_core), .rst_n_pin(rst_core_n), .scan_mode(1'b0), .rst(rst_core));
  reset_sync u_rst_mir (.clk(clk_mir), .rst_n_pin(rst_mir_n), .scan_mode(1'b0), .rst(rst_mir));

  apb_regs #(
    .NCOEF (NCOEF)
  ) dut (
    .clk_apb          (clk_apb),
    .rst_apb          (rst_apb),
    .scan_en          (1'b0),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_paddr        (paddr),
    .apb_pwdata       (pwdata),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .apb_irq          (irq),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_loop_en      (cfg_loop_en),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_inc_nom      (cfg_inc_nom),
    .cfg_inc_min      (cfg_inc_min),
    .cfg_inc_max      (cfg_inc_max),
    .cfg_coef         (cfg_coef),
    .cnt_fbi_err_gray (cnt_fbi_err_gray),
    .cnt_drop_gray    (cnt_drop_gray),
    .cnt_miss_gray    (cnt_miss_gray),
    .cnt_cut_gray     (cnt_cut_gray),
    .rst_core         (rst_core),
    .rst_mir          (rst_mir)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("  error at %0t ps: %s", $time, name);
    end
  endtask

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  // Gray counts in their own domains, reset with them
  always @(posedge clk_core) begin
    if (rst_core === 1'b1) begin
      fbi_err_count <= '0;
      drop_count    <= '0;
    end
  end

  always @(posedge clk_mir) begin
    if (rst_mir === 1'b1) begin
      miss_count <= '0;
      cut_count  <= '0;
    end
  end

  // A mixed value stands for count bits that clear at different times in reset
  assign cnt_fbi_err_gray = core_mixed ? mixed_gray[0] : to_gray(fbi_err_count);
  assign cnt_drop_gray    = core_mixed ? mixed_gray[1] : to_gray(drop_count);
  assign cnt_miss_gray    = mir_mixed ? mixed_gray[2] : to_gray(miss_count);
  assign cnt_cut_gray     = mir_mixed ? mixed_gray[3] : to_gray(cut_count);

  task automatic bump_core_counts(input int fbi_errors, input int drops);
    repeat (fbi_errors > drops ? fbi_errors : drops) begin
      @(posedge clk_core);
      if (fbi_errors > 0) begin
        fbi_err_count <= fbi_err_count + 8'd1;
        fbi_err_bumps++;
        last_change[0] = $realtime;
        fbi_errors--;
      end
      if (drops > 0) begin
        drop_count <= drop_count + 8'd1;
        drop_bumps++;
        last_change[1] = $realtime;
        drops--;
      end
    end
  endtask

  task automatic bump_mir_counts(input int misses, input int cuts);
    repeat (misses > cuts ? misses : cuts) begin
      @(posedge clk_mir);
      if (misses > 0) begin
        miss_count <= miss_count + 8'd1;
        miss_bumps++;
        last_change[2] = $realtime;
        misses--;
      end
      if (cuts > 0) begin
        cut_count <= cut_count + 8'd1;
        cut_bumps++;
        last_change[3] = $realtime;
        cuts--;
      end
    end
  endtask

  // Stand in for the core side of the commit
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk_core),
    .d   (cfg_req),
    .q   (req_core)
  );

  assign bundle = {cfg_width, cfg_height, cfg_loop_en, cfg_kp, cfg_ki,
                   cfg_inc_nom, cfg_inc_min, cfg_inc_max, cfg_coef};

  always @(posedge clk_core) begin
    if (rst_core === 1'b1) begin
      cfg_ack     <= 1'b0;
      stand_state <= 2'd0;
    end else begin
      case (stand_state)
        2'd0: begin
          if (req_core === 1'b1) begin
            snapshot    <= bundle;
            frame_wait  <= $urandom_range(max_frame_wait, min_frame_wait);
            stand_state <= 2'd1;
            loads_seen++;
          end
        end
        2'd1: begin
          if (req_core !== 1'b1) begin
            stand_state <= 2'd0;
            withdrawn++;
          end else begin
            check("configuration stable while requested", bundle === snapshot);
            if (frame_wait == 0) begin
              taken       <= bundle;
              cfg_ack     <= 1'b1;
              stand_state <= 2'd2;
              commits_taken++;
            end else begin
              frame_wait <= frame_wait - 1;
            end
          end
        end
        default: begin
          if (req_core !== 1'b1) begin
            if (release_count >= release_delay) begin
              cfg_ack       <= 1'b0;
              stand_state   <= 2'd0;
              release_count <= 0;
            end else begin
              release_count <= release_count + 1;
            end
          end
        end
      endcase
    end
  end

  // Follow the interrupt status and the ready output in every APB cycle
  always @(posedge clk_apb) begin
    logic [5:0] set;
    logic [5:0] clear;
    logic       write_access;
    logic       refused_access;

    if (model_ready) begin
      check("pready low in reset, and high outside an access phase",
            rst_apb === 1'b1 ? pready === 1'b0 : (penable === 1'b1 || pready === 1'b1));
      check("IRQ_STATUS follows its sets and clears", dut.irq_status === model_status);
      check("apb_irq", irq === model_irq);
      check("commit stays finished after COMMIT_DONE", !done_last || cfg_req === 1'b0);
      done_last = (dut.irq_set[4] === 1'b1);
      for (int bit_index = 0; bit_index < 4; bit_index++)
        check("status set only after a count change",
              dut.irq_set[bit_index] !== 1'b1 || $realtime - last_change[bit_index] < 5.0 * APB_PERIOD);
    end

    if (rst_apb === 1'b1) begin
      model_status = '0;
      model_enable = '0;
      model_irq    = 1'b0;
      model_ready  = 1'b1;
    end else if (model_ready) begin
      // Take WRITE_REFUSED from the ports, and the other events from the unit
      write_access   = psel && penable && pready && pwrite && !pslverr;
      refused_access = psel && penable && pready && pwrite && pslverr;
      set   = {refused_access, dut.irq_set[4:0]};
      clear = (write_access && paddr[11:2] == ADDR_IRQ_STATUS[11:2]) ? pwdata[5:0] : 6'd0;
      if ((clear & set) != 6'd0)
        coincidences++;
      model_irq    = |(model_status & model_enable);
      model_status = (model_status & ~clear) | set;
      if (write_access && paddr[11:2] == ADDR_IRQ_ENABLE[11:2])
        model_enable = pwdata[5:0];
    end
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : $urandom;
    @(negedge clk_apb);
    penable = 1'b1;
    @(posedge clk_apb);
    check("pready in the access phase", pready === 1'b1);
    read_data = prdata;
    error     = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic expect_error, input string name);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    check({name, ": pslverr on write"}, error === expect_error);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic expect_error, input string name);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b0, address, 32'd0, read_data, error);
    check({name, ": pslverr on read"}, error === expect_error);
    check({name, ": read data"}, read_data === expected);
    if (read_data !== expected)
      $display("    %s read %h, expected %h", name, read_data, expected);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, 32'd0, value, error);
  endtask

  function automatic logic [11:0] coef_address(input int phase, input int colour, input int slot);
    return ADDR_COEF + 12'(4 * (16 * (3 * phase + colour) + slot));
  endfunction

  task automatic reset_shadow_model();
    shadow_width   = 13'd3840;
    shadow_height  = 13'd2160;
    shadow_loop    = 32'd0;
    shadow_inc_nom = 32'h01E5_1423;
    shadow_inc_min = 32'd1;
    shadow_inc_max = 32'hFFFF_FFFF;
    for (int group = 0; group < 12; group++)
      for (int slot = 0; slot < NCOEF; slot++)
        shadow_coef[group][slot] = (slot == 6) ? 12'd1024 : 12'd0;
  endtask

  function automatic logic [BUNDLE_BITS-1:0] shadow_bundle();
    logic [COEF_BITS-1:0] coef_bits;
    for (int group = 0; group < 12; group++)
      for (int slot = 0; slot < NCOEF; slot++)
        coef_bits[(group * NCOEF + slot) * 12 +: 12] = shadow_coef[group][slot];
    return {shadow_width, shadow_height, shadow_loop[0], shadow_loop[11:8], shadow_loop[19:16],
            shadow_inc_nom, shadow_inc_min, shadow_inc_max, coef_bits};
  endfunction

  // Read back every shadow register
  task automatic check_shadows(input string name);
    read_register(ADDR_WIDTH, {19'd0, shadow_width}, 1'b0, {name, " WIDTH"});
    read_register(ADDR_HEIGHT, {19'd0, shadow_height}, 1'b0, {name, " HEIGHT"});
    read_register(ADDR_LOOP, shadow_loop, 1'b0, {name, " LOOP"});
    read_register(ADDR_INC_NOM, shadow_inc_nom, 1'b0, {name, " INC_NOM"});
    read_register(ADDR_INC_MIN, shadow_inc_min, 1'b0, {name, " INC_MIN"});
    read_register(ADDR_INC_MAX, shadow_inc_max, 1'b0, {name, " INC_MAX"});
    for (int group = 0; group < 12; group++)
      for (int slot = 0; slot < NCOEF; slot++)
        read_register(coef_address(group / 3, group % 3, slot),
                      {{20{shadow_coef[group][slot][11]}}, shadow_coef[group][slot]}, 1'b0, {name, " COEF"});
    check({name, ": shadows drive the configuration"}, bundle === shadow_bundle());
  endtask

  // Write new random shadow values
  task automatic write_random_shadows();
    shadow_width   = 13'(8 * $urandom_range(512, 2));
    shadow_height  = 13'(2 * $urandom_range(2047, 2));
    shadow_loop    = {12'd0, 4'($urandom), 4'd0, 4'($urandom), 7'd0, 1'($urandom)};
    shadow_inc_nom = $urandom;
    shadow_inc_min = $urandom_range(32'h7FFF_FFFF, 1);
    shadow_inc_max = $urandom;
    write_register(ADDR_WIDTH, {19'($urandom), shadow_width}, 1'b0, "WIDTH");
    write_register(ADDR_HEIGHT, {19'($urandom), shadow_height}, 1'b0, "HEIGHT");
    write_register(ADDR_LOOP, shadow_loop | 32'hFFF0_F0FE, 1'b0, "LOOP");
    write_register(ADDR_INC_NOM, shadow_inc_nom, 1'b0, "INC_NOM");
    write_register(ADDR_INC_MIN, shadow_inc_min, 1'b0, "INC_MIN");
    write_register(ADDR_INC_MAX, shadow_inc_max, 1'b0, "INC_MAX");
    for (int group = 0; group < 12; group++)
      for (int slot = 0; slot < NCOEF; slot++) begin
        shadow_coef[group][slot] = 12'($urandom);
        write_register(coef_address(group / 3, group % 3, slot),
                       {20'($urandom), shadow_coef[group][slot]}, 1'b0, "COEF");
      end
  endtask

  task automatic wait_commit_done(input int limit, output logic done);
    logic [31:0] value;
    done = 1'b0;
    repeat (limit) begin
      read_value(ADDR_STATUS, value);
      if (value[0] == 1'b0) begin
        done = 1'b1;
        break;
      end
    end
  endtask

  // Read IRQ_STATUS and compare WRITE_REFUSED, with bits 31:6 at 0
  task automatic check_write_refused(input logic expected, input string name);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b0, ADDR_IRQ_STATUS, 32'd0, read_data, error);
    check({name, ": IRQ_STATUS read without error"}, error === 1'b0);
    check({name, ": WRITE_REFUSED"}, read_data[5] === expected);
    check({name, ": IRQ_STATUS bits 31:6"}, read_data[31:6] === 26'd0);
  endtask

  // Refuse a write, see WRITE_REFUSED in the next access, and clear it
  task automatic refuse_write(input logic [11:0] address, input logic [31:0] data, input string name);
    write_register(address, data, 1'b1, name);
    check_write_refused(1'b1, {name, " refused"});
    write_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, {name, ": clear WRITE_REFUSED"});
    check_write_refused(1'b0, {name, " cleared"});
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  // Reset one source domain while COUNTS is read back to back. From the edge at which
  // its counts clear, its Gray inputs hold a mix of the held and the cleared bits for
  // ten clk_apb cycles, much longer than wires of different delays would.
  task automatic mixed_count_reset(input logic mirror, input logic [31:0] held,
                                   input logic [7:0] mixed_low, input logic [7:0] mixed_high,
                                   input string name);
    logic [31:0] reads [$];
    realtime     read_times [$];
    logic [31:0] value;
    logic [7:0]  seen;
    logic        reading;
    logic        good;
    realtime     zero_from;
    realtime     zero_until;
    int          zero_reads;

    reading = 1'b1;
    zero_from = 0.0;
    zero_until = 0.0;
    fork
      while (reading) begin
        read_value(ADDR_COUNTS, value);
        reads.push_back(value);
        read_times.push_back($realtime - 1.0);
      end
      begin
        apb_cycles(3);
        if (mirror) begin
          rst_mir_n = 1'b0;
          @(posedge clk_mir iff rst_mir === 1'b1);
          mixed_gray[2] <= mixed_low;
          mixed_gray[3] <= mixed_high;
          mir_mixed     <= 1'b1;
        end else begin
          rst_core_n = 1'b0;
          @(posedge clk_core iff rst_core === 1'b1);
          mixed_gray[0] <= mixed_low;
          mixed_gray[1] <= mixed_high;
          core_mixed    <= 1'b1;
        end
        // The register file sees the reset within three clk_apb edges
        zero_from = $realtime + 3.0 * APB_PERIOD;
        apb_cycles(10);
        core_mixed = 1'b0;
        mir_mixed  = 1'b0;
        apb_cycles(4);
        zero_until = $realtime;
        if (mirror)
          rst_mir_n = 1'b1;
        else
          rst_core_n = 1'b1;
        apb_cycles(8);
        reading = 1'b0;
      end
    join

    // Check each read, field by field
    zero_reads = 0;
    foreach (reads[i]) begin
      good = 1'b1;
      for (int field = 0; field < 4; field++) begin
        seen = reads[i][8 * field +: 8];
        if ((field >= 2) == mirror) begin
          check({name, ": a count reads a value that it held"},
                seen === held[8 * field +: 8] || seen === 8'd0);
          good &= (seen === held[8 * field +: 8] || seen === 8'd0);
        end else begin
          check({name, ": the other domain's counts are unchanged"}, seen === held[8 * field +: 8]);
          good &= (seen === held[8 * field +: 8]);
        end
      end
      if (read_times[i] > zero_from && read_times[i] <= zero_until) begin
        zero_reads++;
        check({name, ": counts read 0 while the reset is seen"},
              reads[i][(mirror ? 16 : 0) +: 16] === 16'd0);
        good &= (reads[i][(mirror ? 16 : 0) +: 16] === 16'd0);
      end
      if (!good)
        $display("    %s: COUNTS read %h at %0t ps, held %h", name, reads[i], read_times[i], held);
    end
    check({name, ": reads while the reset is seen"}, zero_reads >= 3);
    $display("  %s: %0d reads, %0d while the reset is seen", name, reads.size(), zero_reads);
  endtask

  task automatic pulse_reset(ref logic pin, input realtime length);
    #($urandom_range(9000) / 1000.0);
    pin = 1'b0;
    #(length);
    pin = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    logic        done;
    int          commits_before;
    logic [BUNDLE_BITS-1:0] old_bundle;
    logic [BUNDLE_BITS-1:0] new_bundle;

    reset_shadow_model();

    // Start every domain from reset
    $display("reset: all domains");
    #(6 * APB_PERIOD);
    rst_core_n = 1'b1;
    rst_mir_n  = 1'b1;
    #(2 * APB_PERIOD);
    check("pready low in reset", pready === 1'b0);
    rst_apb_n = 1'b1;
    apb_cycles(4);

    // Reset values and read-only registers
    $display("registers: reset values");
    read_register(ADDR_ID, 32'h5346_470D, 1'b0, "ID");
    read_register(ADDR_ID | 12'h003, 32'h5346_470D, 1'b0, "ID with low address bits");
    read_register(ADDR_CTRL, 32'd0, 1'b0, "CTRL");
    read_register(ADDR_STATUS, 32'd0, 1'b0, "STATUS");
    read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "IRQ_STATUS");
    read_register(ADDR_IRQ_ENABLE, 32'd0, 1'b0, "IRQ_ENABLE");
    read_register(ADDR_COUNTS, 32'd0, 1'b0, "COUNTS");
    check_shadows("reset");

    $display("registers: writes to read-only registers are refused");
    write_register(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "ID");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS");
    write_register(ADDR_COUNTS, 32'hFFFF_FFFF, 1'b1, "COUNTS");
    read_register(ADDR_ID, 32'h5346_470D, 1'b0, "ID after write");
    read_register(ADDR_STATUS, 32'd0, 1'b0, "STATUS after write");

    $display("registers: unlisted addresses");
    for (int round = 0; round < 32; round++) begin
      logic [11:0] address;
      case (round % 8)
        0: address = 12'h018;
        1: address = 12'h01C;
        2: address = 12'(12'h038 + 4 * $urandom_range(49));
        3: address = coef_address($urandom_range(3), $urandom_range(2), $urandom_range(15, NCOEF));
        4: address = 12'(12'h100 + 4 * (16 * 12 + $urandom_range(63)));
        5: address = 12'(12'h400 + 4 * $urandom_range(767));
        6: address = 12'hFFC;
        default: address = 12'(12'h0C0 + 4 * $urandom_range(15));
      endcase
      read_register(address, 32'd0, 1'b1, "unlisted read");
      write_register(address, $urandom, 1'b1, "unlisted write");
    end
    check_shadows("after unlisted writes");

    $display("registers: shadow values and their checks");
    write_register(ADDR_WIDTH, 32'd8, 1'b1, "WIDTH 8");
    write_register(ADDR_WIDTH, 32'd20, 1'b1, "WIDTH 20");
    write_register(ADDR_WIDTH, 32'd4104, 1'b1, "WIDTH 4104");
    write_register(ADDR_WIDTH, 32'd4095, 1'b1, "WIDTH 4095");
    write_register(ADDR_WIDTH, 32'd0, 1'b1, "WIDTH 0");
    write_register(ADDR_HEIGHT, 32'd2, 1'b1, "HEIGHT 2");
    write_register(ADDR_HEIGHT, 32'd5, 1'b1, "HEIGHT 5");
    write_register(ADDR_HEIGHT, 32'd4096, 1'b1, "HEIGHT 4096");
    write_register(ADDR_HEIGHT, 32'd8191, 1'b1, "HEIGHT 8191");
    write_register(ADDR_INC_MIN, 32'd0, 1'b1, "INC_MIN 0");
    check_shadows("after refused values");
    write_register(ADDR_WIDTH, 32'd16, 1'b0, "WIDTH 16");
    write_register(ADDR_HEIGHT, 32'd4, 1'b0, "HEIGHT 4");
    shadow_width = 13'd16;
    shadow_height = 13'd4;
    check_shadows("at the low limits");
    write_register(ADDR_WIDTH, 32'd4096, 1'b0, "WIDTH 4096");
    write_register(ADDR_HEIGHT, 32'd4094, 1'b0, "HEIGHT 4094");
    write_register(ADDR_INC_MIN, 32'd1, 1'b0, "INC_MIN 1");
    write_register(ADDR_INC_MAX, 32'd0, 1'b0, "INC_MAX 0");
    shadow_width = 13'd4096;
    shadow_height = 13'd4094;
    shadow_inc_max = 32'd0;
    check_shadows("at the high limits");
    write_random_shadows();
    check_shadows("random values");

    // Commit handshake
    $display("commit: normal handshakes");
    min_frame_wait = 300;
    max_frame_wait = 400;
    write_register(ADDR_IRQ_ENABLE, 32'h0000_001F, 1'b0, "IRQ_ENABLE");
    read_register(ADDR_IRQ_ENABLE, 32'h0000_001F, 1'b0, "IRQ_ENABLE");
    for (int round = 0; round < 4; round++) begin
      commits_before = commits_taken;
      write_register(ADDR_CTRL, 32'd0, 1'b0, "CTRL zero");
      check("CTRL zero starts nothing", cfg_req === 1'b0);
      write_register(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0, "COMMIT");
      read_register(ADDR_CTRL, 32'd1, 1'b0, "CTRL while pending");
      read_register(ADDR_STATUS, 32'd1, 1'b0, "STATUS while pending");
      write_register(ADDR_WIDTH, 32'd64, 1'b1, "WIDTH while pending");
      write_register(coef_address(1, 2, 3), 32'd5, 1'b1, "COEF while pending");
      write_register(ADDR_CTRL, 32'd1, 1'b1, "COMMIT while pending");
      write_register(ADDR_CTRL, 32'd0, 1'b0, "CTRL zero while pending");
      wait_commit_done(40, done);
      check("commit completes", done);
      check("core took one commit", commits_taken == commits_before + 1);
      check("core took the shadows", taken === shadow_bundle());
      read_register(ADDR_IRQ_STATUS, 32'h0000_0030, 1'b0, "COMMIT_DONE and WRITE_REFUSED");
      check("interrupt raised", irq === 1'b1);
      write_register(ADDR_IRQ_STATUS, 32'h0000_0010, 1'b0, "clear COMMIT_DONE");
      read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "WRITE_REFUSED left set");
      check("interrupt cleared", irq === 1'b0);
      write_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "clear WRITE_REFUSED");
      read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "IRQ_STATUS cleared");
      write_random_shadows();
    end

    $display("commit: core reset at every point of the handshake");
    min_frame_wait = 0;
    for (int offset = 0; offset < 24; offset++) begin
      max_frame_wait = 20;
      commits_before = commits_taken;
      write_register(ADDR_CTRL, 32'd1, 1'b0, "COMMIT");
      fork
        begin
          #(offset * 3.0);
          pulse_reset(rst_core_n, 60 * CORE_PERIOD + 4 * APB_PERIOD);
        end
      join
      wait_commit_done(60, done);
      check("commit completes after a core reset", done);
      check("core holds the commit after its reset", taken === shadow_bundle() && stand_state == 2'd0);
      read_value(ADDR_IRQ_STATUS, value);
      check("COMMIT_DONE after a core reset", value[4] === 1'b1);
      write_register(ADDR_IRQ_STATUS, 32'h1F, 1'b0, "clear");
      write_random_shadows();
    end

    $display("commit: APB reset at every point of the handshake");
    for (int offset = 0; offset < 24; offset++) begin
      min_frame_wait = 20 + 6 * offset;
      max_frame_wait = 20 + 6 * offset;
      old_bundle = taken;
      new_bundle = shadow_bundle();
      commits_before = commits_taken;
      write_register(ADDR_CTRL, 32'd1, 1'b0, "COMMIT");
      #(offset * 3.0);
      pulse_reset(rst_apb_n, (4 + offset % 3) * APB_PERIOD);
      apb_cycles(3);
      reset_shadow_model();
      check("shadows return to reset values", bundle === shadow_bundle());
      wait_commit_done(60, done);
      check("pending ends after an APB reset", done);
      check("commit taken whole or not at all",
            (commits_taken == commits_before && taken === old_bundle) ||
            (commits_taken == commits_before + 1 && taken === new_bundle));
      read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "no COMMIT_DONE after an APB reset");
      write_register(ADDR_IRQ_ENABLE, 32'h1F, 1'b0, "IRQ_ENABLE");
      check_shadows("after an APB reset");
      write_random_shadows();
    end

    check("some commits withdrawn by an APB reset", withdrawn > 0);
    min_frame_wait = 0;
    max_frame_wait = 40;

    $display("commit: acknowledge still high after an APB reset");
    release_delay = 400;
    commits_before = commits_taken;
    write_register(ADDR_CTRL, 32'd1, 1'b0, "COMMIT");
    @(posedge clk_core iff cfg_ack === 1'b1);
    pulse_reset(rst_apb_n, 4 * APB_PERIOD);
    reset_shadow_model();
    @(posedge clk_apb iff rst_apb === 1'b0);
    read_register(ADDR_STATUS, 32'd1, 1'b0, "pending while the acknowledge is high");
    write_register(ADDR_CTRL, 32'd1, 1'b1, "COMMIT while the acknowledge is high");
    write_register(ADDR_WIDTH, 32'd64, 1'b1, "WIDTH while the acknowledge is high");
    wait_commit_done(60, done);
    check("pending ends with the acknowledge", done && commits_taken == commits_before + 1);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "no COMMIT_DONE for a commit of before the reset");
    check_shadows("after the acknowledge falls");
    release_delay = 0;

    $display("commit: first access after each reset");
    pulse_reset(rst_apb_n, 4 * APB_PERIOD);
    reset_shadow_model();
    @(posedge clk_apb iff rst_apb === 1'b0);
    read_register(ADDR_ID, 32'h5346_470D, 1'b0, "first access after an APB reset");

    // Put a read's setup phase in the last cycle of an APB reset, and a write's
    // in the next reset; each waits one cycle and then completes
    for (int write = 0; write < 2; write++) begin
      logic [31:0] early_data;
      int          waits;
      rst_apb_n = 1'b0;
      @(posedge clk_apb iff rst_apb === 1'b1);
      #(3 * APB_PERIOD);
      @(negedge clk_apb);
      rst_apb_n = 1'b1;
      @(posedge clk_apb);
      @(negedge clk_apb);
      check("setup phase in the last cycle of the reset", rst_apb === 1'b1);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write[0];
      paddr   = ADDR_WIDTH;
      pwdata  = 32'd64;
      @(negedge clk_apb);
      check("setup phase in reset, access phase after it", rst_apb === 1'b0);
      penable = 1'b1;
      waits = 0;
      @(posedge clk_apb);
      while (pready !== 1'b1) begin
        waits++;
        @(posedge clk_apb);
      end
      early_data = prdata;
      check("one wait state after a setup phase in reset", waits == 1);
      check("no error after a setup phase in reset", pslverr === 1'b0);
      if (!write)
        check("read data after a setup phase in reset", early_data === 32'd3840);
      #1;
      psel    = 1'b0;
      penable = 1'b0;
      reset_shadow_model();
    end
    shadow_width = 13'd64;
    read_register(ADDR_WIDTH, 32'd64, 1'b0, "WIDTH written with its setup phase in reset");
    pulse_reset(rst_apb_n, 4 * APB_PERIOD);
    reset_shadow_model();
    @(posedge clk_apb iff rst_apb === 1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'h1F, 1'b0, "IRQ_ENABLE");
    write_random_shadows();
    commits_before = commits_taken;
    pulse_reset(rst_core_n, 60 * CORE_PERIOD + 4 * APB_PERIOD);
    write_register(ADDR_CTRL, 32'd1, 1'b0, "COMMIT right after a core reset");
    wait_commit_done(40, done);
    check("commit right after a core reset", done && commits_taken == commits_before + 1 && taken === shadow_bundle());

    // Counts and status events
    $display("counts: changes set status bits");
    write_register(ADDR_IRQ_STATUS, 32'h1F, 1'b0, "clear");
    bump_core_counts(3, 0);
    apb_cycles(6);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0001, 1'b0, "framing error event");
    read_register(ADDR_COUNTS, 32'h0000_0003, 1'b0, "COUNTS framing errors");
    bump_core_counts(0, 300);
    apb_cycles(6);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0003, 1'b0, "drop event");
    read_register(ADDR_COUNTS, 32'h0000_2C03, 1'b0, "COUNTS drops wrap");
    bump_mir_counts(7, 0);
    apb_cycles(6);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0007, 1'b0, "miss event");
    bump_mir_counts(0, 200);
    apb_cycles(6);
    read_register(ADDR_IRQ_STATUS, 32'h0000_000F, 1'b0, "cut event");
    read_register(ADDR_COUNTS, 32'hC807_2C03, 1'b0, "COUNTS all four");
    write_register(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "enable miss only");
    apb_cycles(2);
    check("interrupt from an enabled bit", irq === 1'b1);
    write_register(ADDR_IRQ_STATUS, 32'h4, 1'b0, "clear miss");
    apb_cycles(2);
    check("interrupt falls when its bit clears", irq === 1'b0);
    read_register(ADDR_IRQ_STATUS, 32'h0000_000B, 1'b0, "only miss cleared");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "clear all");
    read_register(ADDR_IRQ_STATUS, 32'h0, 1'b0, "all cleared");

    $display("counts: resets of the source domains set nothing");
    pulse_reset(rst_core_n, 48 * CORE_PERIOD + 4 * APB_PERIOD);
    apb_cycles(12);
    read_register(ADDR_IRQ_STATUS, 32'h0, 1'b0, "no event from a core reset");
    read_register(ADDR_COUNTS, 32'hC807_0000, 1'b0, "core counts back at 0");
    pulse_reset(rst_mir_n, 24 * MIR_PERIOD + 4 * APB_PERIOD);
    apb_cycles(12);
    read_register(ADDR_IRQ_STATUS, 32'h0, 1'b0, "no event from a mirror reset");
    read_register(ADDR_COUNTS, 32'h0, 1'b0, "mirror counts back at 0");
    bump_core_counts(5, 5);
    bump_mir_counts(5, 5);
    apb_cycles(6);
    pulse_reset(rst_apb_n, 4 * APB_PERIOD);
    reset_shadow_model();
    apb_cycles(8);
    read_register(ADDR_IRQ_STATUS, 32'h0, 1'b0, "no event from an APB reset");
    read_register(ADDR_COUNTS, 32'h0505_0505, 1'b0, "counts kept through an APB reset");

    // Each mixed value keeps the top set bit of the Gray count and clears the others:
    // misses 77 (0x6B) show 127, cuts 150 (0xDD) 255, framing errors 200 (0xAC) 255
    // and drops 5 (0x07) 7, values that the counts never held
    $display("counts: mixed count bits while the domain is in reset");
    bump_core_counts(195, 0);
    bump_mir_counts(72, 145);
    apb_cycles(6);
    read_register(ADDR_COUNTS, 32'h964D_05C8, 1'b0, "COUNTS before the resets");
    write_register(ADDR_IRQ_STATUS, 32'h1F, 1'b0, "clear");
    mixed_count_reset(1'b1, 32'h964D_05C8, 8'h40, 8'h80, "mirror reset with mixed counts");
    read_register(ADDR_COUNTS, 32'h0000_05C8, 1'b0, "mirror counts cleared, core counts kept");
    bump_mir_counts(3, 6);
    apb_cycles(6);
    write_register(ADDR_IRQ_STATUS, 32'h1F, 1'b0, "clear");
    mixed_count_reset(1'b0, 32'h0603_05C8, 8'h80, 8'h04, "core reset with mixed counts");
    read_register(ADDR_COUNTS, 32'h0603_0000, 1'b0, "core counts cleared, mirror counts kept");
    read_register(ADDR_IRQ_STATUS, 32'h0, 1'b0, "no event from the resets with mixed counts");

    $display("counts: set and clear in the same cycle");
    write_register(ADDR_IRQ_ENABLE, 32'h1F, 1'b0, "IRQ_ENABLE");
    for (int round = 0; round < 200 && coincidences < 3; round++) begin
      fork
        begin
          #($urandom_range(30000) / 1000.0);
          bump_core_counts(1 + round % 7, 0);
        end
        write_register(ADDR_IRQ_STATUS, 32'h1, 1'b0, "clear framing error");
      join
    end
    check("a set met a clear", coincidences > 0);

    // Refused writes
    $display("write refused: every refusal reason sets it");
    write_register(ADDR_IRQ_ENABLE, 32'd0, 1'b0, "IRQ_ENABLE off");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "clear all");
    read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "IRQ_STATUS clear before the refusals");
    refuse_write(ADDR_ID, 32'hFFFF_FFFF, "ID");
    refuse_write(ADDR_STATUS, 32'd0, "STATUS");
    refuse_write(ADDR_COUNTS, 32'h0505_0505, "COUNTS");
    refuse_write(12'h018, 32'd1, "unlisted 0x018");
    refuse_write(12'h038, 32'd1, "unlisted 0x038");
    refuse_write(12'hFFC, 32'hFFFF_FFFF, "unlisted 0xFFC");
    refuse_write(coef_address(2, 1, NCOEF), 32'd1, "COEF j = NCOEF");
    refuse_write(ADDR_COEF + 12'(4 * 16 * 12), 32'd1, "COEF past the bank");
    refuse_write(ADDR_WIDTH, 32'd20, "WIDTH misaligned");
    refuse_write(ADDR_WIDTH, 32'd8, "WIDTH below 16");
    refuse_write(ADDR_WIDTH, 32'd4104, "WIDTH above 4096");
    refuse_write(ADDR_HEIGHT, 32'd5, "HEIGHT odd");
    refuse_write(ADDR_HEIGHT, 32'd2, "HEIGHT below 4");
    refuse_write(ADDR_HEIGHT, 32'd4096, "HEIGHT above 4094");
    refuse_write(ADDR_INC_MIN, 32'd0, "INC_MIN 0");
    check_shadows("after the refusals");

    // Hold the commit pending long enough for every refusal below
    $display("write refused: refusals while a commit is pending");
    min_frame_wait = 2000;
    max_frame_wait = 2000;
    commits_before = commits_taken;
    write_register(ADDR_CTRL, 32'd1, 1'b0, "COMMIT");
    check_write_refused(1'b0, "accepted COMMIT");
    refuse_write(ADDR_WIDTH, 32'd64, "WIDTH while pending");
    refuse_write(ADDR_LOOP, 32'd1, "LOOP while pending");
    refuse_write(coef_address(3, 0, 5), 32'd7, "COEF while pending");
    refuse_write(ADDR_CTRL, 32'd1, "COMMIT while pending");
    write_register(ADDR_CTRL, 32'd0, 1'b0, "CTRL zero while pending");
    check_write_refused(1'b0, "CTRL zero while pending");
    read_register(ADDR_STATUS, 32'd1, 1'b0, "pending through the refusals");
    wait_commit_done(400, done);
    check("commit after the refusals", done && commits_taken == commits_before + 1 && taken === shadow_bundle());
    min_frame_wait = 0;
    max_frame_wait = 40;

    $display("write refused: accepted writes and erroring reads leave it clear");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "clear all");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0020, 1'b0, "enable WRITE_REFUSED");
    write_random_shadows();
    write_register(ADDR_CTRL, 32'd0, 1'b0, "CTRL zero");
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F, 1'b0, "IRQ_STATUS");
    check_write_refused(1'b0, "after accepted writes");
    for (int round = 0; round < 16; round++) begin
      logic [11:0] address;
      case (round % 4)
        0: address = 12'(12'h018 + 4 * $urandom_range(1));
        1: address = coef_address($urandom_range(3), $urandom_range(2), $urandom_range(15, NCOEF));
        2: address = 12'(12'h400 + 4 * $urandom_range(767));
        default: address = 12'(12'h038 + 4 * $urandom_range(49));
      endcase
      read_register(address, 32'd0, 1'b1, "unlisted read");
      check("no apb_irq after an erroring read", irq === 1'b0);
      check_write_refused(1'b0, "after an erroring read");
    end

    $display("write refused: write one to clear, back to back");
    write_register(ADDR_IRQ_ENABLE, 32'd0, 1'b0, "IRQ_ENABLE off");
    write_register(ADDR_ID, 32'd0, 1'b1, "ID");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "clear in the access after the refusal");
    read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "cleared by the access after the refusal");
    write_register(ADDR_WIDTH, 32'd0, 1'b1, "WIDTH 0");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "clear between two refusals");
    write_register(ADDR_HEIGHT, 32'd1, 1'b1, "HEIGHT 1");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "set again by the access after its clear");
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F, 1'b0, "clear the other bits");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "kept by a clear of the other bits");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFC0, 1'b0, "clear the unused bits");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "kept by a clear of the unused bits");
    write_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "clear nothing");
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "kept by a write of 0");
    write_register(ADDR_STATUS, 32'd0, 1'b1, "STATUS");
    write_register(ADDR_COUNTS, 32'd0, 1'b1, "COUNTS");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "clear all");
    read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "two refusals cleared by one write");

    $display("write refused: apb_irq with and without its enable");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, "IRQ_ENABLE all ones");
    read_register(ADDR_IRQ_ENABLE, 32'h0000_003F, 1'b0, "IRQ_ENABLE bits 31:6 read 0");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0020, 1'b0, "enable WRITE_REFUSED only");
    read_register(ADDR_IRQ_ENABLE, 32'h0000_0020, 1'b0, "IRQ_ENABLE bit 5 reads back");
    check("no apb_irq before a refusal", irq === 1'b0);
    write_register(ADDR_COUNTS, 32'd0, 1'b1, "COUNTS");
    check("apb_irq still low as the refused write completes", irq === 1'b0);
    @(posedge clk_apb);
    #1;
    check("apb_irq one cycle after the refused write", irq === 1'b1);
    apb_cycles(4);
    check("apb_irq held while WRITE_REFUSED is set", irq === 1'b1);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_001F, 1'b0, "enable all other bits");
    check("apb_irq still high as its enable falls", irq === 1'b1);
    @(posedge clk_apb);
    #1;
    check("apb_irq one cycle after its enable falls", irq === 1'b0);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "WRITE_REFUSED without its enable");
    check("no apb_irq from WRITE_REFUSED without its enable", irq === 1'b0);
    write_register(ADDR_INC_MIN, 32'd0, 1'b1, "INC_MIN 0 without the enable");
    apb_cycles(3);
    check("no apb_irq from a refusal without the enable", irq === 1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0020, 1'b0, "enable WRITE_REFUSED");
    @(posedge clk_apb);
    #1;
    check("apb_irq one cycle after its enable rises", irq === 1'b1);
    write_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "clear WRITE_REFUSED");
    check("apb_irq still high as WRITE_REFUSED clears", irq === 1'b1);
    @(posedge clk_apb);
    #1;
    check("apb_irq one cycle after WRITE_REFUSED clears", irq === 1'b0);

    $display("write refused: resets");
    write_register(ADDR_ID, 32'd0, 1'b1, "ID");
    apb_cycles(2);
    check("apb_irq before the core reset", irq === 1'b1);
    pulse_reset(rst_core_n, 60 * CORE_PERIOD + 4 * APB_PERIOD);
    apb_cycles(12);
    check("apb_irq kept through a core reset", irq === 1'b1);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "WRITE_REFUSED kept through a core reset");
    read_register(ADDR_IRQ_ENABLE, 32'h0000_0020, 1'b0, "IRQ_ENABLE kept through a core reset");
    pulse_reset(rst_mir_n, 24 * MIR_PERIOD + 4 * APB_PERIOD);
    apb_cycles(12);
    check("apb_irq kept through a mirror reset", irq === 1'b1);
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "WRITE_REFUSED kept through a mirror reset");
    read_register(ADDR_IRQ_ENABLE, 32'h0000_0020, 1'b0, "IRQ_ENABLE kept through a mirror reset");
    pulse_reset(rst_apb_n, 4 * APB_PERIOD);
    reset_shadow_model();
    @(posedge clk_apb iff rst_apb === 1'b0);
    check("apb_irq low after an APB reset", irq === 1'b0);
    read_register(ADDR_IRQ_STATUS, 32'd0, 1'b0, "WRITE_REFUSED cleared by an APB reset");
    read_register(ADDR_IRQ_ENABLE, 32'd0, 1'b0, "IRQ_ENABLE cleared by an APB reset");
    refuse_write(ADDR_STATUS, 32'd1, "STATUS after an APB reset");

    // Put a refused write's setup phase in the last cycle of an APB reset
    rst_apb_n = 1'b0;
    @(posedge clk_apb iff rst_apb === 1'b1);
    #(3 * APB_PERIOD);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    @(posedge clk_apb);
    @(negedge clk_apb);
    check("refused write's setup phase in the last cycle of the reset", rst_apb === 1'b1);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = ADDR_ID;
    pwdata  = 32'd0;
    @(negedge clk_apb);
    penable = 1'b1;
    @(posedge clk_apb);
    while (pready !== 1'b1)
      @(posedge clk_apb);
    check("refused write after a wait state", pslverr === 1'b1);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    reset_shadow_model();
    read_register(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "WRITE_REFUSED from a write with its setup phase in reset");

    $display("apb_regs: %0d commits taken, %0d withdrawn, %0d set-clear meetings",
             commits_taken, withdrawn, coincidences);
    $display("apb_regs: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "register file checks failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL");
    $fatal(1, "register file testbench timed out");
  end

endmodule
