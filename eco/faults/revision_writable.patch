deliberate test bug: a write to REVISION gets OKAY

diff --git a/build/m1/src/rtl/ahb_slave.v b/build/m1/src/rtl/ahb_slave.v
--- a/build/m1/src/rtl/ahb_slave.v
+++ b/build/m1/src/rtl/ahb_slave.v
@@ -141,7 +141,7 @@
   assign sel_perf    = (index >= 6'd12) & (index <= 6'd15);
   assign sel_revision = index == 6'd10;
   assign mapped      = weight | ((addr_q[15:8] == 8'd0) & (sel_ctrl | sel_status | sel_limit | sel_penalty | sel_scale | sel_perf | sel_revision));
-  assign read_only   = ~weight & (sel_status | sel_perf | sel_revision);
+  assign read_only   = ~weight & (sel_status | sel_perf);
   assign buffer_hit  = buffer_valid_q & (buffer_macro_q == addr_q[15:13]) & (buffer_row_q == addr_q[12:5]);
 
   // Core state as the fabric sees it
