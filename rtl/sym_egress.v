// Symbol stream egress

module sym_egress (
  input         clk,
  input         rst,
  input         scan_en,
  input         rst_next,
  input         stall_q,
  input         push,
  input  [31:0] push_data,
  input         push_last,
  output reg    almost_full_q,
  output        sym_valid,
  input         sym_ready,
  output [31:0] sym_data,
  output        sym_last
);

  // Output register and a ring of three behind it
  // The ring entries load on clocks of their own and share a flat vector.
  reg  [32:0] out_q;
  reg  [98:0] store_q;
  reg  [1:0]  head_q;
  reg  [1:0]  tail_q;
  reg  [2:0]  count_q;
  reg         sym_valid_q;

  wire        push_accept;
  wire        pop;
  wire        store_empty;
  wire        bypass;
  wire [2:0]  count_next;
  wire [32:0] word;
  wire [32:0] head_word;

  assign push_accept = push & ~stall_q;
  assign pop         = sym_valid_q & sym_ready;
  assign store_empty = (count_q < 3'd2);
  assign bypass      = pop & store_empty;
  assign count_next  = count_q + {2'd0, push_accept} - {2'd0, pop};
  assign word        = {push_last, push_data};
  assign head_word   = (head_q == 2'd0) ? store_q[32:0] : ((head_q == 2'd1) ? store_q[65:33] : store_q[98:66]);

  // Load the output register
  // sym_ready comes late from across the die, so it only opens the output
  // register's gate, selects its next word and moves the ring pointers.
  wire clk_out;

  group_gate u_gate_out (
    .clk         (clk),
    .enable      (rst | pop | (push_accept & (count_q == 3'd0))),
    .scan_enable (scan_en),
    .stall       (1'b0),
    .gated_clk   (clk_out)
  );

  always @(posedge clk_out) begin
    if (rst)
      out_q <= 33'd0;
    else if (pop & ~store_empty)
      out_q <= head_word;
    else
      out_q <= word;
  end

  // Write behind the output register
  // A push into a nonempty FIFO always writes the ring. When the output
  // register takes that word directly, the tail stays and the entry is
  // written again by the next push.
  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : ring
      wire clk_store;

      group_gate u_gate_store (
        .clk         (clk),
        .enable      (push_accept & (count_q != 3'd0) & (tail_q == entry)),
        .scan_enable (scan_en),
        .stall       (stall_q),
        .gated_clk   (clk_store)
      );

      always @(posedge clk_store) begin
        store_q[33*entry +: 33] <= word;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
    end else begin
      if (pop & ~store_empty)
        head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
      if (push_accept & (count_q != 3'd0) & ~bypass)
        tail_q <= (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
    end
  end

  // Count the words
  always @(posedge clk) begin
    if (rst)
      count_q <= 3'd0;
    else
      count_q <= count_next;
  end

  always @(posedge clk) begin
    if (rst)
      almost_full_q <= 1'b0;
    else
      almost_full_q <= (count_next >= 3'd3);
  end

  // Register the valid
  // sym_valid takes the synchronizer output so that it is already low in
  // the first cycle of a core reset.
  always @(posedge clk) begin
    sym_valid_q <= ~rst_next & ~rst & (count_next != 3'd0);
  end

  assign sym_valid = sym_valid_q;
  assign sym_data  = out_q[31:0];
  assign sym_last  = out_q[32];

  // Check for overflow
  always @(posedge clk) begin
    if (rst == 1'b0 && push_accept)
      assert (count_q != 3'd4);
  end

endmodule
