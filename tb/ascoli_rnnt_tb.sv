// Ascoli-RNNT top-level testbench
`timescale 1ns/1ps

module ascoli_rnnt_tb;

  // Register map
  localparam logic [16:0] CTRL_ADDRESS          = 17'h10000;
  localparam logic [16:0] STATUS_ADDRESS        = 17'h10004;
  localparam logic [16:0] LIMIT_ADDRESS         = 17'h10008;
  localparam logic [16:0] PENALTY_ADDRESS       = 17'h1000C;
  localparam logic [16:0] SCALE_ADDRESS         = 17'h10010;
  localparam logic [16:0] PERF_SYMBOL_ADDRESS   = 17'h10030;
  localparam logic [16:0] PERF_BLANK_ADDRESS    = 17'h10034;
  localparam logic [16:0] COUNT_SYMBOLS_ADDRESS = 17'h10038;
  localparam logic [16:0] COUNT_FRAMES_ADDRESS  = 17'h1003C;

  localparam logic [31:0] ENABLED    = 32'h1;
  localparam logic [31:0] BUSY       = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;

  // Bus encodings
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY_TRANSFER = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] WORD   = 3'b010;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR4  = 3'b011;

  // Sizes
  localparam int ROWS      = 2048;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_UTTERANCES = 64;

  // Bounds
  localparam int SYMBOL_BOUND = 1900;
  localparam int BLANK_BOUND = 560;
  localparam int PERF_TOLERANCE = 8;
  localparam int RESET_LOW_EDGES = 5;
  localparam int RESET_HELD_EDGES = 3;
  localparam int RESET_READY_EDGE = 5;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int STATUS_LAG_LIMIT = 40;
  localparam int SNAPSHOT_LAG = 16;
  localparam int WATCH_INTERVAL = 40;
  localparam int STOP_LIMIT = 200;
  localparam int START_LIMIT = 1000;
  localparam int RELEASE_ERROR_LIMIT = 16;
  localparam longint DRY_START_DELAY = 5;
  localparam longint RESET_AFTER_DECISION = 580;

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
  logic         sym_ready = 1'b0;
  logic [31:0]  sym_data;
  logic         sym_last;
  logic         ahb_hsel = 1'b0;
  logic [16:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = WORD;
  logic [2:0]   ahb_hburst = SINGLE;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Single slave on the bus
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.909;
  int     errors = 0;
  bit     monitor_on = 1'b0;
  real    deadline_ns = 1.0e6;

  // Random streams, one per process so that each stays repeatable
  logic [31:0] test_random = 32'h1;
  logic [31:0] encoder_random = 32'h2;
  logic [31:0] symbol_random = 32'h3;
  logic [31:0] bus_random = 32'h4;

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int draw(input int range);
    test_random = scramble(test_random);
    return int'(test_random % range);
  endfunction

  function automatic int draw_encoder(input int range);
    encoder_random = scramble(encoder_random);
    return int'(encoder_random % range);
  endfunction

  function automatic int draw_symbol(input int range);
    symbol_random = scramble(symbol_random);
    return int'(symbol_random % range);
  endfunction

  function automatic logic [31:0] draw_bus();
    bus_random = scramble(bus_random);
    return bus_random;
  endfunction

  function automatic logic [255:0] draw_row();
    logic [255:0] row;
    for (int w = 0; w < 8; w++) begin
      test_random = scramble(test_random);
      row[32*w +: 32] = test_random;
    end
    return row;
  endfunction

  // Reporting
  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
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
  longint hclk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Watchdog
  always @(posedge hclk) begin
    if ($realtime > deadline_ns) begin
      fail($sformatf("watchdog expired at %0.0f ns", deadline_ns));
      finish_run();
    end
  end

  // Cases

  logic [255:0] case_weights [ROWS];
  logic [255:0] second_weights [ROWS];
  logic [31:0]  case_config [8];
  logic [259:0] case_beats [MAX_BEATS];
  logic [35:0]  case_words [MAX_WORDS];
  logic [35:0]  second_words [MAX_WORDS];
  int           beat_count;
  int           frame_count;
  int           word_count;
  int           second_word_count;
  int           symbol_count;
  int           utterance_count;
  int           utterance_frame [MAX_UTTERANCES];
  int           utterance_frames [MAX_UTTERANCES];
  bit           utterance_cut [MAX_UTTERANCES];
  int           utterance_word_start [MAX_UTTERANCES];
  int           utterance_word_end [MAX_UTTERANCES];
  int           case_limit;

  localparam logic [255:0] MISSING_ROW = {8{32'hDEAD_BEEF}};

  function automatic int count_words(input logic [35:0] words [MAX_WORDS]);
    int count = 0;
    while (count < MAX_WORDS && words[count] !== '1)
      count++;
    return count;
  endfunction

  task automatic read_case(input string name, input bit second);
    string path;
    bit    ended;
    int    word;
    path = {"tests/cases/", name, "/"};

    // Fill with markers so that short files show
    for (int i = 0; i < ROWS; i++) begin
      case_weights[i] = MISSING_ROW;
      second_weights[i] = MISSING_ROW;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      case_beats[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_words[i] = '1;
      second_words[i] = '1;
    end
    for (int i = 0; i < 8; i++)
      case_config[i] = '1;

    $readmemh({path, "weights.hex"}, case_weights);
    $readmemh({path, "config.hex"}, case_config);
    $readmemh({path, "frames.hex"}, case_beats);
    $readmemh({path, "expected.hex"}, case_words);
    if (second) begin
      $readmemh({path, "weights2.hex"}, second_weights);
      $readmemh({path, "expected2.hex"}, second_words);
    end

    // Check the sizes
    if (case_weights[0] == MISSING_ROW || case_weights[ROWS-1] == MISSING_ROW)
      fail($sformatf("%sweights.hex holds fewer than %0d rows", path, ROWS));
    if (second && (second_weights[0] == MISSING_ROW || second_weights[ROWS-1] == MISSING_ROW))
      fail($sformatf("%sweights2.hex holds fewer than %0d rows", path, ROWS));
    if (case_config[7] === '1)
      fail($sformatf("%sconfig.hex holds fewer than 8 words", path));
    beat_count = 0;
    while (beat_count < MAX_BEATS && case_beats[beat_count] !== '1)
      beat_count++;
    word_count = count_words(case_words);
    second_word_count = second ? count_words(second_words) : 0;
    if (beat_count == 0 || beat_count % 4 != 0)
      fail($sformatf("%sframes.hex holds %0d beats, not whole frames", path, beat_count));
    if (word_count == 0 || (second && second_word_count == 0))
      fail($sformatf("%s expected words missing", path));
    frame_count = beat_count / 4;
    case_limit = case_config[0][3:0] == 0 ? 1 : int'(case_config[0][3:0]);

    // Split the frames into utterances
    utterance_count = 0;
    ended = 1'b1;
    for (int f = 0; f < frame_count; f++) begin
      if (ended || case_beats[4*f][257]) begin
        if (utterance_count > 0 && !ended)
          utterance_cut[utterance_count-1] = 1'b1;
        utterance_frame[utterance_count] = f;
        utterance_frames[utterance_count] = 0;
        utterance_cut[utterance_count] = 1'b0;
        utterance_count++;
      end
      utterance_frames[utterance_count-1]++;
      ended = case_beats[4*f+3][256];
    end

    // Split the words, a cut utterance sharing its range with the next one
    word = 0;
    symbol_count = 0;
    for (int u = 0; u < utterance_count; u++) begin
      utterance_word_start[u] = u > 0 && utterance_cut[u-1] ? utterance_word_start[u-1] : word;
      if (!utterance_cut[u]) begin
        while (word < word_count && !case_words[word][32])
          word++;
        word++;
      end
      utterance_word_end[u] = word;
    end
    for (int i = 0; i < word_count; i++)
      if (!case_words[i][32])
        symbol_count++;
    if (word != word_count)
      fail($sformatf("%s: %0d expected words, but the utterances end after %0d", name, word_count, word));

    note($sformatf("case %s: %0d frames, %0d utterances, %0d words, %0d symbols, limit %0d, penalty 0x%04h",
                   name, frame_count, utterance_count, word_count, symbol_count, case_limit, case_config[7][15:0]));
  endtask

  // Count the symbols emitted on one frame
  function automatic int frame_symbols(input int u, input int f);
    int count = 0;
    for (int i = utterance_word_start[u]; i < utterance_word_end[u]; i++)
      if (!case_words[i][32] && int'(case_words[i][31:23]) == (f - utterance_frame[u]) % 512)
        count++;
    return count;
  endfunction

  // Weights in the macros as the bench knows them
  logic [255:0] row_model [ROWS];
  bit           row_known [ROWS];
  logic [31:0]  staging [7];
  logic [15:0]  penalty_register = '0;

  // AHB-Lite master

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [16:0] address;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct packed {
    logic        transfer;
    logic        abandoned;
    logic        error;
    logic        write;
    logic [16:0] address;
    logic [31:0] data;
    logic [63:0] issued;
    logic [63:0] done;
  } ahb_response_t;

  ahb_request_t  ahb_requests [$];
  ahb_response_t ahb_responses [$];
  ahb_request_t  address_item;
  ahb_request_t  data_item;
  bit            address_busy = 1'b0;
  bit            data_busy = 1'b0;
  longint        address_issued = 0;
  longint        data_issued = 0;
  bit            error_started = 1'b0;
  int            ready_low = 0;
  int            fabric_reset_edges = 0;
  bit            fabric_reset_request = 1'b1;
  longint        fabric_release_cycle = 0;

  function automatic bit is_transfer(input ahb_request_t item);
    return item.select && item.trans[1];
  endfunction

  function automatic void complete(input ahb_request_t item, input longint issued, input bit abandoned,
                                   input bit error, input logic [31:0] rdata);
    ahb_response_t response;
    response.transfer = is_transfer(item);
    response.abandoned = abandoned;
    response.error = error;
    response.write = item.write;
    response.address = item.address;
    response.data = item.write ? item.wdata : rdata;
    response.issued = issued;
    response.done = hclk_cycle;
    ahb_responses.push_back(response);
  endfunction

  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;

    // Check the slave in and out of reset
    if (!hresetn) begin
      fabric_reset_edges++;
      penalty_register = '0;
      error_started = 1'b0;
      ready_low = 0;
      if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("hreadyout low or hresp set during fabric reset");
    end else begin
      fabric_reset_edges = 0;
      if (monitor_on && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (monitor_on && ahb_hready && data_busy && is_transfer(data_item) && !data_item.write
          && $isunknown(ahb_hrdata))
        fail($sformatf("unknown read data from 0x%05h", data_item.address));

      // Check the two-cycle ERROR response
      if (ahb_hresp && !ahb_hready) begin
        if (error_started)
          fail("ERROR response longer than two cycles");
        error_started = 1'b1;
      end else begin
        if (ahb_hresp && !error_started)
          fail($sformatf("ERROR response without its first cycle at 0x%05h", data_item.address));
        if (!ahb_hresp && error_started)
          fail("ERROR response cut after its first cycle");
        error_started = 1'b0;
      end

      // Allow wait states only for transfers
      if (!ahb_hready) begin
        ready_low++;
        if (!(data_busy && is_transfer(data_item)))
          fail("wait state without a transfer in its data phase");
        if (ready_low > AHB_WAIT_LIMIT) begin
          fail($sformatf("hreadyout low for %0d cycles at 0x%05h", ready_low, data_item.address));
          finish_run();
        end
      end else begin
        ready_low = 0;
      end

      // Complete the data phase and advance the pipeline
      if (ahb_hready) begin
        if (data_busy) begin
          if (!is_transfer(data_item) && ahb_hresp)
            fail("ERROR response to an IDLE or unselected transfer");
          complete(data_item, data_issued, 1'b0, ahb_hresp, ahb_hrdata);
        end
        data_busy = address_busy;
        data_item = address_item;
        data_issued = address_issued;
        address_busy = 1'b0;
      end
    end

    // Drive reset, then the next address phase
    hresetn <= !fabric_reset_request;
    if (fabric_reset_request) begin
      if (data_busy)
        complete(data_item, data_issued, 1'b1, 1'b0, '0);
      if (address_busy)
        complete(address_item, address_issued, 1'b1, 1'b0, '0);
      while (ahb_requests.size() > 0)
        complete(ahb_requests.pop_front(), hclk_cycle, 1'b1, 1'b0, '0);
      staging = '{default: '0};
      data_busy = 1'b0;
      address_busy = 1'b0;
    end else begin
      if (!hresetn)
        fabric_release_cycle = hclk_cycle;
      if (!address_busy && ahb_requests.size() > 0) begin
        address_item = ahb_requests.pop_front();
        address_issued = hclk_cycle;
        address_busy = 1'b1;
      end
    end
    if (address_busy) begin
      ahb_hsel <= address_item.select;
      ahb_htrans <= address_item.trans;
      ahb_hwrite <= address_item.write;
      ahb_hsize <= address_item.size;
      ahb_hburst <= address_item.burst;
      ahb_haddr <= address_item.address;
      ahb_hprot <= draw_bus()[3:0];
    end else begin
      logic [31:0] junk;
      junk = draw_bus();
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
      ahb_hwrite <= junk[0];
      ahb_hsize <= junk[3:1];
      ahb_hburst <= junk[6:4];
      ahb_haddr <= junk[23:7];
      ahb_hprot <= junk[27:24];
    end
    if (data_busy && data_item.write)
      ahb_hwdata <= data_item.wdata;
    else
      ahb_hwdata <= draw_bus();
  end

  task automatic ahb_push(input bit write, input logic [16:0] address, input logic [31:0] wdata = '0,
                          input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ,
                          input bit select = 1'b1, input logic [2:0] burst = SINGLE);
    ahb_request_t item;
    item.select = select;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.burst = burst;
    item.address = address;
    item.wdata = wdata;
    ahb_requests.push_back(item);
  endtask

  task automatic ahb_pop(output ahb_response_t response);
    while (ahb_responses.size() == 0)
      @(posedge hclk);
    response = ahb_responses.pop_front();
  endtask

  task automatic reg_write(input logic [16:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    ahb_response_t response;
    ahb_push(1'b1, address, data);
    ahb_pop(response);
    if (response.abandoned)
      fail({what, ": write abandoned"});
    else if (response.error != expect_error)
      fail($sformatf("%s: write to 0x%05h got %s", what, address, response.error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(input logic [16:0] address, output logic [31:0] data, output bit error);
    ahb_response_t response;
    ahb_push(1'b0, address);
    ahb_pop(response);
    data = response.data;
    error = response.error || response.abandoned;
  endtask

  task automatic reg_expect(input logic [16:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    reg_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%05h got ERROR", what, address));
    else if (data !== expected)
      fail($sformatf("%s: 0x%05h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_register(input logic [16:0] address, output logic [31:0] data, input string what);
    bit error;
    reg_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%05h got ERROR", what, address));
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    longint start;
    start = hclk_cycle;
    forever begin
      read_register(STATUS_ADDRESS, status, what);
      if ((status & mask) == value)
        break;
      if (hclk_cycle - start > longint'(limit)) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d hclk cycles", what, status, limit));
        break;
      end
    end
  endtask

  function automatic logic [16:0] weight_address(input int row, input int word);
    logic [10:0] global_row;
    logic [2:0]  index;
    global_row = row[10:0];
    index = word[2:0];
    return {1'b0, global_row, index, 2'b00};
  endfunction

  // Follow a weight write through the staging buffer and the commit of word 7
  function automatic void track_write(input ahb_response_t response);
    int row;
    int word;
    row = int'(response.address[15:5]);
    word = int'(response.address[4:2]);
    if (response.error || response.abandoned) begin
      if (word == 7)
        row_known[row] = 1'b0;
    end else if (word < 7) begin
      staging[word] = response.data;
    end else begin
      row_model[row] = {response.data, staging[6], staging[5], staging[4], staging[3], staging[2], staging[1],
                        staging[0]};
      row_known[row] = 1'b1;
    end
  endfunction

  // Write rows from row_model, back to back
  task automatic write_rows(input int first, input int count, input string what);
    ahb_response_t response;
    int failures = 0;
    for (int r = first; r < first + count; r++)
      for (int w = 0; w < 8; w++)
        ahb_push(1'b1, weight_address(r, w), row_model[r][32*w +: 32]);
    for (int i = 0; i < 8 * count; i++) begin
      ahb_pop(response);
      track_write(response);
      if (response.error || response.abandoned) begin
        if (failures == 0)
          fail($sformatf("%s: write to 0x%05h got ERROR", what, response.address));
        failures++;
      end
    end
  endtask

  // Read rows back, words in a shuffled order
  task automatic check_rows(input int rows [$], input string what);
    ahb_response_t response;
    int mismatches = 0;
    int order [8];
    for (int i = 0; i < rows.size(); i++) begin
      for (int w = 0; w < 8; w++)
        order[w] = w;
      for (int w = 7; w > 0; w--) begin
        int j;
        int swap;
        j = draw(w + 1);
        swap = order[w];
        order[w] = order[j];
        order[j] = swap;
      end
      for (int w = 0; w < 8; w++)
        ahb_push(1'b0, weight_address(rows[i], order[w]));
    end
    for (int i = 0; i < 8 * rows.size(); i++) begin
      int row;
      int word;
      ahb_pop(response);
      row = int'(response.address[15:5]);
      word = int'(response.address[4:2]);
      if (response.error || response.abandoned) begin
        fail($sformatf("%s: read of row %0d word %0d got ERROR", what, row, word));
        mismatches++;
      end else if (row_known[row] && response.data !== row_model[row][32*word +: 32]) begin
        if (mismatches < 4)
          fail($sformatf("%s: row %0d word %0d reads 0x%08h, expected 0x%08h", what, row, word,
                         response.data, row_model[row][32*word +: 32]));
        mismatches++;
      end
    end
    note($sformatf("%s: %0d rows read back, %0d mismatches", what, rows.size(), mismatches));
  endtask

  task automatic load_weights(input bit second);
    for (int r = 0; r < ROWS; r++)
      row_model[r] = second ? second_weights[r] : case_weights[r];
    write_rows(0, ROWS, "weight load");
    note($sformatf("%0d weight rows written", ROWS));
  endtask

  task automatic write_config();
    ahb_response_t response;
    int writes;
    writes = 7;
    ahb_push(1'b1, LIMIT_ADDRESS, case_config[0]);
    for (int m = 0; m < 6; m++)
      ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), case_config[1 + m]);

    // Write BLANK_PENALTY only when it changes, so that cases with P = 0 keep release 1.1's bus traffic
    if (case_config[7][15:0] !== penalty_register) begin
      ahb_push(1'b1, PENALTY_ADDRESS, case_config[7]);
      penalty_register = case_config[7][15:0];
      writes++;
    end
    for (int i = 0; i < writes; i++) begin
      ahb_pop(response);
      if (response.error || response.abandoned)
        fail($sformatf("configuration write to 0x%05h got ERROR", response.address));
    end
  endtask

  task automatic engine_enable(input string what);
    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, what);
    wait_status(ENABLED, ENABLED, STATUS_LAG_LIMIT, what);
  endtask

  task automatic engine_stop(input int limit, input string what);
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, what);
    wait_status(ENABLED | BUSY, 32'h0, limit, what);
  endtask

  // Encoder stream

  logic [259:0] encoder_queue [$];
  longint       beat_cycle [$];
  int           beats_accepted = 0;
  int           encoder_gap = 0;
  bit           encoder_random_gaps = 1'b0;

  bit           encoder_slow = 1'b0;
  int           long_encoder_gaps = 0;
  int           encoder_phase_frames = 0;

  // Alternate fast and slow stretches, so that the frame buffer fills and runs dry
  function automatic int encoder_gap_draw();
    int r;
    if (beats_accepted % 4 == 0) begin
      if (encoder_phase_frames == 0) begin
        encoder_slow = !encoder_slow;
        encoder_phase_frames = 2 + draw_encoder(8);
      end
      encoder_phase_frames--;
      if (encoder_slow) begin
        r = 300 + draw_encoder(2700);
        if (r >= 2000)
          long_encoder_gaps++;
        return r;
      end
    end
    r = draw_encoder(1000);
    if (r < 500)
      return 0;
    if (r < 900)
      return 1 + draw_encoder(8);
    return 10 + draw_encoder(120);
  endfunction

  always @(posedge clk) begin
    if (enc_valid && enc_ready) begin
      void'(encoder_queue.pop_front());
      beat_cycle.push_back(clk_cycle);
      beats_accepted++;
      encoder_gap = encoder_random_gaps ? encoder_gap_draw() : 0;
    end else if (!enc_valid && encoder_gap > 0) begin
      encoder_gap--;
    end
    if (encoder_queue.size() > 0 && encoder_gap == 0) begin
      enc_valid <= 1'b1;
      enc_first <= encoder_queue[0][257];
      enc_last <= encoder_queue[0][256];
      enc_data <= encoder_queue[0][255:0];
    end else begin
      logic [31:0] junk;
      junk = draw_encoder(32'h7fff_ffff);
      enc_valid <= 1'b0;
      enc_first <= junk[3];
      enc_last <= junk[7];
      enc_data <= {8{junk}};
    end
  end

  function automatic logic [259:0] case_beat(input int frame, input int beat, input bit mark_first);
    logic [259:0] value;
    value = case_beats[4*frame + beat];
    if (mark_first && beat == 0)
      for (int u = 0; u < utterance_count; u++)
        if (utterance_frame[u] == frame)
          value[257] = 1'b1;
    return value;
  endfunction

  task automatic send_frames(input int first, input int count, input bit mark_first);
    for (int f = first; f < first + count; f++)
      for (int b = 0; b < 4; b++)
        encoder_queue.push_back(case_beat(f, b, mark_first));
  endtask

  task automatic send_utterances(input int first, input int count, input bit mark_first);
    send_frames(utterance_frame[first], utterance_frame[first + count - 1] + utterance_frames[first + count - 1]
                - utterance_frame[first], mark_first);
  endtask

  // Symbol stream

  logic [32:0]  expected_queue [$];
  longint       word_cycle [$];
  logic [32:0]  word_value [$];
  int           words_received = 0;
  int           word_run = 0;
  int           word_bursts = 0;
  bit           symbol_random_ready = 1'b0;
  int           symbol_hold_after = -1;
  int           symbol_burst = 0;
  bit           symbol_level = 1'b1;
  bit           word_pending = 1'b0;
  logic [32:0]  pending_value;
  int           mismatches_reported = 0;

  // Single ready cycles swept against the push of an end-of-utterance word
  localparam int PHASE_HOLD = 3000;
  int           phase_words [$];
  int           phase_offset = 0;
  int           phase_age = 0;
  int           phase_hold = 0;
  bit           phase_pulse;

  // Core reset as seen at the ports
  int           reset_low_edges = 0;
  int           reset_high_edges = 1000;
  bit           release_armed = 1'b0;
  int           release_beat_edge = 0;
  longint       release_clk_cycle = 0;

  always @(posedge clk) begin
    if (monitor_on && $isunknown({enc_ready, sym_valid, scan_out}))
      fail("unknown value on enc_ready, sym_valid or scan_out");
    if (monitor_on && sym_valid === 1'b1 && $isunknown({sym_last, sym_data}))
      fail("unknown value in a valid symbol word");

    // Take a word, once the start-up reset has acted
    if (monitor_on && sym_valid && sym_ready) begin
      logic [32:0] expected;
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected word %0d: last %0b data 0x%08h", words_received, sym_last, sym_data));
      end else begin
        expected = expected_queue.pop_front();
        if ({sym_last, sym_data} !== expected && mismatches_reported < 10) begin
          fail($sformatf("word %0d is last %0b frame %0d symbol %0d logp %0d, expected last %0b frame %0d symbol %0d logp %0d",
                         words_received, sym_last, sym_data[31:23], sym_data[22:16], $signed(sym_data[15:0]),
                         expected[32], expected[31:23], expected[22:16], $signed(expected[15:0])));
          mismatches_reported++;
        end
      end
      if (words_received > 0 && word_cycle[words_received - 1] == clk_cycle - 1)
        word_run++;
      else
        word_run = 1;
      if (word_run == 3)
        word_bursts++;
      word_cycle.push_back(clk_cycle);
      word_value.push_back({sym_last, sym_data});
      words_received++;
    end

    // Check that an offered word stays until it is taken
    if (!rst_n || reset_high_edges <= RESET_READY_EDGE) begin
      word_pending = 1'b0;
    end else begin
      if (word_pending && (!sym_valid || {sym_last, sym_data} !== pending_value))
        fail("sym_valid dropped or the word changed before it was taken");
      word_pending = sym_valid && !sym_ready;
      pending_value = {sym_last, sym_data};
    end

    // Core reset window
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= RESET_LOW_EDGES) begin
        release_armed = 1'b1;
        if (enc_ready || sym_valid)
          fail($sformatf("enc_ready %0b sym_valid %0b at edge %0d of a core reset", enc_ready, sym_valid,
                         reset_low_edges));
      end
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
      if (reset_high_edges == 1)
        release_clk_cycle = clk_cycle;
      if (release_armed) begin
        if (reset_high_edges <= RESET_HELD_EDGES && (enc_ready || sym_valid))
          fail($sformatf("enc_ready %0b sym_valid %0b at edge %0d after rst_n rose", enc_ready, sym_valid,
                         reset_high_edges));
        if (enc_ready && enc_valid && release_beat_edge == 0)
          release_beat_edge = reset_high_edges;
        if (reset_high_edges == RESET_READY_EDGE) begin
          if (!enc_ready)
            fail($sformatf("enc_ready still low at edge %0d after rst_n rose", RESET_READY_EDGE));
          release_armed = 1'b0;
        end
      end
    end

    // Draw the next sym_ready
    if (symbol_burst > 0) begin
      symbol_burst--;
    end else begin
      int r;
      r = draw_symbol(100);
      if (r < 45) begin
        symbol_level = 1'b1;
        symbol_burst = draw_symbol(40);
      end else if (r < 85) begin
        symbol_level = 1'b0;
        symbol_burst = draw_symbol(4);
      end else if (r < 95) begin
        symbol_level = 1'b0;
        symbol_burst = 20 + draw_symbol(600);
      end else begin
        symbol_level = 1'b0;
        symbol_burst = 3000 + draw_symbol(5000);
      end
    end
    // Hold ready high, or offer one ready cycle a swept number of cycles after a target word appears
    phase_pulse = 1'b0;
    if (phase_hold > 0) begin
      phase_hold--;
    end else if (phase_words.size() > 0 && words_received > phase_words[0]) begin
      void'(phase_words.pop_front());
      phase_offset++;
      phase_age = 0;
      phase_hold = PHASE_HOLD;
    end else if (phase_words.size() > 0 && words_received == phase_words[0] && sym_valid && !sym_ready) begin
      phase_pulse = phase_age == phase_offset;
      phase_age++;
    end

    if (symbol_hold_after >= 0 && words_received >= symbol_hold_after)
      sym_ready <= 1'b0;
    else if (phase_hold > 0)
      sym_ready <= 1'b0;
    else if (phase_words.size() > 0 && words_received >= phase_words[0])
      sym_ready <= phase_offset < 0 || phase_pulse;
    else if (symbol_random_ready)
      sym_ready <= symbol_level;
    else
      sym_ready <= 1'b1;
  end

  task automatic expect_words(input int first, input int last, input bit second);
    for (int i = first; i < last; i++)
      expected_queue.push_back(second ? second_words[i][32:0] : case_words[i][32:0]);
  endtask

  task automatic expect_utterances(input int first, input int count);
    expect_words(utterance_word_start[first], utterance_word_end[first + count - 1], 1'b0);
  endtask

  // Wait for words with a limit on the gap between them
  task automatic wait_words(input int total, input int gap_limit, input string what);
    longint progress;
    int seen;
    progress = clk_cycle;
    seen = words_received;
    while (words_received < total) begin
      @(posedge clk);
      if (words_received != seen) begin
        seen = words_received;
        progress = clk_cycle;
      end else if (clk_cycle - progress > longint'(gap_limit)) begin
        fail($sformatf("%s: %0d of %0d words, none for %0d cycles", what, words_received, total, gap_limit));
        finish_run();
      end
    end
  endtask

  // Let the streams settle and check that nothing more arrives
  task automatic settle(input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%s: %0d expected words never came", what, expected_queue.size()));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Start-up

  task automatic start_up();
    rst_n = 1'b0;
    fabric_reset_request = 1'b1;
    staging = '{default: '0};
    for (int r = 0; r < ROWS; r++)
      row_known[r] = 1'b0;
    repeat (6) @(posedge hclk);
    fabric_reset_request = 1'b0;
    repeat (4) @(posedge hclk);
    #(draw(1000) * period_ns * 0.001);
    rst_n = 1'b1;
    wait_clk(RESET_READY_EDGE + 1);
    monitor_on = 1'b1;
    wait_status(CORE_RESET, 32'h0, STATUS_LAG_LIMIT, "start-up");
    note("out of reset");
  endtask

  task automatic decode_case(input string what);
    engine_enable(what);
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(word_count, 40000, what);
    settle(200, what);
    note($sformatf("%0d words compared", word_count));
  endtask

  task automatic check_counts(input int symbols, input int frames, input string what);
    reg_expect(COUNT_SYMBOLS_ADDRESS, 32'(symbols % 65536), what);
    reg_expect(COUNT_FRAMES_ADDRESS, 32'(frames % 65536), what);
  endtask

  // Decode another case after a stop, rewriting only the weight rows that differ
  task automatic decode_next(input string name, input int gap_limit);
    int first;
    int rewritten;
    engine_stop(STOP_LIMIT, name);
    read_case(name, 1'b0);
    rewritten = 0;
    for (int r = 0; r < ROWS; r++)
      if (!row_known[r] || row_model[r] !== case_weights[r]) begin
        row_model[r] = case_weights[r];
        write_rows(r, 1, name);
        rewritten++;
      end
    write_config();
    note($sformatf("%0d weight rows rewritten, BLANK_PENALTY 0x%04h", rewritten, penalty_register));

    first = words_received;
    engine_enable(name);
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(first + word_count, gap_limit, name);
    settle(200, name);
    note($sformatf("%0d words compared", word_count));
    check_counts(symbol_count, frame_count, name);
  endtask

  // Lower bounds of the counters from the words that left before a clk cycle
  task automatic counted_before(input longint cycle, output int symbols, output int frames);
    symbols = 0;
    frames = 0;
    for (int i = 0; i < words_received && word_cycle[i] <= cycle; i++) begin
      int u;
      int reached;
      u = 0;
      while (u + 1 < utterance_count && i >= utterance_word_end[u])
        u++;
      reached = utterance_frame[u] + int'(word_value[i][31:23]) + (word_value[i][32] ? 1 : 0);
      symbols += word_value[i][32] ? 0 : 1;
      frames = reached > frames ? reached : frames;
    end
  endtask

  // Poll STATUS and the counters until every word of the case has left, then check the totals
  task automatic watch_registers(input string what);
    logic [31:0] status;
    logic [31:0] counts [4];
    logic [31:0] previous [4];
    logic [16:0] addresses [4];
    longint lag_cycles;
    longint read_cycle;
    int low_symbols;
    int low_frames;
    int reads;
    int changes;
    addresses = '{COUNT_SYMBOLS_ADDRESS, COUNT_FRAMES_ADDRESS, PERF_SYMBOL_ADDRESS, PERF_BLANK_ADDRESS};
    previous = '{default: '0};
    lag_cycles = longint'((SNAPSHOT_LAG + 2) * 2.5 / period_ns) + 1;
    reads = 0;
    changes = 0;
    while (words_received < word_count) begin
      read_register(STATUS_ADDRESS, status, what);
      if (status !== (ENABLED | BUSY))
        fail($sformatf("%s: STATUS 0x%08h while decoding", what, status));
      for (int r = 0; r < 4; r++)
        read_register(addresses[r], counts[r], what);
      read_cycle = clk_cycle;
      reads++;

      // Counters only grow, stay within the case and follow the words within the lag
      counted_before(read_cycle - lag_cycles, low_symbols, low_frames);
      for (int r = 0; r < 4; r++) begin
        if (counts[r] < previous[r])
          fail($sformatf("%s: 0x%05h fell from %0d to %0d", what, addresses[r], previous[r], counts[r]));
        changes += counts[r] != previous[r] ? 1 : 0;
        previous[r] = counts[r];
      end
      if (int'(counts[0]) > symbol_count || int'(counts[0]) < low_symbols)
        fail($sformatf("%s: COUNT_SYMBOLS %0d outside %0d to %0d", what, counts[0], low_symbols, symbol_count));
      if (int'(counts[1]) > frame_count || int'(counts[1]) < low_frames)
        fail($sformatf("%s: COUNT_FRAMES %0d outside %0d to %0d", what, counts[1], low_frames, frame_count));
      if (int'(counts[2]) > SYMBOL_BOUND || int'(counts[3]) > BLANK_BOUND)
        fail($sformatf("%s: PERF_SYMBOL %0d or PERF_BLANK %0d above its bound", what, counts[2], counts[3]));
      repeat (WATCH_INTERVAL) @(posedge hclk);
    end
    note($sformatf("%s: %0d register polls while decoding, %0d changes seen", what, reads, changes));
    if (changes < 8)
      fail($sformatf("%s: the counters changed only %0d times while decoding", what, changes));

    // Read the totals as soon as the lag after the last word allows
    while (clk_cycle < word_cycle[words_received - 1] + lag_cycles)
      @(posedge clk);
    check_counts(symbol_count, frame_count, {what, " within the status lag"});
  endtask

  // Core reset pulse at a sub-cycle offset, held for whole cycles
  bit reset_pulse_busy = 1'b0;
  longint reset_rise_hclk = 0;

  task automatic pulse_core_reset(input int cycles);
    reset_pulse_busy = 1'b1;
    #(draw(1000) * period_ns * 0.001);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(draw(1000) * period_ns * 0.001);
    rst_n = 1'b1;
    reset_rise_hclk = hclk_cycle;
    reset_pulse_busy = 1'b0;
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] perf_symbol;
    logic [31:0] perf_blank;
    int symbol_port;
    int symbol_samples;
    int blank_low;
    int blank_high;
    int blank_samples;

    read_case("workload", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    engine_enable("workload");
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    watch_registers("workload");
    wait_words(word_count, 40000, "workload");
    settle(200, "workload");
    note($sformatf("%0d words compared", word_count));
    read_register(PERF_SYMBOL_ADDRESS, perf_symbol, "workload");
    read_register(PERF_BLANK_ADDRESS, perf_blank, "workload");
    check_counts(symbol_count, frame_count, "workload");
    $display("FIGURE symbol_cycles %0d", perf_symbol[15:0]);
    $display("FIGURE blank_cycles %0d", perf_blank[15:0]);
    if (int'(perf_symbol[15:0]) > SYMBOL_BOUND || perf_symbol[15:0] == 0)
      fail($sformatf("PERF_SYMBOL %0d outside 1 to %0d", perf_symbol[15:0], SYMBOL_BOUND));
    if (int'(perf_blank[15:0]) > BLANK_BOUND || perf_blank[15:0] == 0)
      fail($sformatf("PERF_BLANK %0d outside 1 to %0d", perf_blank[15:0], BLANK_BOUND));

    // Measure the symbol interval between words of one frame
    symbol_port = 0;
    symbol_samples = 0;
    for (int i = 1; i < words_received; i++)
      if (!word_value[i][32] && !word_value[i-1][32] && word_value[i][31:23] == word_value[i-1][31:23]) begin
        symbol_port = symbol_port > int'(word_cycle[i] - word_cycle[i-1]) ? symbol_port
                      : int'(word_cycle[i] - word_cycle[i-1]);
        symbol_samples++;
      end
    note($sformatf("symbol interval at the ports %0d cycles over %0d pairs, PERF_SYMBOL %0d",
                   symbol_port, symbol_samples, perf_symbol[15:0]));
    if (symbol_samples == 0)
      fail("no two words of one frame, symbol interval not measured at the ports");
    else if (symbol_port > int'(perf_symbol[15:0]) + PERF_TOLERANCE
             || symbol_port < int'(perf_symbol[15:0]) - PERF_TOLERANCE)
      fail($sformatf("symbol interval %0d at the ports against PERF_SYMBOL %0d", symbol_port,
                     perf_symbol[15:0]));

    // Estimate the frame interval from words on later frames
    blank_low = 1 << 30;
    blank_high = 0;
    blank_samples = 0;
    for (int i = 1; i < words_received; i++)
      if (!word_value[i][32] && !word_value[i-1][32] && word_value[i][31:23] > word_value[i-1][31:23]) begin
        int frames;
        int estimate;
        int run;
        run = 0;
        for (int j = i - 1; j >= 0 && !word_value[j][32] && word_value[j][31:23] == word_value[i-1][31:23]; j--)
          run++;
        frames = int'(word_value[i][31:23]) - int'(word_value[i-1][31:23]) - (run >= case_limit ? 1 : 0);
        if (frames > 0) begin
          estimate = (int'(word_cycle[i] - word_cycle[i-1]) - symbol_port) / frames;
          blank_low = estimate < blank_low ? estimate : blank_low;
          blank_high = estimate > blank_high ? estimate : blank_high;
          blank_samples++;
        end
      end
    note($sformatf("frame interval at the ports %0d to %0d cycles over %0d pairs, PERF_BLANK %0d",
                   blank_low, blank_high, blank_samples, perf_blank[15:0]));
    if (blank_samples == 0)
      fail("no words on later frames, frame interval not measured at the ports");
    else if (blank_high > int'(perf_blank[15:0]) + PERF_TOLERANCE
             || blank_high < int'(perf_blank[15:0]) - PERF_TOLERANCE)
      fail($sformatf("frame interval %0d at the ports against PERF_BLANK %0d", blank_high, perf_blank[15:0]));

    // Stop, after which STATUS reads idle and the registers keep their values until START
    engine_stop(STOP_LIMIT, "workload");
    wait_clk(200);
    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after the stop");
    reg_expect(PERF_SYMBOL_ADDRESS, perf_symbol, "PERF_SYMBOL after the stop");
    reg_expect(PERF_BLANK_ADDRESS, perf_blank, "PERF_BLANK after the stop");
    check_counts(symbol_count, frame_count, "workload after the stop");
    note("registers kept after the stop");
  endtask

  task automatic run_stalls();
    logic [31:0] perf_symbol;
    logic [31:0] perf_blank;
    read_case("workload", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    symbol_random_ready = 1'b1;
    encoder_random_gaps = 1'b1;
    engine_enable("stalls");
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(word_count, 200000, "stalls");
    settle(200, "stalls");
    note($sformatf("%0d words compared under random stalls", word_count));

    // Three words taken back to back show a full FIFO, and long encoder gaps a dry buffer
    note($sformatf("%0d bursts of three or more words, %0d encoder gaps of 2,000 cycles or more", word_bursts,
                   long_encoder_gaps));
    if (word_bursts == 0 || long_encoder_gaps == 0)
      fail("the stimulus filled the FIFO or emptied the frame buffer too rarely");
    check_counts(symbol_count, frame_count, "stalls");

    // Check that stall cycles stay out of the performance registers
    read_register(PERF_SYMBOL_ADDRESS, perf_symbol, "stalls");
    read_register(PERF_BLANK_ADDRESS, perf_blank, "stalls");
    note($sformatf("PERF_SYMBOL %0d, PERF_BLANK %0d", perf_symbol[15:0], perf_blank[15:0]));
    if (int'(perf_symbol[15:0]) > SYMBOL_BOUND || int'(perf_blank[15:0]) > BLANK_BOUND)
      fail("performance registers count stalled cycles");

    // Decode the blank penalty cases under the same stalls, P changing at each START
    decode_next("penalty/narrow", 200000);
    decode_next("penalty/wide", 200000);
    note($sformatf("%0d words in all under random stalls", words_received));
  endtask

  // Alternate STATUS and weight reads while a core reset comes and goes
  task automatic probe_core_reset(input int row, input string what);
    ahb_response_t status;
    ahb_response_t weight;
    bit seen_reset;
    bit recovered;
    bit ctrl_tried;
    int after;
    seen_reset = 1'b0;
    recovered = 1'b0;
    ctrl_tried = 1'b0;
    after = 0;
    for (int i = 0; i < 400 && after < 6; i++) begin
      ahb_push(1'b0, STATUS_ADDRESS);
      ahb_push(1'b0, weight_address(row + i % 2, i % 8));
      ahb_pop(status);
      ahb_pop(weight);
      if ((status.data & CORE_RESET) != 0) begin
        seen_reset = 1'b1;
        if (recovered)
          fail($sformatf("%s: STATUS shows CORE_RESET after a weight read succeeded", what));

        // Try a CTRL write inside the reset
        if (!ctrl_tried && !rst_n) begin
          reg_write(CTRL_ADDRESS, 32'h0, 1'b1, {what, ": CTRL write in core reset"});
          ctrl_tried = 1'b1;
        end
      end
      if (!weight.error && !weight.abandoned) begin
        int r;
        int w;
        r = int'(weight.address[15:5]);
        w = int'(weight.address[4:2]);
        if (seen_reset && !recovered)
          note($sformatf("first weight read after the reset issued %0d hclk cycles after rst_n rose",
                         $signed(weight.issued) - reset_rise_hclk));
        if (weight.data !== row_model[r][32*w +: 32])
          fail($sformatf("%s: row %0d word %0d reads 0x%08h after the reset", what, r, w, weight.data));
        recovered = recovered || seen_reset;
      end else if (recovered) begin
        fail($sformatf("%s: weight read got ERROR after an earlier one succeeded", what));
      end
      if (recovered)
        after++;
    end
    if (!seen_reset)
      fail($sformatf("%s: STATUS never showed CORE_RESET", what));
    if (!ctrl_tried)
      fail($sformatf("%s: no CTRL write landed inside the reset", what));
    if (!recovered)
      fail($sformatf("%s: weight reads never recovered after the reset", what));
  endtask

  task automatic run_core_reset();
    int stream [$];
    int held;
    int kept;
    int position;
    int resume;
    int row;
    logic [31:0] status;
    ahb_response_t response;
    int first_error;
    int last_okay;

    read_case("workload", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    engine_enable("core reset");

    // Stream every utterance twice, each opening with enc_first
    for (int pass = 0; pass < 2; pass++)
      for (int u = 0; u < utterance_count; u++)
        stream.push_back(u);
    foreach (stream[k])
      expect_utterances(stream[k], 1);

    // Send all but the last frame of the first utterance, then hold back a word
    held = utterance_frames[stream[0]] - 1 < 12 ? utterance_frames[stream[0]] - 1 : 12;
    send_frames(utterance_frame[stream[0]], held, 1'b1);
    wait_words(utterance_word_start[stream[0]] + 1, 40000, "core reset");
    symbol_hold_after = words_received;
    for (int i = 0; i < 40000 && !sym_valid; i++)
      @(posedge clk);

    // Let the rest go, so that the frame buffer has room
    send_frames(utterance_frame[stream[0]] + held, utterance_frames[stream[0]] - held, 1'b1);
    for (int k = 1; k < stream.size(); k++)
      send_utterances(stream[k], 1, 1'b1);

    // Reset mid-frame with a beat and a word on offer
    while (beats_accepted % 4 != 2)
      @(posedge clk);
    @(negedge clk);
    note($sformatf("core reset at beat %0d with %0d words out, enc_ready %0b sym_valid %0b", beats_accepted,
                   words_received, enc_ready, sym_valid));
    if (!enc_ready || !sym_valid)
      fail("core reset without both handshakes open");
    release_beat_edge = 0;
    reset_pulse_busy = 1'b1;
    fork
      pulse_core_reset(40 + draw(40));
    join_none
    row = 5 * 256 + 17;
    probe_core_reset(row, "core reset");
    while (reset_pulse_busy)
      @(posedge hclk);
    wait_clk(RESET_READY_EDGE);
    symbol_hold_after = -1;
    if (release_beat_edge < RESET_HELD_EDGES + 1 || release_beat_edge > RESET_READY_EDGE)
      fail($sformatf("first beat after the core reset taken at edge %0d after rst_n rose", release_beat_edge));

    // Find where decoding resumes, beats being dropped up to the next enc_first
    kept = 0;
    while (kept < beat_cycle.size() && beat_cycle[kept] < release_clk_cycle)
      kept++;
    position = 0;
    resume = -1;
    for (int k = 0; k < stream.size(); k++) begin
      if (resume < 0 && position >= kept)
        resume = k;
      position += 4 * utterance_frames[stream[k]];
    end
    expected_queue.delete();
    for (int k = resume; k >= 0 && k < stream.size(); k++)
      expect_utterances(stream[k], 1);
    read_register(STATUS_ADDRESS, status, "core reset");
    if ((status & (ENABLED | CORE_RESET)) != 0)
      fail($sformatf("STATUS 0x%08h after the core reset, expected the engine disabled", status));
    reg_expect(CTRL_ADDRESS, 32'h1, "CTRL after the core reset");
    note($sformatf("decoding resumes at stream utterance %0d of %0d", resume, stream.size()));
    engine_enable("core reset");
    wait_words(words_received + expected_queue.size(), 40000, "core reset");
    settle(200, "core reset");
    note("utterances after the core reset compared");

    // Reset in the middle of a row write
    engine_stop(STOP_LIMIT, "core reset");
    for (int r = row; r < row + 12; r++)
      row_model[r] = draw_row();
    for (int r = row; r < row + 12; r++)
      for (int w = 0; w < 8; w++)
        ahb_push(1'b1, weight_address(r, w), row_model[r][32*w +: 32]);
    while (ahb_responses.size() < 3 * 8 + 3)
      @(posedge hclk);
    reset_pulse_busy = 1'b1;
    fork
      pulse_core_reset(30 + draw(20));
    join_none
    first_error = -1;
    last_okay = -1;
    for (int i = 0; i < 12 * 8; i++) begin
      ahb_pop(response);
      track_write(response);
      if (response.error && first_error < 0)
        first_error = i;
      if (!response.error && first_error >= 0)
        last_okay = i;
    end
    while (reset_pulse_busy)
      @(posedge hclk);
    if (first_error < 0 || last_okay < 0)
      fail("row writes were not both refused in the core reset and accepted after it");
    note($sformatf("row writes refused from word %0d on, accepted again up to word %0d", first_error, last_okay));
    begin
      int rows [$];
      for (int r = row; r < row + 12; r++)
        if (row_known[r])
          rows.push_back(r);
      check_rows(rows, "rows written around a core reset");
    end

    // Restore the weights and decode again
    for (int r = row; r < row + 12; r++)
      row_model[r] = case_weights[r];
    write_rows(row, 12, "weight restore");
    engine_enable("core reset");
    expect_utterances(0, 1);
    send_utterances(0, 1, 1'b1);
    wait_words(words_received + expected_queue.size(), 40000, "core reset");
    settle(200, "core reset");
    note("decoding after the second core reset compared");
  endtask

  task automatic run_fabric_reset();
    ahb_response_t response;
    int row;
    int abandoned;
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [255:0] read_row;
    bit read_failed;

    read_case("workload", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    engine_enable("fabric reset");
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(word_count / 3, 40000, "fabric reset");

    // Reset the fabric while STATUS reads are on the bus
    for (int i = 0; i < 6; i++)
      ahb_push(1'b0, STATUS_ADDRESS);
    repeat (1 + draw(6)) @(negedge hclk);
    fabric_reset_request = 1'b1;
    repeat (1 + draw(6)) @(negedge hclk);
    ahb_push(1'b0, CTRL_ADDRESS);
    ahb_push(1'b0, LIMIT_ADDRESS);
    ahb_push(1'b0, SCALE_ADDRESS + 17'h14);
    fabric_reset_request = 1'b0;
    note($sformatf("fabric reset with %0d words out", words_received));
    abandoned = 0;
    for (int i = 0; i < 10; i++) begin
      ahb_pop(response);
      if (!response.abandoned && response.address == STATUS_ADDRESS)
        continue;
      if (response.address == CTRL_ADDRESS && !response.abandoned) begin
        if (response.issued != fabric_release_cycle)
          fail($sformatf("first access after the fabric reset issued %0d cycles late",
                         response.issued - fabric_release_cycle));
        if (response.error || response.data !== 32'h0)
          fail($sformatf("CTRL reads 0x%08h after the fabric reset", response.data));
        break;
      end
      abandoned++;
    end
    ahb_pop(response);
    if (response.error || response.data !== 32'h4)
      fail($sformatf("LIMIT reads 0x%08h after the fabric reset", response.data));
    ahb_pop(response);
    if (response.error || response.data !== 32'h1)
      fail($sformatf("SCALE_V reads 0x%08h after the fabric reset", response.data));
    note($sformatf("%0d transfers abandoned, registers back at reset values", abandoned));
    wait_status(ENABLED, ENABLED, STATUS_LAG_LIMIT, "STATUS after the fabric reset");
    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL while the engine runs on");

    // Check that decoding goes on
    wait_words(word_count, 40000, "fabric reset");
    settle(200, "fabric reset");
    check_counts(symbol_count, frame_count, "fabric reset");
    note("decoding across the fabric reset compared");

    // Cut a row commit with a fabric reset
    engine_stop(STOP_LIMIT, "fabric reset");
    row = 6 * 256 + 201;
    old_row = row_model[row];
    new_row = draw_row();
    for (int w = 0; w < 8; w++)
      ahb_push(1'b1, weight_address(row, w), new_row[32*w +: 32]);
    while (!(data_busy && data_item.address == weight_address(row, 7) && !ahb_hreadyout))
      @(negedge hclk);
    fabric_reset_request = 1'b1;
    @(negedge hclk);
    for (int w = 0; w < 8; w++)
      ahb_push(1'b0, weight_address(row, w));
    fabric_reset_request = 1'b0;
    for (int w = 0; w < 8; w++) begin
      ahb_pop(response);
      if (w == 7 && !response.abandoned)
        fail("row commit completed across the fabric reset");
    end
    read_failed = 1'b0;
    for (int w = 0; w < 8; w++) begin
      ahb_pop(response);
      read_failed = read_failed || response.error || response.abandoned;
      read_row[32*w +: 32] = response.data;
    end
    if (read_failed)
      fail("row read after the fabric reset got ERROR");
    else if (read_row !== old_row && read_row !== new_row)
      fail("row written in part across the fabric reset");
    note($sformatf("row cut by the fabric reset reads back %s", read_row === new_row ? "new" : "old"));

    // The staging buffer was cleared, so write the row whole
    row_model[row] = new_row;
    write_rows(row, 1, "row after the fabric reset");
    begin
      int rows [$];
      rows.push_back(row);
      rows.push_back(row - 1);
      check_rows(rows, "fabric reset");
    end
  endtask

  task automatic run_row_reset();
    int rows [$];
    int first_row;
    int sentinels [$];

    start_up();

    // Write rows that no sweep touches
    first_row = 3 * 256;
    for (int r = 0; r < 8; r++) begin
      sentinels.push_back(first_row + 100 + r);
      row_model[first_row + 100 + r] = draw_row();
    end
    write_rows(first_row + 100, 8, "untouched rows");

    // Sweep assertion, then release, around the last word of a row
    for (int sweep = 0; sweep < 2; sweep++)
      for (int step = 0; step < 24; step++) begin
        int row;
        real offset;
        logic [255:0] data;
        ahb_response_t response;
        longint rise_cycle;
        longint fall_cycle;
        rise_cycle = 0;
        fall_cycle = 0;
        row = first_row + 24 * sweep + step;
        data = draw_row();
        offset = (step - 12) * 0.43 * 2.5 + draw(100) * 0.01;

        if (sweep == 1) begin
          rst_n = 1'b0;
          fall_cycle = hclk_cycle;
          repeat (24) @(posedge clk);
        end
        @(posedge hclk);
        for (int w = 0; w < 8; w++)
          ahb_push(1'b1, weight_address(row, w), data[32*w +: 32]);
        reset_pulse_busy = 1'b1;
        fork
          begin
            #(7 * 2.5 + offset);
            if (sweep == 0) begin
              rst_n = 1'b0;
              fall_cycle = hclk_cycle;
              repeat (12 + draw(12)) @(posedge clk);
              #(draw(1000) * period_ns * 0.001);
            end
            rst_n = 1'b1;
            rise_cycle = hclk_cycle;
            reset_pulse_busy = 1'b0;
          end
        join_none
        for (int w = 0; w < 8; w++) begin
          ahb_pop(response);

          track_write(response);
          if (response.error && rst_n && rise_cycle > 0
              && $signed(response.issued) - rise_cycle > longint'(RELEASE_ERROR_LIMIT))
            fail($sformatf("row %0d word %0d refused %0d hclk cycles after the core reset ended", row, w,
                           $signed(response.issued) - rise_cycle));
          if (!response.error && !rst_n && $signed(response.issued) - fall_cycle > longint'(RELEASE_ERROR_LIMIT))
            fail($sformatf("row %0d word %0d accepted %0d hclk cycles into a core reset", row, w,
                           $signed(response.issued) - fall_cycle));
        end
        while (reset_pulse_busy)
          @(posedge hclk);
        wait_status(CORE_RESET, 32'h0, STATUS_LAG_LIMIT, "row reset");
        repeat (RELEASE_ERROR_LIMIT) @(posedge hclk);
        if (row_known[row])
          rows.push_back(row);
      end
    note($sformatf("%0d of 48 rows written around a core reset got OKAY", rows.size()));
    if (rows.size() == 0 || rows.size() == 48)
      fail("the sweep never saw both outcomes");
    check_rows(rows, "rows with OKAY");
    check_rows(sentinels, "untouched rows");
  endtask

  task automatic run_dry();
    logic [31:0] perf_symbol;
    logic [31:0] perf_blank;
    longint offsets [$];
    int plan [$];
    int frames [$];
    int owners [$];
    longint symbols;
    longint blank;
    longint start;
    longint want;
    int placed_low;
    int placed_high;
    int previous_symbols;
    bit previous_limit;

    read_case("workload", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    engine_enable("dry");

    // Measure the intervals on the first utterance
    expect_utterances(0, 1);
    send_utterances(0, 1, 1'b0);
    wait_words(utterance_word_end[0], 40000, "dry");
    read_register(PERF_SYMBOL_ADDRESS, perf_symbol, "dry");
    read_register(PERF_BLANK_ADDRESS, perf_blank, "dry");
    symbols = perf_symbol[15:0] == 0 ? 1817 : longint'(perf_symbol[15:0]);
    blank = perf_blank[15:0] == 0 ? 534 : longint'(perf_blank[15:0]);
    note($sformatf("timing taken as %0d cycles per symbol and %0d per frame", symbols, blank));

    // Offsets of each frame's last beat from the decision that frees the engine
    for (longint d = -10; d <= 12; d++)
      offsets.push_back(d);
    offsets.push_back(14);
    offsets.push_back(17);
    offsets.push_back(20);
    offsets.push_back(24);
    offsets.push_back(28);
    offsets.push_back(32);
    offsets.push_back(36);
    offsets.push_back(40);
    offsets.push_back(45);

    // Plan whole utterances with enough frames for every offset
    for (int k = 1; frames.size() <= offsets.size(); k++) begin
      int u;
      u = k % utterance_count;
      plan.push_back(u);
      for (int f = 0; f < utterance_frames[u]; f++) begin
        frames.push_back(utterance_frame[u] + f);
        owners.push_back(u);
      end
    end
    foreach (plan[k])
      expect_utterances(plan[k], 1);

    placed_low = 1 << 30;
    placed_high = -(1 << 30);
    start = 0;
    previous_symbols = 0;
    previous_limit = 1'b0;
    for (int k = 0; k < frames.size(); k++) begin
      int accepted;
      @(negedge clk);
      for (int b = 0; b < 3; b++)
        encoder_queue.push_back(case_beat(frames[k], b, 1'b0));
      accepted = beats_accepted + 4;
      if (k == 0) begin
        encoder_queue.push_back(case_beat(frames[k], 3, 1'b0));
        while (beats_accepted < accepted)
          @(posedge clk);
        start = beat_cycle[accepted - 1] + DRY_START_DELAY;
      end else begin
        longint offset;
        offset = k - 1 < offsets.size() ? offsets[k - 1] : 20;
        want = start + (previous_limit ? 0 : blank) + previous_symbols * symbols;
        while (clk_cycle < want + offset - 2)
          @(negedge clk);
        encoder_queue.push_back(case_beat(frames[k], 3, 1'b0));
        while (beats_accepted < accepted)
          @(posedge clk);
        if (k - 1 < offsets.size()) begin
          placed_low = int'(beat_cycle[accepted - 1] - want) < placed_low ? int'(beat_cycle[accepted - 1] - want)
                       : placed_low;
          placed_high = int'(beat_cycle[accepted - 1] - want) > placed_high ? int'(beat_cycle[accepted - 1] - want)
                        : placed_high;
        end
        start = want > beat_cycle[accepted - 1] + DRY_START_DELAY ? want
                : beat_cycle[accepted - 1] + DRY_START_DELAY;
      end
      previous_symbols = frame_symbols(owners[k], frames[k]);
      previous_limit = previous_symbols >= case_limit;
    end
    note($sformatf("%0d last beats placed %0d to %0d cycles from the estimated decision", offsets.size(),
                   placed_low, placed_high));
    wait_words(words_received + expected_queue.size(), 40000, "dry");
    settle(200, "dry");
    note("words of the late frames compared");
  endtask

  task automatic run_ahb();
    ahb_response_t response;
    logic [31:0] data;
    int rows [$];
    logic [16:0] unmapped [$];
    logic [16:0] scale;

    start_up();

    // Reset values
    reg_expect(CTRL_ADDRESS, 32'h0, "reset value");
    reg_expect(STATUS_ADDRESS, 32'h0, "reset value");
    reg_expect(LIMIT_ADDRESS, 32'h4, "reset value");
    reg_expect(PENALTY_ADDRESS, 32'h0, "reset value");
    for (int m = 0; m < 6; m++)
      reg_expect(SCALE_ADDRESS + 17'(4 * m), 32'h1, "reset value");
    reg_expect(PERF_SYMBOL_ADDRESS, 32'h0, "reset value");
    reg_expect(PERF_BLANK_ADDRESS, 32'h0, "reset value");
    reg_expect(COUNT_SYMBOLS_ADDRESS, 32'h0, "reset value");
    reg_expect(COUNT_FRAMES_ADDRESS, 32'h0, "reset value");
    note("reset values read");

    // Read and write every register
    reg_write(LIMIT_ADDRESS, 32'hFFFF_FFFF, 1'b0, "LIMIT");
    reg_expect(LIMIT_ADDRESS, 32'hF, "LIMIT");
    reg_write(LIMIT_ADDRESS, 32'h5A5A_5A5A, 1'b0, "LIMIT");
    reg_expect(LIMIT_ADDRESS, 32'hA, "LIMIT");
    reg_write(LIMIT_ADDRESS, 32'h0000_0005, 1'b0, "LIMIT");
    reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT");
    for (int m = 0; m < 6; m++) begin
      scale = SCALE_ADDRESS + 17'(4 * m);
      reg_write(scale, 32'hFFFF_FFFF, 1'b0, "SCALE");
      reg_expect(scale, 32'h001F_FFFF, "SCALE");
      data = draw_row()[31:0];
      reg_write(scale, data, 1'b0, "SCALE");
      reg_expect(scale, data & 32'h001F_FFFF, "SCALE");
    end
    for (int m = 0; m < 6; m++)
      ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), 32'h0003_0000 + 32'(m * 4099));
    for (int m = 0; m < 6; m++)
      ahb_push(1'b0, SCALE_ADDRESS + 17'(4 * m));
    for (int i = 0; i < 12; i++) begin
      ahb_pop(response);
      if (response.error)
        fail("back-to-back SCALE access got ERROR");
      else if (i >= 6 && response.data !== 32'h0003_0000 + 32'(int'(i - 6) * 4099))
        fail($sformatf("back-to-back SCALE read 0x%08h", response.data));
    end
    reg_write(PENALTY_ADDRESS, 32'hFFFF_FFFF, 1'b0, "BLANK_PENALTY");
    reg_expect(PENALTY_ADDRESS, 32'h0000_FFFF, "BLANK_PENALTY");
    data = draw_row()[31:0];
    reg_write(PENALTY_ADDRESS, data, 1'b0, "BLANK_PENALTY");
    reg_expect(PENALTY_ADDRESS, data & 32'h0000_FFFF, "BLANK_PENALTY");
    reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT after BLANK_PENALTY writes");
    reg_expect(SCALE_ADDRESS, 32'h0003_0000, "SCALE_I after BLANK_PENALTY writes");
    reg_write(PENALTY_ADDRESS, 32'hA5C3_3C5A, 1'b0, "BLANK_PENALTY");
    reg_expect(PENALTY_ADDRESS, 32'h0000_3C5A, "BLANK_PENALTY");
    reg_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL");
    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL");
    note("registers written and read back");

    // Write the read-only registers, which must refuse it with ERROR
    reg_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b1, "STATUS write");
    reg_write(PERF_SYMBOL_ADDRESS, 32'hFFFF_FFFF, 1'b1, "PERF_SYMBOL write");
    reg_write(PERF_BLANK_ADDRESS, 32'hFFFF_FFFF, 1'b1, "PERF_BLANK write");
    reg_write(COUNT_SYMBOLS_ADDRESS, 32'hFFFF_FFFF, 1'b1, "COUNT_SYMBOLS write");
    reg_write(COUNT_FRAMES_ADDRESS, 32'hFFFF_FFFF, 1'b1, "COUNT_FRAMES write");
    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    reg_expect(PERF_SYMBOL_ADDRESS, 32'h0, "PERF_SYMBOL after a write");
    reg_expect(PERF_BLANK_ADDRESS, 32'h0, "PERF_BLANK after a write");
    reg_expect(COUNT_SYMBOLS_ADDRESS, 32'h0, "COUNT_SYMBOLS after a write");
    reg_expect(COUNT_FRAMES_ADDRESS, 32'h0, "COUNT_FRAMES after a write");

    // Write SCALE_I to SCALE_O in an INCR4 burst with a BUSY cycle, then read them
    for (int m = 0; m < 4; m++) begin
      if (m == 2)
        ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), 32'hFFFF_FFFF, WORD, BUSY_TRANSFER, 1'b1, INCR4);
      ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), 32'h0001_0100 + 32'(m), WORD, m == 0 ? NONSEQ : SEQ, 1'b1, INCR4);
    end
    for (int m = 0; m < 4; m++)
      ahb_push(1'b0, SCALE_ADDRESS + 17'(4 * m), '0, WORD, m == 0 ? NONSEQ : SEQ, 1'b1, INCR4);
    for (int i = 0; i < 9; i++) begin
      ahb_pop(response);
      if (response.error || (i >= 5 && response.data !== 32'h0001_0100 + 32'(i - 5)))
        fail($sformatf("burst access %0d got %s 0x%08h", i, response.error ? "ERROR" : "OKAY", response.data));
    end
    note("bursts checked");

    // Check that IDLE and unselected transfers have no effect
    ahb_push(1'b1, CTRL_ADDRESS, 32'h1, WORD, IDLE, 1'b1);
    ahb_push(1'b1, LIMIT_ADDRESS, 32'h9, WORD, IDLE, 1'b1);
    ahb_push(1'b1, CTRL_ADDRESS, 32'h1, WORD, NONSEQ, 1'b0);
    ahb_push(1'b1, LIMIT_ADDRESS, 32'h9, WORD, NONSEQ, 1'b0);
    ahb_push(1'b1, LIMIT_ADDRESS, 32'h9, WORD, SEQ, 1'b0);
    for (int i = 0; i < 5; i++) begin
      ahb_pop(response);
      if (response.error)
        fail("IDLE or unselected transfer got ERROR");
    end
    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL after IDLE transfers");
    reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT after IDLE transfers");
    wait_clk(100);
    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after IDLE transfers");
    note("IDLE and unselected transfers ignored");

    // Write rows at both ends and inside every macro
    for (int m = 0; m < 8; m++) begin
      rows.push_back(256 * m);
      rows.push_back(256 * m + 37 + 29 * m);
      rows.push_back(256 * m + 255);
    end
    foreach (rows[i]) begin
      row_model[rows[i]] = draw_row();
      write_rows(rows[i], 1, "weight window");
    end
    check_rows(rows, "weight window");

    // Check that a row write invalidates the read buffer
    reg_expect(weight_address(rows[4], 3), row_model[rows[4]][127:96], "read buffer fill");
    row_model[rows[4]] = draw_row();
    write_rows(rows[4], 1, "row rewrite");
    reg_expect(weight_address(rows[4], 3), row_model[rows[4]][127:96], "read after a row write");
    reg_expect(weight_address(rows[4], 0), row_model[rows[4]][31:0], "read after a row write");

    // Read one row's words back to back from the read buffer
    for (int w = 7; w >= 0; w--)
      ahb_push(1'b0, weight_address(rows[9], w));
    for (int w = 7; w >= 0; w--) begin
      ahb_pop(response);
      if (response.error || response.data !== row_model[rows[9]][32*w +: 32])
        fail($sformatf("buffered read of word %0d", w));
    end
    note("weight window checked");

    // Try sizes other than word
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_push(1'b1, LIMIT_ADDRESS, 32'h7, 3'(size));
        ahb_push(1'b0, LIMIT_ADDRESS, '0, 3'(size));
        ahb_push(1'b1, weight_address(rows[2], 0), 32'hFFFF_FFFF, 3'(size));
        ahb_push(1'b0, weight_address(rows[2], 1), '0, 3'(size));
        ahb_push(1'b1, CTRL_ADDRESS, 32'h1, 3'(size));
      end
    for (int i = 0; i < 7 * 5; i++) begin
      ahb_pop(response);
      if (!response.error)
        fail($sformatf("hsize %0d access to 0x%05h got OKAY", i / 5 < 2 ? i / 5 : i / 5 + 1, response.address));
    end
    reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT after sized writes");
    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL after sized writes");
    for (int size = 0; size < 4; size++)
      if (size != 2)
        ahb_push(1'b1, PENALTY_ADDRESS, 32'hFFFF_FFFF, 3'(size));
    for (int i = 0; i < 3; i++) begin
      ahb_pop(response);
      if (!response.error)
        fail("BLANK_PENALTY write of a size other than word got OKAY");
    end
    reg_expect(PENALTY_ADDRESS, 32'h0000_3C5A, "BLANK_PENALTY after sized writes");

    // A row commit keeps staged words, so a refused word 0 must not change the row
    ahb_push(1'b1, weight_address(rows[2], 7), row_model[rows[2]][255:224]);
    ahb_pop(response);
    if (response.error)
      fail("row commit after sized writes got ERROR");
    row_model[rows[2]] = {row_model[rows[2]][255:224], staging[6], staging[5], staging[4], staging[3],
                          staging[2], staging[1], staging[0]};
    begin
      int one [$];
      one.push_back(rows[2]);
      check_rows(one, "row after refused sized writes");
    end
    note("sizes other than word refused");

    // Try unmapped addresses
    unmapped = '{17'h10028, 17'h1002C, 17'h10040, 17'h10100, 17'h18000, 17'h1FFFC};
    foreach (unmapped[i]) begin
      ahb_push(1'b1, unmapped[i], 32'hFFFF_FFFF);
      ahb_push(1'b0, unmapped[i]);
    end
    for (int i = 0; i < 2 * unmapped.size(); i++) begin
      ahb_pop(response);
      if (!response.error)
        fail($sformatf("unmapped address 0x%05h got OKAY", response.address));
    end
    note("unmapped addresses refused");

    // Check that the enabled engine refuses weight and configuration accesses
    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, "CTRL");
    wait_status(ENABLED, ENABLED, STATUS_LAG_LIMIT, "enable");
    reg_expect(CTRL_ADDRESS, 32'h1, "CTRL");
    ahb_push(1'b1, weight_address(rows[5], 0), 32'h1234_5678);
    ahb_push(1'b1, weight_address(rows[5], 7), 32'h1234_5678);
    ahb_push(1'b0, weight_address(rows[5], 0));
    ahb_push(1'b0, weight_address(rows[6], 5));
    ahb_push(1'b1, LIMIT_ADDRESS, 32'h3);
    for (int m = 0; m < 6; m++)
      ahb_push(1'b1, SCALE_ADDRESS + 17'(4 * m), 32'h0);
    ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_0001);
    for (int i = 0; i < 12; i++) begin
      ahb_pop(response);
      if (!response.error)
        fail($sformatf("access to 0x%05h while enabled got OKAY", response.address));
    end
    reg_expect(LIMIT_ADDRESS, 32'h5, "LIMIT read while enabled");
    reg_expect(PENALTY_ADDRESS, 32'h0000_3C5A, "BLANK_PENALTY read while enabled");
    engine_stop(START_LIMIT, "disable");
    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL");
    reg_expect(SCALE_ADDRESS, 32'h0001_0100, "SCALE_I after refused writes");
    begin
      int two [$];
      two.push_back(rows[5]);
      two.push_back(rows[6]);
      check_rows(two, "rows after refused writes");
    end
    note("accesses while enabled refused");
    check_penalty_states();
  endtask

  // BLANK_PENALTY while busy, in and after a core reset, and after a fabric reset
  task automatic check_penalty_states();
    ahb_response_t response;
    ahb_response_t second;
    logic [31:0] status;
    logic [31:0] value;
    longint rise;
    int attempts;

    // Stop during START, so that STATUS reads busy while CTRL reads 0
    reg_write(PENALTY_ADDRESS, 32'h0000_2D4B, 1'b0, "BLANK_PENALTY");
    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, "CTRL");
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL");
    read_register(STATUS_ADDRESS, status, "busy");
    reg_write(PENALTY_ADDRESS, 32'h0000_0777, 1'b1, "BLANK_PENALTY write while busy");
    reg_expect(PENALTY_ADDRESS, 32'h0000_2D4B, "BLANK_PENALTY read while busy");
    reg_expect(CTRL_ADDRESS, 32'h0, "CTRL while busy");
    read_register(STATUS_ADDRESS, value, "busy");
    if (status !== (ENABLED | BUSY) || value !== (ENABLED | BUSY))
      fail($sformatf("STATUS 0x%08h and 0x%08h around the write, expected busy during START", status, value));
    wait_status(ENABLED | BUSY, 32'h0, START_LIMIT, "stop after START");
    note("BLANK_PENALTY write refused while busy with a stop pending");

    // Write and read in a core reset, with P in the core copy since the START above
    reset_pulse_busy = 1'b1;
    fork
      pulse_core_reset(150);
    join_none
    wait_status(CORE_RESET, CORE_RESET, STATUS_LAG_LIMIT, "core reset");
    reg_write(PENALTY_ADDRESS, 32'h0000_0777, 1'b1, "BLANK_PENALTY write in a core reset");
    reg_expect(PENALTY_ADDRESS, 32'h0000_2D4B, "BLANK_PENALTY read in a core reset");
    if (rst_n)
      fail("core reset ended before the BLANK_PENALTY accesses");

    // Access in the first hclk cycle after rst_n rises
    while (!rst_n)
      @(rst_n);
    rise = hclk_cycle;
    ahb_push(1'b0, PENALTY_ADDRESS);
    ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_1A2B);
    ahb_pop(response);
    ahb_pop(second);
    if (response.issued != rise + 1)
      fail($sformatf("first access issued %0d hclk cycles after rst_n rose", response.issued - rise));
    if (response.error || response.data !== 32'h0000_2D4B)
      fail($sformatf("BLANK_PENALTY read after the core reset got %s 0x%08h", response.error ? "ERROR" : "OKAY",
                     response.data));
    value = second.error ? 32'h0000_2D4B : 32'h0000_1A2B;
    attempts = 0;
    while (second.error) begin
      attempts++;
      ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_1A2B);
      ahb_pop(second);
      if (second.error && second.issued - rise > longint'(RELEASE_ERROR_LIMIT)) begin
        fail($sformatf("BLANK_PENALTY write refused %0d hclk cycles after the core reset", second.issued - rise));
        break;
      end
      value = second.error ? value : 32'h0000_1A2B;
    end
    reg_expect(PENALTY_ADDRESS, value, "BLANK_PENALTY after the core reset");
    note($sformatf("BLANK_PENALTY read in the first cycle after the core reset, write refused %0d times after it",
                   attempts));

    // Reset the fabric, then read, write and read in the first cycles after hresetn rises
    repeat (2 + draw(4)) @(negedge hclk);
    fabric_reset_request = 1'b1;
    repeat (1 + draw(4)) @(negedge hclk);
    ahb_push(1'b0, PENALTY_ADDRESS);
    ahb_push(1'b1, PENALTY_ADDRESS, 32'h0000_8001);
    ahb_push(1'b0, PENALTY_ADDRESS);
    fabric_reset_request = 1'b0;
    ahb_pop(response);
    if (response.abandoned || response.issued != fabric_release_cycle)
      fail("BLANK_PENALTY read not issued in the first cycle after the fabric reset");
    if (response.error || response.data !== 32'h0)
      fail($sformatf("BLANK_PENALTY reads %s 0x%08h after the fabric reset", response.error ? "ERROR" : "OKAY",
                     response.data));
    ahb_pop(response);
    if (response.error || response.abandoned)
      fail("BLANK_PENALTY write after the fabric reset got ERROR");
    ahb_pop(response);
    if (response.error || response.data !== 32'h0000_8001)
      fail($sformatf("BLANK_PENALTY reads 0x%08h after a write following the fabric reset", response.data));
    note("BLANK_PENALTY back at 0 in the first cycle after the fabric reset");
  endtask

  task automatic run_reload();
    int rows [$];
    read_case("reload", 1'b1);
    start_up();
    load_weights(1'b0);
    write_config();
    engine_enable("reload");

    // Hold sym_ready low across the last utterance end with three words left
    symbol_hold_after = word_count - 3;
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(word_count - 3, 40000, "reload");
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "reload stop");
    wait_status(ENABLED | BUSY, 32'h0, 20000, "reload stop");
    note("engine stopped with words held in the FIFO");
    if (words_received != word_count - 3)
      fail("a word left while sym_ready was low");

    // Write and read a row while the FIFO is still held
    row_model[1000] = second_weights[1000];
    write_rows(1000, 1, "row write with the FIFO held");
    rows.push_back(1000);
    check_rows(rows, "row with the FIFO held");
    symbol_hold_after = -1;
    wait_words(word_count, 40000, "reload");
    settle(100, "reload");
    note("held words compared");

    // Load the new weight set
    load_weights(1'b1);
    rows.delete();
    for (int i = 0; i < 16; i++)
      rows.push_back(i * 128 + draw(128));
    check_rows(rows, "reloaded rows");
    engine_enable("reload");
    expect_words(0, second_word_count, 1'b1);
    send_frames(0, frame_count, 1'b0);
    wait_words(word_count + second_word_count, 40000, "reload");
    settle(200, "reload");
    note($sformatf("%0d words with the new weights compared", second_word_count));
  endtask

  task automatic run_case(input string name);
    read_case(name, 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    decode_case(name);
    check_counts(symbol_count, frame_count, name);
  endtask

  task automatic run_saturation();
    run_case("saturation");

    // Drive the blank to the floor, then tie it with a symbol
    decode_next("penalty/floor", 40000);
    decode_next("penalty/tie", 40000);

    // Reset the core with P in its copy, and decode again on the register that the reset keeps
    engine_stop(STOP_LIMIT, "saturation");
    pulse_core_reset(40);
    wait_status(CORE_RESET, 32'h0, STATUS_LAG_LIMIT, "saturation after the core reset");
    reg_expect(PENALTY_ADDRESS, 32'(penalty_register), "BLANK_PENALTY after a core reset");
    decode_next("penalty/tie", 40000);
  endtask

  // Back the output FIFO up across utterance starts
  // Each case holds one end word in the FIFO, so that the next utterance's symbol and end words, pushed
  // back to back as it ends, fill the FIFO to three. The stall then starts when the utterance after them
  // opens, during the read of its frame and next to the two pushes. The last beat of that frame is placed
  // at swept offsets around the pushes.
  localparam int START_HOLD = 40;

  task automatic sweep_utterance_starts(input string what);
    int offsets [$];
    int first;
    int placed_low;
    int placed_high;
    longint period;

    for (int offset = -4; offset <= 8; offset++)
      offsets.push_back(offset);
    while (phase_hold > 0)
      @(posedge clk);

    // Measure the interval of two one-frame utterances sent together
    first = words_received;
    expect_utterances(0, 2);
    send_utterances(0, 2, 1'b0);
    wait_words(first + 4, 40000, what);
    period = word_cycle[first + 2] - word_cycle[first];
    note($sformatf("%s: %0d cycles from one utterance's symbol word to the next", what, period));

    placed_low = 1 << 30;
    placed_high = -(1 << 30);
    foreach (offsets[k]) begin
      int held;
      int early;
      int late;
      int taken;
      int accepted;
      int placed;
      longint reference;
      held = (3 * k + 2) % utterance_count;
      early = (held + 1) % utterance_count;
      late = (held + 2) % utterance_count;
      expect_utterances(held, 1);
      expect_utterances(early, 1);
      expect_utterances(late, 1);

      // Take the first symbol word and hold its end word
      taken = words_received;
      symbol_hold_after = taken + 1;
      send_utterances(held, 1, 1'b0);
      send_utterances(early, 1, 1'b0);
      for (int b = 0; b < 3; b++)
        encoder_queue.push_back(case_beat(utterance_frame[late], b, 1'b0));
      accepted = beats_accepted + 12;
      wait_words(taken + 1, 40000, what);

      // Place the last beat of the third frame
      reference = word_cycle[taken] + period;
      while (clk_cycle < reference + offsets[k] - 2)
        @(negedge clk);
      encoder_queue.push_back(case_beat(utterance_frame[late], 3, 1'b0));
      while (beats_accepted < accepted)
        @(posedge clk);
      placed = int'(beat_cycle[accepted - 1] - reference);
      placed_low = placed < placed_low ? placed : placed_low;
      placed_high = placed > placed_high ? placed : placed_high;

      // Let the words go after the stall has started
      while (clk_cycle < beat_cycle[accepted - 1] + START_HOLD)
        @(posedge clk);
      symbol_hold_after = -1;
      wait_words(taken + 6, 40000, what);
      if (word_cycle[taken + 3] != word_cycle[taken + 1] + 2)
        fail($sformatf("%s: the held words left at cycles %0d, %0d and %0d, so the FIFO never held three", what,
                       word_cycle[taken + 1], word_cycle[taken + 2], word_cycle[taken + 3]));
    end
    settle(200, what);
    note($sformatf("%s: %0d utterance starts with a full FIFO, last beats placed %0d to %0d cycles from the expected symbol word",
                   what, offsets.size(), placed_low, placed_high));
  endtask

  task automatic run_limit();
    int pairs;
    int first_word;
    int gap;
    int attempts;
    longint decision;
    longint restart;
    run_case("limit");

    // Measure at the ports how soon an end word follows a symbol word, with sym_ready high
    gap = -1;
    for (int i = 1; i < words_received; i++)
      if (word_value[i][32] && !word_value[i-1][32])
        gap = int'(word_cycle[i] - word_cycle[i-1]);
    note($sformatf("end word taken %0d cycles after the symbol word that reached LIMIT", gap));

    // Decode one-frame utterances whose logits tie at the top, each ending at LIMIT
    read_case("ties", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();

    // Take every other symbol word with sym_ready high, then in one ready cycle swept over the
    // push of its end word. The ready then stays low until the FIFO stalls the engine, so that
    // the next words go through the ring and the next swept word meets an empty FIFO.
    first_word = words_received;
    pairs = 0;
    phase_offset = -1;
    phase_age = 0;
    for (int i = 0; i + 1 < word_count; i++)
      if (!case_words[i][32] && case_words[i+1][32]) begin
        if (pairs % 2 == 0)
          phase_words.push_back(first_word + i);
        pairs++;
      end
    note($sformatf("%0d symbol words followed by their end word, %0d of them taken at a swept ready phase",
                   pairs, phase_words.size()));
    if (phase_words.size() < 8)
      fail("too few end words right after a symbol word to sweep the ready phase");
    engine_enable("ties");
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(first_word + word_count, 40000, "ties");
    settle(200, "ties");
    note($sformatf("%0d words compared", word_count));
    if (phase_words.size() != 0)
      fail($sformatf("%0d swept words were never taken", phase_words.size()));
    note($sformatf("ready held high, then pulsed 0 to %0d cycles after a symbol word appeared", phase_offset - 1));

    // A word appearing at edge P is taken at P + 1 with the ready held high and at P + 2 + offset
    // with a pulse, which must meet an end word pushed at P + gap
    if (gap < 1 || gap - 2 >= phase_offset)
      fail($sformatf("the swept ready cycles miss an end word pushed %0d cycles after the symbol word", gap));
    check_counts(symbol_count, frame_count, "ties");
    sweep_utterance_starts("utterance starts");

    // Open an utterance whose first frame emits, and estimate the decision from its last beat
    for (int b = 0; b < 4; b++) begin
      logic [259:0] beat;
      beat = case_beat(0, b, 1'b1);
      beat[256] = 1'b0;
      encoder_queue.push_back(beat);
    end
    expect_words(0, 1, 1'b0);
    while (encoder_queue.size() > 0)
      @(posedge clk);
    decision = beat_cycle[beat_cycle.size() - 1] + DRY_START_DELAY + 533;
    wait_words(words_received + 1, 40000, "ties");
    if (clk_cycle > decision + RESET_AFTER_DECISION - 10)
      fail("the symbol word left after the reset time");

    // Reset the core after the predictor step's first o pass and before the next pass ends,
    // then restart it at the first moment the fabric allows. A capture left over from the
    // step must not reach the start state that START computes.
    while (clk_cycle < decision + RESET_AFTER_DECISION)
      @(posedge clk);
    pulse_core_reset(8);
    restart = hclk_cycle;
    attempts = 0;
    forever begin
      ahb_response_t response;
      ahb_push(1'b1, CTRL_ADDRESS, 32'h1);
      ahb_pop(response);
      attempts++;
      if (!response.error && !response.abandoned)
        break;
      if (attempts > 100) begin
        fail("CTRL write still refused 100 attempts after the core reset");
        break;
      end
    end
    note($sformatf("core reset %0d cycles after the estimated decision, START %0d hclk cycles after rst_n rose",
                   RESET_AFTER_DECISION, hclk_cycle - restart));
    wait_status(ENABLED, ENABLED, STATUS_LAG_LIMIT, "ties after the core reset");
    expect_words(0, word_count, 1'b0);
    send_frames(0, frame_count, 1'b0);
    wait_words(words_received + word_count, 40000, "ties after the core reset");
    settle(200, "ties after the core reset");
    note($sformatf("%0d words compared after a core reset in a predictor step", word_count));
  endtask

  task automatic run_stop();
    int cut;
    int held;
    int single;
    int emitted;
    longint start;
    logic [31:0] status;

    read_case("cut", 1'b0);
    start_up();
    load_weights(1'b0);
    write_config();
    cut = -1;
    for (int u = 1; u + 2 < utterance_count; u++)
      if (utterance_cut[u] && cut < 0)
        cut = u;
    if (cut < 0) begin
      fail("the cut case needs a cut utterance between two others and one after");
      return;
    end

    // A stop during START takes effect once the start state is done
    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, "stop");
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "stop");
    wait_status(ENABLED | BUSY, 32'h0, START_LIMIT, "stop during START");

    // Stop with an empty frame buffer while waiting for an utterance
    engine_enable("stop");
    wait_clk(2000);
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "stop");
    start = hclk_cycle;
    wait_status(ENABLED | BUSY, 32'h0, STOP_LIMIT, "stop while waiting");
    note($sformatf("idle %0d hclk cycles after ENABLE = 0 with no utterance", hclk_cycle - start));

    // Stops only delay the words, so the whole case is expected in order
    expect_words(0, word_count, 1'b0);
    engine_enable("stop");

    // A cancelled stop leaves the engine running into the next utterance
    send_utterances(0, cut, 1'b0);
    wait_words(utterance_word_start[0] + 1, 40000, "stop");
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "stop");
    reg_write(CTRL_ADDRESS, 32'h1, 1'b0, "stop cancelled");
    wait_words(utterance_word_end[cut - 1], 40000, "stop");
    wait_clk(600);
    read_register(STATUS_ADDRESS, status, "stop");
    if ((status & ENABLED) == 0)
      fail($sformatf("STATUS 0x%08h after a cancelled stop", status));
    note("cancelled stop kept the engine enabled");

    // No stop while an utterance waits for its next frame
    send_utterances(cut, 1, 1'b0);
    wait_clk(300);
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "stop");
    held = 2000;
    for (int f = 0; f < utterance_frames[cut]; f++)
      held += 600 + 1900 * frame_symbols(cut, utterance_frame[cut] + f);
    wait_clk(held);
    read_register(STATUS_ADDRESS, status, "stop");
    if ((status & (ENABLED | BUSY)) != (ENABLED | BUSY))
      fail($sformatf("STATUS 0x%08h while an utterance waits for a frame", status));

    // The frame marked first cuts the utterance, and the engine stops there
    send_utterances(cut + 1, utterance_count - cut - 1, 1'b0);
    wait_status(ENABLED | BUSY, 32'h0, 2000, "stop at the cut");
    held = words_received;
    wait_clk(4000);
    if (words_received != held)
      fail("words came from buffered frames while the engine was stopped");
    note($sformatf("stopped at the cut with %0d words out", held));

    // Restart, then stop at the end of the utterance that cut
    engine_enable("stop");
    wait_words(held + 1, 40000, "stop");
    reg_write(CTRL_ADDRESS, 32'h0, 1'b0, "stop");
    wait_words(utterance_word_end[cut + 1], 40000, "stop");
    wait_status(ENABLED | BUSY, 32'h0, 2000, "stop at the end-of-utterance word");
    wait_clk(4000);
    if (words_received != utterance_word_end[cut + 1])
      fail("words came after the end-of-utterance word while stopping");
    note("stopped after the end-of-utterance word");

    // Decode the rest after one more START
    engine_enable("stop");
    wait_words(word_count, 40000, "stop");
    settle(200, "stop");

    // Send the one-frame utterance 18 times marked first, and only the last copy marked last.
    // Each copy cuts the one before, so that 16 cuts in a row meet every frame slot.
    single = utterance_count - 1;
    emitted = 0;
    for (int i = utterance_word_start[single]; i < utterance_word_end[single]; i++)
      emitted += case_words[i][32] ? 0 : 1;
    if (utterance_frames[single] != 1 || utterance_cut[single] || emitted == 0)
      fail("the cut case needs a last utterance of one frame that emits a symbol");
    for (int copy = 0; copy < 18; copy++) begin
      for (int b = 0; b < 4; b++) begin
        logic [259:0] beat;
        beat = case_beat(utterance_frame[single], b, 1'b1);
        if (b == 3)
          beat[256] = copy == 17;
        encoder_queue.push_back(beat);
      end
      for (int i = utterance_word_start[single]; i < utterance_word_end[single]; i++)
        if (!case_words[i][32] || copy == 17)
          expected_queue.push_back(case_words[i][32:0]);
    end
    wait_words(words_received + expected_queue.size(), 40000, "stop");
    settle(200, "stop");
    note("17 cuts by a frame marked first compared");
    start = hclk_cycle;
    engine_stop(STOP_LIMIT, "stop");
    note($sformatf("%0d words compared, idle %0d hclk cycles after the last stop", words_received,
                   hclk_cycle - start));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_random = scramble(32'h9E37_79B9 ^ 32'(seed));
    encoder_random = scramble(test_random ^ 32'h85EB_CA6B);
    symbol_random = scramble(encoder_random ^ 32'hC2B2_AE35);
    bus_random = scramble(symbol_random ^ 32'h27D4_EB2F);
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "row_reset":    run_row_reset();
      "dry":          run_dry();
      "ahb":          run_ahb();
      "reload":       run_reload();
      "limit":        run_limit();
      "saturation":   run_saturation();
      "stop":         run_stop();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
