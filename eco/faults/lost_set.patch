deliberate test bug: the Q value's saturation is not ORed into the clip, so a clip on Q alone never sets CLIP_STATUS
--- a/build/eco/src/rtl/cic_decimator.sv
+++ b/build/eco/src/rtl/cic_decimator.sv
@@ -114,7 +114,7 @@
     end
   end
 
-  assign out_saturated = saturates(comb[0], shift) | saturates(comb[1], shift);
+  assign out_saturated = saturates(comb[0], shift);
 
   // Shift right with rounding to even, then saturate. The value is widened first so that every
   // shift count of the 6-bit field rounds exactly.
