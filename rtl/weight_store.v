// Weight store and row gather

module weight_store (
  input          clk,
  input          clk_free,
  input          rst,
  input          stall_q,
  input          scan_en,
  input          stall_release,
  input          iss_valid,
  input  [2:0]   iss_macro,
  input  [7:0]   iss_row,
  input          wt_req,
  input          wt_write,
  input  [2:0]   wt_macro,
  input  [7:0]   wt_row,
  input  [255:0] wt_wdata,
  output [255:0] row_data,
  output         wt_rvalid
);

  wire [7:0]    read_flag;
  wire [2047:0] macro_data;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : port
      localparam [2:0] INDEX = m;

      wire       engine_hit;
      wire       host_hit;
      wire       macro_ce;
      wire       macro_we;
      wire [7:0] macro_addr;

      reg        ce_q;
      reg        we_q;
      reg  [7:0] addr_q;
      reg        read_q;
      reg  [7:0] read_addr_q;

      assign engine_hit = iss_valid & (iss_macro == INDEX);
      assign host_hit   = wt_req & (wt_macro == INDEX);

      // Load pin registers
      always @(posedge clk) begin
        if (rst) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= engine_hit | host_hit;
          we_q <= host_hit & wt_write & ~engine_hit;
        end
      end

      wire clk_addr;

      group_gate u_gate_addr (
        .clk         (clk),
        .enable      (engine_hit | host_hit),
        .scan_enable (scan_en),
        .stall       (stall_q),
        .gated_clk   (clk_addr)
      );

      always @(posedge clk_addr) begin
        addr_q <= engine_hit ? iss_row : wt_row;
      end

      // Remember the read issued at the last edge
      always @(posedge clk) begin
        if (rst)
          read_q <= 1'b0;
        else
          read_q <= ce_q & ~we_q;
      end

      wire clk_read_addr;

      group_gate u_gate_read_addr (
        .clk         (clk),
        .enable      (ce_q & ~we_q),
        .scan_enable (scan_en),
        .stall       (stall_q),
        .gated_clk   (clk_read_addr)
      );

      always @(posedge clk_read_addr) begin
        read_addr_q <= addr_q;
      end

      // Drive the macro pins
      // While stalled the enable is off, but in the stall's last cycle the
      // last read is issued again, because the gather stage captures rd_out
      // only after the stall and the macro drives X after an idle edge.
      // The write row comes straight from the host port's wt_wdata, which is
      // held from its capture until the next request, and that request can
      // only be captured after the write.
      assign macro_ce   = stall_q ? (stall_release & read_q) : ce_q;
      assign macro_we   = we_q & ~stall_q;
      assign macro_addr = stall_release ? read_addr_q : addr_q;

      sram_weight sram (
        .clk   (clk_free),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (wt_wdata),
        .rdata (macro_data[256*m +: 256])
      );

      assign read_flag[m] = read_q;

      // Check that the row written is the one the host port requested
      host_row_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        macro_we |-> (wt_wdata === $past(wt_wdata)));
    end
  endgenerate

  // Select within each macro pair
  // Masking by the read flags keeps the X of an idle macro out of the row.
  wire [255:0] pair0_select;
  wire [255:0] pair1_select;
  wire [255:0] pair2_select;
  wire [255:0] pair3_select;

  assign pair0_select = (macro_data[0*256 +: 256] & {256{read_flag[0]}}) | (macro_data[1*256 +: 256] & {256{read_flag[1]}});
  assign pair1_select = (macro_data[2*256 +: 256] & {256{read_flag[2]}}) | (macro_data[3*256 +: 256] & {256{read_flag[3]}});
  assign pair2_select = (macro_data[4*256 +: 256] & {256{read_flag[4]}}) | (macro_data[5*256 +: 256] & {256{read_flag[5]}});
  assign pair3_select = (macro_data[6*256 +: 256] & {256{read_flag[6]}}) | (macro_data[7*256 +: 256] & {256{read_flag[7]}});

  reg [255:0] gather_pair0_q;
  reg [255:0] gather_pair1_q;
  reg [255:0] gather_pair2_q;
  reg [255:0] gather_pair3_q;
  reg [255:0] row_data_q;

  always @(posedge clk) begin
    gather_pair0_q <= pair0_select;
    gather_pair1_q <= pair1_select;
    gather_pair2_q <= pair2_select;
    gather_pair3_q <= pair3_select;
  end

  // Merge the pairs
  always @(posedge clk) begin
    row_data_q <= gather_pair0_q | gather_pair1_q | gather_pair2_q | gather_pair3_q;
  end

  assign row_data = row_data_q;

  // Track host reads to the row output
  reg [3:0] host_read_q;

  always @(posedge clk) begin
    if (rst)
      host_read_q <= 4'b0;
    else
      host_read_q <= {host_read_q[2:0], wt_req & ~wt_write};
  end

  assign wt_rvalid = host_read_q[3];

endmodule
