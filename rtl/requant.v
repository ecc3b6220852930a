// Requantizer

module requant #(
    parameter LANES = 32
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 region_stall,
    input  wire                 cap_valid,
    input  wire [2:0]           cap_matrix,
    input  wire [1:0]           cap_group,
    input  wire [LANES*32-1:0]  cap_acc,
    input  wire [15:0]          cfg_scale_i,
    input  wire [15:0]          cfg_scale_f,
    input  wire [15:0]          cfg_scale_g,
    input  wire [15:0]          cfg_scale_o,
    input  wire [15:0]          cfg_scale_p,
    input  wire [15:0]          cfg_scale_v,
    input  wire [4:0]           cfg_shift_i,
    input  wire [4:0]           cfg_shift_f,
    input  wire [4:0]           cfg_shift_g,
    input  wire [4:0]           cfg_shift_o,
    input  wire [4:0]           cfg_shift_p,
    input  wire [4:0]           cfg_shift_v,
    output reg                  rq_valid,
    output reg  [2:0]           rq_matrix,
    output wire [6:0]           rq_index,
    output wire [4*16-1:0]      rq_data
);

    localparam STEPS = LANES / 4;

    localparam [2:0] MATRIX_I = 3'd0;
    localparam [2:0] MATRIX_F = 3'd1;
    localparam [2:0] MATRIX_G = 3'd2;
    localparam [2:0] MATRIX_O = 3'd3;
    localparam [2:0] MATRIX_P = 3'd4;
    localparam [2:0] MATRIX_V = 3'd5;

    reg                  draining;
    reg [2:0]            step;
    reg [1:0]            group;
    reg [2:0]            stage_valid;
    reg [2:0]            stage_step [0:2];

    wire active = cap_valid | draining;

    // drain sequence, four lanes per cycle
    always @(posedge clk) begin
        if (rst) begin
            draining <= 1'b0;
            step <= 3'd0;
        end else if (active) begin
            if (step == STEPS[2:0] - 3'd1) begin
                draining <= 1'b0;
                step <= 3'd0;
            end else begin
                draining <= 1'b1;
                step <= step + 3'd1;
            end
        end
    end

    // matrix settings
    reg [15:0] select_scale;
    reg [4:0]  select_shift;

    always @(*) begin
        case (cap_matrix)
            MATRIX_I: begin
                select_scale = cfg_scale_i;
                select_shift = cfg_shift_i;
            end
            MATRIX_F: begin
                select_scale = cfg_scale_f;
                select_shift = cfg_shift_f;
            end
            MATRIX_G: begin
                select_scale = cfg_scale_g;
                select_shift = cfg_shift_g;
            end
            MATRIX_O: begin
                select_scale = cfg_scale_o;
                select_shift = cfg_shift_o;
            end
            MATRIX_P: begin
                select_scale = cfg_scale_p;
                select_shift = cfg_shift_p;
            end
            default: begin
                select_scale = cfg_scale_v;
                select_shift = cfg_shift_v;
            end
        endcase
    end

    always @(posedge clk) begin
        if (cap_valid) begin
            rq_matrix <= cap_matrix;
            group <= cap_group;
        end
    end

    // output tag, four stages behind the lane select
    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 3'b000;
            rq_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[1:0], active};
            rq_valid <= stage_valid[2];
        end
    end

    // A new capture must wait for the last output, because it replaces the values
    // being drained and the settings that the later stages still use.
    drain_overlap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(cap_valid && (draining || (|stage_valid))));

    // The index is that of the first of four elements, so its low two bits are
    // always 0 and are not stored.
    reg [4:0] rq_quad;

    always @(posedge clk) begin
        stage_step[0] <= step;
        stage_step[1] <= stage_step[0];
        stage_step[2] <= stage_step[1];
        rq_quad <= {group, stage_step[2]};
    end

    assign rq_index = {rq_quad, 2'b00};

    // lane select
    wire [31:0] lane_acc [0:LANES-1];

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            assign lane_acc[k] = cap_acc[32*k +: 32];
        end
    endgenerate

    // units
    genvar u;
    generate
        for (u = 0; u < 4; u = u + 1) begin : unit
            requant_unit u_unit (
                .clk          (clk),
                .scan_en      (scan_en),
                .region_stall (region_stall),
                .load         (cap_valid),
                .load_scale   (select_scale),
                .load_shift   (select_shift),
                .load_wide    (cap_matrix == MATRIX_V),
                .acc          (lane_acc[4*step + u]),
                .result       (rq_data[16*u +: 16])
            );
        end
    endgenerate

endmodule
