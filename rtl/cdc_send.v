// Handshake sender

module cdc_send #(
  parameter RESET_REQUEST = 1'b0
) (
  input      clk,
  input      reset,
  input      start,
  input      abandon,
  input      ack_in,
  output reg req,
  output     ready,
  output     done
);

  wire ack;

  // Synchronize the acknowledge
  sync_2ff u_ack_sync (
    .clk      (clk),
    .data_in  (ack_in),
    .data_out (ack)
  );

  // Four-phase request
  always @(posedge clk) begin
    if (reset)
      req <= RESET_REQUEST;
    else if (start)
      req <= 1'b1;
    else if (done | abandon)
      req <= 1'b0;
  end

  assign ready = ~req & ~ack;
  assign done  = req & ack;

endmodule
