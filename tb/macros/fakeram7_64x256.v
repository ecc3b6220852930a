// Frame buffer macro model

module fakeram7_64x256 (
  input            clk,
  input            ce_in,
  input            we_in,
  input  [5:0]     addr_in,
  input  [255:0]   wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      // An unknown enable, write enable or address may hit any row, so the
      // whole array is lost.
      for (row = 0; row < 64; row = row + 1)
        mem[row] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
