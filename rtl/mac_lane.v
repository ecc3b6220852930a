// Multiply-accumulate lane

module mac_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        region_stall,
    input  wire [7:0]  weight,
    input  wire [7:0]  operand,
    input  wire        first,
    input  wire        capture,
    output reg  [31:0] capture_acc
);

    reg [7:0]  weight_q;
    reg [7:0]  operand_q;
    reg [15:0] sum_q;
    reg [14:5] carry_q;
    reg [31:0] acc_q;

    // input registers
    always @(posedge clk) begin
        weight_q <= weight;
        operand_q <= operand;
    end

    // Baugh-Wooley partial products
    // Row j holds weight * operand[j] shifted by j, with the sign terms inverted.
    // The inversions and the 2^8 row leave the rows summing to w*x + 2^15.
    wire [15:0] row [0:7];

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : partial
            wire [7:0] bits = {8{operand_q[j]}} & weight_q;
            wire [7:0] flip = (j == 7) ? 8'h7f : 8'h80;
            assign row[j] = {8'd0, bits ^ flip} << j;
        end
    endgenerate

    // reduce the rows to a carry-save pair
    wire [15:0] bias = 16'h0100;
    wire [15:0] sum_a = row[0] ^ row[1] ^ row[2];
    wire [15:0] carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    wire [15:0] sum_b = row[3] ^ row[4] ^ row[5];
    wire [15:0] carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    wire [15:0] sum_c = row[6] ^ row[7] ^ bias;
    wire [15:0] carry_c = ((row[6] & row[7]) | (row[6] & bias) | (row[7] & bias)) << 1;

    wire [15:0] sum_d = sum_a ^ carry_a ^ sum_b;
    wire [15:0] carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    wire [15:0] sum_e = carry_b ^ sum_c ^ carry_c;
    wire [15:0] carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;

    wire [15:0] sum_f = sum_d ^ carry_d ^ sum_e;
    wire [15:0] carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;

    wire [15:0] sum_g = sum_f ^ carry_f ^ carry_e;
    wire [15:0] carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;

    // register the product as a carry-save pair
    // The rows total w*x + 2^15, which fits in 16 bits, so no carry leaves bit 15.
    // Inverting bit 15 takes off the 2^15: sum_q read as signed plus carry_q read
    // as unsigned is then exactly w*x.
    // Only carry bits 5 to 14 are stored, because the others are always 0. Below
    // bit 5 the last stage has a single nonzero input. A carry into bit 15 needs
    // w[7:6] and x[7:6] all set, and then both inverted sign terms of bit 13 are 0.
    always @(posedge clk) begin
        sum_q <= sum_g ^ 16'h8000;
        carry_q <= carry_g[14:5];
    end

    // add the pair to the accumulator, or to zero on the first row of a pass
    // A 3:2 compressor merges the three terms ahead of the one carry chain.
    wire [31:0] acc_term = acc_q & {32{~first}};
    wire [32:0] add_a = {acc_term[31], acc_term};
    wire [32:0] add_b = {{17{sum_q[15]}}, sum_q};
    wire [32:0] add_c = {18'd0, carry_q, 5'd0};
    wire [32:0] merge_sum = add_a ^ add_b ^ add_c;
    wire [32:0] merge_carry = ((add_a & add_b) | (add_a & add_c) | (add_b & add_c)) << 1;

    wire [32:0] sum = merge_sum + merge_carry;
    wire sum_above = ~sum[32] & sum[31];
    wire sum_below = sum[32] & ~sum[31];

    // accumulate with saturation
    // The two saturating arms cannot be reached by a pass of 128 rows (at most 2^21),
    // and stay to keep the accumulator a true 32-bit saturating one. A first row
    // never saturates, because its sum is the product alone.
    always @(posedge clk) begin
        if (sum_above)
            acc_q <= 32'h7fff_ffff;
        else if (sum_below)
            acc_q <= 32'h8000_0000;
        else
            acc_q <= sum[31:0];
    end

    // capture at the end of a pass
    wire clk_capture_acc;

    group_gate u_gate_capture_acc (
        .clk         (clk),
        .enable      (capture),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_capture_acc)
    );

    always @(posedge clk_capture_acc) begin
        capture_acc <= acc_q;
    end

endmodule
