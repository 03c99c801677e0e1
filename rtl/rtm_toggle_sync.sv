module rtm_toggle_sync (
  input  logic clk,
  input  logic hold,
  input  logic toggle_in,
  output logic pulse
);

  // Hold is high while either side is in reset, and the receiver then follows the sender's level. A sender
  // may clear its toggle as late as the cycle in which it returns, and that level can arrive up to two cycles
  // after the receiver sees it back, so the receiver keeps following for three cycles after hold falls.
  logic       synced;
  logic       seen;
  logic [2:0] hold_history;

  rtm_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (toggle_in),
    .q     (synced)
  );

  always_ff @(posedge clk) begin
    seen         <= synced;
    hold_history <= {hold_history[1:0], hold};
  end

  assign pulse = !hold && !(|hold_history) && (synced != seen);

endmodule
