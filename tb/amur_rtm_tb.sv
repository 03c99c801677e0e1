module amur_rtm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtm_tb_pkg::*;

  localparam int LANES      = 8;
  localparam int MAX_FLITS  = 10240;
  localparam int MAX_WORDS  = 49152;
  localparam int WARMUP     = 32;
  localparam int SCAN_WIDTH = rtm_pkg::SCAN_CHAINS;

  // skew tolerated by the specification: threshold, four words in flight and a hold of up to 7 SKP words
  localparam int SKEW_LIMIT = rtm_pkg::DESKEW_DEPTH - rtm_pkg::DESKEW_THRESHOLD - 4 - rtm_pkg::SKP_COUNT_MAX;


  localparam int WORD_DATA    = 0;
  localparam int WORD_SKP     = 1;
  localparam int WORD_SKP_END = 2;
  localparam int WORD_ALIGN   = 3;

  localparam int FAULT_SKP   = 1;
  localparam int FAULT_ALIGN = 2;
  localparam int QUIET_FLITS = 128;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FIFO_TARGET = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_CNT_CTRL    = 12'h010;
  localparam logic [11:0] REG_COUNTERS    = 12'h020;
  localparam logic [11:0] REG_UNMAPPED    = 12'h044;

  localparam int CNT_FLITS         = 0;
  localparam int CNT_CORRECTED     = 1;
  localparam int CNT_UNCORRECTABLE = 2;
  localparam int CNT_CRC_FAIL      = 3;
  localparam int CNT_SKP_ADDED     = 4;
  localparam int CNT_SKP_DROPPED   = 5;
  localparam int CNT_REALIGN       = 6;
  localparam int CNT_DESKEW_ERR    = 7;
  localparam int CNT_FLITS_DROPPED = 8;
  localparam int COUNTERS          = 9;

  typedef logic [31:0] counter_values_t [COUNTERS];

  // ports
  logic [LANES-1:0]  rx_clk_pam4;
  logic [LANES-1:0]  rx_clk_nrz;
  logic [LANES-1:0]  rx_rst_n;
  logic [LANES-1:0]  rx_valid;
  logic [63:0]       rx_data [LANES];
  logic [LANES-1:0]  tx_valid;
  logic [63:0]       tx_data [LANES];
  logic              clk_core_a;
  logic              clk_core_b;
  logic              core_rst_n;
  logic              hclk;
  logic              hresetn;
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  logic              hready;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;
  logic              test_mode;
  logic              scan_en;
  logic              scan_clk;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  amur_rtm dut (
    .rx0_clk_pam4 (rx_clk_pam4[0]),
    .rx0_clk_nrz  (rx_clk_nrz[0]),
    .rx0_rst_n    (rx_rst_n[0]),
    .rx0_valid    (rx_valid[0]),
    .rx0_data     (rx_data[0]),
    .rx1_clk_pam4 (rx_clk_pam4[1]),
    .rx1_clk_nrz  (rx_clk_nrz[1]),
    .rx1_rst_n    (rx_rst_n[1]),
    .rx1_valid    (rx_valid[1]),
    .rx1_data     (rx_data[1]),
    .rx2_clk_pam4 (rx_clk_pam4[2]),
    .rx2_clk_nrz  (rx_clk_nrz[2]),
    .rx2_rst_n    (rx_rst_n[2]),
    .rx2_valid    (rx_valid[2]),
    .rx2_data     (rx_data[2]),
    .rx3_clk_pam4 (rx_clk_pam4[3]),
    .rx3_clk_nrz  (rx_clk_nrz[3]),
    .rx3_rst_n    (rx_rst_n[3]),
    .rx3_valid    (rx_valid[3]),
    .rx3_data     (rx_data[3]),
    .rx4_clk_pam4 (rx_clk_pam4[4]),
    .rx4_clk_nrz  (rx_clk_nrz[4]),
    .rx4_rst_n    (rx_rst_n[4]),
    .rx4_valid    (rx_valid[4]),
    .rx4_data     (rx_data[4]),
    .rx5_clk_pam4 (rx_clk_pam4[5]),
    .rx5_clk_nrz  (rx_clk_nrz[5]),
    .rx5_rst_n    (rx_rst_n[5]),
    .rx5_valid    (rx_valid[5]),
    .rx5_data     (rx_data[5]),
    .rx6_clk_pam4 (rx_clk_pam4[6]),
    .rx6_clk_nrz  (rx_clk_nrz[6]),
    .rx6_rst_n    (rx_rst_n[6]),
    .rx6_valid    (rx_valid[6]),
    .rx6_data     (rx_data[6]),
    .rx7_clk_pam4 (rx_clk_pam4[7]),
    .rx7_clk_nrz  (rx_clk_nrz[7]),
    .rx7_rst_n    (rx_rst_n[7]),
    .rx7_valid    (rx_valid[7]),
    .rx7_data     (rx_data[7]),
    .tx0_valid    (tx_valid[0]),
    .tx0_data     (tx_data[0]),
    .tx1_valid    (tx_valid[1]),
    .tx1_data     (tx_data[1]),
    .tx2_valid    (tx_valid[2]),
    .tx2_data     (tx_data[2]),
    .tx3_valid    (tx_valid[3]),
    .tx3_data     (tx_data[3]),
    .tx4_valid    (tx_valid[4]),
    .tx4_data     (tx_data[4]),
    .tx5_valid    (tx_valid[5]),
    .tx5_data     (tx_data[5]),
    .tx6_valid    (tx_valid[6]),
    .tx6_data     (tx_data[6]),
    .tx7_valid    (tx_valid[7]),
    .tx7_data     (tx_data[7]),
    .clk_core_a   (clk_core_a),
    .clk_core_b   (clk_core_b),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name;
  int    seed;
  real   core_period;
  real   ppm;
  int    run_rate;
  int    flit_count;
  int    skp_interval;
  int    align_interval;
  int    align_words;
  bit    align_after_skp;
  int    one_word_first;
  int    one_word_last;
  int    training_idle;
  int    pause_flit;
  int    second_pause_flit;
  int    pause_idle;
  int    skew_spread;
  bit    skew_extreme;
  int    gap_every;
  bit    damage_ordered_sets;
  int    fifo_target;
  bit    use_cases;
  int    fault_events;
  int    fault_first;
  int    fault_spacing;
  int    quiet_first;
  int    quiet_pause;
  bit    uncorrectable_between_pauses;
  int    correctable_flits;

  // partner stream, the same word positions on every lane
  logic [63:0] stream_word [LANES][MAX_WORDS];
  int          stream_kind [MAX_WORDS];
  int          stream_flit [MAX_WORDS];
  int          stream_beat [MAX_WORDS];
  int          stream_idle [MAX_WORDS];
  int          stream_length;
  int          training_pause_word;
  int          pause_word;
  int          lanes_in_pause;
  int          quiet_pause_word;
  int          lanes_in_quiet;
  int          flit_word [MAX_FLITS];
  logic [22:0] partner_lfsr [LANES];

  // flits as sent and as they must come out
  flit_t flit_received [MAX_FLITS];
  flit_t flit_expected [MAX_FLITS];
  int    flit_verdict  [MAX_FLITS];
  bit    flit_crc_fail [MAX_FLITS];
  real   flit_rx_first [MAX_FLITS];
  real   flit_rx_last  [MAX_FLITS];
  real   flit_tx_first [MAX_FLITS];
  int    expected_corrected;
  int    expected_uncorrectable;
  int    expected_crc_fail;

  // per-lane phy settings
  int  skew_words  [LANES];
  int  bit_offset  [LANES];
  int  slip_request [LANES];
  real phase_pam4  [LANES];
  real phase_nrz   [LANES];

  // bench state
  logic [63:0] random_state;
  bit          setup_done;
  bit          partner_running;
  bit          phy_rate;
  bit          monitor_rate;
  bit          monitor_rate_pending;
  bit          monitor_new_rate;
  int          error_count;
  real         clear_time;
  real         training_clear_time;

  // deterministic generator, independent of the simulator's own
  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  task automatic fail(input string reason);
    error_count++;
    $display("[%0.1f ns] %s: %s", $realtime, test_name, reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // run settings
  task automatic configure_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload64";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
      void'(next_random());
    end
    void'(next_random());

    ppm = 200.0;
    run_rate = 0;
    flit_count = 300;
    skp_interval = 40;
    align_interval = 160;
    align_words = 1;
    align_after_skp = 1'b0;
    one_word_first = -1;
    one_word_last = -1;
    training_idle = 250;
    pause_flit = -1;
    second_pause_flit = -1;
    pause_idle = 0;
    skew_spread = 4;
    skew_extreme = 1'b0;
    gap_every = 0;
    damage_ordered_sets = 1'b0;
    fifo_target = -1;
    use_cases = 1'b0;
    fault_events = 0;
    fault_first = 0;
    fault_spacing = 0;
    quiet_first = -1;
    quiet_pause = 0;
    uncorrectable_between_pauses = 1'b0;
    correctable_flits = 0;

    case (test_name)
      "workload64": begin
        flit_count = 400;
        skp_interval = 48;
        align_interval = 192;
      end
      "workload32": begin
        run_rate = 1;
        flit_count = 240;
        skp_interval = 48;
        align_interval = 192;
      end
      "minfill": begin
        ppm = -300.0;
        fifo_target = 0;
        skp_interval = 16;
        align_interval = 64;
        skew_spread = 0;
      end
      "errors": begin
        use_cases = 1'b1;
        skp_interval = 32;
        align_interval = 128;
      end
      "ppm_plus": begin
        ppm = 3000.0;
        flit_count = 2400;
        skp_interval = 24;
        align_interval = 96;
        one_word_first = 200;
        one_word_last = flit_count;
      end
      "ppm_minus": begin
        ppm = -3000.0;
        flit_count = 400;
        skp_interval = 24;
        align_interval = 96;
        one_word_first = 100;
        one_word_last = 300;
      end
      "skew": begin
        ppm = 0.0;
        skp_interval = 4;
        align_interval = 64;
        skew_spread = SKEW_LIMIT;
        skew_extreme = 1'b1;
        deskew.configure_skew();
      end
      "resets": begin
        ppm = 100.0;
        flit_count = 1340;
        skp_interval = 12;
        align_words = 2;
        align_after_skp = 1'b1;
        align_interval = 1000;
        fifo_target = 12;
        pause_flit = 1000;
        second_pause_flit = 1240;
        pause_idle = 250;
        uncorrectable_between_pauses = 1'b1;
        correctable_flits = 40;
      end
      "slip": begin
        flit_count = 450;
        skp_interval = 16;
        align_words = 2;
        align_after_skp = 1'b1;
        align_interval = 1000;
      end
      "rate_switch": begin
        flit_count = 700 + align_lost.extra_flits();
        skp_interval = 16;
        align_words = 2;
        align_after_skp = 1'b1;
        align_interval = 1000;
      end
      "short_rx_reset": begin
        relock.configure();
      end
      "lock_loss": begin
        ppm = -100.0;
        skp_interval = 8;
        align_words = 2;
        align_after_skp = 1'b1;
        align_interval = 1000;
        fault_events = 2 * LANES;
        fault_first = 24;
        fault_spacing = 40;
        quiet_first = fault_first + fault_spacing * fault_events;
        quiet_pause = 300;
        flit_count = quiet_first + QUIET_FLITS + 48;
      end
      "skp_runs", "skew_offset0", "marker_alias": begin
        deskew.configure();
      end
      "config_window", "config_target", "config_reset", "clear_reset": begin
        crossings.configure();
      end
      "os_damage": begin
        skp_interval = 8;
        align_interval = 32;
        damage_ordered_sets = 1'b1;
        gap_every = 97;
        one_word_first = 100;
        one_word_last = 180;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    void'($value$plusargs("skew=%d", skew_spread));
    void'($value$plusargs("gaps=%d", gap_every));
    flit_count += WARMUP;
    pause_flit += (pause_flit >= 0) ? WARMUP : 0;
    second_pause_flit += (second_pause_flit >= 0) ? WARMUP : 0;
    quiet_first += (quiet_first >= 0) ? WARMUP : 0;
    one_word_first += WARMUP;
    one_word_last += WARMUP;

    // lane skew, bit offset and clock phase
    for (int k = 0; k < LANES; k++) begin
      skew_words[k] = (skew_spread > 0) ? random_below(skew_spread + 1) : 0;
      bit_offset[k] = 8 + random_below(49);
      slip_request[k] = 0;
      phase_pam4[k] = 0.05 + 0.001 * real'(random_below(900));
      phase_nrz[k] = 0.05 + 0.001 * real'(random_below(1900));
    end
    if (skew_extreme) begin
      skew_words[random_below(4)] = 0;
      skew_words[4 + random_below(4)] = skew_spread;
    end
    deskew.place_lanes();
  endtask

  // partner stream
  function automatic void add_word(input int kind, input int flit, input int beat);
    if (stream_length >= MAX_WORDS) begin
      $fatal(1, "stream longer than %0d words", MAX_WORDS);
    end
    stream_kind[stream_length] = kind;
    stream_flit[stream_length] = flit;
    stream_beat[stream_length] = beat;
    stream_idle[stream_length] = ((gap_every > 0) && (random_below(gap_every) == 0)) ? 1 : 0;
    stream_length++;
  endfunction

  function automatic logic [63:0] damage_word(input logic [63:0] word);
    int          symbol;
    logic [63:0] flip;
    symbol = random_below(8);
    flip = 64'(1 + random_below(255));
    return word ^ (flip << (8 * symbol));
  endfunction

  function automatic void add_ordered_set(input int kind, input bit damaged);
    logic [63:0] pattern;
    logic [63:0] damaged_word;
    case (kind)
      WORD_SKP:     pattern = OS_SKP;
      WORD_SKP_END: pattern = OS_SKP_END;
      default:      pattern = OS_ALIGN;
    endcase
    for (int k = 0; k < LANES; k++) begin
      if (damaged) begin
        damaged_word = damage_word(pattern);
        stream_word[k][stream_length] = damaged_word;
      end else begin
        stream_word[k][stream_length] = pattern;
      end
      if (kind == WORD_ALIGN) begin
        partner_lfsr[k] = scrambler_seed(k);
      end
    end
    add_word(kind, -1, 0);
  endfunction

  function automatic void add_skp_set(input int skp_words, input bit damaged);
    for (int i = 0; i < skp_words; i++) begin
      add_ordered_set(WORD_SKP, damaged);
    end
    add_ordered_set(WORD_SKP_END, damaged);
  endfunction

  function automatic void add_align(input bit damaged);
    for (int i = 0; i < align_words; i++) begin
      add_ordered_set(WORD_ALIGN, damaged);
    end
  endfunction

  // The partner pauses after a SKP set and four ALIGN words, which push the last flit's words past the deskew
  // threshold. Idle cycles rather than SKP sets fill the pause, because back-to-back SKP sets owe the deskew hold.
  function automatic void add_pause(input int idle_cycles);
    add_skp_set(3, 1'b0);
    for (int i = 0; i < 4; i++) begin
      add_ordered_set(WORD_ALIGN, 1'b0);
    end
    pause_word = stream_length;
    add_ordered_set(WORD_ALIGN, 1'b0);
    stream_idle[pause_word] = idle_cycles;
  endfunction

  function automatic void add_flit(input int flit);
    flit_word[flit] = stream_length;
    for (int beat = 0; beat < 4; beat++) begin
      for (int k = 0; k < LANES; k++) begin
        stream_word[k][stream_length] = lane_word(flit_received[flit], k, beat) ^ scrambler_mask(partner_lfsr[k]);
        partner_lfsr[k] = scrambler_advance(partner_lfsr[k]);
      end
      add_word(WORD_DATA, flit, beat);
    end
  endfunction

  // lane faults of the lock_loss run: a damaged SKP set on each lane in turn, then an ALIGN inside a flit
  function automatic int fault_lane(input int index);
    return index % LANES;
  endfunction

  function automatic int fault_kind(input int index);
    return (index < LANES) ? FAULT_SKP : FAULT_ALIGN;
  endfunction

  function automatic int fault_flit(input int index);
    return WARMUP + fault_first + fault_spacing * index + ((fault_kind(index) == FAULT_ALIGN) ? skp_interval / 2 : 0);
  endfunction

  function automatic int fault_at(input int flit);
    for (int i = 0; i < fault_events; i++) begin
      if (fault_flit(i) == flit) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic flit_t random_flit(input int serial);
    flit_t flit;
    for (int i = 0; i < 32; i++) begin
      flit[64*i +: 64] = next_random();
    end
    flit[31:0] = 32'(serial);
    return encode_flit(flit);
  endfunction

  function automatic void build_flits();
    for (int f = 0; f < flit_count; f++) begin
      if (!use_cases || f < WARMUP) begin
        flit_received[f] = random_flit(f);
      end

      // one bad symbol in each of the first flits, so the corrected count runs before the core reset
      if (f >= WARMUP && f < WARMUP + correctable_flits) begin
        flit_received[f][8*100 +: 8] = flit_received[f][8*100 +: 8] ^ 8'h5A;
      end

      // two equal errors in codeword 0 leave S0 at zero, so the flit is uncorrectable
      if (uncorrectable_between_pauses && f >= pause_flit && f < second_pause_flit) begin
        flit_received[f][8*30 +: 8] = flit_received[f][8*30 +: 8] ^ 8'h5A;
        flit_received[f][8*33 +: 8] = flit_received[f][8*33 +: 8] ^ 8'h5A;
      end
      decode_flit(flit_received[f], flit_expected[f], flit_verdict[f], flit_crc_fail[f]);
      flit_rx_first[f] = 1.0e12;
      flit_rx_last[f] = 0.0;
      flit_tx_first[f] = 0.0;
    end
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_crc_fail = 0;
    for (int f = WARMUP; f < flit_count; f++) begin
      expected_corrected += (flit_verdict[f] == VERDICT_CORRECTED) ? 1 : 0;
      expected_uncorrectable += (flit_verdict[f] == VERDICT_UNCORRECTABLE) ? 1 : 0;
      expected_crc_fail += flit_crc_fail[f] ? 1 : 0;
    end
  endfunction

  function automatic void build_stream();
    bit one_word;
    bit quiet;
    int fault;
    int first_skp;
    stream_length = 0;
    quiet_pause_word = -1;
    for (int k = 0; k < LANES; k++) begin
      partner_lfsr[k] = scrambler_seed(k);
    end

    // Training: two ALIGN words lock every lane, and warm-up flits keep the SKP sets far enough apart for the
    // deskew to align without aliasing. Each set is followed by ALIGN, so the first flit after the deskew aligns
    // is sent with a seeded scrambler. The counters are cleared in the pause that follows.
    add_ordered_set(WORD_ALIGN, 1'b0);
    add_ordered_set(WORD_ALIGN, 1'b0);
    for (int f = 0; f < WARMUP; f++) begin
      if (f > 0 && f % (WARMUP / 2) == 0) begin
        add_skp_set(3, 1'b0);
        add_ordered_set(WORD_ALIGN, 1'b0);
      end
      add_flit(f);
    end
    add_skp_set(3, 1'b0);
    add_pause(training_idle);
    training_pause_word = pause_word;

    // flits with ordered sets between them
    for (int f = WARMUP; f < flit_count; f++) begin
      quiet = (quiet_first >= 0) && (f > quiet_first) && (f < quiet_first + QUIET_FLITS);
      fault = fault_at(f);
      if (f == pause_flit || f == second_pause_flit) begin
        add_pause(pause_idle);
      end
      if (f > WARMUP && (f - WARMUP) % skp_interval == 0 && !quiet) begin
        one_word = (f >= one_word_first) && (f <= one_word_last);
        first_skp = stream_length;
        add_skp_set(one_word ? 1 : 3, damage_ordered_sets);

        // two damaged symbols make the first SKP word data, so the lane passes the whole set as data
        if (fault >= 0 && fault_kind(fault) == FAULT_SKP) begin
          stream_word[fault_lane(fault)][first_skp] = OS_SKP ^ 64'h0000_0000_0000_A55A;
        end
        if (align_after_skp) begin
          add_align(damage_ordered_sets);
        end
      end
      if (f > WARMUP && (f - WARMUP) % align_interval == 0 && !quiet) begin
        add_align(damage_ordered_sets);
      end
      add_flit(f);

      // an exact ALIGN in beat 2, which must cost the lane its lock
      if (fault >= 0 && fault_kind(fault) == FAULT_ALIGN) begin
        stream_word[fault_lane(fault)][flit_word[f] + 2] = OS_ALIGN;
      end

      // the partner stops before the last word of the last flit without an ordered set
      if (quiet_first >= 0 && f == quiet_first + QUIET_FLITS - 1) begin
        quiet_pause_word = flit_word[f] + 3;
        stream_idle[quiet_pause_word] = quiet_pause;
      end
    end

    // the trailer fills the deskew buffers past their threshold, so the last flit leaves
    for (int i = 0; i < 4; i++) begin
      add_skp_set(3, 1'b0);
    end
  endfunction

  // reference cases
  logic [511:0] case_beats [0:1727];
  logic [511:0] case_out_beats [0:1727];
  logic [3:0]   case_verdicts [0:431];
  logic [63:0]  case_stream [0:2047];

  function automatic void load_case_set(input string name, input int first, input int count);
    logic [511:0] beats_in [0:1023];
    logic [511:0] beats_out [0:1023];
    logic [3:0]   verdicts [0:255];
    for (int i = 0; i < 4 * count; i++) begin
      beats_in[i] = '1;
      beats_out[i] = '1;
    end
    $readmemh({"tests/cases/", name, "_in.hex"}, beats_in);
    $readmemh({"tests/cases/", name, "_out.hex"}, beats_out);
    $readmemh({"tests/cases/", name, "_verdict.hex"}, verdicts);
    for (int i = 0; i < 4 * count; i++) begin
      if (&beats_in[i] || &beats_out[i]) begin
        $fatal(1, "case file tests/cases/%s is missing or short", name);
      end
      case_beats[4*first + i] = beats_in[i];
      case_out_beats[4*first + i] = beats_out[i];
    end
    for (int i = 0; i < count; i++) begin
      case_verdicts[first + i] = verdicts[i];
    end
  endfunction

  function automatic flit_t beats_to_flit(input int first_beat, input bit output_side);
    flit_t       flit;
    logic [511:0] beat;
    for (int b = 0; b < 4; b++) begin
      beat = output_side ? case_out_beats[first_beat + b] : case_beats[first_beat + b];
      for (int k = 0; k < LANES; k++) begin
        flit = place_lane_word(flit, k, b, beat[64*k +: 64]);
      end
    end
    return flit;
  endfunction

  // the model's flits, verdicts and scrambled stream against this bench's own functions
  task automatic load_cases();
    flit_t       model_out;
    int          verdict_code;
    int          flit;
    int          beat;
    logic [22:0] lfsr;
    logic [63:0] word;
    logic [63:0] expected_word;
    int          agreeing_words;

    agreeing_words = 0;
    load_case_set("clean", 0, 64);
    load_case_set("single", 64, 256);
    load_case_set("per_codeword", 320, 32);
    load_case_set("double", 352, 64);
    load_case_set("crc_only", 416, 16);
    flit_count = WARMUP + 432;
    for (int f = 0; f < 432; f++) begin
      flit_received[WARMUP + f] = beats_to_flit(4 * f, 1'b0);
    end
    build_flits();
    for (int f = 0; f < 432; f++) begin
      model_out = beats_to_flit(4 * f, 1'b1);
      verdict_code = flit_verdict[WARMUP + f] | (flit_crc_fail[WARMUP + f] ? 4 : 0);
      if (model_out != flit_expected[WARMUP + f] || verdict_code != int'(case_verdicts[f])) begin
        fail($sformatf("bench decoder disagrees with the model on case flit %0d (verdict %0d, model %0d, byte %0d)",
                       f, verdict_code, case_verdicts[f], first_difference(model_out, flit_expected[WARMUP + f])));
      end
    end

    // descramble the model's lane streams with this bench's scrambler
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 2048; i++) begin
        case_stream[i] = '1;
      end
      $readmemh($sformatf("tests/cases/stream_lane%0d.hex", k), case_stream);
      lfsr = scrambler_seed(k);
      flit = 0;
      beat = 0;
      for (int i = 0; i < 2048 && flit < 432; i++) begin
        word = case_stream[i];
        if (&word) begin
          fail($sformatf("tests/cases/stream_lane%0d.hex ends after %0d flits", k, flit));
          break;
        end
        if (beat == 0 && ordered_set_match(word, OS_ALIGN)) begin
          lfsr = scrambler_seed(k);
          continue;
        end
        if (beat == 0 && (ordered_set_match(word, OS_SKP) || ordered_set_match(word, OS_SKP_END))) begin
          continue;
        end
        expected_word = lane_word(flit_received[WARMUP + flit], k, beat);
        if ((word ^ scrambler_mask(lfsr)) != expected_word) begin
          fail($sformatf("lane %0d stream word %0d of the model descrambles to %h, bench expects %h",
                         k, i, word ^ scrambler_mask(lfsr), expected_word));
        end
        lfsr = scrambler_advance(lfsr);
        agreeing_words++;
        beat = (beat + 1) % 4;
        flit += (beat == 0) ? 1 : 0;
      end
    end
    $display("[%0.1f ns] cases: 432 flits and %0d lane words agree with the model", $realtime, agreeing_words);
  endtask

  function automatic bit ordered_set_match(input logic [63:0] word, input logic [63:0] pattern);
    int equal;
    equal = 0;
    for (int s = 0; s < 8; s++) begin
      equal += (word[8*s +: 8] == pattern[8*s +: 8]) ? 1 : 0;
    end
    return equal >= 7;
  endfunction

  // clocks
  assign scan_clk = 1'b0;

  initial begin
    clk_core_a = 1'b0;
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      clk_core_a = ~clk_core_a;
    end
  end

  // source b rises with every other rise of source a
  initial begin
    clk_core_b = 1'b0;
    wait (setup_done);
    #(core_period / 2.0);
    forever begin
      clk_core_b = ~clk_core_b;
      #(core_period);
    end
  end

  initial begin
    real next_edge;
    hclk = 1'b0;
    wait (setup_done);
    next_edge = 0.3 + 0.001 * real'(seed % 1000);
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge += 1.25;
    end
  end

  // receive phys
  for (genvar k = 0; k < LANES; k++) begin : g_phy
    logic [63:0] previous_raw;
    logic [63:0] garbage_state;
    int          position;
    int          idle_taken;

    initial begin
      real next_edge;
      rx_clk_pam4[k] = 1'b0;
      wait (setup_done);
      next_edge = phase_pam4[k];
      forever begin
        #(next_edge - $realtime);
        rx_clk_pam4[k] = ~rx_clk_pam4[k];
        next_edge += 0.5 / (1.0 + ppm * 1.0e-6);
      end
    end

    initial begin
      real next_edge;
      rx_clk_nrz[k] = 1'b0;
      wait (setup_done);
      next_edge = phase_nrz[k];
      forever begin
        #(next_edge - $realtime);
        rx_clk_nrz[k] = ~rx_clk_nrz[k];
        next_edge += 1.0 / (1.0 + ppm * 1.0e-6);
      end
    end

    initial begin
      rx_valid[k] = 1'b0;
      rx_data[k] = '0;
      previous_raw = '0;
      position = 0;
      idle_taken = 0;
      garbage_state = 64'h0123_4567_89AB_CDEF + 64'(k) * 64'h1000_0001 + 64'(seed);
    end

    function automatic logic [63:0] garbage();
      garbage_state = garbage_state ^ (garbage_state << 13);
      garbage_state = garbage_state ^ (garbage_state >> 7);
      garbage_state = garbage_state ^ (garbage_state << 17);
      return garbage_state;
    endfunction

    task automatic drive(input real half_period);
      logic [63:0] raw;
      logic [127:0] window;
      int          index;
      int          flit;
      index = position - skew_words[k];
      if (!partner_running || index < 0) begin
        raw = garbage();
        position += partner_running ? 1 : 0;
      end else if (index >= stream_length) begin
        rx_valid[k] = 1'b0;
        rx_data[k] = garbage();
        return;
      end else if (idle_taken < stream_idle[index]) begin
        idle_taken++;
        rx_valid[k] = 1'b0;
        rx_data[k] = garbage();
        return;
      end else begin
        idle_taken = 0;
        raw = stream_word[k][index];
        position++;
        lanes_in_pause += (index == training_pause_word - 1) ? 1 : 0;
        lanes_in_quiet += (index == quiet_pause_word - 1) ? 1 : 0;
        if (stream_kind[index] == WORD_DATA) begin
          flit = stream_flit[index];
          if (stream_beat[index] == 0 && $realtime < flit_rx_first[flit]) begin
            flit_rx_first[flit] = $realtime;
          end
          if (stream_beat[index] == 3 && $realtime + half_period > flit_rx_last[flit]) begin
            flit_rx_last[flit] = $realtime + half_period;
          end
        end
      end

      // a slip moves the word boundary by one bit
      bit_offset[k] += slip_request[k];
      slip_request[k] = 0;
      window = {raw, previous_raw};
      rx_data[k] = window[64 - bit_offset[k] +: 64];
      rx_valid[k] = 1'b1;
      previous_raw = raw;
    endtask

    always @(negedge rx_clk_pam4[k]) begin
      if (setup_done && !phy_rate) begin
        drive(0.5 / (1.0 + ppm * 1.0e-6));
      end
    end

    always @(negedge rx_clk_nrz[k]) begin
      if (setup_done && phy_rate) begin
        drive(1.0 / (1.0 + ppm * 1.0e-6));
      end
    end
  end

  // ahb-lite master, driven on the falling edge
  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic ahb_check_response(input logic [11:0] address);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("AHB transfer to 0x%03h answered with hreadyout %b hresp %b", address, hreadyout, hresp));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = size;
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    ahb_check_response(address);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    ahb_check_response(address);
    data = hrdata;
  endtask

  // two reads back to back, the first address phase in the current cycle, called on a falling edge of hclk
  task automatic ahb_read_pair(input logic [11:0] first, input logic [11:0] second, output logic [31:0] first_data,
                               output logic [31:0] second_data);
    hsel = 1'b1;
    haddr = first;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    haddr = second;
    ahb_check_response(first);
    first_data = hrdata;
    @(negedge hclk);
    ahb_idle();
    ahb_check_response(second);
    second_data = hrdata;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return REG_COUNTERS + 12'(4 * index);
  endfunction

  task automatic read_counters(output counter_values_t values);
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(counter_address(i), values[i]);
    end
  endtask

  // counters once the snapshot has settled: two equal reads in a row
  task automatic read_counters_settled(output counter_values_t values);
    counter_values_t again;
    bit              same;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_counters(values);
      #100;
      read_counters(again);
      same = 1'b1;
      for (int i = 0; i < COUNTERS; i++) begin
        if (i != CNT_SKP_ADDED && values[i] !== again[i]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return;
      end
    end
    fail("counters never settled after traffic stopped");
  endtask

  function automatic string counter_name(input int index);
    case (index)
      CNT_FLITS:         return "CNT_FLITS";
      CNT_CORRECTED:     return "CNT_CORRECTED";
      CNT_UNCORRECTABLE: return "CNT_UNCORRECTABLE";
      CNT_CRC_FAIL:      return "CNT_CRC_FAIL";
      CNT_SKP_ADDED:     return "CNT_SKP_ADDED";
      CNT_SKP_DROPPED:   return "CNT_SKP_DROPPED";
      CNT_REALIGN:       return "CNT_REALIGN";
      CNT_DESKEW_ERR:    return "CNT_DESKEW_ERR";
      default:           return "CNT_FLITS_DROPPED";
    endcase
  endfunction

  task automatic expect_counter(input counter_values_t values, input int index, input int expected);
    if (values[index] !== 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", counter_name(index), values[index], expected));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout, input string what);
    logic [31:0] status;
    real         limit;
    limit = $realtime + timeout;
    forever begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS reads 0x%08h after %0.0f ns", what, status, timeout));
      end
    end
  endtask

  // transmit monitor
  logic        monitor_clock;
  bit          monitor_locked;
  logic [22:0] monitor_lfsr [LANES];
  int          monitor_beat;
  flit_t       monitor_flit;
  real         monitor_flit_start;
  int          monitor_cycle;
  int          monitor_skp_run;
  int          skp_sets_seen;
  int          skp_set_min;
  int          skp_set_max;
  int          run_flits;
  int          run_first_cycle;
  int          run_last_cycle;
  int          qualifying_runs;
  real         worst_cycles_per_flit;
  int          next_flit;
  int          delivered;
  int          gaps_allowed;
  int          gaps_seen;
  int          flits_lost;
  real         last_gap_time;
  int          last_gap_first;
  bit          damage_open;
  int          damaged_flits;
  int          damaged_in_window;
  bit          disruption;

  assign monitor_clock = monitor_rate ? clk_core_b : clk_core_a;

  function automatic int word_kind(input logic [63:0] word);
    if (word == OS_SKP) begin
      return WORD_SKP;
    end
    if (word == OS_SKP_END) begin
      return WORD_SKP_END;
    end
    if (word == OS_ALIGN) begin
      return WORD_ALIGN;
    end
    return WORD_DATA;
  endfunction

  function automatic void close_run();
    real per_flit;
    if (run_flits >= 32) begin
      per_flit = real'(run_last_cycle - run_first_cycle) / real'(run_flits - 1);
      qualifying_runs++;
      if (per_flit > worst_cycles_per_flit) begin
        worst_cycles_per_flit = per_flit;
      end
    end
    run_flits = 0;
  endfunction

  task automatic describe_mismatch(input flit_t seen, input int index, input real start);
    int position;
    int beat;
    int lane;
    $display("[%0.1f ns] %s", $realtime, deskew.lane_sources(seen, index));
    position = first_difference(flit_expected[index], seen);
    beat = position / 64;
    lane = (position % 64) % 8;
    fail($sformatf("flit mismatch at %0.3f ns: expected flit %0d, seen serial field %0d, first wrong byte %0d (beat %0d lane %0d symbol %0d) expected 0x%02h seen 0x%02h, lane word expected %h seen %h",
                   start, index, seen[31:0], position, beat, lane, (position % 64) / 8,
                   flit_byte(flit_expected[index], position), flit_byte(seen, position),
                   lane_word(flit_expected[index], lane, beat), lane_word(seen, lane, beat)));
  endtask

  task automatic accept_flit(input int index, input real start);
    flit_tx_first[index] = start;
    next_flit = index + 1;
    delivered++;
    if (damage_open && damaged_in_window > 0) begin
      damage_open = 1'b0;
    end
  endtask

  task automatic check_flit(input flit_t seen, input real start);
    int serial;
    serial = int'(seen[31:0]);
    if (next_flit < flit_count && seen == flit_expected[next_flit]) begin
      accept_flit(next_flit, start);
      return;
    end

    // warm-up flits may be lost while the link comes up
    if (delivered == 0) begin
      for (int f = 0; f <= WARMUP; f++) begin
        if (seen == flit_expected[f]) begin
          accept_flit(f, start);
          return;
        end
      end
    end
    if (!use_cases && serial > next_flit && serial < flit_count && seen == flit_expected[serial]) begin
      if (gaps_allowed == 0) begin
        fail($sformatf("flits %0d to %0d lost, flit %0d delivered at %0.3f ns", next_flit, serial - 1, serial,
                       start));
      end
      gaps_allowed--;
      gaps_seen++;
      flits_lost += serial - next_flit;
      last_gap_time = start;
      last_gap_first = next_flit;
      $display("[%0.1f ns] flits %0d to %0d lost, delivery resumes with flit %0d", $realtime, next_flit, serial - 1,
               serial);
      accept_flit(serial, start);
      return;
    end
    if (!use_cases && serial < next_flit && seen == flit_expected[serial]) begin
      fail($sformatf("flit %0d delivered again at %0.3f ns after flit %0d", serial, start, next_flit - 1));
    end
    if (damage_open) begin
      damaged_flits++;
      damaged_in_window++;
      return;
    end
    if (next_flit >= flit_count) begin
      fail($sformatf("flit delivered at %0.3f ns after the last expected flit (seq field %0d)", start, serial));
    end
    describe_mismatch(seen, next_flit, start);
  endtask

  task automatic monitor_unlock();
    monitor_locked = 1'b0;
    monitor_beat = 0;
    monitor_skp_run = 0;
    run_flits = 0;
  endtask

  task automatic monitor_step();
    int          kinds [LANES];
    int          kind;
    logic [63:0] word;
    monitor_cycle++;

    if (!core_rst_n) begin
      monitor_unlock();
      return;
    end
    if (tx_valid != '1) begin
      if (tx_valid != '0) begin
        fail($sformatf("tx_valid differs between lanes: %b", tx_valid));
      end
      if (monitor_beat != 0 && !disruption) begin
        fail($sformatf("tx_valid fell inside a flit at beat %0d", monitor_beat));
      end
      if (monitor_rate_pending) begin
        monitor_rate = monitor_new_rate;
        monitor_rate_pending = 1'b0;
      end
      monitor_unlock();
      return;
    end

    for (int k = 0; k < LANES; k++) begin
      kinds[k] = word_kind(tx_data[k]);
      if (kinds[k] != kinds[0]) begin
        fail($sformatf("lanes 0 and %0d send words of different kinds: %h and %h", k, tx_data[0], tx_data[k]));
      end
    end
    kind = kinds[0];

    if (kind != WORD_DATA) begin
      if (monitor_beat != 0) begin
        fail($sformatf("ordered set %h inside a flit at beat %0d", tx_data[0], monitor_beat));
      end
      close_run();
    end

    case (kind)
      WORD_ALIGN: begin
        if (monitor_skp_run > 0) begin
          fail("SKP ordered set closed by ALIGN instead of SKP_END");
        end
        for (int k = 0; k < LANES; k++) begin
          monitor_lfsr[k] = scrambler_seed(k);
        end
        monitor_locked = 1'b1;
      end
      WORD_SKP: begin
        monitor_skp_run++;
        if (monitor_skp_run > 7) begin
          fail("SKP ordered set with more than 7 SKP words");
        end
      end
      WORD_SKP_END: begin
        if (monitor_skp_run == 0) begin
          fail("SKP_END without a SKP word before it");
        end
        skp_sets_seen++;
        skp_set_min = (monitor_skp_run < skp_set_min) ? monitor_skp_run : skp_set_min;
        skp_set_max = (monitor_skp_run > skp_set_max) ? monitor_skp_run : skp_set_max;
        monitor_skp_run = 0;
      end
      default: begin
        if (monitor_skp_run > 0) begin
          fail("SKP ordered set not closed by SKP_END");
        end
        if (!monitor_locked) begin
          fail("data word sent before any ALIGN, so it cannot be descrambled");
        end
        if (monitor_beat == 0) begin
          monitor_flit_start = $realtime - (monitor_rate ? core_period : core_period / 2.0);
          if (run_flits == 0) begin
            run_first_cycle = monitor_cycle;
          end
          run_last_cycle = monitor_cycle;
          run_flits++;
        end
        for (int k = 0; k < LANES; k++) begin
          word = tx_data[k] ^ scrambler_mask(monitor_lfsr[k]);
          monitor_lfsr[k] = scrambler_advance(monitor_lfsr[k]);
          monitor_flit = place_lane_word(monitor_flit, k, monitor_beat, word);
        end
        monitor_beat++;
        if (monitor_beat == 4) begin
          monitor_beat = 0;
          check_flit(monitor_flit, monitor_flit_start);
        end
      end
    endcase
  endtask

  always @(negedge monitor_clock) begin
    if (setup_done) begin
      monitor_step();
    end
  end

  // test steps
  task automatic wait_flits(input int count, input real timeout, input string what);
    real limit;
    limit = $realtime + timeout;
    while (next_flit < count) begin
      #10;
      if ($realtime > limit) begin
        fail($sformatf("%s: only %0d of %0d flits delivered after %0.0f ns", what, next_flit, count, timeout));
      end
    end
  endtask

  task automatic wait_recovery(input int gaps_before, input int more, input real timeout, input string what,
                               output real recovered);
    real limit;
    limit = $realtime + timeout;
    while (gaps_seen == gaps_before) begin
      #10;
      if ($realtime > limit) begin
        fail($sformatf("%s: no flit delivered within %0.0f ns", what, timeout));
      end
    end
    recovered = last_gap_time;
    wait_flits(next_flit + more, timeout, what);
  endtask

  task automatic set_link(input bit enable, input bit rate);
    ahb_write(REG_CTRL, {29'd0, 1'b1, rate, enable});
  endtask

  task automatic bring_up();
    logic [31:0]     data;
    counter_values_t values;
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hready = 1'b1;
    hwdata = '0;
    ahb_idle();
    relock.power_up();
    #20;
    for (int k = 0; k < LANES; k++) begin
      #(0.37 * real'(k + 1));
      rx_rst_n[k] = 1'b1;
    end
    #10;
    core_rst_n = 1'b1;

    // first address phase in the cycle of the release
    @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = REG_ID;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    ahb_check_response(REG_ID);
    if (hrdata !== 32'h5254_4D02) begin
      fail($sformatf("ID reads 0x%08h in the first transfer after reset", hrdata));
    end
    expect_register(REG_CTRL, 32'h0000_0004, "CTRL after reset");
    expect_register(REG_FIFO_TARGET, 32'h0000_0008, "FIFO_TARGET after reset");

    // every counter reads zero once the first snapshot after reset is in, before any traffic
    repeat (48) @(negedge hclk);
    read_counters(values);
    for (int i = 0; i < COUNTERS; i++) begin
      if (values[i] !== 32'd0) begin
        fail($sformatf("%s reads %0d after reset, before any traffic", counter_name(i), values[i]));
      end
    end

    if (test_name == "workload64") begin
      // an address phase with hready low is no transfer, so no read data follows it
      @(negedge hclk);
      hsel = 1'b1;
      haddr = REG_ID;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'd2;
      hready = 1'b0;
      @(negedge hclk);
      if (hrdata !== 32'd0) begin
        fail($sformatf("hrdata 0x%08h after an address phase with hready low", hrdata));
      end
      hready = 1'b1;
      @(negedge hclk);
      ahb_idle();
      ahb_check_response(REG_ID);
      if (hrdata !== 32'h5254_4D02) begin
        fail($sformatf("ID reads 0x%08h once hready rose under its address phase", hrdata));
      end

      // A write held by hready low takes only its own data phase. While the address waits, the data bus still
      // carries the stalled transfer's data, here with the rate bit set.
      @(negedge hclk);
      hsel = 1'b1;
      haddr = REG_CTRL;
      htrans = 2'b10;
      hwrite = 1'b1;
      hsize = 3'd2;
      hready = 1'b0;
      hwdata = 32'h0000_0006;
      @(negedge hclk);
      hready = 1'b1;
      @(negedge hclk);
      ahb_idle();
      hwdata = 32'h0000_0004;
      ahb_check_response(REG_CTRL);
      ahb_read(REG_STATUS, data);
      if (data[10:9] !== 2'b00) begin
        fail($sformatf("STATUS reads 0x%08h after a CTRL write held by hready low: a rate change started", data));
      end
      expect_register(REG_CTRL, 32'h0000_0004, "CTRL after a write held by hready low");

      ahb_read(REG_STATUS, data);
      if (data[11:0] !== 12'd0) begin
        fail($sformatf("STATUS reads 0x%08h with the link disabled", data));
      end
      expect_register(12'h018, 32'd0, "unmapped offset");
      expect_register(12'h7FC, 32'd0, "unmapped offset");
      ahb_write(REG_FIFO_TARGET, 32'd5, 3'd1);
      expect_register(REG_FIFO_TARGET, 32'd8, "halfword write ignored");
      expect_register(REG_UNMAPPED, 32'd0, "unmapped offset after the counters");
      ahb_write(REG_UNMAPPED, 32'hFFFF_FFFF);
      expect_register(REG_UNMAPPED, 32'd0, "unmapped offset after a write");
      ahb_write(counter_address(CNT_FLITS_DROPPED), 32'hFFFF_FFFF);
      expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED is read-only");
      expect_register(REG_ID, 32'h5254_4D02, "ID after a write");
      ahb_write(REG_ID, 32'h0);
      expect_register(REG_ID, 32'h5254_4D02, "ID is read-only");
      ahb_write(REG_FIFO_TARGET, 32'hFFFF_FFC3);
      expect_register(REG_FIFO_TARGET, 32'h0000_0003, "FIFO_TARGET keeps bits 5:0");
      ahb_write(REG_FIFO_TARGET, 32'd8);
    end

    if (fifo_target >= 0) begin
      ahb_write(REG_FIFO_TARGET, 32'(fifo_target));
      expect_register(REG_FIFO_TARGET, 32'(fifo_target), "FIFO_TARGET");
    end
    if (run_rate != 0) begin
      set_link(1'b0, 1'b1);
      wait_status(32'h0000_0600, 32'h0000_0400, 2000.0, "switch to 32 GT/s with the link disabled");
    end
    phy_rate = run_rate[0];
    monitor_rate = run_rate[0];
    set_link(1'b1, run_rate[0]);
    expect_register(REG_CTRL, {29'd0, 1'b1, run_rate[0], 1'b1}, "CTRL");
    #30;
    deskew.wait_partner_start();
    partner_running = 1'b1;

    // counters start from zero in the pause after the warm-up flits
    wait_status(32'h0000_01FF, 32'h0000_01FF, 3000.0, "lock and deskew during training");
    if (lanes_in_pause == LANES) begin
      ahb_read(REG_COUNTERS + 12'(4 * CNT_DESKEW_ERR), data);
      fail($sformatf("deskew aligned only at %0.1f ns, after the warm-up flits, with %0d deskew errors", $realtime,
                     data));
    end
    wait (lanes_in_pause == LANES);
    #100;
    ahb_write(REG_CNT_CTRL, 32'd1);
    training_clear_time = $realtime;
    $display("[%0.1f ns] link up, counters cleared", $realtime);
  endtask

  // Every flit that reaches the framer is counted, and one that the FIFO drops is counted again as dropped. The
  // FIFO stays at minimum fill, so none is dropped, and a flit lost in a gap never reached the framer whole.
  task automatic check_clean_counters();
    counter_values_t values;
    read_counters_settled(values);
    expect_counter(values, CNT_FLITS, flit_count - WARMUP - flits_lost);
    expect_counter(values, CNT_FLITS_DROPPED, 0);
    expect_counter(values, CNT_CORRECTED, expected_corrected);
    expect_counter(values, CNT_UNCORRECTABLE, expected_uncorrectable);
    expect_counter(values, CNT_CRC_FAIL, expected_crc_fail);
    expect_counter(values, CNT_REALIGN, deskew.resets_done);
    expect_counter(values, CNT_DESKEW_ERR, gaps_seen);
    $display("[%0.1f ns] counters: flits %0d dropped %0d corrected %0d uncorrectable %0d crc_fail %0d skp_added %0d skp_dropped %0d deskew_err %0d",
             $realtime, values[CNT_FLITS], values[CNT_FLITS_DROPPED], values[CNT_CORRECTED], values[CNT_UNCORRECTABLE],
             values[CNT_CRC_FAIL], values[CNT_SKP_ADDED], values[CNT_SKP_DROPPED], values[CNT_DESKEW_ERR]);
  endtask

  task automatic finish_stream(input real timeout);
    wait_flits(flit_count, timeout, "end of stream");
    #200;
    if (flit_rx_first[WARMUP] < training_clear_time + 60.0) begin
      fail($sformatf("training pause too short: flit %0d reached the ports at %0.3f ns, counters cleared at %0.3f ns",
                     WARMUP, flit_rx_first[WARMUP], training_clear_time));
    end
  endtask

  task automatic check_status_up(input bit align_lost_expected);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    if (status[11:0] !== {align_lost_expected, phy_rate, 2'b01, 8'hFF}) begin
      fail($sformatf("STATUS reads 0x%08h under traffic at rate %0d", status, phy_rate));
    end
  endtask

  // runs
  task automatic run_plain();
    counter_values_t start;
    counter_values_t values;
    int              added;
    int              dropped;
    int              judged_end;

    // SKP sets and their counters are judged over the flits alone, not over the training pause
    judged_end = (test_name == "ppm_plus") ? one_word_first : flit_count;
    wait_flits(WARMUP + 8, 5000.0, "first flits");
    read_counters(start);
    deskew.run_skew_resets();
    skp_set_min = 99;
    skp_set_max = 0;
    wait_flits(judged_end - 8, 20000.0, "main traffic");
    check_status_up(1'b0);
    read_counters(values);
    added = int'(values[CNT_SKP_ADDED] - start[CNT_SKP_ADDED]);
    dropped = int'(values[CNT_SKP_DROPPED] - start[CNT_SKP_DROPPED]);
    $display("[%0.1f ns] under traffic: SKP words added %0d, dropped %0d, sets sent with %0d to %0d SKP words",
             $realtime, added, dropped, skp_set_min, skp_set_max);
    if (test_name == "ppm_plus") begin
      if (dropped == 0 || skp_set_min >= 3) begin
        fail($sformatf("partner 3000 ppm fast, but %0d SKP words dropped and the shortest set sent has %0d", dropped,
                       skp_set_min));
      end
    end
    // a slow partner is made up by sets that run on and by idle sets, whose words count as added
    if (test_name == "ppm_minus") begin
      if (added == 0) begin
        fail($sformatf("partner 3000 ppm slow, but no SKP word added (%0d dropped)", dropped));
      end
    end

    // A fast partner's one-word sets leave nothing to drop, and the strobe hold keeps the FIFO at minimum fill, so
    // the offset collects in the deskew buffers until one overflows. That costs one deskew error and the flits in
    // the buffers, and no flit is dropped at the FIFO.
    gaps_allowed += (test_name == "ppm_plus") ? 1 : 0;
    finish_stream(40000.0);
    if (test_name == "ppm_plus") begin
      if (gaps_seen != 1 || last_gap_first < one_word_first) begin
        fail($sformatf("one-word SKP sets from flit %0d at 3000 ppm fast: %0d gaps, the last from flit %0d",
                       one_word_first, gaps_seen, last_gap_first));
      end
      $display("[%0.1f ns] one-word SKP sets from flit %0d: deskew overflow at flit %0d, %0d flits lost", $realtime,
               one_word_first, last_gap_first, flits_lost);
    end
    deskew.check_skew_runs();
    check_clean_counters();
  endtask

  task automatic run_resets();
    counter_values_t counts_before;
    counter_values_t counts_after;
    logic [31:0]     data;
    logic [31:0]     dropped_flits;
    real             start;
    real             recovered;
    int              gaps_before;
    int              lane;
    int              low_count;
    int              total;
    int              snapshot;
    int              total_uncorrectable;
    int              snapshot_uncorrectable;
    int              expected_between;
    real             release_time;
    real             elapsed;
    bit              dropped;

    wait_flits(WARMUP + 60, 5000.0, "traffic before the core reset");

    // core reset alone
    read_counters(counts_before);
    gaps_before = gaps_seen;
    gaps_allowed++;
    disruption = 1'b1;
    @(negedge clk_core_a);
    core_rst_n = 1'b0;
    start = $realtime;
    repeat (12) @(negedge clk_core_a);
    if (tx_valid != '0) begin
      fail($sformatf("tx_valid %b twelve cycles into a core reset", tx_valid));
    end
    expect_register(REG_CTRL, 32'h0000_0005, "CTRL during a core reset");
    repeat (40) @(negedge clk_core_a);
    expect_register(REG_COUNTERS + 12'(4 * CNT_FLITS), 32'd0, "CNT_FLITS with the core in reset");
    @(negedge hclk);
    core_rst_n = 1'b1;
    release_time = $realtime;
    ahb_read_pair(counter_address(CNT_FLITS_DROPPED), REG_STATUS, dropped_flits, data);
    if (dropped_flits !== 32'd0) begin
      fail($sformatf("CNT_FLITS_DROPPED reads %0d in the first transfer after a core reset", dropped_flits));
    end
    if (data[11:9] !== 3'b100) begin
      fail($sformatf("STATUS reads 0x%08h right after a core reset, rate bits changed or align_lost clear", data));
    end

    // counting restarts from zero at the release, so no counter can hold more than the events since then
    repeat (16) @(negedge hclk);
    read_counters(counts_after);
    elapsed = ($realtime - release_time) / core_period;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counts_after[i] > 32'((i <= CNT_CRC_FAIL || i == CNT_FLITS_DROPPED) ? int'(elapsed) / 4 + 1 : 8 * int'(elapsed))) begin
        fail($sformatf("%s reads %0d %0.0f cycles after a core reset (%0d before it)", counter_name(i), counts_after[i],
                       elapsed, counts_before[i]));
      end
    end
    wait_recovery(gaps_before, 30, 3000.0, "recovery after a core reset", recovered);
    expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED after a core reset");
    $display("[%0.1f ns] core reset: %0d flits lost, traffic back %0.1f ns after the reset, %0d flits and %0d corrected counted before it",
             $realtime, flits_lost, recovered - start, counts_before[CNT_FLITS], counts_before[CNT_CORRECTED]);
    disruption = 1'b0;

    // fabric reset alone, from a non-default configuration
    read_counters(counts_before);
    gaps_before = gaps_seen;
    gaps_allowed++;
    disruption = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    start = $realtime;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    ahb_read_pair(counter_address(CNT_FLITS_DROPPED), REG_CTRL, dropped_flits, data);
    if (dropped_flits !== 32'd0) begin
      fail($sformatf("CNT_FLITS_DROPPED reads %0d in the first transfer after a fabric reset", dropped_flits));
    end
    if (data !== 32'h0000_0004) begin
      fail($sformatf("CTRL reads 0x%08h in the second transfer after a fabric reset", data));
    end
    expect_register(REG_FIFO_TARGET, 32'h0000_0008, "FIFO_TARGET after a fabric reset");
    expect_register(REG_COUNTERS + 12'(4 * CNT_FLITS), 32'd0, "CNT_FLITS before the first snapshot after a fabric reset");
    low_count = 0;
    for (int i = 0; i < 400 && low_count == 0; i++) begin
      @(negedge clk_core_a);
      low_count += (tx_valid == '0) ? 1 : 0;
    end
    if (low_count == 0) begin
      fail("link still sending 400 cycles after a fabric reset cleared link_enable");
    end
    #200;
    read_counters(counts_after);
    if (counts_after[CNT_FLITS] < counts_before[CNT_FLITS]) begin
      fail($sformatf("CNT_FLITS went back from %0d to %0d over a fabric reset", counts_before[CNT_FLITS], counts_after[CNT_FLITS]));
    end
    expect_counter(counts_after, CNT_FLITS_DROPPED, 0);
    ahb_write(REG_FIFO_TARGET, 32'(fifo_target));
    set_link(1'b1, 1'b0);
    wait_recovery(gaps_before, 30, 3000.0, "recovery after a fabric reset", recovered);
    expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED after a fabric reset");
    $display("[%0.1f ns] fabric reset: %0d flits lost in all, traffic back %0.1f ns after the reset", $realtime, flits_lost,
             recovered - start);
    disruption = 1'b0;

    // Each lane's reset alone: the lane drops out while held, and words reach it in the first cycle after release.
    // The release falls between two hclk edges, so that the bus takes a transfer in the first cycle after it.
    for (lane = 0; lane < LANES; lane++) begin
      read_counters(counts_before);
      gaps_before = gaps_seen;
      gaps_allowed++;
      @(negedge rx_clk_pam4[lane]);
      rx_rst_n[lane] = 1'b0;
      start = $realtime;
      dropped = 1'b0;
      while ($realtime < start + 40.0) begin
        ahb_read(REG_STATUS, data);
        dropped = dropped || !data[lane];
      end
      if (!dropped) begin
        fail($sformatf("STATUS reads lane %0d locked through 40 ns of its receive reset", lane));
      end
      @(negedge hclk);
      rx_rst_n[lane] = 1'b1;
      ahb_read_pair(counter_address(CNT_FLITS_DROPPED), REG_CTRL, dropped_flits, data);
      if (dropped_flits !== 32'd0 || data !== 32'h0000_0005) begin
        fail($sformatf("CNT_FLITS_DROPPED reads %0d and CTRL 0x%08h in the first transfers after lane %0d's reset",
                       dropped_flits, data, lane));
      end
      wait_recovery(gaps_before, 16, 3000.0, "recovery after a lane reset", recovered);
      read_counters(counts_after);
      expect_counter(counts_after, CNT_FLITS_DROPPED, 0);
      $display("[%0.1f ns] lane %0d reset: traffic back %0.1f ns after the reset, realign +%0d, deskew errors +%0d", $realtime,
               lane, recovered - start, counts_after[CNT_REALIGN] - counts_before[CNT_REALIGN],
               counts_after[CNT_DESKEW_ERR] - counts_before[CNT_DESKEW_ERR]);
      if (counts_after[CNT_REALIGN] == counts_before[CNT_REALIGN]) begin
        fail($sformatf("CNT_REALIGN did not move after lane %0d was reset", lane));
      end
      if (counts_after[CNT_DESKEW_ERR] == counts_before[CNT_DESKEW_ERR]) begin
        fail($sformatf("CNT_DESKEW_ERR did not move after lane %0d was reset", lane));
      end
      check_status_up(1'b1);
    end

    // Counter clears. A clear in a pause of the traffic starts an exact count at a known flit. Clears under
    // traffic then meet increments: each cleared snapshot holds the count since the clear before it, so the
    // snapshots and the last count must add up to the flits between the two pauses exactly. Those flits are all
    // uncorrectable, so CNT_UNCORRECTABLE is held to the same sum.
    if (next_flit >= pause_flit) begin
      fail($sformatf("bench timeline: flit %0d passed before the pause at flit %0d", next_flit, pause_flit));
    end
    wait_flits(pause_flit, 5000.0, "traffic up to the first pause");
    ahb_write(REG_CNT_CTRL, 32'd1);
    clear_time = $realtime;
    repeat (16) @(negedge hclk);
    expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED after a clear in a pause");
    wait_flits(pause_flit + 20, 5000.0, "traffic after the first pause");
    if (flit_rx_first[pause_flit] < clear_time + 60.0) begin
      fail($sformatf("bench timeline: flit %0d reached the ports %0.1f ns after the clear", pause_flit,
                     flit_rx_first[pause_flit] - clear_time));
    end
    total = 0;
    total_uncorrectable = 0;
    for (int i = 0; i < 8; i++) begin
      #(17.0 + 3.3 * real'(i));
      cleared_snapshot(snapshot, snapshot_uncorrectable);
      total += snapshot;
      total_uncorrectable += snapshot_uncorrectable;
      expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED after a clear under traffic");
    end
    if (next_flit >= second_pause_flit) begin
      fail($sformatf("bench timeline: flit %0d passed before the pause at flit %0d", next_flit, second_pause_flit));
    end
    wait_flits(second_pause_flit, 5000.0, "traffic up to the second pause");
    cleared_snapshot(snapshot, snapshot_uncorrectable);
    clear_time = $realtime;
    total += snapshot;
    total_uncorrectable += snapshot_uncorrectable;
    expected_between = 0;
    for (int f = pause_flit; f < second_pause_flit; f++) begin
      expected_between += (flit_verdict[f] == VERDICT_UNCORRECTABLE) ? 1 : 0;
    end
    $display("[%0.1f ns] nine cleared snapshots add up to %0d flits and %0d uncorrectable, %0d and %0d sent between the pauses",
             $realtime, total, total_uncorrectable, second_pause_flit - pause_flit, expected_between);
    if (total != second_pause_flit - pause_flit) begin
      fail($sformatf("cleared snapshots of CNT_FLITS add up to %0d, but %0d flits were sent between the pauses", total,
                     second_pause_flit - pause_flit));
    end
    if (total_uncorrectable != expected_between || expected_between != second_pause_flit - pause_flit) begin
      fail($sformatf("cleared snapshots of CNT_UNCORRECTABLE add up to %0d, but %0d uncorrectable flits were sent between the pauses",
                     total_uncorrectable, expected_between));
    end
    finish_stream(10000.0);
    if (flit_rx_first[second_pause_flit] < clear_time + 60.0) begin
      fail($sformatf("bench timeline: flit %0d reached the ports %0.1f ns after the clear", second_pause_flit,
                     flit_rx_first[second_pause_flit] - clear_time));
    end
    read_counters_settled(counts_after);
    expect_counter(counts_after, CNT_FLITS, flit_count - second_pause_flit);
    expect_counter(counts_after, CNT_FLITS_DROPPED, 0);
    expect_counter(counts_after, CNT_CORRECTED, 0);
    expect_counter(counts_after, CNT_UNCORRECTABLE, 0);
    expect_counter(counts_after, CNT_CRC_FAIL, 0);
    expect_counter(counts_after, CNT_REALIGN, 0);
    expect_counter(counts_after, CNT_DESKEW_ERR, 0);
  endtask

  // Clear, then read CNT_FLITS and CNT_UNCORRECTABLE in turn until each falls. The last value before the fall
  // is the snapshot that carried the clear. Each register is read every four hclk cycles, and a snapshot stands
  // for at least five, so none is missed.
  task automatic cleared_snapshot(output int flits, output int uncorrectable);
    logic [31:0] data;
    logic [31:0] previous [2];
    bit          fallen [2];
    int          index [2];
    real         limit;
    index[0] = CNT_FLITS;
    index[1] = CNT_UNCORRECTABLE;
    ahb_write(REG_CNT_CTRL, 32'd1);
    for (int i = 0; i < 2; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * index[i]), previous[i]);
      fallen[i] = 1'b0;
    end
    limit = $realtime + 500.0;
    while (!fallen[0] || !fallen[1]) begin
      for (int i = 0; i < 2; i++) begin
        ahb_read(REG_COUNTERS + 12'(4 * index[i]), data);
        if (!fallen[i] && data < previous[i]) begin
          fallen[i] = 1'b1;
        end else if (!fallen[i]) begin
          previous[i] = data;
        end
      end
      if ($realtime > limit) begin
        fail($sformatf("%s never restarted within 500 ns of a clear", counter_name(fallen[0] ? index[1] : index[0])));
      end
    end
    flits = int'(previous[0]);
    uncorrectable = int'(previous[1]);
  endtask

  task automatic run_slip();
    counter_values_t counts_before;
    counter_values_t counts_after;
    real             start;
    real             recovered;
    int              gaps_before;
    int              lanes [2];
    int              directions [2];
    int              damaged_before;

    lanes[0] = 5;
    lanes[1] = 2;
    directions[0] = 1;
    directions[1] = -1;
    wait_flits(WARMUP + 80, 5000.0, "traffic before the slip");
    read_counters(counts_before);
    for (int i = 0; i < 2; i++) begin
      gaps_before = gaps_seen;
      gaps_allowed++;
      damage_open = 1'b1;
      damaged_in_window = 0;
      damaged_before = damaged_flits;
      disruption = 1'b1;
      @(negedge rx_clk_pam4[lanes[i]]);
      slip_request[lanes[i]] = directions[i];
      start = $realtime;
      wait_recovery(gaps_before, 40, 4000.0, "recovery after a bit slip", recovered);
      $display("[%0.1f ns] slip of %0d bit on lane %0d: %0d damaged flits delivered, traffic back after %0.1f ns", $realtime,
               directions[i], lanes[i], damaged_flits - damaged_before, recovered - start);
      if (damaged_flits - damaged_before > 2 * skp_interval) begin
        fail($sformatf("%0d damaged flits after a slip, more than two ordered-set intervals",
                       damaged_flits - damaged_before));
      end
      damage_open = 1'b0;
      disruption = 1'b0;
    end
    finish_stream(10000.0);
    read_counters_settled(counts_after);
    $display("[%0.1f ns] slips: realign +%0d, deskew errors +%0d, uncorrectable +%0d, crc fail +%0d", $realtime,
             counts_after[CNT_REALIGN] - counts_before[CNT_REALIGN], counts_after[CNT_DESKEW_ERR] - counts_before[CNT_DESKEW_ERR],
             counts_after[CNT_UNCORRECTABLE] - counts_before[CNT_UNCORRECTABLE], counts_after[CNT_CRC_FAIL] - counts_before[CNT_CRC_FAIL]);
    if (counts_after[CNT_REALIGN] - counts_before[CNT_REALIGN] < 2) begin
      fail("CNT_REALIGN moved by less than one per slipped lane");
    end
    if (counts_after[CNT_DESKEW_ERR] - counts_before[CNT_DESKEW_ERR] < 2) begin
      fail("CNT_DESKEW_ERR moved by less than one per slip");
    end
    if (counts_after[CNT_UNCORRECTABLE] - counts_before[CNT_UNCORRECTABLE] + counts_after[CNT_CRC_FAIL] - counts_before[CNT_CRC_FAIL]
        != 32'(damaged_flits)) begin
      fail($sformatf("%0d damaged flits delivered, but CNT_UNCORRECTABLE and CNT_CRC_FAIL moved by %0d", damaged_flits,
                     counts_after[CNT_UNCORRECTABLE] - counts_before[CNT_UNCORRECTABLE] + counts_after[CNT_CRC_FAIL] - counts_before[CNT_CRC_FAIL]));
    end
    expect_counter(counts_after, CNT_FLITS_DROPPED, 0);
  endtask

  // Lane faults one at a time. A SKP word with two damaged symbols is data, so the lane's set turns into data
  // words where the others pass SKP_END, and the deskew blames that lane. An exact ALIGN inside a flit costs the
  // lane its lock. Either way the lane gains lock once more.
  task automatic run_lock_loss();
    logic [31:0] realign_before;
    logic [31:0] realign_after;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] status;
    real         recovered;
    real         pause_start;
    int          gaps_before;
    string       what;

    wait_flits(WARMUP + 8, 5000.0, "first flits");
    ahb_read(REG_COUNTERS + 12'(4 * CNT_REALIGN), realign_before);
    ahb_read(REG_COUNTERS + 12'(4 * CNT_DESKEW_ERR), errors_before);
    for (int i = 0; i < fault_events; i++) begin
      what = (fault_kind(i) == FAULT_SKP) ? "SKP with two damaged symbols" : "ALIGN inside a flit";
      what = $sformatf("%s on lane %0d at flit %0d", what, fault_lane(i), fault_flit(i));
      if (next_flit >= fault_flit(i) - 2) begin
        fail($sformatf("bench timeline: flit %0d delivered before the %s", next_flit - 1, what));
      end
      gaps_before = gaps_seen;
      gaps_allowed++;
      damage_open = 1'b1;
      damaged_in_window = 0;
      wait_recovery(gaps_before, 6, 1000.0, what, recovered);
      damage_open = 1'b0;
      if (last_gap_first > fault_flit(i) + skp_interval) begin
        fail($sformatf("no flit lost to the %s", what));
      end
      #40;
      ahb_read(REG_COUNTERS + 12'(4 * CNT_REALIGN), realign_after);
      ahb_read(REG_COUNTERS + 12'(4 * CNT_DESKEW_ERR), errors_after);
      $display("[%0.1f ns] %s: traffic back at %0.1f ns, realign +%0d, deskew errors +%0d", $realtime, what, recovered,
               realign_after - realign_before, errors_after - errors_before);
      if (realign_after == realign_before) begin
        fail($sformatf("lane %0d never lost lock after the %s", fault_lane(i), what));
      end
      if (errors_after == errors_before) begin
        fail($sformatf("no deskew error counted for the %s", what));
      end
      realign_before = realign_after;
      errors_before = errors_after;
    end

    // 127 flits and three words without an ordered set keep lock through a pause of the partner
    gaps_before = gaps_seen;
    gaps_allowed++;
    wait (lanes_in_quiet == LANES);
    pause_start = $realtime;
    wait_flits(quiet_first + QUIET_FLITS - 1, 200.0, "the 127th flit without an ordered set");
    ahb_read(REG_STATUS, status);
    if (status[11:0] !== 12'h9FF) begin
      fail($sformatf("STATUS reads 0x%08h after 127 flits and three words without an ordered set", status));
    end
    if ($realtime > pause_start + 0.5 * real'(quiet_pause) * core_period) begin
      fail("bench timeline: the partner's pause ended before STATUS was read");
    end

    // the fourth word of the 128th flit drops lock on every lane
    wait_recovery(gaps_before, 6, 2000.0, "relock after the ordered-set timeout", recovered);
    #40;
    ahb_read(REG_COUNTERS + 12'(4 * CNT_REALIGN), realign_after);
    $display("[%0.1f ns] ordered-set timeout: traffic back at %0.1f ns, realign +%0d", $realtime, recovered,
             realign_after - realign_before);
    if (realign_after - realign_before < LANES) begin
      fail($sformatf("CNT_REALIGN moved by %0d over the ordered-set timeout, expected one for each lane",
                     realign_after - realign_before));
    end
    finish_stream(5000.0);
    check_status_up(1'b1);
    expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED after the lane faults");
  endtask

  task automatic run_rate_switch();
    real start;
    real recovered;
    real relock_limit;
    int  gaps_before;

    // The limit is the fixed rate change sequence (29 hclk cycles), two of the partner's ordered-set intervals at
    // 32 GT/s, where the lanes may miss the first ALIGN pair, and 100 ns through the pipeline.
    relock_limit = 29.0 * 2.5 + 2.0 * real'(4 * skp_interval + 8) * 2.0 * core_period + 100.0;

    wait_flits(WARMUP + 60, 5000.0, "traffic before the rate change");
    for (int i = 0; i < 2; i++) begin
      gaps_before = gaps_seen;
      gaps_allowed++;
      disruption = 1'b1;
      monitor_new_rate = !phy_rate;
      monitor_rate_pending = 1'b1;
      set_link(1'b1, !phy_rate);
      start = $realtime;
      phy_rate = !phy_rate;
      wait_status(32'h0000_0600, {21'd0, phy_rate, 10'd0}, 2000.0, "rate change completes");
      wait_recovery(gaps_before, 40, 4000.0, "relock after a rate change", recovered);
      if (monitor_rate != phy_rate) begin
        fail("transmit never paused during the rate change, so the bench could not follow the core clock");
      end
      $display("[%0.1f ns] rate changed to %0d GT/s: relocked %0.1f ns after the write", $realtime, phy_rate ? 32 : 64,
               recovered - start);
      if (recovered - start > relock_limit) begin
        fail($sformatf("relock took %0.1f ns, limit %0.1f ns", recovered - start, relock_limit));
      end
      check_status_up(1'b1);
      disruption = 1'b0;
    end
    if (align_lost.requested()) begin
      align_lost.run();
    end
    finish_stream(20000.0);
    expect_register(counter_address(CNT_FLITS_DROPPED), 32'd0, "CNT_FLITS_DROPPED after two rate changes");
  endtask

  // Port-to-port latency at minimum fill: the core cycles from the capture of a flit's last word on its latest
  // lane to the launch of its first beat on the transmit ports, less the fixed depths that the specification gives.
  // Receive: the ninth rx_clk edge writes the crossing FIFO (8 lane cycles), then two synchronizer edges and one
  // edge into the deskew buffer, the pop onto rxc_* and the slices' input registers (5 core cycles). Transmit:
  // two core cycles after txc_*. The deskew buffer's residence and the crossing phase are not given and stay in
  // the figure, which is therefore an upper bound on the slices-to-FIFO-output latency.
  localparam int RECEIVE_LANE_CYCLES = 8;
  localparam int RECEIVE_CORE_CYCLES = 5;
  localparam int TRANSMIT_CORE_CYCLES = 2;

  real port_latency_worst;
  real port_latency_best;

  function automatic int worst_latency_cycles();
    real period;
    real fixed;
    period = (run_rate != 0) ? 2.0 * core_period : core_period;
    fixed = real'(RECEIVE_LANE_CYCLES) * period / (1.0 + ppm * 1.0e-6)
          + real'(RECEIVE_CORE_CYCLES + TRANSMIT_CORE_CYCLES) * period;
    port_latency_worst = 0.0;
    port_latency_best = 1.0e9;
    for (int f = WARMUP; f < flit_count; f++) begin
      if (flit_tx_first[f] - flit_rx_last[f] > port_latency_worst) begin
        port_latency_worst = flit_tx_first[f] - flit_rx_last[f];
      end
      if (flit_tx_first[f] - flit_rx_last[f] < port_latency_best) begin
        port_latency_best = flit_tx_first[f] - flit_rx_last[f];
      end
    end
    return int'($ceil((port_latency_worst - fixed) / period - 0.001));
  endfunction

  amur_rtm_align_lost align_lost ();
  amur_rtm_relock relock ();
  amur_rtm_deskew deskew ();
  amur_rtm_crossings crossings ();

  // watchdog
  initial begin
    wait (setup_done);
    #80000;
    fail($sformatf("watchdog: run still going at 80 us, %0d of %0d flits delivered", next_flit, flit_count));
  end

  initial begin : main
    int latency;
    error_count = 0;
    setup_done = 1'b0;
    partner_running = 1'b0;
    phy_rate = 1'b0;
    monitor_rate = 1'b0;
    monitor_rate_pending = 1'b0;
    monitor_new_rate = 1'b0;
    monitor_locked = 1'b0;
    monitor_beat = 0;
    monitor_cycle = 0;
    monitor_skp_run = 0;
    skp_sets_seen = 0;
    skp_set_min = 99;
    skp_set_max = 0;
    run_flits = 0;
    qualifying_runs = 0;
    worst_cycles_per_flit = 0.0;
    next_flit = 0;
    delivered = 0;
    lanes_in_pause = 0;
    lanes_in_quiet = 0;
    gaps_allowed = 0;
    gaps_seen = 0;
    flits_lost = 0;
    last_gap_first = 0;
    damage_open = 1'b0;
    damaged_flits = 0;
    damaged_in_window = 0;
    disruption = 1'b0;
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    build_tables();
    configure_run();
    if (use_cases) begin
      load_cases();
    end else begin
      build_flits();
    end
    // The deskew runs write their own stream over this one. Both are called unconditionally, because a branch
    // around them keeps a simulator build from splitting the long inlined code of the stream builders.
    build_stream();
    deskew.build_stream();
    $display("[%0.1f ns] %s: seed %0d, %0d flits in %0d words, %0.0f ppm, skew %0d %0d %0d %0d %0d %0d %0d %0d words",
             $realtime, test_name, seed, flit_count, stream_length, ppm, skew_words[0], skew_words[1], skew_words[2],
             skew_words[3], skew_words[4], skew_words[5], skew_words[6], skew_words[7]);
    setup_done = 1'b1;

    bring_up();
    case (test_name)
      "resets":      run_resets();
      "slip":        run_slip();
      "rate_switch": run_rate_switch();
      "short_rx_reset": relock.run();
      "lock_loss":   run_lock_loss();
      "skp_runs", "skew_offset0", "marker_alias": deskew.run();
      "config_window", "config_target", "config_reset", "clear_reset": crossings.run();
      default:       run_plain();
    endcase
    close_run();

    if (test_name == "workload64" || test_name == "workload32") begin
      if (qualifying_runs == 0) begin
        fail("no unbroken run of 32 flits without an ordered set");
      end
      $display("FIGURE cycles_per_flit %0.3f", worst_cycles_per_flit);
    end
    if (test_name == "minfill") begin
      latency = worst_latency_cycles();
      $display("[%0.1f ns] port to port %0.2f to %0.2f ns over %0d flits", $realtime, port_latency_best,
               port_latency_worst, flit_count - WARMUP);
      $display("FIGURE port_to_port_min_fill_latency_cycles %0d", latency);
    end
    $display("[%0.1f ns] %s: %0d flits delivered, %0d lost in %0d gaps, %0d damaged, %0d SKP sets sent (%0d to %0d words)",
             $realtime, test_name, delivered, flits_lost, gaps_seen, damaged_flits, skp_sets_seen, skp_set_min,
             skp_set_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
