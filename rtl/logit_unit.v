// Logits, argmax and log-softmax

module logit_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        region_stall,
    input  wire        rq_valid,
    input  wire [2:0]  rq_matrix,
    input  wire [6:0]  rq_index,
    input  wire [63:0] rq_data,
    input  wire [15:0] cfg_penalty,
    input  wire        lsm_start,
    output reg         dec_valid,
    output reg  [6:0]  dec_symbol,
    output reg         lsm_valid,
    output reg  [15:0] lsm_logp,
    output reg         lsm_busy
);

    localparam [2:0]  MATRIX_V = 3'd5;
    localparam [15:0] LN2_Q10 = 16'd710;

    reg [2047:0] logit_q;

    wire logit_write = rq_valid & (rq_matrix == MATRIX_V);

    // Blank penalty
    // Only logit 0, the first value that unit 0 drains for the vocabulary matrix, is penalized: it
    // becomes max(-32768, l[0] - P) before the argmax and the logit store. The floor is a flag formed
    // from l[0] + 32768 < P, and the floored value is formed beside the compare for the store and the
    // select's data input.
    wire signed [15:0] value_0 = rq_data[15:0];
    wire signed [15:0] value_1 = rq_data[31:16];
    wire               blank_logit = logit_write & (rq_index == 7'd0);
    wire        [15:0] blank_offset = {~value_0[15], value_0[14:0]};
    wire               blank_floor = blank_offset < cfg_penalty;
    wire        [15:0] blank_value = blank_floor ? 16'h8000 : value_0 - cfg_penalty;
    wire signed [15:0] low_candidate = blank_logit ? blank_value : value_0;

    // value_1 > max(-32768, l[0] - P) without a subtraction in series with the compare: one carry-save
    // row adds value_1, P and ~l[0], whose sum value_1 + P - l[0] - 1 is not negative exactly when
    // value_1 beats the unfloored value. With the floor flag set, value_1 wins unless it is -32768.
    wire [17:0] csa_a = {{2{value_1[15]}}, value_1};
    wire [17:0] csa_b = {2'b00, cfg_penalty};
    wire [17:0] csa_c = {{2{~value_0[15]}}, ~value_0};
    wire [17:0] csa_sum = csa_a ^ csa_b ^ csa_c;
    wire [17:0] csa_carry = {(csa_a[16:0] & csa_b[16:0]) | (csa_a[16:0] & csa_c[16:0]) |
                             (csa_b[16:0] & csa_c[16:0]), 1'b0};
    wire [17:0] blank_margin = csa_sum + csa_carry;
    wire        blank_beaten = blank_floor ? (value_1 != 16'h8000) : ~blank_margin[17];
    wire        low_takes_1 = blank_logit ? blank_beaten : (value_1 > value_0);

    // store logits, four per cycle
    // Each group of four has its own clock gate, opened by a decode of the drain
    // index, so no write goes through a variable index.
    genvar quad;
    generate
        for (quad = 0; quad < 32; quad = quad + 1) begin : logit_quad
            wire clk_logit_q;

            group_gate u_gate_logit_q (
                .clk         (clk),
                .enable      (logit_write & (rq_index[6:2] == quad)),
                .scan_enable (scan_en),
                .stall       (region_stall),
                .gated_clk   (clk_logit_q)
            );

            // logit 0 is stored penalized
            always @(posedge clk_logit_q) begin
                if (quad == 0)
                    logit_q[64*quad +: 64] <= {rq_data[63:16], low_candidate};
                else
                    logit_q[64*quad +: 64] <= rq_data;
            end
        end
    endgenerate

    // Logits must stay unchanged while the log-softmax reads them
    sweep_during_lsm: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(logit_write && lsm_busy));

    // argmax stage 1: best of each pair of new logits, lower offset on a tie
    wire signed [15:0] value_2 = rq_data[47:32];
    wire signed [15:0] value_3 = rq_data[63:48];

    reg                pair_valid;
    reg                pair_first;
    reg                pair_last;
    reg [4:0]          pair_base;
    reg signed [15:0]  low_value;
    reg signed [15:0]  high_value;
    reg                low_offset;
    reg                high_offset;

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= logit_write;
    end

    always @(posedge clk) begin
        pair_first <= rq_index == 7'd0;
        pair_last <= rq_index == 7'd124;
        pair_base <= rq_index[6:2];
        low_offset <= low_takes_1;
        low_value <= low_takes_1 ? value_1 : low_candidate;
        high_offset <= value_3 > value_2;
        high_value <= (value_3 > value_2) ? value_3 : value_2;
    end

    // argmax stage 2: best pair against the running maximum
    // A later index wins only if strictly greater. The three compares run side by side.
    reg signed [15:0] max_value;

    wire take_high = high_value > low_value;
    wire low_wins = low_value > max_value;
    wire high_wins = high_value > max_value;
    wire update = pair_first | (take_high ? high_wins : low_wins);
    wire clk_argmax;

    group_gate u_gate_argmax (
        .clk         (clk),
        .enable      (pair_valid & update),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_argmax)
    );

    always @(posedge clk_argmax) begin
        max_value <= take_high ? high_value : low_value;
        dec_symbol <= {pair_base, take_high, take_high ? high_offset : low_offset};
    end

    always @(posedge clk) begin
        if (rst)
            dec_valid <= 1'b0;
        else
            dec_valid <= pair_valid & pair_last;
    end

    // log-softmax sequence, one logit per cycle
    reg       reading;
    reg [6:0] read_index;
    reg [2:0] read_valid;
    reg [3:0] read_last;
    reg [1:0] finish;

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            read_index <= 7'd0;
        end else if (lsm_start) begin
            reading <= 1'b1;
            read_index <= 7'd0;
        end else if (reading) begin
            reading <= read_index != 7'd127;
            read_index <= read_index + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 3'd0;
            read_last <= 4'd0;
            finish <= 2'd0;
            lsm_valid <= 1'b0;
            lsm_busy <= 1'b0;
        end else begin
            read_valid <= {read_valid[1:0], reading};
            read_last <= {read_last[2:0], reading & (read_index == 7'd127)};
            finish <= {finish[0], read_last[3]};
            lsm_valid <= finish[1];
            if (lsm_start)
                lsm_busy <= 1'b1;
            else if (lsm_valid)
                lsm_busy <= 1'b0;
        end
    end

    lsm_overlap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(lsm_start && lsm_busy));

    // read the logit
    reg signed [15:0] read_value;

    always @(posedge clk) begin
        read_value <= logit_q[16*read_index +: 16];
    end

    // table index min(255, (m - l + 32) >> 6), with m + 32 ahead of time
    reg  [17:0] top_rounded;
    wire [17:0] distance_rounded = top_rounded - {{2{read_value[15]}}, read_value};
    reg  [7:0]  exp_index;

    always @(posedge clk) begin
        top_rounded <= {{2{max_value[15]}}, max_value} + 18'd32;
    end

    always @(posedge clk) begin
        if (|distance_rounded[17:14])
            exp_index <= 8'hff;
        else
            exp_index <= distance_rounded[13:6];
    end

    // exponential
    wire [15:0] exp_entry;
    reg  [15:0] exp_value;

    table_exp u_exp (
        .index (exp_index),
        .value (exp_entry)
    );

    always @(posedge clk) begin
        exp_value <= exp_entry;
    end

    // sum of 128 terms, at least EXP[0] from the winner itself
    reg [22:0] sum;
    wire       clk_sum;

    group_gate u_gate_sum (
        .clk         (clk),
        .enable      (lsm_start | read_valid[2]),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_sum)
    );

    always @(posedge clk_sum) begin
        if (lsm_start)
            sum <= 23'd0;
        else
            sum <= sum + {7'd0, exp_value};
    end

    // leading one, p = 15..22, and the eight bits below it
    reg [2:0] power;
    reg [7:0] fraction;

    always @(posedge clk) begin
        casez (sum[22:15])
            8'b1???????: begin
                power <= 3'd7;
                fraction <= sum[21:14];
            end
            8'b01??????: begin
                power <= 3'd6;
                fraction <= sum[20:13];
            end
            8'b001?????: begin
                power <= 3'd5;
                fraction <= sum[19:12];
            end
            8'b0001????: begin
                power <= 3'd4;
                fraction <= sum[18:11];
            end
            8'b00001???: begin
                power <= 3'd3;
                fraction <= sum[17:10];
            end
            8'b000001??: begin
                power <= 3'd2;
                fraction <= sum[16:9];
            end
            8'b0000001?: begin
                power <= 3'd1;
                fraction <= sum[15:8];
            end
            default: begin
                power <= 3'd0;
                fraction <= sum[14:7];
            end
        endcase
    end

    // logarithm of the fraction
    wire [9:0] log_entry;
    reg  [9:0] log_value;
    reg  [2:0] log_power;

    table_log u_log (
        .index (fraction),
        .value (log_entry)
    );

    always @(posedge clk) begin
        log_value <= log_entry;
        log_power <= power;
    end

    // logp = -((p - 15) * ln 2 + LOG[f]) in Q5.10
    wire [15:0] ln_sum = log_power * LN2_Q10 + {6'd0, log_value};
    wire        clk_lsm_logp;

    group_gate u_gate_lsm_logp (
        .clk         (clk),
        .enable      (finish[1]),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_lsm_logp)
    );

    always @(posedge clk_lsm_logp) begin
        lsm_logp <= -ln_sum;
    end

endmodule
