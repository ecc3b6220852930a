diff -ruN a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -27,7 +27,7 @@
   input      [255:0] link_rdata,
 
   input              link_status_req,
-  input      [65:0]  link_status,
+  input      [66:0]  link_status,
   output             link_status_ack,
 
   input              link_core_reset,
@@ -49,6 +49,9 @@
   localparam R_ERROR  = 2'd2;
   localparam R_LAUNCH = 2'd3;
 
+  // Base 0x21 and metal change 1
+  localparam REVISION = 16'h2101;
+
   wire fabric_reset;
 
   reg  [1:0]   state_q;
@@ -71,6 +74,7 @@
 
   reg          status_enabled_q;
   reg          status_busy_q;
+  reg          status_stalled_q;
   reg  [63:0]  status_perf_q;
   reg  [1:0]   status_wait_q;
 
@@ -84,6 +88,7 @@
   wire         sel_penalty;
   wire         sel_scale;
   wire         sel_perf;
+  wire         sel_revision;
   wire         mapped;
   wire         read_only;
   wire         buffer_hit;
@@ -134,8 +139,9 @@
   assign sel_penalty = index == 6'd3;
   assign sel_scale   = (index >= 6'd4) & (index <= 6'd9);
   assign sel_perf    = (index >= 6'd12) & (index <= 6'd15);
-  assign mapped      = weight | ((addr_q[15:8] == 8'd0) & (sel_ctrl | sel_status | sel_limit | sel_penalty | sel_scale | sel_perf));
-  assign read_only   = ~weight & (sel_status | sel_perf);
+  assign sel_revision = index == 6'd10;
+  assign mapped      = weight | ((addr_q[15:8] == 8'd0) & (sel_ctrl | sel_status | sel_limit | sel_penalty | sel_scale | sel_perf | sel_revision));
+  assign read_only   = ~weight & (sel_status | sel_perf | sel_revision);
   assign buffer_hit  = buffer_valid_q & (buffer_macro_q == addr_q[15:13]) & (buffer_row_q == addr_q[12:5]);
 
   // Core state as the fabric sees it
@@ -174,7 +180,7 @@
     end else begin
       case (index)
         6'd0:  read_value[0]    = ctrl_q;
-        6'd1:  read_value[2:0]  = {core_reset, status_busy_q & ~core_reset, status_enabled_q & ~core_reset};
+        6'd1:  read_value[3:0]  = {status_stalled_q & ~core_reset, core_reset, status_busy_q & ~core_reset, status_enabled_q & ~core_reset};
         6'd2:  read_value[3:0]  = limit_q;
         6'd3:  read_value[15:0] = penalty_q;
         6'd4:  read_value[20:0] = scale_q[20:0];
@@ -183,6 +189,7 @@
         6'd7:  read_value[20:0] = scale_q[83:63];
         6'd8:  read_value[20:0] = scale_q[104:84];
         6'd9:  read_value[20:0] = scale_q[125:105];
+        6'd10: read_value[15:0] = REVISION;
         6'd12: read_value[15:0] = status_perf_q[15:0] & {16{~core_reset}};
         6'd13: read_value[15:0] = status_perf_q[31:16] & {16{~core_reset}};
         6'd14: read_value[15:0] = status_perf_q[47:32] & {16{~core_reset}};
@@ -453,6 +460,7 @@
     status_enabled_q <= link_status[0];
     status_busy_q    <= link_status[1];
     status_perf_q    <= link_status[65:2];
+    status_stalled_q <= link_status[66];
   end
 
   // Status freshness
diff -ruN a/rtl/ascoli_rnnt.v b/rtl/ascoli_rnnt.v
--- a/rtl/ascoli_rnnt.v
+++ b/rtl/ascoli_rnnt.v
@@ -139,7 +139,7 @@
   wire         link_error;
   wire [255:0] link_rdata;
   wire         link_status_req;
-  wire [65:0]  link_status;
+  wire [66:0]  link_status;
   wire         link_status_ack;
   wire         link_core_reset;
   wire         link_core_reset_ack;
@@ -253,6 +253,8 @@
     .eng_stop              (eng_stop),
     .eng_idle              (host_idle),
     .eng_enabled           (eng_enabled),
+    .eng_run               (run),
+    .eng_fifo_almost_full  (fifo_almost_full),
     .perf_symbol           (perf_symbol),
     .perf_blank            (perf_blank),
     .count_symbols         (count_symbols),
diff -ruN a/rtl/host_port.v b/rtl/host_port.v
--- a/rtl/host_port.v
+++ b/rtl/host_port.v
@@ -16,7 +16,7 @@
   output reg [255:0] link_rdata,
 
   output             link_status_req,
-  output reg [65:0]  link_status,
+  output reg [66:0]  link_status,
   input              link_status_ack,
 
   output             link_core_reset,
@@ -42,6 +42,8 @@
   output reg         eng_stop,
   input              eng_idle,
   input              eng_enabled,
+  input              eng_run,
+  input              eng_fifo_almost_full,
   input      [15:0]  perf_symbol,
   input      [15:0]  perf_blank,
   input      [15:0]  count_symbols,
@@ -70,6 +72,7 @@
 
   reg  [2:0] state_q;
   reg  [1:0] op_q;
+  reg        output_stalled_q;
 
   wire       link_up;
   wire       request;
@@ -267,6 +270,17 @@
     end
   end
 
+  // Output stall record
+  // Kept on the free clock, because the stall that sets it also freezes the gated regions.
+  always @(posedge clk) begin
+    if (rst)
+      output_stalled_q <= 1'b0;
+    else if (eng_run & eng_fifo_almost_full)
+      output_stalled_q <= 1'b1;
+    else if (eng_start)
+      output_stalled_q <= 1'b0;
+  end
+
   // Status snapshots
   assign status_start = status_ready & link_up;
 
@@ -281,7 +295,7 @@
   );
 
   always @(posedge clk_status) begin
-    link_status <= {count_frames, count_symbols, perf_blank, perf_symbol, ~eng_idle, eng_enabled};
+    link_status <= {output_stalled_q, count_frames, count_symbols, perf_blank, perf_symbol, ~eng_idle, eng_enabled};
   end
 
   cdc_send u_status (
