bind rtm_reset_sync rtm_reset_sync_checks u_reset_sync_checks (
  .clk       (clk),
  .rst_in_n  (rst_in_n),
  .rst_out_n (rst_out_n)
);

bind rtm_cdc_fifo rtm_cdc_fifo_checks u_cdc_fifo_checks (
  .wr_clk     (wr_clk),
  .rd_clk     (rd_clk),
  .read_run   (read_run),
  .rd_linked  (rd_linked),
  .write_run  (write_run),
  .write_gray (write_gray),
  .read_gray  (read_gray)
);
