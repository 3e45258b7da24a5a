// Rounding ties

localparam int TIE_KINDS = 10;
localparam int ROUNDING_WIDTH = 64;
localparam int ROUNDING_HEIGHT = 10;
localparam int ROUNDING_SLOTS = 15;
localparam int ROUNDING_HIGH = 600;
localparam int NON_TIE = -1;

// Tie counts of every kind, phase and colour, from frames whose outputs were all checked
int tie_count[TIE_KINDS][4][3];
int near_count = 0;
int other_count = 0;

function automatic string tie_kind_name(int kind);
  case (kind)
    0:       return "q <= -2, even";
    1:       return "q <= -3, odd";
    2:       return "q = -1";
    3:       return "q = 0";
    4:       return "q odd, 1 to 1021";
    5:       return "q even, 2 to 1020";
    6:       return "q = 1022";
    7:       return "q = 1023";
    8:       return "q >= 1024, even";
    default: return "q >= 1025, odd";
  endcase
endfunction

// Sort a tie by q = floor(sum / 1024)
function automatic int tie_kind(int quotient);
  if (quotient <= -2)
    return quotient[0] ? 1 : 0;
  if (quotient == -1)
    return 2;
  if (quotient == 0)
    return 3;
  if (quotient <= 1021)
    return quotient[0] ? 4 : 5;
  if (quotient == 1022)
    return 6;
  if (quotient == 1023)
    return 7;
  return quotient[0] ? 9 : 8;
endfunction

// Pick a quotient of the kind, in the range that the row's filler reaches
function automatic int tie_target(int kind, bit high);
  case (kind)
    0:       return -2 - 2 * urange(0, 100);
    1:       return -3 - 2 * urange(0, 100);
    2:       return -1;
    3:       return 0;
    4:       return high ? 951 + 2 * urange(0, 35) : 1 + 2 * urange(0, 124);
    5:       return high ? 950 + 2 * urange(0, 35) : 2 + 2 * urange(0, 124);
    6:       return 1022;
    7:       return 1023;
    8:       return 1024 + 2 * urange(0, 80);
    9:       return 1025 + 2 * urange(0, 80);
    default: return high ? urange(950, 1100) : urange(-20, 250);
  endcase
endfunction

// Centre coefficients: 512 and 1536 tie on odd pixels, 1535 and 513 only on a pixel of 512
function automatic int rounding_centre(int phase, int colour, int rotation);
  int centres[4];

  centres = '{512, 1535, 1536, 513};
  return centres[(phase + colour + rotation) % 4];
endfunction

// Weigh the centre, +1.0 on the taps two columns away and -1.0 on those two rows away.
// Mirrored taps get equal weights, so that every NCOEF gives the same filter.
function automatic sfg_config rounding_config(int rotation);
  sfg_config c;
  int weight;

  c = base_config(ROUNDING_WIDTH, ROUNDING_HEIGHT);
  for (int p = 0; p < 4; p++)
    for (int colour = 0; colour < 3; colour++) begin
      for (int j = 0; j < 16; j++)
        c.coef[p][colour][j] = 0;
      for (int k = 0; k < 13; k++) begin
        if (TAP_DY[k] == 0 && (TAP_DX[k] == 2 || TAP_DX[k] == -2))
          weight = 1024;
        else if (TAP_DX[k] == 0 && (TAP_DY[k] == 2 || TAP_DY[k] == -2))
          weight = -1024;
        else if (k == 6)
          weight = rounding_centre(p, colour, rotation);
        else
          weight = 0;
        c.coef[p][colour][k] = weight;
      end
    end
  return c;
endfunction

// Change one colour of a pixel. Verilator cannot write a part of a class's array element in place.
function automatic void set_colour(frame_rec f, int x, int y, int colour, int value);
  bit [29:0] word;

  word = f.pixel[y * f.width + x];
  word[10 * colour +: 10] = 10'(value);
  f.pixel[y * f.width + x] = word;
