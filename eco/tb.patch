diff -ruN a/tb/ascoli_rnnt_tb.sv b/tb/ascoli_rnnt_tb.sv
--- a/tb/ascoli_rnnt_tb.sv
+++ b/tb/ascoli_rnnt_tb.sv
@@ -9,6 +9,7 @@
   localparam logic [16:0] LIMIT_ADDRESS         = 17'h10008;
   localparam logic [16:0] PENALTY_ADDRESS       = 17'h1000C;
   localparam logic [16:0] SCALE_ADDRESS         = 17'h10010;
+  localparam logic [16:0] REVISION_ADDRESS      = 17'h10028;
   localparam logic [16:0] PERF_SYMBOL_ADDRESS   = 17'h10030;
   localparam logic [16:0] PERF_BLANK_ADDRESS    = 17'h10034;
   localparam logic [16:0] COUNT_SYMBOLS_ADDRESS = 17'h10038;
@@ -17,6 +18,13 @@
   localparam logic [31:0] ENABLED    = 32'h1;
   localparam logic [31:0] BUSY       = 32'h2;
   localparam logic [31:0] CORE_RESET = 32'h4;
+  localparam logic [31:0] OUTPUT_STALLED = 32'h8;
+
+  // Base 0x21, metal change 1
+  localparam logic [31:0] REVISION = 32'h0000_2101;
+
+  // hclk cycles of a transfer that does not wait for the core
+  localparam longint TRANSFER_CYCLES = 2;
 
   // Bus encodings
   localparam logic [1:0] IDLE   = 2'b00;
@@ -589,6 +597,33 @@
     end
   endtask
 
+  // Check OUTPUT_STALLED, which only START and a core reset clear
+  bit output_stalled_known = 1'b0;
+
+  task automatic expect_output_stalled(input bit expected, input string what);
+    logic [31:0] status;
+    read_register(STATUS_ADDRESS, status, what);
+    if (((status & OUTPUT_STALLED) != 0) != expected)
+      fail($sformatf("%s: STATUS 0x%08h, expected OUTPUT_STALLED %0b", what, status, expected));
+    output_stalled_known = expected;
+  endtask
+
+  // Read REVISION and STATUS back to back while the fabric waits for the core
+  // REVISION follows the wait rule of STATUS, so it takes the whole wait and STATUS then has none.
+  task automatic check_revision_wait(input ahb_response_t revision, input ahb_response_t status,
+                                     input longint previous_done, input string what);
+    if (revision.abandoned || revision.error || revision.data !== REVISION)
+      fail($sformatf("%s: REVISION reads %s 0x%08h", what, revision.error ? "ERROR" : "OKAY", revision.data));
+    if (status.abandoned || status.error)
+      fail($sformatf("%s: STATUS read behind REVISION got ERROR", what));
+    if (revision.done - previous_done <= TRANSFER_CYCLES)
+      fail($sformatf("%s: REVISION read did not wait for the core", what));
+    if (status.done - revision.done > TRANSFER_CYCLES)
+      fail($sformatf("%s: STATUS waited %0d hclk cycles after REVISION", what, status.done - revision.done));
+    note($sformatf("%s: REVISION waited %0d hclk cycles, STATUS behind it none", what,
+                   revision.done - previous_done - TRANSFER_CYCLES));
+  endtask
+
   function automatic logic [16:0] weight_address(input int row, input int word);
     logic [10:0] global_row;
     logic [2:0]  index;
