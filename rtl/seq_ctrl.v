// Utterance, frame and pass sequencer

module seq_ctrl (
  input             clk,
  input             rst,
  input             scan_en,
  input             region_stall,

  input             eng_start,
  input             eng_stop,
  input      [3:0]  cfg_limit,
  output reg        eng_idle,
  output reg        eng_enabled,
  output reg [15:0] perf_symbol,
  output reg [15:0] perf_blank,
  output reg [15:0] count_symbols,
  output reg [15:0] count_frames,

  input             frame_ready,
  input             frame_first,
  input             frame_last,
  input      [3:0]  rd_slot,
  output reg        fb_rd_valid,
  output reg [5:0]  fb_rd_row,
  output reg        fb_release,
  output reg        frame_capture,
  output reg [1:0]  frame_beat,

  output reg        iss_valid,
  output reg [2:0]  iss_macro,
  output reg [7:0]  iss_row,
  output reg [1:0]  iss_kind,
  output reg [6:0]  iss_index,
  output reg [1:0]  iss_group,

  output            mac_valid,
  output            mac_first,
  output            mac_last,
  output     [2:0]  mac_matrix,
  output     [1:0]  mac_group,
  output            emb_capture,
  output            emb_half,

  output reg        zero_state,
  output reg        save_start,
  output reg        load_start,
  output reg        h_swap,

  input             dec_valid,
  input      [6:0]  dec_symbol,
  input             lsm_valid,
  input      [15:0] lsm_logp,
  input             lsm_busy,
  output reg        lsm_start,

  output reg        word_push,
  output reg [31:0] word_data,
  output reg        word_last,

  output reg        run,
  output reg        wait_frame
);

  localparam [1:0] KIND_GATE  = 2'd0;
  localparam [1:0] KIND_PROJ  = 2'd1;
  localparam [1:0] KIND_VOCAB = 2'd2;
  localparam [1:0] KIND_EMB   = 2'd3;

  localparam [2:0] S_IDLE           = 3'd0;
  localparam [2:0] S_ISSUE          = 3'd1;
  localparam [2:0] S_LOAD           = 3'd2;
  localparam [2:0] S_DECIDE         = 3'd3;
  localparam [2:0] S_WAIT_FRAME     = 3'd4;
  localparam [2:0] S_WAIT_UTTERANCE = 3'd5;
  localparam [2:0] S_SAVE           = 3'd6;
  localparam [2:0] S_FINISH         = 3'd7;

  // Cycles after the last issued row until its requantized words (t+12 to
  // t+19) have been written into the operand unit and the cell.
  localparam [4:0] DRAIN_CYCLES = 5'd24;

  reg         iss_first;
  reg         iss_last;
  reg  [2:0]  iss_matrix;
  reg  [2:0]  state_q;
  reg  [2:0]  pass_q;
  reg  [6:0]  symbol_q;
  reg         starting_q;
  reg         limit_reached_q;
  reg         current_last_q;
  reg  [3:0]  emitted_q;
  reg  [8:0]  frame_index_q;
  reg  [4:0]  drain_q;
  reg         pending_q;
  reg  [8:0]  word_frame_q;
  reg  [6:0]  word_symbol_q;
  reg         after_symbol_q;
  reg  [15:0] symbol_interval_q;
  reg  [15:0] blank_interval_q;

  reg  [2:0]  state_next;
  reg  [1:0]  kind_next;
  reg  [2:0]  pass_next;
  reg  [6:0]  count_next;
  reg  [6:0]  symbol_next;
  reg         issue_next;
  reg         starting_next;
  reg         frame_go;
  reg         utterance_go;
  reg         start_go;
  reg         save_go;
  reg         finish_go;
  reg         blank_go;
  reg         symbol_go;
  reg         advance_go;

  wire        drained;
  wire        pass_end;
  wire        limit_hit;
  wire [3:0]  limit_last;
  wire        counted;
  wire        early_frame;

  assign drained = drain_q == 5'd0;

  // Find the last row of the pass
  assign pass_end = (iss_kind == KIND_EMB)  ? (iss_index[1:0] == 2'd3) :
                    (iss_kind == KIND_PROJ) ? (iss_index[5:0] == 6'd63) :
                                              (iss_index == 7'd127);

  // Start reading the next frame one row before the last projection row of a
  // LIMIT frame, so that the vocabulary passes follow with no gap.
  assign early_frame = (iss_kind == KIND_PROJ) & (pass_q == 3'd3) & (iss_index[5:0] == 6'd62) & limit_reached_q & ~starting_q & ~current_last_q & frame_ready & ~frame_first;

  // Treat a limit of 0 as 1
  assign limit_last = (cfg_limit == 4'd0) ? 4'd0 : cfg_limit - 4'd1;
  assign limit_hit  = emitted_q == limit_last;

  // Choose the next state and row
  always @(*) begin
    state_next    = state_q;
    kind_next     = iss_kind;
    pass_next     = pass_q;
    count_next    = iss_index + 7'd1;
    symbol_next   = symbol_q;
    issue_next    = 1'b0;
    starting_next = starting_q;
    frame_go      = 1'b0;
    utterance_go  = 1'b0;
    start_go      = 1'b0;
    save_go       = 1'b0;
    finish_go     = 1'b0;
    blank_go      = 1'b0;
    symbol_go     = 1'b0;
    advance_go    = 1'b0;

    case (state_q)
      S_IDLE: begin
        if (eng_start) begin
          start_go      = 1'b1;
          starting_next = 1'b1;
          state_next    = S_ISSUE;
          issue_next    = 1'b1;
          kind_next     = KIND_EMB;
          pass_next     = 3'd0;
          count_next    = 7'd0;
          symbol_next   = 7'd0;
        end
      end

      S_ISSUE: begin
        issue_next = 1'b1;
        frame_go   = early_frame;
        if (pass_end) begin
          count_next = 7'd0;
          case (iss_kind)
            KIND_EMB: begin
              kind_next = KIND_GATE;
              pass_next = 3'd0;
            end
            KIND_GATE: begin
              pass_next = pass_q + 3'd1;
              if (pass_q == 3'd7) begin
                kind_next = KIND_PROJ;
                pass_next = 3'd0;
              end
            end
            KIND_PROJ: begin
              pass_next = pass_q + 3'd1;
              if (pass_q == 3'd3) begin
                issue_next = 1'b0;
                if (starting_q)
                  state_next = S_SAVE;
                else if (limit_reached_q)
                  advance_go = 1'b1;
                else begin
                  issue_next = 1'b1;
                  kind_next  = KIND_VOCAB;
                  pass_next  = 3'd0;
                end
              end
            end
            KIND_VOCAB: begin
              pass_next = pass_q + 3'd1;
              if (pass_q == 3'd3) begin
                issue_next = 1'b0;
                state_next = S_DECIDE;
              end
            end
          endcase
        end
      end

      S_LOAD: begin
        state_next = S_ISSUE;
        issue_next = 1'b1;
        kind_next  = KIND_VOCAB;
        pass_next  = 3'd0;
        count_next = 7'd0;
      end

      S_DECIDE: begin
        if (dec_valid) begin
          if (dec_symbol == 7'd0) begin
            blank_go   = 1'b1;
            advance_go = 1'b1;
          end else begin
            symbol_go   = 1'b1;
            symbol_next = dec_symbol;

            // Skip the predictor step after the last allowed symbol of an
            // utterance's last frame, because its state is never used.
            if (limit_hit & current_last_q)
              state_next = S_FINISH;
            else begin
              state_next = S_ISSUE;
              issue_next = 1'b1;
              kind_next  = KIND_EMB;
              pass_next  = 3'd0;
              count_next = 7'd0;
            end
          end
        end
      end

      S_WAIT_FRAME: begin
        if (frame_ready) begin
          if (frame_first)
            state_next = S_WAIT_UTTERANCE;
          else begin
            frame_go   = 1'b1;
            state_next = S_LOAD;
          end
        end
      end

      S_WAIT_UTTERANCE: begin
        if (drained) begin
          if (eng_stop)
            state_next = S_IDLE;
          else if (frame_ready) begin
            utterance_go = 1'b1;
            frame_go     = 1'b1;
            state_next   = S_LOAD;
          end
        end
      end

      S_SAVE: begin
        if (drained) begin
          save_go       = 1'b1;
          starting_next = 1'b0;
          state_next    = S_WAIT_UTTERANCE;
        end
      end

      S_FINISH: begin
        if (~pending_q & ~lsm_busy) begin
          finish_go  = 1'b1;
          state_next = S_WAIT_UTTERANCE;
        end
      end
    endcase

    // Advance to the next frame
    if (advance_go) begin
      if (current_last_q)
        state_next = S_FINISH;
      else if (~frame_ready)
        state_next = S_WAIT_FRAME;
      else if (frame_first)
        state_next = S_WAIT_UTTERANCE;
      else begin
        frame_go   = 1'b1;
        state_next = S_LOAD;
      end
    end
  end

  // Update the sequencer state
  always @(posedge clk) begin
    if (rst) begin
      state_q    <= S_IDLE;
      starting_q <= 1'b0;
    end else begin
      state_q    <= state_next;
      starting_q <= starting_next;
    end
  end

  always @(posedge clk) begin
    pass_q   <= pass_next;
    symbol_q <= symbol_next;
  end

  // Load the issue registers
  always @(posedge clk) begin
    if (rst)
      iss_valid <= 1'b0;
    else
      iss_valid <= issue_next & ~((kind_next == KIND_EMB) & count_next[1]);
  end

  always @(posedge clk) begin
    iss_kind  <= kind_next;
    iss_index <= count_next;
    iss_first <= count_next == 7'd0;
    case (kind_next)
      KIND_GATE: begin
        iss_macro  <= {1'b0, pass_next[1:0]};
        iss_row    <= {pass_next[2], count_next};
        iss_matrix <= {1'b0, pass_next[1:0]};
        iss_group  <= {1'b0, pass_next[2]};
        iss_last   <= count_next == 7'd127;
      end
      KIND_PROJ: begin
        iss_macro  <= 3'd5;
        iss_row    <= {pass_next[1:0], count_next[5:0]};
        iss_matrix <= 3'd4;
        iss_group  <= pass_next[1:0];
        iss_last   <= count_next[5:0] == 6'd63;
      end
      KIND_VOCAB: begin
        iss_macro  <= {2'b11, pass_next[1]};
        iss_row    <= {pass_next[0], count_next};
        iss_matrix <= 3'd5;
        iss_group  <= pass_next[1:0];
        iss_last   <= count_next == 7'd127;
      end
      KIND_EMB: begin
        iss_macro  <= 3'd4;
        iss_row    <= {symbol_next, count_next[0]};
        iss_matrix <= 3'd0;
        iss_group  <= 2'd0;
        iss_last   <= count_next[0];
      end
    endcase
  end

  // Delay the row flags to the array input
  reg [3:0] delay_valid_q;
  reg [3:0] delay_emb_q;
  reg [3:0] delay_first_q;
  reg [3:0] delay_last_q;
  reg [3:0] delay_half_q;
  reg [2:0] delay_matrix_q [0:3];
  reg [1:0] delay_group_q [0:3];

  always @(posedge clk) begin
    if (rst) begin
      delay_valid_q <= 4'b0;
      delay_emb_q   <= 4'b0;
    end else begin
      delay_valid_q <= {delay_valid_q[2:0], iss_valid & (iss_kind != KIND_EMB)};
      delay_emb_q   <= {delay_emb_q[2:0], iss_valid & (iss_kind == KIND_EMB)};
    end
  end

  always @(posedge clk) begin
    delay_first_q     <= {delay_first_q[2:0], iss_first};
    delay_last_q      <= {delay_last_q[2:0], iss_last};
    delay_half_q      <= {delay_half_q[2:0], iss_index[0]};
    delay_matrix_q[0] <= iss_matrix;
    delay_matrix_q[1] <= delay_matrix_q[0];
    delay_matrix_q[2] <= delay_matrix_q[1];
    delay_matrix_q[3] <= delay_matrix_q[2];
    delay_group_q[0]  <= iss_group;
    delay_group_q[1]  <= delay_group_q[0];
    delay_group_q[2]  <= delay_group_q[1];
    delay_group_q[3]  <= delay_group_q[2];
  end

  assign mac_valid   = delay_valid_q[3];
  assign mac_first   = delay_first_q[3];
  assign mac_last    = delay_last_q[3];
  assign mac_matrix  = delay_matrix_q[3];
  assign mac_group   = delay_group_q[3];
  assign emb_capture = delay_emb_q[3];
  assign emb_half    = delay_half_q[3];

  // Count down until the last row has drained
  always @(posedge clk) begin
    if (rst)
      drain_q <= 5'd0;
    else if (iss_valid)
      drain_q <= DRAIN_CYCLES;
    else if (~drained)
      drain_q <= drain_q - 5'd1;
  end

  // Read the four beats of a frame
  always @(posedge clk) begin
    if (rst)
      fb_rd_valid <= 1'b0;
    else if (frame_go)
      fb_rd_valid <= 1'b1;
    else if (fb_rd_row[1:0] == 2'd3)
      fb_rd_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (frame_go)
      fb_rd_row <= {rd_slot, 2'd0};
    else if (fb_rd_valid)
      fb_rd_row <= fb_rd_row + 6'd1;
  end

  // Release the slot once its fourth beat is held
  always @(posedge clk) begin
    if (rst) begin
      frame_capture <= 1'b0;
      fb_release    <= 1'b0;
    end else begin
      frame_capture <= fb_rd_valid;
      fb_release    <= frame_capture & (frame_beat == 2'd3);
    end
  end

  always @(posedge clk) begin
    frame_beat <= fb_rd_row[1:0];
  end

  // Track the frame in the utterance
  always @(posedge clk) begin
    if (frame_go) begin
      current_last_q <= frame_last;
      emitted_q      <= 4'd0;
    end else if (symbol_go)
      emitted_q <= emitted_q + 4'd1;
  end

  wire clk_frame_index;

  group_gate u_gate_frame_index (
    .clk         (clk),
    .enable      (utterance_go | frame_go),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_frame_index)
  );

  always @(posedge clk_frame_index) begin
    if (utterance_go)
      frame_index_q <= 9'd0;
    else
      frame_index_q <= frame_index_q + 9'd1;
  end

  always @(posedge clk) begin
    if (frame_go)
      limit_reached_q <= 1'b0;
    else if (symbol_go)
      limit_reached_q <= limit_hit;
  end

  // Pulse the state controls
  always @(posedge clk) begin
    if (rst) begin
      zero_state <= 1'b0;
      save_start <= 1'b0;
      load_start <= 1'b0;
      h_swap     <= 1'b0;
      lsm_start  <= 1'b0;
    end else begin
      zero_state <= start_go;
      save_start <= save_go;
      load_start <= utterance_go;
      h_swap     <= (state_q == S_ISSUE) & pass_end & (iss_kind == KIND_PROJ) & (pass_q == 3'd3);
      lsm_start  <= symbol_go;
    end
  end

  // Build the output words
  always @(posedge clk) begin
    if (rst)
      pending_q <= 1'b0;
    else if (symbol_go)
      pending_q <= 1'b1;
    else if (lsm_valid)
      pending_q <= 1'b0;
  end

  wire clk_word_tag;

  group_gate u_gate_word_tag (
    .clk         (clk),
    .enable      (symbol_go),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_word_tag)
  );

  always @(posedge clk_word_tag) begin
    word_frame_q  <= frame_index_q;
    word_symbol_q <= dec_symbol;
  end

  always @(posedge clk) begin
    if (rst)
      word_push <= 1'b0;
    else
      word_push <= (lsm_valid & pending_q) | finish_go;
  end

  wire clk_word_data;

  group_gate u_gate_word_data (
    .clk         (clk),
    .enable      (finish_go | lsm_valid),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_word_data)
  );

  always @(posedge clk_word_data) begin
    if (finish_go) begin
      word_data <= {frame_index_q, 7'd0, 16'd0};
      word_last <= 1'b1;
    end else begin
      word_data <= {word_frame_q, word_symbol_q, lsm_logp};
      word_last <= 1'b0;
    end
  end

  // Report the status
  always @(posedge clk) begin
    if (rst) begin
      eng_idle    <= 1'b1;
      eng_enabled <= 1'b0;
      run         <= 1'b0;
      wait_frame  <= 1'b0;
    end else begin
      eng_idle    <= state_next == S_IDLE;
      eng_enabled <= state_next != S_IDLE;
      run         <= ((state_next == S_ISSUE) & ~starting_next) | (state_next == S_LOAD) | (state_next == S_DECIDE) | (state_next == S_WAIT_FRAME) | (state_next == S_FINISH);
      wait_frame  <= state_next == S_WAIT_FRAME;
    end
  end

  // Measure the decision intervals
  assign counted = (state_q == S_ISSUE) | (state_q == S_LOAD) | (state_q == S_DECIDE);

  wire clk_symbol_interval;
  wire clk_blank_interval;

  group_gate u_gate_symbol_interval (
    .clk         (clk),
    .enable      (symbol_go | blank_go | counted),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_symbol_interval)
  );

  always @(posedge clk_symbol_interval) begin
    if (symbol_go | blank_go)
      symbol_interval_q <= 16'd1;
    else
      symbol_interval_q <= symbol_interval_q + 16'd1;
  end

  group_gate u_gate_blank_interval (
    .clk         (clk),
    .enable      (symbol_go | blank_go | advance_go | frame_go | counted),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_blank_interval)
  );

  always @(posedge clk_blank_interval) begin
    if (symbol_go | blank_go | advance_go | frame_go)
      blank_interval_q <= 16'd1;
    else
      blank_interval_q <= blank_interval_q + 16'd1;
  end

  always @(posedge clk) begin
    if (utterance_go)
      after_symbol_q <= 1'b0;
    else if (symbol_go | blank_go)
      after_symbol_q <= symbol_go;
  end

  // Gate each counter on its own load condition
  // Every enable carries the reset and START terms, so that a core reset still
  // clears the counters.
  wire clear_counts = rst | start_go;
  wire symbol_longer = (symbol_go | blank_go) & after_symbol_q & (symbol_interval_q > perf_symbol);
  wire blank_longer = blank_go & (emitted_q == 4'd0) & (blank_interval_q > perf_blank);
  wire frame_done = blank_go | (symbol_go & limit_hit);
  wire clk_perf_symbol;
  wire clk_perf_blank;
  wire clk_count_symbols;
  wire clk_count_frames;

  group_gate u_gate_perf_symbol (
    .clk         (clk),
    .enable      (clear_counts | symbol_longer),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_perf_symbol)
  );

  group_gate u_gate_perf_blank (
    .clk         (clk),
    .enable      (clear_counts | blank_longer),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_perf_blank)
  );

  group_gate u_gate_count_symbols (
    .clk         (clk),
    .enable      (clear_counts | symbol_go),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_count_symbols)
  );

  group_gate u_gate_count_frames (
    .clk         (clk),
    .enable      (clear_counts | frame_done),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_count_frames)
  );

  always @(posedge clk_perf_symbol) begin
    if (clear_counts)
      perf_symbol <= 16'd0;
    else
      perf_symbol <= symbol_interval_q;
  end

  always @(posedge clk_perf_blank) begin
    if (clear_counts)
      perf_blank <= 16'd0;
    else
      perf_blank <= blank_interval_q;
  end

  always @(posedge clk_count_symbols) begin
    if (clear_counts)
      count_symbols <= 16'd0;
    else
      count_symbols <= count_symbols + 16'd1;
  end

  always @(posedge clk_count_frames) begin
    if (clear_counts)
      count_frames <= 16'd0;
    else
      count_frames <= count_frames + 16'd1;
  end

  // Check the handshakes
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(dec_valid && state_q != S_DECIDE));
      assert (!(lsm_valid && !pending_q));
      assert (!(symbol_go && (pending_q || lsm_busy)));
      assert (!(frame_go && !frame_ready));
    end
  end

  // Check that a core reset clears the performance registers
  // Their group gates open for the reset only because it is part of each enable.
  reset_clears_counters: assert property (@(posedge clk) $fell(rst) |->
    perf_symbol == 16'd0 && perf_blank == 16'd0 && count_symbols == 16'd0 && count_frames == 16'd0);

endmodule
