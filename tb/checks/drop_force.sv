module amur_rtm_drop_force;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CNT_FLITS         = 0;
  localparam int CNT_DESKEW_ERR    = 7;
  localparam int CNT_FLITS_DROPPED = 8;
  localparam int COUNTERS          = 9;

  localparam logic [11:0] REG_CNT_CTRL = 12'h010;

  // cycles of queue room held low, about nine flit times
  localparam int QUEUE_HOLD = 37;

  // clears under drops: at least this many, and until this many met a drop in their capture cycle
  localparam int CLEARS_MIN = 8;
  localparam int CLEARS_MET = 2;

  string drop_case;
  bit    running;
  int    checks;

  // design nets, by hierarchical reference
  logic       clk;
  logic       counting;
  logic       drop_event;
  logic       capture;
  logic       snap_clear;
  logic       skp_change;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  assign clk = amur_rtm_tb.dut.clk_core;
  assign counting = amur_rtm_tb.dut.u_counters.rst_n;
  assign drop_event = amur_rtm_tb.dut.drop_event;
  assign capture = amur_rtm_tb.dut.u_counters.capture;
  assign snap_clear = amur_rtm_tb.dut.snap_clear;
  assign skp_change = (amur_rtm_tb.dut.skp_added != '0) || (amur_rtm_tb.dut.skp_dropped != '0);
  assign write_pointer = amur_rtm_tb.dut.write_pointer;
  assign read_pointer = amur_rtm_tb.dut.read_pointer;

  // Events are taken one cycle late, so that they line up with the counters' event registers and a capture
  // in the same cycle.
  bit drop_registered;
  bit skp_registered;
  int drop_events;
  int clear_captures;
  int clears_meeting_drop;
  int drops_meeting_skp;

  always @(posedge clk) begin
    if (!counting) begin
      drop_registered = 1'b0;
      skp_registered = 1'b0;
    end else begin
      if (capture && snap_clear) begin
        clear_captures++;
        clears_meeting_drop += drop_registered ? 1 : 0;
      end
      drops_meeting_skp += (drop_registered && skp_registered) ? 1 : 0;
      drop_events += drop_event ? 1 : 0;
      drop_registered = drop_event;
      skp_registered = skp_change;
    end
  end

  task automatic fail(input string reason);
    amur_rtm_tb.fail($sformatf("drop %s: %s", drop_case, reason));
  endtask

  task automatic expect_value(input string what, input longint seen, input longint expected);
    checks++;
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endtask

  task automatic read_counter(input int index, output logic [31:0] data);
    amur_rtm_tb.ahb_read(amur_rtm_tb.counter_address(index), data);
  endtask

  task automatic settled_counters(output logic [31:0] values [COUNTERS]);
    amur_rtm_tb.read_counters_settled(values);
  endtask

  // Clear, then read the two counters in turn until each falls. The value before the fall is the cleared
  // snapshot. Each register is read every four hclk cycles, and a snapshot stands for five at least.
  task automatic cleared_snapshot(output int flits, output int dropped);
    logic [31:0] data;
    logic [31:0] previous [2];
    bit          fallen [2];
    int          index [2];
    real         limit;
    index[0] = CNT_FLITS;
    index[1] = CNT_FLITS_DROPPED;
    amur_rtm_tb.ahb_write(REG_CNT_CTRL, 32'd1);
    for (int i = 0; i < 2; i++) begin
      read_counter(index[i], previous[i]);
      fallen[i] = 1'b0;
    end
    limit = $realtime + 500.0;
    while (!fallen[0] || !fallen[1]) begin
      for (int i = 0; i < 2; i++) begin
        read_counter(index[i], data);
        if (!fallen[i] && data < previous[i]) begin
          fallen[i] = 1'b1;
        end else if (!fallen[i]) begin
          previous[i] = data;
        end
      end
      if ($realtime > limit) begin
        fail($sformatf("%s never restarted within 500 ns of a clear",
                       amur_rtm_tb.counter_name(fallen[0] ? index[1] : index[0])));
      end
    end
    flits = int'(previous[0]);
    dropped = int'(previous[1]);
  endtask

  // queue room low under traffic, the lost flits one gap at the bench's monitor
  task automatic queue_full(output int lost);
    int lost_before;
    int gaps_before;
    real recovered;
    lost_before = amur_rtm_tb.flits_lost;
    gaps_before = amur_rtm_tb.gaps_seen;
    amur_rtm_tb.gaps_allowed++;
    @(negedge clk);
    force amur_rtm_tb.dut.u_fifo.queue_room = 1'b0;
    repeat (QUEUE_HOLD) @(negedge clk);
    release amur_rtm_tb.dut.u_fifo.queue_room;
    amur_rtm_tb.wait_recovery(gaps_before, 8, 3000.0, "recovery after a full queue", recovered);
    lost = amur_rtm_tb.flits_lost - lost_before;
    if (lost == 0) begin
      fail("no flit lost while the queue room was held low");
    end
  endtask

  task automatic core_reset(input bit traffic);
    logic [31:0] dropped;
    logic [31:0] flits;
    real         recovered;
    int          gaps_before;
    gaps_before = amur_rtm_tb.gaps_seen;
    amur_rtm_tb.gaps_allowed++;
    amur_rtm_tb.disruption = 1'b1;
    @(negedge amur_rtm_tb.clk_core_a);
    amur_rtm_tb.core_rst_n = 1'b0;
    repeat (52) @(negedge amur_rtm_tb.clk_core_a);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.core_rst_n = 1'b1;

    // first address phase in the cycle after the release
    amur_rtm_tb.ahb_read_pair(amur_rtm_tb.counter_address(CNT_FLITS_DROPPED), amur_rtm_tb.counter_address(CNT_FLITS),
                              dropped, flits);
    expect_value("CNT_FLITS_DROPPED in the first transfer after a core reset", dropped, 0);
    expect_value("CNT_FLITS in the second transfer after a core reset", flits, 0);
    if (traffic) begin
      amur_rtm_tb.wait_recovery(gaps_before, 30, 3000.0, "recovery after a core reset", recovered);
    end else begin
      #200;
    end
    amur_rtm_tb.disruption = 1'b0;
    read_counter(CNT_FLITS_DROPPED, dropped);
    expect_value("CNT_FLITS_DROPPED after recovery from a core reset", dropped, 0);
  endtask

  // clear in a pause of the partner, for an exact count from the flit after it
  task automatic clear_in_pause(input int flit, output real clear_time);
    logic [31:0] data;
    if (amur_rtm_tb.next_flit >= flit) begin
      fail($sformatf("bench timeline: flit %0d passed before the pause at flit %0d", amur_rtm_tb.next_flit, flit));
    end
    amur_rtm_tb.wait_flits(flit, 10000.0, "traffic up to a pause");
    amur_rtm_tb.ahb_write(REG_CNT_CTRL, 32'd1);
    clear_time = $realtime;
    repeat (16) @(negedge amur_rtm_tb.hclk);
    read_counter(CNT_FLITS, data);
    expect_value("CNT_FLITS after a clear in a pause", data, 0);
    read_counter(CNT_FLITS_DROPPED, data);
    expect_value("CNT_FLITS_DROPPED after a clear in a pause", data, 0);
  endtask

  // full queue twice, once on either side of a core reset, then once more after a clear
  task automatic run_queue();
    logic [31:0] dropped;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] values [COUNTERS];
    int          lost;
    int          lost_total;
    real         clear_time;

    amur_rtm_tb.wait_flits(amur_rtm_tb.WARMUP + 60, 5000.0, "traffic before the first full queue");
    read_counter(CNT_FLITS_DROPPED, dropped);
    expect_value("CNT_FLITS_DROPPED before any drop", dropped, 0);
    queue_full(lost);
    lost_total = lost;
    #100;
    read_counter(CNT_FLITS_DROPPED, dropped);
    expect_value("CNT_FLITS_DROPPED after a full queue", dropped, lost);
    read_counter(CNT_DESKEW_ERR, errors_after);
    expect_value("CNT_DESKEW_ERR after a full queue", errors_after, 0);
    $display("[%0.1f ns] drop queue: queue room low for %0d cycles, %0d flits lost, CNT_FLITS_DROPPED %0d", $realtime,
             QUEUE_HOLD, lost, dropped);

    core_reset(1'b1);
    amur_rtm_tb.wait_flits(amur_rtm_tb.next_flit + 20, 3000.0, "traffic after the core reset");
    read_counter(CNT_DESKEW_ERR, errors_before);
    queue_full(lost);
    lost_total += lost;
    #100;
    read_counter(CNT_FLITS_DROPPED, dropped);
    expect_value("CNT_FLITS_DROPPED after a full queue behind a core reset", dropped, lost);
    read_counter(CNT_DESKEW_ERR, errors_after);
    expect_value("CNT_DESKEW_ERR change over a full queue behind a core reset", errors_after - errors_before, 0);
    $display("[%0.1f ns] drop queue: after a core reset, %0d flits lost, CNT_FLITS_DROPPED %0d", $realtime, lost,
             dropped);

    // every flit from the pause on reaches the framer, so CNT_FLITS counts the dropped ones too
    clear_in_pause(amur_rtm_tb.pause_flit, clear_time);
    amur_rtm_tb.wait_flits(amur_rtm_tb.pause_flit + 40, 3000.0, "traffic after the pause");
    queue_full(lost);
    lost_total += lost;
    amur_rtm_tb.wait_flits(amur_rtm_tb.flit_count, 10000.0, "end of stream");
    #200;
    expect_value("drop events in the design", drop_events, lost_total);
    settled_counters(values);
    expect_value("CNT_FLITS_DROPPED at the end", values[CNT_FLITS_DROPPED], lost);
    expect_value("CNT_FLITS at the end", values[CNT_FLITS], amur_rtm_tb.flit_count - amur_rtm_tb.pause_flit);
    expect_value("CNT_DESKEW_ERR at the end", values[CNT_DESKEW_ERR], 0);
    $display("[%0.1f ns] drop queue: after a clear, %0d flits lost, CNT_FLITS_DROPPED %0d, CNT_FLITS %0d of %0d sent",
             $realtime, lost, values[CNT_FLITS_DROPPED], values[CNT_FLITS], amur_rtm_tb.flit_count - amur_rtm_tb.pause_flit);
  endtask

  // read side stopped until the end of the stream
  task automatic run_full();
    logic [31:0] values [COUNTERS];
    int          sent;
    int          stopped_at;

    amur_rtm_tb.wait_flits(amur_rtm_tb.WARMUP + 100, 5000.0, "traffic before the read side stops");
    @(negedge clk);
    force amur_rtm_tb.dut.u_fifo.release_slot = 1'b0;
    stopped_at = amur_rtm_tb.next_flit;
    wait (amur_rtm_tb.flit_rx_last[amur_rtm_tb.flit_count - 1] > 0.0);
    #300;
    settled_counters(values);
    sent = amur_rtm_tb.flit_count - amur_rtm_tb.WARMUP;
    expect_value("slots taken at the end", 5'(write_pointer - read_pointer), 16);
    expect_value("gaps in delivery", amur_rtm_tb.gaps_seen, 0);
    if (amur_rtm_tb.next_flit >= amur_rtm_tb.flit_count) begin
      fail("every flit delivered with the read side stopped");
    end
    expect_value("CNT_FLITS_DROPPED with the FIFO full", values[CNT_FLITS_DROPPED],
                 amur_rtm_tb.flit_count - amur_rtm_tb.next_flit);
    expect_value("CNT_FLITS with the FIFO full", values[CNT_FLITS], sent);
    expect_value("CNT_DESKEW_ERR with the FIFO full", values[CNT_DESKEW_ERR], 0);
    expect_value("drop events in the design", drop_events, amur_rtm_tb.flit_count - amur_rtm_tb.next_flit);
    $display("[%0.1f ns] drop full: read side stopped after flit %0d, %0d delivered after it, %0d sent, CNT_FLITS %0d, CNT_FLITS_DROPPED %0d",
             $realtime, stopped_at - 1, amur_rtm_tb.next_flit - stopped_at, sent, values[CNT_FLITS],
             values[CNT_FLITS_DROPPED]);

    // the core reset empties the FIFO and the counters
    release amur_rtm_tb.dut.u_fifo.release_slot;
    core_reset(1'b0);
    expect_value("slots taken after a core reset", 5'(write_pointer - read_pointer), 0);
  endtask

  // every flit between the two pauses dropped, with clears under the drops
  task automatic run_clears();
    logic [31:0] values [COUNTERS];
    real         clear_time;
    int          flits;
    int          dropped;
    int          total_flits;
    int          total_dropped;
    int          clears;
    int          sent;

    clear_in_pause(amur_rtm_tb.pause_flit, clear_time);
    force amur_rtm_tb.dut.u_framer.slots_full = 1'b1;
    amur_rtm_tb.gaps_allowed++;
    sent = amur_rtm_tb.second_pause_flit - amur_rtm_tb.pause_flit;
    wait (amur_rtm_tb.flit_rx_last[amur_rtm_tb.pause_flit + 20] > 0.0);
    #100;

    total_flits = 0;
    total_dropped = 0;
    clears = 0;
    while ((clears < CLEARS_MIN || clears_meeting_drop < CLEARS_MET)
           && amur_rtm_tb.flit_rx_last[amur_rtm_tb.second_pause_flit - 40] == 0.0) begin
      #(17.0 + 3.3 * real'(clears % 8));
      cleared_snapshot(flits, dropped);
      clears++;
      expect_value($sformatf("CNT_FLITS_DROPPED in cleared snapshot %0d, against CNT_FLITS,", clears), dropped, flits);
      total_flits += flits;
      total_dropped += dropped;
    end
    if (clears < CLEARS_MIN) begin
      fail($sformatf("bench timeline: only %0d clears before the second pause", clears));
    end

    // the slots are freed in the second pause, after the last flit before it has passed the framer
    wait (amur_rtm_tb.flit_rx_last[amur_rtm_tb.second_pause_flit - 1] > 0.0);
    #150;
    release amur_rtm_tb.dut.u_framer.slots_full;
    if (amur_rtm_tb.flit_rx_first[amur_rtm_tb.second_pause_flit] <= $realtime) begin
      fail($sformatf("bench timeline: flit %0d reached the ports before the slots were freed",
                     amur_rtm_tb.second_pause_flit));
    end
    cleared_snapshot(flits, dropped);
    clears++;
    total_flits += flits;
    total_dropped += dropped;
    amur_rtm_tb.wait_flits(amur_rtm_tb.flit_count, 10000.0, "end of stream");
    #200;

    $display("[%0.1f ns] drop clears: %0d cleared snapshots add up to %0d flits and %0d dropped, %0d sent between the pauses and %0d lost at the ports",
             $realtime, clears, total_flits, total_dropped, sent, amur_rtm_tb.flits_lost);
    $display("[%0.1f ns] drop clears: %0d of %0d clears captured in a cycle with a drop, %0d cycles with a drop and a SKP change",
             $realtime, clears_meeting_drop, clear_captures, drops_meeting_skp);
    expect_value("flits lost at the ports", amur_rtm_tb.flits_lost, sent);
    expect_value("cleared snapshots of CNT_FLITS_DROPPED", total_dropped, amur_rtm_tb.flits_lost);
    expect_value("cleared snapshots of CNT_FLITS", total_flits, sent);
    expect_value("drop events in the design", drop_events, sent);
    if (clears_meeting_drop == 0) begin
      fail("no clear was captured in a cycle with a drop");
    end
    if (drops_meeting_skp == 0) begin
      fail("no drop met a SKP word added or dropped");
    end
    settled_counters(values);
    expect_value("CNT_FLITS_DROPPED after the slots were freed", values[CNT_FLITS_DROPPED], 0);
    expect_value("CNT_FLITS after the second pause", values[CNT_FLITS],
                 amur_rtm_tb.flit_count - amur_rtm_tb.second_pause_flit);
  endtask

  // The bench's own steps stop once it has cleared the counters in its training pause. Its partner, monitor and
  // bus tasks carry on under this sequence.
  initial begin
    running = $value$plusargs("drop=%s", drop_case);
    if (running) begin
      wait (amur_rtm_tb.training_clear_time > 0.0);
      disable amur_rtm_tb.main;
      checks = 0;
      case ({drop_case, ":", amur_rtm_tb.test_name})
        "queue:resets":    run_queue();
        "full:workload64": run_full();
        "clears:resets":   run_clears();
        default: fail($sformatf("no such case with +test=%s", amur_rtm_tb.test_name));
      endcase
      $display("[%0.1f ns] drop %s: %0d drop events in the design, %0d flits delivered, %0d lost in %0d gaps",
               $realtime, drop_case, drop_events, amur_rtm_tb.delivered, amur_rtm_tb.flits_lost,
               amur_rtm_tb.gaps_seen);
      $display("DROP PASS %s: %0d checks", drop_case, checks);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
