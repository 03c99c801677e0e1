module amur_rtm_crossings;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FIFO_TARGET = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_CNT_CTRL    = 12'h010;
  localparam logic [11:0] REG_CNT_FLITS   = 12'h020;

  localparam int      COUNTERS      = 9;
  localparam int      CNT_FLITS     = 0;
  localparam int      CNT_CORRECTED = 1;
  localparam realtime BUS_PERIOD    = 2.5;

  // a counter is judged after a clear only if it had counted this many events, and reads cleared up to the
  // events between the capture and the fall of the link
  localparam int JUDGED_COUNT = 16;
  localparam int CLEARED_MAX  = 4;
  localparam int ATTEMPTS     = 12;

  int phase;

  // rising edges of both core sources at the ports
  realtime core_a_rise = 0.0;
  realtime core_b_rise = 0.0;

  always @(posedge amur_rtm_tb.clk_core_a) begin
    core_a_rise = $realtime;
  end

  always @(posedge amur_rtm_tb.clk_core_b) begin
    core_b_rise = $realtime;
  end

  task automatic fail(input string reason);
    amur_rtm_tb.fail($sformatf("%s: %s", amur_rtm_tb.test_name, reason));
  endtask

  function automatic void configure();
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    amur_rtm_tb.skp_interval = 16;
    amur_rtm_tb.align_words = 2;
    amur_rtm_tb.align_after_skp = 1'b1;
    amur_rtm_tb.align_interval = 1000;

    // one bad byte in every flit after the warm-up
    amur_rtm_tb.correctable_flits = 100000;
    if (amur_rtm_tb.test_name == "clear_reset") begin
      amur_rtm_tb.ppm = -1000.0;
      amur_rtm_tb.flit_count = 700;
    end else begin
      amur_rtm_tb.run_rate = 1;
      amur_rtm_tb.ppm = -300.0;
      amur_rtm_tb.flit_count = 400;
    end
  endfunction

  // core clock timing
  function automatic realtime core_cycle();
    return amur_rtm_tb.phy_rate ? 2.0 * amur_rtm_tb.core_period : amur_rtm_tb.core_period;
  endfunction

  // The first core clock edge that samples a bus change at time t. An edge at t itself still takes the old value.
  function automatic realtime core_edge_after(input realtime t);
    realtime edge_time;
    edge_time = amur_rtm_tb.phy_rate ? core_b_rise : core_a_rise;
    while (edge_time < t + 0.0005) begin
      edge_time += core_cycle();
    end
    return edge_time;
  endfunction

  function automatic realtime lead(input realtime t);
    return core_edge_after(t) - t;
  endfunction

  // the phase puts a bus edge 0.5 * phase to 0.5 * (phase + 1) ns ahead of the core edge that samples it
  function automatic bit in_phase(input realtime ahead);
    return (ahead > 0.5 * real'(phase) + 0.0005) && (ahead <= 0.5 * real'(phase + 1) + 0.0005);
  endfunction

  task automatic address_phase(input bit write, input logic [11:0] address);
    amur_rtm_tb.hsel = 1'b1;
    amur_rtm_tb.haddr = address;
    amur_rtm_tb.htrans = 2'b10;
    amur_rtm_tb.hwrite = write;
    amur_rtm_tb.hsize = 3'd2;
  endtask

  // Cycle D is the data phase of the CTRL write of 0x7, D+1 that of a STATUS read, at whose end the link enable
  // rises, and D+2 that of the second write. Called with the link disabled at 32 GT/s.
  task automatic enable_window(input logic [11:0] address, input logic [31:0] data);
    realtime     rise;
    logic [31:0] status;
    int          tries;

    // from a falling edge in cycle D-1, the end of D+1 is two and a half cycles away
    @(negedge amur_rtm_tb.hclk);
    rise = $realtime + 2.5 * BUS_PERIOD;
    tries = 0;
    while (!in_phase(lead(rise))) begin
      tries++;
      if (tries > 8) begin
        fail($sformatf("no hclk cycle puts the link enable's rise in phase %0d", phase));
      end
      @(negedge amur_rtm_tb.hclk);
      rise = $realtime + 2.5 * BUS_PERIOD;
    end
    $display("[%0.1f ns] %s: link enable due at %0.3f ns, %0.0f ps ahead of the core clock edge, write of 0x%0h to 0x%03h one cycle later",
             $realtime, amur_rtm_tb.test_name, rise, 1000.0 * lead(rise), data, address);

    address_phase(1'b1, REG_CTRL);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.ahb_check_response(REG_CTRL);
    amur_rtm_tb.hwdata = 32'h0000_0007;
    address_phase(1'b0, REG_STATUS);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.ahb_check_response(REG_STATUS);
    status = amur_rtm_tb.hrdata;
    address_phase(1'b1, address);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.ahb_check_response(address);
    amur_rtm_tb.hwdata = data;
    amur_rtm_tb.ahb_idle();
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.ahb_check_response(address);
    if (status[8] !== 1'b0 || status[10:9] !== 2'b10) begin
      fail($sformatf("STATUS reads 0x%08h in the cycle of the link enable", status));
    end
  endtask

  // Every flit after the warm-up carries one bad byte, so with correction on every flit of the epoch leaves
  // corrected, and the monitor fails any flit that leaves as received.
  task automatic check_epoch(input logic [31:0] counts_before [COUNTERS], input int delivered_before);
    logic [31:0] counts_after [COUNTERS];
    int          epoch;
    amur_rtm_tb.read_counters_settled(counts_after);
    epoch = amur_rtm_tb.delivered - delivered_before;
    $display("[%0.1f ns] %s: %0d flits delivered in the epoch, CNT_FLITS +%0d, CNT_CORRECTED +%0d", $realtime,
             amur_rtm_tb.test_name, epoch, counts_after[CNT_FLITS] - counts_before[CNT_FLITS], counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED]);
    if (epoch < 40) begin
      fail($sformatf("only %0d flits delivered in the epoch", epoch));
    end
    if (counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED] != 32'(epoch) || counts_after[CNT_FLITS] - counts_before[CNT_FLITS] != 32'(epoch)) begin
      fail($sformatf("%0d correctable flits delivered in the epoch, but CNT_FLITS moved by %0d and CNT_CORRECTED by %0d",
                     epoch, counts_after[CNT_FLITS] - counts_before[CNT_FLITS], counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED]));
    end
  endtask

  // configuration writes in the cycle after the link enable rises
  task automatic run_window(input bit target_write);
    logic [31:0] counts_before [COUNTERS];
    real         recovered;
    int          gaps_before;
    int          delivered_before;

    amur_rtm_tb.wait_flits(amur_rtm_tb.WARMUP + 40, 8000.0, "traffic before the link disable");
    gaps_before = amur_rtm_tb.gaps_seen;
    amur_rtm_tb.gaps_allowed++;
    amur_rtm_tb.disruption = 1'b1;
    amur_rtm_tb.ahb_write(REG_CTRL, 32'h0000_0006);
    amur_rtm_tb.wait_status(32'h0000_0100, 32'h0000_0000, 2000.0, "alignment falls after the link disable");
    #200;
    amur_rtm_tb.read_counters_settled(counts_before);
    delivered_before = amur_rtm_tb.delivered;

    if (target_write) begin
      enable_window(REG_FIFO_TARGET, 32'd16);
      amur_rtm_tb.expect_register(REG_FIFO_TARGET, 32'd16, "FIFO_TARGET written after the link enable");
      amur_rtm_tb.expect_register(REG_CTRL, 32'h0000_0007, "CTRL after the link enable");
    end else begin
      enable_window(REG_CTRL, 32'h0000_0003);
      amur_rtm_tb.expect_register(REG_CTRL, 32'h0000_0003, "CTRL written after the link enable");
    end
    amur_rtm_tb.wait_recovery(gaps_before, 40, 6000.0, "relock after the link enable", recovered);
    amur_rtm_tb.disruption = 1'b0;
    amur_rtm_tb.finish_stream(20000.0);
    check_epoch(counts_before, delivered_before);
  endtask

  // A CTRL write of 0x3 whose data phase ends while the core copy reloads after a core reset. The top's reset
  // is released on the fourth core edge after core_rst_n, and the copy loads on the next two edges. The phase
  // puts the end of the write in quarter phase of those two cycles.
  task automatic run_core_reset();
    logic [31:0] counts_before [COUNTERS];
    realtime     finish;
    realtime     released;
    realtime     ahead;
    realtime     offset;
    realtime     release_time;
    real         recovered;
    int          gaps_before;
    int          delivered_before;
    int          cycles;
    bit          found;

    amur_rtm_tb.wait_flits(amur_rtm_tb.WARMUP + 40, 8000.0, "traffic before the core reset");
    for (int i = 0; i < COUNTERS; i++) begin
      counts_before[i] = '0;
    end
    gaps_before = amur_rtm_tb.gaps_seen;
    amur_rtm_tb.gaps_allowed++;
    amur_rtm_tb.disruption = 1'b1;
    delivered_before = amur_rtm_tb.delivered;
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.core_rst_n = 1'b0;
    repeat (12) @(negedge amur_rtm_tb.hclk);

    found = 1'b0;
    for (cycles = 5; cycles < 10 && !found; cycles++) begin
      finish = $realtime + 0.5 * BUS_PERIOD + BUS_PERIOD * real'(cycles);
      ahead = lead(finish);
      offset = (ahead > core_cycle() - 0.0005) ? core_cycle() : core_cycle() - ahead;
      offset += (phase >= 2) ? core_cycle() : 0.0;
      found = (offset > 0.5 * real'(phase) * core_cycle() + 0.0005) && (offset <= 0.5 * real'(phase + 1) * core_cycle() + 0.0005);
    end
    cycles--;
    if (!found || phase > 3) begin
      fail($sformatf("no hclk cycle puts the write in quarter %0d of the reload", phase));
    end
    released = finish - offset;
    release_time = released - 3.5 * core_cycle();
    $display("[%0.1f ns] %s: core reset released at %0.3f ns, top out of reset at %0.3f ns, write ends %0.0f ps later",
             $realtime, amur_rtm_tb.test_name, release_time, released, 1000.0 * offset);

    fork
      begin
        #(release_time - $realtime);
        amur_rtm_tb.core_rst_n = 1'b1;
      end
      begin
        repeat (cycles - 1) @(negedge amur_rtm_tb.hclk);
        address_phase(1'b1, REG_CTRL);
        @(negedge amur_rtm_tb.hclk);
        amur_rtm_tb.ahb_check_response(REG_CTRL);
        amur_rtm_tb.hwdata = 32'h0000_0003;
        amur_rtm_tb.ahb_idle();
        @(negedge amur_rtm_tb.hclk);
        amur_rtm_tb.ahb_check_response(REG_CTRL);
      end
    join
    amur_rtm_tb.expect_register(REG_CTRL, 32'h0000_0003, "CTRL written after a core reset");

    // the counters restart at the core reset
    amur_rtm_tb.wait_recovery(gaps_before, 40, 6000.0, "recovery after the core reset", recovered);
    amur_rtm_tb.disruption = 1'b0;
    amur_rtm_tb.finish_stream(20000.0);
    check_epoch(counts_before, delivered_before);
  endtask

  // Write CNT_CTRL[0] and read CNT_FLITS in every cycle after it. The first snapshot load after the write is
  // the cycle of the acknowledge that sets snap_clear, and the request that carries the clear toggles at the
  // end of the next cycle (edge E). hresetn is then sampled low at E+1. A load in the write's own data phase is
  // not seen, so an attempt that finds no load within four cycles, or E out of phase, lets the clear run.
  task automatic try_clear_reset(output bit done);
    logic [31:0] value;
    logic [31:0] last_value;
    realtime     toggle;

    done = 1'b0;
    @(negedge amur_rtm_tb.hclk);
    address_phase(1'b1, REG_CNT_CTRL);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.ahb_check_response(REG_CNT_CTRL);
    amur_rtm_tb.hwdata = 32'd1;
    address_phase(1'b0, REG_CNT_FLITS);
    for (int c = 1; c <= 5; c++) begin
      @(negedge amur_rtm_tb.hclk);
      amur_rtm_tb.ahb_check_response(REG_CNT_FLITS);
      value = amur_rtm_tb.hrdata;
      if (c >= 2 && value != last_value) begin
        amur_rtm_tb.ahb_idle();
        toggle = $realtime + 0.5 * BUS_PERIOD;
        if (!in_phase(lead(toggle))) begin
          break;
        end
        $display("[%0.1f ns] %s: request with the clear toggles at %0.3f ns, %0.0f ps ahead of the core clock edge, hresetn low at the next edge",
                 $realtime, amur_rtm_tb.test_name, toggle, 1000.0 * lead(toggle));
        amur_rtm_tb.gaps_allowed++;
        amur_rtm_tb.disruption = 1'b1;
        @(negedge amur_rtm_tb.hclk);
        amur_rtm_tb.hresetn = 1'b0;
        repeat (4) @(negedge amur_rtm_tb.hclk);
        amur_rtm_tb.hresetn = 1'b1;
        done = 1'b1;
        return;
      end
      last_value = value;
      if (c < 5) begin
        address_phase(1'b0, REG_CNT_FLITS);
      end
    end
    amur_rtm_tb.ahb_idle();
    @(negedge amur_rtm_tb.hclk);
  endtask

  // a clear in flight when hresetn is asserted takes effect in every counter or in none
  task automatic run_clear_reset();
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    real         recovered;
    int          gaps_before;
    int          judged;
    int          cleared;
    int          kept;
    bit          done;

    amur_rtm_tb.wait_flits(amur_rtm_tb.WARMUP + 200, 8000.0, "traffic before the clear");
    gaps_before = amur_rtm_tb.gaps_seen;
    done = 1'b0;
    // each attempt starts one hclk cycle later against the snapshot cadence
    for (int attempt = 0; attempt < ATTEMPTS && !done; attempt++) begin
      if (attempt > 0) begin
        #(300.0 + BUS_PERIOD * real'(attempt));
      end
      amur_rtm_tb.read_counters(counts_before);
      try_clear_reset(done);
    end
    if (!done) begin
      fail($sformatf("no request with the clear toggled in phase %0d in %0d attempts", phase, ATTEMPTS));
    end

    // the link is down from hresetn on, so the counters stand still once the snapshots resume
    #300;
    amur_rtm_tb.read_counters_settled(counts_after);
    judged = 0;
    cleared = 0;
    kept = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      if ($isunknown(counts_after[i])) begin
        fail($sformatf("%s reads 0x%08h after the clear met hresetn", amur_rtm_tb.counter_name(i), counts_after[i]));
      end
      if (counts_before[i] >= 32'(JUDGED_COUNT)) begin
        judged++;
        if (counts_after[i] <= 32'(CLEARED_MAX)) begin
          cleared++;
        end else if (counts_after[i] >= counts_before[i]) begin
          kept++;
        end else begin
          fail($sformatf("%s reads %0d after the clear met hresetn, %0d before the clear", amur_rtm_tb.counter_name(i),
                         counts_after[i], counts_before[i]));
        end
      end
    end
    $display("[%0.1f ns] %s: %0d counters judged, %0d cleared and %0d kept (CNT_FLITS %0d before, %0d after)", $realtime,
             amur_rtm_tb.test_name, judged, cleared, kept, counts_before[CNT_FLITS], counts_after[CNT_FLITS]);
    if (judged < 2) begin
      fail($sformatf("only %0d counters had counted %0d events before the clear", judged, JUDGED_COUNT));
    end
    if (cleared != 0 && kept != 0) begin
      fail($sformatf("clear applied in part: %0d counters cleared and %0d kept", cleared, kept));
    end

    // link up again at the reset rate
    amur_rtm_tb.set_link(1'b1, 1'b0);
    amur_rtm_tb.wait_recovery(gaps_before, 30, 4000.0, "recovery after hresetn", recovered);
    amur_rtm_tb.disruption = 1'b0;
    amur_rtm_tb.finish_stream(20000.0);
    amur_rtm_tb.expect_register(amur_rtm_tb.counter_address(8), 32'd0, "CNT_FLITS_DROPPED after the clear and hresetn");
  endtask

  task automatic run();
    case (amur_rtm_tb.test_name)
      "config_window": run_window(1'b0);
      "config_target": run_window(1'b1);
      "config_reset":  run_core_reset();
      default:         run_clear_reset();
    endcase
  endtask

endmodule
