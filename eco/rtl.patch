diff --git a/rtl/ahb_slave.v b/rtl/ahb_slave.v
index 65484c5..c25e38e 100644
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -21,7 +21,7 @@ module ahb_slave (
   output reg [2:0]   link_macro,
   output reg [7:0]   link_row,
   output     [255:0] link_wdata,
-  output reg [129:0] link_config,
+  output reg [145:0] link_config,
   input              link_ack,
   input              link_error,
   input      [255:0] link_rdata,
@@ -59,6 +59,7 @@ module ahb_slave (
   reg          ctrl_q;
   reg  [3:0]   limit_q;
   reg  [125:0] scale_q;
+  reg  [15:0]  penalty_q;
 
   reg  [223:0] stage_q;
   reg  [31:0]  last_word_q;
@@ -80,6 +81,7 @@ module ahb_slave (
   wire         sel_ctrl;
   wire         sel_status;
   wire         sel_limit;
+  wire         sel_penalty;
   wire         sel_scale;
   wire         sel_perf;
   wire         mapped;
@@ -129,9 +131,10 @@ module ahb_slave (
   assign sel_ctrl    = index == 6'd0;
   assign sel_status  = index == 6'd1;
   assign sel_limit   = index == 6'd2;
+  assign sel_penalty = index == 6'd3;
   assign sel_scale   = (index >= 6'd4) & (index <= 6'd9);
   assign sel_perf    = (index >= 6'd12) & (index <= 6'd15);
-  assign mapped      = weight | ((addr_q[15:8] == 8'd0) & (sel_ctrl | sel_status | sel_limit | sel_scale | sel_perf));
+  assign mapped      = weight | ((addr_q[15:8] == 8'd0) & (sel_ctrl | sel_status | sel_limit | sel_penalty | sel_scale | sel_perf));
   assign read_only   = ~weight & (sel_status | sel_perf);
   assign buffer_hit  = buffer_valid_q & (buffer_macro_q == addr_q[15:13]) & (buffer_row_q == addr_q[12:5]);
 
@@ -145,7 +148,7 @@ module ahb_slave (
   always @(*) begin
     if (~size_ok_q | ~mapped | (write_q & read_only))
       result = R_ERROR;
-    else if (~write_q & ~weight & (sel_ctrl | sel_limit | sel_scale))
+    else if (~write_q & ~weight & (sel_ctrl | sel_limit | sel_penalty | sel_scale))
       result = R_OKAY;
     else if (core_reset)
       result = write_q | weight ? R_ERROR : R_OKAY;
@@ -173,6 +176,7 @@ module ahb_slave (
         6'd0:  read_value[0]    = ctrl_q;
         6'd1:  read_value[2:0]  = {core_reset, status_busy_q & ~core_reset, status_enabled_q & ~core_reset};
         6'd2:  read_value[3:0]  = limit_q;
+        6'd3:  read_value[15:0] = penalty_q;
         6'd4:  read_value[20:0] = scale_q[20:0];
         6'd5:  read_value[20:0] = scale_q[41:21];
         6'd6:  read_value[20:0] = scale_q[62:42];
@@ -277,6 +281,22 @@ module ahb_slave (
       limit_q <= ahb_hwdata[3:0];
   end
 
+  // Blank penalty
+  // Written under the rules of LIMIT and SCALE_*, and returned to 0 by a fabric reset.
+  wire clk_penalty;
+
+  group_gate u_gate_penalty (
+    .clk         (hclk),
+    .enable      (fabric_reset | (register_write & sel_penalty)),
+    .scan_enable (scan_en),
+    .stall       (1'b0),
+    .gated_clk   (clk_penalty)
+  );
+
+  always @(posedge clk_penalty) begin
+    penalty_q <= fabric_reset ? 16'd0 : ahb_hwdata[15:0];
+  end
+
   genvar k;
   generate
     for (k = 0; k < 6; k = k + 1) begin : scale
@@ -364,7 +384,7 @@ module ahb_slave (
   );
 
   always @(posedge clk_config) begin
-    link_config <= {limit_q, scale_q};
+    link_config <= {penalty_q, limit_q, scale_q};
   end
 
   assign request_start   = (state_q == S_EVAL) & (result == R_LAUNCH);
diff --git a/rtl/ascoli_rnnt.v b/rtl/ascoli_rnnt.v
index fd73680..8a7bc7e 100644
--- a/rtl/ascoli_rnnt.v
+++ b/rtl/ascoli_rnnt.v
@@ -134,7 +134,7 @@ module ascoli_rnnt (
   wire [2:0]   link_macro;
   wire [7:0]   link_row;
   wire [255:0] link_wdata;
-  wire [129:0] link_config;
+  wire [145:0] link_config;
   wire         link_ack;
   wire         link_error;
   wire [255:0] link_rdata;
@@ -191,6 +191,7 @@ module ascoli_rnnt (
   wire [4:0]   cfg_shift_p;
   wire [4:0]   cfg_shift_v;
   wire [3:0]   cfg_limit;
+  wire [15:0]  cfg_penalty;
   wire         eng_start;
   wire         eng_stop;
   wire         eng_idle;
@@ -247,6 +248,7 @@ module ascoli_rnnt (
     .cfg_shift_p           (cfg_shift_p),
     .cfg_shift_v           (cfg_shift_v),
     .cfg_limit             (cfg_limit),
+    .cfg_penalty           (cfg_penalty),
     .eng_start             (eng_start),
     .eng_stop              (eng_stop),
     .eng_idle              (host_idle),
@@ -531,6 +533,7 @@ module ascoli_rnnt (
     .rq_matrix  (rq_matrix),
     .rq_index   (rq_index),
     .rq_data    (rq_data),
+    .cfg_penalty (cfg_penalty),
     .lsm_start  (lsm_start),
     .dec_valid  (dec_valid),
     .dec_symbol (dec_symbol),
diff --git a/rtl/host_port.v b/rtl/host_port.v
index b891c92..0045547 100644
--- a/rtl/host_port.v
+++ b/rtl/host_port.v
@@ -10,7 +10,7 @@ module host_port (
   input      [2:0]   link_macro,
   input      [7:0]   link_row,
   input      [255:0] link_wdata,
-  input      [129:0] link_config,
+  input      [145:0] link_config,
   output             link_ack,
   output reg         link_error,
   output reg [255:0] link_rdata,
@@ -37,6 +37,7 @@ module host_port (
   output reg [4:0]   cfg_shift_p,
   output reg [4:0]   cfg_shift_v,
   output reg [3:0]   cfg_limit,
+  output reg [15:0]  cfg_penalty,
   output reg         eng_start,
   output reg         eng_stop,
   input              eng_idle,
@@ -253,6 +254,7 @@ module host_port (
       cfg_shift_p <= 5'd0;
       cfg_shift_v <= 5'd0;
       cfg_limit   <= 4'd0;
+      cfg_penalty <= 16'd0;
     end else begin
       {cfg_shift_i, cfg_scale_i} <= link_config[20:0];
       {cfg_shift_f, cfg_scale_f} <= link_config[41:21];
@@ -261,6 +263,7 @@ module host_port (
       {cfg_shift_p, cfg_scale_p} <= link_config[104:84];
       {cfg_shift_v, cfg_scale_v} <= link_config[125:105];
       cfg_limit                  <= link_config[129:126];
+      cfg_penalty                <= link_config[145:130];
     end
   end
 
@@ -296,6 +299,7 @@ module host_port (
   // Its group gate opens for the reset only because the reset is part of the enable.
   reset_clears_config: assert property (@(posedge clk) $fell(rst) |->
     {cfg_scale_i, cfg_scale_f, cfg_scale_g, cfg_scale_o, cfg_scale_p, cfg_scale_v} == 96'd0 &&
-    {cfg_shift_i, cfg_shift_f, cfg_shift_g, cfg_shift_o, cfg_shift_p, cfg_shift_v, cfg_limit} == 34'd0);
+    {cfg_shift_i, cfg_shift_f, cfg_shift_g, cfg_shift_o, cfg_shift_p, cfg_shift_v, cfg_limit} == 34'd0 &&
+    cfg_penalty == 16'd0);
 
 endmodule
diff --git a/rtl/logit_unit.v b/rtl/logit_unit.v
index 3da1e0a..5a718fb 100644
--- a/rtl/logit_unit.v
+++ b/rtl/logit_unit.v
@@ -9,6 +9,7 @@ module logit_unit (
     input  wire [2:0]  rq_matrix,
     input  wire [6:0]  rq_index,
     input  wire [63:0] rq_data,
+    input  wire [15:0] cfg_penalty,
     input  wire        lsm_start,
     output reg         dec_valid,
     output reg  [6:0]  dec_symbol,
@@ -24,6 +25,32 @@ module logit_unit (
 
     wire logit_write = rq_valid & (rq_matrix == MATRIX_V);
 
+    // Blank penalty
+    // Only logit 0, the first value that unit 0 drains for the vocabulary matrix, is penalized: it
+    // becomes max(-32768, l[0] - P) before the argmax and the logit store. The floor is a flag formed
+    // from l[0] + 32768 < P, and the floored value is formed beside the compare for the store and the
+    // select's data input.
+    wire signed [15:0] value_0 = rq_data[15:0];
+    wire signed [15:0] value_1 = rq_data[31:16];
+    wire               blank_logit = logit_write & (rq_index == 7'd0);
+    wire        [15:0] blank_offset = {~value_0[15], value_0[14:0]};
+    wire               blank_floor = blank_offset < cfg_penalty;
+    wire        [15:0] blank_value = blank_floor ? 16'h8000 : value_0 - cfg_penalty;
+    wire signed [15:0] low_candidate = blank_logit ? blank_value : value_0;
+
+    // value_1 > max(-32768, l[0] - P) without a subtraction in series with the compare: one carry-save
+    // row adds value_1, P and ~l[0], whose sum value_1 + P - l[0] - 1 is not negative exactly when
+    // value_1 beats the unfloored value. With the floor flag set, value_1 wins unless it is -32768.
+    wire [17:0] csa_a = {{2{value_1[15]}}, value_1};
+    wire [17:0] csa_b = {2'b00, cfg_penalty};
+    wire [17:0] csa_c = {{2{~value_0[15]}}, ~value_0};
+    wire [17:0] csa_sum = csa_a ^ csa_b ^ csa_c;
+    wire [17:0] csa_carry = {(csa_a[16:0] & csa_b[16:0]) | (csa_a[16:0] & csa_c[16:0]) |
+                             (csa_b[16:0] & csa_c[16:0]), 1'b0};
+    wire [17:0] blank_margin = csa_sum + csa_carry;
+    wire        blank_beaten = blank_floor ? (value_1 != 16'h8000) : ~blank_margin[17];
+    wire        low_takes_1 = blank_logit ? blank_beaten : (value_1 > value_0);
+
     // store logits, four per cycle
     // Each group of four has its own clock gate, opened by a decode of the drain
     // index, so no write goes through a variable index.
@@ -40,8 +67,12 @@ module logit_unit (
                 .gated_clk   (clk_logit_q)
             );
 
+            // logit 0 is stored penalized
             always @(posedge clk_logit_q) begin
-                logit_q[64*quad +: 64] <= rq_data;
+                if (quad == 0)
+                    logit_q[64*quad +: 64] <= {rq_data[63:16], low_candidate};
+                else
+                    logit_q[64*quad +: 64] <= rq_data;
             end
         end
     endgenerate
@@ -51,8 +82,6 @@ module logit_unit (
         !(logit_write && lsm_busy));
 
     // argmax stage 1: best of each pair of new logits, lower offset on a tie
-    wire signed [15:0] value_0 = rq_data[15:0];
-    wire signed [15:0] value_1 = rq_data[31:16];
     wire signed [15:0] value_2 = rq_data[47:32];
     wire signed [15:0] value_3 = rq_data[63:48];
 
@@ -76,8 +105,8 @@ module logit_unit (
         pair_first <= rq_index == 7'd0;
         pair_last <= rq_index == 7'd124;
         pair_base <= rq_index[6:2];
-        low_offset <= value_1 > value_0;
-        low_value <= (value_1 > value_0) ? value_1 : value_0;
+        low_offset <= low_takes_1;
+        low_value <= low_takes_1 ? value_1 : low_candidate;
         high_offset <= value_3 > value_2;
         high_value <= (value_3 > value_2) ? value_3 : value_2;
     end
