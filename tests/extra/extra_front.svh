// Frame streams and filter reference

typedef struct {
  logic [127:0] data;
  logic [1:0]   sub;
  logic         sof;
  logic         eol;
  int           frame;
  int           row;
  bit           last;
} beat_t;

class coef_set;
  int value[4][3][16];

  function coef_set copy();
    coef_set other = new();
    other.value = value;
    return other;
  endfunction
endclass

localparam int TAP_DX[13] = '{0, -1, 0, 1, -2, -1, 0, 1, 2, -1, 0, 1, 0};
localparam int TAP_DY[13] = '{-2, -1, -1, -1, 0, 0, 0, 0, 0, 1, 1, 1, 2};

localparam int READY_ALWAYS  = 0;
localparam int READY_HOLD    = 1;
localparam int READY_RANDOM  = 2;
localparam int READY_PATTERN = 3;
localparam int READY_WINDOW  = 4;

// fbo_ready stall lengths and open lengths of the pattern mode
localparam int PATTERN_LOW[14]  = '{1, 1, 2, 1, 3, 1, 4, 6, 1, 9, 2, 13, 1, 20};
localparam int PATTERN_HIGH[14] = '{1, 2, 1, 3, 1, 4, 2, 1, 5, 2, 1, 3, 8, 4};

beat_t in_q[$];
beat_t out_q[$];
int    in_pct = 100;
bit    in_stop = 1'b0;
int    in_idle = 0;
int    idle_left = 0;
int    frames_made = 0;
int    frames_done = 0;
int    last_out_frame = 0;
longint beats_in = 0;
longint beats_out = 0;
longint fbi_waits = 0;
longint fbo_waits = 0;

int    ready_mode = READY_ALWAYS;
int    stall_left = 0;
int    pattern_pos = 0;
int    pattern_left = 0;
bit    pattern_low = 1'b0;
bit    fbo_held = 1'b0;
logic [132:0] fbo_held_beat = '0;

// fbo_ready window: open for the first window_open cycles of every window_length
int     window_length = 32;
int     window_open = 10;
longint window_anchor = 0;

// Measured frame: the core cycle of each line's first input transfer
int     rate_frame = 0;
int     rate_shift = -1;
int     rate_row = -1;
longint rate_start[int];
longint rate_gaps = 0;

// Identity kernel: 1.0 on the centre tap
function automatic coef_set identity_coefs();
  coef_set cs = new();
  for (int p = 0; p < 4; p++)
    for (int c = 0; c < 3; c++)
      for (int j = 0; j < 16; j++)
        cs.value[p][c][j] = (j == 6) ? 1024 : 0;
  return cs;
endfunction

function automatic int random_coef(int j);
  if (j == 6)
    return urange(640, 1400);
  if (chance(8))
    return urange(-2048, 2047);
  return urange(-300, 300);
endfunction

function automatic int coef_addr(int p, int c, int j);
  return ADDR_COEF + 4 * (16 * (3 * p + c) + j);
endfunction

// Write a whole random set to the shadow registers
task automatic write_random_coefs(coef_set cs);
  for (int p = 0; p < 4; p++)
    for (int c = 0; c < 3; c++)
      for (int j = 0; j < 16; j++) begin
        cs.value[p][c][j] = (j < ncoef) ? random_coef(j) : 0;
        if (j < ncoef)
          write_reg(coef_addr(p, c, j), cs.value[p][c][j]);
      end
endtask

// Change the centre and one other coefficient of every bank
task automatic write_coef_changes(coef_set cs);
  int j;
  int centre;

  for (int p = 0; p < 4; p++)
    for (int c = 0; c < 3; c++) begin
      do
        centre = urange(640, 1400);
      while (centre == cs.value[p][c][6]);
      cs.value[p][c][6] = centre;
      write_reg(coef_addr(p, c, 6), centre);
      j = urange(0, ncoef - 1);
      if (j != 6) begin
        cs.value[p][c][j] = random_coef(j);
        write_reg(coef_addr(p, c, j), cs.value[p][c][j]);
      end
    end
endtask

int unsigned frame_pix[];

