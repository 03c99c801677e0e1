module amur_rtm
  import rtm_pkg::*;
(
  input  logic                   rx0_clk_pam4,
  input  logic                   rx0_clk_nrz,
  input  logic                   rx0_rst_n,
  input  logic                   rx0_valid,
  input  logic [63:0]            rx0_data,
  output logic                   tx0_valid,
  output logic [63:0]            tx0_data,
  input  logic                   rx1_clk_pam4,
  input  logic                   rx1_clk_nrz,
  input  logic                   rx1_rst_n,
  input  logic                   rx1_valid,
  input  logic [63:0]            rx1_data,
  output logic                   tx1_valid,
  output logic [63:0]            tx1_data,
  input  logic                   rx2_clk_pam4,
  input  logic                   rx2_clk_nrz,
  input  logic                   rx2_rst_n,
  input  logic                   rx2_valid,
  input  logic [63:0]            rx2_data,
  output logic                   tx2_valid,
  output logic [63:0]            tx2_data,
  input  logic                   rx3_clk_pam4,
  input  logic                   rx3_clk_nrz,
  input  logic                   rx3_rst_n,
  input  logic                   rx3_valid,
  input  logic [63:0]            rx3_data,
  output logic                   tx3_valid,
  output logic [63:0]            tx3_data,
  input  logic                   rx4_clk_pam4,
  input  logic                   rx4_clk_nrz,
  input  logic                   rx4_rst_n,
  input  logic                   rx4_valid,
  input  logic [63:0]            rx4_data,
  output logic                   tx4_valid,
  output logic [63:0]            tx4_data,
  input  logic                   rx5_clk_pam4,
  input  logic                   rx5_clk_nrz,
  input  logic                   rx5_rst_n,
  input  logic                   rx5_valid,
  input  logic [63:0]            rx5_data,
  output logic                   tx5_valid,
  output logic [63:0]            tx5_data,
  input  logic                   rx6_clk_pam4,
  input  logic                   rx6_clk_nrz,
  input  logic                   rx6_rst_n,
  input  logic                   rx6_valid,
  input  logic [63:0]            rx6_data,
  output logic                   tx6_valid,
  output logic [63:0]            tx6_data,
  input  logic                   rx7_clk_pam4,
  input  logic                   rx7_clk_nrz,
  input  logic                   rx7_rst_n,
  input  logic                   rx7_valid,
  input  logic [63:0]            rx7_data,
  output logic                   tx7_valid,
  output logic [63:0]            tx7_data,
  input  logic                   clk_core_a,
  input  logic                   clk_core_b,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk,
  // the top's own chains are stitched after placement, so their inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // slice whose input register feeds the strobe hold and the SKP regeneration, next to the centre
  localparam int PROBE_LANE = 3;

  // core clock and resets
  logic clk_core;
  logic clk_bus;
  logic lane_rst_n;
  logic top_rst_n;
  logic rate_select;

  rtm_core_clock u_core_clock (
    .clk_core_a  (clk_core_a),
    .clk_core_b  (clk_core_b),
    .rate_select (rate_select),
    .hclk        (hclk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_clk    (scan_clk),
    .clk_core    (clk_core),
    .clk_bus     (clk_bus),
    .lane_rst_n  (lane_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // register block
  logic         link_active;
  logic         bus_correct_enable;
  logic [5:0]   bus_fifo_target;
  logic [7:0]   locked_seen;
  logic         aligned;
  logic         snap_req;
  logic         snap_clear;
  logic         snap_ack;
  logic [287:0] snap_data;

  rtm_regs u_regs (
    .hclk               (clk_bus),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .sts_locked         (locked_seen),
    .sts_aligned        (aligned),
    .link_active        (link_active),
    .rate_select        (rate_select),
    .cfg_correct_enable (bus_correct_enable),
    .cfg_fifo_target    (bus_fifo_target),
    .snap_req           (snap_req),
    .snap_clear         (snap_clear),
    .snap_ack           (snap_ack),
    .snap_data          (snap_data)
  );

  // link enable in the core domain, matched to the partitions' own copy
  logic link_synced;
  logic centre_rst_n;

  rtm_sync #(.WIDTH(1)) u_link_sync (
    .clk   (clk_core),
    .rst_n (top_rst_n),
    .d     (link_active),
    .q     (link_synced)
  );

  assign centre_rst_n = top_rst_n && link_synced;

  // core copies of the configuration
  logic [5:0] cfg_fifo_target;
  logic       cfg_correct_enable;

  rtm_config_shadow u_config (
    .clk                (clk_core),
    .rst_n              (top_rst_n),
    .link_live          (link_synced),
    .fifo_target_in     (bus_fifo_target),
    .correct_enable_in  (bus_correct_enable),
    .cfg_fifo_target    (cfg_fifo_target),
    .cfg_correct_enable (cfg_correct_enable)
  );

  // partition interface
  logic [7:0]       rxc_valid;
  logic [7:0][1:0]  rxc_kind;
  logic [7:0][63:0] rxc_data;
  logic [7:0][2:0]  rxc_skp_count;
  logic [7:0]       txc_valid;
  logic [7:0][1:0]  txc_kind;
  logic [7:0][63:0] txc_data;
  logic [7:0]       dsk_ready;
  logic [7:0]       dsk_marker;
  logic [7:0][4:0]  dsk_head;
  logic [7:0][4:0]  dsk_fill;
  logic [7:0]       dsk_error;
  logic             dsk_pop;
  logic [7:0]       dsk_flush;
  logic [7:0]       dsk_skip;
  logic [7:0]       dsk_blame;
  logic [7:0]       sts_locked;
  logic [7:0]       sts_realign;

  // lane partitions
  rtm_lane u_lane0 (
    .rx_clk_pam4   (rx0_clk_pam4),
    .rx_clk_nrz    (rx0_clk_nrz),
    .rx_rst_n      (rx0_rst_n),
    .rx_valid      (rx0_valid),
    .rx_data       (rx0_data),
    .tx_valid      (tx0_valid),
    .tx_data       (tx0_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd0),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[0]),
    .rxc_kind      (rxc_kind[0]),
    .rxc_data      (rxc_data[0]),
    .rxc_skp_count (rxc_skp_count[0]),
    .txc_valid     (txc_valid[0]),
    .txc_kind      (txc_kind[0]),
    .txc_data      (txc_data[0]),
    .dsk_ready     (dsk_ready[0]),
    .dsk_marker    (dsk_marker[0]),
    .dsk_head      (dsk_head[0]),
    .dsk_fill      (dsk_fill[0]),
    .dsk_error     (dsk_error[0]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[0]),
    .dsk_skip      (dsk_skip[0]),
    .dsk_blame     (dsk_blame[0]),
    .sts_locked    (sts_locked[0]),
    .sts_realign   (sts_realign[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane1 (
    .rx_clk_pam4   (rx1_clk_pam4),
    .rx_clk_nrz    (rx1_clk_nrz),
    .rx_rst_n      (rx1_rst_n),
    .rx_valid      (rx1_valid),
    .rx_data       (rx1_data),
    .tx_valid      (tx1_valid),
    .tx_data       (tx1_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd1),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[1]),
    .rxc_kind      (rxc_kind[1]),
    .rxc_data      (rxc_data[1]),
    .rxc_skp_count (rxc_skp_count[1]),
    .txc_valid     (txc_valid[1]),
    .txc_kind      (txc_kind[1]),
    .txc_data      (txc_data[1]),
    .dsk_ready     (dsk_ready[1]),
    .dsk_marker    (dsk_marker[1]),
    .dsk_head      (dsk_head[1]),
    .dsk_fill      (dsk_fill[1]),
    .dsk_error     (dsk_error[1]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[1]),
    .dsk_skip      (dsk_skip[1]),
    .dsk_blame     (dsk_blame[1]),
    .sts_locked    (sts_locked[1]),
    .sts_realign   (sts_realign[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[4 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane2 (
    .rx_clk_pam4   (rx2_clk_pam4),
    .rx_clk_nrz    (rx2_clk_nrz),
    .rx_rst_n      (rx2_rst_n),
    .rx_valid      (rx2_valid),
    .rx_data       (rx2_data),
    .tx_valid      (tx2_valid),
    .tx_data       (tx2_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd2),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[2]),
    .rxc_kind      (rxc_kind[2]),
    .rxc_data      (rxc_data[2]),
    .rxc_skp_count (rxc_skp_count[2]),
    .txc_valid     (txc_valid[2]),
    .txc_kind      (txc_kind[2]),
    .txc_data      (txc_data[2]),
    .dsk_ready     (dsk_ready[2]),
    .dsk_marker    (dsk_marker[2]),
    .dsk_head      (dsk_head[2]),
    .dsk_fill      (dsk_fill[2]),
    .dsk_error     (dsk_error[2]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[2]),
    .dsk_skip      (dsk_skip[2]),
    .dsk_blame     (dsk_blame[2]),
    .sts_locked    (sts_locked[2]),
    .sts_realign   (sts_realign[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[8 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane3 (
    .rx_clk_pam4   (rx3_clk_pam4),
    .rx_clk_nrz    (rx3_clk_nrz),
    .rx_rst_n      (rx3_rst_n),
    .rx_valid      (rx3_valid),
    .rx_data       (rx3_data),
    .tx_valid      (tx3_valid),
    .tx_data       (tx3_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd3),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[3]),
    .rxc_kind      (rxc_kind[3]),
    .rxc_data      (rxc_data[3]),
    .rxc_skp_count (rxc_skp_count[3]),
    .txc_valid     (txc_valid[3]),
    .txc_kind      (txc_kind[3]),
    .txc_data      (txc_data[3]),
    .dsk_ready     (dsk_ready[3]),
    .dsk_marker    (dsk_marker[3]),
    .dsk_head      (dsk_head[3]),
    .dsk_fill      (dsk_fill[3]),
    .dsk_error     (dsk_error[3]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[3]),
    .dsk_skip      (dsk_skip[3]),
    .dsk_blame     (dsk_blame[3]),
    .sts_locked    (sts_locked[3]),
    .sts_realign   (sts_realign[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[12 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane4 (
    .rx_clk_pam4   (rx4_clk_pam4),
    .rx_clk_nrz    (rx4_clk_nrz),
    .rx_rst_n      (rx4_rst_n),
    .rx_valid      (rx4_valid),
    .rx_data       (rx4_data),
    .tx_valid      (tx4_valid),
    .tx_data       (tx4_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd4),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[4]),
    .rxc_kind      (rxc_kind[4]),
    .rxc_data      (rxc_data[4]),
    .rxc_skp_count (rxc_skp_count[4]),
    .txc_valid     (txc_valid[4]),
    .txc_kind      (txc_kind[4]),
    .txc_data      (txc_data[4]),
    .dsk_ready     (dsk_ready[4]),
    .dsk_marker    (dsk_marker[4]),
    .dsk_head      (dsk_head[4]),
    .dsk_fill      (dsk_fill[4]),
    .dsk_error     (dsk_error[4]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[4]),
    .dsk_skip      (dsk_skip[4]),
    .dsk_blame     (dsk_blame[4]),
    .sts_locked    (sts_locked[4]),
    .sts_realign   (sts_realign[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[16 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane5 (
    .rx_clk_pam4   (rx5_clk_pam4),
    .rx_clk_nrz    (rx5_clk_nrz),
    .rx_rst_n      (rx5_rst_n),
    .rx_valid      (rx5_valid),
    .rx_data       (rx5_data),
    .tx_valid      (tx5_valid),
    .tx_data       (tx5_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd5),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[5]),
    .rxc_kind      (rxc_kind[5]),
    .rxc_data      (rxc_data[5]),
    .rxc_skp_count (rxc_skp_count[5]),
    .txc_valid     (txc_valid[5]),
    .txc_kind      (txc_kind[5]),
    .txc_data      (txc_data[5]),
    .dsk_ready     (dsk_ready[5]),
    .dsk_marker    (dsk_marker[5]),
    .dsk_head      (dsk_head[5]),
    .dsk_fill      (dsk_fill[5]),
    .dsk_error     (dsk_error[5]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[5]),
    .dsk_skip      (dsk_skip[5]),
    .dsk_blame     (dsk_blame[5]),
    .sts_locked    (sts_locked[5]),
    .sts_realign   (sts_realign[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[20 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane6 (
    .rx_clk_pam4   (rx6_clk_pam4),
    .rx_clk_nrz    (rx6_clk_nrz),
    .rx_rst_n      (rx6_rst_n),
    .rx_valid      (rx6_valid),
    .rx_data       (rx6_data),
    .tx_valid      (tx6_valid),
    .tx_data       (tx6_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd6),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[6]),
    .rxc_kind      (rxc_kind[6]),
    .rxc_data      (rxc_data[6]),
    .rxc_skp_count (rxc_skp_count[6]),
    .txc_valid     (txc_valid[6]),
    .txc_kind      (txc_kind[6]),
    .txc_data      (txc_data[6]),
    .dsk_ready     (dsk_ready[6]),
    .dsk_marker    (dsk_marker[6]),
    .dsk_head      (dsk_head[6]),
    .dsk_fill      (dsk_fill[6]),
    .dsk_error     (dsk_error[6]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[6]),
    .dsk_skip      (dsk_skip[6]),
    .dsk_blame     (dsk_blame[6]),
    .sts_locked    (sts_locked[6]),
    .sts_realign   (sts_realign[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[24 +: LANE_SCAN_CHAINS])
  );

  rtm_lane u_lane7 (
    .rx_clk_pam4   (rx7_clk_pam4),
    .rx_clk_nrz    (rx7_clk_nrz),
    .rx_rst_n      (rx7_rst_n),
    .rx_valid      (rx7_valid),
    .rx_data       (rx7_data),
    .tx_valid      (tx7_valid),
    .tx_data       (tx7_data),
    .clk_core      (clk_core),
    .core_rst_n    (lane_rst_n),
    .lane_id       (3'd7),
    .lane_rate     (rate_select),
    .cfg_enable    (link_active),
    .rxc_valid     (rxc_valid[7]),
    .rxc_kind      (rxc_kind[7]),
    .rxc_data      (rxc_data[7]),
    .rxc_skp_count (rxc_skp_count[7]),
    .txc_valid     (txc_valid[7]),
    .txc_kind      (txc_kind[7]),
    .txc_data      (txc_data[7]),
    .dsk_ready     (dsk_ready[7]),
    .dsk_marker    (dsk_marker[7]),
    .dsk_head      (dsk_head[7]),
    .dsk_fill      (dsk_fill[7]),
    .dsk_error     (dsk_error[7]),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush[7]),
    .dsk_skip      (dsk_skip[7]),
    .dsk_blame     (dsk_blame[7]),
    .sts_locked    (sts_locked[7]),
    .sts_realign   (sts_realign[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[28 +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[28 +: LANE_SCAN_CHAINS])
  );

  // top chains
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // lane status registers
  logic [7:0] realign_seen;

  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      locked_seen  <= '0;
      realign_seen <= '0;
    end else begin
      locked_seen  <= sts_locked;
      realign_seen <= sts_realign;
    end
  end

  // slice buses
  logic [7:0]       in_valid;
  logic [7:0][1:0]  in_kind;
  logic [7:0][2:0]  in_skp_count;
  logic [7:0][23:0] syn_p0;
  logic [7:0][23:0] syn_p1;
  logic [7:0][63:0] ram_wr_data;
  logic [7:0][63:0] ram_rd_data;
  logic [7:0][63:0] crc_partial;
  logic [7:0][7:0]  crc_byte;

  // every slice carries the same beat strobe, and lane 0's drives the check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       crc_beat_valid;
  logic [7:0][1:0]  crc_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  // transmit requests and sram control from the centre
  logic        tx_valid;
  logic [1:0]  tx_kind;
  logic [1:0]  tx_beat;
  logic        tx_check;
  logic [2:0]  fix_valid;
  logic [17:0] fix_byte;
  logic [23:0] fix_value;
  logic        ram_wr_en;
  logic [5:0]  ram_wr_addr;
  logic        ram_rd_en;
  logic [5:0]  ram_rd_addr;

  // lane slices
  rtm_lane_slice #(.LANE(0)) u_slice0 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[0]),
    .rxc_kind       (rxc_kind[0]),
    .rxc_data       (rxc_data[0]),
    .rxc_skp_count  (rxc_skp_count[0]),
    .in_valid       (in_valid[0]),
    .in_kind        (in_kind[0]),
    .in_skp_count   (in_skp_count[0]),
    .syn_p0         (syn_p0[0]),
    .syn_p1         (syn_p1[0]),
    .ram_wr_data    (ram_wr_data[0]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[0]),
    .txc_valid      (txc_valid[0]),
    .txc_kind       (txc_kind[0]),
    .txc_data       (txc_data[0]),
    .crc_partial    (crc_partial[0]),
    .crc_byte       (crc_byte[0]),
    .crc_beat_valid (crc_beat_valid[0]),
    .crc_beat       (crc_beat[0])
  );

  rtm_lane_slice #(.LANE(1)) u_slice1 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[1]),
    .rxc_kind       (rxc_kind[1]),
    .rxc_data       (rxc_data[1]),
    .rxc_skp_count  (rxc_skp_count[1]),
    .in_valid       (in_valid[1]),
    .in_kind        (in_kind[1]),
    .in_skp_count   (in_skp_count[1]),
    .syn_p0         (syn_p0[1]),
    .syn_p1         (syn_p1[1]),
    .ram_wr_data    (ram_wr_data[1]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[1]),
    .txc_valid      (txc_valid[1]),
    .txc_kind       (txc_kind[1]),
    .txc_data       (txc_data[1]),
    .crc_partial    (crc_partial[1]),
    .crc_byte       (crc_byte[1]),
    .crc_beat_valid (crc_beat_valid[1]),
    .crc_beat       (crc_beat[1])
  );

  rtm_lane_slice #(.LANE(2)) u_slice2 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[2]),
    .rxc_kind       (rxc_kind[2]),
    .rxc_data       (rxc_data[2]),
    .rxc_skp_count  (rxc_skp_count[2]),
    .in_valid       (in_valid[2]),
    .in_kind        (in_kind[2]),
    .in_skp_count   (in_skp_count[2]),
    .syn_p0         (syn_p0[2]),
    .syn_p1         (syn_p1[2]),
    .ram_wr_data    (ram_wr_data[2]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[2]),
    .txc_valid      (txc_valid[2]),
    .txc_kind       (txc_kind[2]),
    .txc_data       (txc_data[2]),
    .crc_partial    (crc_partial[2]),
    .crc_byte       (crc_byte[2]),
    .crc_beat_valid (crc_beat_valid[2]),
    .crc_beat       (crc_beat[2])
  );

  rtm_lane_slice #(.LANE(3)) u_slice3 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[3]),
    .rxc_kind       (rxc_kind[3]),
    .rxc_data       (rxc_data[3]),
    .rxc_skp_count  (rxc_skp_count[3]),
    .in_valid       (in_valid[3]),
    .in_kind        (in_kind[3]),
    .in_skp_count   (in_skp_count[3]),
    .syn_p0         (syn_p0[3]),
    .syn_p1         (syn_p1[3]),
    .ram_wr_data    (ram_wr_data[3]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[3]),
    .txc_valid      (txc_valid[3]),
    .txc_kind       (txc_kind[3]),
    .txc_data       (txc_data[3]),
    .crc_partial    (crc_partial[3]),
    .crc_byte       (crc_byte[3]),
    .crc_beat_valid (crc_beat_valid[3]),
    .crc_beat       (crc_beat[3])
  );

  rtm_lane_slice #(.LANE(4)) u_slice4 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[4]),
    .rxc_kind       (rxc_kind[4]),
    .rxc_data       (rxc_data[4]),
    .rxc_skp_count  (rxc_skp_count[4]),
    .in_valid       (in_valid[4]),
    .in_kind        (in_kind[4]),
    .in_skp_count   (in_skp_count[4]),
    .syn_p0         (syn_p0[4]),
    .syn_p1         (syn_p1[4]),
    .ram_wr_data    (ram_wr_data[4]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[4]),
    .txc_valid      (txc_valid[4]),
    .txc_kind       (txc_kind[4]),
    .txc_data       (txc_data[4]),
    .crc_partial    (crc_partial[4]),
    .crc_byte       (crc_byte[4]),
    .crc_beat_valid (crc_beat_valid[4]),
    .crc_beat       (crc_beat[4])
  );

  rtm_lane_slice #(.LANE(5)) u_slice5 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[5]),
    .rxc_kind       (rxc_kind[5]),
    .rxc_data       (rxc_data[5]),
    .rxc_skp_count  (rxc_skp_count[5]),
    .in_valid       (in_valid[5]),
    .in_kind        (in_kind[5]),
    .in_skp_count   (in_skp_count[5]),
    .syn_p0         (syn_p0[5]),
    .syn_p1         (syn_p1[5]),
    .ram_wr_data    (ram_wr_data[5]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[5]),
    .txc_valid      (txc_valid[5]),
    .txc_kind       (txc_kind[5]),
    .txc_data       (txc_data[5]),
    .crc_partial    (crc_partial[5]),
    .crc_byte       (crc_byte[5]),
    .crc_beat_valid (crc_beat_valid[5]),
    .crc_beat       (crc_beat[5])
  );

  rtm_lane_slice #(.LANE(6)) u_slice6 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[6]),
    .rxc_kind       (rxc_kind[6]),
    .rxc_data       (rxc_data[6]),
    .rxc_skp_count  (rxc_skp_count[6]),
    .in_valid       (in_valid[6]),
    .in_kind        (in_kind[6]),
    .in_skp_count   (in_skp_count[6]),
    .syn_p0         (syn_p0[6]),
    .syn_p1         (syn_p1[6]),
    .ram_wr_data    (ram_wr_data[6]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[6]),
    .txc_valid      (txc_valid[6]),
    .txc_kind       (txc_kind[6]),
    .txc_data       (txc_data[6]),
    .crc_partial    (crc_partial[6]),
    .crc_byte       (crc_byte[6]),
    .crc_beat_valid (crc_beat_valid[6]),
    .crc_beat       (crc_beat[6])
  );

  rtm_lane_slice #(.LANE(7)) u_slice7 (
    .clk            (clk_core),
    .rst_n          (centre_rst_n),
    .rxc_valid      (rxc_valid[7]),
    .rxc_kind       (rxc_kind[7]),
    .rxc_data       (rxc_data[7]),
    .rxc_skp_count  (rxc_skp_count[7]),
    .in_valid       (in_valid[7]),
    .in_kind        (in_kind[7]),
    .in_skp_count   (in_skp_count[7]),
    .syn_p0         (syn_p0[7]),
    .syn_p1         (syn_p1[7]),
    .ram_wr_data    (ram_wr_data[7]),
    .tx_valid       (tx_valid),
    .tx_kind        (tx_kind),
    .tx_beat        (tx_beat),
    .tx_check       (tx_check),
    .fix_valid      (fix_valid),
    .fix_byte       (fix_byte),
    .fix_value      (fix_value),
    .ram_rd_data    (ram_rd_data[7]),
    .txc_valid      (txc_valid[7]),
    .txc_kind       (txc_kind[7]),
    .txc_data       (txc_data[7]),
    .crc_partial    (crc_partial[7]),
    .crc_byte       (crc_byte[7]),
    .crc_beat_valid (crc_beat_valid[7]),
    .crc_beat       (crc_beat[7])
  );

  // fifo srams, word k of every beat
  rtm_fifo_ram u_ram0 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[0]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[0])
  );

  rtm_fifo_ram u_ram1 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[1]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[1])
  );

  rtm_fifo_ram u_ram2 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[2]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[2])
  );

  rtm_fifo_ram u_ram3 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[3]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[3])
  );

  rtm_fifo_ram u_ram4 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[4]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[4])
  );

  rtm_fifo_ram u_ram5 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[5]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[5])
  );

  rtm_fifo_ram u_ram6 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[6]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[6])
  );

  rtm_fifo_ram u_ram7 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[7]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[7])
  );

  // deskew control
  logic                      arrival_valid;
  logic [1:0]                arrival_kind;
  logic [SKP_COUNT_BITS-1:0] arrival_skp_count;
  logic                      arrival_agree;
  logic                      hold_request;
  logic [2:0]                hold_cycles;
  logic                      deskew_spare;
  logic                      idle_skp;
  logic                      flit_sent;
  logic                      fifo_dry;
  logic                      running;
  logic                      deskew_error;

  rtm_deskew_ctrl #(.PROBE_LANE(PROBE_LANE)) u_deskew (
    .clk               (clk_core),
    .rst_n             (centre_rst_n),
    .dsk_ready         (dsk_ready),
    .dsk_marker        (dsk_marker),
    .dsk_head          (dsk_head),
    .dsk_fill          (dsk_fill),
    .dsk_error         (dsk_error),
    .dsk_pop           (dsk_pop),
    .dsk_flush         (dsk_flush),
    .dsk_skip          (dsk_skip),
    .dsk_blame         (dsk_blame),
    .word_valid        (in_valid),
    .word_kind         (in_kind),
    .word_skp_count    (in_skp_count[0]),
    .arrival_valid     (arrival_valid),
    .arrival_kind      (arrival_kind),
    .arrival_skp_count (arrival_skp_count),
    .arrival_agree     (arrival_agree),
    .hold_request      (hold_request),
    .hold_cycles       (hold_cycles),
    .running           (running),
    .aligned           (aligned),
    .idle_skp          (idle_skp),
    .flit_sent         (flit_sent),
    .fifo_dry          (fifo_dry),
    .deskew_spare    (deskew_spare),
    .error_event       (deskew_error)
  );

  // framing
  logic                      beat_valid;
  logic [1:0]                beat_index;
  logic [4:0]                write_pointer;
  logic [4:0]                read_pointer;
  logic                      queue_room;
  logic                      token_flit;
  logic [3:0]                token_slot;
  logic                      token_align;
  logic                      token_skp_end;
  logic [SKP_COUNT_BITS-1:0] token_skp_count;
  logic                      flit_event;

  logic                      drop_event;

  rtm_framer u_framer (
    .clk               (clk_core),
    .rst_n             (centre_rst_n),
    .aligned           (running),
    .arrival_valid     (arrival_valid),
    .arrival_kind      (arrival_kind),
    .arrival_skp_count (arrival_skp_count),
    .arrival_agree     (arrival_agree),
    .read_pointer      (read_pointer),
    .queue_room        (queue_room),
    .write_pointer     (write_pointer),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .ram_wr_en         (ram_wr_en),
    .ram_wr_addr       (ram_wr_addr),
    .token_flit        (token_flit),
    .token_slot        (token_slot),
    .token_align       (token_align),
    .token_skp_end     (token_skp_end),
    .token_skp_count   (token_skp_count),
    .flit_event        (flit_event),
    .drop_event        (drop_event)
  );

  // syndromes and decode
  logic        syn_valid;
  logic [23:0] s0;
  logic [23:0] s1;
  logic        dec_valid;
  logic        dec_uncorrectable;
  logic        dec_corrected;
  logic [2:0]  dec_fix_valid;
  logic [5:0]  dec_fix_beat;
  logic [17:0] dec_fix_byte;
  logic [23:0] dec_fix_value;

  rtm_syndrome u_syndrome (
    .clk        (clk_core),
    .rst_n      (centre_rst_n),
    .p0_lanes   (syn_p0),
    .p1_lanes   (syn_p1),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .syn_valid  (syn_valid),
    .s0         (s0),
    .s1         (s1)
  );

  rtm_fec_decode u_decode (
    .clk               (clk_core),
    .rst_n             (centre_rst_n),
    .syn_valid         (syn_valid),
    .s0                (s0),
    .s1                (s1),
    .dec_valid         (dec_valid),
    .dec_uncorrectable (dec_uncorrectable),
    .dec_corrected     (dec_corrected),
    .fix_valid         (dec_fix_valid),
    .fix_beat          (dec_fix_beat),
    .fix_byte          (dec_fix_byte),
    .fix_value         (dec_fix_value)
  );

  // crc check of the corrected flits
  logic crc_done;
  logic crc_fail;

  rtm_crc_check u_crc (
    .clk               (clk_core),
    .rst_n             (centre_rst_n),
    .crc_partial_lanes (crc_partial),
    .crc_byte_lanes    (crc_byte),
    .crc_beat_valid    (crc_beat_valid[0]),
    .crc_beat          (crc_beat[0]),
    .crc_done          (crc_done),
    .crc_fail          (crc_fail)
  );

  // elastic fifo and transmit sequencing
  logic       corrected_event;
  logic       uncorrectable_event;
  logic       crc_fail_event;
  logic [2:0] skp_added;
  logic [2:0] skp_dropped;

  rtm_fifo_ctrl u_fifo (
    .clk                 (clk_core),
    .rst_n               (centre_rst_n),
    .cfg_fifo_target     (cfg_fifo_target),
    .cfg_correct_enable  (cfg_correct_enable),
    .arrive_valid        (in_valid[PROBE_LANE]),
    .arrive_kind         (in_kind[PROBE_LANE]),
    .arrive_skp_count    (in_skp_count[PROBE_LANE]),
    .deskew_spare      (deskew_spare),
    .hold_request        (hold_request),
    .hold_cycles         (hold_cycles),
    .idle_skp            (idle_skp),
    .flit_sent           (flit_sent),
    .fifo_dry            (fifo_dry),
    .token_flit          (token_flit),
    .token_slot          (token_slot),
    .token_align         (token_align),
    .token_skp_end       (token_skp_end),
    .token_skp_count     (token_skp_count),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .queue_room          (queue_room),
    .dec_valid           (dec_valid),
    .dec_uncorrectable   (dec_uncorrectable),
    .dec_corrected       (dec_corrected),
    .dec_fix_valid       (dec_fix_valid),
    .dec_fix_beat        (dec_fix_beat),
    .dec_fix_byte        (dec_fix_byte),
    .dec_fix_value       (dec_fix_value),
    .crc_done            (crc_done),
    .crc_fail            (crc_fail),
    .tx_valid            (tx_valid),
    .tx_kind             (tx_kind),
    .tx_beat             (tx_beat),
    .tx_check            (tx_check),
    .fix_valid           (fix_valid),
    .fix_byte            (fix_byte),
    .fix_value           (fix_value),
    .ram_rd_en           (ram_rd_en),
    .ram_rd_addr         (ram_rd_addr),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .crc_fail_event      (crc_fail_event),
    .skp_added           (skp_added),
    .skp_dropped         (skp_dropped)
  );

  // counters, kept through a link disable
  rtm_counters u_counters (
    .clk           (clk_core),
    .rst_n         (top_rst_n),
    .flit          (flit_event),
    .corrected     (corrected_event),
    .uncorrectable (uncorrectable_event),
    .crc_fail      (crc_fail_event),
    .skp_added     (skp_added),
    .skp_dropped   (skp_dropped),
    .realign       (realign_seen),
    .deskew_err    (deskew_error),
    .flit_dropped  (drop_event),
    .snap_req      (snap_req),
    .snap_clear    (snap_clear),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data)
  );

endmodule
