module amur_rtm_deskew;

  timeunit 1ns;
  timeprecision 1ps;

  import rtm_tb_pkg::*;

  localparam int LANES  = 8;
  localparam int WARMUP = 32;

  localparam int WORD_ALIGN = 3;

  localparam int PLAN_FLIT  = 0;
  localparam int PLAN_SKP   = 1;
  localparam int PLAN_ALIGN = 2;
  localparam int PLAN_PAUSE = 3;

  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_CNT_CTRL = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;

  localparam int CNT_FLITS      = 0;
  localparam int CNT_REALIGN    = 6;
  localparam int CNT_DESKEW_ERR = 7;

  // words that can stand between a lane's port and the common read strobe: the receive path, the crossing
  // FIFO and the deskew buffer, with four to spare
  localparam int FLUSH_REACH_WORDS = 9 + 8 + rtm_pkg::DESKEW_DEPTH + 4;

  // stream room for the flits lost in each lane reset
  localparam int LOSS_FLITS = 100;

  // Bit offsets of the lanes that are not placed late, spread over the word. The lane at bit 0 moves to bit 1
  // when the late lane's ALIGN starts at bit 0.
  localparam int EARLY_OFFSETS [LANES] = '{63, 17, 40, 0, 52, 29, 8, 45};

  string test_name;
  bit    active;
  bit    rate32;
  real   partner_ppm;
  real   word_time;
  real   cycle_time;

  // lane placement at the ports, in word times after lane 0
  int    late_lane;
  real   late_skew;
  int    late_offset;
  real   arrival [LANES];
  int    offset  [LANES];

  // stream shape
  int    rounds;
  int    round_flits;
  int    run_sets;
  int    skp_words;
  int    skp_every;
  int    traffic_flits;
  string alias_case;
  int    events;
  int    event_spacing;
  int    plan_kind [$];
  int    plan_value [$];

  // results
  int    checked_flits;
  real   worst_excess;
  int    worst_flit;
  int    late_flits;
  real   steady_latency;

  // phases of the skew run: a set after every flit around two lane resets, then runs of long sets
  bit    skew_phases = 1'b0;
  int    dense_first;
  int    dense_last;
  int    runs_first;
  int    runs_last;
  int    reset_flit [2];
  int    reset_lanes [2];
  int    resets_done = 0;

  function automatic bit requested();
    string name;
    name = "";
    void'($value$plusargs("test=%s", name));
    return name == "skp_runs" || name == "skew_offset0" || name == "marker_alias";
  endfunction

  task automatic fail(input string reason);
    amur_rtm_tb.fail(reason);
  endtask

  // settings
  task automatic configure();
    int rate;
    active = 1'b1;
    test_name = amur_rtm_tb.test_name;
    rate = 64;
    void'($value$plusargs("rate=%d", rate));
    rate32 = (rate == 32);
    partner_ppm = 0.0;
    void'($value$plusargs("ppm=%f", partner_ppm));
    word_time = (rate32 ? 2.0 : 1.0) / (1.0 + partner_ppm * 1.0e-6);
    cycle_time = (rate32 ? 2.0 : 1.0) * amur_rtm_tb.core_period;

    amur_rtm_tb.ppm = partner_ppm;
    amur_rtm_tb.run_rate = rate32 ? 1 : 0;
    amur_rtm_tb.skew_spread = 0;
    amur_rtm_tb.align_interval = 64;

    late_lane = -1;
    late_skew = 0.0;
    late_offset = 32;
    rounds = 20;
    round_flits = 24;
    run_sets = 4;
    skp_words = 7;
    skp_every = 16;
    traffic_flits = 400;
    alias_case = "link_up";
    events = 0;
    event_spacing = 60;
    case (test_name)
      "skp_runs": begin
        late_lane = 5;
      end
      "skew_offset0": begin
        late_lane = 5;
        late_skew = 14.0;
        late_offset = 0;
      end
      default: begin
        late_lane = 7;
        late_skew = 8.0;
        late_offset = 5;
        skp_words = 2;
        void'($value$plusargs("case=%s", alias_case));
        if (alias_case == "lane_reset") begin
          events = 4;
        end else if (alias_case == "relock") begin
          events = 40;
          late_skew = 6.0;
        end else if (alias_case != "link_up") begin
          fail($sformatf("unknown marker_alias case %s", alias_case));
        end
      end
    endcase
    void'($value$plusargs("late_lane=%d", late_lane));
    void'($value$plusargs("late_skew=%f", late_skew));
    void'($value$plusargs("late_offset=%d", late_offset));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("sets=%d", run_sets));
    void'($value$plusargs("skp_words=%d", skp_words));
    void'($value$plusargs("skp_every=%d", skp_every));
    void'($value$plusargs("flits=%d", traffic_flits));
    void'($value$plusargs("events=%d", events));
    if (late_lane == 0 || late_lane >= LANES || (late_lane < 0 && late_skew != 0.0)) begin
      fail($sformatf("late lane %0d: lane 0 is the reference and must be one of the early lanes", late_lane));
    end

    if (test_name == "skp_runs") begin
      amur_rtm_tb.flit_count = rounds * round_flits;
    end else if (test_name == "skew_offset0") begin
      amur_rtm_tb.flit_count = traffic_flits;
    end else begin
      amur_rtm_tb.flit_count = (events + 1) * event_spacing + events * LOSS_FLITS;
    end
  endtask

  // The skew run keeps its lane placement, its training and its sets every four flits. A part around two lane
  // resets has a set after every flit, closer than the skew, so heads disagree as the reset lane returns. A later
  // part has runs of back-to-back sets of 7 SKP words.
  function automatic void configure_skew();
    skew_phases = 1'b1;
    test_name = amur_rtm_tb.test_name;
    rate32 = 1'b0;
    word_time = 1.0;
    cycle_time = amur_rtm_tb.core_period;
    skp_words = 2;
    round_flits = 24;
    run_sets = 4;
    rounds = 4;
    event_spacing = 60;
    dense_first = WARMUP + 96;
    reset_flit[0] = dense_first + 24;
    reset_flit[1] = reset_flit[0] + event_spacing + LOSS_FLITS;
    reset_lanes[0] = 4;
    reset_lanes[1] = 3;
    dense_last = reset_flit[1] + event_spacing + LOSS_FLITS;
    runs_first = dense_last;
    runs_last = runs_first + rounds * round_flits;
    amur_rtm_tb.flit_count = runs_last + 64 - WARMUP;
  endfunction

  // Lane 0 is the reference. Each lane gets its skew in whole words and its clock's first edge so that its
  // words reach the port exactly its arrival time after lane 0's, counted from the first bit of each word.
  function automatic void place_lanes();
    real position;
    real fraction;
    real phase;
    real first_edge;
    if (active) begin
      for (int k = 0; k < LANES; k++) begin
        offset[k] = (EARLY_OFFSETS[k] == 0 && late_offset == 0) ? 1 : EARLY_OFFSETS[k];
        arrival[k] = 0.0;
      end
      if (test_name == "marker_alias" && alias_case == "relock") begin
        for (int k = 1; k < LANES; k++) begin
          arrival[k] = real'(amur_rtm_tb.random_below(int'(16.0 * late_skew) + 1)) / 16.0;
          offset[k] = amur_rtm_tb.random_below(64);
        end
      end
      if (late_lane > 0) begin
        arrival[late_lane] = late_skew;
        offset[late_lane] = late_offset;
      end
      first_edge = 0.05 + 0.001 * real'(amur_rtm_tb.random_below(900)) * word_time;
      for (int k = 0; k < LANES; k++) begin
        position = 2.0 + arrival[k] - real'(offset[k] - offset[0]) / 64.0;
        fraction = position - $floor(position);
        if (fraction > 0.99) begin
          $fatal(1, "lane %0d placed %0.4f of a word after a clock edge", k, fraction);
        end
        phase = first_edge + fraction * word_time;
        amur_rtm_tb.skew_words[k] = int'($floor(position));
        amur_rtm_tb.bit_offset[k] = offset[k];
        if (rate32) begin
          amur_rtm_tb.phase_nrz[k] = phase;
        end else begin
          amur_rtm_tb.phase_pam4[k] = phase;
        end
      end
    end
  endfunction

  // The partner starts just before a falling edge of lane 0's clock, the earliest of all, so that every lane
  // sends its first word on the edge that its placement assumes.
  task automatic wait_partner_start();
    if (active && rate32) begin
      @(posedge amur_rtm_tb.rx_clk_nrz[0]);
      #(word_time / 2.0 - 0.003);
    end else if (active) begin
      @(posedge amur_rtm_tb.rx_clk_pam4[0]);
      #(word_time / 2.0 - 0.003);
    end
  endtask

  // Partner stream. The stream is planned item by item and then written with one call of each of the testbench's
  // functions, because a simulator build expands every call of its flit function into a large body of code.
  function automatic void plan(input int kind, input int value);
    plan_kind.push_back(kind);
    plan_value.push_back(value);
  endfunction

  function automatic void plan_sets(input int sets, input int words);
    for (int i = 0; i < sets; i++) begin
      plan(PLAN_SKP, words);
    end
  endfunction

  function automatic void plan_aligns(input int words);
    for (int i = 0; i < words; i++) begin
      plan(PLAN_ALIGN, 0);
    end
  endfunction

  function automatic void plan_training(input bit set_after_flit);
    plan_aligns(2);
    for (int f = 0; f < WARMUP; f++) begin
      if (!set_after_flit && f > 0 && f % (WARMUP / 2) == 0) begin
        plan_sets(1, 3);
        plan_aligns(1);
      end
      plan(PLAN_FLIT, f);
      if (set_after_flit) begin
        plan_sets(1, skp_words);
      end
    end
    plan_sets(1, 3);
    plan(PLAN_PAUSE, amur_rtm_tb.training_idle);
  endfunction

  function automatic void build_stream();
    int f;
    int gap;
    int sets;
    int align_flit;
    if (active || skew_phases) begin
      plan_kind.delete();
      plan_value.delete();

      case (test_name)
        "skew": begin
          plan_training(1'b0);
          for (f = WARMUP; f < amur_rtm_tb.flit_count; f++) begin
            if (f >= dense_first && f < dense_last) begin
              plan(PLAN_FLIT, f);
              plan_sets(1, skp_words);
              if ((f - dense_first) % 32 == 31) begin
                plan_aligns(2);
              end
            end else if (f >= runs_first && f < runs_last) begin
              plan(PLAN_FLIT, f);
              if ((f - runs_first) % round_flits == round_flits - 1) begin
                plan_sets(run_sets, rtm_pkg::SKP_COUNT_MAX);
              end
            end else begin
              if (f > WARMUP && (f - WARMUP) % amur_rtm_tb.skp_interval == 0) begin
                plan_sets(1, 3);
              end
              if (f > WARMUP && (f - WARMUP) % amur_rtm_tb.align_interval == 0) begin
                plan_aligns(1);
              end
              plan(PLAN_FLIT, f);
            end
          end
        end
        "skp_runs": begin
          plan_training(1'b0);
          f = WARMUP;
          for (int r = 0; r < rounds; r++) begin
            for (int i = 0; i < round_flits; i++) begin
              if (r % 10 == 9 && i == round_flits / 2) begin
                plan_aligns(1);
              end
              plan(PLAN_FLIT, f);
              f++;
            end
            plan_sets(run_sets, skp_words);
          end
        end
        "skew_offset0": begin
          plan_training(1'b0);
          for (f = WARMUP; f < amur_rtm_tb.flit_count; f++) begin
            if (f > WARMUP && (f - WARMUP) % skp_every == 0) begin
              plan_sets(1, skp_words);
            end
            if (f > WARMUP && (f - WARMUP) % amur_rtm_tb.align_interval == 0) begin
              plan_aligns(1);
            end
            plan(PLAN_FLIT, f);
          end
        end
        default: begin
          if (alias_case == "relock") begin
            // Markers one to six flits apart: runs of one to three short sets, or two to four ALIGN words. ALIGN
            // groups stand at least four flits apart, more than the deskew's skew window of 15 words, since the
            // specification tells no two closer ones apart.
            plan_training(1'b0);
            f = WARMUP;
            align_flit = WARMUP;
            while (f < amur_rtm_tb.flit_count) begin
              gap = 1 + amur_rtm_tb.random_below(6);
              for (int i = 0; i < gap && f < amur_rtm_tb.flit_count; i++) begin
                plan(PLAN_FLIT, f);
                f++;
              end
              if (amur_rtm_tb.random_below(3) == 0 && f - align_flit >= 4) begin
                plan_aligns(2 + amur_rtm_tb.random_below(3));
                align_flit = f;
              end else begin
                sets = 1 + amur_rtm_tb.random_below(3);
                for (int i = 0; i < sets; i++) begin
                  plan_sets(1, 1 + amur_rtm_tb.random_below(3));
                end
              end
            end
          end else begin
            plan_training(alias_case == "link_up");
            for (f = WARMUP; f < amur_rtm_tb.flit_count; f++) begin
              plan(PLAN_FLIT, f);
              plan_sets(1, skp_words);
              if ((f - WARMUP) % 32 == 31) begin
                plan_aligns(2);
              end
            end
          end
        end
      endcase
      plan_sets(4, 3);

      amur_rtm_tb.stream_length = 0;
      amur_rtm_tb.quiet_pause_word = -1;
      for (int k = 0; k < LANES; k++) begin
        amur_rtm_tb.partner_lfsr[k] = scrambler_seed(k);
      end
    end
    foreach (plan_kind[i]) begin
      case (plan_kind[i])
        PLAN_FLIT: begin
          amur_rtm_tb.add_flit(plan_value[i]);
        end
        PLAN_SKP: begin
          amur_rtm_tb.add_skp_set(plan_value[i], 1'b0);
        end
        PLAN_ALIGN: begin
          amur_rtm_tb.add_ordered_set(WORD_ALIGN, 1'b0);
        end
        default: begin
          amur_rtm_tb.add_pause(plan_value[i]);
          amur_rtm_tb.training_pause_word = amur_rtm_tb.pause_word;
        end
      endcase
    end
  endfunction

  // checks
  function automatic real latency(input int flit);
    return (amur_rtm_tb.flit_tx_first[flit] - amur_rtm_tb.flit_rx_last[flit]) / cycle_time;
  endfunction

  // The steady latency is the least of the flits that stand eight or more flits behind the training pause and
  // ahead of the first run of sets. A later flit may leave up to 7 cycles later than that for the hold of one
  // regenerated set, one more for each set of the run, which may be regenerated one word longer, and one for
  // the crossing phase. A late flit is reported here and failed at the end, so that a loss further on still
  // shows.
  task automatic check_latency();
    real excess;
    real limit;
    limit = real'(rtm_pkg::SKP_COUNT_MAX + run_sets + 1);
    while (checked_flits < amur_rtm_tb.next_flit) begin
      if (checked_flits < WARMUP + round_flits) begin
        if (checked_flits >= WARMUP + 8 && latency(checked_flits) < steady_latency) begin
          steady_latency = latency(checked_flits);
        end
      end else begin
        excess = latency(checked_flits) - steady_latency;
        if (excess > worst_excess) begin
          worst_excess = excess;
          worst_flit = checked_flits;
        end
        if (excess > limit + 0.01) begin
          late_flits++;
          if (late_flits <= 3) begin
            $display("[%0.1f ns] flit %0d, flit %0d after a run of %0d SKP sets, left the ports %0.1f cycles after its last word, %0.1f cycles later than the steady %0.1f (limit %0.0f)",
                     $realtime, checked_flits, (checked_flits - WARMUP) % round_flits + 1, run_sets,
                     latency(checked_flits), excess, steady_latency, limit);
          end
        end
      end
      checked_flits++;
    end
  endtask

  task automatic check_status(input logic [31:0] status, input string what);
    if (status[11:0] !== {1'b0, rate32, 2'b01, 8'hFF}) begin
      fail($sformatf("%s: STATUS reads 0x%08h at %0.1f ns (aligned %b, align_lost %b, lanes locked %b), flit %0d delivered last",
                     what, status, $realtime, status[8], status[11], status[7:0], amur_rtm_tb.next_flit - 1));
    end
  endtask

  // STATUS in every other hclk cycle until the flits up to count are delivered
  task automatic watch(input int count, input real timeout, input string what);
    logic [31:0] status;
    real         limit;
    limit = $realtime + timeout;
    while (amur_rtm_tb.next_flit < count) begin
      amur_rtm_tb.ahb_read(REG_STATUS, status);
      check_status(status, what);
      if (test_name == "skp_runs") begin
        check_latency();
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: only %0d of %0d flits delivered after %0.0f ns", what, amur_rtm_tb.next_flit, count,
                       timeout));
      end
    end
  endtask

  task automatic read_counter(input int index, output int value);
    logic [31:0] data;
    amur_rtm_tb.ahb_read(REG_COUNTERS + 12'(4 * index), data);
    value = int'(data);
  endtask

  // a lane reset on an aligned link: one deskew error, one relock and one gap, then the same flits again
  task automatic reset_lane(input int lane);
    logic [31:0] status;
    int          errors_before;
    int          realign_before;
    int          errors_after;
    int          realign_after;
    int          gaps_before;
    int          lost_before;
    int          first_lost;
    real         start;
    real         release_time;
    real         recovered;
    string       what;

    what = $sformatf("receive reset of lane %0d", lane);
    read_counter(CNT_DESKEW_ERR, errors_before);
    read_counter(CNT_REALIGN, realign_before);
    gaps_before = amur_rtm_tb.gaps_seen;
    lost_before = amur_rtm_tb.flits_lost;
    amur_rtm_tb.gaps_allowed++;
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.rx_rst_n[lane] = 1'b0;
    start = $realtime;
    #50;
    @(negedge amur_rtm_tb.hclk);
    amur_rtm_tb.rx_rst_n[lane] = 1'b1;
    release_time = $realtime;
    amur_rtm_tb.wait_recovery(gaps_before, 24, 4000.0, what, recovered);

    // Only words that can still be short of the read strobe when the reset starts are lost with the buffers,
    // so a flit whose last word reached every port before that was read whole.
    first_lost = amur_rtm_tb.last_gap_first;
    if (amur_rtm_tb.flit_rx_last[first_lost] < start - real'(FLUSH_REACH_WORDS) * word_time) begin
      fail($sformatf("%s at %0.1f ns: flit %0d lost, but its last word reached the ports at %0.1f ns", what, start,
                     first_lost, amur_rtm_tb.flit_rx_last[first_lost]));
    end
    #100;
    amur_rtm_tb.ahb_read(REG_STATUS, status);
    if (status[11:0] !== {1'b1, rate32, 2'b01, 8'hFF}) begin
      fail($sformatf("%s: STATUS reads 0x%08h after recovery", what, status));
    end
    amur_rtm_tb.ahb_write(REG_CNT_CTRL, 32'd2);
    read_counter(CNT_DESKEW_ERR, errors_after);
    read_counter(CNT_REALIGN, realign_after);
    $display("[%0.1f ns] %s from %0.1f to %0.1f ns: flits %0d to %0d lost, delivery back at %0.1f ns, deskew errors +%0d, realign +%0d",
             $realtime, what, start, release_time, first_lost, first_lost + amur_rtm_tb.flits_lost - lost_before - 1,
             recovered, errors_after - errors_before, realign_after - realign_before);
    if (errors_after - errors_before != 1 || realign_after - realign_before != 1) begin
      fail($sformatf("%s: CNT_DESKEW_ERR moved by %0d and CNT_REALIGN by %0d, expected one each", what,
                     errors_after - errors_before, realign_after - realign_before));
    end
  endtask

  // lane resets of the skew run, each in the part with a set after every flit
  task automatic run_skew_resets();
    if (skew_phases) begin
      for (int i = 0; i < 2; i++) begin
        if (amur_rtm_tb.next_flit >= reset_flit[i]) begin
          fail($sformatf("bench timeline: flit %0d delivered before the reset at flit %0d", amur_rtm_tb.next_flit - 1,
                         reset_flit[i]));
        end
        amur_rtm_tb.wait_flits(reset_flit[i], 10000.0, "traffic before a lane reset");
        reset_lane(reset_lanes[i]);
        resets_done++;
      end
      if (amur_rtm_tb.next_flit >= runs_first) begin
        fail($sformatf("bench timeline: flit %0d delivered before the runs of SKP sets", amur_rtm_tb.next_flit - 1));
      end
    end
  endtask

  // A flit after a run of long sets may leave up to 7 cycles later than the least latency before the first run,
  // one more for each set of the run and one for the crossing phase.
  task automatic check_skew_runs();
    real excess;
    real limit;
    if (skew_phases) begin
      limit = real'(rtm_pkg::SKP_COUNT_MAX + run_sets + 1);
      steady_latency = 1.0e9;
      worst_excess = -1.0e9;
      for (int f = runs_first + 8; f < runs_first + round_flits; f++) begin
        steady_latency = (latency(f) < steady_latency) ? latency(f) : steady_latency;
      end
      for (int f = runs_first + round_flits; f < runs_last + 8; f++) begin
        excess = latency(f) - steady_latency;
        if (excess > worst_excess) begin
          worst_excess = excess;
          worst_flit = f;
        end
      end
      $display("[%0.1f ns] runs of %0d sets of 7 SKP words: steady %0.1f cycles, at most %0.1f cycles more (flit %0d)",
               $realtime, run_sets, steady_latency, worst_excess, worst_flit);
      if (worst_excess > limit + 0.01) begin
        fail($sformatf("flit %0d after a run of %0d SKP sets left %0.1f cycles later than the steady %0.1f (limit %0.0f)",
                       worst_flit, run_sets, worst_excess, steady_latency, limit));
      end
    end
  endtask

  task automatic run();
    logic [31:0] status;
    int          value;
    int          lane;
    string       what;

    $display("[%0.1f ns] %s: %0d GT/s, partner %0.0f ppm, lanes at %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f words, bit offsets %0d %0d %0d %0d %0d %0d %0d %0d",
             $realtime, test_name, rate32 ? 32 : 64, partner_ppm, arrival[0], arrival[1], arrival[2], arrival[3],
             arrival[4], arrival[5], arrival[6], arrival[7], offset[0], offset[1], offset[2], offset[3], offset[4],
             offset[5], offset[6], offset[7]);
    checked_flits = WARMUP;
    worst_excess = -1.0e9;
    worst_flit = -1;
    late_flits = 0;
    steady_latency = 1.0e9;
    amur_rtm_tb.ahb_read(REG_STATUS, status);
    check_status(status, "after training");

    what = (test_name == "skp_runs") ? $sformatf("runs of %0d sets of %0d SKP words", run_sets, skp_words)
                                     : $sformatf("%0.2f words of skew, late lane at bit offset %0d", late_skew, late_offset);
    if (events > 0) begin
      for (int i = 0; i < events; i++) begin
        lane = (alias_case == "relock") ? (i % LANES) : ((i % 2 == 0) ? late_lane : 3);
        watch(amur_rtm_tb.next_flit + event_spacing, 10000.0, "aligned link before a lane reset");
        reset_lane(lane);
      end
    end
    watch(amur_rtm_tb.flit_count, 60000.0, what);
    amur_rtm_tb.finish_stream(5000.0);
    if (test_name == "skp_runs") begin
      check_latency();
      $display("[%0.1f ns] latency: steady %0.1f cycles, flits after the first run of %0d sets at most %0.1f cycles more (flit %0d)",
               $realtime, steady_latency, run_sets, worst_excess, worst_flit);
      if (late_flits > 0) begin
        fail($sformatf("%0d of %0d flits after runs of SKP sets left more than %0d cycles later than the steady latency, at worst flit %0d by %0.1f cycles",
                       late_flits, amur_rtm_tb.flit_count - WARMUP - round_flits, rtm_pkg::SKP_COUNT_MAX + run_sets + 1,
                       worst_flit, worst_excess));
      end
    end

    amur_rtm_tb.ahb_read(REG_STATUS, status);
    if (status[11:0] !== {1'b0, rate32, 2'b01, 8'hFF}) begin
      fail($sformatf("STATUS reads 0x%08h at the end", status));
    end
    read_counter(CNT_DESKEW_ERR, value);
    if (value != events) begin
      fail($sformatf("CNT_DESKEW_ERR reads %0d, expected %0d", value, events));
    end
    read_counter(CNT_REALIGN, value);
    if (value != events) begin
      fail($sformatf("CNT_REALIGN reads %0d, expected %0d", value, events));
    end
    read_counter(CNT_FLITS, value);
    if (value != amur_rtm_tb.flit_count - WARMUP - amur_rtm_tb.flits_lost) begin
      fail($sformatf("CNT_FLITS reads %0d, expected %0d", value,
                     amur_rtm_tb.flit_count - WARMUP - amur_rtm_tb.flits_lost));
    end
  endtask

  // the flit that each lane's four words came from, searched near the expected flit and the serial field
  function automatic string lane_sources(input flit_t seen, input int index);
    string text;
    int    source;
    int    centre;
    bit    same;
    text = "lane words from flits";
    for (int k = 0; k < LANES; k++) begin
      source = -1;
      for (int f = -16; f <= 16 && source < 0; f++) begin
        for (int c = 0; c < 2 && source < 0; c++) begin
          centre = (c == 0) ? index + f : int'(seen[31:0]) + f;
          same = (centre >= 0 && centre < amur_rtm_tb.flit_count);
          for (int b = 0; b < 4 && same; b++) begin
            same = (lane_word(amur_rtm_tb.flit_expected[centre], k, b) == lane_word(seen, k, b));
          end
          source = same ? centre : -1;
        end
      end
      text = (source < 0) ? {text, " none"} : $sformatf("%s %0d", text, source);
    end
    return text;
  endfunction

endmodule
