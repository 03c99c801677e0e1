module amur_rtm_align_lost;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_CNT_CTRL  = 12'h010;
  localparam logic [11:0] REG_CNT_FLITS = 12'h020;

  localparam int COUNTERS    = 9;
  localparam int SLOTS       = 160;
  localparam int EXTRA_FLITS = 1100;
  localparam int UNKNOWN     = -1000000;

  // back-to-back transfers, one address phase per hclk cycle
  bit          slot_write   [SLOTS];
  logic [11:0] slot_address [SLOTS];
  logic [31:0] slot_data    [SLOTS];
  logic [2:0]  slot_size    [SLOTS];
  int          slot_cycle   [SLOTS];
  int          slot_count;
  int          hclk_cycle = 0;

  // expected align_lost, as the last STATUS read left it
  bit lost;
  bit aligned_seen;
  int observed_cycle;
  int clear_cycles [$];
  int imposed_fall;
  int falls_seen;

  // fall of the link disable, in cycles from the CTRL write's address phase
  int fall_offset;
  bit pass_parity;

  always @(posedge amur_rtm_tb.hclk) begin
    hclk_cycle++;
  end

  function automatic bit requested();
    return $test$plusargs("align_lost");
  endfunction

  function automatic int extra_flits();
    return requested() ? EXTRA_FLITS : 0;
  endfunction

  task automatic fail(input string reason);
    amur_rtm_tb.fail($sformatf("align_lost: %s", reason));
  endtask

  // transfer plans
  function automatic void clear_plan();
    slot_count = 0;
  endfunction

  function automatic void plan(input bit write, input logic [11:0] address, input logic [31:0] data = '0,
                               input logic [2:0] size = 3'd2);
    if (slot_count >= SLOTS) begin
      $fatal(1, "more than %0d planned transfers", SLOTS);
    end
    slot_write[slot_count] = write;
    slot_address[slot_count] = address;
    slot_data[slot_count] = data;
    slot_size[slot_count] = size;
    slot_count++;
  endfunction

  function automatic void plan_reads(input int count, input logic [11:0] address = REG_STATUS);
    for (int i = 0; i < count; i++) begin
      plan(1'b0, address);
    end
  endfunction

  // With now set the caller stands on a falling edge of hclk, and the first address phase is in this cycle.
  task automatic run_plan(input bit now);
    if (!now) begin
      @(negedge amur_rtm_tb.hclk);
    end
    for (int i = 0; i <= slot_count; i++) begin
      if (i > 0) begin
        @(negedge amur_rtm_tb.hclk);
        amur_rtm_tb.ahb_check_response(slot_address[i - 1]);
        if (slot_write[i - 1]) begin
          amur_rtm_tb.hwdata = slot_data[i - 1];
        end else begin
          slot_data[i - 1] = amur_rtm_tb.hrdata;
        end
      end
      if (i < slot_count) begin
        amur_rtm_tb.hsel = 1'b1;
        amur_rtm_tb.haddr = slot_address[i];
        amur_rtm_tb.htrans = 2'b10;
        amur_rtm_tb.hwrite = slot_write[i];
        amur_rtm_tb.hsize = slot_size[i];
        slot_cycle[i] = hclk_cycle;
      end else begin
        amur_rtm_tb.ahb_idle();
      end
    end
  endtask

  // reference model
  function automatic void model_reset();
    lost = 1'b0;
    aligned_seen = 1'b0;
    observed_cycle = UNKNOWN;
    clear_cycles.delete();
    imposed_fall = -1;
  endfunction

  // A read whose address phase is in cycle y returns the bit of cycle y + 1, so every fall and clear up to
  // cycle y counts. Between two reads that are not back to back the cycle of a fall is not known, which
  // matters only when a clear lies in that stretch.
  task automatic model_read(input int y, input logic [31:0] data, input string what);
    int  fall;
    int  clear_seen;
    bit  expected;
    fall = -1;
    if (imposed_fall >= 0) begin
      if (data[8] !== ((y < imposed_fall) ? 1'b1 : 1'b0)) begin
        fail($sformatf("%s: STATUS reads 0x%08h %0d cycles after the link disable, but STATUS[8] fell %0d cycles after it in the first pass",
                       what, data, y - slot_cycle[0], fall_offset));
      end
      if (imposed_fall > observed_cycle && imposed_fall <= y) begin
        fall = imposed_fall;
      end
    end else if (aligned_seen && data[8] === 1'b0) begin
      fall = y;
      foreach (clear_cycles[k]) begin
        if (observed_cycle != y - 1 && clear_cycles[k] > observed_cycle && clear_cycles[k] <= y) begin
          fail($sformatf("%s: STATUS[8] fell next to a clear without a read in every cycle", what));
        end
      end
    end
    falls_seen += (fall >= 0) ? 1 : 0;

    // the later of fall and clear wins, and a fall wins within a cycle
    clear_seen = UNKNOWN;
    while (clear_cycles.size() > 0 && clear_cycles[0] <= y) begin
      clear_seen = clear_cycles.pop_front();
    end
    if (fall >= 0 && fall >= clear_seen) begin
      lost = 1'b1;
    end else if (clear_seen != UNKNOWN) begin
      lost = 1'b0;
    end
    expected = lost;

    if (data[11] !== expected || data[31:12] !== '0 || data[10:9] !== 2'b00) begin
      fail($sformatf("%s: STATUS reads 0x%08h in hclk cycle %0d, STATUS[11] expected %0d (fall in cycle %0d, clear in cycle %0d, STATUS[8] before %0d)",
                     what, data, y, expected, fall, clear_seen, aligned_seen));
    end
    observed_cycle = y;
    aligned_seen = data[8];
  endtask

  task automatic check_plan(input string what);
    for (int i = 0; i < slot_count; i++) begin
      if (slot_write[i] && slot_address[i] == REG_CNT_CTRL && slot_size[i] == 3'd2 && slot_data[i][1]) begin
        clear_cycles.push_back(slot_cycle[i] + 1);
      end
      if (!slot_write[i] && slot_address[i] == REG_STATUS) begin
        model_read(slot_cycle[i], slot_data[i], what);
      end
      if (!slot_write[i] && slot_address[i] == REG_CNT_CTRL && slot_data[i] !== 32'd0) begin
        fail($sformatf("%s: CNT_CTRL reads 0x%08h", what, slot_data[i]));
      end
    end
  endtask

  task automatic run_checked(input bit now, input string what);
    run_plan(now);
    check_plan(what);
  endtask

  function automatic logic [31:0] first_read(input logic [11:0] address);
    for (int i = 0; i < slot_count; i++) begin
      if (!slot_write[i] && slot_address[i] == address) begin
        return slot_data[i];
      end
    end
    return 32'hDEAD_BEEF;
  endfunction

  function automatic bit low_seen(input int bit_index);
    for (int i = 0; i < slot_count; i++) begin
      if (!slot_write[i] && slot_address[i] == REG_STATUS && slot_data[i][bit_index] === 1'b0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // single reads a few cycles apart, with the link up
  task automatic poll(input int count, input string what);
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      repeat (7) @(negedge amur_rtm_tb.hclk);
      clear_plan();
      plan_reads(1);
      run_checked(1'b1, $sformatf("%s, poll %0d", what, i));
      data = slot_data[0];
      if (data[8] !== 1'b1) begin
        fail($sformatf("%s: STATUS reads 0x%08h at poll %0d, deskew not aligned", what, data, i));
      end
    end
  endtask

  // STATUS every cycle until the link has been aligned for 16 reads in a row
  task automatic watch_alignment(input string what, input int limit);
    int steady;
    int cycles;
    bit now;
    steady = 0;
    cycles = 0;
    now = 1'b0;
    while (steady < 16) begin
      clear_plan();
      plan_reads(16);
      run_checked(now, what);
      now = 1'b1;
      for (int i = 0; i < 16; i++) begin
        steady = slot_data[i][8] ? steady + 1 : 0;
      end
      cycles += 16;
      if (cycles > limit) begin
        fail($sformatf("%s: deskew not aligned %0d hclk cycles into the watch", what, cycles));
      end
    end
  endtask

  task automatic start_disruption(output int gaps_before);
    gaps_before = amur_rtm_tb.gaps_seen;
    amur_rtm_tb.gaps_allowed++;
    amur_rtm_tb.disruption = 1'b1;
  endtask

  task automatic end_disruption(input int gaps_before, input string what);
    real recovered;
    int  falls_before;
    falls_before = falls_seen;
    watch_alignment(what, 1600);
    if (falls_seen != falls_before) begin
      fail($sformatf("%s: STATUS[8] fell while the link came up", what));
    end
    amur_rtm_tb.wait_recovery(gaps_before, 8, 3000.0, what, recovered);
    amur_rtm_tb.disruption = 1'b0;
    poll(4, $sformatf("%s, once recovered", what));
  endtask

  task automatic expect_lost(input bit expected, input string what);
    if (lost !== expected) begin
      fail($sformatf("bench: %s leaves the expected STATUS[11] at %0d, not %0d", what, lost, expected));
    end
  endtask

  // writes of all ones that must not clear the bit: read-only and unmapped offsets, and CNT_CTRL below word size
  task automatic stray_writes_keep_bit();
    clear_plan();
    plan(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    plan_reads(1);
    plan(1'b1, REG_ID, 32'hFFFF_FFFF);
    plan_reads(1);
    plan(1'b1, 12'h014, 32'hFFFF_FFFF);
    plan_reads(1);
    plan(1'b1, REG_CNT_CTRL | 12'h800, 32'hFFFF_FFFF);
    plan_reads(1);
    plan(1'b1, REG_CNT_CTRL, 32'hFFFF_FFFF, 3'd1);
    plan_reads(1);
    plan(1'b1, REG_CNT_CTRL, 32'hFFFF_FFFF, 3'd0);
    plan_reads(1);
    plan_reads(1, REG_CNT_CTRL);
    run_checked(1'b0, "writes elsewhere than CNT_CTRL[1]");
    expect_lost(1'b1, "writes elsewhere than CNT_CTRL[1]");
  endtask

  // counters under traffic
  task automatic counter_clear_keeps_bit();
    logic [31:0] previous;
    logic [31:0] data;
    string       what;
    what = "CNT_CTRL[0] alone";
    amur_rtm_tb.ahb_read(REG_CNT_FLITS, previous);
    if (previous == 32'd0) begin
      fail($sformatf("%s: CNT_FLITS reads 0 under traffic", what));
    end
    clear_plan();
    plan(1'b1, REG_CNT_CTRL, 32'd1);
    plan_reads(1);
    plan_reads(1, REG_CNT_CTRL);
    run_checked(1'b0, what);
    expect_lost(1'b1, what);

    // the counters restart within a few snapshots
    for (int i = 0; i < 100; i++) begin
      amur_rtm_tb.ahb_read(REG_CNT_FLITS, data);
      if (data < previous) begin
        break;
      end
      previous = data;
      if (i == 99) begin
        fail($sformatf("%s: CNT_FLITS never restarted, reads %0d", what, data));
      end
    end
    poll(4, what);
  endtask

  task automatic bit_clear_keeps_counters();
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    logic [31:0] previous;
    logic [31:0] data;
    string       what;
    what = "CNT_CTRL[1] alone";
    amur_rtm_tb.read_counters(counts_before);
    previous = counts_before[0];
    clear_plan();
    plan(1'b1, REG_CNT_CTRL, 32'd2);
    plan_reads(1);
    plan_reads(1, REG_CNT_CTRL);
    run_checked(1'b0, what);
    expect_lost(1'b0, what);
    if (slot_data[1][8] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads 0x%08h under traffic", what, slot_data[1]));
    end

    // 80 cycles take in more than ten snapshots
    clear_plan();
    plan_reads(80, REG_CNT_FLITS);
    run_plan(1'b1);
    for (int i = 0; i < 80; i++) begin
      data = slot_data[i];
      if (data < previous) begin
        fail($sformatf("%s: CNT_FLITS went back from %0d to %0d", what, previous, data));
      end
      previous = data;
    end
    if (previous == counts_before[0]) begin
      fail($sformatf("%s: CNT_FLITS stands at %0d under traffic", what, previous));
    end
    amur_rtm_tb.read_counters(counts_after);
    for (int i = 0; i < COUNTERS; i++) begin
      if (counts_after[i] < counts_before[i]) begin
        fail($sformatf("%s: %s went back from %0d to %0d", what, amur_rtm_tb.counter_name(i), counts_before[i], counts_after[i]));
      end
    end
    poll(4, what);
  endtask

  // Link disable at a fixed phase of hclk against the core clock, so that the fall repeats in the same cycle
  // after the write. The first pass finds that cycle by reading STATUS in every cycle. The others place the
  // data phase of a CNT_CTRL[1] write at the fall shifted by shift cycles.
  task automatic link_down_pass(input string what, input bit find, input int shift);
    int gaps_before;
    int window;
    int clear_slot;
    start_disruption(gaps_before);
    @(negedge amur_rtm_tb.hclk);
    if (!find) begin
      while (hclk_cycle[0] != pass_parity) begin
        @(negedge amur_rtm_tb.hclk);
      end
    end

    window = find ? 48 : fall_offset + 6;
    clear_slot = find ? -1 : fall_offset + shift - 1;
    clear_plan();
    plan(1'b1, REG_CTRL, 32'h0000_0004);
    for (int j = 1; j <= window; j++) begin
      if (j == clear_slot) begin
        plan(1'b1, REG_CNT_CTRL, 32'd2);
      end else begin
        plan(1'b0, REG_STATUS);
      end
    end
    run_plan(1'b1);

    if (find) begin
      pass_parity = slot_cycle[0][0];
      fall_offset = -1;
      for (int j = 1; j <= window && fall_offset < 0; j++) begin
        if (slot_data[j][8] === 1'b0) begin
          fall_offset = j;
        end
      end
      if (fall_offset < 0) begin
        fail($sformatf("%s: STATUS[8] still high %0d cycles after the link disable", what, window));
      end
      if (fall_offset < 3) begin
        fail($sformatf("bench: STATUS[8] fell %0d cycles after the link disable, too soon to place a clear before it",
                       fall_offset));
      end
      $display("[%0.1f ns] align_lost: STATUS[8] falls %0d hclk cycles after the link disable's address phase",
               $realtime, fall_offset);
    end else begin
      imposed_fall = slot_cycle[0] + fall_offset;
    end
    check_plan(what);
    imposed_fall = -1;

    amur_rtm_tb.set_link(1'b1, 1'b0);
    end_disruption(gaps_before, what);
  endtask

  // first cycle after a release: a STATUS read, or a CNT_CTRL write with STATUS read in its data phase
  function automatic void plan_first_cycle(input bit write_first, input logic [31:0] clear_value);
    clear_plan();
    if (write_first) begin
      plan(1'b1, REG_CNT_CTRL, clear_value);
    end
    plan_reads(1);
    plan_reads(1, REG_CTRL);
    plan_reads(1, REG_CNT_CTRL);
    plan_reads(12);
  endfunction

  task automatic core_reset(input bit write_first);
    int    gaps_before;
    string what;
    what = write_first ? "core reset, CNT_CTRL written in the first cycle after it"
                       : "core reset, STATUS read in the first cycle after it";
    start_disruption(gaps_before);
    clear_plan();
    plan_reads(40);
    fork
      run_checked(1'b0, what);
      begin
        repeat (3) @(negedge amur_rtm_tb.hclk);
        @(negedge amur_rtm_tb.clk_core_a);
        amur_rtm_tb.core_rst_n = 1'b0;
      end
    join
    if (!low_seen(8)) begin
      fail($sformatf("%s: STATUS[8] still high 90 ns into the core reset", what));
    end
    expect_lost(1'b1, what);
    repeat (20) @(negedge amur_rtm_tb.clk_core_a);

    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.core_rst_n = 1'b1;
    plan_first_cycle(write_first, 32'd2);
    run_checked(1'b1, what);
    if ((first_read(REG_STATUS) & 32'h0000_0F00) !== (write_first ? 32'h0000_0000 : 32'h0000_0800)) begin
      fail($sformatf("%s: STATUS reads 0x%08h", what, first_read(REG_STATUS)));
    end
    if (first_read(REG_CTRL) !== 32'h0000_0005) begin
      fail($sformatf("%s: CTRL reads 0x%08h", what, first_read(REG_CTRL)));
    end
    end_disruption(gaps_before, what);
    expect_lost(!write_first, $sformatf("%s, once recovered", what));
  endtask

  task automatic bus_reset(input bit write_first);
    int          gaps_before;
    int          loaded;
    int          release_cycle;
    logic [31:0] flits_before;
    logic [31:0] data;
    string       what;
    what = write_first ? "hresetn, CNT_CTRL written in the first cycle after it"
                       : "hresetn, STATUS read in the first cycle after it";
    amur_rtm_tb.ahb_read(REG_CNT_FLITS, flits_before);
    if (flits_before == 32'd0) begin
      fail($sformatf("%s: CNT_FLITS reads 0 under traffic", what));
    end
    start_disruption(gaps_before);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.hresetn = 1'b0;
    model_reset();
    repeat (8) @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.hresetn = 1'b1;
    release_cycle = hclk_cycle;
    plan_first_cycle(write_first, 32'd3);
    run_checked(1'b1, what);
    if ((first_read(REG_STATUS) & 32'h0000_0F00) !== 32'd0) begin
      fail($sformatf("%s: STATUS reads 0x%08h", what, first_read(REG_STATUS)));
    end
    if (first_read(REG_CTRL) !== 32'h0000_0004) begin
      fail($sformatf("%s: CTRL reads 0x%08h", what, first_read(REG_CTRL)));
    end

    // The counter clear rides on the first snapshot after the release, which holds the totals. The next one
    // holds what was counted since, none with the link down. Without the clear the totals stay.
    if (write_first) begin
      clear_plan();
      plan_reads(120, REG_CNT_FLITS);
      run_plan(1'b1);
      loaded = -1;
      for (int i = 0; i < 120; i++) begin
        data = slot_data[i];
        if (loaded < 0 && data != 32'd0) begin
          loaded = i;
          if (data < flits_before) begin
            fail($sformatf("%s: the first snapshot holds CNT_FLITS %0d, %0d before the reset", what, data, flits_before));
          end
        end
      end
      if (loaded < 0 || data != 32'd0) begin
        fail($sformatf("%s: CNT_FLITS reads %0d %0d cycles after the release, the counter clear was lost", what,
                       data, slot_cycle[119] - release_cycle));
      end
    end

    // a lane reset while the link is down is no fall
    if (!write_first) begin
      clear_plan();
      plan_reads(40);
      fork
        run_checked(1'b1, $sformatf("%s, lane 2 reset with the link down", what));
        begin
          repeat (4) @(negedge amur_rtm_tb.hclk);
          amur_rtm_tb.rx_rst_n[2] = 1'b0;
          repeat (20) @(negedge amur_rtm_tb.hclk);
          amur_rtm_tb.rx_rst_n[2] = 1'b1;
        end
      join
      for (int i = 0; i < slot_count; i++) begin
        if (slot_data[i][8] !== 1'b0) begin
          fail($sformatf("%s: STATUS reads 0x%08h with the link disabled", what, slot_data[i]));
        end
      end
    end
    expect_lost(1'b0, what);

    amur_rtm_tb.set_link(1'b1, 1'b0);
    end_disruption(gaps_before, what);
    expect_lost(1'b0, $sformatf("%s, first link-up", what));
  endtask

  // hresetn for one cycle on an aligned link. STATUS[8] rises as the status synchronizer refills, then falls
  // with the link, and that fall sets the bit.
  task automatic short_bus_reset();
    int    gaps_before;
    int    rise;
    int    fall;
    string what;
    what = "hresetn for one cycle";
    start_disruption(gaps_before);
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.hresetn = 1'b0;
    model_reset();
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.hresetn = 1'b1;

    // STATUS in every cycle from the first after the release
    clear_plan();
    plan_reads(24);
    run_checked(1'b1, what);
    rise = -1;
    fall = -1;
    for (int i = 0; i < slot_count && fall < 0; i++) begin
      if (rise < 0 && slot_data[i][8] === 1'b1) begin
        rise = i;
      end else if (rise >= 0 && slot_data[i][8] === 1'b0) begin
        fall = i;
      end
    end
    if (rise < 0) begin
      fail($sformatf("%s: STATUS[8] never read 1 in the %0d cycles after the release, so no fall after the release was exercised",
                     what, slot_count));
    end
    if (fall < 0) begin
      fail($sformatf("%s: STATUS[8] still 1 %0d cycles after the release, so no fall after the release was exercised",
                     what, slot_count));
    end
    expect_lost(1'b1, what);
    $display("[%0.1f ns] align_lost: STATUS[8] reads 1 from cycle %0d and 0 again in cycle %0d after a one-cycle hresetn",
             $realtime, rise + 1, fall + 1);

    amur_rtm_tb.set_link(1'b1, 1'b0);
    end_disruption(gaps_before, what);
    expect_lost(1'b1, $sformatf("%s, once recovered", what));
    clear_under_traffic("clear after a one-cycle hresetn");
  endtask

  task automatic lane_reset(input int lane, input bit write_first);
    int    gaps_before;
    real   start;
    string what;
    what = write_first ? $sformatf("lane %0d reset, CNT_CTRL written in the first cycle after it", lane)
                       : $sformatf("lane %0d reset, STATUS read in the first cycle after it", lane);
    start_disruption(gaps_before);
    clear_plan();
    plan_reads(40);
    fork
      run_checked(1'b0, what);
      begin
        repeat (3) @(negedge amur_rtm_tb.hclk);
        @(negedge amur_rtm_tb.rx_clk_pam4[lane]);
        amur_rtm_tb.rx_rst_n[lane] = 1'b0;
        start = $realtime;
      end
    join
    if (!low_seen(8) || !low_seen(lane)) begin
      fail($sformatf("%s: STATUS[8] or STATUS[%0d] still high 90 ns into the receive reset", what, lane));
    end
    expect_lost(1'b1, what);
    while ($realtime < start + 100.0) begin
      @(negedge amur_rtm_tb.hclk);
    end

    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.rx_rst_n[lane] = 1'b1;
    plan_first_cycle(write_first, 32'd2);
    run_checked(1'b1, what);
    if ((first_read(REG_STATUS) & 32'h0000_0F00) !== (write_first ? 32'h0000_0000 : 32'h0000_0800)) begin
      fail($sformatf("%s: STATUS reads 0x%08h", what, first_read(REG_STATUS)));
    end
    if (first_read(REG_CTRL) !== 32'h0000_0005) begin
      fail($sformatf("%s: CTRL reads 0x%08h", what, first_read(REG_CTRL)));
    end
    end_disruption(gaps_before, what);
    expect_lost(!write_first, $sformatf("%s, once recovered", what));
  endtask

  task automatic clear_under_traffic(input string what);
    clear_plan();
    plan(1'b1, REG_CNT_CTRL, 32'd2);
    plan_reads(4);
    run_checked(1'b0, what);
    expect_lost(1'b0, what);
  endtask

  // runs after the rate changes, with the link up at 64 GT/s
  task automatic run();
    model_reset();
    lost = 1'b1;
    aligned_seen = 1'b1;
    falls_seen = 0;
    $display("[%0.1f ns] align_lost: start", $realtime);

    poll(4, "after two rate changes");
    stray_writes_keep_bit();
    counter_clear_keeps_bit();
    bit_clear_keeps_counters();

    link_down_pass("link disable", 1'b1, 0);
    expect_lost(1'b1, "link disable");
    link_down_pass("clear one cycle before the fall", 1'b0, -1);
    expect_lost(1'b1, "clear one cycle before the fall");
    link_down_pass("clear in the cycle of the fall", 1'b0, 0);
    expect_lost(1'b1, "clear in the cycle of the fall");
    link_down_pass("clear one cycle after the fall", 1'b0, 1);
    expect_lost(1'b0, "clear one cycle after the fall");
    $display("[%0.1f ns] align_lost: sticky bit, clears and falls checked", $realtime);

    core_reset(1'b1);
    core_reset(1'b0);
    bus_reset(1'b0);
    bus_reset(1'b1);
    short_bus_reset();
    lane_reset(3, 1'b0);
    clear_under_traffic("clear after a lane reset");
    lane_reset(6, 1'b1);
    $display("[%0.1f ns] align_lost: %0d falls seen, resets checked", $realtime, falls_seen);
  endtask

endmodule
