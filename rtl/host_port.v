// Core side of the host link

module host_port (
  input              clk,
  input              rst,
  input              scan_en,

  input              link_req,
  input      [1:0]   link_op,
  input      [2:0]   link_macro,
  input      [7:0]   link_row,
  input      [255:0] link_wdata,
  input      [145:0] link_config,
  output             link_ack,
  output reg         link_error,
  output reg [255:0] link_rdata,

  output             link_status_req,
  output reg [65:0]  link_status,
  input              link_status_ack,

  output             link_core_reset,
  input              link_core_reset_ack,
  input              link_fabric_reset,
  output             link_fabric_reset_ack,

  output reg [15:0]  cfg_scale_i,
  output reg [15:0]  cfg_scale_f,
  output reg [15:0]  cfg_scale_g,
  output reg [15:0]  cfg_scale_o,
  output reg [15:0]  cfg_scale_p,
  output reg [15:0]  cfg_scale_v,
  output reg [4:0]   cfg_shift_i,
  output reg [4:0]   cfg_shift_f,
  output reg [4:0]   cfg_shift_g,
  output reg [4:0]   cfg_shift_o,
  output reg [4:0]   cfg_shift_p,
  output reg [4:0]   cfg_shift_v,
  output reg [3:0]   cfg_limit,
  output reg [15:0]  cfg_penalty,
  output reg         eng_start,
  output reg         eng_stop,
  input              eng_idle,
  input              eng_enabled,
  input      [15:0]  perf_symbol,
  input      [15:0]  perf_blank,
  input      [15:0]  count_symbols,
  input      [15:0]  count_frames,

  output reg         wt_req,
  output reg         wt_write,
  output reg [2:0]   wt_macro,
  output reg [7:0]   wt_row,
  output reg [255:0] wt_wdata,
  input              wt_rvalid,
  input      [255:0] wt_rdata
);

  localparam OP_READ    = 2'd0;
  localparam OP_WRITE   = 2'd1;
  localparam OP_DISABLE = 2'd2;
  localparam OP_ENABLE  = 2'd3;

  localparam R_IDLE    = 3'd0;
  localparam R_DECIDE  = 3'd1;
  localparam R_READ    = 3'd2;
  localparam R_SETTLE  = 3'd3;
  localparam R_START   = 3'd4;
  localparam R_RESPOND = 3'd5;

  reg  [2:0] state_q;
  reg  [1:0] op_q;

  wire       link_up;
  wire       request;
  wire       request_pending;
  wire       request_gone;
  wire       capture;
  wire       start_now;
  wire       fabric_reset;
  wire       fabric_reset_pending;
  wire       status_ready;
  wire       status_start;

  // Core reset notice
  // The flag stays set after the reset until the fabric has seen it, and the link is up only once
  // the fabric has dropped its acknowledge again.
  cdc_send #(
    .RESET_REQUEST (1'b1)
  ) u_core_notice (
    .clk     (clk),
    .reset   (rst),
    .start   (1'b0),
    .abandon (1'b0),
    .ack_in  (link_core_reset_ack),
    .req     (link_core_reset),
    .ready   (link_up),
    .done    ()
  );

  // Fabric reset notice
  // The acknowledge waits until no request is being served, so that the fabric cannot load a new
  // payload while this side still reads the old one.
  cdc_receive u_fabric_notice (
    .clk     (clk),
    .reset   (rst),
    .req_in  (link_fabric_reset),
    .accept  (fabric_reset_pending & (state_q == R_IDLE) & ~link_ack),
    .ack     (link_fabric_reset_ack),
    .request (fabric_reset),
    .pending (fabric_reset_pending)
  );

  // Request channel
  cdc_receive u_request (
    .clk     (clk),
    .reset   (rst),
    .req_in  (link_req),
    .accept  (state_q == R_RESPOND),
    .ack     (link_ack),
    .request (request),
    .pending (request_pending)
  );

  assign capture      = (state_q == R_IDLE) & request_pending & link_up & ~fabric_reset;
  assign request_gone = ~request | fabric_reset;
  assign start_now    = (state_q == R_SETTLE) & request & ~fabric_reset & eng_idle;

  // Request payload
  wire clk_request;

  group_gate u_gate_request (
    .clk         (clk),
    .enable      (capture),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_request)
  );

  always @(posedge clk_request) begin
    op_q     <= link_op;
    wt_write <= link_op == OP_WRITE;
    wt_macro <= link_macro;
    wt_row   <= link_row;
    wt_wdata <= link_wdata;
  end

  // Request sequence
  // An enable command clears the stop first and looks at the engine one cycle later, because a stop
  // taken at that same edge leaves the engine idle, and it must then be started.
  always @(posedge clk) begin
    if (rst) begin
      state_q   <= R_IDLE;
      wt_req    <= 1'b0;
      eng_start <= 1'b0;
      eng_stop  <= 1'b0;
    end else begin
      wt_req    <= 1'b0;
      eng_start <= 1'b0;
      case (state_q)
        R_IDLE: begin
          if (capture)
            state_q <= R_DECIDE;
        end

        R_DECIDE: begin
          if (request_gone) begin
            state_q <= R_IDLE;
          end else if (op_q == OP_DISABLE) begin
            eng_stop <= 1'b1;
            state_q  <= R_RESPOND;
          end else if (op_q == OP_ENABLE) begin
            eng_stop <= 1'b0;
            state_q  <= R_SETTLE;
          end else if (~eng_idle) begin
            state_q <= R_RESPOND;
          end else begin
            wt_req  <= 1'b1;
            state_q <= op_q == OP_READ ? R_READ : R_RESPOND;
          end
        end

        R_READ: begin
          if (wt_rvalid)
            state_q <= R_RESPOND;
        end

        R_SETTLE: begin
          if (request_gone) begin
            state_q <= R_IDLE;
          end else if (start_now) begin
            eng_start <= 1'b1;
            state_q   <= R_START;
          end else if (eng_enabled) begin
            state_q <= R_RESPOND;
          end
        end

        R_START: begin
          if (eng_enabled)
            state_q <= R_RESPOND;
        end

        default: begin
          state_q <= R_IDLE;
        end
      endcase
    end
  end

  // Response
  always @(posedge clk) begin
    if (state_q == R_DECIDE)
      link_error <= ~op_q[1] & ~eng_idle;
  end

  wire clk_link_rdata;

  group_gate u_gate_link_rdata (
    .clk         (clk),
    .enable      ((state_q == R_READ) & wt_rvalid),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_link_rdata)
  );

  always @(posedge clk_link_rdata) begin
    link_rdata <= wt_rdata;
  end

  // Configuration copy
  wire clk_config;

  group_gate u_gate_config (
    .clk         (clk),
    .enable      (rst | start_now),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_config)
  );

  always @(posedge clk_config) begin
    if (rst) begin
      cfg_scale_i <= 16'd0;
      cfg_scale_f <= 16'd0;
      cfg_scale_g <= 16'd0;
      cfg_scale_o <= 16'd0;
      cfg_scale_p <= 16'd0;
      cfg_scale_v <= 16'd0;
      cfg_shift_i <= 5'd0;
      cfg_shift_f <= 5'd0;
      cfg_shift_g <= 5'd0;
      cfg_shift_o <= 5'd0;
      cfg_shift_p <= 5'd0;
      cfg_shift_v <= 5'd0;
      cfg_limit   <= 4'd0;
      cfg_penalty <= 16'd0;
    end else begin
      {cfg_shift_i, cfg_scale_i} <= link_config[20:0];
      {cfg_shift_f, cfg_scale_f} <= link_config[41:21];
      {cfg_shift_g, cfg_scale_g} <= link_config[62:42];
      {cfg_shift_o, cfg_scale_o} <= link_config[83:63];
      {cfg_shift_p, cfg_scale_p} <= link_config[104:84];
      {cfg_shift_v, cfg_scale_v} <= link_config[125:105];
      cfg_limit                  <= link_config[129:126];
      cfg_penalty                <= link_config[145:130];
    end
  end

  // Status snapshots
  assign status_start = status_ready & link_up;

  wire clk_status;

  group_gate u_gate_status (
    .clk         (clk),
    .enable      (status_start),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_status)
  );

  always @(posedge clk_status) begin
    link_status <= {count_frames, count_symbols, perf_blank, perf_symbol, ~eng_idle, eng_enabled};
  end

  cdc_send u_status (
    .clk     (clk),
    .reset   (rst),
    .start   (status_start),
    .abandon (1'b0),
    .ack_in  (link_status_ack),
    .req     (link_status_req),
    .ready   (status_ready),
    .done    ()
  );

  // Check that a core reset clears the configuration copy
  // Its group gate opens for the reset only because the reset is part of the enable.
  reset_clears_config: assert property (@(posedge clk) $fell(rst) |->
    {cfg_scale_i, cfg_scale_f, cfg_scale_g, cfg_scale_o, cfg_scale_p, cfg_scale_v} == 96'd0 &&
    {cfg_shift_i, cfg_shift_f, cfg_shift_g, cfg_shift_o, cfg_shift_p, cfg_shift_v, cfg_limit} == 34'd0 &&
    cfg_penalty == 16'd0);

endmodule
