diff --git a/tb/ascoli_rnnt_tb.sv b/tb/ascoli_rnnt_tb.sv
index 2f32f34..3fb05f8 100644
--- a/tb/ascoli_rnnt_tb.sv
+++ b/tb/ascoli_rnnt_tb.sv
@@ -7,6 +7,7 @@ module ascoli_rnnt_tb;
   localparam logic [16:0] CTRL_ADDRESS          = 17'h10000;
   localparam logic [16:0] STATUS_ADDRESS        = 17'h10004;
   localparam logic [16:0] LIMIT_ADDRESS         = 17'h10008;
+  localparam logic [16:0] PENALTY_ADDRESS       = 17'h1000C;
   localparam logic [16:0] SCALE_ADDRESS         = 17'h10010;
   localparam logic [16:0] PERF_SYMBOL_ADDRESS   = 17'h10030;
   localparam logic [16:0] PERF_BLANK_ADDRESS    = 17'h10034;
@@ -288,8 +289,8 @@ module ascoli_rnnt_tb;
       fail($sformatf("%sweights.hex holds fewer than %0d rows", path, ROWS));
     if (second && (second_weights[0] == MISSING_ROW || second_weights[ROWS-1] == MISSING_ROW))
       fail($sformatf("%sweights2.hex holds fewer than %0d rows", path, ROWS));