function automatic int filter_pixel(int width, int height, coef_set cs, int x, int y, int colour);
  longint sum;
  longint q;
  int rem;
  int xx;
  int yy;
  int j;
  int p;
  int sample;

  p = 2 * (y % 2) + (x % 2);
  sum = 0;
  for (int k = 0; k < 13; k++) begin
    xx = x + TAP_DX[k];
    yy = y + TAP_DY[k];
    xx = (xx < 0) ? 0 : (xx > width - 1) ? width - 1 : xx;
    yy = (yy < 0) ? 0 : (yy > height - 1) ? height - 1 : yy;
    j = (k < ncoef) ? k : 12 - k;
    sample = int'((frame_pix[yy * width + xx] >> (10 * colour)) & 'h3FF);
    sum += longint'(sample) * longint'(cs.value[p][colour][j]);
  end
  q = sum >>> 10;
  rem = int'(sum & 'h3FF);
  if (rem > 512 || (rem == 512 && q[0]))
    q++;
  if (q < 0)
    q = 0;
  if (q > 1023)
    q = 1023;
  return int'(q);
endfunction

// Queue the input beats and expected output beats of a frame. A frame cut short after
// some rows expects the output rows that those rows make, and counts as done after all
// but the last of them, because the last beats of a row may wait for the next input row.
function automatic void make_frame(int width, int height, int rows, coef_set cs);
  int unsigned out[];
  int out_rows;
  int done_row;
  int groups;
  int x;
  beat_t b;

  frames_made++;
  frame_pix = new[width * rows];
  foreach (frame_pix[i])
    frame_pix[i] = rand32() & 32'h3FFF_FFFF;
  out_rows = (rows == height) ? height : rows - 2;
  done_row = (rows == height) ? height - 1 : out_rows - 2;
  out = new[width * out_rows];
  for (int y = 0; y < out_rows; y++)
    for (int xo = 0; xo < width; xo++)
      out[y * width + xo] = filter_pixel(width, height, cs, xo, y, 0)
                            | (filter_pixel(width, height, cs, xo, y, 1) << 10)
                            | (filter_pixel(width, height, cs, xo, y, 2) << 20);

  // Input beats, with the ignored top byte random
  for (int y = 0; y < rows; y++)
    for (int k = 0; k < width / 4; k++) begin
      b.data = {8'(rand32()), frame_pix[y * width + 4 * k + 3][29:0],
                frame_pix[y * width + 4 * k + 2][29:0], frame_pix[y * width + 4 * k + 1][29:0],
                frame_pix[y * width + 4 * k][29:0]};
      b.sof = (y == 0 && k == 0);
      b.eol = (k == width / 4 - 1);
      b.sub = 2'd0;
      b.frame = frames_made;
      b.row = y;
      b.last = 1'b0;
      in_q.push_back(b);
    end

  // Output beats, two per group of eight pixels
  groups = width / 8;
  for (int y = 0; y < out_rows; y++)
    for (int g = 0; g < groups; g++)
      for (int half = 0; half < 2; half++) begin
        b.data = '0;
        for (int i = 0; i < 4; i++) begin
          x = 8 * g + 2 * i + half;
          b.data[30 * i +: 30] = 30'(out[y * width + x]);
        end
        b.data[120] = (g == groups - 1) && (y >= height - 2);
        b.sub = 2'(2 * (y % 2) + half);
        b.sof = (g == 0) && (y < 2);
        b.eol = (g == groups - 1);
        b.frame = frames_made;
        b.row = y;
        b.last = (y == done_row) && (g == groups - 1) && (half == 1);
        out_q.push_back(b);
      end
endfunction

