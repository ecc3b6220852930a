// Stall bench at the stream ports
`timescale 1ns/1ps

module stall_tb;

  // Register map
  localparam logic [16:0] CTRL_ADDRESS    = 17'h10000;
  localparam logic [16:0] STATUS_ADDRESS  = 17'h10004;
  localparam logic [16:0] LIMIT_ADDRESS   = 17'h10008;
  localparam logic [16:0] PENALTY_ADDRESS = 17'h1000C;
  localparam logic [16:0] SCALE_ADDRESS   = 17'h10010;

  localparam logic [31:0] ENABLED    = 32'h1;
  localparam logic [31:0] BUSY       = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  // Case sizes
  localparam int ROWS = 2048;
  localparam int MAX_BEATS = 1024;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_UTTERANCES = 64;

  // Frame buffer and skid as seen at the encoder port
  localparam int FRAME_BEATS = 4;
  localparam int BUFFER_BEATS = 16 * FRAME_BEATS + 2;

  // Limits of the bench
  localparam int WORD_GAP_LIMIT = 40000;
  localparam int STATUS_POLL_LIMIT = 4000;
  localparam int QUIET_CYCLES = 24;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         enc_valid = 1'b0;
  logic         enc_ready;
  logic [255:0] enc_data = '0;
  logic         enc_first = 1'b0;
  logic         enc_last = 1'b0;
  logic         sym_valid;
  logic         sym_ready = 1'b1;
  logic [31:0]  sym_data;
  logic         sym_last;
  logic         ahb_hsel = 1'b0;
  logic [16:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = WORD;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  ascoli_rnnt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_first     (enc_first),
    .enc_last      (enc_last),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reporting
  string  test_name = "release";
  string  case_path = "tests/cases/stalls/";
  real    period_ns = 0.909;
  real    deadline_ns = 600000.0;
  int     errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(input string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d errors", errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
    end
  end

  initial begin
    #0.31;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  longint clk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Watchdog
  always @(posedge hclk) begin
    if ($realtime > deadline_ns) begin
      fail($sformatf("watchdog expired at %0.0f ns", deadline_ns));
      finish_run();
    end
  end

  // Case

  logic [255:0] weights [ROWS];
  logic [31:0]  config_words [8];
  logic [259:0] case_beats [MAX_BEATS];
  logic [35:0]  case_words [MAX_WORDS];
  int           frame_count;
  int           word_count;
  int           utterance_count;
  int           utterance_frame [MAX_UTTERANCES];
  int           utterance_frames [MAX_UTTERANCES];
  int           utterance_word_start [MAX_UTTERANCES];
  int           utterance_word_end [MAX_UTTERANCES];

  task automatic read_case();
    int beats;
    int word;
    for (int i = 0; i < MAX_BEATS; i++)
      case_beats[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      case_words[i] = '1;
    for (int i = 0; i < 8; i++)
      config_words[i] = '1;
    weights[ROWS - 1] = '1;
    $readmemh({case_path, "weights.hex"}, weights);
    $readmemh({case_path, "config.hex"}, config_words);
    $readmemh({case_path, "frames.hex"}, case_beats);
    $readmemh({case_path, "expected.hex"}, case_words);

    // Count what the files hold
    beats = 0;
    while (beats < MAX_BEATS && case_beats[beats] !== '1)
      beats++;
    word_count = 0;
    while (word_count < MAX_WORDS && case_words[word_count] !== '1)
      word_count++;
    if (weights[ROWS - 1] === '1 || config_words[7] === '1 || beats == 0 || beats % FRAME_BEATS != 0
        || word_count == 0) begin
      fail($sformatf("case %s is incomplete: %0d beats, %0d words", case_path, beats, word_count));
      finish_run();
    end
    frame_count = beats / FRAME_BEATS;

    // Split frames and words into utterances, every utterance ending on a frame marked last
    utterance_count = 0;
    word = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (f == 0 || case_beats[FRAME_BEATS * f - 1][256]) begin
        utterance_frame[utterance_count] = f;
        utterance_frames[utterance_count] = 0;
        utterance_word_start[utterance_count] = word;
        utterance_count++;
      end
      utterance_frames[utterance_count - 1]++;
      if (case_beats[FRAME_BEATS * f + 3][256]) begin
        while (word < word_count && !case_words[word][32])
          word++;
        word++;
        utterance_word_end[utterance_count - 1] = word;
      end
    end
    if (word != word_count || !case_beats[beats - 1][256])
      fail($sformatf("case %s: the utterances do not end with their end-of-utterance words", case_path));
    note($sformatf("case %s: %0d frames, %0d utterances, %0d words, limit %0d", case_path, frame_count,
                   utterance_count, word_count, config_words[0][3:0]));
  endtask

  // Count the symbol words of one frame of an utterance
  function automatic int frame_symbols(input int u, input int f);
    int count = 0;
    for (int i = utterance_word_start[u]; i < utterance_word_end[u]; i++)
      if (!case_words[i][32] && int'(case_words[i][31:23]) == f)
        count++;
    return count;
  endfunction

  // Check the layout that the runs rely on
  // One-frame utterances come first, and the case ends with two four-frame utterances, the first with a
  // symbol on frame 1 alone and the second with symbols on frames 1 and 2.
  task automatic check_layout();
    int one_limit;
    int two_limits;
    one_limit = utterance_count - 2;
    two_limits = utterance_count - 1;
    if (utterance_count < 6 || utterance_frames[0] != 1 || utterance_frames[1] != 1 || utterance_frames[2] != 1
        || utterance_frames[one_limit] != 4 || utterance_frames[two_limits] != 4
        || frame_symbols(one_limit, 1) != 1 || frame_symbols(one_limit, 2) != 0
        || frame_symbols(two_limits, 1) != 1 || frame_symbols(two_limits, 2) != 1) begin
      fail($sformatf("case %s does not have the utterances that the runs need", case_path));
      finish_run();
    end
  endtask

  // AHB-Lite master

  typedef struct packed {
    logic        write;
    logic [16:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t requests [$];
  transfer_t responses [$];
  bit        response_errors [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_busy = 1'b0;
  bit        data_busy = 1'b0;

  bit        fabric_reset = 1'b1;

  always @(posedge hclk) begin
    hresetn <= !fabric_reset;
    if (hresetn && ahb_hreadyout) begin
      if (data_busy) begin
        transfer_t done;
        done = data_phase;
        if (!data_phase.write)
          done.data = ahb_hrdata;
        responses.push_back(done);
        response_errors.push_back(ahb_hresp);
      end
      data_busy = address_busy;
      data_phase = address_phase;
      address_busy = 1'b0;
    end
    if (hresetn && !address_busy && requests.size() > 0) begin
      address_phase = requests.pop_front();
      address_busy = 1'b1;
    end
    ahb_hsel <= address_busy;
    ahb_htrans <= address_busy ? NONSEQ : IDLE;
    ahb_hwrite <= address_busy && address_phase.write;
    ahb_haddr <= address_phase.address;
    ahb_hwdata <= data_phase.data;
  end

  task automatic bus_push(input bit write, input logic [16:0] address, input logic [31:0] data);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    requests.push_back(item);
  endtask

  task automatic bus_pop(output transfer_t item, output bit error);
    while (responses.size() == 0)
      @(posedge hclk);
    item = responses.pop_front();
    error = response_errors.pop_front();
  endtask

  task automatic register_write(input logic [16:0] address, input logic [31:0] data);
    transfer_t item;
    bit error;
    bus_push(1'b1, address, data);
    bus_pop(item, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%05h got ERROR", data, address));
  endtask

  task automatic register_read(input logic [16:0] address, output logic [31:0] data);
    transfer_t item;
    bit error;
    bus_push(1'b0, address, '0);
    bus_pop(item, error);
    data = item.data;
    if (error)
      fail($sformatf("read of 0x%05h got ERROR", address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    forever begin
      register_read(STATUS_ADDRESS, status);
      if ((status & mask) == value)
        break;
      if (clk_cycle - start > STATUS_POLL_LIMIT) begin
        fail($sformatf("%s: STATUS still 0x%08h", what, status));
        finish_run();
      end
    end
  endtask

  // Bring both domains out of reset
  task automatic start_up();
    rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    fabric_reset = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    wait_status(CORE_RESET, 32'h0, "start-up");
    note("out of reset");
  endtask

  // Load the rows and the configuration, words 0 to 7 of each row in turn
  task automatic load_case();
    transfer_t item;
    bit error;
    int failures;
    failures = 0;
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < 8; w++)
        bus_push(1'b1, {1'b0, 11'(r), 3'(w), 2'b00}, weights[r][32*w +: 32]);
    for (int i = 0; i < 8 * ROWS; i++) begin
      bus_pop(item, error);
      failures += error ? 1 : 0;
    end
    if (failures != 0)
      fail($sformatf("%0d weight writes got ERROR", failures));
    register_write(LIMIT_ADDRESS, config_words[0]);
    for (int m = 0; m < 6; m++)
      register_write(SCALE_ADDRESS + 17'(4 * m), config_words[1 + m]);
    if (config_words[7] != 0)
      register_write(PENALTY_ADDRESS, config_words[7]);
    note($sformatf("%0d weight rows and the configuration written", ROWS));
  endtask

  task automatic engine_start(input string what);
    register_write(CTRL_ADDRESS, 32'h1);
    wait_status(ENABLED, ENABLED, what);
  endtask

  task automatic engine_stop(input string what);
    register_write(CTRL_ADDRESS, 32'h0);
    wait_status(ENABLED | BUSY, 32'h0, what);
  endtask

  // Encoder stream
  // A beat is offered from the edge before its earliest edge, so that it can be taken at that edge.

  typedef struct packed {
    logic [259:0] beat;
    longint       earliest;
  } beat_t;

  beat_t  encoder_queue [$];
  longint beat_cycle [$];
  int     beats_accepted = 0;

  // Bursts of beats between quiet stretches of enc_ready
  bit     bursts_checked = 1'b0;
  int     burst_beats = 0;
  int     quiet = 0;
  int     bursts_seen = 0;
  int     burst_errors = 0;

  // Slot releases, seen as enc_ready rising after a quiet stretch
  longint release_marks [$];
  int     release_base = 0;
  int     low_run = 0;

  always @(posedge clk) begin
    if (enc_valid && enc_ready === 1'b1) begin
      void'(encoder_queue.pop_front());
      beat_cycle.push_back(clk_cycle);
      beats_accepted++;
      burst_beats++;
      quiet = 0;
    end else if (enc_ready !== 1'b1) begin
      quiet++;
    end

    // Close a burst once enc_ready has stayed low
    if (quiet == QUIET_CYCLES && burst_beats > 0) begin
      bursts_seen += bursts_checked ? 1 : 0;
      if (bursts_checked && burst_beats != FRAME_BEATS && encoder_queue.size() > 0) begin
        burst_errors++;
        fail($sformatf("%0d beats taken after one slot release, not %0d", burst_beats, FRAME_BEATS));
      end
      burst_beats = 0;
    end

    if (enc_ready === 1'b1) begin
      if (low_run >= QUIET_CYCLES)
        release_marks.push_back(clk_cycle);
      low_run = 0;
    end else begin
      low_run++;
    end

    if (encoder_queue.size() > 0 && encoder_queue[0].earliest <= clk_cycle + 1) begin
      enc_valid <= 1'b1;
      enc_first <= encoder_queue[0].beat[257];
      enc_last <= encoder_queue[0].beat[256];
      enc_data <= encoder_queue[0].beat[255:0];
    end else begin
      enc_valid <= 1'b0;
      enc_first <= clk_cycle[0];
      enc_last <= clk_cycle[1];
      enc_data <= {8{32'(clk_cycle * 32'h9E37_79B9)}};
    end
  end

  int beats_queued = 0;

  task automatic queue_beat(input int frame, input int beat, input longint earliest);
    beat_t item;
    item.beat = case_beats[FRAME_BEATS * frame + beat];
    item.earliest = earliest;
    encoder_queue.push_back(item);
    beats_queued++;
  endtask

  task automatic send_utterance(input int u);
    for (int f = 0; f < utterance_frames[u]; f++)
      for (int b = 0; b < FRAME_BEATS; b++)
        queue_beat(utterance_frame[u] + f, b, 0);
  endtask

  task automatic wait_release(input int count);
    longint start;
    start = clk_cycle;
    while (release_marks.size() < release_base + count) begin
      @(posedge clk);
      if (clk_cycle - start > WORD_GAP_LIMIT) begin
        fail($sformatf("no slot release seen at enc_ready for %0d cycles", WORD_GAP_LIMIT));
        finish_run();
      end
    end
  endtask

  function automatic longint release_at(input int index);
    return release_marks[release_base + index];
  endfunction

  // Symbol stream

  logic [32:0] expected_queue [$];
  longint      word_cycle [$];
  int          words_received = 0;
  bit          monitor_on = 1'b0;
  bit          offered = 1'b0;
  logic [32:0] offered_word;
  bit          valid_before = 1'b0;
  int          mismatches = 0;
  int          word_run = 0;
  int          longest_run = 0;

  // Ready for the next edge, set by the test that runs
  bit          ready_next = 1'b1;

  // Events for the ready patterns
  bit          valid_rose;
  bit          handshake;
  bit          end_taken;
  int          ends_received = 0;

  always @(posedge clk) begin
    valid_rose = 1'b0;
    handshake = 1'b0;
    end_taken = 1'b0;
    if (monitor_on) begin
      if ($isunknown(sym_valid) || sym_valid === 1'b1 && $isunknown({sym_last, sym_data}))
        fail("unknown value on the symbol stream");

      // Check that an offered word stays, unchanged, until it is taken
      if (offered && (sym_valid !== 1'b1 || {sym_last, sym_data} !== offered_word))
        fail($sformatf("offered word 0x%09h withdrawn or changed before it was taken", offered_word));

      valid_rose = sym_valid === 1'b1 && !valid_before;
      if (sym_valid === 1'b1 && sym_ready) begin
        logic [32:0] expected;
        handshake = 1'b1;
        if (expected_queue.size() == 0) begin
          fail($sformatf("word %0d 0x%09h not expected", words_received, {sym_last, sym_data}));
        end else begin
          expected = expected_queue.pop_front();
          if ({sym_last, sym_data} !== expected && mismatches < 10) begin
            mismatches++;
            fail($sformatf("word %0d is last %0b frame %0d symbol %0d logp %0d, expected last %0b frame %0d symbol %0d logp %0d",
                           words_received, sym_last, sym_data[31:23], sym_data[22:16], $signed(sym_data[15:0]),
                           expected[32], expected[31:23], expected[22:16], $signed(expected[15:0])));
          end
        end
        word_run = words_received > 0 && word_cycle[words_received - 1] == clk_cycle - 1 ? word_run + 1 : 1;
        longest_run = word_run > longest_run ? word_run : longest_run;
        word_cycle.push_back(clk_cycle);
        words_received++;
        end_taken = sym_last;
        ends_received += sym_last ? 1 : 0;
      end
      offered = sym_valid === 1'b1 && !sym_ready;
      offered_word = {sym_last, sym_data};
      valid_before = sym_valid === 1'b1;
    end
    choose_ready();
    sym_ready <= ready_next;
  end

  task automatic expect_utterance(input int u);
    for (int i = utterance_word_start[u]; i < utterance_word_end[u]; i++)
      expected_queue.push_back(case_words[i][32:0]);
  endtask

  task automatic wait_words(input int total, input string what);
    longint progress;
    int seen;
    progress = clk_cycle;
    seen = words_received;
    while (words_received < total) begin
      @(posedge clk);
      if (words_received != seen) begin
        seen = words_received;
        progress = clk_cycle;
      end else if (clk_cycle - progress > WORD_GAP_LIMIT) begin
        fail($sformatf("%s: %0d of %0d words, none for %0d cycles", what, words_received, total, WORD_GAP_LIMIT));
        finish_run();
      end
    end
  endtask

  task automatic wait_until(input longint cycle);
    while (clk_cycle < cycle)
      @(posedge clk);
  endtask

  task automatic settle(input string what);
    repeat (400) @(posedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%s: %0d expected words never came", what, expected_queue.size()));
  endtask

  // Ready policies

  localparam int READY_HIGH = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_PATTERNS = 2;

  int     ready_mode = READY_HIGH;

  // Hold: low from a word count on, until an edge
  int     hold_from_word = -1;
  longint hold_until = 0;

  // Patterns: after an event, high for OFFSET edges and then low for LENGTH edges
  // Events are first the edges at which sym_valid is first seen, and once every pattern has run after
  // them, the handshakes. An event that comes while a pattern runs starts none. Long holds start after
  // chosen end-of-utterance words and replace any pattern.
  localparam int OFFSETS = 8;
  localparam int LENGTHS = 4;
  localparam int PATTERNS = OFFSETS * LENGTHS;
  localparam int AFTER_RISE = 0;
  localparam int AFTER_HANDSHAKE = 1;
  int     pattern_lengths [LENGTHS] = '{1, 2, 3, 5};
  bit     pattern_bits [$];
  int     pattern_phase = AFTER_RISE;
  int     pattern_next = 0;
  int     pattern_runs [2][PATTERNS];
  int     patterns_started = 0;
  int     pattern_rounds = 0;
  int     long_hold_length [int];
  int     long_holds = 0;

  task automatic start_pattern();
    int offset;
    int length;
    offset = pattern_next % OFFSETS;
    length = pattern_lengths[pattern_next / OFFSETS];
    patterns_started++;
    pattern_runs[pattern_phase][pattern_next]++;
    pattern_next++;
    if (pattern_next == PATTERNS) begin
      pattern_next = 0;
      pattern_phase = AFTER_HANDSHAKE;
      pattern_rounds++;
    end
    repeat (offset) pattern_bits.push_back(1'b1);
    repeat (length) pattern_bits.push_back(1'b0);
  endtask

  task automatic choose_ready();
    case (ready_mode)
      READY_HOLD:
        ready_next = !(hold_from_word >= 0 && words_received >= hold_from_word && clk_cycle + 1 < hold_until);
      READY_PATTERNS: begin
        if (end_taken && long_hold_length.exists(ends_received)) begin
          pattern_bits.delete();
          repeat (long_hold_length[ends_received]) pattern_bits.push_back(1'b0);
          long_holds++;
        end else if (pattern_bits.size() == 0 && (pattern_phase == AFTER_RISE ? valid_rose : handshake)) begin
          start_pattern();
        end
        ready_next = pattern_bits.size() > 0 ? pattern_bits.pop_front() : 1'b1;
      end
      default:
        ready_next = 1'b1;
    endcase
  endtask

  // Frame advance swept against a frame running dry
  // Frame 0 opens the utterance while the engine waits for one, which anchors the engine's timing. The
  // last beat of frame s is placed at offsets from that anchor, and the end-of-utterance word shows how
  // long the engine waited for it.

  task automatic dry_pass(input int u, input int s, input longint delay, output longint anchor,
                          output longint placed, output longint finished);
    int first_beat;
    int last_word;
    first_beat = beats_queued;
    expect_utterance(u);
    last_word = words_received + utterance_word_end[u] - utterance_word_start[u] - 1;
    for (int f = 0; f < s; f++)
      for (int b = 0; b < FRAME_BEATS; b++)
        queue_beat(utterance_frame[u] + f, b, 0);
    for (int b = 0; b < FRAME_BEATS - 1; b++)
      queue_beat(utterance_frame[u] + s, b, 0);
    while (beats_accepted < first_beat + FRAME_BEATS)
      @(posedge clk);
    anchor = beat_cycle[first_beat + FRAME_BEATS - 1];
    queue_beat(utterance_frame[u] + s, FRAME_BEATS - 1, anchor + delay);
    for (int f = s + 1; f < utterance_frames[u]; f++)
      for (int b = 0; b < FRAME_BEATS; b++)
        queue_beat(utterance_frame[u] + f, b, 0);
    wait_words(last_word + 1, "frame advance");
    placed = beat_cycle[first_beat + FRAME_BEATS * s + FRAME_BEATS - 1];
    finished = word_cycle[last_word];

    // Let the engine return to waiting for an utterance
    wait_until(finished + 200);
  endtask

  task automatic sweep_frame_advance(input int u, input int s, input int low, input int high, input string what);
    longint anchor;
    longint placed;
    longint finished;
    longint span;
    longint tail;
    longint just_in_time;
    int     later [$];
    string  line;

    // Measure the utterance with the frame early and with it late
    dry_pass(u, s, 0, anchor, placed, finished);
    span = finished - anchor;
    dry_pass(u, s, span, anchor, placed, finished);
    tail = finished - placed;
    just_in_time = span - tail;
    note($sformatf("%s: end word %0d cycles after the opening frame with frame %0d early, %0d after its last beat with it late, so that beat is just in time %0d cycles after the opening frame",
                   what, span, s, tail, just_in_time));
    if (finished - anchor <= span)
      fail($sformatf("%s: the late frame did not hold the engine up", what));

    // Sweep the last beat across that cycle
    line = "";
    for (int offset = low; offset <= high; offset++) begin
      dry_pass(u, s, just_in_time + offset, anchor, placed, finished);
      later.push_back(int'(finished - anchor - span));
      line = {line, $sformatf(" %0d:%0d", int'(placed - anchor - just_in_time), later[later.size() - 1])};
    end
    note($sformatf("%s: offset of the last beat from just in time : cycles the end word came later,%s", what, line));
    if (later[0] != 0 || later[later.size() - 1] <= 0)
      fail($sformatf("%s: offsets %0d to %0d do not reach from no stall to a stall", what, low, high));
  endtask

  // Utterance starts swept against a full output FIFO, with the frame buffer full
  // Every one-frame utterance emits a symbol word and its end word. The DMA takes a symbol word and holds
  // its end word, the next utterance adds its two words, and the one after opens with three words waiting,
  // which stalls the engine around the read and release of its slot. A full frame buffer shows each
  // release at the ports: enc_ready rises and exactly four beats go in. The DMA takes the words again at
  // swept offsets from the cycle in which enc_ready would rise without the stall.

  int     plan [$];

  task automatic sweep_utterance_starts(input int low, input int high);
    int     singles;
    int     calibration;
    int     total_words;
    int     offsets [$];
    int     moved [$];
    longint interval [MAX_UTTERANCES];
    longint expected_rise;
    longint settled;
    int     first_moved;
    int     fill_base;
    int     word_base;
    string  line;

    singles = 0;
    while (singles < utterance_count && utterance_frames[singles] == 1)
      singles++;
    if (singles < 3)
      fail("the case has fewer than three one-frame utterances");
    for (int offset = low; offset <= high; offset++)
      offsets.push_back(offset);

    // Plan calibration, two utterances per offset and a tail that keeps the buffer full to the end
    calibration = singles + 1;
    for (int i = 0; i < calibration; i++)
      plan.push_back(i % singles);
    for (int k = 0; k < offsets.size(); k++) begin
      plan.push_back((2 * k + 1) % singles);
      plan.push_back((2 * k + 2) % singles);
    end
    total_words = 2 * plan.size();
    for (int i = 0; i < BUFFER_BEATS / FRAME_BEATS + 1; i++)
      plan.push_back(i % singles);

    // Fill the buffer while the engine is stopped
    fill_base = beats_accepted;
    word_base = words_received;
    foreach (plan[i]) begin
      send_utterance(plan[i]);
      expect_utterance(plan[i]);
    end
    settled = clk_cycle;
    while (clk_cycle - settled < 300) begin
      int taken;
      taken = beats_accepted;
      @(posedge clk);
      if (beats_accepted != taken || enc_ready !== 1'b0)
        settled = clk_cycle;
    end
    note($sformatf("%0d beats taken while the engine is stopped", beats_accepted - fill_base));
    if (beats_accepted - fill_base != BUFFER_BEATS)
      fail($sformatf("the block took %0d beats while stopped, not %0d", beats_accepted - fill_base, BUFFER_BEATS));

    // Calibrate the release intervals with sym_ready high
    ready_mode = READY_HOLD;
    hold_from_word = word_base + 2 * (calibration - 1) + 1;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    release_base = release_marks.size();
    bursts_checked = 1'b1;
    engine_start("utterance starts");
    wait_release(calibration);
    for (int i = 0; i + 1 < calibration; i++)
      interval[plan[i]] = release_at(i + 1) - release_at(i);
    line = "";
    for (int u = 0; u < singles; u++)
      line = {line, $sformatf(" %0d", interval[u])};
    note($sformatf("release intervals of the one-frame utterances:%s", line));

    // Sweep the offsets
    line = "";
    first_moved = high + 1;
    foreach (offsets[k]) begin
      int held;
      int opening;
      held = calibration + 2 * k;
      opening = held + 1;
      wait_release(held + 1);
      expected_rise = release_at(held) + interval[plan[held]];
      hold_until = expected_rise + offsets[k];
      wait_release(opening + 1);
      moved.push_back(int'(release_at(opening) - expected_rise));
      if (moved[k] != 0 && first_moved > high)
        first_moved = offsets[k];
      line = {line, $sformatf(" %0d:%0d", offsets[k], moved[k])};

      // Hold the next end word
      hold_from_word = word_base + 2 * opening + 1;
      hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    hold_from_word = -1;
    wait_words(word_base + total_words, "utterance starts");
    note($sformatf("offset of the first ready edge from the unstalled enc_ready rise : cycles the release moved,%s", line));
    note($sformatf("%0d utterance starts with three words waiting; the stall held the release from offset %0d on",
                   offsets.size(), first_moved));
    if (moved[0] != 0 || moved[moved.size() - 1] <= 0)
      fail($sformatf("offsets %0d to %0d do not reach from no stall to a stall", low, high));
    note($sformatf("%0d words compared, %0d bursts of beats after releases, %0d of them not %0d beats",
                   words_received - word_base, bursts_seen, burst_errors, FRAME_BEATS));
  endtask

  // Runs

  task automatic run_release();
    read_case();
    check_layout();
    start_up();
    load_case();
    monitor_on = 1'b1;
    engine_start("release");

    // Decode one utterance, so that the start state is done and the engine waits for the next
    send_utterance(0);
    expect_utterance(0);
    wait_words(utterance_word_end[0], "release");
    wait_until(word_cycle[words_received - 1] + 200);

    // Frame running dry at the early read after a LIMIT frame
    sweep_frame_advance(utterance_count - 2, 2, -4, 6, "read after LIMIT");

    // Utterance starts with the output FIFO full
    engine_stop("release");
    sweep_utterance_starts(-12, 3);
  endtask

  // Symbol stream under swept ready patterns
  // One-frame utterances push a symbol word and its end word back to back. After sym_valid is first seen,
  // and after each handshake, the DMA keeps sym_ready high for 0 to 7 edges and then drops it for 1, 2, 3
  // or 5. Long holds after some end words fill the FIFO: one of 1,700 cycles makes the symbol push of the
  // second utterance after it the third word, with its end word following as the fourth, and one of 6,000
  // cycles before the utterance with two LIMIT frames stalls the engine inside that utterance for longer
  // than the utterance takes, so that an engine that did not stall would push six words.
  localparam int FILL_HOLD = 1700;
  localparam int INSIDE_HOLD = 6000;
  localparam int MAX_SINGLES = 120;

  task automatic run_egress();
    int stream [$];
    int queued;
    int total;
    int missing;
    string line;

    read_case();
    check_layout();
    start_up();
    load_case();
    monitor_on = 1'b1;
    ready_mode = READY_PATTERNS;
    engine_start("egress");

    // Plan the stream with its long holds, keyed by the count of end words taken before them
    for (int i = 0; i < MAX_SINGLES; i++) begin
      if (i % 28 == 13 && i < 56) begin
        long_hold_length[stream.size() - 1] = INSIDE_HOLD;
        stream.push_back(utterance_count - 1);
      end
      if (i % 14 == 6 && i < 56)
        long_hold_length[stream.size()] = FILL_HOLD;
      stream.push_back(i % (utterance_count - 3));
    end

    // Keep three utterances ahead of the end words until every pattern and long hold has run
    total = 0;
    queued = 0;
    while (queued < stream.size() && !(pattern_rounds >= 2 && long_holds == long_hold_length.size())) begin
      if (queued - ends_received < 3) begin
        send_utterance(stream[queued]);
        expect_utterance(stream[queued]);
        total += utterance_word_end[stream[queued]] - utterance_word_start[stream[queued]];
        queued++;
      end else begin
        @(posedge clk);
      end
    end
    wait_words(total, "egress");
    settle("egress");
    note($sformatf("%0d utterances decoded, %0d words expected", queued, total));

    // Report and check the patterns that ran
    missing = 0;
    for (int phase = AFTER_RISE; phase <= AFTER_HANDSHAKE; phase++) begin
      line = "";
      for (int p = 0; p < PATTERNS; p++) begin
        line = {line, $sformatf(" %0d", pattern_runs[phase][p])};
        missing += pattern_runs[phase][p] == 0 ? 1 : 0;
      end
      note($sformatf("runs of each pattern after %s, offsets 0 to %0d for each length:%s",
                     phase == AFTER_RISE ? "sym_valid rose" : "a handshake", OFFSETS - 1, line));
    end
    note($sformatf("%0d patterns, %0d long holds, %0d words compared, at most %0d taken in consecutive cycles",
                   patterns_started, long_holds, words_received, longest_run));
    if (longest_run < 3)
      fail("no three words were taken in consecutive cycles, so the long holds never filled the FIFO");
    if (missing != 0)
      fail($sformatf("%0d patterns never ran", missing));
    if (long_holds != long_hold_length.size())
      fail($sformatf("%0d of %0d long holds ran", long_holds, long_hold_length.size()));
  endtask

  // Requantizer ties
  // The rounding case has power-of-two scales, so that exact ties are common, and each of its utterances
  // changes its words when ties of one sign are rounded toward zero.
  task automatic run_rounding();
    int total;
    case_path = "tests/cases/rounding/";
    read_case();
    start_up();
    load_case();
    monitor_on = 1'b1;
    engine_start("rounding");
    total = 0;
    for (int u = 0; u < utterance_count; u++) begin
      send_utterance(u);
      expect_utterance(u);
      total += utterance_word_end[u] - utterance_word_start[u];
    end
    wait_words(total, "rounding");
    settle("rounding");
    note($sformatf("%0d utterances decoded, %0d of %0d words compared, %0d mismatched", utterance_count,
                   words_received, total, mismatches));
    if (words_received != total)
      fail($sformatf("%0d words taken, not %0d", words_received, total));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("clk period %0.3f ns", period_ns));
    case (test_name)
      "release":  run_release();
      "egress":   run_egress();
      "rounding": run_rounding();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
