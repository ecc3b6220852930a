// Engine stall register and its copies

module stall_gen (
  input            clk,
  input            rst,
  input            run,
  input            wait_frame,
  input            frame_ready,
  input            fifo_almost_full,
  output reg       stall_q,
  output           stall_release,
  output reg [3:0] stall_lane_q,
  output reg       stall_gather_q,
  output reg       stall_operand_q,
  output reg       stall_cell_q,
  output reg       stall_control_q
);

  wire stall_wanted;
  wire stall_next;

  reg  stall_hold_q;

  // Combine the registered conditions
  assign stall_wanted = run & (fifo_almost_full | (wait_frame & ~frame_ready));

  // Hold every stall for a second cycle. The macros replay their last read
  // in the stall's last cycle, so the enables must stay frozen for at least
  // one cycle before it.
  assign stall_next = stall_wanted | stall_hold_q;

  // Load every copy from the same next value
  always @(posedge clk) begin
    if (rst) begin
      stall_q         <= 1'b0;
      stall_hold_q    <= 1'b0;
      stall_lane_q    <= 4'b0;
      stall_gather_q  <= 1'b0;
      stall_operand_q <= 1'b0;
      stall_cell_q    <= 1'b0;
      stall_control_q <= 1'b0;
    end else begin
      stall_q         <= stall_next;
      stall_hold_q    <= stall_next & ~stall_q;
      stall_lane_q    <= {4{stall_next}};
      stall_gather_q  <= stall_next;
      stall_operand_q <= stall_next;
      stall_cell_q    <= stall_next;
      stall_control_q <= stall_next;
    end
  end

  assign stall_release = stall_q & ~stall_next;

  // Check that the copies agree
  always @(posedge clk) begin
    if (!rst) begin
      assert (stall_lane_q == {4{stall_q}});
      assert (stall_gather_q == stall_q && stall_operand_q == stall_q);
      assert (stall_cell_q == stall_q && stall_control_q == stall_q);
    end
  end

endmodule
