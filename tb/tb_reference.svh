// Filter reference and stimulus

localparam int TAP_DX[13] = '{0, -1, 0, 1, -2, -1, 0, 1, 2, -1, 0, 1, 0};
localparam int TAP_DY[13] = '{-2, -1, -1, -1, 0, 0, 0, 0, 0, 1, 1, 1, 2};

// Keep the builders in a class, so that the simulator builds each of them once
class reference;
static int              ncoef = 13;
static int              next_frame_id = 0;
static int              next_subframe_id = 0;
static longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;
static frame_rec        frames_by_id[int];

static function int unsigned rand32();
  rng_state ^= rng_state >> 12;
  rng_state ^= rng_state << 25;
  rng_state ^= rng_state >> 27;
  return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
endfunction

static function int clamp_int(int value, int low, int high);
  if (value < low)
    return low;
  if (value > high)
    return high;
  return value;
endfunction

// Round sum / 1024 to the nearest integer, a tie to the even one
static function int round_half_even(int sum);
  int quotient;

  quotient = sum >>> 10;
  if (sum[9:0] > 10'd512 || (sum[9:0] == 10'd512 && quotient[0]))
    quotient++;
  return quotient;
endfunction

static function int coef_index(int tap);
  return (tap < ncoef) ? tap : 12 - tap;
endfunction

// Filter one pixel
static function bit [29:0] filter_pixel(frame_rec f, sfg_config c, int x, int y);
  bit [29:0] result;
  int phase;
  int sum;
  int value;
  int xx;
  int yy;
  int pix;

  result = '0;
  phase = 2 * (y % 2) + (x % 2);
  for (int colour = 0; colour < 3; colour++) begin
    sum = 0;
    for (int k = 0; k < 13; k++) begin
      xx = clamp_int(x + TAP_DX[k], 0, f.width - 1);
      yy = clamp_int(y + TAP_DY[k], 0, f.height - 1);
      pix = int'((f.pixel[yy * f.width + xx] >> (10 * colour)) & 30'h3FF);
      sum += pix * c.coef[phase][colour][coef_index(k)];
    end
    value = clamp_int(round_half_even(sum), 0, 1023);
    result[10 * colour +: 10] = value[9:0];
  end
  return result;
endfunction

// Build the expected output beats
static function void build_expected(frame_rec f, sfg_config c, int slot);
  bit [29:0] out[];
  beat_t b;
  int groups;

  out = new[f.width * f.height];
  for (int y = 0; y < f.height; y++)
    for (int x = 0; x < f.width; x++)
      out[y * f.width + x] = filter_pixel(f, c, x, y);

  if (slot == 0)
    f.expect0.delete();
  else
    f.expect1.delete();
  groups = f.width / 8;
  for (int y = 0; y < f.height; y++)
    for (int g = 0; g < groups; g++)
      for (int half = 0; half < 2; half++) begin
        b.data = '0;
        for (int i = 0; i < 4; i++)
          b.data[30 * i +: 30] = out[y * f.width + 8 * g + 2 * i + half];
        b.data[120] = (g == groups - 1) && (y >= f.height - 2);
        b.sub = 2'(2 * (y % 2) + half);
        b.sof = (g == 0) && (y < 2);
        b.eol = (g == groups - 1);
        if (slot == 0)
          f.expect0.push_back(b);
        else
          f.expect1.push_back(b);
      end
endfunction

// Make an input frame
static function frame_rec make_frame(int width, int height, int pattern);
  frame_rec f;
  bit [29:0] value;

  f = new();
  f.id = next_frame_id++;
  f.width = width;
  f.height = height;
  f.pixel = new[width * height];
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++) begin
      case (pattern)
        1: value = (y == 0) ? 30'(rand32()) : ~f.pixel[(y - 1) * width + x];
        2: value = (rand32() % 4 == 0) ? 30'h3FFF_FFFF : 30'(rand32() & 32'h2008_0200);
        default: value = 30'(rand32());
      endcase
      f.pixel[y * width + x] = value;
    end
  frames_by_id[f.id] = f;
  return f;
endfunction

// Make a complemented frame
static function frame_rec complement_frame(frame_rec source);
  frame_rec f;

  f = new();
  f.id = next_frame_id++;
  f.width = source.width;
  f.height = source.height;
  f.pixel = new[source.width * source.height];
  foreach (source.pixel[i])
    f.pixel[i] = ~source.pixel[i];
  frames_by_id[f.id] = f;
  return f;
endfunction

// Attach candidate configurations
static function void expect_with(frame_rec f, sfg_config first, sfg_config second = null);
  f.cand.delete();
  f.cand.push_back(first.copy());
  build_expected(f, first, 0);
  f.alive = 2'b01;
  if (second != null) begin
    f.cand.push_back(second.copy());
    build_expected(f, second, 1);
    f.alive = 2'b11;
  end
  f.beats_out = 0;
endfunction

// Cut a frame into input beats
static function void frame_beats(frame_rec f);
  in_beat_t item;
  int per_row;

  per_row = f.width / 4;
  f.inbeats.delete();
  for (int y = 0; y < f.height; y++)
    for (int w = 0; w < per_row; w++) begin
      item.beat.data = '0;
      item.beat.data[127:120] = 8'(rand32());
      for (int i = 0; i < 4; i++)
        item.beat.data[30 * i +: 30] = f.pixel[y * f.width + 4 * w + i];
      item.beat.sub = '0;
      item.beat.sof = (y == 0) && (w == 0);
      item.beat.eol = (w == per_row - 1);
      item.frame = f.id;
      item.index = y * per_row + w;
      f.inbeats.push_back(item);
    end
endfunction

// Make a synthetic subframe
static function subframe make_subframe(int index, int lines, int beats_per_line);
  subframe s;
  logic [127:0] word;
  int total;

  s = new();
  s.id = next_subframe_id++;
  s.index = index;
  s.frame = -1;
  total = lines * beats_per_line;
  for (int b = 0; b < total; b++) begin
    word = '0;
    for (int i = 0; i < 4; i++)
      word[30 * i +: 30] = 30'(rand32());
    word[120] = (b == total - 1);
    s.data.push_back(word);
    s.eol.push_back((b % beats_per_line) == beats_per_line - 1);
  end
  return s;
endfunction

// Draw coefficients near unit gain, so that most results stay in range
static function sfg_config random_coefficients(sfg_config base, bit wild);
  sfg_config c;
  int total;

  c = base.copy();
  for (int p = 0; p < 4; p++)
    for (int colour = 0; colour < 3; colour++) begin
      for (int j = 0; j < 16; j++)
        c.coef[p][colour][j] = 0;
      for (int j = 0; j < ncoef; j++)
        c.coef[p][colour][j] = wild ? int'(rand32() % 4096) - 2048 : int'(rand32() % 601) - 300;
      if (!wild) begin
        total = 0;
        for (int k = 0; k < 13; k++)
          if (coef_index(k) != 6)
            total += c.coef[p][colour][coef_index(k)];
        c.coef[p][colour][6] = clamp_int(1024 - total + int'(rand32() % 513) - 256, -2048, 2047);
      end
    end
  return c;
endfunction
endclass
