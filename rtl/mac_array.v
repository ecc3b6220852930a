// Multiply-accumulate array

module mac_array #(
    parameter LANES = 32
) (
    input  wire [LANES/8-1:0]    clk_group,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire [LANES/8-1:0]    region_stall,
    input  wire [LANES*8-1:0]    row_data,
    input  wire [LANES/8*8-1:0]  op_data,
    input  wire                  mac_valid,
    input  wire                  mac_first,
    input  wire                  mac_last,
    input  wire [2:0]            mac_matrix,
    input  wire [1:0]            mac_group,
    output reg                   cap_valid,
    output reg  [2:0]            cap_matrix,
    output reg  [1:0]            cap_group,
    output wire [LANES*32-1:0]   cap_acc
);

    localparam GROUPS = LANES / 8;

    wire [GROUPS-1:0] first_b;
    wire [GROUPS-1:0] capture_a;
    wire [GROUPS-1:0] capture_b;
    wire [GROUPS-1:0] capture_c;
    reg  [2:0]        pass_matrix;
    reg  [1:0]        pass_group;

    wire clk;

    // Tag and strobe on lane group 0
    assign clk = clk_group[0];

    // flag copies per lane group, each on its own gated clock
    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            reg first_a_q;
            reg first_b_q;
            reg capture_a_q;
            reg capture_b_q;
            reg capture_c_q;

            always @(posedge clk_group[g]) begin
                first_a_q <= mac_valid & mac_first;
                first_b_q <= first_a_q;
            end

            always @(posedge clk_group[g]) begin
                if (rst) begin
                    capture_a_q <= 1'b0;
                    capture_b_q <= 1'b0;
                    capture_c_q <= 1'b0;
                end else begin
                    capture_a_q <= mac_valid & mac_last;
                    capture_b_q <= capture_a_q;
                    capture_c_q <= capture_b_q;
                end
            end

            assign first_b[g] = first_b_q;
            assign capture_a[g] = capture_a_q;
            assign capture_b[g] = capture_b_q;
            assign capture_c[g] = capture_c_q;
        end
    endgenerate

    // pass tag, held from the last row until the capture
    always @(posedge clk) begin
        if (mac_valid & mac_last) begin
            pass_matrix <= mac_matrix;
            pass_group <= mac_group;
        end
    end

    // A pass must end at least four rows after the previous one, or its tag is lost
    pass_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(mac_valid && mac_last && (capture_a[0] || capture_b[0] || capture_c[0])));

    // capture strobe and tag
    always @(posedge clk) begin
        if (rst)
            cap_valid <= 1'b0;
        else
            cap_valid <= capture_c[0];
    end

    always @(posedge clk) begin
        if (capture_c[0]) begin
            cap_matrix <= pass_matrix;
            cap_group <= pass_group;
        end
    end

    // lanes
    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            mac_lane u_lane (
                .clk          (clk_group[k/8]),
                .scan_en      (scan_en),
                .region_stall (region_stall[k/8]),
                .weight       (row_data[8*k +: 8]),
                .operand      (op_data[8*(k/8) +: 8]),
                .first        (first_b[k/8]),
                .capture      (capture_c[k/8]),
                .capture_acc  (cap_acc[32*k +: 32])
            );
        end
    endgenerate

endmodule