endfunction

// Exact filter sum of one output, for sorting it
function automatic int rounding_sum(frame_rec f, sfg_config c, int x, int y, int colour);
  int sum;
  int xx;
  int yy;

  sum = 0;
  for (int k = 0; k < 13; k++) begin
    xx = reference::clamp_int(x + TAP_DX[k], 0, f.width - 1);
    yy = reference::clamp_int(y + TAP_DY[k], 0, f.height - 1);
    sum += int'((f.pixel[yy * f.width + xx] >> (10 * colour)) & 30'h3FF) *
           c.coef[2 * (y % 2) + (x % 2)][colour][reference::coef_index(k)];
  end
  return sum;
endfunction

// Find a centre pixel and a row filler that give quotient q with a tie or without one.
// Without a tie a fraction one off the half is taken where the coefficient allows it.
function automatic bit solve_slot(int centre, int across, int quotient, bit tie,
                                  output int pixel, output int filler);
  int start;
  int product;
  int fraction;
  int needed;
  bit fits;

  start = urange(0, 1023);
  for (int pass = 0; pass < 2; pass++)
    for (int i = 0; i < 1024; i++) begin
      pixel = (start + i) % 1024;
      product = centre * pixel;
      fraction = product & 1023;
      needed = (product >>> 10) + 2 * across - quotient;
      if (tie)
        fits = fraction == 512;
      else if (pass == 0)
        fits = fraction == 511 || fraction == 513;
      else
        fits = fraction != 512;
      if (fits && needed >= 0 && needed <= 1023) begin
        filler = needed;
        return 1'b1;
      end
    end
  return 1'b0;
endfunction

// Build a frame of tie slots. Rows 2, 3, 6 and 7 hold the slots in every other column pair
// up to column 59, and every other pixel that such a slot reads is filler: the row's level
// two columns away, and below or above it a pixel that takes the quotient to its target.
function automatic frame_rec rounding_frame(sfg_config c, bit high_first);
  int low_plan[ROUNDING_SLOTS];
  int high_plan[ROUNDING_SLOTS];
  int rows[4];
  frame_rec f;
  bit high;
  int across;
  int kind;
  int pixel;
  int filler;

  low_plan = '{0, NON_TIE, 1, NON_TIE, 2, NON_TIE, 3, NON_TIE, 4, 5, NON_TIE, 4, 5, 0, NON_TIE};
  high_plan = '{6, NON_TIE, 7, NON_TIE, 8, NON_TIE, 9, 5, 4, NON_TIE, 8, 9, 6, NON_TIE, 7};
  rows = '{2, 3, 6, 7};
  f = reference::make_frame(ROUNDING_WIDTH, ROUNDING_HEIGHT, 0);

  // Clear the fillers of the slot columns
  for (int x = 2; x < 60; x += 4)
    for (int dx = 0; dx < 2; dx++)
      for (int y = 4; y < 6; y++)
        f.pixel[y * f.width + x + dx] = '0;

  foreach (rows[r]) begin
    high = (r < 2) == high_first;
    across = high ? ROUNDING_HIGH : 0;

    // Fill the row's other columns with its level
    for (int x = 0; x < f.width; x++)
      if (x % 4 < 2 || x >= 60)
        for (int colour = 0; colour < 3; colour++)
          set_colour(f, x, rows[r], colour, across);

    // Solve each slot, with the plan turned for every colour
    for (int slot = 0; slot < ROUNDING_SLOTS; slot++)
      for (int dx = 0; dx < 2; dx++)
        for (int colour = 0; colour < 3; colour++) begin
          int x;
          int quotient;

          x = 4 * slot + 2 + dx;
          kind = high ? high_plan[(slot + 4 * colour + dx) % ROUNDING_SLOTS]
                      : low_plan[(slot + 4 * colour + dx) % ROUNDING_SLOTS];
          quotient = tie_target(kind, high);
          if (!solve_slot(c.coef[2 * (rows[r] % 2) + dx][colour][6], across, quotient,
                          kind != NON_TIE, pixel, filler)) begin
            fail($sformatf("bench error: no pixel gives q = %0d at (%0d, %0d) colour %0d", quotient,
                           x, rows[r], colour));
            continue;
          end
          set_colour(f, x, rows[r], colour, pixel);
          set_colour(f, x, (rows[r] < 4) ? rows[r] - 2 : rows[r] + 2, colour, filler);
        end
  end
  return f;
