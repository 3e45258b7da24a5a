// Front-end unit testbench

`timescale 1ns/1ps

module front_tb #(
  parameter int NCOEF = 13
);

  import front_pkg::INFLIGHT;

  localparam real CORE_PERIOD = 0.94118;
  localparam real APB_PERIOD  = 10.0;
  localparam int  COEF_BITS   = 4 * 3 * NCOEF * 12;

  // Tap offsets in the numbering of the kernel
  localparam int TAP_DX [13] = '{0, -1, 0, 1, -2, -1, 0, 1, 2, -1, 0, 1, 0};
  localparam int TAP_DY [13] = '{-2, -1, -1, -1, 0, 0, 0, 0, 0, 1, 1, 1, 2};

  typedef struct {
    int width;
    int height;
    int coef [4][3][13];
  } setting_t;

  typedef struct {
    logic [127:0] data;
    logic         sof;
    logic         eol;
    bit           last;
    bit           error;
  } beat_t;

  typedef struct {
    logic [29:0] data;
    logic [6:0]  flags;
    int          frame;
    bit          first;
  } pixel_t;

  logic clk = 1'b0;
  logic clk_apb = 1'b0;
  logic rst = 1'b1;

  // frame input stream
  logic         fbi_valid = 1'b0;
  logic         fbi_ready;
  logic [127:0] fbi_data = '0;
  logic         fbi_sof = 1'b0;
  logic         fbi_eol = 1'b0;

  // configuration, driven from the register side
  logic                 cfg_req = 1'b0;
  logic [12:0]          cfg_width = 13'd3840;
  logic [12:0]          cfg_height = 13'd2160;
  logic [COEF_BITS-1:0] cfg_coef = '0;
  logic                 cfg_ack;
  logic                 loop_load;
  logic                 frame_load;

  // between the units
  logic                 pk_room = 1'b1;
  logic                 ls_read_next;
  logic                 ls_write_next;
  logic                 ls0_write_next;
  logic                 ls_capture_next;
  logic [9:0]           ls_address_next;
  logic [119:0]         live_word;
  logic [119:0]         ls0_word;
  logic [119:0]         ls1_word;
  logic [119:0]         ls2_word;
  logic [119:0]         ls3_word;
  logic                 advance;
  logic [1:0]           phase;
  logic                 words_row2;
  logic                 words_row3;
  logic                 words_flush;
  logic                 centre_valid;
  logic                 centre_col_first;
  logic                 centre_col_second;
  logic                 centre_col_second_last;
  logic                 centre_col_last;
  logic                 centre_odd_col;
  logic                 centre_odd_row;
  logic                 centre_first_group;
  logic                 centre_last_group;
  logic                 centre_top;
  logic                 centre_bottom;
  logic                 centre_frame_last;
  logic [12:0][29:0]    taps;
  logic                 tap_valid;
  logic                 tap_odd_row;
  logic                 tap_first_group;
  logic                 tap_last_group;
  logic                 tap_top;
  logic                 tap_bottom;
  logic                 tap_frame_last;
  logic                 px_valid;
  logic [29:0]          px_data;
  logic                 px_odd_row;
  logic                 px_first_group;
  logic                 px_last_group;
  logic                 px_top;
  logic                 px_bottom;
  logic                 px_frame_last;
  logic [7:0]           cnt_fbi_err_gray;

  // bench state
  beat_t    beats [$];
  beat_t    driven;
  pixel_t   expected [$];
  setting_t reset_setting;
  int       frame_pixels [];
  int       valid_percent = 100;
  int       room_percent = 100;
  int       frames_queued = 0;
  int       pixels_checked = 0;
  int       errors_sent = 0;
  int       loop_loads = 0;
  int       frame_loads = 0;
  int       failures = 0;
  bit       hold_off = 1'b0;
  bit       room_history [8];
  longint   cycle = 0;
  longint   first_pixel_cycle = -1;
  longint   last_pixel_cycle = -1;
  logic [7:0] previous_gray = '0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;

  // Front end as the top connects it
  lsw u_lsw (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .fbi_valid              (fbi_valid),
    .fbi_ready              (fbi_ready),
    .fbi_data               (fbi_data),
    .fbi_sof                (fbi_sof),
    .fbi_eol                (fbi_eol),
    .cfg_req                (cfg_req),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_ack                (cfg_ack),
    .loop_load              (loop_load),
    .frame_load             (frame_load),
    .pk_room                (pk_room),
    .px_valid               (px_valid),
    .px_frame_last          (px_frame_last),
    .ls_read_next           (ls_read_next),
    .ls_write_next          (ls_write_next),
    .ls0_write_next         (ls0_write_next),
    .ls_capture_next        (ls_capture_next),
    .ls_address_next        (ls_address_next),
    .live_word              (live_word),
    .advance                (advance),
    .phase                  (phase),
    .words_row2             (words_row2),
    .words_row3             (words_row3),
    .words_flush            (words_flush),
    .centre_valid           (centre_valid),
    .centre_col_first       (centre_col_first),
    .centre_col_second      (centre_col_second),
    .centre_col_second_last (centre_col_second_last),
    .centre_col_last        (centre_col_last),
    .centre_odd_col         (centre_odd_col),
    .centre_odd_row         (centre_odd_row),
    .centre_first_group     (centre_first_group),
    .centre_last_group      (centre_last_group),
    .centre_top             (centre_top),
    .centre_bottom          (centre_bottom),
    .centre_frame_last      (centre_frame_last),
    .cnt_fbi_err_gray       (cnt_fbi_err_gray)
  );

  line_store u_ls0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_next    (ls_read_next),
    .write_next   (ls0_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (live_word),
    .word         (ls0_word)
  );

  line_store u_ls1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_next    (ls_read_next),
    .write_next   (ls_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls0_word),
    .word         (ls1_word)
  );

  line_store u_ls2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_next    (ls_read_next),
    .write_next   (ls_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls1_word),
    .word         (ls2_word)
  );

  line_store u_ls3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_next    (ls_read_next),
    .write_next   (ls_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls2_word),
    .word         (ls3_word)
  );

  window u_window (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .advance                (advance),
    .phase                  (phase),
    .live_word              (live_word),
    .ls0_word               (ls0_word),
    .ls1_word               (ls1_word),
    .ls2_word               (ls2_word),
    .ls3_word               (ls3_word),
    .words_row2             (words_row2),
    .words_row3             (words_row3),
    .words_flush            (words_flush),
    .centre_valid           (centre_valid),
    .centre_col_first       (centre_col_first),
    .centre_col_second      (centre_col_second),
    .centre_col_second_last (centre_col_second_last),
    .centre_col_last        (centre_col_last),
    .centre_odd_row         (centre_odd_row),
    .centre_first_group     (centre_first_group),
    .centre_last_group      (centre_last_group),
    .centre_top             (centre_top),
    .centre_bottom          (centre_bottom),
    .centre_frame_last      (centre_frame_last),
    .taps                   (taps),
    .tap_valid              (tap_valid),
    .tap_odd_row            (tap_odd_row),
    .tap_first_group        (tap_first_group),
    .tap_last_group         (tap_last_group),
    .tap_top                (tap_top),
    .tap_bottom             (tap_bottom),
    .tap_frame_last         (tap_frame_last)
  );

  filter #(
    .NCOEF (NCOEF)
  ) u_filter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .frame_load      (frame_load),
    .cfg_coef        (cfg_coef),
    .centre_phase    ({centre_odd_row, centre_odd_col}),
    .taps            (taps),
    .tap_valid       (tap_valid),
    .tap_odd_row     (tap_odd_row),
    .tap_first_group (tap_first_group),
    .tap_last_group  (tap_last_group),
    .tap_top         (tap_top),
    .tap_bottom      (tap_bottom),
    .tap_frame_last  (tap_frame_last),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_odd_row      (px_odd_row),
    .px_first_group  (px_first_group),
    .px_last_group   (px_last_group),
    .px_top          (px_top),
    .px_bottom       (px_bottom),
    .px_frame_last   (px_frame_last)
  );

  // Report a mismatch
  function automatic void fail(string message);
    failures++;
    $display("front_tb: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Build a setting: 0 identity, 1 mild random, 2 full-range random
  function automatic setting_t make_setting(int width, int height, int kind);
    setting_t setting;
    setting.width = width;
    setting.height = height;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        for (int j = 0; j < 13; j++) begin
          if (j >= NCOEF) begin
            setting.coef[p][c][j] = 0;
          end else if (kind == 0) begin
            setting.coef[p][c][j] = (j == 6) ? 1024 : 0;
          end else if (kind == 1) begin
            setting.coef[p][c][j] = (j == 6) ? $urandom_range(1400, 500) : $urandom_range(200, 0) - 100;
          end else begin
            setting.coef[p][c][j] = $urandom_range(4095, 0) - 2048;
          end
        end
      end
    end
    return setting;
  endfunction

  // Filter one pixel as the specification writes it
  function automatic logic [29:0] reference_pixel(setting_t setting, int x, int y);
    logic [29:0] result;
    int phase_index;
    phase_index = 2 * (y % 2) + (x % 2);
    for (int c = 0; c < 3; c++) begin
      longint total;
      longint level;
      total = 0;
      for (int k = 0; k < 13; k++) begin
        int tap_x;
        int tap_y;
        int index;
        int value;
        tap_x = x + TAP_DX[k];
        tap_y = y + TAP_DY[k];
        tap_x = (tap_x < 0) ? 0 : (tap_x > setting.width - 1) ? setting.width - 1 : tap_x;
        tap_y = (tap_y < 0) ? 0 : (tap_y > setting.height - 1) ? setting.height - 1 : tap_y;
        index = (k < NCOEF) ? k : 12 - k;
        value = (frame_pixels[tap_y * setting.width + tap_x] >> (10 * c)) & 1023;
        total += longint'(value) * longint'(setting.coef[phase_index][c][index]);
      end
      // Round half to even
      level = (total + 512) >>> 10;
      if (((total + 512) & 1023) == 0) begin
        level = level & ~longint'(1);
      end
      level = (level < 0) ? 0 : (level > 1023) ? 1023 : level;
      result[10*c +: 10] = 10'(level);
    end
    return result;
  endfunction

  // Queue a frame's beats and its filtered pixels. Rows past send_rows are
  // not sent, and only the first expect_pixels outputs are predicted.
  task automatic queue_frame(setting_t setting, int junk_before, bit bad_beats, int send_rows, int expect_pixels);
    int width;
    int height;
    width = setting.width;
    height = setting.height;
    frame_pixels = new[width * send_rows];
    for (int i = 0; i < width * send_rows; i++) begin
      frame_pixels[i] = 30'($urandom);
    end

    // Send beats that precede the start of frame
    for (int i = 0; i < junk_before; i++) begin
      beat_t junk;
      junk.data = {$urandom, $urandom, $urandom, $urandom};
      junk.sof = 1'b0;
      junk.eol = 1'($urandom_range(1, 0));
      junk.last = 1'b0;
      junk.error = 1'b1;
      beats.push_back(junk);
    end

    // Send the frame, breaking the framing rules on a few beats
    for (int y = 0; y < send_rows; y++) begin
      for (int column = 0; column < width / 4; column++) begin
        beat_t beat;
        beat.data[127:120] = 8'($urandom);
        for (int k = 0; k < 4; k++) begin
          beat.data[30*k +: 30] = 30'(frame_pixels[y * width + 4 * column + k]);
        end
        beat.sof = (y == 0) && (column == 0);
        beat.eol = column == width / 4 - 1;
        beat.last = (y == height - 1) && (column == width / 4 - 1);
        beat.error = 1'b0;
        if (bad_beats && (y == 1) && (column == 0)) begin
          beat.eol = 1'b1;
          beat.error = 1'b1;
        end
        if (bad_beats && (y == 2) && (column == 1)) begin
          beat.sof = 1'b1;
          beat.error = 1'b1;
        end
        if (bad_beats && (y == 2) && (column == width / 4 - 1)) begin
          beat.eol = 1'b0;
          beat.error = 1'b1;
        end
        beats.push_back(beat);
      end
    end

    // Predict the output in raster order
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width && y * width + x < expect_pixels; x++) begin
        pixel_t pixel;
        pixel.data = reference_pixel(setting, x, y);
        pixel.flags = {1'(x % 2), 1'(y % 2), x < 8, x >= width - 8, y < 2, y >= height - 2,
                       (x == width - 1) && (y == height - 1)};
        pixel.frame = frames_queued;
        pixel.first = (x == 0) && (y == 0);
        expected.push_back(pixel);
      end
    end
    frames_queued++;
  endtask

  // Commit a setting through the four-phase handshake on the register clock
  task automatic commit(setting_t setting);
    @(posedge clk_apb);
    while (cfg_ack) begin
      @(posedge clk_apb);
    end
    cfg_width <= 13'(setting.width);
    cfg_height <= 13'(setting.height);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        for (int j = 0; j < NCOEF; j++) begin
          cfg_coef[((p*3+c)*NCOEF+j)*12 +: 12] <= 12'(setting.coef[p][c][j]);
        end
      end
    end
    @(posedge clk_apb);
    cfg_req <= 1'b1;
    while (!cfg_ack) begin
      @(posedge clk_apb);
    end
    cfg_req <= 1'b0;
    while (cfg_ack) begin
      @(posedge clk_apb);
    end
  endtask

  // Wait until every beat is in and every predicted pixel is out
  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (beats.size() == 0 && expected.size() == 0 && !fbi_valid) ? quiet + 1 : 0;
      limit--;
      if (limit == 0) begin
        fail($sformatf("no progress: %0d beats and %0d pixels left", beats.size(), expected.size()));
        return;
      end
    end
  endtask

  // Reset the front end for a few cycles
  task automatic reset_front(int cycles);
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    beats.delete();
    expected.delete();
    hold_off <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    previous_gray = 8'd0;
    errors_sent = 0;
  endtask

  // Drive the frame input stream, holding each beat until it is taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fbi_valid && fbi_ready) begin
      if (driven.error) begin
        errors_sent++;
      end
      if (driven.last) begin
        hold_off <= 1'b1;
      end
    end
    if (rst) begin
      fbi_valid <= 1'b0;
    end else if (!fbi_valid || fbi_ready) begin
      if (beats.size() != 0 && $urandom_range(99, 0) < valid_percent) begin
        driven = beats.pop_front();
        fbi_valid <= 1'b1;
        fbi_data <= driven.data;
        fbi_sof <= driven.sof;
        fbi_eol <= driven.eol;
      end else begin
        fbi_valid <= 1'b0;
        fbi_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Stand in for the packer's room, and keep its recent values
  always @(posedge clk) begin
    pk_room <= $urandom_range(99, 0) < room_percent;
  end

  always @(negedge clk) begin
    for (int k = 7; k > 0; k--) begin
      room_history[k] = room_history[k-1];
    end
    room_history[0] = pk_room;
  end

  // Check the filtered pixels against the prediction
  always @(posedge clk) begin
    if (!rst && px_valid) begin
      if (expected.size() == 0) begin
        fail("unexpected pixel");
      end else begin
        pixel_t want;
        want = expected.pop_front();
        if ({px_data, px_odd_row, px_first_group, px_last_group, px_top, px_bottom, px_frame_last}
            !== {want.data, want.flags[5:0]}) begin
          fail($sformatf("frame %0d pixel %0d: got %h flags %b, want %h flags %b", want.frame, pixels_checked,
                         px_data, {px_odd_row, px_first_group, px_last_group, px_top, px_bottom,
                         px_frame_last}, want.data, want.flags[5:0]));
        end
        pixels_checked++;
      end
      if (!room_history[INFLIGHT]) begin
        fail("pixel arrived without room granted INFLIGHT cycles earlier");
      end
      if (first_pixel_cycle < 0) begin
        first_pixel_cycle = cycle;
      end
      last_pixel_cycle = cycle;
      if (px_frame_last) begin
        hold_off <= 1'b0;
      end
    end
  end

  // Check the port and unit rules in every cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (advance && !room_history[1]) begin
        fail("advance without pk_room in the cycle before");
      end
      if (hold_off && fbi_ready) begin
        fail("fbi_ready rose between the last beat of a frame and its last pixel");
      end
      if ($countones(cnt_fbi_err_gray ^ previous_gray) > 1) begin
        fail("framing error count left Gray code");
      end
      previous_gray = cnt_fbi_err_gray;
      if ($countones(u_ls0.chip_enable) > 1 || $countones(u_ls3.chip_enable) > 1) begin
        fail("more than one macro of a line store enabled");
      end
      if (loop_load) begin
        loop_loads++;
      end
      if (frame_load) begin
        frame_loads++;
        if (expected.size() != 0 && !expected[0].first) begin
          fail("frame settings loaded while a frame was in the filter");
        end
      end
    end
  end

  // Convert the framing error count
  function automatic int error_count();
    logic [7:0] binary;
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(cnt_fbi_err_gray >> i);
    end
    return int'(binary);
  endfunction

  function automatic void check_errors(string test);
    if (error_count() != (errors_sent % 256)) begin
      fail($sformatf("%s: framing error count %0d, want %0d", test, error_count(), errors_sent % 256));
    end
  endfunction

  // Measure the pixel rate of one frame with the stream and the room held at 1
  task automatic measure_frame(setting_t setting, string test);
    longint cycles;
    first_pixel_cycle = -1;
    queue_frame(setting, 0, 1'b0, setting.height, setting.width * setting.height);
    wait_idle(20 * setting.width * (setting.height + 4));
    cycles = last_pixel_cycle - first_pixel_cycle + 1;
    $display("front_tb: %s: %0d pixels in %0d cycles", test, setting.width * setting.height, cycles);
    if (cycles != setting.width * setting.height) begin
      fail($sformatf("%s: %0d bubbles", test, cycles - setting.width * setting.height));
    end
  endtask

  initial begin
    setting_t setting;
    setting_t next_setting;
    int width;
    int height;
    int frames_before;
    int loads_before;
    bit committed;

    reset_setting = make_setting(3840, 2160, 0);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    $display("front_tb: NCOEF %0d, INFLIGHT %0d", NCOEF, INFLIGHT);

    // Start a frame in the reset geometry and filter, then reset mid-frame
    $display("front_tb: reset geometry and identity filter, then reset in mid-frame");
    queue_frame(reset_setting, 0, 1'b0, 4, 2 * 3840 - 4);
    while (expected.size() != 0 && failures == 0) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    reset_front(5);
    if (loop_loads != 0 || frame_loads != 0 || cfg_ack) begin
      fail("commit activity without a request");
    end

    // Small frame with identity coefficients
    $display("front_tb: 16x4 frame, identity");
    setting = make_setting(16, 4, 0);
    commit(setting);
    queue_frame(setting, 0, 1'b0, 4, setting.width * setting.height);
    wait_idle(10000);
    if (loop_loads != 1 || frame_loads != 1) begin
      fail($sformatf("one commit gave %0d loop loads and %0d frame loads", loop_loads, frame_loads));
    end

    // Random pixels and coefficients
    $display("front_tb: 16x4 and 24x6 frames, random coefficients");
    setting = make_setting(16, 4, 2);
    commit(setting);
    queue_frame(setting, 0, 1'b0, 4, setting.width * setting.height);
    wait_idle(10000);
    setting = make_setting(24, 6, 1);
    commit(setting);
    queue_frame(setting, 0, 1'b0, 6, setting.width * setting.height);
    wait_idle(10000);

    // Stalls on both sides, frames back to back
    $display("front_tb: stalls and back-to-back frames");
    valid_percent = 60;
    room_percent = 55;
    for (int i = 0; i < 6; i++) begin
      width = 8 * $urandom_range(12, 2);
      height = 2 * $urandom_range(5, 2);
      setting = make_setting(width, height, 1 + i % 2);
      commit(setting);
      for (int n = 0; n < 3; n++) begin
        queue_frame(setting, 0, 1'b0, height, setting.width * setting.height);
      end
      wait_idle(200000);
      $display("front_tb: %0dx%0d done, %0d pixels checked", width, height, pixels_checked);
    end

    // Framing errors: beats before the start, a stray sof and wrong eols
    $display("front_tb: framing errors");
    valid_percent = 80;
    room_percent = 90;
    setting = make_setting(32, 6, 1);
    commit(setting);
    queue_frame(setting, 3, 1'b1, 6, setting.width * setting.height);
    queue_frame(setting, 0, 1'b0, 6, setting.width * setting.height);
    wait_idle(50000);
    check_errors("framing");
    $display("front_tb: %0d framing errors sent and counted", errors_sent);

    // Commit new geometry and coefficients in mid-frame: they apply from the next frame on
    $display("front_tb: commit during a frame");
    setting = make_setting(64, 8, 1);
    next_setting = make_setting(48, 6, 2);
    commit(setting);
    frames_before = frame_loads;
    queue_frame(setting, 0, 1'b0, 8, setting.width * setting.height);
    queue_frame(next_setting, 0, 1'b0, 6, next_setting.width * next_setting.height);
    while (pixels_checked == 0 || expected.size() > 64 * 8 + 48 * 6 - 40) begin
      @(posedge clk);
    end
    commit(next_setting);
    wait_idle(50000);
    if (frame_loads != frames_before + 1) begin
      fail("mid-frame commit was not taken once");
    end

    // Core reset while a commit waits for the frame boundary
    $display("front_tb: core reset with a commit pending");
    setting = make_setting(40, 6, 1);
    queue_frame(next_setting, 0, 1'b0, 6, next_setting.width * next_setting.height);
    while (expected.size() > 48 * 6 - 100) begin
      @(posedge clk);
    end
    loads_before = loop_loads;
    committed = 1'b0;
    fork
      begin
        commit(setting);
        committed = 1'b1;
      end
    join_none
    repeat (100) @(posedge clk);
    if (cfg_ack || loop_loads != loads_before + 1) begin
      fail("pending commit not seen as pending");
    end
    reset_front(20);
    wait (loop_loads == loads_before + 2);
    repeat (100) @(posedge clk);
    queue_frame(setting, 0, 1'b0, 6, setting.width * setting.height);
    wait_idle(50000);
    wait (committed);

    // Request withdrawn before the boundary, as a register reset does: the
    // loop settings were taken, the frame settings are not
    $display("front_tb: commit withdrawn before the frame boundary");
    setting = make_setting(40, 6, 2);
    next_setting = make_setting(48, 4, 1);
    commit(setting);
    loads_before = loop_loads;
    frames_before = frame_loads;
    queue_frame(setting, 0, 1'b0, 6, setting.width * setting.height);
    while (expected.size() > 40 * 6 - 20) begin
      @(posedge clk);
    end
    @(posedge clk_apb);
    cfg_width <= 13'(next_setting.width);
    cfg_height <= 13'(next_setting.height);
    cfg_req <= 1'b1;
    wait (loop_loads == loads_before + 1);
    @(posedge clk_apb);
    cfg_req <= 1'b0;
    queue_frame(setting, 0, 1'b0, 6, setting.width * setting.height);
    wait_idle(50000);
    if (frame_loads != frames_before || cfg_ack) begin
      fail("withdrawn commit loaded frame settings");
    end

    // Line rate across line ends at full width
    $display("front_tb: 3840-pixel lines with the stream and room held at 1");
    valid_percent = 100;
    room_percent = 100;
    setting = make_setting(3840, 4, 1);
    commit(setting);
    measure_frame(setting, "3840x4");
    setting = make_setting(4096, 4, 2);
    commit(setting);
    measure_frame(setting, "4096x4");
    setting = make_setting(16, 4, 1);
    commit(setting);
    measure_frame(setting, "16x4");

    $display("front_tb: %0d pixels checked", pixels_checked);
    if (failures == 0 && pixels_checked > 0) begin
      $display("PASS front_tb NCOEF %0d", NCOEF);
    end else begin
      $display("FAIL front_tb NCOEF %0d: %0d errors", NCOEF, failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL front_tb: watchdog");
    $finish;
  end

endmodule
