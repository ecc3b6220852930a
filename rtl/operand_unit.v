// Broadcast operand and predictor state

module operand_unit (
  input             clk,
  input             rst,
  input             scan_en,
  input             region_stall,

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
  // Each beat, embedding half and h element has a gate of its own and writes
  // through a fixed part-select.
  genvar beat;
  generate
    for (beat = 0; beat < 4; beat = beat + 1) begin : frame_beats
      wire clk_frame;

      group_gate u_gate_frame (
        .clk         (clk),
        .enable      (frame_capture & (frame_beat == beat)),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_frame)
      );

      always @(posedge clk_frame)
        frame_q[256*beat +: 256] <= fb_rd_data;
    end
  endgenerate

  // Capture the embedding rows
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : emb_halves
      wire clk_emb;

      group_gate u_gate_emb (
        .clk         (clk),
        .enable      (emb_capture & (emb_half == half)),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_emb)
      );

      always @(posedge clk_emb)
        emb_q[256*half +: 256] <= row_data;
    end
  endgenerate

  // Load h_cur
  wire clk_h_cur;

  group_gate u_gate_h_cur (
    .clk         (clk),
    .enable      (zero_state | load_start | h_swap),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_h_cur)
  );

  always @(posedge clk_h_cur) begin
    if (zero_state)
      h_cur_q <= 512'd0;
    else if (load_start)
      h_cur_q <= h_start_q;
    else
      h_cur_q <= h_new_q;
  end

  // Write h_new from the cell
  genvar element;
  generate
    for (element = 0; element < 64; element = element + 1) begin : h_new_elements
      wire clk_h_new;

      group_gate u_gate_h_new (
        .clk         (clk),
        .enable      (h_wr_valid & (h_wr_index == element)),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_h_new)
      );

      always @(posedge clk_h_new)
        h_new_q[8*element +: 8] <= h_wr_data;
    end
  endgenerate

  // Write pred four elements at a time
  wire pred_write;

  assign pred_write = rq_valid & (rq_matrix == MATRIX_PROJ);

  genvar q;
  generate
    for (q = 0; q < 32; q = q + 1) begin : pred_quad
      wire clk_pred;

      group_gate u_gate_pred (
        .clk         (clk),
        .enable      (load_start | (pred_write & (rq_index[6:2] == q))),
        .scan_enable (scan_en),
        .stall       (region_stall),
        .gated_clk   (clk_pred)
      );

      always @(posedge clk_pred) begin
        if (load_start)
          pred_q[32*q +: 32] <= pred_start_q[32*q +: 32];
        else
          pred_q[32*q +: 32] <= {rq_data[55:48], rq_data[39:32], rq_data[23:16], rq_data[7:0]};
      end
    end
  endgenerate

  // Save the start state
  wire clk_h_start;
  wire clk_pred_start;

  group_gate u_gate_h_start (
    .clk         (clk),
    .enable      (save_start),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_h_start)
  );

  group_gate u_gate_pred_start (
    .clk         (clk),
    .enable      (save_start),
    .scan_enable (scan_en),
    .stall       (region_stall),
    .gated_clk   (clk_pred_start)
  );

  always @(posedge clk_h_start)
    h_start_q <= h_cur_q;

  always @(posedge clk_pred_start)
    pred_start_q <= pred_q;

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

  // Decode the index as it is issued
  // The select then runs on one-hot words from registers: a block of eight
  // bytes from index[6:3], and a byte within the block from index[2:0], with the
  // kind folded into the byte word of each source.
  wire [15:0] index_block = 16'd1 << iss_index[6:3];
  wire [7:0]  index_byte  = 8'd1 << iss_index[2:0];
  wire        kind_gate   = iss_kind == KIND_GATE;
  wire        kind_proj   = iss_kind == KIND_PROJ;

  reg [15:0] block_q;
  reg [7:0]  gate_byte_q;
  reg [7:0]  proj_byte_q;
  reg [7:0]  enc_byte_q;
  reg [7:0]  pred_byte_q;

  always @(posedge clk) begin
    block_q     <= index_block;
    gate_byte_q <= index_byte & {8{kind_gate}};
    proj_byte_q <= index_byte & {8{kind_proj}};
    enc_byte_q  <= index_byte & {8{~kind_gate & ~kind_proj}};
    pred_byte_q <= index_byte;
  end

  // Pick a byte in every block, then the block
  // The projection reads h_new by index[5:0], so its eight blocks answer to
  // both halves of the block word.
  wire [1023:0] gate_input;
  reg  [7:0]    element_next;
  reg  [7:0]    pred_next;
  reg  [7:0]    block_element;
  reg  [7:0]    block_pred;
  integer       block;
  integer       byte_index;

  assign gate_input = {h_cur_q, emb_q};

  always @(*) begin
    element_next = 8'd0;
    pred_next = 8'd0;
    for (block = 0; block < 16; block = block + 1) begin
      block_element = 8'd0;
      block_pred = 8'd0;
      for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
        block_element = block_element | ({8{gate_byte_q[byte_index]}} & gate_input[64*block + 8*byte_index +: 8]);
        block_element = block_element | ({8{proj_byte_q[byte_index]}} & h_new_q[64*(block % 8) + 8*byte_index +: 8]);
        block_element = block_element | ({8{enc_byte_q[byte_index]}} & frame_q[64*block + 8*byte_index +: 8]);
        block_pred = block_pred | ({8{pred_byte_q[byte_index]}} & pred_q[64*block + 8*byte_index +: 8]);
      end
      element_next = element_next | ({8{block_q[block]}} & block_element);
      pred_next = pred_next | ({8{block_q[block]}} & block_pred);
    end
  end

  reg [7:0] element_q;
  reg [7:0] pred_element_q;
  reg       add_q;

  always @(posedge clk) begin
    add_q          <= select_kind_q == KIND_VOCAB;
    pred_element_q <= pred_next;
    element_q      <= element_next;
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
