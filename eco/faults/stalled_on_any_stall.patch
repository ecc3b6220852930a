deliberate test bug: OUTPUT_STALLED is set by a frame wait as well

diff --git a/build/m1/src/rtl/host_port.v b/build/m1/src/rtl/host_port.v
--- a/build/m1/src/rtl/host_port.v
+++ b/build/m1/src/rtl/host_port.v
@@ -275,7 +275,7 @@
   always @(posedge clk) begin
     if (rst)
       output_stalled_q <= 1'b0;
-    else if (eng_run & eng_fifo_almost_full)
+    else if (eng_run)
       output_stalled_q <= 1'b1;
     else if (eng_start)
       output_stalled_q <= 1'b0;
