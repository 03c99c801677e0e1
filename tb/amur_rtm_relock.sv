module amur_rtm_relock;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE   = 3;
  localparam int TRIALS = 27;

  // receive resets of lane 3: width and start after a rising edge of its lane clock, in ns
  real widths [TRIALS] = '{1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0,
                           0.3, 0.3, 0.3, 0.3, 0.3, 0.3, 0.3, 0.3,
                           0.6, 0.6, 1.5, 1.5, 2.0, 2.0, 2.0, 3.0, 5.0, 80.0, 80.0};
  real phases [TRIALS] = '{0.05, 0.17, 0.29, 0.41, 0.53, 0.65, 0.77, 0.89,
                           0.15, 0.35, 0.55, 0.72, 0.78, 0.84, 0.90, 0.96,
                           0.20, 0.60, 0.30, 0.70, 0.10, 0.50, 0.90, 0.40, 0.25, 0.35, 0.85};

  // traffic as in the resets run: ALIGN pairs after every SKP set, so a lane relocks within a few hundred ns
  task automatic configure();
    amur_rtm_tb.ppm = 100.0;
    amur_rtm_tb.flit_count = 100 + 75 * TRIALS;
    amur_rtm_tb.skp_interval = 12;
    amur_rtm_tb.align_words = 2;
    amur_rtm_tb.align_after_skp = 1'b1;
    amur_rtm_tb.align_interval = 1000;
  endtask

  // both event counters, read until two reads 40 ns apart agree
  task automatic read_events(output logic [31:0] realign, output logic [31:0] deskew_errors);
    logic [31:0] realign_again;
    logic [31:0] errors_again;
    for (int attempt = 0; attempt < 20; attempt++) begin
      amur_rtm_tb.ahb_read(amur_rtm_tb.counter_address(amur_rtm_tb.CNT_REALIGN), realign);
      amur_rtm_tb.ahb_read(amur_rtm_tb.counter_address(amur_rtm_tb.CNT_DESKEW_ERR), deskew_errors);
      #40;
      amur_rtm_tb.ahb_read(amur_rtm_tb.counter_address(amur_rtm_tb.CNT_REALIGN), realign_again);
      amur_rtm_tb.ahb_read(amur_rtm_tb.counter_address(amur_rtm_tb.CNT_DESKEW_ERR), errors_again);
      if (realign === realign_again && deskew_errors === errors_again) begin
        return;
      end
    end
    amur_rtm_tb.fail("CNT_REALIGN and CNT_DESKEW_ERR never read the same twice in a row");
  endtask

  task automatic run();
    logic [31:0] realign_before;
    logic [31:0] realign_after;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    real         recovered;
    real         start;
    int          gaps_before;
    int          wrong;
    string       what;
    string       wrong_list;

    amur_rtm_tb.wait_flits(amur_rtm_tb.WARMUP + 20, 5000.0, "traffic before the first receive reset");
    wrong = 0;
    wrong_list = "";
    read_events(realign_after, errors_after);
    for (int i = 0; i < TRIALS; i++) begin
      what = $sformatf("rx%0d_rst_n low for %0.2f ns, %0.2f ns after a lane clock edge", LANE, widths[i], phases[i]);
      realign_before = realign_after;
      errors_before = errors_after;
      gaps_before = amur_rtm_tb.gaps_seen;
      amur_rtm_tb.gaps_allowed++;
      amur_rtm_tb.disruption = 1'b1;
      @(posedge amur_rtm_tb.rx_clk_pam4[LANE]);
      #(phases[i]);
      amur_rtm_tb.rx_rst_n[LANE] = 1'b0;
      start = $realtime;
      #(widths[i]);
      amur_rtm_tb.rx_rst_n[LANE] = 1'b1;
      amur_rtm_tb.wait_recovery(gaps_before, 8, 3000.0, what, recovered);
      amur_rtm_tb.disruption = 1'b0;
      #20;
      read_events(realign_after, errors_after);
      $display("[%0.1f ns] trial %0d, %s: traffic back after %0.1f ns, realign +%0d, deskew errors +%0d", $realtime, i, what,
               recovered - start, realign_after - realign_before, errors_after - errors_before);
      if (realign_after - realign_before != 32'd1 || errors_after - errors_before != 32'd1) begin
        wrong++;
        wrong_list = $sformatf("%s %0d", wrong_list, i);
      end
    end

    amur_rtm_tb.finish_stream(10000.0);
    amur_rtm_tb.expect_register(amur_rtm_tb.counter_address(amur_rtm_tb.CNT_FLITS_DROPPED), 32'd0,
                                "CNT_FLITS_DROPPED after the receive resets");
    if (wrong > 0) begin
      amur_rtm_tb.fail($sformatf("%0d of %0d short receive resets did not count exactly one realign and one deskew error (trials%s)",
                                 wrong, TRIALS, wrong_list));
    end
    $display("[%0.1f ns] short_rx_reset: each of %0d receive resets counted one realign and one deskew error", $realtime, TRIALS);
  endtask

  // Power-up with every reset deasserted, so the flops run from their power-up values, then all three asserted
  // and released in the order of +reset_order (l lanes, c core, h bus). The bench's own releases that follow
  // find them released already.
  task automatic power_up();
    string order;
    if (!$value$plusargs("reset_order=%s", order)) begin
      return;
    end
    if (order.len() != 3) begin
      amur_rtm_tb.fail($sformatf("reset order %s is not a permutation of l, c and h", order));
    end

    // in a four-state run every flop is still unknown here, and the run would show nothing
    if ($isunknown(amur_rtm_tb.tx_valid)) begin
      amur_rtm_tb.fail("a power-up run needs the flops started from random two-state values, but they start unknown");
    end

    // The core reset falls before the first core edge, because the bench's transmit monitor runs while it is
    // out. Every reset input falls from high, so that the reset synchronizers see an edge.
    #0.01;
    amur_rtm_tb.rx_rst_n = '1;
    amur_rtm_tb.core_rst_n = 1'b1;
    amur_rtm_tb.hresetn = 1'b1;
    #0.01;
    amur_rtm_tb.core_rst_n = 1'b0;
    #3.0;
    amur_rtm_tb.rx_rst_n = '0;
    amur_rtm_tb.hresetn = 1'b0;
    #20;
    for (int i = 0; i < 3; i++) begin
      case (order[i])
        "l": begin
          for (int k = 0; k < amur_rtm_tb.LANES; k++) begin
            #(0.37 * real'(k + 1));
            amur_rtm_tb.rx_rst_n[(k + 5) % amur_rtm_tb.LANES] = 1'b1;
          end
        end
        "c": begin
          amur_rtm_tb.core_rst_n = 1'b1;
        end
        "h": begin
          amur_rtm_tb.hresetn = 1'b1;
        end
        default: begin
          amur_rtm_tb.fail($sformatf("reset order %s is not a permutation of l, c and h", order));
        end
      endcase
      #7.3;
    end
    $display("[%0.1f ns] power-up: resets released in the order %s", $realtime, order);
  endtask

endmodule
