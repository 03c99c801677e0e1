module rtm_lane_clock (
  input  logic rx_clk_pam4,
  input  logic rx_clk_nrz,
  input  logic lane_rate,
  input  logic test_mode,
  input  logic clk_core,
  output logic rx_clk
);

  rtm_clock_switch u_switch (
    .clk_a     (rx_clk_pam4),
    .clk_b     (rx_clk_nrz),
    .select_b  (lane_rate),
    .test_mode (test_mode),
    .test_clk  (clk_core),
    .clk_out   (rx_clk)
  );

endmodule
