// Filter window of the wide line stores

module window_w256 (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // advance and slot phase
  input  logic              advance,
  input  logic [2:0]        phase,

  // words of the current slot
  input  logic [29:0]       live_pixel,
  input  logic [239:0]      ls0_word,
  input  logic [239:0]      ls1_word,
  input  logic [239:0]      ls2_word,
  input  logic [239:0]      ls3_word,
  input  logic              words_row2,
  input  logic              words_row3,
  input  logic              words_flush,

  // centre pixel of the tap load in this cycle
  input  logic              centre_valid,
  input  logic              centre_col_first,
  input  logic              centre_col_second,
  input  logic              centre_col_second_last,
  input  logic              centre_col_last,
  input  logic              centre_odd_row,
  input  logic              centre_first_group,
  input  logic              centre_last_group,
  input  logic              centre_top,
  input  logic              centre_bottom,
  input  logic              centre_frame_last,

  // tap registers, numbered as the taps of the kernel
  output logic [12:0][29:0] taps,
  output logic              tap_valid,
  output logic              tap_odd_row,
  output logic              tap_first_group,
  output logic              tap_last_group,
  output logic              tap_top,
  output logic              tap_bottom,
  output logic              tap_frame_last
);

  logic [2:0]  pick;
  logic [29:0] live_feed;
  logic [29:0] ls0_feed;
  logic [29:0] ls1_feed;
  logic [29:0] ls2_feed;
  logic [29:0] ls3_feed;

  // Pixel runs, newest first. When the taps take centre x, element k holds column x+2-k.
  logic [29:0] live_line [3];
  logic [29:0] ls0_line [4];
  logic [29:0] ls1_line [5];
  logic [29:0] ls2_line [4];
  logic [29:0] ls3_line [3];

  // Tap registers of each row
  logic [29:0] live_tap;
  logic [29:0] ls0_taps [3];
  logic [29:0] ls1_taps [5];
  logic [29:0] ls2_taps [3];
  logic [29:0] ls3_tap;

  logic live_clock;
  logic ls0_clock;
  logic ls1_clock;
  logic ls2_clock;
  logic ls3_clock;

  // Pick the pixel of the word that enters in this advance
  assign pick = phase + 3'd6;

  // Replicate the bottom row in the flush rows and row 0 above the frame
  always_comb begin
    live_feed = words_flush ? ls0_word[30*pick +: 30] : live_pixel;
    ls0_feed  = ls0_word[30*pick +: 30];
    ls1_feed  = ls1_word[30*pick +: 30];
    ls2_feed  = words_row2 ? ls1_word[30*pick +: 30] : ls2_word[30*pick +: 30];
    if (words_row2) begin
      ls3_feed = ls1_word[30*pick +: 30];
    end else if (words_row3) begin
      ls3_feed = ls2_word[30*pick +: 30];
    end else begin
      ls3_feed = ls3_word[30*pick +: 30];
    end
  end

  // Gate each row of the window with the advance
  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (live_clock)
  );

  clock_gate u_ls0_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (ls0_clock)
  );

  clock_gate u_ls1_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (ls1_clock)
  );

  clock_gate u_ls2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (ls2_clock)
  );

  clock_gate u_ls3_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (ls3_clock)
  );

  // Shift row y-4 and load tap 0
  always_ff @(posedge ls3_clock) begin
    ls3_line[0] <= ls3_feed;
    ls3_line[1] <= ls3_line[0];
    ls3_line[2] <= ls3_line[1];
    ls3_tap     <= ls3_line[2];
  end

  // Shift row y-3 and load taps 1 to 3, clamped at the side edges
  always_ff @(posedge ls2_clock) begin
    ls2_line[0] <= ls2_feed;
    for (int k = 1; k < 4; k++) begin
      ls2_line[k] <= ls2_line[k-1];
    end
    ls2_taps[0] <= centre_col_first ? ls2_line[2] : ls2_line[3];
    ls2_taps[1] <= ls2_line[2];
    ls2_taps[2] <= centre_col_last ? ls2_line[2] : ls2_line[1];
  end

  // Shift row y-2, which holds the centre, and load taps 4 to 8
  always_ff @(posedge ls1_clock) begin
    ls1_line[0] <= ls1_feed;
    for (int k = 1; k < 5; k++) begin
      ls1_line[k] <= ls1_line[k-1];
    end
    if (centre_col_first) begin
      ls1_taps[0] <= ls1_line[2];
    end else if (centre_col_second) begin
      ls1_taps[0] <= ls1_line[3];
    end else begin
      ls1_taps[0] <= ls1_line[4];
    end
    ls1_taps[1] <= centre_col_first ? ls1_line[2] : ls1_line[3];
    ls1_taps[2] <= ls1_line[2];
    ls1_taps[3] <= centre_col_last ? ls1_line[2] : ls1_line[1];
    if (centre_col_last) begin
      ls1_taps[4] <= ls1_line[2];
    end else if (centre_col_second_last) begin
      ls1_taps[4] <= ls1_line[1];
    end else begin
      ls1_taps[4] <= ls1_line[0];
    end
    tap_odd_row     <= centre_odd_row;
    tap_first_group <= centre_first_group;
    tap_last_group  <= centre_last_group;
    tap_top         <= centre_top;
    tap_bottom      <= centre_bottom;
    tap_frame_last  <= centre_frame_last;
  end

  // Shift row y-1 and load taps 9 to 11
  always_ff @(posedge ls0_clock) begin
    ls0_line[0] <= ls0_feed;
    for (int k = 1; k < 4; k++) begin
      ls0_line[k] <= ls0_line[k-1];
    end
    ls0_taps[0] <= centre_col_first ? ls0_line[2] : ls0_line[3];
    ls0_taps[1] <= ls0_line[2];
    ls0_taps[2] <= centre_col_last ? ls0_line[2] : ls0_line[1];
  end

  // Shift the live row y and load tap 12
  always_ff @(posedge live_clock) begin
    live_line[0] <= live_feed;
    live_line[1] <= live_line[0];
    live_line[2] <= live_line[1];
    live_tap     <= live_line[2];
  end

  assign taps[0]  = ls3_tap;
  assign taps[1]  = ls2_taps[0];
  assign taps[2]  = ls2_taps[1];
  assign taps[3]  = ls2_taps[2];
  assign taps[4]  = ls1_taps[0];
  assign taps[5]  = ls1_taps[1];
  assign taps[6]  = ls1_taps[2];
  assign taps[7]  = ls1_taps[3];
  assign taps[8]  = ls1_taps[4];
  assign taps[9]  = ls0_taps[0];
  assign taps[10] = ls0_taps[1];
  assign taps[11] = ls0_taps[2];
  assign taps[12] = live_tap;

  // Mark a tap load of a pixel inside the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= advance & centre_valid;
    end
  end

endmodule
