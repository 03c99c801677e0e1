module rtm_config_shadow (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_live,
  input  logic [5:0] fifo_target_in,
  input  logic       correct_enable_in,
  output logic [5:0] cfg_fifo_target,
  output logic       cfg_correct_enable
);

  // The copies load while the synchronized link enable is low, also for two cycles after a core reset. Their
  // inputs are held on the bus side from a cycle before the link enable rises until it falls, so every load
  // under an enabled link takes settled values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_fifo_target    <= 6'd8;
      cfg_correct_enable <= 1'b1;
    end else if (!link_live) begin
      cfg_fifo_target    <= fifo_target_in;
      cfg_correct_enable <= correct_enable_in;
    end
  end

endmodule
