module rtm_lane_scan_tb #(
  parameter int CHAINS = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SCAN_HALF_PERIOD = 5000;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #SCAN_HALF_PERIOD scan_clk = !scan_clk;

  // shift mode: receive clocks blocked, the core clock is the scan clock
  rtm_lane dut (
    .rx_clk_pam4   (1'b0),
    .rx_clk_nrz    (1'b0),
    .rx_rst_n      (1'b1),
    .rx_valid      (1'b0),
    .rx_data       (64'd0),
    .tx_valid      (),
    .tx_data       (),
    .clk_core      (scan_clk),
    .core_rst_n    (1'b1),
    .lane_id       (3'd0),
    .lane_rate     (1'b0),
    .cfg_enable    (1'b0),
    .rxc_valid     (),
    .rxc_kind      (),
    .rxc_data      (),
    .rxc_skp_count (),
    .txc_valid     (1'b0),
    .txc_kind      (2'd0),
    .txc_data      (64'd0),
    .dsk_ready     (),
    .dsk_marker    (),
    .dsk_head      (),
    .dsk_fill      (),
    .dsk_error     (),
    .dsk_pop       (1'b0),
    .dsk_flush     (1'b0),
    .dsk_skip      (1'b0),
    .dsk_blame     (1'b0),
    .sts_locked    (),
    .sts_realign   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
