module rtm_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ordered-set words and scrambler
  localparam logic [63:0] SKP_WORD     = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [63:0] SKP_END_WORD = 64'hE1E1_E1E1_E1E1_E1E1;
  localparam logic [63:0] ALIGN_WORD   = 64'hF2A7_4DE4_52E6_B438;
  localparam logic [22:0] LFSR_TAPS    = 23'h21_0125;

  // word kinds toward the top
  localparam logic [1:0] RX_DATA    = 2'd0;
  localparam logic [1:0] RX_SKP_END = 2'd1;
  localparam logic [1:0] RX_ALIGN   = 2'd2;

  // word kinds from the top
  localparam logic [1:0] TX_DATA    = 2'd0;
  localparam logic [1:0] TX_SKP     = 2'd1;
  localparam logic [1:0] TX_SKP_END = 2'd2;
  localparam logic [1:0] TX_ALIGN   = 2'd3;

  // txc to tx_valid, counted from the edge that drives txc
  localparam int TX_LATENCY = 3;

  // dsk_pop register to rxc_valid, counted in samples of the strobe history
  localparam int POP_LATENCY = 2;

  localparam int WATCHDOG_NS = 30000;

  // ports
  logic                              rx_clk_pam4 = 1'b0;
  logic                              rx_clk_nrz  = 1'b0;
  logic                              clk_core    = 1'b0;
  logic                              rx_rst_n    = 1'b0;
  logic                              rx_valid    = 1'b0;
  logic [63:0]                       rx_data     = '0;
  logic                              tx_valid;
  logic [63:0]                       tx_data;
  logic                              core_rst_n  = 1'b0;
  logic [2:0]                        lane_id     = '0;
  logic                              lane_rate   = 1'b0;
  logic                              cfg_enable  = 1'b0;
  logic                              rxc_valid;
  logic [1:0]                        rxc_kind;
  logic [63:0]                       rxc_data;
  logic [2:0]                        rxc_skp_count;
  logic                              txc_valid   = 1'b0;
  logic [1:0]                        txc_kind    = '0;
  logic [63:0]                       txc_data    = '0;
  logic                              dsk_ready;
  logic                              dsk_marker;
  logic [4:0]                        dsk_head;
  logic [4:0]                        dsk_fill;
  logic                              dsk_error;
  logic                              dsk_pop     = 1'b0;
  logic                              dsk_flush   = 1'b0;
  logic                              dsk_skip    = 1'b0;
  logic                              dsk_blame   = 1'b0;
  logic                              sts_locked;
  logic                              sts_realign;
  logic [rtm_pkg::LANE_SCAN_CHAINS-1:0] scan_out;

  rtm_lane dut (
    .rx_clk_pam4   (rx_clk_pam4),
    .rx_clk_nrz    (rx_clk_nrz),
    .rx_rst_n      (rx_rst_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .lane_id       (lane_id),
    .lane_rate     (lane_rate),
    .cfg_enable    (cfg_enable),
    .rxc_valid     (rxc_valid),
    .rxc_kind      (rxc_kind),
    .rxc_data      (rxc_data),
    .rxc_skp_count (rxc_skp_count),
    .txc_valid     (txc_valid),
    .txc_kind      (txc_kind),
    .txc_data      (txc_data),
    .dsk_ready     (dsk_ready),
    .dsk_marker    (dsk_marker),
    .dsk_head      (dsk_head),
    .dsk_fill      (dsk_fill),
    .dsk_error     (dsk_error),
    .dsk_pop       (dsk_pop),
    .dsk_flush     (dsk_flush),
    .dsk_skip      (dsk_skip),
    .dsk_blame     (dsk_blame),
    .sts_locked    (sts_locked),
    .sts_realign   (sts_realign),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  int    seed;
  int    errors = 0;
  bit    configured = 1'b0;
  bit    checks_on = 1'b0;
  real   period_ns;
  real   core_period;
  real   core_period_next;
  real   pam4_period;
  real   nrz_period;
  bit    phy_rate;
  bit    phy_on = 1'b0;
  int    gap_percent;
  int    align_interval;
  int    skp_interval_min;
  int    skp_interval_max;
  bit    damage_enable;
  bit    long_skp_enable;
  bit    tx_traffic = 1'b0;
  bit    tx_random_kinds;
  bit    steady_only = 1'b0;
  int    expected_realigns = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH %s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("note %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // reference scrambler
  function automatic logic [22:0] seed_of(input logic [2:0] lane);
    case (lane)
      3'd0:    return 23'h1D_BFBC;
      3'd1:    return 23'h06_07BB;
      3'd2:    return 23'h1E_C760;
      3'd3:    return 23'h18_C0DB;
      3'd4:    return 23'h01_0F12;
      3'd5:    return 23'h19_CFC9;
      3'd6:    return 23'h02_77CE;
      default: return 23'h1B_B807;
    endcase
  endfunction

  // keep these input-only, because with split functions the simulator returned a zero mask from an inout version
  function automatic logic [63:0] keystream(input logic [22:0] state);
    logic [63:0] mask;
    for (int t = 0; t < 64; t++) begin
      mask[t] = state[22];
      state   = {state[21:0], 1'b0} ^ (state[22] ? LFSR_TAPS : 23'd0);
    end
    return mask;
  endfunction

  function automatic logic [22:0] advance(input logic [22:0] state);
    for (int t = 0; t < 64; t++) begin
      state = {state[21:0], 1'b0} ^ (state[22] ? LFSR_TAPS : 23'd0);
    end
    return state;
  endfunction

  // masks printed by the reference model for lanes 3 and 6
  function automatic void check_reference_scrambler();
    logic [22:0] state;
    state = seed_of(3'd3);
    if (keystream(state) != 64'h6418_8EA3_00F0_267C) begin
      fail("bench scrambler, lane 3 word 0");
    end
    state = advance(state);
    if (keystream(state) != 64'hA719_C230_A2BD_41D7) begin
      fail("bench scrambler, lane 3 word 1");
    end
    state = advance(state);
    if (state != 23'h63_02D1) begin
      fail("bench scrambler, lane 3 state after two words");
    end
    state = seed_of(3'd6);
    if (keystream(state) != 64'hD809_0510_F527_A1A0) begin
      fail("bench scrambler, lane 6 word 0");
    end
  endfunction

  // clocks
  initial begin : core_clock
    realtime next_edge;
    wait (configured);
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      clk_core = !clk_core;
      // the top's switch holds the core clock low for a few ns while it changes source
      if (!clk_core && (core_period_next != core_period)) begin
        #(4.0);
        core_period = core_period_next;
        next_edge   = $realtime;
      end
    end
  end

  initial begin : pam4_clock
    realtime next_edge;
    wait (configured);
    #(0.137);
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + pam4_period / 2.0;
      #(next_edge - $realtime);
      rx_clk_pam4 = !rx_clk_pam4;
    end
  end

  initial begin : nrz_clock
    realtime next_edge;
    wait (configured);
    #(0.311);
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + nrz_period / 2.0;
      #(next_edge - $realtime);
      rx_clk_nrz = !rx_clk_nrz;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("MISMATCH %s: watchdog expired at %0d ns", test_name, WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // core cycle count
  int cycle = 0;

  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // receive stream, recorded as the items the lane must deliver
  logic [1:0]  item_kind [$];
  logic [2:0]  item_count [$];
  logic [63:0] item_data [$];
  logic [63:0] item_word [$];
  logic [3:0]  item_position [$];
  int          item_of_data [logic [63:0]];
  logic [63:0] plan [$];
  int          plan_item [$];
  int          items_emitted = 0;
  logic [22:0] stream_state;
  int          flits_since_align = 0;
  int          flits_since_skp = 0;
  int          skp_interval;
  bit          align_pair_request = 1'b0;
  int          quiet_limit = 0;
  int          flits_since_os = 0;
  bit          misplace_request = 1'b0;
  bit          damage_hold = 1'b0;
  int          near_misses = 0;
  int          flits_planned = 0;

  function automatic logic [63:0] damage(input logic [63:0] word);
    int         symbol;
    logic [7:0] value;
    symbol = $urandom_range(7);
    value  = 8'($urandom);
    if (value == word[8*symbol +: 8]) begin
      value = ~value;
    end
    word[8*symbol +: 8] = value;
    return word;
  endfunction

  // markers keep the word as sent, damaged or not, and their position in flits since the last ALIGN
  function automatic void push_item(input logic [1:0] kind, input logic [2:0] count, input logic [63:0] data,
                                    input logic [63:0] word, input logic [3:0] position);
    item_kind.push_back(kind);
    item_count.push_back(count);
    item_data.push_back(data);
    item_word.push_back(word);
    item_position.push_back(position);
  endfunction

  function automatic void plan_word(input logic [63:0] word, input int item);
    plan.push_back(word);
    plan_item.push_back(item);
  endfunction

  function automatic void plan_align(input bit damaged);
    logic [63:0] word;
    word = damaged ? damage(ALIGN_WORD) : ALIGN_WORD;
    plan_word(word, item_kind.size());
    push_item(RX_ALIGN, 3'd0, ALIGN_WORD, word, 4'd0);
    stream_state      = seed_of(lane_id);
    flits_since_align = 0;
    flits_since_os    = 0;
  endfunction

  function automatic void plan_skp_set();
    int          skp_words;
    logic [63:0] word;
    skp_words = $urandom_range(4, 1);
    if (long_skp_enable && ($urandom_range(5) == 0)) begin
      skp_words = $urandom_range(10, 7);
    end
    for (int i = 0; i < skp_words; i++) begin
      plan_word((damage_enable && ($urandom_range(7) == 0)) ? damage(SKP_WORD) : SKP_WORD, -1);
    end
    word = (damage_enable && ($urandom_range(5) == 0)) ? damage(SKP_END_WORD) : SKP_END_WORD;
    plan_word(word, item_kind.size());
    push_item(RX_SKP_END, (skp_words > 7) ? 3'd7 : 3'(skp_words), SKP_END_WORD, word, 4'(flits_since_align % 16));
    flits_since_skp = 0;
    flits_since_os  = 0;
    skp_interval    = $urandom_range(skp_interval_max, skp_interval_min);
  endfunction

  // an ordered-set pattern with two symbols changed, which is data at a flit boundary
  function automatic logic [63:0] near_miss(input int combination);
    logic [63:0] word;
    int          first;
    int          second;
    int          pair;
    case (combination / 28)
      0:       word = SKP_WORD;
      1:       word = SKP_END_WORD;
      default: word = ALIGN_WORD;
    endcase
    pair  = combination % 28;
    first = 0;
    while (pair >= 7 - first) begin
      pair  = pair - (7 - first);
      first = first + 1;
    end
    second                  = first + 1 + pair;
    word[8*first +: 8]      = ~word[8*first +: 8];
    word[8*second +: 8]     = word[8*second +: 8] ^ 8'h5A;
    return word;
  endfunction

  function automatic void plan_flit();
    logic [63:0] plain;
    flits_planned++;
    for (int i = 0; i < 4; i++) begin
      if ((i == 0) && ((flits_planned % 4) == 0)) begin
        plain = near_miss(near_misses % 84) ^ keystream(stream_state);
        near_misses++;
        if (item_of_data.exists(plain)) begin
          plain = {$urandom, $urandom};
        end
        item_of_data[plain] = item_kind.size();
        plan_word(plain ^ keystream(stream_state), item_kind.size());
        push_item(RX_DATA, 3'd0, plain, plain, 4'd0);
        stream_state = advance(stream_state);
      end else if (misplace_request && (i == 2)) begin
        // an exact ALIGN inside a flit, which must cost the lane its lock
        plan_word(ALIGN_WORD, -1);
        misplace_request = 1'b0;
      end else begin
        plain = {$urandom, $urandom};
        while (item_of_data.exists(plain)) begin
          plain = {$urandom, $urandom};
        end
        item_of_data[plain] = item_kind.size();
        plan_word(plain ^ keystream(stream_state), item_kind.size());
        push_item(RX_DATA, 3'd0, plain, plain, 4'd0);
        stream_state = advance(stream_state);
      end
    end
    flits_since_align++;
    flits_since_skp++;
    flits_since_os++;
  endfunction

  function automatic void plan_next();
    if ((quiet_limit > 0) && (flits_since_os >= quiet_limit)) begin
      quiet_limit = 0;
    end
    if (align_pair_request) begin
      align_pair_request = 1'b0;
      plan_align(1'b0);
      plan_align(1'b0);
    end else if (quiet_limit == 0) begin
      if (flits_since_align >= align_interval) begin
        plan_align(damage_enable && !damage_hold && ($urandom_range(2) == 0));
      end else if (flits_since_skp >= skp_interval) begin
        plan_skp_set();
        if ((flits_since_align * 2 > align_interval) && ($urandom_range(3) == 0)) begin
          plan_align(1'b0);
        end
      end
    end
    plan_flit();
  endfunction

  // receive PHY
  logic [191:0] bit_buffer;
  int           bit_count;
  int           slip_request = 0;
  int           force_valid = 0;

  initial begin : receive_phy
    int offset;
    wait (configured);
    offset     = $urandom_range(63);
    bit_buffer = 192'({$urandom, $urandom}) & ((192'd1 << offset) - 192'd1);
    bit_count  = offset;
    note($sformatf("word boundary %0d bits into the stream", offset));
    forever begin
      if (phy_rate) begin
        @(posedge rx_clk_nrz);
      end else begin
        @(posedge rx_clk_pam4);
      end
      #(0.08);

      // one-bit slip of the word boundary
      if (slip_request != 0) begin
        if (slip_request > 0) begin
          bit_buffer = (bit_buffer << 1) | 192'($urandom_range(1));
          bit_count  = bit_count + 1;
        end else begin
          if (bit_count == 0) begin
            bit_buffer = 192'(plan_pop());
            bit_count  = 64;
          end
          bit_buffer = bit_buffer >> 1;
          bit_count  = bit_count - 1;
        end
        slip_request = 0;
      end

      if (phy_on && ((force_valid > 0) || ($urandom_range(99) >= gap_percent))) begin
        while (bit_count < 64) begin
          bit_buffer = bit_buffer | (192'(plan_pop()) << bit_count);
          bit_count  = bit_count + 64;
        end
        rx_valid   = 1'b1;
        rx_data    = bit_buffer[63:0];
        bit_buffer = bit_buffer >> 64;
        bit_count  = bit_count - 64;
      end else begin
        // invalid cycles carry noise, which must advance nothing
        rx_valid = 1'b0;
        rx_data  = {$urandom, $urandom};
      end
      if (force_valid > 0) begin
        force_valid--;
      end
    end
  end

  function automatic logic [63:0] plan_pop();
    int item;
    if (plan.size() == 0) begin
      plan_next();
    end
    item = plan_item.pop_front();
    if (item >= 0) begin
      items_emitted = item + 1;
    end
    return plan.pop_front();
  endfunction

  // top side: status registered once, strobes registered once, as the deskew control does
  logic       top_reset_n;
  logic       ready_seen;
  logic       marker_seen;
  logic       error_seen;
  logic       aligned;
  logic [3:0] settle;
  logic [2:0] hold;
  logic       settled;
  logic       restart;
  logic       pop_next;
  logic       flush_inject = 1'b0;
  logic       blame_inject = 1'b0;
  logic       pop_inject = 1'b0;
  logic       pop_hold = 1'b0;
  logic       pop_random = 1'b0;
  logic       skip_random = 1'b0;
  logic       flush_random = 1'b0;
  bit         strobe_random = 1'b0;
  logic [3:0] pop_history;
  logic [4:0] flush_history;
  logic [4:0] skip_history;
  logic       marker_expected;
  logic       marker_check;
  logic [3:0] marker_check_history;
  logic [3:0] marker_expected_history;

  always_ff @(posedge clk_core) begin
    top_reset_n <= core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!top_reset_n) begin
      ready_seen  <= 1'b0;
      marker_seen <= 1'b0;
      error_seen  <= 1'b0;
    end else begin
      ready_seen  <= dsk_ready;
      marker_seen <= dsk_marker;
      error_seen  <= dsk_error;
    end
  end

  assign settled  = (settle == 4'd0);
  assign restart  = (settled && error_seen) || flush_inject || flush_random;
  assign pop_next = settled && !error_seen && !flush_inject && !pop_hold && !strobe_random && ready_seen && (hold == 3'd0) &&
                    (aligned || marker_seen);

  // a pop after four quiet strobes meets the head that dsk_marker reported
  assign marker_check    = pop_next && !dsk_pop && (pop_history[2:0] == 3'b000) && (flush_history == 5'b00000) && !dsk_flush &&
                           (skip_history[2:0] == 3'b000) && !dsk_skip;
  assign marker_expected = marker_seen;

  always_ff @(posedge clk_core) begin
    if (!top_reset_n) begin
      aligned   <= 1'b0;
      settle    <= 4'd8;
      dsk_pop   <= pop_inject;
      dsk_flush <= 1'b0;
      dsk_skip  <= 1'b0;
    end else begin
      dsk_pop   <= pop_next || pop_inject || pop_random;
      dsk_flush <= restart;
      dsk_skip  <= skip_random;
      if (restart) begin
        aligned <= 1'b0;
        settle  <= 4'd8;
      end else begin
        if (!settled) begin
          settle <= settle - 4'd1;
        end
        if (pop_next) begin
          aligned <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    dsk_blame               <= blame_inject;
    pop_history             <= {pop_history[2:0], dsk_pop};
    flush_history           <= {flush_history[3:0], dsk_flush};
    skip_history            <= {skip_history[3:0], dsk_skip};
    marker_check_history    <= {marker_check_history[2:0], marker_check};
    marker_expected_history <= {marker_expected_history[2:0], marker_expected};
  end

  // the read is held after each SKP_END, as the top does while it regenerates the set
  always_ff @(posedge clk_core) begin
    if (!top_reset_n || restart) begin
      hold <= 3'd0;
    end else if (rxc_valid && (rxc_kind == RX_SKP_END)) begin
      hold <= rxc_skp_count;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // Random strobes in spells of one pattern: pops at a varying rate with skips and rare flushes, no pops
  // until the buffer is nearly full and then a skip, steady pops with skips, or a skip on a marker at the head.
  // A skip is decided on a fill seen four cycles before it acts, so a target of 26 meets a full buffer.
  int skip_pattern = 0;
  int pattern_cycles = 0;
  int pop_percent = 50;
  int fill_target = 26;
  int strobe_quiet = 0;

  always @(posedge clk_core) begin
    bit pop;
    bit skip;
    bit flush;
    pop   = 1'b0;
    skip  = 1'b0;
    flush = 1'b0;
    if (strobe_random) begin
      if (pattern_cycles == 0) begin
        skip_pattern   = $urandom_range(3);
        pattern_cycles = (skip_pattern == 1) ? 400 : $urandom_range(80, 20);
        pop_percent    = $urandom_range(90, 30);
        fill_target    = $urandom_range(27, 25);
      end
      pattern_cycles--;
      if (strobe_quiet > 0) begin
        strobe_quiet--;
      end
      case (skip_pattern)
        0: begin
          pop   = ($urandom_range(99) < pop_percent);
          skip  = ($urandom_range(99) < 5);
          flush = ($urandom_range(199) == 0);
          if (flush) begin
            skip = ($urandom_range(1) == 0);
          end
        end
        1: begin
          if ((strobe_quiet == 0) && (int'(dsk_fill) >= fill_target)) begin
            skip           = 1'b1;
            pop            = ($urandom_range(1) == 0);
            strobe_quiet   = 6;
            pattern_cycles = 6;
          end
        end
        2: begin
          pop  = 1'b1;
          skip = ($urandom_range(9) == 0);
        end
        default: begin
          pop = ($urandom_range(99) < pop_percent);
          if (dsk_marker && (strobe_quiet == 0) && ($urandom_range(1) == 0)) begin
            skip         = 1'b1;
            strobe_quiet = 4;
          end
        end
      endcase
    end
    pop_random   <= pop;
    skip_random  <= skip;
    flush_random <= flush;
  end

  // core side out of service: core reset or link enable low at the ports
  int off_start [$];
  int off_end [$];
  bit off_open = 1'b0;
  int core_release_cycle = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n || !cfg_enable) begin
      if (!off_open) begin
        off_start.push_back(cycle);
        off_open = 1'b1;
      end
    end else if (off_open) begin
      off_end.push_back(cycle - 1);
      off_open = 1'b0;
    end
  end

  function automatic bit near_off(input int at, input int lead, input int trail);
    for (int i = 0; i < off_start.size(); i++) begin
      int last;
      last = (i < off_end.size()) ? off_end[i] : cycle;
      if ((at >= off_start[i] - lead) && (at <= last + trail)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit off_since(input int from, input int to);
    for (int i = 0; i < off_end.size(); i++) begin
      if ((off_end[i] >= from) && (off_end[i] < to)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit deep_off(input int at);
    for (int i = 0; i < off_start.size(); i++) begin
      int last;
      last = (i < off_end.size()) ? off_end[i] : cycle + 100;
      if ((at >= off_start[i] + 6) && (at <= last + 1)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // transmit words, kept up through resets as the top's registers would be
  logic [1:0]  tx_queue_kind [$];
  logic [63:0] tx_queue_data [$];
  int          tx_queue_cycle [$];
  logic [1:0]  tx_plan [$];
  int          tx_flits = 0;

  always @(posedge clk_core) begin
    logic        valid;
    logic [1:0]  kind;
    logic [63:0] data;
    valid = 1'b0;
    kind  = 2'($urandom_range(3));
    data  = {$urandom, $urandom};
    if (tx_traffic && tx_random_kinds) begin
      valid = ($urandom_range(9) != 0);
      case ($urandom_range(19))
        0, 1, 2: kind = TX_ALIGN;
        3, 4:    kind = TX_SKP;
        5, 6:    kind = TX_SKP_END;
        default: kind = TX_DATA;
      endcase
    end else if (tx_traffic) begin
      if (tx_plan.size() == 0) begin
        tx_flits++;
        if ((tx_flits % 32) == 0) begin
          tx_plan.push_back(TX_ALIGN);
        end else if ((tx_flits % 8) == 0) begin
          repeat ($urandom_range(4, 1)) begin
            tx_plan.push_back(TX_SKP);
          end
          tx_plan.push_back(TX_SKP_END);
        end
        repeat (4) begin
          tx_plan.push_back(TX_DATA);
        end
      end
      valid = 1'b1;
      kind  = tx_plan.pop_front();
    end
    txc_valid <= valid;
    txc_kind  <= kind;
    txc_data  <= data;
    if (valid) begin
      tx_queue_kind.push_back(kind);
      tx_queue_data.push_back(data);
      tx_queue_cycle.push_back(cycle);
    end
  end

  // transmit check against the bench's own scrambler
  logic [22:0] tx_state;
  int          tx_last_accept = 0;
  int          tx_words = 0;
  int          tx_dropped = 0;

  always @(posedge clk_core) begin
    logic [1:0]  kind;
    logic [63:0] data;
    logic [63:0] expected;
    int          presented;
    bit          due;
    due = (tx_queue_cycle.size() > 0) && (tx_queue_cycle[0] + TX_LATENCY <= cycle);
    if (!checks_on) begin
      due = 1'b0;
    end else if (due) begin
      kind      = tx_queue_kind.pop_front();
      data      = tx_queue_data.pop_front();
      presented = tx_queue_cycle.pop_front();
      if (presented + TX_LATENCY < cycle) begin
        fail($sformatf("transmit word of cycle %0d was never checked", presented));
      end else if (tx_valid) begin
        if (off_since(tx_last_accept, presented)) begin
          tx_state = seed_of(lane_id);
        end
        case (kind)
          TX_SKP:     expected = SKP_WORD;
          TX_SKP_END: expected = SKP_END_WORD;
          TX_ALIGN:   expected = ALIGN_WORD;
          default:    expected = data ^ keystream(tx_state);
        endcase
        if (kind == TX_DATA) begin
          tx_state = advance(tx_state);
        end
        if (kind == TX_ALIGN) begin
          tx_state = seed_of(lane_id);
        end
        if (tx_data != expected) begin
          fail($sformatf("tx_data %016h, expected %016h (txc_kind %0d of cycle %0d)", tx_data, expected, kind, presented));
        end
        tx_words++;
        tx_last_accept = presented;
        if ((core_release_cycle > 0) && (presented >= core_release_cycle) && (presented <= core_release_cycle + 4)) begin
          note($sformatf("txc word %0d cycles after the core reset release sent", presented - core_release_cycle));
        end
      end else if (near_off(presented, 3, 5)) begin
        tx_dropped++;
        if ((core_release_cycle > 0) && (presented >= core_release_cycle) && (presented <= core_release_cycle + 4)) begin
          note($sformatf("txc word %0d cycles after the core reset release not taken", presented - core_release_cycle));
        end
      end else begin
        fail($sformatf("txc word of cycle %0d (kind %0d) lost, tx_valid low", presented, kind));
      end
    end else if (tx_valid) begin
      fail("tx_valid without a txc word presented");
    end
  end

  // receive check
  int          next_item = 0;
  int          last_index = -1;
  int          rx_words = 0;
  int          rx_data_words = 0;
  int          rx_markers = 0;
  int          jumps = 0;
  int          skipped = 0;
  bit          first_jump_open;
  int          jump_until = 0;
  bit          ignore_until_unlock = 1'b0;
  int          ignore_until = 0;
  int          strobe_checks = 0;
  int          marker_checks = 0;
  int          damaged_markers = 0;
  logic [1:0]  pending_kind [$];
  logic [2:0]  pending_count [$];
  logic [63:0] pending_data [$];
  bit          error_quiet = 1'b0;

  function automatic bit jump_allowed();
    return first_jump_open || (cycle <= jump_until);
  endfunction

  function automatic string describe(input int index);
    if ((index < 0) || (index >= item_kind.size())) begin
      return "nothing sent yet";
    end
    if (item_kind[index] != RX_DATA) begin
      return $sformatf("item %0d kind %0d count %0d word %016h", index, item_kind[index], item_count[index], marker_word(index));
    end
    return $sformatf("item %0d kind %0d count %0d data %016h", index, item_kind[index], item_count[index], item_data[index]);
  endfunction

  // a marker passes as received, with its position in the four low bits
  function automatic logic [63:0] marker_word(input int index);
    return {item_word[index][63:4], item_position[index]};
  endfunction

  function automatic bit marker_is(input int index, input int slot);
    return (index >= 0) && (item_kind[index] == pending_kind[slot]) && (item_count[index] == pending_count[slot]) &&
           (marker_word(index) == pending_data[slot]);
  endfunction

  // the markers right before the resumed word must be the items just before it, and earlier ones, left
  // over from words popped between flushes, must be sent markers in order after the last word delivered
  function automatic bit markers_fit(input int index);
    int slot;
    int at;
    slot = pending_kind.size() - 1;
    at   = index - 1;
    if (!marker_is(at, slot)) begin
      return 1'b0;
    end
    while ((slot >= 0) && (at > last_index) && marker_is(at, slot)) begin
      slot--;
      at--;
    end
    while (slot >= 0) begin
      while ((at > last_index) && !marker_is(at, slot)) begin
        at--;
      end
      if (at <= last_index) begin
        return 1'b0;
      end
      slot--;
      at--;
    end
    return 1'b1;
  endfunction

  function automatic void take_data(input logic [63:0] data);
    int index;
    if (pending_kind.size() == 0) begin
      if ((next_item < item_kind.size()) && (item_kind[next_item] == RX_DATA) && (item_data[next_item] == data)) begin
        last_index = next_item;
        next_item++;
        return;
      end
      if (item_of_data.exists(data)) begin
        fail($sformatf("data of item %0d delivered where %s was expected", item_of_data[data], describe(next_item)));
        next_item  = item_of_data[data] + 1;
        last_index = next_item - 1;
      end else begin
        fail($sformatf("rxc_data %016h is no data word sent, expected %s", data, describe(next_item)));
      end
      return;
    end

    // resume after a discontinuity: the markers before it must be the ones sent
    if (!item_of_data.exists(data)) begin
      fail($sformatf("rxc_data %016h after a marker is no data word sent", data));
      pending_kind.delete();
      pending_count.delete();
      pending_data.delete();
      return;
    end
    index = item_of_data[data];
    if (index <= last_index) begin
      fail($sformatf("item %0d delivered again after item %0d", index, last_index));
    end
    if (!markers_fit(index)) begin
      fail($sformatf("markers before item %0d are not the ones sent (first pending kind %0d count %0d word %016h, %s)",
                     index, pending_kind[0], pending_count[0], pending_data[0], describe(index - 1)));
    end
    if (index - pending_kind.size() != next_item) begin
      skipped = skipped + (index - pending_kind.size() - next_item);
      jumps++;
    end
    next_item       = index + 1;
    last_index      = index;
    first_jump_open = 1'b0;
    pending_kind.delete();
    pending_count.delete();
    pending_data.delete();
  endfunction

  function automatic void take_marker(input logic [1:0] kind, input logic [2:0] count, input logic [63:0] data);
    if (kind == 2'd3) begin
      fail("rxc_kind 3");
      return;
    end
    if ((kind == RX_ALIGN) && (count != 3'd0)) begin
      fail($sformatf("ALIGN with rxc_skp_count %0d", count));
    end
    if ((kind == RX_ALIGN) && (data[3:0] != 4'd0)) begin
      fail($sformatf("ALIGN with position %0d", data[3:0]));
    end
    if (jump_allowed() || (pending_kind.size() > 0)) begin
      pending_kind.push_back(kind);
      pending_count.push_back(count);
      pending_data.push_back(data);
      return;
    end
    if ((next_item < item_kind.size()) && (item_kind[next_item] == kind) && (item_count[next_item] == count)) begin
      if (data !== marker_word(next_item)) begin
        fail($sformatf("marker word %016h (position %0d), expected %016h (position %0d) for %s", data, data[3:0],
                       marker_word(next_item), item_position[next_item], describe(next_item)));
      end
      last_index = next_item;
      next_item++;
      return;
    end
    fail($sformatf("marker kind %0d count %0d delivered, expected %s", kind, count, describe(next_item)));
  endfunction

  always @(posedge clk_core) begin
    if (checks_on) begin
      check_receive();
    end
  end

  function automatic void check_receive();
    if (ignore_until_unlock && !sts_locked && (ignore_until == 0)) begin
      ignore_until = cycle + 12;
    end
    if (ignore_until_unlock && (ignore_until != 0) && (cycle > ignore_until)) begin
      ignore_until_unlock = 1'b0;
      ignore_until        = 0;
      jump_until          = cycle + 3000;
      pending_kind.delete();
      pending_count.delete();
      pending_data.delete();
    end

    if (rxc_valid && !ignore_until_unlock) begin
      rx_words++;
      if (rxc_kind == RX_DATA) begin
        rx_data_words++;
        if (rxc_skp_count != 3'd0) begin
          fail($sformatf("data word with rxc_skp_count %0d", rxc_skp_count));
        end
        take_data(rxc_data);
      end else begin
        rx_markers++;
        if (rxc_data[63:4] != ((rxc_kind == RX_ALIGN) ? ALIGN_WORD[63:4] : SKP_END_WORD[63:4])) begin
          damaged_markers++;
        end
        take_marker(rxc_kind, rxc_skp_count, rxc_data);
      end
    end

    // every strobe pops exactly one word, so no lane can fall out of step
    // a skip wins over a pop, and a pop of an empty buffer is ignored
    if (!near_off(cycle, 1, 8) && (flush_history == 5'b00000) && !dsk_flush && top_reset_n) begin
      strobe_checks++;
      if (rxc_valid != (pop_history[POP_LATENCY-1] && !skip_history[POP_LATENCY-1] && (dsk_fill != 5'd0))) begin
        fail($sformatf("rxc_valid %0d two cycles after dsk_pop %0d and dsk_skip %0d, dsk_fill %0d", rxc_valid,
                       pop_history[POP_LATENCY-1], skip_history[POP_LATENCY-1], dsk_fill));
      end
    end
    if (rxc_valid && marker_check_history[POP_LATENCY]) begin
      marker_checks++;
      if ((rxc_kind != RX_DATA) != marker_expected_history[POP_LATENCY]) begin
        fail($sformatf("dsk_marker %0d, popped word of kind %0d", marker_expected_history[POP_LATENCY], rxc_kind));
      end
    end

    // nothing leaves a core side out of service
    if (deep_off(cycle)) begin
      if (rxc_valid || tx_valid || dsk_ready || dsk_marker) begin
        fail($sformatf("outputs while out of service: rxc_valid %0d tx_valid %0d dsk_ready %0d dsk_marker %0d",
                       rxc_valid, tx_valid, dsk_ready, dsk_marker));
      end
    end

    if (error_quiet && !first_jump_open && dsk_error) begin
      fail("dsk_error in steady traffic");
    end
  endfunction

  // Deskew buffer model. Words cross at unknown times, so each cycle's arrival is read from dsk_fill and must
  // be one word at most, and one that the buffer could take. The contents are a run of items. The first marker
  // stored after a flush or a break in the stream may be any recent one, so every candidate run is kept until
  // the status or a popped word rules it out. At each edge the strobes of four cycles back are applied.
  localparam int DEPTH        = rtm_pkg::DESKEW_DEPTH;
  localparam int THRESHOLD    = rtm_pkg::DESKEW_THRESHOLD;
  localparam int RECENT_ITEMS = 40;
  localparam int MODEL_LOOSE  = 0;
  localparam int MODEL_HUNT   = 1;
  localparam int MODEL_TRACK  = 2;

  int         model_state = MODEL_LOOSE;
  int         model_count = 0;
  int         model_floor = 0;
  bit         model_held = 1'b0;
  bit         lost_before = 1'b0;
  int         candidate_head [$];
  int         candidate_tail [$];
  bit         candidate_hunting [$];
  int         fill_checks = 0;
  int         head_checks = 0;
  int         word_checks = 0;
  int         skips_marker_next = 0;
  int         skips_marker_last = 0;
  int         skips_data_head = 0;
  int         skips_empty = 0;
  int         skips_with_pop = 0;
  int         skips_with_arrival = 0;
  int         skips_store_full = 0;
  int         skips_under_flush = 0;

  function automatic bit is_marker(input int index);
    return (index >= 0) && (index < item_kind.size()) && (item_kind[index] != RX_DATA);
  endfunction

  function automatic int next_marker(input int from, input int to);
    for (int i = from; i < to; i++) begin
      if (is_marker(i)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [4:0] head_code(input int index);
    return {item_kind[index] == RX_SKP_END, item_position[index]};
  endfunction

  // an empty buffer that still waits for a marker stays exact, with only its place in the stream unknown
  function automatic void model_lose();
    bit hunting;
    hunting = (model_state == MODEL_HUNT);
    if (model_state == MODEL_TRACK) begin
      hunting     = 1'b1;
      model_floor = candidate_tail[0];
      foreach (candidate_tail[i]) begin
        hunting = hunting && candidate_hunting[i];
        if (candidate_tail[i] < model_floor) begin
          model_floor = candidate_tail[i];
        end
      end
    end
    model_state = hunting ? MODEL_HUNT : MODEL_LOOSE;
    candidate_head.delete();
    candidate_tail.delete();
    candidate_hunting.delete();
  endfunction

  function automatic void add_candidate(input int head, input int tail, input bit hunting);
    foreach (candidate_head[i]) begin
      if ((candidate_head[i] == head) && (candidate_tail[i] == tail) && (candidate_hunting[i] == hunting)) begin
        return;
      end
    end
    candidate_head.push_back(head);
    candidate_tail.push_back(tail);
    candidate_hunting.push_back(hunting);
  endfunction

  // one cycle of one candidate; returns 0 when the fill seen rules it out
  function automatic bit candidate_step(input int slot, input bit pop, input bit skip, input int fill, input bit count_skips);
    int head;
    int tail;
    bit hunting;
    int found;
    int removed;
    int arrived;
    bit room;
    head    = candidate_head[slot];
    tail    = candidate_tail[slot];
    hunting = candidate_hunting[slot];
    found   = -1;
    removed = 0;
    if (skip) begin
      if (!hunting && (model_count > 0)) begin
        found = next_marker(head + 1, tail);
      end
      if (count_skips) begin
        if (model_count == 0) begin
          skips_empty++;
        end else if (!is_marker(head)) begin
          skips_data_head++;
        end else if (found >= 0) begin
          skips_marker_next++;
        end else begin
          skips_marker_last++;
        end
        if (pop) begin
          skips_with_pop++;
        end
      end
      if (found >= 0) begin
        removed = found - head;
        head    = found;
      end else begin
        removed = model_count;
        head    = tail;
        hunting = 1'b1;
      end
    end else if (pop && (model_count > 0)) begin
      removed = 1;
      head    = head + 1;
    end

    // a full buffer stores only what a pop or a skip makes room for
    arrived = fill - (model_count - removed);
    room    = (model_count < DEPTH) || (removed > 0);
    if (arrived == 1) begin
      if (!room) begin
        return 1'b0;
      end
      if (hunting) begin
        head = next_marker(tail, items_emitted);
        if (head < 0) begin
          return 1'b0;
        end
        tail = head + 1;
      end else begin
        if (tail >= items_emitted) begin
          return 1'b0;
        end
        tail = tail + 1;
      end
      hunting = 1'b0;
      if (count_skips && skip) begin
        skips_with_arrival++;
        if (model_count == DEPTH) begin
          skips_store_full++;
        end
      end
    end else if (arrived != 0) begin
      return 1'b0;
    end
    candidate_head[slot]    = head;
    candidate_tail[slot]    = tail;
    candidate_hunting[slot] = hunting;
    return 1'b1;
  endfunction

  function automatic void model_step();
    int    fill;
    bit    flush;
    bit    skip;
    bit    pop;
    bit    skip_next;
    bit    pop_next;
    bit    lost;
    bit    marker;
    int    kept;
    int    first;
    int    tails [$];
    bit    huntings [$];
    string why;

    if ($isunknown({dsk_fill, dsk_marker, dsk_ready, rxc_valid})) begin
      return;
    end
    fill      = int'(dsk_fill);
    flush     = flush_history[2];
    skip      = skip_history[2] && !flush;
    pop       = pop_history[2];
    skip_next = skip_history[1] && !flush_history[1];
    pop_next  = pop_history[1] && !flush_history[1] && !skip_next && (fill != 0);

    if (fill > DEPTH) begin
      fail($sformatf("dsk_fill %0d above the depth of %0d", fill, DEPTH));
    end
    if (dsk_ready != (fill >= THRESHOLD)) begin
      fail($sformatf("dsk_ready %0d with dsk_fill %0d", dsk_ready, fill));
    end
    if (dsk_marker && (fill == 0)) begin
      fail("dsk_marker with dsk_fill 0");
    end

    // around a core-side reset only the fill is followed: nothing is held in reset, and it grows from there
    if (near_off(cycle, 4, 10)) begin
      if (deep_off(cycle) && (fill != 0)) begin
        fail($sformatf("dsk_fill %0d while the core side is out of service", fill));
      end
      if (fill > model_count + 1) begin
        fail($sformatf("dsk_fill %0d after %0d around a core-side reset", fill, model_count));
      end
      model_count = fill;
      model_held  = 1'b1;
      model_lose();
      model_state = MODEL_LOOSE;
      return;
    end
    if (model_held) begin
      model_held  = 1'b0;
      model_state = (fill == 0) ? MODEL_HUNT : MODEL_LOOSE;
    end

    // the bench flushes while dsk_error stays high, so a flush then may come before a break in the stream
    if (flush) begin
      if (fill != 0) begin
        fail($sformatf("dsk_fill %0d after a flush", fill));
      end
      if (dsk_error || lost_before) begin
        model_lose();
        model_state = MODEL_HUNT;
      end else if (model_state == MODEL_TRACK) begin
        // A marker arriving in the cycle of the flush is dropped, so the one after it may be the first stored.
        // While hunting, that marker is the next one sent, since the data words before it leave no trace.
        tails    = candidate_tail;
        huntings = candidate_hunting;
        candidate_head.delete();
        candidate_tail.delete();
        candidate_hunting.delete();
        foreach (tails[i]) begin
          add_candidate(tails[i], tails[i], 1'b1);
          first = huntings[i] ? next_marker(tails[i], items_emitted) : (is_marker(tails[i]) ? tails[i] : -1);
          if (first >= 0) begin
            add_candidate(first + 1, first + 1, 1'b1);
          end
        end
      end else begin
        model_state = MODEL_HUNT;
      end
      model_count = 0;
    end else if (model_state == MODEL_LOOSE) begin
      if (fill > model_count + 1) begin
        fail($sformatf("dsk_fill %0d after %0d", fill, model_count));
      end
      model_count = fill;
    end else if (model_state == MODEL_HUNT) begin
      if (fill == 1) begin
        first = next_marker((model_floor > items_emitted - RECENT_ITEMS) ? model_floor : items_emitted - RECENT_ITEMS,
                            items_emitted);
        while (first >= 0) begin
          add_candidate(first, first + 1, 1'b0);
          first = next_marker(first + 1, items_emitted);
        end
        if (candidate_head.size() == 0) begin
          fail("a word stored after a flush, with no marker sent recently");
          model_state = MODEL_LOOSE;
        end else begin
          model_state = MODEL_TRACK;
        end
      end else if (fill != 0) begin
        fail($sformatf("dsk_fill %0d, the first word after a flush", fill));
        model_state = MODEL_LOOSE;
      end
      model_count = fill;
    end else begin
      kept = 0;
      for (int i = 0; i < candidate_head.size(); i++) begin
        if (candidate_step(i, pop, skip, fill, candidate_head.size() == 1)) begin
          candidate_head[kept]    = candidate_head[i];
          candidate_tail[kept]    = candidate_tail[i];
          candidate_hunting[kept] = candidate_hunting[i];
          kept++;
        end
      end
      if (kept == 0) begin
        fail($sformatf("dsk_fill %0d after %0d with pop %0d skip %0d, %s", fill, model_count, pop, skip,
                       describe(candidate_head[0])));
        model_count = fill;
        model_lose();
        model_state = MODEL_LOOSE;
      end else begin
        while (candidate_head.size() > kept) begin
          void'(candidate_head.pop_back());
          void'(candidate_tail.pop_back());
          void'(candidate_hunting.pop_back());
        end
        model_count = fill;
      end
    end
    if (flush && skip_history[2]) begin
      skips_under_flush++;
    end

    // status and popped word against each candidate's head
    if (model_state == MODEL_TRACK) begin
      kept = 0;
      why  = "";
      for (int i = 0; i < candidate_head.size(); i++) begin
        marker = (fill > 0) && is_marker(candidate_head[i]) && !skip_next;
        if (dsk_marker != marker) begin
          why = $sformatf("dsk_marker %0d with %s at the head", dsk_marker, describe(candidate_head[i]));
        end else if (dsk_marker && (dsk_head !== head_code(candidate_head[i]))) begin
          why = $sformatf("dsk_head %02h, expected %02h for %s", dsk_head, head_code(candidate_head[i]),
                          describe(candidate_head[i]));
        end else if (rxc_valid && pop_next && !ignore_until_unlock &&
                     ((rxc_kind !== item_kind[candidate_head[i]]) || (rxc_skp_count !== item_count[candidate_head[i]]) ||
                      (rxc_data !== ((rxc_kind == RX_DATA) ? item_data[candidate_head[i]] : marker_word(candidate_head[i]))))) begin
          why = $sformatf("popped kind %0d count %0d word %016h, expected %s", rxc_kind, rxc_skp_count, rxc_data,
                          describe(candidate_head[i]));
        end else begin
          candidate_head[kept]    = candidate_head[i];
          candidate_tail[kept]    = candidate_tail[i];
          candidate_hunting[kept] = candidate_hunting[i];
          kept++;
        end
      end
      if (kept == 0) begin
        fail(why);
        model_lose();
        model_state = MODEL_LOOSE;
      end else begin
        while (candidate_head.size() > kept) begin
          void'(candidate_head.pop_back());
          void'(candidate_tail.pop_back());
          void'(candidate_hunting.pop_back());
        end
        if (dsk_marker) begin
          head_checks++;
        end
        if (rxc_valid) begin
          word_checks++;
        end
      end
    end else if ((model_state == MODEL_HUNT) && dsk_marker) begin
      fail("dsk_marker while the buffer waits for a marker");
    end

    // a loss of lock or link, or an overflow, breaks the run of items, and so does a slip until the lock is lost
    lost = dsk_error;
    if (((lost && !lost_before) || (ignore_until_unlock && (ignore_until == 0))) && (model_state == MODEL_TRACK)) begin
      model_lose();
    end
    lost_before = lost;
    if (model_state != MODEL_LOOSE) begin
      fill_checks++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (checks_on && top_reset_n) begin
      model_step();
    end
  end

  // lock status
  int  realign_pulses = 0;
  int  lock_rises = 0;
  int  lock_falls = 0;
  bit  locked_before = 1'b0;
  bit  realign_before = 1'b0;

  always @(posedge clk_core) begin
    if (checks_on && top_reset_n) begin
      if (sts_realign) begin
        realign_pulses++;
        if (realign_before) begin
          fail("sts_realign high for two cycles");
        end
      end
      if (sts_locked && !locked_before) begin
        lock_rises++;
      end
      if (!sts_locked && locked_before) begin
        lock_falls++;
      end
    end
    locked_before  = sts_locked;
    realign_before = sts_realign;
  end

  // stimulus sequences
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_lock(input bit level, input int limit, input string why);
    int waited;
    waited = 0;
    while ((sts_locked !== level) && (waited < limit)) begin
      @(posedge clk_core);
      waited++;
    end
    if (sts_locked !== level) begin
      fail($sformatf("sts_locked not %0d within %0d cycles %s", level, limit, why));
    end else begin
      note($sformatf("sts_locked %0d after %0d cycles %s", level, waited, why));
    end
  endtask

  task automatic open_jumps(input int window);
    jump_until = cycle + window;
  endtask

  // once the lane is back, it must resume within a short window and then deliver every word
  task automatic close_jumps();
    jump_until = cycle + 150;
  endtask

  // items sent so far must all have left the lane a while later
  task automatic check_flow(input string phase, input int settle_cycles);
    int mark;
    mark = item_kind.size();
    wait_cycles(settle_cycles);
    if (next_item < mark) begin
      fail($sformatf("%s: items up to %0d sent, only %0d delivered", phase, mark, next_item));
    end
  endtask

  task automatic pulse_flush();
    @(posedge clk_core);
    flush_inject <= 1'b1;
    @(posedge clk_core);
    flush_inject <= 1'b0;
  endtask

  task automatic pulse_blame();
    @(posedge clk_core);
    blame_inject <= 1'b1;
    @(posedge clk_core);
    blame_inject <= 1'b0;
  endtask

  task automatic bring_up();
    wait_cycles(12);
    checks_on = 1'b1;
    #(0.1);
    core_rst_n = 1'b1;
    #(7.3);
    rx_rst_n = 1'b1;
    wait_cycles(10);
    #(0.23);
    cfg_enable = 1'b1;
    wait_cycles(20);
    tx_traffic = 1'b1;
    phy_on     = 1'b1;
    wait_lock(1'b1, 400, "after bring-up");
  endtask

  task automatic retrain(input bit rate);
    note($sformatf("rate change to %0d", rate));
    #(0.41);
    cfg_enable = 1'b0;
    #(33.0);
    lane_rate        = rate;
    phy_rate         = rate;
    core_period_next = rate ? 2.0 * period_ns : period_ns;
    #(40.0);
    cfg_enable = 1'b1;
    open_jumps(2000);
    if (sts_locked) begin
      fail("sts_locked high after the link enable was low for 73 ns");
    end
    wait_lock(1'b1, 1500, "after the rate change");
    close_jumps();
  endtask

  // runs
  task automatic run_rx64();
    bring_up();
    wait_cycles(2500);
    check_flow("rx64", 400);
    expected_realigns = 1;
  endtask

  task automatic run_rx32();
    bring_up();
    wait_cycles(1500);
    check_flow("rx32", 300);
    expected_realigns = 1;
  endtask

  task automatic run_tx();
    bring_up();
    wait_cycles(2500);
    check_flow("tx", 300);
    expected_realigns = 1;
    if (tx_words < 2000) begin
      fail($sformatf("only %0d transmit words checked", tx_words));
    end
  endtask

  task automatic run_resets();
    real enable_gaps [8]   = '{0.9, 0.7, 0.5, 0.9, 0.7, 0.6, 0.9, 0.3};
    real enable_phases [8] = '{0.2, 0.5, 0.8, 0.5, 0.8, 0.1, 0.15, 0.9};
    int  waited;
    int  falls;
    int  rises;
    int  pulses;
    int  losses;
    bring_up();
    wait_cycles(300);

    // flush from the top keeps lock and resumes on a marker
    note("dsk_flush");
    open_jumps(150);
    pulse_flush();
    wait_cycles(300);
    if (!sts_locked) begin
      fail("lock lost after dsk_flush");
    end
    check_flow("after dsk_flush", 300);

    // blame drops lock
    note("dsk_blame");
    open_jumps(2000);
    pulse_blame();
    wait_lock(1'b0, 40, "after dsk_blame");
    wait_lock(1'b1, 1500, "after dsk_blame");
    close_jumps();
    wait_cycles(300);
    check_flow("after dsk_blame", 300);

    // receive reset alone, with a word in the first receive cycle after release
    note("rx_rst_n");
    open_jumps(2500);
    #(0.37);
    rx_rst_n = 1'b0;
    waited   = 0;
    while (!dsk_error && (waited < 30)) begin
      @(posedge clk_core);
      waited++;
    end
    if (!dsk_error) begin
      fail("dsk_error not raised within 30 cycles of rx_rst_n");
    end
    wait_lock(1'b0, 20, "after rx_rst_n");
    #(23.0);
    @(posedge rx_clk_pam4);
    force_valid = 3;
    #(0.5);
    rx_rst_n = 1'b1;
    wait_lock(1'b1, 1500, "after rx_rst_n");
    close_jumps();
    wait_cycles(300);
    check_flow("after rx_rst_n", 300);

    // core reset alone, with a txc word and a pop in the first cycles after release
    note("core_rst_n");
    open_jumps(2500);
    @(posedge clk_core);
    #(0.1);
    core_rst_n = 1'b0;
    wait_cycles(20);
    #(0.1);
    core_rst_n         = 1'b1;
    core_release_cycle = cycle;
    pop_inject <= 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    pop_inject <= 1'b0;
    while (cycle < core_release_cycle + 12) begin
      @(posedge clk_core);
      if (rxc_valid) begin
        fail("rxc_valid within 12 cycles of the core reset release");
      end
    end
    wait_lock(1'b1, 100, "after core_rst_n");
    close_jumps();
    wait_cycles(300);
    check_flow("after core_rst_n", 300);

    // the shortest resets: a glitch on rx_rst_n and one core cycle of core_rst_n
    note("short rx_rst_n and core_rst_n pulses");
    open_jumps(2500);
    #(0.43);
    rx_rst_n = 1'b0;
    #(0.3);
    rx_rst_n = 1'b1;
    wait_lock(1'b0, 20, "after an rx_rst_n glitch");
    wait_lock(1'b1, 1500, "after an rx_rst_n glitch");
    wait_cycles(200);
    @(posedge clk_core);
    #(0.1);
    core_rst_n = 1'b0;
    @(posedge clk_core);
    #(0.1);
    core_rst_n = 1'b1;
    wait_cycles(100);
    close_jumps();
    if (!sts_locked) begin
      fail("sts_locked low 100 cycles after a one-cycle core reset");
    end
    wait_cycles(300);
    check_flow("after the short resets", 300);

    // strobe held past the buffer's depth: overflow is a deskew error, not a loss of lock
    note("dsk_pop held");
    open_jumps(2500);
    falls   = lock_falls;
    waited  = 0;
    pop_hold <= 1'b1;
    while (!dsk_error && (waited < 80)) begin
      @(posedge clk_core);
      waited++;
    end
    if (!dsk_error) begin
      fail("dsk_error not raised within 80 cycles of holding dsk_pop");
    end else begin
      note($sformatf("dsk_error %0d cycles after dsk_pop was held", waited));
    end
    pop_hold <= 1'b0;
    wait_cycles(100);
    close_jumps();
    if (lock_falls != falls) begin
      fail("lock lost on a deskew buffer overflow");
    end
    wait_cycles(300);
    check_flow("after the overflow", 300);

    // random pops, skips and flushes, with the buffer at every fill
    note("dsk_skip");
    falls = lock_falls;
    open_jumps(20000);
    strobe_random = 1'b1;
    wait_cycles(8000);
    strobe_random = 1'b0;
    pulse_flush();
    wait_cycles(100);
    close_jumps();
    if (lock_falls != falls) begin
      fail("lock lost while skipping");
    end
    note($sformatf("skips: %0d to a later marker, %0d of the last marker, %0d of data, %0d of an empty buffer",
                   skips_marker_next, skips_marker_last, skips_data_head, skips_empty));
    note($sformatf("skips: %0d with a pop, %0d with a word stored, %0d storing into a full buffer, %0d under a flush",
                   skips_with_pop, skips_with_arrival, skips_store_full, skips_under_flush));
    if ((skips_marker_next == 0) || (skips_marker_last == 0) || (skips_data_head == 0) || (skips_empty == 0) ||
        (skips_with_pop == 0) || (skips_with_arrival == 0) || (skips_store_full == 0) || (skips_under_flush == 0)) begin
      fail("some kind of skip was never made");
    end
    wait_cycles(300);
    check_flow("after the skips", 300);

    // link enable low and high again
    note("cfg_enable");
    open_jumps(2500);
    #(0.29);
    cfg_enable = 1'b0;
    wait_lock(1'b0, 20, "after cfg_enable low");
    #(60.0);
    cfg_enable = 1'b1;
    wait_lock(1'b1, 1500, "after cfg_enable high");
    close_jumps();
    wait_cycles(300);
    check_flow("after cfg_enable", 300);
    expected_realigns = 5;

    // link enable low for under a lane cycle: the receive side is reset for one cycle at most, and each lock
    // gained again gives exactly one sts_realign pulse
    losses = 0;
    foreach (enable_gaps[i]) begin
      note($sformatf("cfg_enable low for %0.2f ns, %0.2f ns after a lane clock edge", enable_gaps[i], enable_phases[i]));
      rises  = lock_rises;
      pulses = realign_pulses;
      open_jumps(2500);
      @(posedge rx_clk_pam4);
      #(enable_phases[i]);
      cfg_enable = 1'b0;
      #(enable_gaps[i]);
      cfg_enable = 1'b1;
      wait_cycles(60);
      wait_lock(1'b1, 1500, "after a short cfg_enable pulse");
      wait_cycles(200);
      close_jumps();
      losses            += (lock_rises != rises) ? 1 : 0;
      expected_realigns += lock_rises - rises;
      if ((realign_pulses - pulses) != (lock_rises - rises)) begin
        fail($sformatf("%0d sts_realign pulses for %0d locks after cfg_enable low for %0.2f ns", realign_pulses - pulses,
                       lock_rises - rises, enable_gaps[i]));
        expected_realigns += (realign_pulses - pulses) - (lock_rises - rises);
      end
    end
    note($sformatf("%0d of %0d short cfg_enable pulses cost the lock", losses, $size(enable_gaps)));
    check_flow("after the short cfg_enable pulses", 300);
  endtask

  // Receive resets of about one lane cycle, at several phases of the lane clock, each count one lock at relock.
  // Then core resets of a few cycles after a blame, which leaves the blame toggle set, so that a core reset
  // long enough to clear it is seen: none may blame the lane again.
  task automatic run_short_resets();
    real widths [10] = '{1.0, 1.0, 1.0, 1.0, 0.3, 0.3, 0.3, 2.0, 2.0, 40.0};
    real phases [10] = '{0.1, 0.35, 0.6, 0.85, 0.2, 0.75, 0.9, 0.3, 0.8, 0.5};
    int  outages [8] = '{3, 4, 5, 6, 8, 16, 2, 1};
    int  pulses;
    int  low_cycles;
    int  wrong;
    bring_up();
    wait_cycles(300);
    expected_realigns = 1;

    wrong = 0;
    foreach (widths[i]) begin
      note($sformatf("rx_rst_n low for %0.2f ns, %0.2f ns after a lane clock edge", widths[i], phases[i]));
      pulses = realign_pulses;
      open_jumps(2500);
      @(posedge rx_clk_pam4);
      #(phases[i]);
      rx_rst_n = 1'b0;
      #(widths[i]);
      rx_rst_n = 1'b1;
      wait_lock(1'b0, 20, "after a short rx_rst_n");
      wait_lock(1'b1, 1500, "after a short rx_rst_n");
      close_jumps();
      wait_cycles(200);
      expected_realigns += realign_pulses - pulses;
      if (realign_pulses != pulses + 1) begin
        fail($sformatf("%0d sts_realign pulses for rx_rst_n low %0.2f ns at phase %0.2f ns, expected 1", realign_pulses - pulses,
                       widths[i], phases[i]));
        wrong++;
      end
    end
    check_flow("after the short receive resets", 300);

    foreach (outages[i]) begin
      note($sformatf("dsk_blame, then core_rst_n low for %0d cycles", outages[i]));
      open_jumps(2500);
      pulse_blame();
      wait_lock(1'b0, 40, "after dsk_blame");
      wait_lock(1'b1, 1500, "after dsk_blame");
      close_jumps();
      expected_realigns++;
      wait_cycles(100);
      pulses = realign_pulses;
      open_jumps(2500);
      @(posedge clk_core);
      #(0.1 + 0.1 * real'(i));
      core_rst_n = 1'b0;
      wait_cycles(outages[i]);
      #(0.1);
      core_rst_n = 1'b1;

      // the core reset clears sts_locked, which is back within a few cycles unless the lane lost lock
      wait_cycles(20);
      low_cycles = 0;
      repeat (400) begin
        @(posedge clk_core);
        low_cycles += sts_locked ? 0 : 1;
      end
      close_jumps();
      if ((realign_pulses != pulses) || (low_cycles != 0)) begin
        fail($sformatf("core_rst_n low for %0d cycles blamed the lane: %0d sts_realign pulses, sts_locked low for %0d cycles",
                       outages[i], realign_pulses - pulses, low_cycles));
        expected_realigns += realign_pulses - pulses;
        wrong++;
      end
      check_flow("after a short core reset", 300);
    end
    note($sformatf("%0d of %0d short resets wrong", wrong, $size(widths) + $size(outages)));
  endtask

  task automatic run_slip();
    int falls;
    int waited;
    bring_up();
    wait_cycles(300);

    // slips: garbage until ALIGN shows at the new offset, then relock
    for (int i = 0; i < 2; i++) begin
      note($sformatf("slip by %0d bit", (i == 0) ? 1 : -1));
      ignore_until_unlock = 1'b1;
      slip_request        = (i == 0) ? 1 : -1;
      wait_lock(1'b0, 400, "after a slip");
      wait_lock(1'b1, 1500, "after a slip");
      close_jumps();
      wait_cycles(300);
      check_flow("after a slip", 300);
    end

    // one-bit slips through all 64 offsets, each relocked before the next
    note("offset sweep");
    for (int i = 0; i < 64; i++) begin
      ignore_until_unlock = 1'b1;
      slip_request        = 1;
      waited              = 0;
      while (sts_locked && (waited < 400)) begin
        @(posedge clk_core);
        waited++;
      end
      if (sts_locked) begin
        fail($sformatf("lock kept through slip %0d of the offset sweep", i));
      end
      while (!sts_locked && (waited < 2000)) begin
        @(posedge clk_core);
        waited++;
      end
      if (!sts_locked) begin
        fail($sformatf("no relock after slip %0d of the offset sweep", i));
      end
      close_jumps();
    end
    wait_cycles(300);
    check_flow("after the offset sweep", 300);

    // ordered-set timeout: 127 flits keep lock, 128 lose it
    note("127 flits without an ordered set");
    falls       = lock_falls;
    quiet_limit = 127;
    while (quiet_limit != 0) begin
      @(posedge clk_core);
    end
    wait_cycles(200);
    if (lock_falls != falls) begin
      fail("lock lost after 127 flits without an ordered set");
    end
    note("128 flits without an ordered set");
    open_jumps(3000);
    quiet_limit = 128;
    wait_lock(1'b0, 1200, "after 128 flits without an ordered set");
    wait_lock(1'b1, 1500, "after the ordered-set timeout");
    close_jumps();
    wait_cycles(300);
    check_flow("after the timeout", 300);

    // ALIGN away from a flit boundary
    note("ALIGN inside a flit");
    open_jumps(3000);
    misplace_request = 1'b1;
    wait_lock(1'b0, 300, "after a misplaced ALIGN");
    wait_lock(1'b1, 1500, "after a misplaced ALIGN");
    close_jumps();
    wait_cycles(300);
    check_flow("after the misplaced ALIGN", 300);

    expected_realigns = 69;
  endtask

  task automatic run_rate();
    bring_up();
    wait_cycles(400);
    check_flow("64 GT/s", 300);
    retrain(1'b1);
    wait_cycles(400);
    check_flow("32 GT/s", 300);
    retrain(1'b0);
    wait_cycles(400);
    check_flow("64 GT/s again", 300);
    expected_realigns = 3;
  endtask

  // configuration and sequence
  initial begin : run_sequence
    real pam4_ppm;
    real nrz_ppm;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "rx64";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($urandom(seed));

    gap_percent       = 3;
    align_interval    = 24;
    skp_interval_min  = 3;
    skp_interval_max  = 10;
    damage_enable     = 1'b1;
    long_skp_enable   = 1'b0;
    tx_random_kinds   = 1'b0;
    error_quiet       = 1'b0;
    pam4_ppm          = 3000.0;
    nrz_ppm           = -1500.0;
    lane_id           = 3'd3;
    phy_rate          = 1'b0;
    core_period       = period_ns;

    case (test_name)
      "rx64": begin
        lane_id         = 3'd2;
        long_skp_enable = 1'b1;
        error_quiet     = 1'b1;
        steady_only     = 1'b1;
      end
      "rx32": begin
        lane_id         = 3'd5;
        gap_percent     = 10;
        phy_rate        = 1'b1;
        core_period     = 2.0 * period_ns;
        nrz_ppm         = 3000.0;
        pam4_ppm        = -2000.0;
        long_skp_enable = 1'b1;
        error_quiet     = 1'b1;
        steady_only     = 1'b1;
      end
      "tx": begin
        lane_id         = 3'd7;
        gap_percent     = 25;
        tx_random_kinds = 1'b1;
        pam4_ppm        = -3000.0;
        error_quiet     = 1'b1;
        steady_only     = 1'b1;
      end
      "resets": begin
        lane_id        = 3'd0;
        pam4_ppm       = -3000.0;
        align_interval = 8;
        damage_hold    = 1'b1;
      end
      "slip": begin
        lane_id        = 3'd4;
        pam4_ppm       = -2000.0;
        align_interval = 8;
        damage_hold    = 1'b1;
      end
      "short_resets": begin
        lane_id        = 3'd3;
        pam4_ppm       = -3000.0;
        align_interval = 8;
        damage_hold    = 1'b1;
      end
      "rate": begin
        lane_id        = 3'd1;
        pam4_ppm       = 1000.0;
        nrz_ppm        = 2500.0;
        align_interval = 8;
        damage_hold    = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    lane_rate          = phy_rate;
    core_period_next   = core_period;
    pam4_period        = 1.0 / (1.0 + pam4_ppm * 1.0e-6);
    nrz_period         = 2.0 / (1.0 + nrz_ppm * 1.0e-6);
    align_pair_request = 1'b1;
    stream_state       = seed_of(lane_id);
    skp_interval       = skp_interval_max;
    first_jump_open    = 1'b1;
    tx_state           = seed_of(lane_id);
    check_reference_scrambler();
    configured         = 1'b1;
    note($sformatf("lane %0d, core %0.3f ns, receive %0s at %0.0f ppm", lane_id, core_period,
                   phy_rate ? "NRZ" : "PAM4", phy_rate ? nrz_ppm : pam4_ppm));

    case (test_name)
      "rx64":   run_rx64();
      "rx32":   run_rx32();
      "tx":     run_tx();
      "resets": run_resets();
      "slip":   run_slip();
      "short_resets": run_short_resets();
      "rate":   run_rate();
      default:  ;
    endcase

    // totals
    if (realign_pulses != expected_realigns) begin
      fail($sformatf("%0d sts_realign pulses, expected %0d", realign_pulses, expected_realigns));
    end
    if (steady_only && (jumps != 1)) begin
      fail($sformatf("%0d resumptions, expected 1", jumps));
    end
    if (rx_data_words == 0) begin
      fail("no data word received");
    end
    note($sformatf("received %0d words (%0d data, %0d markers), %0d resumptions, %0d items skipped, %0d sent",
                   rx_words, rx_data_words, rx_markers, jumps, skipped, item_kind.size()));
    note($sformatf("%0d strobe checks, %0d marker checks, %0d markers passed with their damaged word in rxc_data, %0d near misses sent",
                   strobe_checks, marker_checks, damaged_markers, near_misses));
    note($sformatf("deskew model: %0d fill checks, %0d head checks, %0d popped words checked", fill_checks, head_checks,
                   word_checks));
    note($sformatf("transmitted %0d words, %0d dropped around resets; lock gained %0d, lost %0d, %0d realign pulses",
                   tx_words, tx_dropped, lock_rises, lock_falls, realign_pulses));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
