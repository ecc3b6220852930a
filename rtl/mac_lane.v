// Multiply-accumulate lane

module mac_lane (
    input  wire        clk,
    input  wire [7:0]  weight,
    input  wire [7:0]  operand,
    input  wire        first,
    input  wire        capture,
    output reg  [31:0] capture_acc
);

    reg signed [7:0]  weight_q;
    reg signed [7:0]  operand_q;
    reg signed [15:0] product_q;
    reg signed [31:0] acc_q;

    wire signed [32:0] sum = {acc_q[31], acc_q} + {{17{product_q[15]}}, product_q};
    wire sum_above = ~sum[32] & sum[31];
    wire sum_below = sum[32] & ~sum[31];

    // input registers
    always @(posedge clk) begin
        weight_q <= weight;
        operand_q <= operand;
    end

    // product
    always @(posedge clk) begin
        product_q <= weight_q * operand_q;
    end

    // accumulate, restart on the first row of a pass
    // The two saturating arms cannot be reached by a pass of 128 rows (at most 2^21),
    // and stay to keep the accumulator a true 32-bit saturating one.
    always @(posedge clk) begin
        if (first)
            acc_q <= {{16{product_q[15]}}, product_q};
        else if (sum_above)
            acc_q <= 32'h7fff_ffff;
        else if (sum_below)
            acc_q <= 32'h8000_0000;
        else
            acc_q <= sum[31:0];
    end

    // capture at the end of a pass
    always @(posedge clk) begin
        if (capture)
            capture_acc <= acc_q;
    end

endmodule
