// Requantizer unit

module requant_unit (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        region_stall,
    input  wire        load,
    input  wire [15:0] load_scale,
    input  wire [4:0]  load_shift,
    input  wire        load_wide,
    input  wire [31:0] acc,
    output reg  [15:0] result
);

    reg [15:0] scale;
    reg [4:0]  shift;
    reg        wide;

    reg signed [31:0] acc_q;
    reg signed [39:0] low_q;
    reg signed [39:0] high_q;
    reg        [30:0] round_q;
    reg signed [47:0] product_q;

    wire signed [8:0] scale_low = {1'b0, scale[7:0]};
    wire signed [8:0] scale_high = {1'b0, scale[15:8]};
    wire negative = acc_q[31] & (|scale);
    wire [30:0] half = {30'b0, 1'b1} << (shift - 5'd1);

    wire signed [47:0] shifted = product_q >>> shift;
    wire fits_byte = &shifted[47:7] | ~|shifted[47:7];
    wire fits_half = &shifted[47:15] | ~|shifted[47:15];

    // own copy of the matrix settings, to keep the fanout of the multiplier inputs low
    wire clk_settings;

    group_gate u_gate_settings (
        .clk         (clk),
        .enable      (load),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_settings)
    );

    always @(posedge clk_settings) begin
        scale <= load_scale;
        shift <= load_shift;
        wide <= load_wide;
    end

    // selected accumulator
    always @(posedge clk) begin
        acc_q <= acc;
    end

    // partial products and rounding constant
    // The sign of acc * scale is known from acc and scale, so the constant of a tie
    // away from zero (half, or half - 1 when negative) is ready before the product.
    always @(posedge clk) begin
        low_q <= acc_q * scale_low;
        high_q <= acc_q * scale_high;
        if (shift == 5'd0)
            round_q <= 31'd0;
        else if (negative)
            round_q <= half - 31'd1;
        else
            round_q <= half;
    end

    // full product plus rounding constant
    always @(posedge clk) begin
        product_q <= {{8{low_q[39]}}, low_q} + {high_q, 8'b0} + {17'b0, round_q};
    end

    // shift and saturate
    always @(posedge clk) begin
        if (wide) begin
            if (fits_half)
                result <= shifted[15:0];
            else if (shifted[47])
                result <= 16'h8000;
            else
                result <= 16'h7fff;
        end else begin
            if (fits_byte)
                result <= shifted[15:0];
            else if (shifted[47])
                result <= 16'hff80;
            else
                result <= 16'h007f;
        end
    end

endmodule
