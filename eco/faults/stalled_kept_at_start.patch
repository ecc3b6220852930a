deliberate test bug: START does not clear OUTPUT_STALLED

diff --git a/build/m1/src/rtl/host_port.v b/build/m1/src/rtl/host_port.v
--- a/build/m1/src/rtl/host_port.v
+++ b/build/m1/src/rtl/host_port.v
@@ -277,8 +277,6 @@
       output_stalled_q <= 1'b0;
     else if (eng_run & eng_fifo_almost_full)
       output_stalled_q <= 1'b1;
-    else if (eng_start)
-      output_stalled_q <= 1'b0;
   end
 
   // Status snapshots
