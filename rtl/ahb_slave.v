// AHB-Lite slave and fabric side of the host link

module ahb_slave (
  input              hclk,
  input              hresetn,
  input              scan_en,

  input              ahb_hsel,
  input      [16:0]  ahb_haddr,
  input      [1:0]   ahb_htrans,
  input              ahb_hwrite,
  input      [2:0]   ahb_hsize,
  input      [31:0]  ahb_hwdata,
  input              ahb_hready,
  output reg         ahb_hreadyout,
  output reg [31:0]  ahb_hrdata,
  output reg         ahb_hresp,

  output             link_req,
  output reg [1:0]   link_op,
  output reg [2:0]   link_macro,
  output reg [7:0]   link_row,
  output     [255:0] link_wdata,
  output reg [145:0] link_config,
  input              link_ack,
  input              link_error,
  input      [255:0] link_rdata,

  input              link_status_req,
  input      [65:0]  link_status,
  output             link_status_ack,

  input              link_core_reset,
  output             link_core_reset_ack,
  output             link_fabric_reset,
  input              link_fabric_reset_ack
);

  localparam OP_READ   = 2'd0;
  localparam OP_WRITE  = 2'd1;

  localparam S_IDLE  = 2'd0;
  localparam S_EVAL  = 2'd1;
  localparam S_CORE  = 2'd2;
  localparam S_ERROR = 2'd3;

  localparam R_WAIT   = 2'd0;
  localparam R_OKAY   = 2'd1;
  localparam R_ERROR  = 2'd2;
  localparam R_LAUNCH = 2'd3;

  wire fabric_reset;

  reg  [1:0]   state_q;
  reg          write_q;
  reg          size_ok_q;
  reg  [16:2]  addr_q;

  reg          ctrl_q;
  reg  [3:0]   limit_q;
  reg  [125:0] scale_q;
  reg  [15:0]  penalty_q;

  reg  [223:0] stage_q;
  reg  [31:0]  last_word_q;

  reg  [255:0] buffer_q;
  reg  [2:0]   buffer_macro_q;
  reg  [7:0]   buffer_row_q;
  reg          buffer_valid_q;

  reg          status_enabled_q;
  reg          status_busy_q;
  reg  [63:0]  status_perf_q;
  reg  [1:0]   status_wait_q;

  wire         address_phase;
  wire         weight;
  wire [2:0]   word;
  wire [5:0]   index;
  wire         sel_ctrl;
  wire         sel_status;
  wire         sel_limit;
  wire         sel_penalty;
  wire         sel_scale;
  wire         sel_perf;
  wire         mapped;
  wire         read_only;
  wire         buffer_hit;
  wire         register_write;

  wire         request_start;
  wire         request_abandon;
  wire         request_ready;
  wire         request_done;
  wire         status_pending;
  wire         core_reset;
  wire         core_reset_pending;
  wire         link_ready;
  wire         core_ready;
  wire         engine_busy;

  reg  [1:0]   result;
  reg  [31:0]  read_value;

  assign fabric_reset = ~hresetn;

  // Address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  wire clk_address;

  group_gate u_gate_address (
    .clk         (hclk),
    .enable      (address_phase),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_address)
  );

  always @(posedge clk_address) begin
    write_q   <= ahb_hwrite;
    size_ok_q <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    addr_q    <= ahb_haddr[16:2];
  end

  // Address decode
  assign weight      = ~addr_q[16];
  assign word        = addr_q[4:2];
  assign index       = addr_q[7:2];
  assign sel_ctrl    = index == 6'd0;
  assign sel_status  = index == 6'd1;
  assign sel_limit   = index == 6'd2;
  assign sel_penalty = index == 6'd3;
  assign sel_scale   = (index >= 6'd4) & (index <= 6'd9);
  assign sel_perf    = (index >= 6'd12) & (index <= 6'd15);
  assign mapped      = weight | ((addr_q[15:8] == 8'd0) & (sel_ctrl | sel_status | sel_limit | sel_penalty | sel_scale | sel_perf));
  assign read_only   = ~weight & (sel_status | sel_perf);
  assign buffer_hit  = buffer_valid_q & (buffer_macro_q == addr_q[15:13]) & (buffer_row_q == addr_q[12:5]);

  // Core state as the fabric sees it
  assign core_ready  = link_ready & (status_wait_q == 2'd0);
  assign engine_busy = status_enabled_q | status_busy_q;

  // Response of the transfer in its data phase
  // While the core is in reset, accesses that need it get ERROR and STATUS shows CORE_RESET. Once the
  // reset is over they wait until the link is up again and a fresh status snapshot has arrived.
  always @(*) begin
    if (~size_ok_q | ~mapped | (write_q & read_only))
      result = R_ERROR;
    else if (~write_q & ~weight & (sel_ctrl | sel_limit | sel_penalty | sel_scale))
      result = R_OKAY;
    else if (core_reset)
      result = write_q | weight ? R_ERROR : R_OKAY;
    else if (~core_ready)
      result = R_WAIT;
    else if (~write_q & ~weight)
      result = R_OKAY;
    else if (~weight & sel_ctrl)
      result = request_ready ? R_LAUNCH : R_WAIT;
    else if (engine_busy)
      result = R_ERROR;
    else if (~weight | (write_q & (word != 3'd7)) | (~write_q & buffer_hit))
      result = R_OKAY;
    else
      result = request_ready ? R_LAUNCH : R_WAIT;
  end

  // Read data
  always @(*) begin
    read_value = 32'd0;
    if (weight) begin
      read_value = buffer_q[32 * word +: 32];
    end else begin
      case (index)
        6'd0:  read_value[0]    = ctrl_q;
        6'd1:  read_value[2:0]  = {core_reset, status_busy_q & ~core_reset, status_enabled_q & ~core_reset};
        6'd2:  read_value[3:0]  = limit_q;
        6'd3:  read_value[15:0] = penalty_q;
        6'd4:  read_value[20:0] = scale_q[20:0];
        6'd5:  read_value[20:0] = scale_q[41:21];
        6'd6:  read_value[20:0] = scale_q[62:42];
        6'd7:  read_value[20:0] = scale_q[83:63];
        6'd8:  read_value[20:0] = scale_q[104:84];
        6'd9:  read_value[20:0] = scale_q[125:105];
        6'd12: read_value[15:0] = status_perf_q[15:0] & {16{~core_reset}};
        6'd13: read_value[15:0] = status_perf_q[31:16] & {16{~core_reset}};
        6'd14: read_value[15:0] = status_perf_q[47:32] & {16{~core_reset}};
        6'd15: read_value[15:0] = status_perf_q[63:48] & {16{~core_reset}};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Data phase and response
  // Every transfer takes at least one wait state, so the response comes from registers and a
  // posted write has updated its register before the next address phase is sampled.
  always @(posedge hclk) begin
    if (fabric_reset) begin
      state_q       <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            state_q       <= S_EVAL;
          end
        end

        S_EVAL: begin
          case (result)
            R_OKAY: begin
              ahb_hreadyout <= 1'b1;
              state_q       <= S_IDLE;
            end
            R_ERROR: begin
              ahb_hresp <= 1'b1;
              state_q   <= S_ERROR;
            end
            R_LAUNCH: begin
              state_q <= S_CORE;
            end
            default: begin
              state_q <= S_EVAL;
            end
          endcase
        end

        S_CORE: begin
          if (core_reset | (request_done & link_error)) begin
            ahb_hresp <= 1'b1;
            state_q   <= S_ERROR;
          end else if (request_done & (link_op == OP_READ)) begin
            state_q <= S_EVAL;
          end else if (request_done) begin
            ahb_hreadyout <= 1'b1;
            state_q       <= S_IDLE;
          end
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          state_q       <= S_IDLE;
        end
      endcase
    end
  end

  // Register the read data
  wire clk_hrdata;

  group_gate u_gate_hrdata (
    .clk         (hclk),
    .enable      (fabric_reset | ((state_q == S_EVAL) & (result == R_OKAY) & ~write_q)),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_hrdata)
  );

  always @(posedge clk_hrdata) begin
    ahb_hrdata <= fabric_reset ? 32'd0 : read_value;
  end

  // Registers
  assign register_write = (state_q == S_EVAL) & (result == R_OKAY) & write_q & ~weight;

  always @(posedge hclk) begin
    if (fabric_reset)
      ctrl_q <= 1'b0;
    else if ((state_q == S_CORE) & request_done & ~link_error & link_op[1])
      ctrl_q <= link_op[0];
  end

  always @(posedge hclk) begin
    if (fabric_reset)
      limit_q <= 4'd4;
    else if (register_write & sel_limit)
      limit_q <= ahb_hwdata[3:0];
  end

  // Blank penalty
  // Written under the rules of LIMIT and SCALE_*, and returned to 0 by a fabric reset.
  wire clk_penalty;

  group_gate u_gate_penalty (
    .clk         (hclk),
    .enable      (fabric_reset | (register_write & sel_penalty)),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_penalty)
  );

  always @(posedge clk_penalty) begin
    penalty_q <= fabric_reset ? 16'd0 : ahb_hwdata[15:0];
  end

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : scale
      wire clk_scale;

      group_gate u_gate_scale (
        .clk         (hclk),
        .enable      (fabric_reset | (register_write & (index == 6'd4 + k))),
        .scan_enable (scan_en),
        .stall       (1'b0),
        .gated_clk   (clk_scale)
      );

      always @(posedge clk_scale) begin
        scale_q[21 * k +: 21] <= fabric_reset ? 21'd1 : ahb_hwdata[20:0];
      end
    end
  endgenerate

  // Row staging
  // Word 7 is never staged, so each word has its own enable and no write
  // index runs past the 224-bit buffer.
  genvar staged;
  generate
    for (staged = 0; staged < 7; staged = staged + 1) begin : staging
      wire clk_stage;

      group_gate u_gate_stage (
        .clk         (hclk),
        .enable      ((state_q == S_EVAL) & (result == R_OKAY) & write_q & weight & (word == staged)),
        .scan_enable (scan_en),
        .stall       (1'b0),
        .gated_clk   (clk_stage)
      );

      always @(posedge clk_stage) begin
        stage_q[32 * staged +: 32] <= ahb_hwdata;
      end
    end
  endgenerate

  assign link_wdata = {last_word_q, stage_q};

  // Request payload
  // The payload has no reset, so that a fabric reset cannot change it while the core still reads it.
  wire clk_request;
  wire clk_last_word;
  wire clk_config;

  group_gate u_gate_request (
    .clk         (hclk),
    .enable      (request_start),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_request)
  );

  always @(posedge clk_request) begin
    link_macro <= addr_q[15:13];
    link_row   <= addr_q[12:5];
    if (weight)
      link_op <= write_q ? OP_WRITE : OP_READ;
    else
      link_op <= {1'b1, ahb_hwdata[0]};
  end

  group_gate u_gate_last_word (
    .clk         (hclk),
    .enable      (request_start & weight & write_q),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_last_word)
  );

  always @(posedge clk_last_word) begin
    last_word_q <= ahb_hwdata;
  end

  group_gate u_gate_config (
    .clk         (hclk),
    .enable      (request_start & ~weight),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_config)
  );

  always @(posedge clk_config) begin
    link_config <= {penalty_q, limit_q, scale_q};
  end

  assign request_start   = (state_q == S_EVAL) & (result == R_LAUNCH);
  assign request_abandon = (state_q == S_CORE) & core_reset;

  // Request channel
  cdc_send u_request (
    .clk     (hclk),
    .reset   (fabric_reset),
    .start   (request_start),
    .abandon (request_abandon),
    .ack_in  (link_ack),
    .req     (link_req),
    .ready   (request_ready),
    .done    (request_done)
  );

  // Read buffer
  always @(posedge hclk) begin
    if (fabric_reset | core_reset)
      buffer_valid_q <= 1'b0;
    else if (request_start & weight & write_q)
      buffer_valid_q <= 1'b0;
    else if ((state_q == S_CORE) & request_done & ~link_error & (link_op == OP_READ))
      buffer_valid_q <= 1'b1;
  end

  wire clk_buffer;

  group_gate u_gate_buffer (
    .clk         (hclk),
    .enable      ((state_q == S_CORE) & request_done & ~link_error & (link_op == OP_READ)),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_buffer)
  );

  always @(posedge clk_buffer) begin
    buffer_q       <= link_rdata;
    buffer_macro_q <= link_macro;
    buffer_row_q   <= link_row;
  end

  // Status channel
  cdc_receive u_status (
    .clk     (hclk),
    .reset   (fabric_reset),
    .req_in  (link_status_req),
    .accept  (status_pending),
    .ack     (link_status_ack),
    .request (),
    .pending (status_pending)
  );

  wire clk_status;

  group_gate u_gate_status (
    .clk         (hclk),
    .enable      (status_pending & ~core_reset),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_status)
  );

  always @(posedge clk_status) begin
    status_enabled_q <= link_status[0];
    status_busy_q    <= link_status[1];
    status_perf_q    <= link_status[65:2];
  end

  // Status freshness
  // After a CTRL write or a fabric reset the first snapshot may predate the last command that the
  // core carried out, so the second one is awaited. Snapshots count only once the link is up.
  always @(posedge hclk) begin
    if (fabric_reset)
      status_wait_q <= 2'd2;
    else if (core_reset)
      status_wait_q <= 2'd1;
    else if ((state_q == S_CORE) & request_done & link_op[1])
      status_wait_q <= 2'd2;
    else if (status_pending & link_ready & (status_wait_q != 2'd0))
      status_wait_q <= status_wait_q - 2'd1;
  end

  // Core reset notice
  // The acknowledge waits until the request in flight has been withdrawn.
  cdc_receive u_core_notice (
    .clk     (hclk),
    .reset   (fabric_reset),
    .req_in  (link_core_reset),
    .accept  (core_reset_pending & ~link_req),
    .ack     (link_core_reset_ack),
    .request (core_reset),
    .pending (core_reset_pending)
  );

  // Fabric reset notice
  // The link stays down after hresetn until the core has confirmed that it no longer reads the payload.
  cdc_send #(
    .RESET_REQUEST (1'b1)
  ) u_fabric_notice (
    .clk     (hclk),
    .reset   (fabric_reset),
    .start   (1'b0),
    .abandon (1'b0),
    .ack_in  (link_fabric_reset_ack),
    .req     (link_fabric_reset),
    .ready   (link_ready),
    .done    ()
  );

endmodule
