Convergent rounding (round half to even) of MAC write-back: the ECO revision's RTL change.
Applied with patch -p1 to a copy of rtl/ under build/eco/; rtl/ keeps the base revision.

--- a/rtl/exu_round_sat.sv
+++ b/rtl/exu_round_sat.sv
@@ -6,15 +6,17 @@
   output logic        clipped
 );
 
+  logic        sticky;
   logic        round_up;
   logic [25:0] quotient;
   logic        fits;
-  logic        unused_fraction;
 
-  // Round half up
-  // The bits below the rounding bit do not matter for this mode.
-  assign unused_fraction = ^value[13:0];
-  assign round_up = value[14];
+  // Round half to even (convergent rounding)
+  // Bit 14 is the half-LSB, bits 13:0 lie below it and bit 15 is the LSB of
+  // the result. A value above half rounds up; exactly half rounds up only
+  // when the truncated result is odd, so that a tie ends on an even result.
+  assign sticky = |value[13:0];
+  assign round_up = value[14] & (sticky | value[15]);
   assign quotient = {value[39], value[39:15]} + 26'(round_up);
 
   // Clip to 16 bits
