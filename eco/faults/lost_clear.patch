deliberate test bug: a READ_REG of CLIP_STATUS no longer clears the flag
--- a/build/eco/src/rtl/cfg_regs.sv
+++ b/build/eco/src/rtl/cfg_regs.sv
@@ -403,7 +403,7 @@
     if (!rst_n) begin
       clip_status <= '0;
     end else begin
-      clip_status <= bb_clip | (clip_status & ~clip_clear);
+      clip_status <= bb_clip | clip_status;
     end
   end
 
