module amur_rtm_scan_tb #(
  parameter int CHAINS = 40
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SCAN_HALF_PERIOD = 5000;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #SCAN_HALF_PERIOD scan_clk = !scan_clk;

  // shift mode: every functional clock blocked, resets released, bus idle
  amur_rtm dut (
    .rx0_clk_pam4 (1'b0),
    .rx0_clk_nrz  (1'b0),
    .rx0_rst_n    (1'b1),
    .rx0_valid    (1'b0),
    .rx0_data     (64'd0),
    .tx0_valid    (),
    .tx0_data     (),
    .rx1_clk_pam4 (1'b0),
    .rx1_clk_nrz  (1'b0),
    .rx1_rst_n    (1'b1),
    .rx1_valid    (1'b0),
    .rx1_data     (64'd0),
    .tx1_valid    (),
    .tx1_data     (),
    .rx2_clk_pam4 (1'b0),
    .rx2_clk_nrz  (1'b0),
    .rx2_rst_n    (1'b1),
    .rx2_valid    (1'b0),
    .rx2_data     (64'd0),
    .tx2_valid    (),
    .tx2_data     (),
    .rx3_clk_pam4 (1'b0),
    .rx3_clk_nrz  (1'b0),
    .rx3_rst_n    (1'b1),
    .rx3_valid    (1'b0),
    .rx3_data     (64'd0),
    .tx3_valid    (),
    .tx3_data     (),
    .rx4_clk_pam4 (1'b0),
    .rx4_clk_nrz  (1'b0),
    .rx4_rst_n    (1'b1),
    .rx4_valid    (1'b0),
    .rx4_data     (64'd0),
    .tx4_valid    (),
    .tx4_data     (),
    .rx5_clk_pam4 (1'b0),
    .rx5_clk_nrz  (1'b0),
    .rx5_rst_n    (1'b1),
    .rx5_valid    (1'b0),
    .rx5_data     (64'd0),
    .tx5_valid    (),
    .tx5_data     (),
    .rx6_clk_pam4 (1'b0),
    .rx6_clk_nrz  (1'b0),
    .rx6_rst_n    (1'b1),
    .rx6_valid    (1'b0),
    .rx6_data     (64'd0),
    .tx6_valid    (),
    .tx6_data     (),
    .rx7_clk_pam4 (1'b0),
    .rx7_clk_nrz  (1'b0),
    .rx7_rst_n    (1'b1),
    .rx7_valid    (1'b0),
    .rx7_data     (64'd0),
    .tx7_valid    (),
    .tx7_data     (),
    .clk_core_a     (1'b0),
    .clk_core_b     (1'b0),
    .core_rst_n     (1'b1),
    .hclk           (1'b0),
    .hresetn        (1'b1),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hrdata         (),
    .hreadyout      (),
    .hresp          (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_clk       (scan_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
