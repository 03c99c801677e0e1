module rtm_toggle_sync (
  input  logic clk,
  input  logic hold,
  input  logic toggle_in,
  output logic pulse
);

  // hold is high while either side is in reset; the receiver then follows the sender's level, so no false event is seen
  logic synced;
  logic seen;

  rtm_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (toggle_in),
    .q     (synced)
  );

  always_ff @(posedge clk) begin
    seen <= synced;
  end

  assign pulse = !hold && (synced != seen);

endmodule
