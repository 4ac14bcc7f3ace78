deliberate test bug: the DSP reset no longer clears CLIP_STATUS
--- a/build/eco/src/rtl/cfg_regs.sv
+++ b/build/eco/src/rtl/cfg_regs.sv
@@ -399,12 +399,8 @@
   end
 
   // Clipping status, read to clear. A clip at the edge of the clearing read wins, so none is lost.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      clip_status <= '0;
-    end else begin
-      clip_status <= bb_clip | (clip_status & ~clip_clear);
-    end
+  always_ff @(posedge clk) begin
+    clip_status <= bb_clip | (clip_status & ~clip_clear);
   end
 
   // Acquisition start. The decoder keeps the operation's argument and payload word in place until the next
