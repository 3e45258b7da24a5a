Functional ECO 1: the filter rounds half to even.
Applied by eco/eco1.mk with patch -p1 to a copy of the sources; made with git diff from the release tree.

diff --git a/design.json b/design.json
index c1dcbea..d9fb663 100644
--- a/design.json
+++ b/design.json
@@ -87,6 +87,7 @@
       "+test=frames",
       "+test=loop",
       "+test=smallest",
+      "+test=rounding",
       "+test=recovery",
       "+test=crossings"
     ]
diff --git a/doc/interface.rst b/doc/interface.rst
index e9cf492..fdb1fa5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -296,7 +296,17 @@ For colour c of pixel (x, y) with phase p:
 ::
 
    sum    = SUM over k of pixel_k[c] * coef[p][c][index(k)]    (exact)
-   result = floor((sum + 512) / 1024), limited to 0 .. 1023
+   q      = floor(sum / 1024)
+   result = q + 1 when sum mod 1024 > 512,
+            or when sum mod 1024 = 512 and q is odd; else q
+   result limited to 0 .. 1023
+
+The result is sum / 1024 rounded to the nearest integer, and a value exactly
+halfway between two integers goes to the even one (2.5 gives 2 and 3.5
+gives 4).
+The limit is applied after rounding, so 1023.5 gives 1023 and -0.5 gives 0.
+``sum mod 1024`` lies in 0 .. 1023 for a negative sum as well (-1536 mod 1024
+is 512).
 
 ``index(k)`` is k when k < ``NCOEF`` and 12 - k otherwise.
 ``NCOEF`` is a parameter of the design from 7 to 13.
diff --git a/doc/plan.rst b/doc/plan.rst
index 8693ac3..5c3b2a5 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -481,6 +481,9 @@ crossings      Resets swept over the steps of each clock crossing (table
                ``fbr_sof`` waiting in the fetch slice, and beats without
                ``fbr_sof`` while both halves are held, after the sample
                sweep so that their shows judge its token edges
+rounding       Filter sums that land exactly on a tie, with q even and
+               odd, at 0 and 1023, beyond both limits and in between, for
+               each colour and phase bank, beside sums one off the tie
 ============== ==========================================================
 
 The workload run prints ``FIGURE filter_mpix_per_s N``, the pixels accepted by
diff --git a/model/sfg_model.py b/model/sfg_model.py
index 53675ee..c46b866 100644
--- a/model/sfg_model.py
+++ b/model/sfg_model.py
@@ -134,8 +134,11 @@ def filter_frame(frame, coef, ncoef):
         window = padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width, :]
         total += window * weights[phase, :, tap]
 
-    # round half up, then saturate
-    return np.clip((total + 512) >> 10, 0, PIXEL_MAX)
+    # round half to even, then saturate
+    quotient = total >> 10
+    fraction = total & 1023
+    up = (fraction > 512) | ((fraction == 512) & (quotient % 2 == 1))
+    return np.clip(quotient + up, 0, PIXEL_MAX)
 
 
 def filter_pixel(frame, coef, ncoef, x, y, colour):
@@ -148,7 +151,10 @@ def filter_pixel(frame, coef, ncoef, x, y, colour):
         source_x = min(max(x + dx, 0), width - 1)
         source_y = min(max(y + dy, 0), height - 1)
         total += int(frame[source_y, source_x, colour]) * int(coef[phase][colour][coef_index(tap, ncoef)])
