// Handshake receiver

module cdc_receive (
  input      clk,
  input      reset,
  input      req_in,
  input      accept,
  output reg ack,
  output     request,
  output     pending
);

  // Synchronize the request
  sync_2ff u_req_sync (
    .clk      (clk),
    .data_in  (req_in),
    .data_out (request)
  );

  // Four-phase acknowledge
  // A request that was withdrawn before it was accepted gets no acknowledge.
  always @(posedge clk) begin
    if (reset)
      ack <= 1'b0;
    else if (accept & request)
      ack <= 1'b1;
    else if (~request)
      ack <= 1'b0;
  end

  assign pending = request & ~ack;

endmodule
