// Core reset synchronizer

module reset_sync (
  input      clk,
  input      rst_n,
  input      test_mode,
  output     rst_next,
  output reg rst
);

  wire released;

  // Synchronize both edges of rst_n
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (released)
  );

  assign rst_next = ~released;

  // Reset register
  // Scan shift drives rst_n from the tester, so test_mode takes it around the synchronizer.
  always @(posedge clk) begin
    if (test_mode)
      rst <= ~rst_n;
    else
      rst <= rst_next;
  end

endmodule
