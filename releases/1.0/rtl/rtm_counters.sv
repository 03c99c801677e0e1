module rtm_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flit,
  input  logic         corrected,
  input  logic         uncorrectable,
  input  logic         crc_fail,
  input  logic [2:0]   skp_added,
  input  logic [2:0]   skp_dropped,
  input  logic [7:0]   realign,
  input  logic         deskew_err,
  input  logic         snap_req,
  input  logic         snap_clear,
  output logic         snap_ack,
  output logic [255:0] snap_data
);

  // lanes gaining lock together
  logic [3:0] realign_count;

  always_comb begin
    realign_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      realign_count = realign_count + {3'd0, realign[lane]};
    end
  end

  // event registers
  logic [3:0] increments [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        increments[i] <= '0;
      end
    end else begin
      increments[0] <= {3'd0, flit};
      increments[1] <= {3'd0, corrected};
      increments[2] <= {3'd0, uncorrectable};
      increments[3] <= {3'd0, crc_fail};
      increments[4] <= {1'b0, skp_added};
      increments[5] <= {1'b0, skp_dropped};
      increments[6] <= realign_count;
      increments[7] <= {3'd0, deskew_err};
    end
  end

  // snapshot request
  logic req_synced;
  logic capture;
  logic ack_pending;

  rtm_sync #(.WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_req),
    .q     (req_synced)
  );

  assign capture = !ack_pending && (req_synced != snap_ack);

  // the acknowledge follows the request while in reset, so the bus side never waits on a core reset and
  // reads the cleared snapshot instead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      snap_ack    <= req_synced;
    end else begin
      ack_pending <= capture;
      if (ack_pending) begin
        snap_ack <= !snap_ack;
      end
    end
  end

  // counters and held snapshot
  // an event in the capture cycle is left out of the snapshot and counts toward the next one, also after a clear
  logic [31:0] counts [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        counts[i]             <= '0;
        snap_data[32*i +: 32] <= '0;
      end else begin
        if (capture) begin
          snap_data[32*i +: 32] <= counts[i];
        end

        if (capture && snap_clear) begin
          counts[i] <= 32'(increments[i]);
        end else begin
          counts[i] <= counts[i] + 32'(increments[i]);
        end
      end
    end
  end

endmodule
