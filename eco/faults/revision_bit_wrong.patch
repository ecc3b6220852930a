deliberate test bug: REVISION reads METAL 3 instead of 1

diff --git a/build/m1/src/rtl/ahb_slave.v b/build/m1/src/rtl/ahb_slave.v
--- a/build/m1/src/rtl/ahb_slave.v
+++ b/build/m1/src/rtl/ahb_slave.v
@@ -50,7 +50,7 @@
   localparam R_LAUNCH = 2'd3;
 
   // Base 0x21 and metal change 1
-  localparam REVISION = 16'h2101;
+  localparam REVISION = 16'h2103;
 
   wire fabric_reset;
 
