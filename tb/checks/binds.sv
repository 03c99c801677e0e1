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

bind amur_rtm amur_rtm_crossing_checks u_crossing_checks (
  .bus_clk           (clk_bus),
  .core_clk          (clk_core),
  .bus_rst_n         (hresetn),
  .core_rst_n        (top_rst_n),
  .link_active       (link_active),
  .link_synced       (link_synced),
  .fifo_target_in    (bus_fifo_target),
  .correct_enable_in (bus_correct_enable),
  .snap_req          (snap_req),
  .snap_clear        (snap_clear),
  .snap_ack          (snap_ack),
  .req_stage1        (u_counters.u_sync_req.stage1),
  .req_synced        (u_counters.req_synced),
  .ack_pending       (u_counters.ack_pending),
  .capture           (u_counters.capture)
);
