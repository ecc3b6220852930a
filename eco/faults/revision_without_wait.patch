deliberate test bug: REVISION is read without the wait for the core

diff --git a/build/m1/src/rtl/ahb_slave.v b/build/m1/src/rtl/ahb_slave.v
--- a/build/m1/src/rtl/ahb_slave.v
+++ b/build/m1/src/rtl/ahb_slave.v
@@ -154,7 +154,7 @@
   always @(*) begin
     if (~size_ok_q | ~mapped | (write_q & read_only))
       result = R_ERROR;
-    else if (~write_q & ~weight & (sel_ctrl | sel_limit | sel_penalty | sel_scale))
+    else if (~write_q & ~weight & (sel_ctrl | sel_limit | sel_penalty | sel_scale | sel_revision))
       result = R_OKAY;
     else if (core_reset)
       result = write_q | weight ? R_ERROR : R_OKAY;
