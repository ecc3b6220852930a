// Register group clock gate

module group_gate (
  input  clk,
  input  enable,
  input  scan_enable,
  input  stall,
  output gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

  // Check that no edge passes while the region's stall copy is set
  // The stall input is read by this check alone, and is tied low for groups
  // that the stall must not freeze. A group clocked from its region's gated
  // clock passes this by construction, and one on the free clock only if its
  // enable carries the stall term.
  group_closed_in_stall: assert property (@(posedge gated_clk) disable iff (scan_enable !== 1'b0)
    stall !== 1'b1);

endmodule