endfunction

// Sort every output of a frame whose beats were all checked
function automatic void count_ties(frame_rec f, sfg_config c);
  int sum;
  int fraction;
  int ties;

  if (f.beats_out != f.expect0.size()) begin
    fail($sformatf("rounding: frame %0d left %0d of %0d beats unchecked", f.id,
                   f.expect0.size() - f.beats_out, f.expect0.size()));
    return;
  end
  ties = 0;
  for (int y = 0; y < f.height; y++)
    for (int x = 0; x < f.width; x++)
      for (int colour = 0; colour < 3; colour++) begin
        sum = rounding_sum(f, c, x, y, colour);
        fraction = sum & 1023;
        if (fraction == 512) begin
          tie_count[tie_kind(sum >>> 10)][2 * (y % 2) + (x % 2)][colour]++;
          ties++;
        end else if (fraction == 511 || fraction == 513) begin
          near_count++;
        end else begin
          other_count++;
        end
      end
  $display("[%0t] rounding: frame %0d checked, %0d outputs, %0d of them ties", $time, f.id,
           3 * f.width * f.height, ties);
endfunction

// Print the counts, and fail for a kind that a phase and colour never saw
function automatic void report_ties();
  int total;
  int by_phase[4];

  $display("rounding: ties checked by kind, all colours, phases 0 1 2 3");
  for (int kind = 0; kind < TIE_KINDS; kind++) begin
    total = 0;
    for (int p = 0; p < 4; p++) begin
      by_phase[p] = 0;
      for (int colour = 0; colour < 3; colour++)
        by_phase[p] += tie_count[kind][p][colour];
      total += by_phase[p];
    end
    $display("rounding: %5d  %s  (%0d %0d %0d %0d)", total, tie_kind_name(kind), by_phase[0],
             by_phase[1], by_phase[2], by_phase[3]);
  end
  $display("rounding: %0d outputs one off a tie, %0d other outputs", near_count, other_count);

  for (int kind = 0; kind < TIE_KINDS; kind++)
    for (int p = 0; p < 4; p++)
      for (int colour = 0; colour < 3; colour++)
        if (tie_count[kind][p][colour] == 0)
          fail($sformatf("rounding: no tie with %s in phase %0d, colour %0d", tie_kind_name(kind), p,
                         colour));
  if (near_count == 0)
    fail("rounding: no output one off a tie");
endfunction

// Two frames of ties, each under its own centre coefficients
task automatic test_rounding();
  sfg_config c[2];
  frame_rec f[2];

  watchdog_ns = 100000.0;
  c[0] = rounding_config(0);
  c[1] = rounding_config(1);
  fb_use_store = 1'b1;
  plan_default = A_NORMAL;
  start_streams(100, 100, 100);
  bring_up(c[0]);

  f[0] = rounding_frame(c[0], 1'b0);
  queue_frame(f[0], c[0]);
  wait_frames_out(1, 20000.0);
  count_ties(f[0], c[0]);

  $display("[%0t] rounding: commit of the turned centre coefficients", $time);
  write_shadows(c[1]);
  commit_request();
  wait_commit_done(5000.0);
  core_cfg = c[1];
  f[1] = rounding_frame(c[1], 1'b1);
  queue_frame(f[1], c[1]);
  wait_frames_out(2, 20000.0);
  count_ties(f[1], c[1]);

  report_ties();
  wait_token(next_token);
  check_status("rounding");
endtask