-    return min(max((total + 512) // 1024, 0), PIXEL_MAX)
+    quotient, fraction = divmod(total, 1024)
+    if fraction > 512 or (fraction == 512 and quotient % 2 == 1):
+        quotient += 1
+    return min(max(quotient, 0), PIXEL_MAX)
 
 
 # frame input stream
diff --git a/rtl/filter.sv b/rtl/filter.sv
index 6e06f20..e63067c 100644
--- a/rtl/filter.sv
+++ b/rtl/filter.sv
@@ -54,6 +54,7 @@ module filter #(
   logic [SUM_BITS-1:0]  partial_sum [3];
   logic [SUM_BITS-1:0]  partial_carry [3];
   logic [SUM_BITS-1:0]  total [3];
+  logic                 tie [3];
   logic                 product_valid;
   logic                 sum_valid;
   logic [FLAG_BITS-1:0] tap_flags;
@@ -173,6 +174,14 @@ module filter #(
     end
   end
 
+  // Round a tie to even: the half is already in the total, so a fraction of
+  // exactly 0 marks a tie, and clearing the LSB takes an odd result back down
+  always_comb begin
+    for (int c = 0; c < 3; c++) begin
+      tie[c] = total[c][9:0] == '0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int c = 0; c < 3; c++) begin
       if (total[c][SUM_BITS-1]) begin
@@ -180,7 +189,7 @@ module filter #(
       end else if (total[c][SUM_BITS-2:20] != '0) begin
         px_data[10*c +: 10] <= 10'd1023;
       end else begin
-        px_data[10*c +: 10] <= total[c][19:10];
+        px_data[10*c +: 10] <= {total[c][19:11], total[c][10] & ~tie[c]};
       end
     end
   end
diff --git a/tb/sfg_tb.sv b/tb/sfg_tb.sv
index 52f637f..48de3d9 100644
--- a/tb/sfg_tb.sv
+++ b/tb/sfg_tb.sv
@@ -161,6 +161,7 @@ module sfg_tb;
   `include "tb_monitors.svh"
   `include "tb_control.svh"
   `include "tb_tests.svh"
+  `include "tb_rounding.svh"
 
   // Place every clock edge from the exact period, so that 1 ps rounding never adds up
   // and the throughput figure sees the specified core period
diff --git a/tb/tb_reference.svh b/tb/tb_reference.svh
index 2a45151..d653602 100644
--- a/tb/tb_reference.svh
+++ b/tb/tb_reference.svh
@@ -26,6 +26,16 @@ static function int clamp_int(int value, int low, int high);
   return value;
 endfunction
 
+// Round sum / 1024 to the nearest integer, a tie to the even one
+static function int round_half_even(int sum);
+  int quotient;
+
+  quotient = sum >>> 10;
+  if (sum[9:0] > 10'd512 || (sum[9:0] == 10'd512 && quotient[0]))
+    quotient++;
+  return quotient;
+endfunction
+
 static function int coef_index(int tap);
   return (tap < ncoef) ? tap : 12 - tap;
 endfunction
@@ -50,7 +60,7 @@ static function bit [29:0] filter_pixel(frame_rec f, sfg_config c, int x, int y)
       pix = int'((f.pixel[yy * f.width + xx] >> (10 * colour)) & 30'h3FF);
       sum += pix * c.coef[phase][colour][coef_index(k)];
     end
-    value = clamp_int((sum + 512) >>> 10, 0, 1023);
+    value = clamp_int(round_half_even(sum), 0, 1023);
     result[10 * colour +: 10] = value[9:0];
   end
   return result;
diff --git a/tb/tb_rounding.svh b/tb/tb_rounding.svh
new file mode 100644
index 0000000..4935c13
--- /dev/null
+++ b/tb/tb_rounding.svh
@@ -0,0 +1,303 @@
+// Rounding ties
+
+localparam int TIE_KINDS = 10;
+localparam int ROUNDING_WIDTH = 64;
+localparam int ROUNDING_HEIGHT = 10;
+localparam int ROUNDING_SLOTS = 15;
+localparam int ROUNDING_HIGH = 600;
+localparam int NON_TIE = -1;
+
+// Tie counts of every kind, phase and colour, from frames whose outputs were all checked
+int tie_count[TIE_KINDS][4][3];
+int near_count = 0;
+int other_count = 0;
+
+function automatic string tie_kind_name(int kind);
+  case (kind)
+    0:       return "q <= -2, even";
+    1:       return "q <= -3, odd";
+    2:       return "q = -1";
+    3:       return "q = 0";
+    4:       return "q odd, 1 to 1021";
+    5:       return "q even, 2 to 1020";
+    6:       return "q = 1022";
+    7:       return "q = 1023";
+    8:       return "q >= 1024, even";
+    default: return "q >= 1025, odd";
+  endcase
+endfunction
+
+// Sort a tie by q = floor(sum / 1024)
+function automatic int tie_kind(int quotient);
+  if (quotient <= -2)
+    return quotient[0] ? 1 : 0;
+  if (quotient == -1)
+    return 2;
+  if (quotient == 0)
+    return 3;
+  if (quotient <= 1021)
+    return quotient[0] ? 4 : 5;
+  if (quotient == 1022)
+    return 6;
+  if (quotient == 1023)
+    return 7;
+  return quotient[0] ? 9 : 8;
+endfunction
+
+// Pick a quotient of the kind, in the range that the row's filler reaches
+function automatic int tie_target(int kind, bit high);
+  case (kind)
+    0:       return -2 - 2 * urange(0, 100);
+    1:       return -3 - 2 * urange(0, 100);
+    2:       return -1;
+    3:       return 0;
+    4:       return high ? 951 + 2 * urange(0, 35) : 1 + 2 * urange(0, 124);
+    5:       return high ? 950 + 2 * urange(0, 35) : 2 + 2 * urange(0, 124);
+    6:       return 1022;
+    7:       return 1023;
+    8:       return 1024 + 2 * urange(0, 80);
+    9:       return 1025 + 2 * urange(0, 80);
+    default: return high ? urange(950, 1100) : urange(-20, 250);
+  endcase
+endfunction
+
+// Centre coefficients: 512 and 1536 tie on odd pixels, 1535 and 513 only on a pixel of 512
+function automatic int rounding_centre(int phase, int colour, int rotation);
+  int centres[4];
+
+  centres = '{512, 1535, 1536, 513};
+  return centres[(phase + colour + rotation) % 4];
+endfunction
+
+// Weigh the centre, +1.0 on the taps two columns away and -1.0 on those two rows away.
+// Mirrored taps get equal weights, so that every NCOEF gives the same filter.
+function automatic sfg_config rounding_config(int rotation);
+  sfg_config c;
+  int weight;
+
+  c = base_config(ROUNDING_WIDTH, ROUNDING_HEIGHT);
+  for (int p = 0; p < 4; p++)
+    for (int colour = 0; colour < 3; colour++) begin
+      for (int j = 0; j < 16; j++)
+        c.coef[p][colour][j] = 0;
+      for (int k = 0; k < 13; k++) begin
+        if (TAP_DY[k] == 0 && (TAP_DX[k] == 2 || TAP_DX[k] == -2))
+          weight = 1024;
+        else if (TAP_DX[k] == 0 && (TAP_DY[k] == 2 || TAP_DY[k] == -2))
+          weight = -1024;
+        else if (k == 6)
+          weight = rounding_centre(p, colour, rotation);
+        else
+          weight = 0;
+        c.coef[p][colour][k] = weight;
+      end
+    end
+  return c;
+endfunction
+
+// Change one colour of a pixel. Verilator cannot write a part of a class's array element in place.
+function automatic void set_colour(frame_rec f, int x, int y, int colour, int value);
+  bit [29:0] word;
+
+  word = f.pixel[y * f.width + x];
+  word[10 * colour +: 10] = 10'(value);
+  f.pixel[y * f.width + x] = word;
+endfunction
+
+// Exact filter sum of one output, for sorting it
+function automatic int rounding_sum(frame_rec f, sfg_config c, int x, int y, int colour);
+  int sum;
+  int xx;
+  int yy;
+
+  sum = 0;
+  for (int k = 0; k < 13; k++) begin
+    xx = reference::clamp_int(x + TAP_DX[k], 0, f.width - 1);
+    yy = reference::clamp_int(y + TAP_DY[k], 0, f.height - 1);
+    sum += int'((f.pixel[yy * f.width + xx] >> (10 * colour)) & 30'h3FF) *
+           c.coef[2 * (y % 2) + (x % 2)][colour][reference::coef_index(k)];
+  end
+  return sum;
+endfunction
+
+// Find a centre pixel and a row filler that give quotient q with a tie or without one.
+// Without a tie a fraction one off the half is taken where the coefficient allows it.
+function automatic bit solve_slot(int centre, int across, int quotient, bit tie,
+                                  output int pixel, output int filler);
+  int start;
+  int product;
+  int fraction;
+  int needed;
+  bit fits;
+
+  start = urange(0, 1023);
+  for (int pass = 0; pass < 2; pass++)
+    for (int i = 0; i < 1024; i++) begin
+      pixel = (start + i) % 1024;
+      product = centre * pixel;
+      fraction = product & 1023;
+      needed = (product >>> 10) + 2 * across - quotient;
+      if (tie)
+        fits = fraction == 512;
+      else if (pass == 0)
+        fits = fraction == 511 || fraction == 513;
+      else
+        fits = fraction != 512;
+      if (fits && needed >= 0 && needed <= 1023) begin
+        filler = needed;
+        return 1'b1;
+      end
+    end
+  return 1'b0;
+endfunction
+
+// Build a frame of tie slots. Rows 2, 3, 6 and 7 hold the slots in every other column pair
+// up to column 59, and every other pixel that such a slot reads is filler: the row's level
+// two columns away, and below or above it a pixel that takes the quotient to its target.
+function automatic frame_rec rounding_frame(sfg_config c, bit high_first);
+  int low_plan[ROUNDING_SLOTS];
+  int high_plan[ROUNDING_SLOTS];
+  int rows[4];
+  frame_rec f;
+  bit high;
+  int across;
+  int kind;
+  int pixel;
+  int filler;
+
+  low_plan = '{0, NON_TIE, 1, NON_TIE, 2, NON_TIE, 3, NON_TIE, 4, 5, NON_TIE, 4, 5, 0, NON_TIE};
+  high_plan = '{6, NON_TIE, 7, NON_TIE, 8, NON_TIE, 9, 5, 4, NON_TIE, 8, 9, 6, NON_TIE, 7};
+  rows = '{2, 3, 6, 7};
+  f = reference::make_frame(ROUNDING_WIDTH, ROUNDING_HEIGHT, 0);
+
+  // Clear the fillers of the slot columns
+  for (int x = 2; x < 60; x += 4)
+    for (int dx = 0; dx < 2; dx++)
+      for (int y = 4; y < 6; y++)
+        f.pixel[y * f.width + x + dx] = '0;
+
+  foreach (rows[r]) begin
+    high = (r < 2) == high_first;
+    across = high ? ROUNDING_HIGH : 0;
+
+    // Fill the row's other columns with its level
+    for (int x = 0; x < f.width; x++)
+      if (x % 4 < 2 || x >= 60)
+        for (int colour = 0; colour < 3; colour++)
+          set_colour(f, x, rows[r], colour, across);
+
+    // Solve each slot, with the plan turned for every colour
+    for (int slot = 0; slot < ROUNDING_SLOTS; slot++)
+      for (int dx = 0; dx < 2; dx++)
+        for (int colour = 0; colour < 3; colour++) begin
+          int x;
+          int quotient;
+
+          x = 4 * slot + 2 + dx;
+          kind = high ? high_plan[(slot + 4 * colour + dx) % ROUNDING_SLOTS]
+                      : low_plan[(slot + 4 * colour + dx) % ROUNDING_SLOTS];
+          quotient = tie_target(kind, high);
+          if (!solve_slot(c.coef[2 * (rows[r] % 2) + dx][colour][6], across, quotient,
+                          kind != NON_TIE, pixel, filler)) begin
+            fail($sformatf("bench error: no pixel gives q = %0d at (%0d, %0d) colour %0d", quotient,
+                           x, rows[r], colour));
+            continue;
+          end
+          set_colour(f, x, rows[r], colour, pixel);
+          set_colour(f, x, (rows[r] < 4) ? rows[r] - 2 : rows[r] + 2, colour, filler);
+        end
+  end
+  return f;
+endfunction
+
+// Sort every output of a frame whose beats were all checked
+function automatic void count_ties(frame_rec f, sfg_config c);
+  int sum;
+  int fraction;
+  int ties;
+
+  if (f.beats_out != f.expect0.size()) begin
+    fail($sformatf("rounding: frame %0d left %0d of %0d beats unchecked", f.id,
+                   f.expect0.size() - f.beats_out, f.expect0.size()));
+    return;
+  end
+  ties = 0;
+  for (int y = 0; y < f.height; y++)
+    for (int x = 0; x < f.width; x++)
+      for (int colour = 0; colour < 3; colour++) begin
+        sum = rounding_sum(f, c, x, y, colour);
+        fraction = sum & 1023;
+        if (fraction == 512) begin
+          tie_count[tie_kind(sum >>> 10)][2 * (y % 2) + (x % 2)][colour]++;
+          ties++;
+        end else if (fraction == 511 || fraction == 513) begin
+          near_count++;
+        end else begin
+          other_count++;
+        end
+      end
+  $display("[%0t] rounding: frame %0d checked, %0d outputs, %0d of them ties", $time, f.id,
+           3 * f.width * f.height, ties);
+endfunction
+
+// Print the counts, and fail for a kind that a phase and colour never saw
+function automatic void report_ties();
+  int total;
+  int by_phase[4];
+
+  $display("rounding: ties checked by kind, all colours, phases 0 1 2 3");
+  for (int kind = 0; kind < TIE_KINDS; kind++) begin
+    total = 0;
+    for (int p = 0; p < 4; p++) begin
+      by_phase[p] = 0;
+      for (int colour = 0; colour < 3; colour++)
+        by_phase[p] += tie_count[kind][p][colour];
+      total += by_phase[p];
+    end
+    $display("rounding: %5d  %s  (%0d %0d %0d %0d)", total, tie_kind_name(kind), by_phase[0],
+             by_phase[1], by_phase[2], by_phase[3]);
+  end
+  $display("rounding: %0d outputs one off a tie, %0d other outputs", near_count, other_count);
+
+  for (int kind = 0; kind < TIE_KINDS; kind++)
+    for (int p = 0; p < 4; p++)
+      for (int colour = 0; colour < 3; colour++)
+        if (tie_count[kind][p][colour] == 0)
+          fail($sformatf("rounding: no tie with %s in phase %0d, colour %0d", tie_kind_name(kind), p,
+                         colour));
+  if (near_count == 0)
+    fail("rounding: no output one off a tie");
+endfunction
+
+// Two frames of ties, each under its own centre coefficients
+task automatic test_rounding();
+  sfg_config c[2];
+  frame_rec f[2];
+
+  watchdog_ns = 100000.0;
+  c[0] = rounding_config(0);
+  c[1] = rounding_config(1);
+  fb_use_store = 1'b1;
+  plan_default = A_NORMAL;
+  start_streams(100, 100, 100);
+  bring_up(c[0]);
+
+  f[0] = rounding_frame(c[0], 1'b0);
+  queue_frame(f[0], c[0]);
+  wait_frames_out(1, 20000.0);
+  count_ties(f[0], c[0]);
+
+  $display("[%0t] rounding: commit of the turned centre coefficients", $time);
+  write_shadows(c[1]);
+  commit_request();
+  wait_commit_done(5000.0);
+  core_cfg = c[1];
+  f[1] = rounding_frame(c[1], 1'b1);
+  queue_frame(f[1], c[1]);
+  wait_frames_out(2, 20000.0);
+  count_ties(f[1], c[1]);
+
+  report_ties();
+  wait_token(next_token);
+  check_status("rounding");
+endtask
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index 9ddcf45..6f44ddf 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -1115,6 +1115,7 @@ task automatic run_test();
     "smallest": test_smallest();
     "recovery": test_recovery();
     "crossings": test_crossings();
+    "rounding": test_rounding();
     default:    fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
diff --git a/tests/cases/frame_16x8_n12_mir.hex b/tests/cases/frame_16x8_n12_mir.hex
index 8f14758..3266841 100644
--- a/tests/cases/frame_16x8_n12_mir.hex
+++ b/tests/cases/frame_16x8_n12_mir.hex
@@ -23,7 +23,7 @@ bb4d3af141dcabff
 8bd7ccabdaf38de5
 8e8772fcc9bbfa26
 90023bffd6b2a612
-8b1ceb488f08181b
+8b1ceb488f08181a
 8d1c616980062a26
 80ab56ab9f8cd244
 90b4ccae7ff496be
diff --git a/tests/cases/frame_16x8_n12_out.hex b/tests/cases/frame_16x8_n12_out.hex
index d704a39..121ad07 100644
--- a/tests/cases/frame_16x8_n12_out.hex
+++ b/tests/cases/frame_16x8_n12_out.hex
@@ -14,7 +14,7 @@ e000022dfd8d070bff1fa2c281a8aae16
 4007948124d5c4adab0a400241dc12564
 200003707e4ddfffe6003ffffda69c2bb
 600ffc0060e9b001f4fc4b2003097ee1d
-800b1ceb488f08181b0023bffd6b2a612
+800b1ceb488f08181a0023bffd6b2a612
 c00a44f8b19e000208c31eed5d2adffff
 a000ab56ab9f8cd244d1c616980062a26
 e006daffbd66b02bff0926d926f744874
diff --git a/tests/test_model.py b/tests/test_model.py
index 7ab35e2..53653e9 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -2,6 +2,7 @@
 
 import random
 import sys
+from fractions import Fraction
 from pathlib import Path
 
 import numpy as np
@@ -36,6 +37,11 @@ def random_coefficients(rng, ncoef):
     return np.array([[[rng.randrange(-2048, 2048) for _ in range(ncoef)] for _ in range(3)] for _ in range(4)])
 
 
+def rounded(total):
+    # Python's round() takes a half to the even neighbour
+    return min(max(round(Fraction(total, 1024)), 0), model.PIXEL_MAX)
+
+
 # filter
 
 @pytest.mark.parametrize("ncoef", list(model.NCOEF_RANGE))
@@ -47,7 +53,8 @@ def test_identity_filter(ncoef):
 
 def test_corner_pixel_reads_clamped_taps():
     # 1000 in blue at (0, 0), every tap 64 (1/16). Six taps of output (0, 0)
-    # clamp onto (0, 0): 6 * 64000 = 384000, +512, /1024 = 375.5 -> 375.
+    # clamp onto (0, 0): 6 * 64000 / 1024 = 375 exactly. Three taps give the
+    # tie 187.5 -> 188 and one tap the tie 62.5 -> 62.
     frame = blank(16, 8)
     frame[0, 0, 0] = 1000
     coef = np.full((4, 3, 13), 64)
@@ -55,9 +62,9 @@ def test_corner_pixel_reads_clamped_taps():
     assert filtered[0, 0, 0] == 375
     assert filtered[0, 1, 0] == 188
     assert filtered[1, 0, 0] == 188
-    assert filtered[1, 1, 0] == 63
-    assert filtered[0, 2, 0] == 63
-    assert filtered[2, 0, 0] == 63
+    assert filtered[1, 1, 0] == 62
+    assert filtered[0, 2, 0] == 62
+    assert filtered[2, 0, 0] == 62
     assert filtered[0, 3, 0] == 0
     assert filtered[:, :, 1:].max() == 0
 
@@ -69,7 +76,7 @@ def test_far_corner_pixel_reads_clamped_taps():
     assert filtered[7, 15, 2] == 375
     assert filtered[7, 14, 2] == 188
     assert filtered[6, 15, 2] == 188
-    assert filtered[6, 14, 2] == 63
+    assert filtered[6, 14, 2] == 62
 
 
 def test_edge_tap_reads_nearest_row():
@@ -105,22 +112,89 @@ def test_saturation_low():
 
 
 @pytest.mark.parametrize("value, coefficient, expected", [
-    (1, 511, 0),     # 0.499
-    (1, 512, 1),     # 0.5 rounds up
-    (3, 512, 2),     # 1.5
-    (5, 512, 3),     # 2.5, not to even
-    (7, 512, 4),     # 3.5
-    (1, 1535, 1),    # 1.499
-    (1, 1536, 2),    # 1.5
+    (1, 511, 0),        # 0.499
+    (1, 513, 1),        # 0.501
+    (1, 512, 0),        # 0.5, q = 0 even
+    (3, 512, 2),        # 1.5, q odd
+    (5, 512, 2),        # 2.5, q even
+    (7, 512, 4),        # 3.5
+    (1, 1535, 1),       # 1.499
+    (1, 1536, 2),       # 1.5
+    (1021, 512, 510),   # 510.5
+    (1023, 512, 512),   # 511.5
+    (818, 1279, 1022),  # 1021.7
+    (818, 1280, 1022),  # 1022.5, q = 1022 even
+    (818, 1281, 1023),  # 1023.3
+    (712, 1472, 1023),  # 1023.5, q = 1023 odd, 1024 limited
+    (683, 1536, 1023),  # 1024.5, q even, limited
+    (586, 1792, 1023),  # 1025.5, q odd, limited
+    (1, -512, 0),       # -0.5, q = -1 odd, rounds to 0
+    (3, -512, 0),       # -1.5, q = -2 even, limited
+    (5, -512, 0),       # -2.5, q = -3 odd, limited
 ])
 def test_rounding_at_half(value, coefficient, expected):
     filtered = model.filter_frame(uniform(16, 4, value), centre_only(coefficient), 13)
     assert (filtered == expected).all()
+    assert model.filter_pixel(uniform(16, 4, value), centre_only(coefficient), 13, 3, 1, 1) == expected
+
+
+def test_centre_half_rounds_to_even():
+    # every pixel value once, halved: odd values are ties and go to the even neighbour
+    values = np.arange(1024).reshape(16, 64)
+    frame = np.stack([values, values[::-1], 1023 - values], axis=2)
+    filtered = model.filter_frame(frame, centre_only(512), 13)
+    for y in range(16):
+        for x in range(64):
+            for colour in range(3):
+                value = int(frame[y, x, colour])
+                quotient = value // 2
+                if value % 2 and quotient % 2:
+                    quotient += 1
+                assert filtered[y, x, colour] == quotient, (value, colour)
+
+
+def test_tie_changes_only_an_even_quotient():
+    # against round half up, a tie moves down by one LSB when q is even and
+    # inside 0..1022, and the result is unchanged everywhere else
+    ones = uniform(16, 4, 1)
+    for total in range(-4 * 1024, 1030 * 1024, 256):
+        quotient, fraction = divmod(total, 1024)
+        half_up = min(max((total + 512) // 1024, 0), model.PIXEL_MAX)
+        expected = half_up - 1 if fraction == 512 and quotient % 2 == 0 and 0 <= quotient <= 1022 else half_up
+        assert rounded(total) == expected, total
+
+        # a lone pixel of 1 gives the coefficient as the sum
+        if model.COEF_MIN <= total <= model.COEF_MAX:
+            assert (model.filter_frame(ones, centre_only(total), 13) == expected).all(), total
+
+
+@pytest.mark.parametrize("ncoef", [7, 13])
+def test_ties_from_many_taps(ncoef):
+    # coefficients in steps of 256 make about a quarter of the sums ties
+    rng = random.Random(300 + ncoef)
+    frame = random_frame(rng, 16, 8)
+    coef = np.array([[[256 * rng.randrange(-8, 8) for _ in range(ncoef)] for _ in range(3)] for _ in range(4)])
+    filtered = model.filter_frame(frame, coef, ncoef)
+    weights = model.tap_weights(coef, ncoef)
+    kinds = set()
+    for y in range(8):
+        for x in range(16):
+            for colour in range(3):
+                total = 0
+                for tap, (dx, dy) in enumerate(model.TAPS):
+                    source = frame[min(max(y + dy, 0), 7), min(max(x + dx, 0), 15), colour]
+                    total += int(source) * int(weights[model.pixel_phase(x, y), colour, tap])
+                quotient, fraction = divmod(total, 1024)
+                if fraction == 512:
+                    kinds.add(("even", "odd")[quotient % 2])
+                assert filtered[y, x, colour] == rounded(total)
+                assert filtered[y, x, colour] == model.filter_pixel(frame, coef, ncoef, x, y, colour)
+    assert kinds == {"even", "odd"}
 
 
 def test_ncoef7_sharing_impulse():
     # coefficient j is 100 * (j + 1); an impulse of 1000 at (8, 4) puts tap k
-    # of output (8 - dx, 4 - dy) at floor((1000 * c + 512) / 1024)
+    # of output (8 - dx, 4 - dy) at 1000 * c / 1024, rounded
     coef = np.zeros((4, 3, 7), dtype=np.int64)
     coef[:, :, :] = [100 * (j + 1) for j in range(7)]
     frame = blank(16, 8)
@@ -170,7 +244,7 @@ def test_coefficients_depend_on_phase_and_colour():
         for x in range(2):
             phase = 2 * y + x
             for colour in range(3):
-                assert filtered[y, x, colour] == (1000 * (200 * (phase + 1) + 16 * colour) + 512) // 1024
+                assert filtered[y, x, colour] == rounded(1000 * (200 * (phase + 1) + 16 * colour))
 
 
 # packer
diff --git a/tests/unit/front_tb.sv b/tests/unit/front_tb.sv
index 6aa2a94..265b312 100644
--- a/tests/unit/front_tb.sv
+++ b/tests/unit/front_tb.sv
@@ -332,7 +332,11 @@ module front_tb #(
         value = (frame_pixels[tap_y * setting.width + tap_x] >> (10 * c)) & 1023;
         total += longint'(value) * longint'(setting.coef[phase_index][c][index]);
       end
+      // Round half to even
       level = (total + 512) >>> 10;
+      if (((total + 512) & 1023) == 0) begin
+        level = level & ~longint'(1);
+      end
       level = (level < 0) ? 0 : (level > 1023) ? 1023 : level;
       result[10*c +: 10] = 10'(level);
     end
