deliberate test bug: STATUS[3] is not masked while the core is in reset

diff --git a/build/m1/src/rtl/ahb_slave.v b/build/m1/src/rtl/ahb_slave.v
--- a/build/m1/src/rtl/ahb_slave.v
+++ b/build/m1/src/rtl/ahb_slave.v
@@ -180,7 +180,7 @@
     end else begin
       case (index)
         6'd0:  read_value[0]    = ctrl_q;
-        6'd1:  read_value[3:0]  = {status_stalled_q & ~core_reset, core_reset, status_busy_q & ~core_reset, status_enabled_q & ~core_reset};
+        6'd1:  read_value[3:0]  = {status_stalled_q, core_reset, status_busy_q & ~core_reset, status_enabled_q & ~core_reset};
         6'd2:  read_value[3:0]  = limit_q;
         6'd3:  read_value[15:0] = penalty_q;
         6'd4:  read_value[20:0] = scale_q[20:0];
