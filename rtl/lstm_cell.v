// LSTM cell update

module lstm_cell (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        region_stall,
    input  wire        rq_valid,
    input  wire [2:0]  rq_matrix,
    input  wire [6:0]  rq_index,
    input  wire [63:0] rq_data,
    input  wire        zero_state,
    input  wire        save_start,
    input  wire        load_start,
    output reg         h_wr_valid,
    output reg  [5:0]  h_wr_index,
    output reg  [7:0]  h_wr_data,
    output reg         cell_busy
);

    localparam [2:0] MATRIX_I = 3'd0;
    localparam [2:0] MATRIX_F = 3'd1;
    localparam [2:0] MATRIX_G = 3'd2;
    localparam [2:0] MATRIX_O = 3'd3;

    // gate pre-activations of the current group, cell state and its start copy
    // The words that load on clocks of their own are flat vectors, not arrays, so
    // that no reader takes them for a memory with several write clocks.
    reg [255:0]  pre_i;
    reg [255:0]  pre_f;
    reg [255:0]  pre_g;
    reg [255:0]  pre_o;
    reg [1023:0] cell_state;
    reg [15:0]   cell_start [0:63];

    reg        sweeping;
    reg [4:0]  element;
    reg        sweep_group;

    // pipeline registers, one stage per number
    reg [7:0]  valid;
    reg [5:0]  index [1:8];
    reg [7:0]  s1_i;
    reg [7:0]  s1_f;
    reg [7:0]  s1_g;
    reg [7:0]  s1_o;
    reg signed [15:0] s1_c;
    reg [7:0]  s2_i;
    reg [7:0]  s2_f;
    reg signed [7:0]  s2_g;
    reg [7:0]  s2_o;
    reg signed [15:0] s2_c;
    reg signed [23:0] s3_forget;
    reg signed [15:0] s3_input;
    reg [7:0]  s3_o;
    reg signed [24:0] s4_sum;
    reg [7:0]  s4_o;
    reg signed [15:0] s5_c;
    reg [7:0]  s5_o;
    reg signed [7:0]  s6_t_index;
    reg [7:0]  s6_o;
    reg signed [7:0]  s7_t;
    reg [7:0]  s7_o;
    reg signed [15:0] s8_product;

    wire sweep_start = rq_valid & (rq_matrix == MATRIX_O) & (rq_index[4:2] == 3'd0);
    wire sweep_end = sweeping & (element == 5'd31);

    integer n;

    // store pre-activations, four per cycle
    genvar quad;
    genvar slot;
    generate
        for (quad = 0; quad < 8; quad = quad + 1) begin : pre_quads
            wire quad_write = rq_valid & (rq_index[4:2] == quad);
            wire clk_pre_i;
            wire clk_pre_f;
            wire clk_pre_g;
            wire clk_pre_o;

            group_gate u_gate_pre_i (
                .clk         (clk),
                .enable      (quad_write & (rq_matrix == MATRIX_I)),
                .scan_enable (scan_en),
                .stall       (region_stall),
                .gated_clk   (clk_pre_i)
            );

            group_gate u_gate_pre_f (
                .clk         (clk),
                .enable      (quad_write & (rq_matrix == MATRIX_F)),
                .scan_enable (scan_en),
                .stall       (region_stall),
                .gated_clk   (clk_pre_f)
            );

            group_gate u_gate_pre_g (
                .clk         (clk),
                .enable      (quad_write & (rq_matrix == MATRIX_G)),
                .scan_enable (scan_en),
                .stall       (region_stall),
                .gated_clk   (clk_pre_g)
            );

            group_gate u_gate_pre_o (
                .clk         (clk),
                .enable      (quad_write & (rq_matrix == MATRIX_O)),
                .scan_enable (scan_en),
                .stall       (region_stall),
                .gated_clk   (clk_pre_o)
            );

            for (slot = 0; slot < 4; slot = slot + 1) begin : slots
                always @(posedge clk_pre_i)
                    pre_i[8*(4*quad + slot) +: 8] <= rq_data[16*slot +: 8];

                always @(posedge clk_pre_f)
                    pre_f[8*(4*quad + slot) +: 8] <= rq_data[16*slot +: 8];

                always @(posedge clk_pre_g)
                    pre_g[8*(4*quad + slot) +: 8] <= rq_data[16*slot +: 8];

                always @(posedge clk_pre_o)
                    pre_o[8*(4*quad + slot) +: 8] <= rq_data[16*slot +: 8];
            end
        end
    endgenerate

    // sweep the group once its o values start to arrive
    // Element k is read k + 1 cycles after the first o values, never before its own o value is stored.
    always @(posedge clk) begin
        if (rst) begin
            sweeping <= 1'b0;
            element <= 5'd0;
        end else if (sweep_start) begin
            sweeping <= 1'b1;
            element <= 5'd0;
        end else if (sweep_end) begin
            sweeping <= 1'b0;
            element <= 5'd0;
        end else if (sweeping) begin
            element <= element + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (sweep_start)
            sweep_group <= rq_index[5];
    end

    always @(posedge clk) begin
        if (rst)
            cell_busy <= 1'b0;
        else if (sweep_start)
            cell_busy <= 1'b1;
        else if (h_wr_valid & (h_wr_index[4:0] == 5'd31))
            cell_busy <= 1'b0;
    end

    // hazards against the sweep
    gate_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(rq_valid && (rq_matrix < MATRIX_O) && sweeping));
    sweep_overlap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(sweep_start && cell_busy));
    state_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !((zero_state || save_start || load_start) && cell_busy));

    // valid and element index along the pipeline
    always @(posedge clk) begin
        if (rst) begin
            valid <= 8'd0;
            h_wr_valid <= 1'b0;
        end else begin
            valid <= {valid[6:0], sweeping};
            h_wr_valid <= valid[7];
        end
    end

    always @(posedge clk) begin
        index[1] <= {sweep_group, element};
        index[2] <= index[1];
        index[3] <= index[2];
        index[4] <= index[3];
        index[5] <= index[4];
        index[6] <= index[5];
        index[7] <= index[6];
        index[8] <= index[7];
        h_wr_index <= index[8];
    end

    // stage 1: read the element
    always @(posedge clk) begin
        s1_i <= pre_i[8*element +: 8];
        s1_f <= pre_f[8*element +: 8];
        s1_g <= pre_g[8*element +: 8];
        s1_o <= pre_o[8*element +: 8];
        s1_c <= cell_state[16*{sweep_group, element} +: 16];
    end

    // stage 2: activations
    wire [7:0] sigmoid_i;
    wire [7:0] sigmoid_f;
    wire [7:0] tanh_g;
    wire [7:0] sigmoid_o;

    table_sigmoid u_sigmoid_i (
        .index (s1_i),
        .value (sigmoid_i)
    );

    table_sigmoid u_sigmoid_f (
        .index (s1_f),
        .value (sigmoid_f)
    );

    table_tanh u_tanh_g (
        .index (s1_g),
        .value (tanh_g)
    );

    table_sigmoid u_sigmoid_o (
        .index (s1_o),
        .value (sigmoid_o)
    );

    always @(posedge clk) begin
        s2_i <= sigmoid_i;
        s2_f <= sigmoid_f;
        s2_g <= tanh_g;
        s2_o <= sigmoid_o;
        s2_c <= s1_c;
    end

    // stage 3: products f*c and i*g
    wire signed [8:0] f_signed = {1'b0, s2_f};
    wire signed [8:0] i_signed = {1'b0, s2_i};

    always @(posedge clk) begin
        s3_forget <= f_signed * s2_c;
        s3_input <= i_signed * s2_g;
        s3_o <= s2_o;
    end

    // stage 4: sum in Q4.19
    always @(posedge clk) begin
        s4_sum <= {s3_forget[23], s3_forget} + {{5{s3_input[15]}}, s3_input, 4'b0000};
        s4_o <= s3_o;
    end

    // stage 5: round, saturate and write back c
    wire        sum_negative = s4_sum[24];
    wire [24:0] sum_rounded = s4_sum + {17'd0, ~sum_negative, {7{sum_negative}}};
    wire [16:0] cell_wide = sum_rounded[24:8];
    wire [15:0] cell_next = (cell_wide[16] == cell_wide[15]) ? cell_wide[15:0] : {cell_wide[16], {15{~cell_wide[16]}}};

    always @(posedge clk) begin
        s5_c <= cell_next;
        s5_o <= s4_o;
    end

    // update c, one gate per element
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : cell_entries
            wire clk_cell_state;

            group_gate u_gate_cell_state (
                .clk         (clk),
                .enable      (zero_state | load_start | (valid[3] & (index[4] == entry))),
                .scan_enable (scan_en),
                .stall       (region_stall),
                .gated_clk   (clk_cell_state)
            );

            always @(posedge clk_cell_state) begin
                if (zero_state)
                    cell_state[16*entry +: 16] <= 16'd0;
                else if (load_start)
                    cell_state[16*entry +: 16] <= cell_start[entry];
                else
                    cell_state[16*entry +: 16] <= cell_next;
            end
        end
    endgenerate

    // save the start copy of c
    wire clk_cell_start;

    group_gate u_gate_cell_start (
        .clk         (clk),
        .enable      (save_start),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_cell_start)
    );

    always @(posedge clk_cell_start) begin
        for (n = 0; n < 64; n = n + 1)
            cell_start[n] <= cell_state[16*n +: 16];
    end

    // stage 6: tanh index, c rounded to Q2.5 and saturated
    wire        cell_negative = s5_c[15];
    wire [16:0] cell_rounded = {s5_c[15], s5_c} + {11'd0, ~cell_negative, {5{cell_negative}}};
    wire [10:0] cell_scaled = cell_rounded[16:6];

    always @(posedge clk) begin
        s6_o <= s5_o;
        if (cell_scaled[10:7] == {4{cell_scaled[10]}})
            s6_t_index <= cell_scaled[7:0];
        else if (cell_scaled[10])
            s6_t_index <= 8'h80;
        else
            s6_t_index <= 8'h7f;
    end

    // stage 7: tanh of c
    wire [7:0] tanh_c;

    table_tanh u_tanh_c (
        .index (s6_t_index),
        .value (tanh_c)
    );

    always @(posedge clk) begin
        s7_t <= tanh_c;
        s7_o <= s6_o;
    end

    // stage 8: o*t
    wire signed [8:0] o_signed = {1'b0, s7_o};

    always @(posedge clk) begin
        s8_product <= o_signed * s7_t;
    end

    // stage 9: h, rounded to Q0.7
    // |o*t| <= 255*127 rounds to at most 127, so h needs no saturation.
    wire        product_negative = s8_product[15];
    wire [16:0] product_rounded = {s8_product[15], s8_product} + {9'd0, ~product_negative, {7{product_negative}}};

    always @(posedge clk) begin
        h_wr_data <= product_rounded[15:8];
    end

endmodule