@@ -1008,11 +1043,18 @@
     reg_expect(COUNT_FRAMES_ADDRESS, 32'(frames % 65536), what);
   endtask
 
+  int starts_clearing = 0;
+
   // Decode another case after a stop, rewriting only the weight rows that differ
   task automatic decode_next(input string name, input int gap_limit);
     int first;
     int rewritten;
+    int bursts;
+    bit stalled;
     engine_stop(STOP_LIMIT, name);
+    stalled = output_stalled_known;
+    if (stalled)
+      expect_output_stalled(1'b1, {name, ": OUTPUT_STALLED after the stop"});
     read_case(name, 1'b0);
     rewritten = 0;
     for (int r = 0; r < ROWS; r++)
@@ -1026,12 +1068,22 @@
 
     first = words_received;
     engine_enable(name);
+
+    // Check that START cleared OUTPUT_STALLED before any word is out
+    expect_output_stalled(1'b0, {name, ": OUTPUT_STALLED after START"});
+    if (stalled)
+      starts_clearing++;
+    bursts = word_bursts;
     expect_words(0, word_count, 1'b0);
     send_frames(0, frame_count, 1'b0);
     wait_words(first + word_count, gap_limit, name);
     settle(200, name);
     note($sformatf("%0d words compared", word_count));
     check_counts(symbol_count, frame_count, name);
+
+    // Check that a full FIFO set OUTPUT_STALLED
+    if (word_bursts > bursts)
+      expect_output_stalled(1'b1, {name, ": OUTPUT_STALLED after the stream backed up"});
   endtask
 
   // Lower bounds of the counters from the words that left before a clk cycle
@@ -1139,6 +1191,7 @@
     wait_words(word_count, 40000, "workload");
     settle(200, "workload");
     note($sformatf("%0d words compared", word_count));
+    expect_output_stalled(1'b0, "workload with sym_ready high");
     read_register(PERF_SYMBOL_ADDRESS, perf_symbol, "workload");
     read_register(PERF_BLANK_ADDRESS, perf_blank, "workload");
     check_counts(symbol_count, frame_count, "workload");
@@ -1227,6 +1280,7 @@
     if (word_bursts == 0 || long_encoder_gaps == 0)
       fail("the stimulus filled the FIFO or emptied the frame buffer too rarely");
     check_counts(symbol_count, frame_count, "stalls");
+    expect_output_stalled(1'b1, "stalls");
 
     // Check that stall cycles stay out of the performance registers
     read_register(PERF_SYMBOL_ADDRESS, perf_symbol, "stalls");
@@ -1239,11 +1293,15 @@
     decode_next("penalty/narrow", 200000);
     decode_next("penalty/wide", 200000);
     note($sformatf("%0d words in all under random stalls", words_received));
+    note($sformatf("OUTPUT_STALLED cleared by %0d of 2 STARTs", starts_clearing));
+    if (starts_clearing == 0)
+      fail("no START met OUTPUT_STALLED set");
   endtask
 
-  // Alternate STATUS and weight reads while a core reset comes and goes
+  // Alternate STATUS, REVISION and weight reads while a core reset comes and goes
   task automatic probe_core_reset(input int row, input string what);
     ahb_response_t status;
+    ahb_response_t revision;
     ahb_response_t weight;
     bit seen_reset;
     bit recovered;
@@ -1255,9 +1313,15 @@
     after = 0;
     for (int i = 0; i < 400 && after < 6; i++) begin
       ahb_push(1'b0, STATUS_ADDRESS);
+      ahb_push(1'b0, REVISION_ADDRESS);
       ahb_push(1'b0, weight_address(row + i % 2, i % 8));
       ahb_pop(status);
+      ahb_pop(revision);
       ahb_pop(weight);
+      if (revision.error || revision.abandoned || revision.data !== REVISION)
+        fail($sformatf("%s: REVISION reads %s 0x%08h", what, revision.error ? "ERROR" : "OKAY", revision.data));
+      if ((status.data & OUTPUT_STALLED) != 0 && (seen_reset || (status.data & CORE_RESET) != 0))
+        fail($sformatf("%s: STATUS 0x%08h in or after the core reset", what, status.data));
       if ((status.data & CORE_RESET) != 0) begin
         seen_reset = 1'b1;
         if (recovered)
@@ -1327,6 +1391,9 @@
     for (int i = 0; i < 40000 && !sym_valid; i++)
       @(posedge clk);
 
+    // Hold the words until the FIFO stalls the engine, so that the reset meets OUTPUT_STALLED set
+    wait_status(OUTPUT_STALLED, OUTPUT_STALLED, 40000, "core reset");
+
     // Let the rest go, so that the frame buffer has room
     send_frames(utterance_frame[stream[0]] + held, utterance_frames[stream[0]] - held, 1'b1);
     for (int k = 1; k < stream.size(); k++)
@@ -1369,7 +1436,7 @@
     for (int k = resume; k >= 0 && k < stream.size(); k++)
       expect_utterances(stream[k], 1);
     read_register(STATUS_ADDRESS, status, "core reset");
-    if ((status & (ENABLED | CORE_RESET)) != 0)
+    if ((status & (ENABLED | CORE_RESET | OUTPUT_STALLED)) != 0)
       fail($sformatf("STATUS 0x%08h after the core reset, expected the engine disabled", status));
     reg_expect(CTRL_ADDRESS, 32'h1, "CTRL after the core reset");
     note($sformatf("decoding resumes at stream utterance %0d of %0d", resume, stream.size()));
@@ -1453,6 +1520,8 @@
     ahb_push(1'b0, CTRL_ADDRESS);
     ahb_push(1'b0, LIMIT_ADDRESS);
     ahb_push(1'b0, SCALE_ADDRESS + 17'h14);
+    ahb_push(1'b0, REVISION_ADDRESS);
+    ahb_push(1'b0, STATUS_ADDRESS);
     fabric_reset_request = 1'b0;
     note($sformatf("fabric reset with %0d words out", words_received));
     abandoned = 0;
@@ -1476,6 +1545,15 @@
     ahb_pop(response);
     if (response.error || response.data !== 32'h1)
       fail($sformatf("SCALE_V reads 0x%08h after the fabric reset", response.data));
+    begin
+      ahb_response_t revision;
+      ahb_response_t status;
+      ahb_pop(revision);
+      ahb_pop(status);
+      check_revision_wait(revision, status, response.done, "fabric reset");
+      if ((status.data & (ENABLED | CORE_RESET | OUTPUT_STALLED)) != ENABLED)
+        fail($sformatf("STATUS 0x%08h after the fabric reset", status.data));
+    end
     note($sformatf("%0d transfers abandoned, registers back at reset values", abandoned));
     wait_status(ENABLED, ENABLED, STATUS_LAG_LIMIT, "STATUS after the fabric reset");
     reg_expect(CTRL_ADDRESS, 32'h0, "CTRL while the engine runs on");
@@ -1725,6 +1803,7 @@
     reg_expect(PENALTY_ADDRESS, 32'h0, "reset value");
     for (int m = 0; m < 6; m++)
       reg_expect(SCALE_ADDRESS + 17'(4 * m), 32'h1, "reset value");
+    reg_expect(REVISION_ADDRESS, REVISION, "reset value");
     reg_expect(PERF_SYMBOL_ADDRESS, 32'h0, "reset value");
     reg_expect(PERF_BLANK_ADDRESS, 32'h0, "reset value");
     reg_expect(COUNT_SYMBOLS_ADDRESS, 32'h0, "reset value");
@@ -1776,6 +1855,9 @@
     reg_write(PERF_BLANK_ADDRESS, 32'hFFFF_FFFF, 1'b1, "PERF_BLANK write");
     reg_write(COUNT_SYMBOLS_ADDRESS, 32'hFFFF_FFFF, 1'b1, "COUNT_SYMBOLS write");
     reg_write(COUNT_FRAMES_ADDRESS, 32'hFFFF_FFFF, 1'b1, "COUNT_FRAMES write");
+    reg_write(REVISION_ADDRESS, 32'hFFFF_FFFF, 1'b1, "REVISION write");
+    reg_write(REVISION_ADDRESS, 32'h0000_0000, 1'b1, "REVISION write");
+    reg_expect(REVISION_ADDRESS, REVISION, "REVISION after a write");
     reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after a write");
     reg_expect(PERF_SYMBOL_ADDRESS, 32'h0, "PERF_SYMBOL after a write");
     reg_expect(PERF_BLANK_ADDRESS, 32'h0, "PERF_BLANK after a write");
@@ -1884,7 +1966,7 @@
     note("sizes other than word refused");
 
     // Try unmapped addresses
-    unmapped = '{17'h10028, 17'h1002C, 17'h10040, 17'h10100, 17'h18000, 17'h1FFFC};
+    unmapped = '{17'h1002C, 17'h10040, 17'h10100, 17'h18000, 17'h1FFFC};
     foreach (unmapped[i]) begin
       ahb_push(1'b1, unmapped[i], 32'hFFFF_FFFF);
       ahb_push(1'b0, unmapped[i]);
@@ -1897,7 +1979,23 @@
     note("unmapped addresses refused");
 
     // Check that the enabled engine refuses weight and configuration accesses
-    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, "CTRL");
+    // REVISION and STATUS go right behind the CTRL write, which both must wait for.
+    ahb_push(1'b1, CTRL_ADDRESS, 32'h1);
+    ahb_push(1'b0, REVISION_ADDRESS);
+    ahb_push(1'b0, STATUS_ADDRESS);
+    begin
+      ahb_response_t write;
+      ahb_response_t revision;
+      ahb_response_t status;
+      ahb_pop(write);
+      ahb_pop(revision);
+      ahb_pop(status);
+      if (write.error || write.abandoned)
+        fail("CTRL write got ERROR");
+      check_revision_wait(revision, status, write.done, "CTRL write");
+      if (status.data !== (ENABLED | BUSY))
+        fail($sformatf("STATUS 0x%08h right after START", status.data));
+    end
     wait_status(ENABLED, ENABLED, STATUS_LAG_LIMIT, "enable");
     reg_expect(CTRL_ADDRESS, 32'h1, "CTRL");
     ahb_push(1'b1, weight_address(rows[5], 0), 32'h1234_5678);
@@ -1959,6 +2057,8 @@
     wait_status(CORE_RESET, CORE_RESET, STATUS_LAG_LIMIT, "core reset");
     reg_write(PENALTY_ADDRESS, 32'h0000_0777, 1'b1, "BLANK_PENALTY write in a core reset");
     reg_expect(PENALTY_ADDRESS, 32'h0000_2D4B, "BLANK_PENALTY read in a core reset");
+    reg_expect(REVISION_ADDRESS, REVISION, "REVISION read in a core reset");
+    reg_write(REVISION_ADDRESS, 32'h0000_0000, 1'b1, "REVISION write in a core reset");
     if (rst_n)
       fail("core reset ended before the BLANK_PENALTY accesses");
 
@@ -1968,8 +2068,16 @@
     rise = hclk_cycle;
     ahb_push(1'b0, PENALTY_ADDRESS);
     ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_1A2B);
+    ahb_push(1'b0, REVISION_ADDRESS);
     ahb_pop(response);
     ahb_pop(second);
+    begin
+      ahb_response_t revision;
+      ahb_pop(revision);
+      if (revision.error || revision.data !== REVISION)
+        fail($sformatf("REVISION reads %s 0x%08h after the core reset", revision.error ? "ERROR" : "OKAY",
+                       revision.data));
+    end
     if (response.issued != rise + 1)
       fail($sformatf("first access issued %0d hclk cycles after rst_n rose", response.issued - rise));
     if (response.error || response.data !== 32'h0000_2D4B)
@@ -1996,6 +2104,8 @@
     fabric_reset_request = 1'b1;
     repeat (1 + draw(4)) @(negedge hclk);
     ahb_push(1'b0, PENALTY_ADDRESS);
+    ahb_push(1'b0, REVISION_ADDRESS);
+    ahb_push(1'b0, STATUS_ADDRESS);
     ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_8001);
     ahb_push(1'b0, PENALTY_ADDRESS);
     fabric_reset_request = 1'b0;
@@ -2005,6 +2115,13 @@
     if (response.error || response.data !== 32'h0)
       fail($sformatf("BLANK_PENALTY reads %s 0x%08h after the fabric reset", response.error ? "ERROR" : "OKAY",
                      response.data));
+    begin
+      ahb_response_t revision;
+      ahb_response_t status;
+      ahb_pop(revision);
+      ahb_pop(status);
+      check_revision_wait(revision, status, response.done, "host bus fabric reset");
+    end
     ahb_pop(response);
     if (response.error || response.abandoned)
       fail("BLANK_PENALTY write after the fabric reset got ERROR");
