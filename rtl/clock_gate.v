// Region clock gate

module clock_gate (
  input  clk,
  input  enable,
  input  scan_enable,
  output gated_clk
);

  // An x4 gate drives the first level of a tree of about 300 flops.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