// Note the line starts of the measured frame. A cycle of lines 2 to 5 with fbi_valid low
// is counted too, because the bubble count holds only while the input is backed up.
function automatic void rate_watch(bit transfer);
  if (rate_frame == 0)
    return;
  if (rate_row >= 2 && rate_row < 6 && fbi_valid !== 1'b1)
    rate_gaps++;
  if (!transfer || in_q.size() == 0 || in_q[0].frame != rate_frame)
    return;

  // Start the fbo_ready window rate_shift cycles before the first transfer
  if (in_q[0].sof && rate_shift >= 0) begin
    window_anchor = core_cycle - rate_shift;
    ready_mode = READY_WINDOW;
  end
  if (in_q[0].row != rate_row) begin
    rate_row = in_q[0].row;
    rate_start[rate_row] = core_cycle;
  end
endfunction

task automatic fbi_step();
  bit transfer;
  bit idle;

  transfer = fbi_valid && fbi_ready === 1'b1;
  if (!core_drive) begin
    next_fbi_valid = 1'b0;
    return;
  end
  rate_watch(transfer);
  if (transfer) begin
    void'(in_q.pop_front());
    beats_in++;
    idle_left = in_idle;
  end
  if (fbi_valid && !transfer) begin
    fbi_waits++;
    return;
  end

  // Keep fbi_valid low for in_idle cycles after each transfer
  idle = idle_left > 0;
  if (idle)
    idle_left--;
  if (in_q.size() > 0 && !in_stop && !idle && chance(in_pct)) begin
    next_fbi_valid = 1'b1;
    next_fbi_data = in_q[0].data;
    next_fbi_sof = in_q[0].sof;
    next_fbi_eol = in_q[0].eol;
  end else begin
    next_fbi_valid = 1'b0;
    next_fbi_data = {rand32(), rand32(), rand32(), rand32()};
    next_fbi_sof = rand32() % 2;
    next_fbi_eol = rand32() % 2;
  end
endtask

function automatic bit ready_choice();
  case (ready_mode)
    READY_HOLD:
      return 1'b0;
    READY_RANDOM: begin
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (chance(15)) begin
        stall_left = chance(50) ? 0 : urange(1, 12);
        return 1'b0;
      end
      return 1'b1;
    end
    READY_PATTERN: begin
      if (pattern_left == 0) begin
        pattern_low = !pattern_low;
        if (pattern_low)
          pattern_pos = (pattern_pos + 1) % 14;
        pattern_left = pattern_low ? PATTERN_LOW[pattern_pos] : PATTERN_HIGH[pattern_pos];
      end
      pattern_left--;
      return !pattern_low;
    end
    READY_WINDOW:
      return ((core_cycle + 1 - window_anchor) % window_length) < window_open;
    default:
      return 1'b1;
  endcase
endfunction

task automatic check_output();
  beat_t b;

  beats_out++;
  if (out_q.size() == 0) begin
    fail($sformatf("unexpected fbo beat, sub %0d sof %0d eol %0d", fbo_sub, fbo_sof, fbo_eol));
    return;
  end
  b = out_q.pop_front();
  if (fbo_data !== b.data || fbo_sub !== b.sub || fbo_sof !== b.sof || fbo_eol !== b.eol)
    fail($sformatf("frame %0d row %0d: fbo beat %h sub %0d sof %0d eol %0d, expected %h sub %0d sof %0d eol %0d",
                   b.frame, b.row, fbo_data, fbo_sub, fbo_sof, fbo_eol, b.data, b.sub, b.sof,
                   b.eol));
  last_out_frame = b.frame;
  if (b.last)
    frames_done++;
endtask

task automatic fbo_step();
  if (!core_judge) begin
    fbo_held = 1'b0;
    next_fbo_ready = 1'b0;
    return;
  end
  if (fbo_valid !== 1'b1) begin
    if (fbo_held)
      fail("fbo_valid fell before its beat was taken");
    if (fbo_sub !== 2'd0 || fbo_sof !== 1'b0 || fbo_eol !== 1'b0)
      fail("fbo_sub, fbo_sof or fbo_eol not 0 while fbo_valid is 0");
  end else if (fbo_held && {fbo_data, fbo_sub, fbo_sof, fbo_eol} !== fbo_held_beat) begin
    fail("fbo beat changed while it waited for fbo_ready");
  end
  if (fbo_valid === 1'b1 && fbo_ready)
    check_output();
  fbo_held = (fbo_valid === 1'b1) && !fbo_ready;
  if (fbo_held)
    fbo_waits++;
  fbo_held_beat = {fbo_data, fbo_sub, fbo_sof, fbo_eol};
  next_fbo_ready = ready_choice();
endtask

task automatic wait_frames(int count, realtime limit_ns, string what);
  realtime deadline;

  deadline = $realtime + limit_ns;
  while (frames_done < count && $realtime < deadline)
    @(posedge clk_core);
  if (frames_done < count)
    abort($sformatf("%s: frame %0d not out within %0.0f ns (%0d beats in, %0d out, %0d left)",
                    what, count, limit_ns, beats_in, beats_out, out_q.size()));
endtask

task automatic wait_first_output(int frame, realtime limit_ns);
  realtime deadline;

  deadline = $realtime + limit_ns;
  while (last_out_frame < frame && $realtime < deadline)
    @(posedge clk_core);
  if (last_out_frame < frame)
    abort($sformatf("no output beat of frame %0d within %0.0f ns", frame, limit_ns));
endtask
