deliberate test bug: a core reset does not clear OUTPUT_STALLED

diff --git a/build/m1/src/rtl/host_port.v b/build/m1/src/rtl/host_port.v
--- a/build/m1/src/rtl/host_port.v
+++ b/build/m1/src/rtl/host_port.v
@@ -273,9 +273,7 @@
   // Output stall record
   // Kept on the free clock, because the stall that sets it also freezes the gated regions.
   always @(posedge clk) begin
-    if (rst)
-      output_stalled_q <= 1'b0;
-    else if (eng_run & eng_fifo_almost_full)
+    if (eng_run & eng_fifo_almost_full)
       output_stalled_q <= 1'b1;
     else if (eng_start)
       output_stalled_q <= 1'b0;
