// Broadcast operand and predictor state

module operand_unit (
  input             clk,
  input             rst,

  input             iss_valid,
  input      [1:0]  iss_kind,
  input      [6:0]  iss_index,
  input      [1:0]  iss_group,

  input             frame_capture,
  input      [1:0]  frame_beat,
  input      [255:0] fb_rd_data,
  input             emb_capture,
  input             emb_half,
  input      [255:0] row_data,

  input             h_wr_valid,
  input      [5:0]  h_wr_index,
  input      [7:0]  h_wr_data,
  input             rq_valid,
  input      [2:0]  rq_matrix,
  input      [6:0]  rq_index,
  input      [63:0] rq_data,

  input             zero_state,
  input             save_start,
  input             load_start,
  input             h_swap,

  output     [31:0] op_data
);

  localparam [1:0] KIND_GATE  = 2'd0;
  localparam [1:0] KIND_PROJ  = 2'd1;
  localparam [1:0] KIND_VOCAB = 2'd2;

  localparam [2:0] MATRIX_PROJ = 3'd4;

  reg  [1023:0] frame_q;
  reg  [511:0]  emb_q;
  reg  [511:0]  h_cur_q;
  reg  [511:0]  h_new_q;
  reg  [511:0]  h_start_q;
  reg  [1023:0] pred_q;
  reg  [1023:0] pred_start_q;

  // Capture the frame beats
  always @(posedge clk) begin
    if (frame_capture)
      frame_q[256*frame_beat +: 256] <= fb_rd_data;
  end

  // Capture the embedding rows
  always @(posedge clk) begin
    if (emb_capture)
      emb_q[256*emb_half +: 256] <= row_data;
  end

  // Load h_cur
  always @(posedge clk) begin
    if (zero_state)
      h_cur_q <= 512'd0;
    else if (load_start)
      h_cur_q <= h_start_q;
    else if (h_swap)
      h_cur_q <= h_new_q;
  end

  // Write h_new from the cell
  always @(posedge clk) begin
    if (h_wr_valid)
      h_new_q[8*h_wr_index +: 8] <= h_wr_data;
  end

  // Write pred four elements at a time
  wire pred_write;

  assign pred_write = rq_valid & (rq_matrix == MATRIX_PROJ);

  genvar q;
  generate
    for (q = 0; q < 32; q = q + 1) begin : pred_quad
      always @(posedge clk) begin
        if (load_start)
          pred_q[32*q +: 32] <= pred_start_q[32*q +: 32];
        else if (pred_write & (rq_index[6:2] == q))
          pred_q[32*q +: 32] <= {rq_data[55:48], rq_data[39:32], rq_data[23:16], rq_data[7:0]};
      end
    end
  endgenerate

  // Save the start state
  always @(posedge clk) begin
    if (save_start) begin
      h_start_q    <= h_cur_q;
      pred_start_q <= pred_q;
    end
  end

  // Select the element
  reg       select_valid_q;
  reg [1:0] select_kind_q;
  reg [6:0] select_index_q;
  reg [1:0] select_group_q;

  always @(posedge clk) begin
    if (rst)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= iss_valid;
  end

  always @(posedge clk) begin
    select_kind_q  <= iss_kind;
    select_index_q <= iss_index;
    select_group_q <= iss_group;
  end

  wire [1023:0] gate_input;
  wire [7:0]    gate_element;
  wire [7:0]    proj_element;
  wire [7:0]    enc_element;
  wire [7:0]    pred_element;

  assign gate_input   = {h_cur_q, emb_q};
  assign gate_element = gate_input[8*select_index_q +: 8];
  assign proj_element = h_new_q[8*select_index_q[5:0] +: 8];
  assign enc_element  = frame_q[8*select_index_q +: 8];
  assign pred_element = pred_q[8*select_index_q +: 8];

  reg [7:0] element_q;
  reg [7:0] pred_element_q;
  reg       add_q;

  always @(posedge clk) begin
    add_q          <= select_kind_q == KIND_VOCAB;
    pred_element_q <= pred_element;
    case (select_kind_q)
      KIND_GATE:  element_q <= gate_element;
      KIND_PROJ:  element_q <= proj_element;
      default:    element_q <= enc_element;
    endcase
  end

  // Add the predictor output and saturate
  wire [8:0] joint_sum;
  wire [7:0] joint_sat;

  assign joint_sum = {element_q[7], element_q} + {pred_element_q[7], pred_element_q};
  assign joint_sat = (joint_sum[8] == joint_sum[7]) ? joint_sum[7:0] : {joint_sum[8], {7{~joint_sum[8]}}};

  reg [7:0] sum_q;
  reg       tanh_q;

  always @(posedge clk) begin
    tanh_q <= add_q;
    if (add_q)
      sum_q <= joint_sat;
    else
      sum_q <= element_q;
  end

  // Look up tanh for the joint
  wire [7:0] tanh_value;
  wire [7:0] operand;

  table_tanh joint_tanh (
    .index (sum_q),
    .value (tanh_value)
  );

  assign operand = tanh_q ? tanh_value : sum_q;

  // Register one copy per lane group
  // Each copy drives the eight lanes of its group, and synthesis keeps the
  // copies apart by name.
  reg [7:0] op_group0_q;
  reg [7:0] op_group1_q;
  reg [7:0] op_group2_q;
  reg [7:0] op_group3_q;

  always @(posedge clk) begin
    op_group0_q <= operand;
    op_group1_q <= operand;
    op_group2_q <= operand;
    op_group3_q <= operand;
  end

  assign op_data = {op_group3_q, op_group2_q, op_group1_q, op_group0_q};

  // Check that each h_new element is written before the projection selects
  // it. The first projection pass reads each element 11 cycles after its
  // write.
  always @(posedge clk) begin
    if (!rst && h_wr_valid && select_valid_q) begin
      assert (!(select_kind_q == KIND_PROJ && (select_group_q != 2'd0 || select_index_q[5:0] >= h_wr_index)));
      assert (select_kind_q != KIND_VOCAB);
    end
  end

endmodule
