Release 1.3.1 bench runs: the ten runs of release 1.3 and clip_status
--- a/design.json
+++ b/design.json
@@ -88,7 +88,8 @@
       "+test=if_gaps",
       "+test=twiddle_reset",
       "+test=cic_limits",
-      "+test=snr"
+      "+test=snr",
+      "+test=clip_status"
     ],
     "timescale": "1ns/1ps"
   },
