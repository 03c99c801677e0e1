module rtm_core_clock (
  input  logic clk_core_a,
  input  logic clk_core_b,
  input  logic rate_select,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_clk,
  output logic clk_core,
  output logic clk_bus,
  output logic lane_rst_n,
  output logic top_rst_n
);

  // core clock switch
  rtm_clock_switch u_switch (
    .clk_a     (clk_core_a),
    .clk_b     (clk_core_b),
    .select_b  (rate_select),
    .test_mode (test_mode),
    .test_clk  (scan_clk),
    .clk_out   (clk_core)
  );

  // bus clock bypass
  rtm_test_clock_mux u_bus_bypass (
    .func_clk  (hclk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_bus)
  );

  // core reset distribution
  // each partition registers lane_rst_n once more, so the top's own copy takes one extra stage
  logic core_rst_synced_n;

  rtm_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_synced_n)
  );

  always_ff @(posedge clk_core) begin
    lane_rst_n <= core_rst_synced_n;
    top_rst_n  <= lane_rst_n;
  end

endmodule
