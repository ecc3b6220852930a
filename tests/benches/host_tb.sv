// Host port bench for core resets
`timescale 1ns/1ps

module host_tb;

  // Register map
  localparam logic [16:0] CTRL_ADDRESS   = 17'h10000;
  localparam logic [16:0] STATUS_ADDRESS = 17'h10004;

  localparam logic [31:0] ENABLED    = 32'h1;
  localparam logic [31:0] BUSY       = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  // Transfers that wait on the core
  localparam int WORD7_WRITE = 0;
  localparam int READ_MISS   = 1;
  localparam int CTRL_WRITE  = 2;
  localparam int KINDS       = 3;

  // Sweep of the rst_n fall, in hclk cycles from the edge that samples the address phase
  localparam int   OFFSET_LOW  = -8;
  localparam int   OFFSET_HIGH = 10;
  localparam int   PHASES      = 4;
  localparam real  PHASE_NS [PHASES] = '{0.0, 0.6, 1.2, 1.9};
  localparam int   LEAD_CYCLES = 1 - OFFSET_LOW;
  localparam real  HCLK_NS     = 2.5;

  // Reset window of the interface, in hclk edges after the rst_n fall, and the wait states of a transfer
  // refused without waiting for the core
  localparam int ERROR_WINDOW = 6;
  localparam int REFUSED_WAITS = 2;

  // Limits of the bench
  localparam int RESET_CYCLES = 48;
  localparam longint STATUS_POLL_LIMIT = 4000;

  // Roles of the row data
  localparam int OLD_ROW   = 1;
  localparam int NEW_ROW   = 2;
  localparam int OTHER_ROW = 3;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         enc_ready;
  logic         sym_valid;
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
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  ascoli_rnnt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .enc_valid     (1'b0),
    .enc_ready     (enc_ready),
    .enc_data      (256'd0),
    .enc_first     (1'b0),
    .enc_last      (1'b0),
    .sym_valid     (sym_valid),
    .sym_ready     (1'b1),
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
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Reporting
  string  test_name = "reset_race";
  real    period_ns = 0.909;
  real    deadline_ns = 1000000.0;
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
      #(HCLK_NS / 2.0);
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

  // AHB-Lite master

  typedef struct {
    bit          write;
    logic [16:0] address;
    logic [31:0] data;
    bit          error;
    int          waits;
    realtime     address_time;
    realtime     end_time;
  } transfer_t;

  transfer_t requests [$];
  transfer_t responses [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_busy = 1'b0;
  bit        data_busy = 1'b0;

  bit        fabric_reset = 1'b1;

  always @(posedge hclk) begin
    hresetn <= !fabric_reset;
    if (hresetn && data_busy && !ahb_hreadyout)
      data_phase.waits++;
    if (hresetn && ahb_hreadyout) begin
      if (data_busy) begin
        transfer_t done;
        done = data_phase;
        if (!data_phase.write)
          done.data = ahb_hrdata;
        done.error = ahb_hresp;
        done.end_time = $realtime;
        responses.push_back(done);
      end
      data_busy = address_busy;
      data_phase = address_phase;
      data_phase.waits = 0;
      data_phase.address_time = $realtime;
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
    item.error = 1'b0;
    item.waits = 0;
    item.address_time = 0.0;
    item.end_time = 0.0;
    requests.push_back(item);
  endtask

  task automatic bus_pop(output transfer_t item);
    while (responses.size() == 0)
      @(posedge hclk);
    item = responses.pop_front();
  endtask

  task automatic register_write(input logic [16:0] address, input logic [31:0] data);
    transfer_t item;
    bus_push(1'b1, address, data);
    bus_pop(item);
    if (item.error)
      fail($sformatf("write of 0x%08h to 0x%05h got ERROR", data, address));
  endtask

  task automatic register_read(input logic [16:0] address, output logic [31:0] data);
    transfer_t item;
    bus_push(1'b0, address, '0);
    bus_pop(item);
    data = item.data;
    if (item.error)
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

  // AHB-Lite protocol checks
  // An ERROR takes exactly two cycles, the first with hreadyout low, after at least one OKAY wait
  // state. Outside a data phase the slave must show a ready OKAY.
  bit   monitor_valid = 1'b0;
  bit   monitor_data = 1'b0;
  logic previous_ready;
  logic previous_resp;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      monitor_valid = 1'b0;
      monitor_data = 1'b0;
    end else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
      monitor_valid = 1'b0;
    end else begin
      if (!monitor_data && !(ahb_hreadyout && !ahb_hresp))
        fail($sformatf("hreadyout %b, hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      if (monitor_valid) begin
        if (ahb_hresp && ahb_hreadyout && !(previous_resp && !previous_ready))
          fail("second ERROR cycle without the first");
        if (previous_resp && !previous_ready && !(ahb_hresp && ahb_hreadyout))
          fail($sformatf("first ERROR cycle followed by hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
        if (ahb_hresp && !ahb_hreadyout && !(!previous_resp && !previous_ready))
          fail("first ERROR cycle without an OKAY wait state before it");
      end
      previous_ready = ahb_hreadyout;
      previous_resp = ahb_hresp;
      monitor_valid = 1'b1;
      if (ahb_hreadyout)
        monitor_data = 1'b0;
      if (ahb_hsel && ahb_hready && ahb_htrans[1])
        monitor_data = 1'b1;
    end
  end

  // Rows

  function automatic logic [16:0] weight_address(input int macro, input int row, input int word);
    return {1'b0, 3'(macro), 8'(row), 3'(word), 2'b00};
  endfunction

  // Every word of every trial's rows is distinct, so a stale word never matches
  function automatic logic [255:0] row_data(input int trial, input int role);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32 * w +: 32] = {4'(role), 4'(w), 12'(trial), 12'(trial * 37 + role * 11 + w)};
    return data;
  endfunction

  task automatic write_row(input int macro, input int row, input logic [255:0] data, input string what);
    transfer_t item;
    for (int w = 0; w < 8; w++)
      bus_push(1'b1, weight_address(macro, row, w), data[32 * w +: 32]);
    for (int w = 0; w < 8; w++) begin
      bus_pop(item);
      if (item.error)
        fail($sformatf("%s: write of word %0d got ERROR", what, w));
    end
  endtask

  task automatic read_row(input int macro, input int row, output logic [255:0] data, input string what);
    transfer_t item;
    for (int w = 0; w < 8; w++)
      bus_push(1'b0, weight_address(macro, row, w), '0);
    for (int w = 0; w < 8; w++) begin
      bus_pop(item);
      data[32 * w +: 32] = item.data;
      if (item.error)
        fail($sformatf("%s: read of word %0d got ERROR", what, w));
    end
  endtask

  task automatic read_word(input int macro, input int row, input int word, output transfer_t item,
                           input string what);
    bus_push(1'b0, weight_address(macro, row, word), '0);
    bus_pop(item);
    if (item.error)
      fail($sformatf("%s: read of word %0d got ERROR", what, word));
  endtask

  // Wait states of a read buffer hit
  int hit_waits;

  task automatic measure_hit();
    transfer_t first;
    transfer_t second;
    logic [255:0] data;
    data = row_data(0, OTHER_ROW);
    write_row(7, 255, data, "hit");
    read_word(7, 255, 0, first, "hit");
    read_word(7, 255, 1, second, "hit");
    hit_waits = second.waits;
    note($sformatf("read miss %0d wait states, hit %0d", first.waits, second.waits));
    if (first.data !== data[31:0] || second.data !== data[63:32])
      fail("row 255 of macro 7 did not read back");
    if (first.waits <= second.waits)
      fail("a read miss took no longer than a hit");
  endtask

  // Trials

  typedef struct {
    int okay;
    int error;
    int ended_before;
    int error_written;
  } tally_t;

  tally_t tally [KINDS];
  int     trial_count = 0;

  function automatic string kind_name(input int kind);
    case (kind)
      WORD7_WRITE: return "word 7 write";
      READ_MISS:   return "read miss";
      default:     return "CTRL write";
    endcase
  endfunction

  // Count the hclk edges after the rst_n fall up to the edge that samples the address phase. An edge
  // at the same instant as the fall is not counted.
  function automatic int edges_after(input realtime fall, input realtime address);
    int edges = 0;
    for (realtime t = address; t > fall + 0.0005; t -= HCLK_NS)
      edges++;
    return edges;
  endfunction

  task automatic run_trial(input int kind, input int offset, input int phase, output bit error, output int edges,
                           output int waits);
    int           trial;
    int           macro;
    int           row;
    int           other_macro;
    int           other_row;
    int           word;
    string        where;
    logic [255:0] old_data;
    logic [255:0] new_data;
    logic [255:0] other_data;
    logic [255:0] data;
    logic [31:0]  value;
    transfer_t    item;
    transfer_t    result;
    realtime      address_due;
    realtime      fall_due;
    realtime      fall_time;

    trial = ++trial_count;
    macro = trial % 8;
    row = (trial / 8) % 128;
    other_macro = (trial + 4) % 8;
    other_row = 128 + (trial / 8) % 127;
    word = trial % 8;
    old_data = row_data(trial, OLD_ROW);
    new_data = row_data(trial, NEW_ROW);
    other_data = row_data(trial, OTHER_ROW);
    where = $sformatf("%s at offset %0d, phase %0.1f ns", kind_name(kind), offset, PHASE_NS[phase]);

    // Prepare the rows and the read buffer
    case (kind)
      WORD7_WRITE: begin
        write_row(macro, row, old_data, where);
        for (int w = 0; w < 7; w++)
          bus_push(1'b1, weight_address(macro, row, w), new_data[32 * w +: 32]);
        for (int w = 0; w < 7; w++) begin
          bus_pop(item);
          if (item.error)
            fail($sformatf("%s: staging of word %0d got ERROR", where, w));
        end
      end
      READ_MISS: begin
        write_row(macro, row, new_data, where);
        write_row(other_macro, other_row, other_data, where);
        read_word(other_macro, other_row, (word + 3) % 8, item, where);
        if (item.data !== other_data[32 * ((word + 3) % 8) +: 32])
          fail($sformatf("%s: the other row read 0x%08h", where, item.data));
      end
      default: begin
        write_row(other_macro, other_row, other_data, where);
        read_word(other_macro, other_row, (word + 3) % 8, item, where);
        if (item.data !== other_data[32 * ((word + 3) % 8) +: 32])
          fail($sformatf("%s: the other row read 0x%08h", where, item.data));
      end
    endcase

    // Place the rst_n fall against the edge that will sample the address phase
    // The request is queued on a falling hclk edge, the master drives it after the next rising edge,
    // and the slave samples it at the rising edge after that.
    @(negedge hclk);
    address_due = $realtime + LEAD_CYCLES * HCLK_NS + 1.5 * HCLK_NS;
    fall_due = address_due + offset * HCLK_NS + PHASE_NS[phase];
    fork
      begin
        #(fall_due - $realtime);
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (LEAD_CYCLES) @(negedge hclk);
        case (kind)
          WORD7_WRITE: bus_push(1'b1, weight_address(macro, row, 7), new_data[255:224]);
          READ_MISS:   bus_push(1'b0, weight_address(macro, row, word), '0);
          default:     bus_push(1'b1, CTRL_ADDRESS, 32'h1);
        endcase
        bus_pop(result);
      end
    join
    error = result.error;
    waits = result.waits;

    if (result.address_time < address_due - 0.0005 || result.address_time > address_due + 0.0005)
      fail($sformatf("%s: address phase sampled at %0.3f ns, not at %0.3f ns", where, result.address_time,
                     address_due));
    edges = edges_after(fall_time, result.address_time);

    // Tally the outcome
    if (result.error) begin
      tally[kind].error++;
    end else begin
      tally[kind].okay++;
    end
    if (result.end_time < fall_time)
      tally[kind].ended_before++;

    // Check the reset window and the cause of the ERROR
    if (edges >= ERROR_WINDOW && !(result.error && result.waits == REFUSED_WAITS))
      fail($sformatf("%s: address phase sampled at edge %0d after the rst_n fall, but %s with %0d wait states",
                     where, edges, result.error ? "ERROR" : "OKAY", result.waits));
    if (result.error && result.end_time < fall_time)
      fail($sformatf("%s: ERROR before the rst_n fall", where));

    // Recover from the reset
    wait_status(CORE_RESET | ENABLED | BUSY, 32'h0, where);

    // Check the effect, or that there is none in part
    case (kind)
      WORD7_WRITE: begin
        read_row(macro, row, data, where);
        if (!result.error && data !== new_data)
          fail($sformatf("%s: OKAY, but the row reads %h, not %h", where, data, new_data));
        if (result.error && data !== new_data && data !== old_data)
          fail($sformatf("%s: ERROR, and the row reads %h, neither old %h nor new %h", where, data, old_data,
                         new_data));
        if (result.error && data === new_data)
          tally[kind].error_written++;
        if (result.error) begin
          bus_push(1'b1, weight_address(macro, row, 7), new_data[255:224]);
          bus_pop(item);
          if (item.error)
            fail($sformatf("%s: word 7 written again got ERROR", where));
          read_row(macro, row, data, where);
          if (data !== new_data)
            fail($sformatf("%s: after word 7 alone the row reads %h, not %h", where, data, new_data));
        end
      end
      READ_MISS: begin
        if (!result.error && result.data !== new_data[32 * word +: 32])
          fail($sformatf("%s: OKAY, but read 0x%08h, not 0x%08h", where, result.data,
                         new_data[32 * word +: 32]));

        // The row that the buffer held at the reset must be read again from the macro
        if (result.error) begin
          read_word(other_macro, other_row, (word + 5) % 8, item, where);
          value = other_data[32 * ((word + 5) % 8) +: 32];
        end else begin
          read_word(macro, row, (word + 5) % 8, item, where);
          value = new_data[32 * ((word + 5) % 8) +: 32];
        end
        if (item.data !== value)
          fail($sformatf("%s: first read after the reset returned 0x%08h, not 0x%08h", where, item.data, value));
        if (item.waits <= hit_waits)
          fail($sformatf("%s: first read after the reset hit the read buffer", where));
      end
      default: begin
        register_read(CTRL_ADDRESS, value);
        if (!result.error && value !== 32'h1)
          fail($sformatf("%s: OKAY, but CTRL reads 0x%08h", where, value));
        if (result.error && value !== 32'h0)
          fail($sformatf("%s: ERROR, but CTRL reads 0x%08h", where, value));
        read_word(other_macro, other_row, (word + 5) % 8, item, where);
        if (item.data !== other_data[32 * ((word + 5) % 8) +: 32])
          fail($sformatf("%s: first read after the reset returned 0x%08h", where, item.data));
        if (item.waits <= hit_waits)
          fail($sformatf("%s: first read after the reset hit the read buffer", where));

        // Restore CTRL
        register_write(CTRL_ADDRESS, 32'h0);
        wait_status(ENABLED | BUSY, 32'h0, where);
      end
    endcase

  endtask

  task automatic sweep_kind(input int kind);
    bit    error;
    int    edges;
    int    waits;
    int    error_edges [$];
    int    error_waits [$];
    string line;

    int    refused_waits;
    int    refused_count;
    int    refused_other;
    int    waited_count;
    int    waited_min;
    int    waited_max;

    tally[kind].okay = 0;
    tally[kind].error = 0;
    tally[kind].ended_before = 0;
    tally[kind].error_written = 0;
    for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++) begin
      line = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        run_trial(kind, offset, phase, error, edges, waits);
        if (error) begin
          error_edges.push_back(edges);
          error_waits.push_back(waits);
        end
        line = {line, error ? "E" : "O"};
      end
      note($sformatf("%s, offset %0d: %s", kind_name(kind), offset, line));
    end

    // Split the ERRORs into those refused at once and those that waited on the core
    // An access sampled in the ERROR window finds the reset already seen, so its wait states are those of
    // a transfer refused at once.
    refused_waits = -1;
    refused_count = 0;
    refused_other = 0;
    foreach (error_edges[i]) begin
      if (error_edges[i] >= ERROR_WINDOW) begin
        if (refused_count == 0)
          refused_waits = error_waits[i];
        else if (error_waits[i] != refused_waits)
          refused_other++;
        refused_count++;
      end
    end
    waited_count = 0;
    waited_min = 0;
    waited_max = 0;
    foreach (error_waits[i]) begin
      if (refused_count > 0 && error_waits[i] > refused_waits) begin
        waited_count++;
        if (waited_count == 1 || error_waits[i] < waited_min)
          waited_min = error_waits[i];
        if (error_waits[i] > waited_max)
          waited_max = error_waits[i];
      end
    end
    note($sformatf("%s: offsets %0d to %0d at %0d phases, %0d OKAY, %0d ERROR, %0d wait states when refused at once, %0d ERRORs after waiting on the core with %0d to %0d wait states%s",
                   kind_name(kind), OFFSET_LOW, OFFSET_HIGH, PHASES, tally[kind].okay, tally[kind].error,
                   refused_waits, waited_count, waited_min, waited_max,
                   kind == WORD7_WRITE ? $sformatf(", %0d of the ERRORs with the row written", tally[kind].error_written) : ""));

    // Check the ERRORs and that the sweep reached from a refused transfer to one that ended before the reset
    if (refused_count == 0)
      fail($sformatf("%s: no transfer was refused at once", kind_name(kind)));
    if (refused_other != 0)
      fail($sformatf("%s: %0d transfers refused at once took other than %0d wait states", kind_name(kind),
                     refused_other, refused_waits));
    if (tally[kind].ended_before == 0)
      fail($sformatf("%s: no transfer ended before the rst_n fall", kind_name(kind)));
    if (waited_count == 0)
      fail($sformatf("%s: no ERROR came after waiting on the core", kind_name(kind)));
  endtask

  // Runs

  task automatic run_reset_race();
    start_up();
    measure_hit();
    for (int kind = 0; kind < KINDS; kind++)
      sweep_kind(kind);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("deadline_ns=%f", deadline_ns));
    note($sformatf("clk period %0.3f ns", period_ns));
    case (test_name)
      "reset_race": run_reset_race();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
