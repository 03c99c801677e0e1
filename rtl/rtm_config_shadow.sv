module rtm_config_shadow (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_live,
  input  logic [5:0] fifo_target_in,
  input  logic       correct_enable_in,
  output logic [5:0] cfg_fifo_target,
  output logic       cfg_correct_enable
);

  // the copies load only while the link is down, so neither a bus reset nor a write under traffic reaches
  // them; the bus side raises the enable a cycle after any configuration write, so the last load is settled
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
