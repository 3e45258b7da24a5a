// Line-store writer of the wide line stores

module lsw_w256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // frame input stream
  input  logic         fbi_valid,
  output logic         fbi_ready,
  input  logic [127:0] fbi_data,
  input  logic         fbi_sof,
  input  logic         fbi_eol,

  // configuration commit
  input  logic         cfg_req,
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  output logic         cfg_ack,
  output logic         loop_load,
  output logic         frame_load,

  // packer room and filter output
  input  logic         pk_room,
  input  logic         px_valid,
  input  logic         px_frame_last,

  // line-store controls for the next cycle
  output logic         ls_read_next,
  output logic         ls_write_next,
  output logic         ls0_write_next,
  output logic         ls_capture_next,
  output logic [8:0]   ls_address_next,
  output logic [239:0] ls0_write_word,
  output logic [29:0]  live_pixel,

  // window
  output logic         advance,
  output logic [2:0]   phase,
  output logic         words_row2,
  output logic         words_row3,
  output logic         words_flush,
  output logic         centre_valid,
  output logic         centre_col_first,
  output logic         centre_col_second,
  output logic         centre_col_second_last,
  output logic         centre_col_last,
  output logic         centre_odd_col,
  output logic         centre_odd_row,
  output logic         centre_first_group,
  output logic         centre_last_group,
  output logic         centre_top,
  output logic         centre_bottom,
  output logic         centre_frame_last,

  // status
  output logic [7:0]   cnt_fbi_err_gray
);

  typedef enum logic [2:0] {
    SEEK,
    START,
    LIVE,
    FLUSH,
    TAIL,
    DRAIN
  } frame_state_t;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_PENDING,
    COMMIT_TAKEN
  } commit_state_t;

  // geometry in force
  logic [12:0]   width;
  logic [12:0]   height;
  logic [8:0]    last_column;
  logic [12:0]   last_row;
  logic [8:0]    last_group;

  // input slice
  logic [121:0]  entry0;
  logic [121:0]  entry1;
  logic [121:0]  entry2;
  logic [1:0]    count;
  logic [1:0]    count_next;
  logic          ready;
  logic          ready_next;
  logic          push;
  logic [121:0]  head;
  logic [121:0]  second;
  logic          head_sof;
  logic          head_eol;
  logic          beats_ready;
  logic [59:0]   tail;

  // frame sequence
  frame_state_t  state;
  frame_state_t  state_next;
  commit_state_t commit_state;
  logic          request;
  logic          slot_active;
  logic          slot_next;
  logic          live_ends;
  logic          flush_ends;
  logic          tail_ends;
  logic          drain_ends;
  logic          live_next;
  logic          flush_next;
  logic          tail_next;
  logic          slot_end;
  logic          row_end;
  logic          column_last;
  logic          row_last;
  logic          first_slot;
  logic          pop_word;
  logic          discard;
  logic          begin_frame;
  logic          start;
  logic          pop;
  logic          capture;
  logic          advance_next;
  logic [2:0]    phase_next;
  logic [8:0]    column;
  logic [8:0]    column_next;
  logic [12:0]   row;
  logic [12:0]   row_next;
  logic          frame_in;
  logic          frame_in_next;
  logic          last_push;
  logic          framing_error;
  logic          error_event;

  // centre of the next tap load
  logic [11:0]        centre_x;
  logic [11:0]        centre_x_next;
  logic signed [13:0] centre_y;
  logic signed [13:0] centre_y_next;

  // Derive the row and group limits of the geometry in force
  assign last_column = 9'(width[12:3] - 10'd1);
  assign last_row    = height - 13'd1;
  assign last_group  = 9'(width[12:3] - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      width  <= 13'd3840;
      height <= 13'd2160;
    end else if (frame_load) begin
      width  <= cfg_width;
      height <= cfg_height;
    end
  end

  // Load both entries on the port handshake alone
  assign fbi_ready = ready & ~rst;
  assign push      = fbi_valid & fbi_ready;

  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry0 <= {fbi_sof, fbi_eol, fbi_data[119:0]};
    entry1 <= entry0;
    entry2 <= entry1;
  end

  // Find the slot's two beats, the oldest in the slice first
  always_comb begin
    case (count)
      2'd3:    head = entry2;
      2'd2:    head = entry1;
      default: head = entry0;
    endcase
  end

  assign second   = count[0] ? entry1 : entry0;
  assign head_sof = head[121];
  assign head_eol = head[120];

  // Decode this cycle's events
  assign slot_active        = (state == LIVE) | (state == FLUSH);
  assign slot_end           = advance & (phase == 3'd7) & slot_active;
  assign row_end            = slot_end & column_last;
  assign capture            = advance & (phase == 3'd1) & slot_active;
  assign pop_word           = advance & (phase == 3'd7) & (state == LIVE);
  assign discard            = (state == SEEK) & (count != 2'd0) & ~head_sof;
  assign begin_frame        = (state == SEEK) & (count != 2'd0) & head_sof & (commit_state != COMMIT_PENDING);
  assign start              = state == START;
  assign pop                = pop_word | discard;

  // Find the ends of the frame phases. HEIGHT is even, so the second flush row is odd.
  assign live_ends  = (state == LIVE) & row_end & row_last;
  assign flush_ends = (state == FLUSH) & row_end & row[0];
  assign tail_ends  = (state == TAIL) & advance & centre_frame_last;
  assign drain_ends = (state == DRAIN) & px_valid & px_frame_last;

  // Spell out the slot states of the next cycle, to keep the input slice off the path to the line stores
  assign live_next  = start | ((state == LIVE) & ~live_ends);
  assign flush_next = live_ends | ((state == FLUSH) & ~flush_ends);
  assign tail_next  = flush_ends | ((state == TAIL) & ~tail_ends);

  // Step the frame sequence
  always_comb begin
    state_next = state;
    if (begin_frame) begin
      state_next = START;
    end else if (start) begin
      state_next = LIVE;
    end else if (live_ends) begin
      state_next = FLUSH;
    end else if (flush_ends) begin
      state_next = TAIL;
    end else if (tail_ends) begin
      state_next = DRAIN;
    end else if (drain_ends) begin
      state_next = SEEK;
    end
  end

  // Count word slots and rows
  always_comb begin
    phase_next  = start ? 3'd0 : phase + {2'b0, advance};
    column_next = column;
    row_next    = row;
    if (start) begin
      column_next = '0;
      row_next    = '0;
    end else if (slot_end) begin
      column_next = column_last ? '0 : column + 9'd1;
      row_next    = column_last ? row + 13'd1 : row;
    end
  end

  // Allow an advance in the next cycle. The live pixels of phases 2 to 5
  // come from the slot's first beat and those of phases 6 and 7 from its
  // second, so each must already be in the slice, since a beat arriving
  // with the advance would put fbi_valid on this path. Phases 0 and 1 take
  // the previous word's last two pixels from the tail register.
  always_comb begin
    case (phase_next)
      3'd0, 3'd1: beats_ready = 1'b1;
      3'd6, 3'd7: beats_ready = count[1];
      default:    beats_ready = count != 2'd0;
    endcase
  end

  assign advance_next = pk_room & ((live_next & beats_ready) | flush_next | tail_next);

  // Read first, capture, then write line stores 1 to 3 two cycles after the
  // read. Line store 0 writes in the last cycle of the slot, when both beats
  // of the live word stand in the slice. A read whose capture cycle stalls
  // is issued again, since the macro output is valid only in the cycle
  // after a read.
  assign slot_next       = live_next | flush_next;
  assign ls_read_next    = slot_next & (((phase_next == 3'd0) & advance_next) | ((phase_next == 3'd1) & ~advance_next));
  assign ls_capture_next = slot_next & (phase_next == 3'd1) & advance_next;
  assign ls_write_next   = slot_next & (phase_next == 3'd2) & advance_next;
  assign ls0_write_next  = live_next & (phase_next == 3'd7) & advance_next;
  assign ls_address_next = column_next;
  assign ls0_write_word  = {second[119:0], head[119:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= SEEK;
      advance <= 1'b0;
    end else begin
      state   <= state_next;
      advance <= advance_next;
    end
  end

  // Keep the position flags in registers, off the path to the line-store controls
  always_ff @(posedge clk) begin
    phase              <= phase_next;
    column             <= column_next;
    row                <= row_next;
    column_last        <= column_next == last_column;
    row_last           <= row_next == last_row;
    first_slot         <= (row_next == 13'd0) & (column_next == 9'd0);
  end

  // Stop taking beats once the last beat of the frame is in the slice. The
  // slice holds the current slot's beats and at most the next slot's first,
  // so a push onto one entry brings the slot's second beat.
  always_comb begin
    last_push     = push & (state == LIVE) & row_last & column_last & (count == 2'd1);
    frame_in_next = (state == LIVE) & (frame_in | last_push);
    count_next    = count + {1'b0, push} - (pop_word ? 2'd2 : {1'b0, discard});
    ready_next    = ((state_next == SEEK) | (state_next == START) | (state_next == LIVE))
                  & ~frame_in_next & (count_next != 2'd3);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Settle to 1 in the second reset cycle, once the slice is empty
  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    frame_in <= frame_in_next;
  end

  // Keep the last two pixels of the live word for the next slot's first phases
  logic tail_clock;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (pop_word),
    .test_enable (scan_en),
    .gclk        (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail <= second[119:60];
  end

  // Pick the live pixel of this advance
  always_comb begin
    case (phase)
      3'd0:    live_pixel = tail[29:0];
      3'd1:    live_pixel = tail[59:30];
      3'd6:    live_pixel = second[29:0];
      3'd7:    live_pixel = second[59:30];
      default: live_pixel = head[30*(32'(phase)-2) +: 30];
    endcase
  end

  // Tag the captured words with their row
  always_ff @(posedge clk) begin
    if (capture) begin
      words_row2  <= row == 13'd2;
      words_row3  <= row == 13'd3;
      words_flush <= state == FLUSH;
    end
  end

  // Follow the centre five advances behind the live pixel
  always_comb begin
    centre_x_next = centre_x;
    centre_y_next = centre_y;
    if (start) begin
      centre_x_next = 12'(width - 13'd5);
      centre_y_next = -14'sd3;
    end else if (advance) begin
      centre_x_next = centre_col_last ? '0 : centre_x + 12'd1;
      centre_y_next = centre_col_last ? centre_y + 14'sd1 : centre_y;
    end
  end

  always_ff @(posedge clk) begin
    centre_x               <= centre_x_next;
    centre_y               <= centre_y_next;
    centre_valid           <= ~centre_y_next[13];
    centre_col_first       <= centre_x_next == 12'd0;
    centre_col_second      <= centre_x_next == 12'd1;
    centre_col_second_last <= {1'b0, centre_x_next} == width - 13'd2;
    centre_col_last        <= {1'b0, centre_x_next} == width - 13'd1;
    centre_odd_col         <= centre_x_next[0];
    centre_odd_row         <= centre_y_next[0];
    centre_first_group     <= centre_x_next[11:3] == 9'd0;
    centre_last_group      <= centre_x_next[11:3] == last_group;
    centre_top             <= centre_y_next[13:1] == 13'd0;
    centre_bottom          <= centre_y_next[13:1] == {1'b0, last_row[12:1]};
    centre_frame_last      <= ({1'b0, centre_x_next} == width - 13'd1) & (centre_y_next == {1'b0, last_row});
  end

  // Check each beat's framing in the last cycle that uses its pixels
  assign framing_error = advance & (state == LIVE)
                       & (((phase == 3'd5) & ((head_sof != first_slot) | head_eol))
                        | ((phase == 3'd7) & (second[121] | (second[120] != column_last))));
  assign error_event   = discard | framing_error;

  // Count framing errors in Gray code
  gray_counter #(
    .WIDTH (8)
  ) u_error_count (
    .clk   (clk),
    .rst   (rst),
    .up    (error_event),
    .count (cnt_fbi_err_gray)
  );

  // Synchronize the commit request
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (request)
  );

  // Take the loop settings at once and the frame settings between frames
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
      loop_load    <= 1'b0;
      frame_load   <= 1'b0;
      cfg_ack      <= 1'b0;
    end else begin
      loop_load  <= 1'b0;
      frame_load <= 1'b0;
      case (commit_state)
        COMMIT_IDLE: begin
          if (request) begin
            loop_load    <= 1'b1;
            commit_state <= COMMIT_PENDING;
          end
        end
        COMMIT_PENDING: begin
          if (~request) begin
            commit_state <= COMMIT_IDLE;
          end else if (state == SEEK) begin
            frame_load   <= 1'b1;
            cfg_ack      <= 1'b1;
            commit_state <= COMMIT_TAKEN;
          end
        end
        // COMMIT_TAKEN
        default: begin
          if (~request) begin
            cfg_ack      <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
