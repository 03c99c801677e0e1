module rtm_clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  input  logic test_mode,
  input  logic test_clk,
  output logic clk_out
);

  // each side enables itself only once the other side's enable has been seen low in its own domain
  logic select_b_in_a;
  logic select_b_in_b;
  logic enable_b_in_a;
  logic enable_a_in_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic switched;

  rtm_sync #(.WIDTH(2)) u_sync_a (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     ({select_b, enable_b}),
    .q     ({select_b_in_a, enable_b_in_a})
  );

  rtm_sync #(.WIDTH(2)) u_sync_b (
    .clk   (clk_b),
    .rst_n (1'b1),
    .d     ({select_b, enable_a}),
    .q     ({select_b_in_b, enable_a_in_b})
  );

  always_ff @(posedge clk_a) begin
    enable_a <= !select_b_in_a && !enable_b_in_a;
  end

  always_ff @(posedge clk_b) begin
    enable_b <= select_b_in_b && !enable_a_in_b;
  end

  ICGx1_ASAP7_75t_R u_gate_a (
    .CLK  (clk_a),
    .ENA  (enable_a),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx1_ASAP7_75t_R u_gate_b (
    .CLK  (clk_b),
    .ENA  (enable_b),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  // output stage: OR2 then the test bypass, each with rise and fall delays within a few ps
  OR2x2_ASAP7_75t_R u_merge (
    .A (gated_a),
    .B (gated_b),
    .Y (switched)
  );

  rtm_test_clock_mux u_bypass (
    .func_clk  (switched),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

endmodule
