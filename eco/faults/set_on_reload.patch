deliberate test bug: the set is not qualified by bb_valid, so a saturated value that the baseband register reloads between outputs sets CLIP_STATUS
--- a/build/eco/src/rtl/trk_channel.sv
+++ b/build/eco/src/rtl/trk_channel.sv
@@ -88,7 +88,7 @@
     end
   end
 
-  assign bb_clip = bb_valid & clip_sample;
+  assign bb_clip = clip_sample;
 
   assign load = apply & enable_q;
   assign start = load & ~running;
