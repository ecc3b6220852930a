// Ascoli-RNNT top level

module ascoli_rnnt (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  input          enc_valid,
  output         enc_ready,
  input  [255:0] enc_data,
  input          enc_first,
  input          enc_last,

  output         sym_valid,
  input          sym_ready,
  output [31:0]  sym_data,
  output         sym_last,

  input          ahb_hsel,
  input  [16:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Tie off the scan outputs
  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  // Synchronize the core reset
  wire rst;
  wire rst_next;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_next  (rst_next),
    .rst       (rst)
  );

  // Generate the stall
  wire       run;
  wire       wait_frame;
  wire       frame_ready;
  wire       fifo_almost_full;
  wire       stall_q;
  wire       stall_release;
  wire [3:0] stall_lane_q;
  wire       stall_gather_q;
  wire       stall_operand_q;
  wire       stall_cell_q;
  wire       stall_control_q;

  stall_gen u_stall_gen (
    .clk              (clk),
    .rst              (rst),
    .run              (run),
    .wait_frame       (wait_frame),
    .frame_ready      (frame_ready),
    .fifo_almost_full (fifo_almost_full),
    .stall_q          (stall_q),
    .stall_release    (stall_release),
    .stall_lane_q     (stall_lane_q),
    .stall_gather_q   (stall_gather_q),
    .stall_operand_q  (stall_operand_q),
    .stall_cell_q     (stall_cell_q),
    .stall_control_q  (stall_control_q)
  );

  // Gate the region clocks
  wire [3:0] clk_lane;
  wire clk_gather;
  wire clk_operand;
  wire clk_cell;
  wire clk_control;

  genvar lane_group;
  generate
    for (lane_group = 0; lane_group < 4; lane_group = lane_group + 1) begin : lane_gate
      clock_gate u_gate_lane (
        .clk         (clk),
        .enable      (~stall_lane_q[lane_group]),
        .scan_enable (scan_en),
        .gated_clk   (clk_lane[lane_group])
      );
    end
  endgenerate

  clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (~stall_gather_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_gather)
  );

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (~stall_operand_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  clock_gate u_gate_cell (
    .clk         (clk),
    .enable      (~stall_cell_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_cell)
  );

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall_control_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_control)
  );

  // Connect the host interface
  wire         link_req;
  wire [1:0]   link_op;
  wire [2:0]   link_macro;
  wire [7:0]   link_row;
  wire [255:0] link_wdata;
  wire [145:0] link_config;
  wire         link_ack;
  wire         link_error;
  wire [255:0] link_rdata;
  wire         link_status_req;
  wire [65:0]  link_status;
  wire         link_status_ack;
  wire         link_core_reset;
  wire         link_core_reset_ack;
  wire         link_fabric_reset;
  wire         link_fabric_reset_ack;

  ahb_slave u_ahb_slave (
    .scan_en               (scan_en),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .link_req              (link_req),
    .link_op               (link_op),
    .link_macro            (link_macro),
    .link_row              (link_row),
    .link_wdata            (link_wdata),
    .link_config           (link_config),
    .link_ack              (link_ack),
    .link_error            (link_error),
    .link_rdata            (link_rdata),
    .link_status_req       (link_status_req),
    .link_status           (link_status),
    .link_status_ack       (link_status_ack),
    .link_core_reset       (link_core_reset),
    .link_core_reset_ack   (link_core_reset_ack),
    .link_fabric_reset     (link_fabric_reset),
    .link_fabric_reset_ack (link_fabric_reset_ack)
  );

  wire [15:0]  cfg_scale_i;
  wire [15:0]  cfg_scale_f;
  wire [15:0]  cfg_scale_g;
  wire [15:0]  cfg_scale_o;
  wire [15:0]  cfg_scale_p;
  wire [15:0]  cfg_scale_v;
  wire [4:0]   cfg_shift_i;
  wire [4:0]   cfg_shift_f;
  wire [4:0]   cfg_shift_g;
  wire [4:0]   cfg_shift_o;
  wire [4:0]   cfg_shift_p;
  wire [4:0]   cfg_shift_v;
  wire [3:0]   cfg_limit;
  wire [15:0]  cfg_penalty;
  wire         eng_start;
  wire         eng_stop;
  wire         eng_idle;
  wire         host_idle;
  wire         eng_enabled;
  wire [15:0]  perf_symbol;
  wire [15:0]  perf_blank;
  wire [15:0]  count_symbols;
  wire [15:0]  count_frames;
  wire         wt_req;
  wire         wt_write;
  wire [2:0]   wt_macro;
  wire [7:0]   wt_row;
  wire [255:0] wt_wdata;
  wire         wt_rvalid;
  wire [255:0] row_data;

  // Hold host accesses off while a stall drains
  // A stall raised in an utterance's last cycle can outlast it by two cycles.
  // Its replay would then meet a host row access, and a start pulse would
  // reach a frozen sequencer.
  assign host_idle = eng_idle & ~stall_q;

  host_port u_host_port (
    .scan_en               (scan_en),
    .clk                   (clk),
    .rst                   (rst),
    .link_req              (link_req),
    .link_op               (link_op),
    .link_macro            (link_macro),
    .link_row              (link_row),
    .link_wdata            (link_wdata),
    .link_config           (link_config),
    .link_ack              (link_ack),
    .link_error            (link_error),
    .link_rdata            (link_rdata),
    .link_status_req       (link_status_req),
    .link_status           (link_status),
    .link_status_ack       (link_status_ack),
    .link_core_reset       (link_core_reset),
    .link_core_reset_ack   (link_core_reset_ack),
    .link_fabric_reset     (link_fabric_reset),
    .link_fabric_reset_ack (link_fabric_reset_ack),
    .cfg_scale_i           (cfg_scale_i),
    .cfg_scale_f           (cfg_scale_f),
    .cfg_scale_g           (cfg_scale_g),
    .cfg_scale_o           (cfg_scale_o),
    .cfg_scale_p           (cfg_scale_p),
    .cfg_scale_v           (cfg_scale_v),
    .cfg_shift_i           (cfg_shift_i),
    .cfg_shift_f           (cfg_shift_f),
    .cfg_shift_g           (cfg_shift_g),
    .cfg_shift_o           (cfg_shift_o),
    .cfg_shift_p           (cfg_shift_p),
    .cfg_shift_v           (cfg_shift_v),
    .cfg_limit             (cfg_limit),
    .cfg_penalty           (cfg_penalty),
    .eng_start             (eng_start),
    .eng_stop              (eng_stop),
    .eng_idle              (host_idle),
    .eng_enabled           (eng_enabled),
    .perf_symbol           (perf_symbol),
    .perf_blank            (perf_blank),
    .count_symbols         (count_symbols),
    .count_frames          (count_frames),
    .wt_req                (wt_req),
    .wt_write              (wt_write),
    .wt_macro              (wt_macro),
    .wt_row                (wt_row),
    .wt_wdata              (wt_wdata),
    .wt_rvalid             (wt_rvalid),
    .wt_rdata              (row_data)
  );

  // Sequence the engine
  wire         frame_first;
  wire         frame_last;
  wire [3:0]   rd_slot;
  wire         fb_rd_valid;
  wire [5:0]   fb_rd_row;
  wire         fb_release;
  wire         frame_capture;
  wire [1:0]   frame_beat;
  wire         iss_valid;
  wire [2:0]   iss_macro;
  wire [7:0]   iss_row;
  wire [1:0]   iss_kind;
  wire [6:0]   iss_index;
  wire [1:0]   iss_group;
  wire         mac_valid;
  wire         mac_first;
  wire         mac_last;
  wire [2:0]   mac_matrix;
  wire [1:0]   mac_group;
  wire         emb_capture;
  wire         emb_half;
  wire         zero_state;
  wire         save_start;
  wire         load_start;
  wire         h_swap;
  wire         dec_valid;
  wire [6:0]   dec_symbol;
  wire         lsm_valid;
  wire [15:0]  lsm_logp;
  wire         lsm_busy;
  wire         lsm_start;
  wire         word_push;
  wire [31:0]  word_data;
  wire         word_last;

  seq_ctrl u_seq_ctrl (
    .scan_en       (scan_en),
    .region_stall  (stall_control_q),
    .clk           (clk_control),
    .rst           (rst),
    .eng_start     (eng_start),
    .eng_stop      (eng_stop),
    .cfg_limit     (cfg_limit),
    .eng_idle      (eng_idle),
    .eng_enabled   (eng_enabled),
    .perf_symbol   (perf_symbol),
    .perf_blank    (perf_blank),
    .count_symbols (count_symbols),
    .count_frames  (count_frames),
    .frame_ready   (frame_ready),
    .frame_first   (frame_first),
    .frame_last    (frame_last),
    .rd_slot       (rd_slot),
    .fb_rd_valid   (fb_rd_valid),
    .fb_rd_row     (fb_rd_row),
    .fb_release    (fb_release),
    .frame_capture (frame_capture),
    .frame_beat    (frame_beat),
    .iss_valid     (iss_valid),
    .iss_macro     (iss_macro),
    .iss_row       (iss_row),
    .iss_kind      (iss_kind),
    .iss_index     (iss_index),
    .iss_group     (iss_group),
    .mac_valid     (mac_valid),
    .mac_first     (mac_first),
    .mac_last      (mac_last),
    .mac_matrix    (mac_matrix),
    .mac_group     (mac_group),
    .emb_capture   (emb_capture),
    .emb_half      (emb_half),
    .zero_state    (zero_state),
    .save_start    (save_start),
    .load_start    (load_start),
    .h_swap        (h_swap),
    .dec_valid     (dec_valid),
    .dec_symbol    (dec_symbol),
    .lsm_valid     (lsm_valid),
    .lsm_logp      (lsm_logp),
    .lsm_busy      (lsm_busy),
    .lsm_start     (lsm_start),
    .word_push     (word_push),
    .word_data     (word_data),
    .word_last     (word_last),
    .run           (run),
    .wait_frame    (wait_frame)
  );

  // Connect the streams
  wire [255:0] fb_rd_data;

  enc_ingress u_enc_ingress (
    .scan_en       (scan_en),
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .stall_q       (stall_q),
    .stall_release (stall_release),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_first     (enc_first),
    .enc_last      (enc_last),
    .fb_rd_valid   (fb_rd_valid),
    .fb_rd_row     (fb_rd_row),
    .fb_rd_data    (fb_rd_data),
    .fb_release    (fb_release),
    .rd_slot       (rd_slot),
    .frame_ready_q (frame_ready),
    .frame_first   (frame_first),
    .frame_last    (frame_last)
  );

  sym_egress u_sym_egress (
    .scan_en       (scan_en),
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .stall_q       (stall_q),
    .push          (word_push),
    .push_data     (word_data),
    .push_last     (word_last),
    .almost_full_q (fifo_almost_full),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_last      (sym_last)
  );

  // Fetch rows and operands
  weight_store u_weight_store (
    .scan_en       (scan_en),
    .clk           (clk_gather),
    .clk_free      (clk),
    .rst           (rst),
    .stall_q       (stall_gather_q),
    .stall_release (stall_release),
    .iss_valid     (iss_valid),
    .iss_macro     (iss_macro),
    .iss_row       (iss_row),
    .wt_req        (wt_req),
    .wt_write      (wt_write),
    .wt_macro      (wt_macro),
    .wt_row        (wt_row),
    .wt_wdata      (wt_wdata),
    .row_data      (row_data),
    .wt_rvalid     (wt_rvalid)
  );

  wire [31:0] op_data;
  wire        rq_valid;
  wire [2:0]  rq_matrix;
  wire [6:0]  rq_index;
  wire [63:0] rq_data;
  wire        h_wr_valid;
  wire [5:0]  h_wr_index;
  wire [7:0]  h_wr_data;

  operand_unit u_operand_unit (
    .scan_en       (scan_en),
    .region_stall  (stall_operand_q),
    .clk           (clk_operand),
    .rst           (rst),
    .iss_valid     (iss_valid),
    .iss_kind      (iss_kind),
    .iss_index     (iss_index),
    .iss_group     (iss_group),
    .frame_capture (frame_capture),
    .frame_beat    (frame_beat),
    .fb_rd_data    (fb_rd_data),
    .emb_capture   (emb_capture),
    .emb_half      (emb_half),
    .row_data      (row_data),
    .h_wr_valid    (h_wr_valid),
    .h_wr_index    (h_wr_index),
    .h_wr_data     (h_wr_data),
    .rq_valid      (rq_valid),
    .rq_matrix     (rq_matrix),
    .rq_index      (rq_index),
    .rq_data       (rq_data),
    .zero_state    (zero_state),
    .save_start    (save_start),
    .load_start    (load_start),
    .h_swap        (h_swap),
    .op_data       (op_data)
  );

  // Multiply and accumulate
  wire          cap_valid;
  wire [2:0]    cap_matrix;
  wire [1:0]    cap_group;
  wire [1023:0] cap_acc;

  mac_array u_mac_array (
    .scan_en      (scan_en),
    .region_stall (stall_lane_q),
    .clk_group  (clk_lane),
    .rst        (rst),
    .row_data   (row_data),
    .op_data    (op_data),
    .mac_valid  (mac_valid),
    .mac_first  (mac_first),
    .mac_last   (mac_last),
    .mac_matrix (mac_matrix),
    .mac_group  (mac_group),
    .cap_valid  (cap_valid),
    .cap_matrix (cap_matrix),
    .cap_group  (cap_group),
    .cap_acc    (cap_acc)
  );

  // Requantize, update the cell and score
  requant u_requant (
    .scan_en      (scan_en),
    .region_stall (stall_cell_q),
    .clk         (clk_cell),
    .rst         (rst),
    .cap_valid   (cap_valid),
    .cap_matrix  (cap_matrix),
    .cap_group   (cap_group),
    .cap_acc     (cap_acc),
    .cfg_scale_i (cfg_scale_i),
    .cfg_scale_f (cfg_scale_f),
    .cfg_scale_g (cfg_scale_g),
    .cfg_scale_o (cfg_scale_o),
    .cfg_scale_p (cfg_scale_p),
    .cfg_scale_v (cfg_scale_v),
    .cfg_shift_i (cfg_shift_i),
    .cfg_shift_f (cfg_shift_f),
    .cfg_shift_g (cfg_shift_g),
    .cfg_shift_o (cfg_shift_o),
    .cfg_shift_p (cfg_shift_p),
    .cfg_shift_v (cfg_shift_v),
    .rq_valid    (rq_valid),
    .rq_matrix   (rq_matrix),
    .rq_index    (rq_index),
    .rq_data     (rq_data)
  );

  lstm_cell u_lstm_cell (
    .scan_en      (scan_en),
    .region_stall (stall_cell_q),
    .clk        (clk_cell),
    .rst        (rst),
    .rq_valid   (rq_valid),
    .rq_matrix  (rq_matrix),
    .rq_index   (rq_index),
    .rq_data    (rq_data),
    .zero_state (zero_state),
    .save_start (save_start),
    .load_start (load_start),
    .h_wr_valid (h_wr_valid),
    .h_wr_index (h_wr_index),
    .h_wr_data  (h_wr_data),
    .cell_busy  ()
  );

  logit_unit u_logit_unit (
    .scan_en      (scan_en),
    .region_stall (stall_cell_q),
    .clk        (clk_cell),
    .rst        (rst),
    .rq_valid   (rq_valid),
    .rq_matrix  (rq_matrix),
    .rq_index   (rq_index),
    .rq_data    (rq_data),
    .cfg_penalty (cfg_penalty),
    .lsm_start  (lsm_start),
    .dec_valid  (dec_valid),
    .dec_symbol (dec_symbol),
    .lsm_valid  (lsm_valid),
    .lsm_logp   (lsm_logp),
    .lsm_busy   (lsm_busy)
  );

  // Check that no host row access meets a stall
  host_access_in_stall: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wt_req |-> !stall_q);
  host_access_before_stall: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wt_req |=> !stall_q);

endmodule
