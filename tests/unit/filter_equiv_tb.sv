// Filter equivalence testbench

`timescale 1ns/1ps

module filter_equiv_tb #(
  parameter int NCOEF = 13
);

  import front_pkg::FILTER_LATENCY;

  localparam int COEF_BITS = 4 * 3 * NCOEF * 12;

  // The reference takes its inputs this many cycles late to match the depth
  localparam int DELAY = FILTER_LATENCY - 3;

  // Outputs depend only on inputs once the coefficient select and the
  // pipeline have loaded after power-up
  localparam longint SETTLE_CYCLES = 8;

  typedef struct packed {
    logic        valid;
    logic [29:0] data;
    logic [5:0]  flags;
  } pixel_t;

  typedef struct packed {
    logic                 rst;
    logic                 frame_load;
    logic [COEF_BITS-1:0] cfg_coef;
    logic [1:0]           centre_phase;
    logic [12:0][29:0]    taps;
    logic                 tap_valid;
    logic [5:0]           tap_flags;
  } inputs_t;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 frame_load = 1'b0;
  logic [COEF_BITS-1:0] cfg_coef = '0;
  logic [1:0]           centre_phase = '0;
  logic [12:0][29:0]    taps = '0;
  logic                 tap_valid = 1'b0;
  logic [5:0]           tap_flags = '0;
  pixel_t               got;
  pixel_t               want;
  inputs_t              late [DELAY+1];

  longint cycles = 2_000_000;
  longint cycle = 0;
  longint compared = 0;
  longint valid_pixels = 0;
  longint black = 0;
  longint white = 0;
  int     failures = 0;
  bit     narrow;

  always #0.5 clk = ~clk;

  filter #(
    .NCOEF (NCOEF)
  ) u_new (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .frame_load      (frame_load),
    .cfg_coef        (cfg_coef),
    .centre_phase    (centre_phase),
    .taps            (taps),
    .tap_valid       (tap_valid),
    .tap_odd_row     (tap_flags[5]),
    .tap_first_group (tap_flags[4]),
    .tap_last_group  (tap_flags[3]),
    .tap_top         (tap_flags[2]),
    .tap_bottom      (tap_flags[1]),
    .tap_frame_last  (tap_flags[0]),
    .px_valid        (got.valid),
    .px_data         (got.data),
    .px_odd_row      (got.flags[5]),
    .px_first_group  (got.flags[4]),
    .px_last_group   (got.flags[3]),
    .px_top          (got.flags[2]),
    .px_bottom       (got.flags[1]),
    .px_frame_last   (got.flags[0])
  );

  // Delay the inputs of the reference
  assign late[0] = '{rst, frame_load, cfg_coef, centre_phase, taps, tap_valid, tap_flags};

  for (genvar stage = 1; stage <= DELAY; stage++) begin : g_late
    always_ff @(posedge clk) begin
      late[stage] <= late[stage-1];
    end
  end

  filter_release2 #(
    .NCOEF (NCOEF)
  ) u_release2 (
    .clk             (clk),
    .rst             (late[DELAY].rst),
    .scan_en         (1'b0),
    .frame_load      (late[DELAY].frame_load),
    .cfg_coef        (late[DELAY].cfg_coef),
    .centre_phase    (late[DELAY].centre_phase),
    .taps            (late[DELAY].taps),
    .tap_valid       (late[DELAY].tap_valid),
    .tap_odd_row     (late[DELAY].tap_flags[5]),
    .tap_first_group (late[DELAY].tap_flags[4]),
    .tap_last_group  (late[DELAY].tap_flags[3]),
    .tap_top         (late[DELAY].tap_flags[2]),
    .tap_bottom      (late[DELAY].tap_flags[1]),
    .tap_frame_last  (late[DELAY].tap_flags[0]),
    .px_valid        (want.valid),
    .px_data         (want.data),
    .px_odd_row      (want.flags[5]),
    .px_first_group  (want.flags[4]),
    .px_last_group   (want.flags[3]),
    .px_top          (want.flags[2]),
    .px_bottom       (want.flags[1]),
    .px_frame_last   (want.flags[0])
  );

  // Draw a coefficient, the extremes, zero and -1 more often than the rest.
  // In half of the cycles every coefficient lies from -128 to 255, so that
  // many sums stay in range.
  function automatic logic [11:0] draw_coef(bit narrow);
    if (narrow) begin
      return 12'($urandom_range(383, 0)) - 12'd128;
    end
    case ($urandom_range(15, 0))
      0, 1:    return 12'h800;
      2, 3:    return 12'h7ff;
      4:       return 12'h000;
      5:       return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  // Draw a tap, black and white more often than the rest
  function automatic logic [9:0] draw_tap();
    case ($urandom_range(7, 0))
      0:       return 10'd0;
      1:       return 10'd1023;
      default: return 10'($urandom);
    endcase
  endfunction

  // Drive new inputs after each rising edge. The words are drawn whole
  // before they are driven, because Verilator kept only the last of several
  // nonblocking writes to parts of one wide vector in this delayed block.
  always @(posedge clk) begin
    logic [COEF_BITS-1:0] coef_draw;
    logic [12:0][29:0]    tap_draw;
    #0.2;
    narrow = 1'($urandom);
    for (int field = 0; field < 4 * 3 * NCOEF; field++) begin
      coef_draw[field*12 +: 12] = draw_coef(narrow);
    end
    for (int tap = 0; tap < 13; tap++) begin
      for (int colour = 0; colour < 3; colour++) begin
        tap_draw[tap][10*colour +: 10] = draw_tap();
      end
    end
    rst <= cycle < 4 || $urandom_range(49_999, 0) == 0;
    frame_load <= $urandom_range(15, 0) == 0;
    cfg_coef <= coef_draw;
    centre_phase <= 2'($urandom);
    taps <= tap_draw;
    tap_valid <= $urandom_range(3, 0) != 0;
    tap_flags <= 6'($urandom);
  end

  // Compare every output after every edge. A reset clears the deeper
  // pipeline one cycle ahead of the late reference, so the valid bit that
  // the reference still shows in that cycle is not expected.
  always @(negedge clk) begin
    pixel_t expected;
    expected = want;
    if (DELAY > 0 && late[DELAY].rst) begin
      expected.valid = 1'b0;
    end
    cycle++;
    if (cycle > SETTLE_CYCLES) begin
      compared++;
      if (expected.valid) begin
        valid_pixels++;
        for (int colour = 0; colour < 3; colour++) begin
          black += longint'(expected.data[10*colour +: 10] == 10'd0);
          white += longint'(expected.data[10*colour +: 10] == 10'd1023);
        end
      end
      if (got !== expected) begin
        failures++;
        if (failures <= 10) begin
          $display("filter_equiv_tb: ERROR at cycle %0d: got valid %b data %08h flags %06b, want valid %b data %08h flags %06b",
                   cycle, got.valid, got.data, got.flags, expected.valid, expected.data, expected.flags);
        end
      end
      if (compared % 1_000_000 == 0) begin
        $display("filter_equiv_tb: %0d cycles compared, %0d errors", compared, failures);
      end
    end
    if (cycle == cycles + SETTLE_CYCLES) begin
      $display("filter_equiv_tb: %0d cycles, %0d valid pixels, %0d colours at 0 and %0d at 1023",
               compared, valid_pixels, black, white);
      if (failures == 0) begin
        $display("PASS filter_equiv_tb NCOEF %0d", NCOEF);
        $finish;
      end else begin
        $display("FAIL filter_equiv_tb NCOEF %0d: %0d errors", NCOEF, failures);
        $fatal(1, "filter outputs differ");
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("filter_equiv_tb: NCOEF %0d, %0d cycles", NCOEF, cycles);
  end

endmodule
