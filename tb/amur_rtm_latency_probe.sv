module amur_rtm_latency_probe;

  import rtm_tb_pkg::*;

  // the specification's latency at minimum fill, last beat in to corrected beat 0 out
  localparam int LATENCY_LIMIT = 8;

  localparam int LANES = 8;

  // flits that count as the first after a retrain
  localparam int RETRAIN_FLITS = 8;

  // At minimum fill only the flit still leaving the FIFO is stored ahead of a flit whose last beat arrives.
  localparam int MIN_FILL_AHEAD = 1;

  // cases, each with its own worst flit at each rate
  localparam int CASES          = 4;
  localparam int CASE_RUN       = 0;
  localparam int CASE_SKP_SET   = 1;
  localparam int CASE_ADDED_SET = 2;
  localparam int CASE_RETRAIN   = 3;

  // slice registers and top nets, read by hierarchical reference so that the testbench stays black-box
  logic             clk;
  logic [7:0]       in_valid;
  logic [7:0][1:0]  in_kind;
  logic [2:0]       in_skp_count;
  logic [7:0][63:0] in_data;
  logic [7:0]       out_valid;
  logic [7:0][1:0]  out_kind;
  logic [7:0][63:0] out_data;
  logic [1:0]       out_beat;
  logic             centre_rst_n;
  logic             rate_select;
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;

  assign clk = amur_rtm_tb.dut.clk_core;
  assign in_valid = amur_rtm_tb.dut.in_valid;
  assign in_kind = amur_rtm_tb.dut.in_kind;
  assign in_skp_count = amur_rtm_tb.dut.in_skp_count[0];
  assign in_data[0] = amur_rtm_tb.dut.u_slice0.in_data;
  assign in_data[1] = amur_rtm_tb.dut.u_slice1.in_data;
  assign in_data[2] = amur_rtm_tb.dut.u_slice2.in_data;
  assign in_data[3] = amur_rtm_tb.dut.u_slice3.in_data;
  assign in_data[4] = amur_rtm_tb.dut.u_slice4.in_data;
  assign in_data[5] = amur_rtm_tb.dut.u_slice5.in_data;
  assign in_data[6] = amur_rtm_tb.dut.u_slice6.in_data;
  assign in_data[7] = amur_rtm_tb.dut.u_slice7.in_data;
  assign out_valid = amur_rtm_tb.dut.txc_valid;
  assign out_kind = amur_rtm_tb.dut.txc_kind;
  assign out_data = amur_rtm_tb.dut.txc_data;
  assign out_beat = amur_rtm_tb.dut.u_slice0.out_beat;
  assign centre_rst_n = amur_rtm_tb.dut.centre_rst_n;
  assign rate_select = amur_rtm_tb.dut.rate_select;
  assign write_pointer = amur_rtm_tb.dut.write_pointer;
  assign read_pointer = amur_rtm_tb.dut.read_pointer;

  // run settings
  string run_name;
  int    start_rate;
  bit    running;

  // entry side
  int    core_cycle;
  flit_t entry_window;
  int    entry_beats;
  int    entry_cycle [int];
  int    entry_count [int];
  int    entry_rate [int];
  int    entry_stored [int];
  int    entry_sets [int];
  bit    entry_case [int][CASES];
  int    last_serial = -1;
  int    sets_since_flit;
  int    other_words_since_flit;
  int    last_set_count;
  bit    centre_was_running;
  int    releases;
  int    flits_since_release;

  // exit side
  flit_t exit_flit;
  int    exit_beat = -1;
  int    exit_first_cycle;
  int    exit_sets;
  int    out_sets_since_flit;
  int    exit_unknown;
  int    exit_repeated;
  int    exit_unentered;
  int    measured;
  bit    exit_measured [int];

  // worst and best by case and rate (0 at 64 GT/s, 1 at 32 GT/s)
  int    case_flits [CASES][2];
  int    case_worst [CASES][2];
  int    case_best [CASES][2];
  int    case_stored [CASES][2];
  int    case_above_fill [CASES][2];

  // byte n of a beat is symbol n/8 of lane n%8
  function automatic logic [511:0] lanes_to_beat(input logic [7:0][63:0] words);
    logic [511:0] beat;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < 8; s++) begin
        beat[8*(8*s + lane) +: 8] = words[lane][8*s +: 8];
      end
    end
    return beat;
  endfunction

  function automatic bit known_serial(input flit_t flit);
    return int'(flit[31:0]) >= 0 && int'(flit[31:0]) < amur_rtm_tb.flit_count;
  endfunction

  function automatic int rate_gts(input int rate);
    return (rate == 0) ? 64 : 32;
  endfunction

  function automatic string case_name(input int index);
    case (index)
      CASE_SKP_SET:   return "skp_set";
      CASE_ADDED_SET: return "added_set";
      CASE_RETRAIN:   return "retrain";
      default: begin
        case (run_name)
          "minfill":   return "min_fill";
          "ppm_plus":  return "ppm_fast";
          "ppm_minus": return "ppm_slow";
          default:     return run_name;
        endcase
      end
    endcase
  endfunction

  function automatic string case_meaning(input int index);
    case (index)
      CASE_SKP_SET:   return "flit, SKP ordered set of three SKP words and SKP_END, flit";
      CASE_ADDED_SET: return "flit sent behind a SKP ordered set that the FIFO added";
      CASE_RETRAIN:   return $sformatf("first %0d flits after each retrain", RETRAIN_FLITS);
      default: begin
        case (run_name)
          "minfill":   return "every flit, partner -300 ppm";
          "ppm_plus":  return "every flit, partner 3,000 ppm fast";
          "ppm_minus": return "every flit, partner 3,000 ppm slow";
          default:     return "every flit through two rate changes";
        endcase
      end
    endcase
  endfunction

  // A case that the run must show at a rate, so that a case which never happened cannot pass.
  function automatic bit case_required(input int index, input int rate);
    case (index)
      CASE_RUN:       return run_name == "rate_switch" || rate == int'(start_rate == 32);
      CASE_SKP_SET,
      CASE_ADDED_SET: return run_name == "minfill" && rate == int'(start_rate == 32);
      default:        return run_name == "rate_switch";
    endcase
  endfunction

  function automatic void record(input int index, input int rate, input int latency, input int stored);
    case_flits[index][rate]++;
    case_worst[index][rate] = (latency > case_worst[index][rate]) ? latency : case_worst[index][rate];
    case_best[index][rate] = (latency < case_best[index][rate]) ? latency : case_best[index][rate];
    case_stored[index][rate] = (stored > case_stored[index][rate]) ? stored : case_stored[index][rate];
    case_above_fill[index][rate] += (stored > MIN_FILL_AHEAD) ? 1 : 0;
  endfunction

  // A flit is known on entry by its serial field and all four beats as sent, and on exit by the same as corrected,
  // so that a SKP or ALIGN word between beats never passes for a flit.
  task automatic step();
    int serial;
    int latency;
    core_cycle++;

    // a release of the fifo control's reset starts the count of first flits
    if (centre_rst_n && !centre_was_running) begin
      releases++;
      flits_since_release = 0;
    end
    centre_was_running = centre_rst_n;

    // entry: the last four data beats on all lanes are one flit as sent
    if (in_valid == '1 && in_kind == {LANES{rtm_pkg::KIND_DATA}}) begin
      entry_window = {lanes_to_beat(in_data), entry_window[2047:512]};
      entry_beats = (entry_beats < 4) ? entry_beats + 1 : 4;
      serial = int'(entry_window[31:0]);
      if (entry_beats == 4 && known_serial(entry_window) && entry_window == amur_rtm_tb.flit_received[serial]) begin
        entry_cycle[serial] = core_cycle;
        entry_count[serial] = entry_count.exists(serial) ? entry_count[serial] + 1 : 1;
        entry_rate[serial] = int'(rate_select);
        entry_stored[serial] = int'(5'(write_pointer - read_pointer));
        entry_sets[serial] = sets_since_flit;
        entry_case[serial][CASE_RUN] = 1'b1;
        entry_case[serial][CASE_SKP_SET] = run_name == "minfill" && last_serial == serial - 1 && sets_since_flit == 1
                                           && other_words_since_flit == 0 && last_set_count == 3;
        entry_case[serial][CASE_RETRAIN] = releases > 1 && flits_since_release < RETRAIN_FLITS;
        flits_since_release++;
        last_serial = serial;
        sets_since_flit = 0;
        other_words_since_flit = 0;
        entry_beats = 0;
      end
    end else if (in_valid == '1 && in_kind == {LANES{rtm_pkg::KIND_SKP_END}}) begin
      sets_since_flit++;
      last_set_count = int'(in_skp_count);
      entry_beats = 0;
    end else if (in_valid != '0) begin
      other_words_since_flit++;
      entry_beats = 0;
    end

    // exit: beats 0 to 3 in order on all lanes are one flit as corrected
    if (out_valid == '1 && out_kind == {LANES{rtm_pkg::TXK_DATA}}) begin
      if (out_beat == 2'd0) begin
        exit_beat = 0;
        exit_first_cycle = core_cycle;
        exit_sets = out_sets_since_flit;
        out_sets_since_flit = 0;
      end
      if (exit_beat == int'(out_beat)) begin
        exit_flit[512*exit_beat +: 512] = lanes_to_beat(out_data);
        exit_beat++;
      end else begin
        exit_beat = -1;
      end
      if (exit_beat == 4) begin
        exit_beat = -1;
        serial = int'(exit_flit[31:0]);
        if (!known_serial(exit_flit) || exit_flit != amur_rtm_tb.flit_expected[serial]) begin
          exit_unknown++;
        end else if (!entry_count.exists(serial)) begin
          exit_unentered++;
          $display("LATENCY FAIL flit %0d left the FIFO in core cycle %0d but never stood in the input registers",
                   serial, exit_first_cycle);
          $error("flit %0d left without having entered", serial);
        end else if (entry_count[serial] > 1) begin
          exit_repeated++;
        end else if (serial >= amur_rtm_tb.WARMUP) begin
          latency = exit_first_cycle - entry_cycle[serial];
          measured++;
          exit_measured[serial] = 1'b1;
          entry_case[serial][CASE_ADDED_SET] = run_name == "minfill" && exit_sets > entry_sets[serial];
          for (int c = 0; c < CASES; c++) begin
            if (entry_case[serial][c]) begin
              record(c, entry_rate[serial], latency, entry_stored[serial]);
            end
          end
        end
      end
    end else if (out_valid == '1 && out_kind == {LANES{rtm_pkg::TXK_SKP_END}}) begin
      out_sets_since_flit++;
      exit_beat = -1;
    end else if (out_valid != '0) begin
      exit_beat = -1;
    end
  endtask

  // The testbench reads its rate only in its bring-up, after setup, so the probe may set it there.
  initial begin
    for (int c = 0; c < CASES; c++) begin
      for (int r = 0; r < 2; r++) begin
        case_best[c][r] = 1 << 30;
      end
    end
    start_rate = 64;
    void'($value$plusargs("latency_rate=%d", start_rate));
    wait (amur_rtm_tb.setup_done);
    run_name = amur_rtm_tb.test_name;
    running = (run_name == "minfill" || run_name == "ppm_plus" || run_name == "ppm_minus" || run_name == "rate_switch")
              && (start_rate == 64 || start_rate == 32);
    if (running) begin
      amur_rtm_tb.run_rate = (start_rate == 32) ? 1 : 0;
    end
  end

  // sampled between edges, where the registers are settled
  always @(negedge clk) begin
    if (running) begin
      step();
    end
  end

  // verdict at the end of the run
  final begin
    int    delivered;
    int    missing;
    string line;
    bit    failed;
    delivered = 0;
    missing = 0;
    for (int f = amur_rtm_tb.WARMUP; f < amur_rtm_tb.flit_count; f++) begin
      if (amur_rtm_tb.flit_tx_first[f] > 0.0) begin
        delivered++;
        missing += exit_measured.exists(f) ? 0 : 1;
      end
    end

    if (!running) begin
      $display("LATENCY FAIL the probe measures minfill, ppm_plus, ppm_minus and rate_switch at 64 or 32 GT/s, this run is %s at %0d",
               amur_rtm_tb.test_name, start_rate);
      $error("latency probe not run");
    end else begin
      $display("LATENCY run %s from %0d GT/s: %0d flits after warm-up measured, %0d delivered at the ports, %0d unknown and %0d repeated on exit",
               run_name, start_rate, measured, delivered, exit_unknown, exit_repeated);
      for (int c = 0; c < CASES; c++) begin
        for (int r = 0; r < 2; r++) begin
          line = $sformatf("%s at %0d GT/s", case_name(c), rate_gts(r));
          if (case_flits[c][r] == 0) begin
            if (case_required(c, r)) begin
              $display("LATENCY FAIL %s: no flit measured (%s)", line, case_meaning(c));
              $error("latency case %s not measured", line);
            end
            continue;
          end
          failed = case_worst[c][r] > LATENCY_LIMIT || case_above_fill[c][r] > 0;
          line = $sformatf("%s %s: worst %0d core cycles against %0d, best %0d, over %0d flits, at most %0d stored ahead",
                           failed ? "FAIL" : "PASS", line, case_worst[c][r], LATENCY_LIMIT, case_best[c][r],
                           case_flits[c][r], case_stored[c][r]);
          if (case_above_fill[c][r] > 0) begin
            line = $sformatf("%s, %0d flits above minimum fill", line, case_above_fill[c][r]);
          end
          $display("LATENCY %s (%s)", line, case_meaning(c));
          if (failed) begin
            $error("latency case %s", line);
          end
        end
      end
      if (missing != 0) begin
        $display("LATENCY FAIL %0d of %0d flits delivered at the ports were not measured", missing, delivered);
        $error("%0d delivered flits not measured", missing);
      end
      if (exit_unentered != 0) begin
        $display("LATENCY FAIL %0d flits left without having entered", exit_unentered);
        $error("%0d flits left without having entered", exit_unentered);
      end
    end
  end

endmodule
