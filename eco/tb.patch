Convergent rounding (round half to even) in the testbench: the ECO revision's reference
model and the tie run's expected answers. Applied with patch -p1 to a copy of tb/ under build/eco/.

--- a/tb/exu_model.sv
+++ b/tb/exu_model.sv
@@ -385,12 +385,16 @@
     return (lane % 2 == 0) ? ar * br + ai * bi : ai * br - ar * bi;
   endfunction
 
-  // Round half up and saturate one lane to 16 bits
+  // Round half to even and saturate one lane to 16 bits
   function automatic bit [15:0] round_sat(bit [39:0] v, output bit saturated);
     longint value;
     longint t;
+    longint remainder;
     value = longint'($signed(v));
-    t = (value + 64'sd16384) >>> 15;
+    t = value >>> 15;
+    remainder = value - (t <<< 15);
+    if (remainder > 16384 || (remainder == 16384 && t[0]))
+      t = t + 1;
     saturated = 1'b0;
     if (t > 32767) begin
       t = 32767;
--- a/tb/exu_tb.sv
+++ b/tb/exu_tb.sv
@@ -1763,8 +1763,8 @@
       if (lane_product(2, 1'b1, 64'h8000_8000_8000_8000, 64'h8000_8000_8000_8000) != 64'sh8000_0000 ||
           lane_product(3, 1'b1, 64'h0002_0003_0000_0000, 64'h0005_0007_0000_0000) != -1)
         fail("model: conjugate product");
-      if (round_sat(40'd16384, s) != 16'd1 || s)
-        fail("model: round tie up");
+      if (round_sat(40'd16384, s) != 16'd0 || round_sat(40'd49152, s) != 16'd2 || s)
+        fail("model: round tie to even");
       if (round_sat(-40'sd16384, s) != 16'd0 || round_sat(-40'sd16385, s) != 16'hFFFF)
         fail("model: round negative ties");
       if (round_sat(40'd1073709056, s) != 16'h7FFF || s)
@@ -1944,24 +1944,24 @@
     int tie_counts[TIE_KINDS];
     int tie_lanes_checked = 0;
 
-    // Lanes in groups of four, one group per write-back, with the answers of round half up
+    // Lanes in groups of four, one group per write-back, with the answers of round half to even
     function void tie_table();
       ties = '{
         // Small ties of both parities
-        '{     0, HALF,          1, 1'b0},
+        '{     0, HALF,          0, 1'b0},
         '{     1, HALF,          2, 1'b0},
-        '{     2, HALF,          3, 1'b0},
+        '{     2, HALF,          2, 1'b0},
         '{     3, HALF,          4, 1'b0},
         '{    -1, HALF,          0, 1'b0},
-        '{    -2, HALF,         -1, 1'b0},
+        '{    -2, HALF,         -2, 1'b0},
         '{    -3, HALF,         -2, 1'b0},
-        '{    -4, HALF,         -3, 1'b0},
+        '{    -4, HALF,         -4, 1'b0},
 
         // Larger ties
-        '{  1000, HALF,       1001, 1'b0},
+        '{  1000, HALF,       1000, 1'b0},
         '{ 12345, HALF,      12346, 1'b0},
         '{ -1001, HALF,      -1000, 1'b0},
-        '{-20000, HALF,     -19999, 1'b0},
+        '{-20000, HALF,     -20000, 1'b0},
 
         // One step either side of half
         '{     0, HALF + 1,      1, 1'b0},
@@ -1974,7 +1974,7 @@
         '{    -3, HALF - 1,     -3, 1'b0},
 
         // Upper bound, not clipped
-        '{ 32766, HALF,      32767, 1'b0},
+        '{ 32766, HALF,      32766, 1'b0},
         '{ 32765, HALF,      32766, 1'b0},
         '{ 32766, HALF - 1,  32766, 1'b0},
         '{ 32767, HALF - 1,  32767, 1'b0},
@@ -1983,10 +1983,10 @@
         '{ 32767, HALF,      32767, 1'b1},
         '{ 32766, HALF + 1,  32767, 1'b0},
         '{ 16383, HALF,      16384, 1'b0},
-        '{-16384, HALF,     -16383, 1'b0},
+        '{-16384, HALF,     -16384, 1'b0},
 
         // Lower bound, not clipped
-        '{-32768, HALF,     -32767, 1'b0},
+        '{-32768, HALF,     -32768, 1'b0},
         '{-32767, HALF,     -32766, 1'b0},
         '{-32769, HALF,     -32768, 1'b0},
         '{-32769, HALF + 1, -32768, 1'b0},
