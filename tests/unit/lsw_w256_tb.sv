// Wide line-store writer unit testbench

`timescale 1ns/1ps

module lsw_w256_tb;

  localparam real CORE_PERIOD = 0.83333;
  localparam real APB_PERIOD  = 10.0;

  typedef struct {
    logic [127:0] data;
    logic         sof;
    logic         eol;
    bit           error;
    bit           last;
  } beat_t;

  // One frame as sent: its geometry, the data bits of every beat, the bad
  // beats sent before it and the bad beats before each of its own
  class frame_c;
    int           number;
    int           width;
    int           height;
    logic [119:0] beats [];
    int           errors_before;
    int           bad_before [];

    function new(int number, int width, int height);
      this.number = number;
      this.width = width;
      this.height = height;
      beats = new[width / 4 * height];
      bad_before = new[width / 4 * height + 1];
      foreach (beats[i]) begin
        beats[i] = {$urandom, $urandom, $urandom, $urandom};
      end
    endfunction

    function logic [29:0] pixel(int index);
      return beats[index / 4][30 * (index % 4) +: 30];
    endfunction

    function logic [239:0] word(int row, int column);
      return {beats[row * width / 4 + 2 * column + 1], beats[row * width / 4 + 2 * column]};
    endfunction
  endclass

  logic clk = 1'b0;
  logic clk_apb = 1'b0;
  logic rst = 1'b1;

  // frame input stream
  logic         fbi_valid = 1'b0;
  logic         fbi_ready;
  logic [127:0] fbi_data = '0;
  logic         fbi_sof = 1'b0;
  logic         fbi_eol = 1'b0;

  // configuration
  logic         cfg_req = 1'b0;
  logic [12:0]  cfg_width = 13'd3840;
  logic [12:0]  cfg_height = 13'd2160;
  logic         cfg_ack;
  logic         loop_load;
  logic         frame_load;

  // packer and filter side
  logic         pk_room = 1'b1;
  logic         px_valid = 1'b0;
  logic         px_frame_last = 1'b0;

  // line stores and window
  logic         ls_read_next;
  logic         ls_write_next;
  logic         ls0_write_next;
  logic         ls_capture_next;
  logic [8:0]   ls_address_next;
  logic [239:0] ls0_write_word;
  logic [29:0]  live_pixel;
  logic [239:0] ls_word [4];
  logic         advance;
  logic [2:0]   phase;
  logic         words_row2;
  logic         words_row3;
  logic         words_flush;
  logic         centre_valid;
  logic         centre_col_first;
  logic         centre_col_second;
  logic         centre_col_second_last;
  logic         centre_col_last;
  logic         centre_odd_col;
  logic         centre_odd_row;
  logic         centre_first_group;
  logic         centre_last_group;
  logic         centre_top;
  logic         centre_bottom;
  logic         centre_frame_last;
  logic [7:0]   cnt_fbi_err_gray;

  // stimulus
  beat_t      beats [$];
  beat_t      driven;
  frame_c     sent [$];
  int         frames_made = 0;
  int         valid_percent = 100;
  int         room_percent = 100;
  int         errors_sent = 0;
  int         errors_queued = 0;
  int         commits = 0;
  int         px_delay = 0;
  bit         hold_off = 1'b0;

  // frame being followed
  frame_c     current;
  longint     position = 0;
  bit         tail_done = 1'b0;

  // line-store actions of this cycle, from last cycle's controls
  bit         read_now = 1'b0;
  bit         write_now = 1'b0;
  bit         write0_now = 1'b0;
  bit         capture_now = 1'b0;
  int         address_now = 0;
  bit         read_before = 1'b0;

  // rate measurement over rows 1 to 4
  bit         measuring = 1'b0;
  longint     measure_start = 0;
  longint     measure_end = 0;
  int         measure_beats = 0;
  bit         measured = 1'b0;

  // tallies
  longint     cycle = 0;
  int         failures = 0;
  int         frames_done = 0;
  int         ls0_writes = 0;
  int         store_writes = 0;
  int         live_checks = 0;
  int         word_checks = 0;
  int         repeated_reads = 0;
  int         stalls = 0;
  int         loop_loads = 0;
  int         frame_loads = 0;
  int         tail_length = -1;
  bit         room_before = 1'b0;
  logic [7:0] previous_gray = '0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;

  // Writer and the four line stores as the top connects them
  lsw_w256 u_dut (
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
    .ls0_write_word         (ls0_write_word),
    .live_pixel             (live_pixel),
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

  for (genvar k = 0; k < 4; k++) begin : g_store
    line_store_w256 u_store (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .read_next    (ls_read_next),
      .write_next   ((k == 0) ? ls0_write_next : ls_write_next),
      .capture_next (ls_capture_next),
      .address_next (ls_address_next),
      .write_word   ((k == 0) ? ls0_write_word : ls_word[(k + 3) % 4]),
      .word         (ls_word[k])
    );
  end

  function automatic void fail(string message);
    failures++;
    $display("lsw_w256_tb: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int error_count();
    logic [7:0] binary;
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(cnt_fbi_err_gray >> i);
    end
    return int'(binary);
  endfunction

  // Queue a frame's beats. Faults: a list of beat indices and the rule each
  // breaks (1 sof, 2 eol flipped, 3 both). Only the first send_beats go out.
  task automatic queue_frame(int width, int height, int junk_before, int fault_beats [$],
                             int fault_kinds [$], int send_beats = -1);
    frame_c frame;
    int     row_beats;
    frame = new(frames_made, width, height);
    frames_made++;
    row_beats = width / 4;
    if (send_beats < 0) begin
      send_beats = row_beats * height;
    end
    errors_queued += junk_before;
    frame.errors_before = errors_queued;
    for (int i = 0; i < junk_before; i++) begin
      beat_t junk;
      junk.data = {$urandom, $urandom, $urandom, $urandom};
      junk.sof = 1'b0;
      junk.eol = 1'($urandom);
      junk.error = 1'b1;
      junk.last = 1'b0;
      beats.push_back(junk);
    end
    for (int i = 0; i < send_beats; i++) begin
      beat_t beat;
      beat.data = {8'($urandom), frame.beats[i]};
      beat.sof = i == 0;
      beat.eol = i % row_beats == row_beats - 1;
      beat.error = 1'b0;
      beat.last = i == row_beats * height - 1;
      foreach (fault_beats[f]) begin
        if (fault_beats[f] == i) begin
          beat.sof ^= fault_kinds[f][0];
          beat.eol ^= fault_kinds[f][1];
          beat.error = 1'b1;
        end
      end
      frame.bad_before[i + 1] = frame.bad_before[i] + beat.error;
      errors_queued += beat.error;
      beats.push_back(beat);
    end
    sent.push_back(frame);
  endtask

  task automatic queue_clean(int width, int height, int count = 1);
    repeat (count) queue_frame(width, height, 0, {}, {});
  endtask

  // Commit a geometry through the four-phase handshake on the register clock
  task automatic commit(int width, int height);
    @(posedge clk_apb);
    while (cfg_ack) begin
      @(posedge clk_apb);
    end
    cfg_width <= 13'(width);
    cfg_height <= 13'(height);
    @(posedge clk_apb);
    cfg_req <= 1'b1;
    while (!cfg_ack) begin
      @(posedge clk_apb);
    end
    cfg_req <= 1'b0;
    while (cfg_ack) begin
      @(posedge clk_apb);
    end
    commits++;
  endtask

  // Wait until every beat is in and every frame has ended
  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (beats.size() == 0 && sent.size() == 0 && current == null && !fbi_valid) ? quiet + 1 : 0;
      limit--;
      if (limit == 0) begin
        fail($sformatf("no progress: %0d beats and %0d frames left", beats.size(), sent.size()));
        return;
      end
    end
  endtask

  // Wait until the last queued beat has been taken
  task automatic wait_sent(int limit);
    while (beats.size() != 0 || fbi_valid) begin
      @(posedge clk);
      limit--;
      if (limit == 0) begin
        fail($sformatf("beats not taken: %0d left", beats.size()));
        return;
      end
    end
  endtask

  task automatic check_errors(string test);
    if (error_count() != errors_sent) begin
      fail($sformatf("%s: framing error count %0d, want %0d", test, error_count(), errors_sent));
    end
  endtask

  // Reset the writer, dropping everything in flight
  task automatic reset_core(int cycles);
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    beats.delete();
    sent.delete();
    errors_queued = 0;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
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
      if (measuring) begin
        measure_beats++;
      end
    end
    if (rst) begin
      fbi_valid <= 1'b0;
      hold_off <= 1'b0;
      errors_sent = 0;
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
        fbi_sof <= 1'($urandom);
        fbi_eol <= 1'($urandom);
      end
    end
  end

  // Stand in for the packer's room and the filter's last pixel, with stray px flags
  always @(posedge clk) begin
    pk_room <= $urandom_range(99, 0) < room_percent;
    px_valid <= 1'b0;
    px_frame_last <= 1'b0;
    if (rst) begin
      px_delay = 0;
    end else if (px_delay == 1) begin
      px_valid <= 1'b1;
      px_frame_last <= 1'b1;
      px_delay = 0;
    end else begin
      if (px_delay > 1) begin
        px_delay--;
      end
      case ($urandom_range(9, 0))
        0: px_valid <= 1'b1;
        1: px_frame_last <= 1'b1;
        default: ;
      endcase
    end
  end

  // Follow the frame and the slot, and check the writer in every cycle
  always @(posedge clk) begin
    longint slot_end;
    longint live_end;
    int     words;
    int     column;
    int     row;
    int     step;
    bit     in_slot;
    bit     want_write;
    bit     want_write0;
    bit     want_capture;
    bit     may_read;

    if (rst) begin
      if (fbi_ready) begin
        fail("fbi_ready during reset");
      end
      current = null;
      position = 0;
      tail_done = 1'b0;
      read_now = 1'b0;
      write_now = 1'b0;
      write0_now = 1'b0;
      capture_now = 1'b0;
      read_before = 1'b0;
      previous_gray = 8'd0;
    end else begin
      // Start the next frame at its first advance
      if (advance && current == null) begin
        if (sent.size() == 0) begin
          fail("advance without a frame");
        end else begin
          current = sent.pop_front();
          position = 0;
          tail_done = 1'b0;
        end
      end

      // Place this cycle in the slot: the advance's own step, or the next one while stalled
      words = (current == null) ? 2 : current.width / 8;
      slot_end = (current == null) ? 8 : longint'(current.width) * (current.height + 2);
      live_end = (current == null) ? 0 : longint'(current.width) * current.height;
      in_slot = !tail_done && position < slot_end;
      step = int'(position % 8);
      column = int'((position / 8) % words);
      row = (current == null) ? 0 : int'(position / current.width);
      want_write = advance && in_slot && step == 2;
      want_write0 = advance && position < live_end && step == 7;
      want_capture = advance && in_slot && step == 1;
      may_read = in_slot && ((advance && step == 0) || (!advance && step == 1));

      // Check the order of the line-store actions
      if (write_now != want_write) begin
        fail($sformatf("line stores 1 to 3 write %0d at step %0d of row %0d, want %0d", write_now, step, row,
                       want_write));
      end
      if (write0_now != want_write0) begin
        fail($sformatf("line store 0 writes %0d at step %0d of row %0d, want %0d", write0_now, step, row,
                       want_write0));
      end
      if (capture_now != want_capture) begin
        fail($sformatf("capture %0d at step %0d of row %0d, want %0d", capture_now, step, row, want_capture));
      end
      if (read_now && !may_read) begin
        fail($sformatf("read at step %0d of row %0d, advance %0d", step, row, advance));
      end
      if (advance && in_slot && step == 0 && !read_now) begin
        fail($sformatf("no read at step 0 of row %0d column %0d", row, column));
      end
      if (capture_now && !read_before) begin
        fail("capture without a read in the cycle before");
      end
      if (read_now && (write_now || write0_now)) begin
        fail("read and write in one cycle");
      end
      if ((read_now || write_now || write0_now || capture_now) && address_now != column) begin
        fail($sformatf("line-store address %0d at column %0d", address_now, column));
      end
      if (read_now && !advance) begin
        repeated_reads++;
      end

      // Check the live word written into line store 0
      if (write0_now && want_write0) begin
        ls0_writes++;
        if (ls0_write_word !== current.word(row, column)) begin
          fail($sformatf("frame %0d row %0d word %0d: line store 0 gets %h, want %h", current.number, row,
                         column, ls0_write_word, current.word(row, column)));
        end
      end
      if (write_now && want_write) begin
        store_writes++;
      end

      // Check the captured words: store k holds row r-1-k, the bottom row in the flush rows
      if (advance && in_slot && step == 2) begin
        for (int k = 0; k < 4; k++) begin
          int source;
          source = row - 1 - k;
          if (source >= 0) begin
            source = (source > current.height - 1) ? current.height - 1 : source;
            word_checks++;
            if (ls_word[k] !== current.word(source, column)) begin
              fail($sformatf("frame %0d row %0d word %0d: line store %0d gives %h, want row %0d %h",
                             current.number, row, column, k, ls_word[k], source, current.word(source, column)));
            end
          end
        end
      end

      if (advance) begin
        // Check that an advance had room and a frame
        if (!room_before) begin
          fail("advance without pk_room in the cycle before");
        end
        if (current != null && tail_done) begin
          fail("advance after the last centre of the frame");
        end
        if (in_slot && phase !== 3'(step)) begin
          fail($sformatf("phase %0d at step %0d", phase, step));
        end

        // Check that the bad beats of the last word are counted by the next slot
        if (current != null && step == 0 && position > 0 && position <= live_end) begin
          int words_done;
          words_done = int'(position / 8);
          if (error_count() < current.errors_before + current.bad_before[2 * words_done]) begin
            fail($sformatf("frame %0d: framing error count %0d after word %0d, want %0d", current.number,
                           error_count(), words_done - 1,
                           current.errors_before + current.bad_before[2 * words_done]));
          end
        end

        // Check the live pixel, two advances behind the row
        if (current != null && position >= 2 && position < live_end + 2) begin
          live_checks++;
          if (live_pixel !== current.pixel(int'(position - 2))) begin
            fail($sformatf("frame %0d pixel %0d (row %0d x %0d): live pixel %h, want %h", current.number,
                           position - 2, (position - 2) / current.width, (position - 2) % current.width,
                           live_pixel, current.pixel(int'(position - 2))));
          end
        end

        // Measure the advances of rows 1 to 4
        if (measuring && current != null && position == current.width) begin
          measure_start = cycle;
          measure_beats = 0;
        end
        if (measuring && current != null && position == 5 * current.width - 1) begin
          measure_end = cycle;
          measuring = 1'b0;
          measured = 1'b1;
        end

        // End the frame at its last centre
        if (current != null && centre_frame_last) begin
          if (position < slot_end) begin
            fail($sformatf("last centre at step %0d of the slots", position));
          end else begin
            tail_length = int'(position - slot_end + 1);
            tail_done = 1'b1;
            if (error_count() != errors_sent) begin
              fail($sformatf("frame %0d: framing error count %0d at its end, want %0d", current.number,
                             error_count(), errors_sent));
            end
            px_delay = $urandom_range(20, 2);
          end
        end else if (current != null && position >= slot_end + 16) begin
          fail("no last centre 16 advances after the flush rows");
        end
        position++;
      end else if (current != null && in_slot) begin
        stalls++;
      end

      // Close the frame when the filter gives its last pixel
      if (px_valid && px_frame_last && current != null && tail_done) begin
        current = null;
        frames_done++;
        hold_off <= 1'b0;
      end

      // Check the input port and the error count
      if (hold_off && fbi_ready) begin
        fail("fbi_ready between the last beat of a frame and its last pixel");
      end
      if ($countones(cnt_fbi_err_gray ^ previous_gray) > 1) begin
        fail("framing error count left Gray code");
      end
      if (error_count() > errors_sent) begin
        fail($sformatf("framing error count %0d ahead of the %0d bad beats sent", error_count(), errors_sent));
      end
      previous_gray = cnt_fbi_err_gray;

      // Check the commit outputs
      if (loop_load) begin
        loop_loads++;
      end
      if (frame_load) begin
        frame_loads++;
        if (current != null) begin
          fail("geometry loaded inside a frame");
        end
      end

      read_before = read_now;
      read_now = ls_read_next && !ls_write_next && !ls0_write_next;
      write_now = ls_write_next;
      write0_now = ls0_write_next;
      capture_now = ls_capture_next;
      address_now = int'(ls_address_next);
      if (ls_read_next && (ls_write_next || ls0_write_next)) begin
        fail("read and write given together");
      end
    end
    room_before = pk_room;
  end

  // Run a frame and count the missing advances in rows 1 to 4
  task automatic measure_frame(int width, int height, int valid = 100, int missing_limit = 1);
    longint cycles;
    valid_percent = valid;
    room_percent = 100;
    measured = 1'b0;
    measuring = 1'b1;
    queue_clean(width, height);
    wait_idle(40 * width * (height + 4));
    if (!measured) begin
      fail($sformatf("%0dx%0d: no rate measured", width, height));
      return;
    end
    cycles = measure_end - measure_start + 1;
    $display("lsw_w256_tb: %0dx%0d, valid %0d%%: %0d advances of rows 1 to 4 in %0d cycles, %0d beats taken",
             width, height, valid, 4 * width, cycles, measure_beats);
    if (cycles - 4 * width > missing_limit) begin
      fail($sformatf("%0dx%0d: %0d missing advances in four lines, limit %0d", width, height, cycles - 4 * width,
                     missing_limit));
    end
    if (valid == 100 && (measure_beats < width - 2 || measure_beats > width + 2)) begin
      fail($sformatf("%0dx%0d: %0d beats taken in four lines, want %0d", width, height, measure_beats, width));
    end
  endtask

  initial begin
    int width;
    int height;
    int loads_before;
    int row_beats;

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if (error_count() != 0 || cfg_ack || loop_load || frame_load) begin
      fail("count or commit outputs not clear after reset");
    end

    // Start a frame in the reset geometry, then reset with one beat of a word in the slice
    $display("lsw_w256_tb: reset geometry, one row, then a core reset with half a word in the slice");
    valid_percent = 70;
    room_percent = 80;
    queue_frame(3840, 2160, 2, {}, {}, 3840 / 4 + 1);
    wait_sent(20000);
    repeat (200) @(posedge clk);
    if (ls0_writes != 480) begin
      fail($sformatf("%0d words written in the first 3840-pixel row, want 480", ls0_writes));
    end
    check_errors("pre-frame beats");
    reset_core(5);
    @(posedge clk);
    if (error_count() != 0) begin
      fail("framing error count not cleared by the core reset");
    end

    // Smallest geometry after the reset: no stale beat may join the first word
    $display("lsw_w256_tb: 16x4 frame after the reset");
    commit(16, 4);
    if (loop_loads != 1 || frame_loads != 1) begin
      fail($sformatf("one commit gave %0d loop loads and %0d frame loads", loop_loads, frame_loads));
    end
    valid_percent = 100;
    room_percent = 100;
    queue_clean(16, 4);
    wait_idle(5000);
    check_errors("16x4 after reset");

    // Rate of 16-pixel lines and of 4096-pixel lines across both macros
    $display("lsw_w256_tb: rate with the stream and the room held at 1");
    commit(16, 6);
    measure_frame(16, 6);
    commit(4096, 6);
    measure_frame(4096, 6);
    commit(2064, 6);
    measure_frame(2064, 6);

    // Rate with a source that offers a beat in about half of its cycles. Allow
    // 0.5% lost advances: a slice that holds the next slot's first beat loses
    // about a tenth of that, and one that waits for both beats to leave loses
    // three to four times as much.
    $display("lsw_w256_tb: rate with a pausing source");
    commit(3840, 6);
    measure_frame(3840, 6, 50, 4 * 3840 / 200);

    // Back-to-back frames of 16-pixel lines, stalls on both sides
    $display("lsw_w256_tb: back-to-back 16-pixel frames with stalls");
    commit(16, 4);
    valid_percent = 60;
    room_percent = 55;
    queue_clean(16, 4, 4);
    wait_idle(20000);
    commit(16, 8);
    valid_percent = 100;
    room_percent = 100;
    queue_clean(16, 8, 3);
    wait_idle(20000);

    // Random geometries, three frames each, random pauses and stalls
    $display("lsw_w256_tb: random geometries with pauses and stalls");
    for (int i = 0; i < 8; i++) begin
      width = (i == 0) ? 2056 : 8 * $urandom_range(40, 2);
      height = 2 * $urandom_range(5, 2);
      valid_percent = (i % 3 == 2) ? 100 : $urandom_range(90, 30);
      room_percent = (i % 3 == 1) ? 100 : $urandom_range(90, 30);
      commit(width, height);
      queue_clean(width, height, 3);
      wait_idle(100 * width * (height + 4) * 3);
      $display("lsw_w256_tb: %0dx%0d, valid %0d%%, room %0d%%: %0d frames done, %0d stalls, %0d repeated reads",
               width, height, valid_percent, room_percent, frames_done, stalls, repeated_reads);
    end
    check_errors("random geometries");

    // Framing errors on either beat, and beats before the sof
    $display("lsw_w256_tb: framing errors");
    commit(16, 4);
    valid_percent = 80;
    room_percent = 80;
    // sof beat with eol, stray sof on a first beat, eol on a mid-row second beat,
    // missing eol at a row end, both flags on a first beat and on a second beat
    queue_frame(16, 4, 3, {0, 4, 5, 11, 12, 13}, {2, 1, 2, 2, 3, 3});
    queue_clean(16, 4);
    wait_idle(20000);
    check_errors("framing, 16x4");
    $display("lsw_w256_tb: %0d framing errors sent and counted", errors_sent);
    commit(40, 6);
    row_beats = 10;
    // first beats: stray sof, eol mid-row; second beats: stray sof, eol mid-row, missing eol at the last beat
    queue_frame(40, 6, 1, {row_beats + 2, 2 * row_beats + 4, 3 * row_beats + 1, 3 * row_beats + 3, 6 * row_beats - 1},
                {1, 2, 1, 2, 2});
    wait_idle(20000);
    check_errors("framing, 40x6");
    $display("lsw_w256_tb: %0d framing errors sent and counted", errors_sent);

    // Core reset in mid-frame with half a word in the slice, then the reset geometry is back
    $display("lsw_w256_tb: core reset in mid-frame with half a word in the slice");
    commit(64, 6);
    valid_percent = 50;
    room_percent = 60;
    queue_frame(64, 6, 0, {3}, {2}, 2 * 16 + 5);
    wait_sent(5000);
    repeat (60) @(posedge clk);
    reset_core(8);
    repeat (2) @(posedge clk);
    check_errors("after the core reset");
    loads_before = frame_loads;
    commit(64, 6);
    if (frame_loads != loads_before + 1) begin
      fail("commit after the core reset not taken once");
    end
    queue_clean(64, 6, 2);
    wait_idle(40000);
    check_errors("frames after the core reset");

    // Core reset with the slice full: the room is withheld while the source stays valid
    $display("lsw_w256_tb: core reset with the slice full");
    commit(32, 4);
    valid_percent = 100;
    room_percent = 0;
    queue_clean(32, 4);
    repeat (200) @(posedge clk);
    $display("lsw_w256_tb: %0d beats in the slice", 32 - beats.size() - fbi_valid);
    if (32 - beats.size() - fbi_valid < 2) begin
      fail("slice not filled before the reset");
    end
    reset_core(8);
    room_percent = 70;
    valid_percent = 70;
    commit(32, 4);
    queue_clean(32, 4, 2);
    wait_idle(20000);
    check_errors("frames after the second core reset");

    if (loop_loads != commits || frame_loads != commits) begin
      fail($sformatf("%0d commits gave %0d loop loads and %0d frame loads", commits, loop_loads, frame_loads));
    end

    // Require that the checks saw every kind of event
    if (frames_done < 40 || repeated_reads == 0 || stalls == 0 || tail_length < 0) begin
      fail($sformatf("too little seen: %0d frames, %0d repeated reads, %0d stalls", frames_done, repeated_reads,
                     stalls));
    end
    $display("lsw_w256_tb: %0d frames, %0d live pixels, %0d line store 0 writes, %0d store writes",
             frames_done, live_checks, ls0_writes, store_writes);
    $display("lsw_w256_tb: %0d captured words checked, %0d stalls in the slots, %0d repeated reads",
             word_checks, stalls, repeated_reads);
    $display("lsw_w256_tb: %0d commits, %0d loop loads, %0d frame loads, tail of %0d advances",
             commits, loop_loads, frame_loads, tail_length);
    $display("lsw_w256_tb: %0d errors", failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("lsw_w256_tb: ERROR: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