-    if (case_config[6] === '1)
-      fail($sformatf("%sconfig.hex holds fewer than 7 words", path));
+    if (case_config[7] === '1)
+      fail($sformatf("%sconfig.hex holds fewer than 8 words", path));
     beat_count = 0;
     while (beat_count < MAX_BEATS && case_beats[beat_count] !== '1)
       beat_count++;
@@ -336,8 +337,8 @@ module ascoli_rnnt_tb;
     if (word != word_count)
       fail($sformatf("%s: %0d expected words, but the utterances end after %0d", name, word_count, word));
 
-    note($sformatf("case %s: %0d frames, %0d utterances, %0d words, %0d symbols, limit %0d",
-                   name, frame_count, utterance_count, word_count, symbol_count, case_limit));
+    note($sformatf("case %s: %0d frames, %0d utterances, %0d words, %0d symbols, limit %0d, penalty 0x%04h",
+                   name, frame_count, utterance_count, word_count, symbol_count, case_limit, case_config[7][15:0]));
   endtask
 
   // Count the symbols emitted on one frame
@@ -353,6 +354,7 @@ module ascoli_rnnt_tb;
   logic [255:0] row_model [ROWS];
   bit           row_known [ROWS];
   logic [31:0]  staging [7];
+  logic [15:0]  penalty_register = '0;
 
   // AHB-Lite master
 
@@ -415,6 +417,7 @@ module ascoli_rnnt_tb;
     // Check the slave in and out of reset
     if (!hresetn) begin
       fabric_reset_edges++;
+      penalty_register = '0;
       error_started = 1'b0;
       ready_low = 0;
       if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
@@ -677,10 +680,19 @@ module ascoli_rnnt_tb;
 
   task automatic write_config();
     ahb_response_t response;
+    int writes;
+    writes = 7;
     ahb_push(1'b1, LIMIT_ADDRESS, case_config[0]);
     for (int m = 0; m < 6; m++)
       ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), case_config[1 + m]);
-    for (int i = 0; i < 7; i++) begin
+
+    // Write BLANK_PENALTY only when it changes, so that cases with P = 0 keep release 1.1's bus traffic
+    if (case_config[7][15:0] !== penalty_register) begin
+      ahb_push(1'b1, PENALTY_ADDRESS, case_config[7]);
+      penalty_register = case_config[7][15:0];
+      writes++;
+    end
+    for (int i = 0; i < writes; i++) begin
       ahb_pop(response);
       if (response.error || response.abandoned)
         fail($sformatf("configuration write to 0x%05h got ERROR", response.address));
@@ -996,6 +1008,32 @@ module ascoli_rnnt_tb;
     reg_expect(COUNT_FRAMES_ADDRESS, 32'(frames % 65536), what);
   endtask
 
+  // Decode another case after a stop, rewriting only the weight rows that differ
+  task automatic decode_next(input string name, input int gap_limit);
+    int first;
+    int rewritten;
+    engine_stop(STOP_LIMIT, name);
+    read_case(name, 1'b0);
+    rewritten = 0;
+    for (int r = 0; r < ROWS; r++)
+      if (!row_known[r] || row_model[r] !== case_weights[r]) begin
+        row_model[r] = case_weights[r];
+        write_rows(r, 1, name);
+        rewritten++;
+      end
+    write_config();
+    note($sformatf("%0d weight rows rewritten, BLANK_PENALTY 0x%04h", rewritten, penalty_register));
+
+    first = words_received;
+    engine_enable(name);
+    expect_words(0, word_count, 1'b0);
+    send_frames(0, frame_count, 1'b0);
+    wait_words(first + word_count, gap_limit, name);
+    settle(200, name);
+    note($sformatf("%0d words compared", word_count));
+    check_counts(symbol_count, frame_count, name);
+  endtask
+
   // Lower bounds of the counters from the words that left before a clk cycle
   task automatic counted_before(input longint cycle, output int symbols, output int frames);
     symbols = 0;
@@ -1196,6 +1234,11 @@ module ascoli_rnnt_tb;
     note($sformatf("PERF_SYMBOL %0d, PERF_BLANK %0d", perf_symbol[15:0], perf_blank[15:0]));
     if (int'(perf_symbol[15:0]) > SYMBOL_BOUND || int'(perf_blank[15:0]) > BLANK_BOUND)
       fail("performance registers count stalled cycles");
+
+    // Decode the blank penalty cases under the same stalls, P changing at each START
+    decode_next("penalty/narrow", 200000);
+    decode_next("penalty/wide", 200000);
+    note($sformatf("%0d words in all under random stalls", words_received));
   endtask
 
   // Alternate STATUS and weight reads while a core reset comes and goes
@@ -1679,6 +1722,7 @@ module ascoli_rnnt_tb;
     reg_expect(CTRL_ADDRESS, 32'h0, "reset value");
     reg_expect(STATUS_ADDRESS, 32'h0, "reset value");
     reg_expect(LIMIT_ADDRESS, 32'h4, "reset value");
+    reg_expect(PENALTY_ADDRESS, 32'h0, "reset value");
     for (int m = 0; m < 6; m++)
       reg_expect(SCALE_ADDRESS + 17'(4 * m), 32'h1, "reset value");
     reg_expect(PERF_SYMBOL_ADDRESS, 32'h0, "reset value");
@@ -1713,6 +1757,15 @@ module ascoli_rnnt_tb;
       else if (i >= 6 && response.data !== 32'h0003_0000 + 32'(int'(i - 6) * 4099))
         fail($sformatf("back-to-back SCALE read 0x%08h", response.data));
     end
+    reg_write(PENALTY_ADDRESS, 32'hFFFF_FFFF, 1'b0, "BLANK_PENALTY");
+    reg_expect(PENALTY_ADDRESS, 32'h0000_FFFF, "BLANK_PENALTY");
+    data = draw_row()[31:0];
+    reg_write(PENALTY_ADDRESS, data, 1'b0, "BLANK_PENALTY");
+    reg_expect(PENALTY_ADDRESS, data & 32'h0000_FFFF, "BLANK_PENALTY");
+    reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT after BLANK_PENALTY writes");
+    reg_expect(SCALE_ADDRESS, 32'h0003_0000, "SCALE_I after BLANK_PENALTY writes");
+    reg_write(PENALTY_ADDRESS, 32'hA5C3_3C5A, 1'b0, "BLANK_PENALTY");
+    reg_expect(PENALTY_ADDRESS, 32'h0000_3C5A, "BLANK_PENALTY");
     reg_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL");
     reg_expect(CTRL_ADDRESS, 32'h0, "CTRL");
     note("registers written and read back");
@@ -1806,6 +1859,15 @@ module ascoli_rnnt_tb;
     end
     reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT after sized writes");
     reg_expect(CTRL_ADDRESS, 32'h0, "CTRL after sized writes");
+    for (int size = 0; size < 4; size++)
+      if (size != 2)
+        ahb_push(1'b1, PENALTY_ADDRESS, 32'hFFFF_FFFF, 3'(size));
+    for (int i = 0; i < 3; i++) begin
+      ahb_pop(response);
+      if (!response.error)
+        fail("BLANK_PENALTY write of a size other than word got OKAY");
+    end
+    reg_expect(PENALTY_ADDRESS, 32'h0000_3C5A, "BLANK_PENALTY after sized writes");
 
     // A row commit keeps staged words, so a refused word 0 must not change the row
     ahb_push(1'b1, weight_address(rows[2], 7), row_model[rows[2]][255:224]);
@@ -1822,7 +1884,7 @@ module ascoli_rnnt_tb;
     note("sizes other than word refused");
 
     // Try unmapped addresses
-    unmapped = '{17'h1000C, 17'h10028, 17'h1002C, 17'h10040, 17'h10100, 17'h18000, 17'h1FFFC};
+    unmapped = '{17'h10028, 17'h1002C, 17'h10040, 17'h10100, 17'h18000, 17'h1FFFC};
     foreach (unmapped[i]) begin
       ahb_push(1'b1, unmapped[i], 32'hFFFF_FFFF);
       ahb_push(1'b0, unmapped[i]);
@@ -1845,12 +1907,14 @@ module ascoli_rnnt_tb;
     ahb_push(1'b1, LIMIT_ADDRESS, 32'h3);
     for (int m = 0; m < 6; m++)
       ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), 32'h0);
-    for (int i = 0; i < 11; i++) begin
+    ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_0001);
+    for (int i = 0; i < 12; i++) begin
       ahb_pop(response);
       if (!response.error)
         fail($sformatf("access to 0x%05h while enabled got OKAY", response.address));
     end
     reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT read while enabled");
+    reg_expect(PENALTY_ADDRESS, 32'h0000_3C5A, "BLANK_PENALTY read while enabled");
     engine_stop(START_LIMIT, "disable");
     reg_expect(CTRL_ADDRESS, 32'h0, "CTRL");
     reg_expect(SCALE_ADDRESS, 32'h0001_0100, "SCALE_I after refused writes");
@@ -1861,6 +1925,93 @@ module ascoli_rnnt_tb;
       check_rows(two, "rows after refused writes");
     end
     note("accesses while enabled refused");
+    check_penalty_states();
+  endtask
+
+  // BLANK_PENALTY while busy, in and after a core reset, and after a fabric reset
+  task automatic check_penalty_states();
+    ahb_response_t response;
+    ahb_response_t second;
+    logic [31:0] status;
+    logic [31:0] value;
+    longint rise;
+    int attempts;
+
+    // Stop during START, so that STATUS reads busy while CTRL reads 0
+    reg_write(PENALTY_ADDRESS, 32'h0000_2D4B, 1'b0, "BLANK_PENALTY");
+    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, "CTRL");
+    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL");
+    read_register(STATUS_ADDRESS, status, "busy");
+    reg_write(PENALTY_ADDRESS, 32'h0000_0777, 1'b1, "BLANK_PENALTY write while busy");
+    reg_expect(PENALTY_ADDRESS, 32'h0000_2D4B, "BLANK_PENALTY read while busy");
+    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL while busy");
+    read_register(STATUS_ADDRESS, value, "busy");
+    if (status !== (ENABLED | BUSY) || value !== (ENABLED | BUSY))
+      fail($sformatf("STATUS 0x%08h and 0x%08h around the write, expected busy during START", status, value));
+    wait_status(ENABLED | BUSY, 32'h0, START_LIMIT, "stop after START");
+    note("BLANK_PENALTY write refused while busy with a stop pending");
+
+    // Write and read in a core reset, with P in the core copy since the START above
+    reset_pulse_busy = 1'b1;
+    fork
+      pulse_core_reset(150);
+    join_none
+    wait_status(CORE_RESET, CORE_RESET, STATUS_LAG_LIMIT, "core reset");
+    reg_write(PENALTY_ADDRESS, 32'h0000_0777, 1'b1, "BLANK_PENALTY write in a core reset");
+    reg_expect(PENALTY_ADDRESS, 32'h0000_2D4B, "BLANK_PENALTY read in a core reset");
+    if (rst_n)
+      fail("core reset ended before the BLANK_PENALTY accesses");
+
+    // Access in the first hclk cycle after rst_n rises
+    while (!rst_n)
+      @(rst_n);
+    rise = hclk_cycle;
+    ahb_push(1'b0, PENALTY_ADDRESS);
+    ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_1A2B);
+    ahb_pop(response);
+    ahb_pop(second);
+    if (response.issued != rise + 1)
+      fail($sformatf("first access issued %0d hclk cycles after rst_n rose", response.issued - rise));
+    if (response.error || response.data !== 32'h0000_2D4B)
+      fail($sformatf("BLANK_PENALTY read after the core reset got %s 0x%08h", response.error ? "ERROR" : "OKAY",
+                     response.data));
+    value = second.error ? 32'h0000_2D4B : 32'h0000_1A2B;
+    attempts = 0;
+    while (second.error) begin
+      attempts++;
+      ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_1A2B);
+      ahb_pop(second);
+      if (second.error && second.issued - rise > longint'(RELEASE_ERROR_LIMIT)) begin
+        fail($sformatf("BLANK_PENALTY write refused %0d hclk cycles after the core reset", second.issued - rise));
+        break;
+      end
+      value = second.error ? value : 32'h0000_1A2B;
+    end
+    reg_expect(PENALTY_ADDRESS, value, "BLANK_PENALTY after the core reset");
+    note($sformatf("BLANK_PENALTY read in the first cycle after the core reset, write refused %0d times after it",
+                   attempts));
+
+    // Reset the fabric, then read, write and read in the first cycles after hresetn rises
+    repeat (2 + draw(4)) @(negedge hclk);
+    fabric_reset_request = 1'b1;
+    repeat (1 + draw(4)) @(negedge hclk);
+    ahb_push(1'b0, PENALTY_ADDRESS);
+    ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_8001);
+    ahb_push(1'b0, PENALTY_ADDRESS);
+    fabric_reset_request = 1'b0;
+    ahb_pop(response);
+    if (response.abandoned || response.issued != fabric_release_cycle)
+      fail("BLANK_PENALTY read not issued in the first cycle after the fabric reset");
+    if (response.error || response.data !== 32'h0)
+      fail($sformatf("BLANK_PENALTY reads %s 0x%08h after the fabric reset", response.error ? "ERROR" : "OKAY",
+                     response.data));
+    ahb_pop(response);
+    if (response.error || response.abandoned)
+      fail("BLANK_PENALTY write after the fabric reset got ERROR");
+    ahb_pop(response);
+    if (response.error || response.data !== 32'h0000_8001)
+      fail($sformatf("BLANK_PENALTY reads 0x%08h after a write following the fabric reset", response.data));
+    note("BLANK_PENALTY back at 0 in the first cycle after the fabric reset");
   endtask
 
   task automatic run_reload();
@@ -1915,6 +2066,21 @@ module ascoli_rnnt_tb;
     check_counts(symbol_count, frame_count, name);
   endtask
 
+  task automatic run_saturation();
+    run_case("saturation");
+
+    // Drive the blank to the floor, then tie it with a symbol
+    decode_next("penalty/floor", 40000);
+    decode_next("penalty/tie", 40000);
+
+    // Reset the core with P in its copy, and decode again on the register that the reset keeps
+    engine_stop(STOP_LIMIT, "saturation");
+    pulse_core_reset(40);
+    wait_status(CORE_RESET, 32'h0, STATUS_LAG_LIMIT, "saturation after the core reset");
+    reg_expect(PENALTY_ADDRESS, 32'(penalty_register), "BLANK_PENALTY after a core reset");
+    decode_next("penalty/tie", 40000);
+  endtask
+
   // Back the output FIFO up across utterance starts
   // Each case holds one end word in the FIFO, so that the next utterance's symbol and end words, pushed
   // back to back as it ends, fill the FIFO to three. The stall then starts when the utterance after them
@@ -2229,7 +2395,7 @@ module ascoli_rnnt_tb;
       "ahb":          run_ahb();
       "reload":       run_reload();
       "limit":        run_limit();
-      "saturation":   run_case("saturation");
+      "saturation":   run_saturation();
       "stop":         run_stop();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
