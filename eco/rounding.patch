Functional ECO 1: the filter rounds half to even.
Applied by eco/eco1.mk with patch -p1 to a copy of the sources; made with git diff from the release tree.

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
