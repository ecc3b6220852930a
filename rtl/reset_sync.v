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
  // Every reset in the core is synchronous, so this register is an ordinary
  // scan flop. In test mode it is held clear, so that a capture cycle never
  // resets the state that the chains have loaded, and rst_n reaches nothing
  // but the synchronizer.
  always @(posedge clk) begin
    rst <= rst_next & ~test_mode;
  end

endmodule
