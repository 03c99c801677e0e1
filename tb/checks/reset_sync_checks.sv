module rtm_reset_sync_checks (
  input logic clk,
  input logic rst_in_n,
  input logic rst_out_n
);

  timeunit 1ps;
  timeprecision 1ps;

  // An output still unknown at the first edge passes, because a reset input that starts low from its
  // declaration gives the flops no falling edge to act on.
  assert property (@(posedge clk) !rst_in_n |-> (rst_out_n !== 1'b1))
    else $error("CHECK FAIL reset synchronizer %m: output released while its input reset is asserted");

  // assertion between edges, one step after the input falls
  always @(negedge rst_in_n) begin
    #1;
    assert (rst_out_n === 1'b0)
      else $error("CHECK FAIL reset synchronizer %m: output not asserted at once by its input reset");
  end

  // release on a clock edge only
  realtime last_edge = -1.0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(posedge rst_out_n) begin
    assert ($realtime == last_edge)
      else $error("CHECK FAIL reset synchronizer %m: output released between clock edges");
  end

endmodule
