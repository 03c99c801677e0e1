module rtm_lane
  import rtm_pkg::*;
(
  input  logic                        rx_clk_pam4,
  input  logic                        rx_clk_nrz,
  input  logic                        rx_rst_n,
  input  logic                        rx_valid,
  input  logic [63:0]                 rx_data,
  output logic                        tx_valid,
  output logic [63:0]                 tx_data,
  input  logic                        clk_core,
  input  logic                        core_rst_n,
  input  logic [2:0]                  lane_id,
  input  logic                        lane_rate,
  input  logic                        cfg_enable,
  output logic                        rxc_valid,
  output logic [1:0]                  rxc_kind,
  output logic [63:0]                 rxc_data,
  output logic [SKP_COUNT_BITS-1:0]   rxc_skp_count,
  input  logic                        txc_valid,
  input  logic [1:0]                  txc_kind,
  input  logic [63:0]                 txc_data,
  output logic                        dsk_ready,
  output logic                        dsk_marker,
  output logic [4:0]                  dsk_head,
  output logic [4:0]                  dsk_fill,
  output logic                        dsk_error,
  input  logic                        dsk_pop,
  input  logic                        dsk_flush,
  input  logic                        dsk_skip,
  input  logic                        dsk_blame,
  output logic                        sts_locked,
  output logic                        sts_realign,
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement, so the inputs have no load here
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // lane clock
  logic rx_clk;

  rtm_lane_clock u_clock (
    .rx_clk_pam4 (rx_clk_pam4),
    .rx_clk_nrz  (rx_clk_nrz),
    .lane_rate   (lane_rate),
    .test_mode   (test_mode),
    .clk_core    (clk_core),
    .rx_clk      (rx_clk)
  );

  // receive resets and link enable
  logic rx_reset_n;
  logic rx_enable;
  logic rx_live;

  rtm_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_reset_n)
  );

  rtm_sync #(.WIDTH(1)) u_rx_enable (
    .clk   (rx_clk),
    .rst_n (rx_reset_n),
    .d     (cfg_enable),
    .q     (rx_enable)
  );

  always_ff @(posedge rx_clk) begin
    rx_live <= rx_reset_n && rx_enable;
  end

  // core resets and link enable
  logic core_reset_n;
  logic core_enable;
  logic core_live;
  logic core_live_q;

  // one register, as in the top, so the partition leaves reset in the same cycle as the top
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_rst_n;
  end

  rtm_sync #(.WIDTH(1)) u_core_enable (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (cfg_enable),
    .q     (core_enable)
  );

  assign core_live = core_reset_n && core_enable;

  always_ff @(posedge clk_core) begin
    core_live_q <= core_live;
  end

  // each side's state seen from the other
  logic rx_live_in_core;
  logic core_live_in_rx;

  rtm_sync #(.WIDTH(1)) u_rx_live_in_core (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (rx_live),
    .q     (rx_live_in_core)
  );

  rtm_sync #(.WIDTH(1)) u_core_live_in_rx (
    .clk   (rx_clk),
    .rst_n (rx_reset_n),
    .d     (core_live_q),
    .q     (core_live_in_rx)
  );

  // receive datapath
  logic                      blame;
  logic                      unlock;
  logic                      locked;
  logic                      lock_gained;
  logic                      aligned_valid;
  logic [63:0]               aligned_data;
  logic                      classified_valid;
  logic [1:0]                classified_kind;
  logic [SKP_COUNT_BITS-1:0] classified_skp_count;
  logic [63:0]               classified_data;
  logic                      descrambled_valid;
  logic [1:0]                descrambled_kind;
  logic [SKP_COUNT_BITS-1:0] descrambled_skp_count;
  logic [63:0]               descrambled_data;

  rtm_aligner u_aligner (
    .clk         (rx_clk),
    .rst_n       (rx_live),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .blame       (blame),
    .unlock      (unlock),
    .locked      (locked),
    .lock_gained (lock_gained),
    .out_valid   (aligned_valid),
    .out_data    (aligned_data)
  );

  rtm_os_classifier u_classifier (
    .clk           (rx_clk),
    .rst_n         (rx_live),
    .locked        (locked),
    .in_valid      (aligned_valid),
    .in_data       (aligned_data),
    .unlock        (unlock),
    .out_valid     (classified_valid),
    .out_kind      (classified_kind),
    .out_skp_count (classified_skp_count),
    .out_data      (classified_data)
  );

  rtm_descrambler u_descrambler (
    .clk           (rx_clk),
    .rst_n         (rx_live),
    .lane_id       (lane_id),
    .in_valid      (classified_valid),
    .in_kind       (classified_kind),
    .in_skp_count  (classified_skp_count),
    .in_data       (classified_data),
    .out_valid     (descrambled_valid),
    .out_kind      (descrambled_kind),
    .out_skp_count (descrambled_skp_count),
    .out_data      (descrambled_data)
  );

  // crossing into the core domain
  logic                      linked;
  logic                      crossed_valid;
  logic [1:0]                crossed_kind;
  logic [SKP_COUNT_BITS-1:0] crossed_skp_count;
  logic [63:0]               crossed_data;

  rtm_cdc_fifo u_crossing (
    .wr_clk       (rx_clk),
    .wr_live      (rx_live),
    .wr_valid     (descrambled_valid),
    .wr_kind      (descrambled_kind),
    .wr_skp_count (descrambled_skp_count),
    .wr_data      (descrambled_data),
    .rd_clk       (clk_core),
    .rd_live      (core_live),
    .rd_linked    (linked),
    .rd_valid     (crossed_valid),
    .rd_kind      (crossed_kind),
    .rd_skp_count (crossed_skp_count),
    .rd_data      (crossed_data)
  );

  // lock status
  logic locked_in_core;

  rtm_sync #(.WIDTH(1)) u_locked_in_core (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (locked),
    .q     (locked_in_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sts_locked <= 1'b0;
    end else begin
      sts_locked <= locked_in_core;
    end
  end

  // deskew buffer
  rtm_deskew_buffer u_deskew (
    .clk            (clk_core),
    .rst_n          (core_live),
    .scan_en        (scan_en),
    .locked         (locked_in_core),
    .linked         (linked),
    .push_valid     (crossed_valid),
    .push_kind      (crossed_kind),
    .push_skp_count (crossed_skp_count),
    .push_data      (crossed_data),
    .dsk_pop        (dsk_pop),
    .dsk_flush      (dsk_flush),
    .dsk_skip       (dsk_skip),
    .dsk_ready      (dsk_ready),
    .dsk_marker     (dsk_marker),
    .dsk_head       (dsk_head),
    .dsk_fill       (dsk_fill),
    .dsk_error      (dsk_error),
    .rxc_valid      (rxc_valid),
    .rxc_kind       (rxc_kind),
    .rxc_skp_count  (rxc_skp_count),
    .rxc_data       (rxc_data)
  );

  // Each event toggle clears only after its side has been out of service for five cycles, so the other
  // side's hold is already up when the cleared level arrives. After a short reset the clear can fall in the
  // cycle of the return and arrive after the other side sees it, which the receiver's longer hold covers.
  logic [3:0] rx_live_history;
  logic [3:0] core_live_history;

  always_ff @(posedge rx_clk) begin
    rx_live_history <= {rx_live_history[2:0], rx_live};
  end

  always_ff @(posedge clk_core) begin
    core_live_history <= {core_live_history[2:0], core_live_q};
  end

  // realign events, receive to core
  logic realign_toggle;
  logic realign_pulse;

  always_ff @(posedge rx_clk) begin
    if (!rx_live && !rx_live_history[3]) begin
      realign_toggle <= 1'b0;
    end else if (lock_gained) begin
      realign_toggle <= !realign_toggle;
    end
  end

  rtm_toggle_sync u_realign_in_core (
    .clk       (clk_core),
    .hold      (!core_live || !rx_live_in_core),
    .toggle_in (realign_toggle),
    .pulse     (realign_pulse)
  );

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sts_realign <= 1'b0;
    end else begin
      sts_realign <= realign_pulse;
    end
  end

  // blame, core to receive
  logic blame_request;
  logic blame_toggle;

  always_ff @(posedge clk_core) begin
    if (!core_live) begin
      blame_request <= 1'b0;
    end else begin
      blame_request <= dsk_blame;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_live_q && !core_live_history[3]) begin
      blame_toggle <= 1'b0;
    end else if (blame_request) begin
      blame_toggle <= !blame_toggle;
    end
  end

  rtm_toggle_sync u_blame_in_rx (
    .clk       (rx_clk),
    .hold      (!rx_live || !core_live_in_rx),
    .toggle_in (blame_toggle),
    .pulse     (blame)
  );

  // transmit side
  rtm_lane_tx u_tx (
    .clk       (clk_core),
    .rst_n     (core_live),
    .lane_id   (lane_id),
    .txc_valid (txc_valid),
    .txc_kind  (txc_kind),
    .txc_data  (txc_data),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data)
  );

endmodule
