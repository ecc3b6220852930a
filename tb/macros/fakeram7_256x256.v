// Weight macro model

module fakeram7_256x256 (
  input            clk,
  input            ce_in,
  input            we_in,
  input  [7:0]     addr_in,
  input  [255:0]   wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      // An unknown enable, write enable or address may hit any row, so the
      // whole array is lost.
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // Check that every enable is an access
  // The rows of a pass are read in rising order, the repeat of a read in a stall's last cycle follows a
  // stall cycle with the enable low, and host accesses come a handshake apart. An enable for the same row
  // in two cycles in a row is therefore an access that nothing issued. Scan shifts drive the pins with
  // scan data, so the check runs only in testbench runs (+test=), from the 16th edge on, after the reset
  // that they apply from time 0.
  reg       checking;
  integer   edges = 0;
  reg       last_ce = 1'b0;
  reg [7:0] last_addr = 8'd0;

  initial checking = $test$plusargs("test=");

  always @(posedge clk) begin
    if (checking && edges >= 16 && last_ce && ce_in === 1'b1 && addr_in === last_addr)
      $error("row %0d enabled in two cycles in a row, we_in %b", addr_in, we_in);
    if (edges < 16)
      edges <= edges + 1;
    last_ce <= ce_in === 1'b1;
    last_addr <= addr_in;
  end

endmodule
