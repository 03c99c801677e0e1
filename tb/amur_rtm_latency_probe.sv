module amur_rtm_latency_probe;

  import rtm_tb_pkg::*;

  // the specification's latency at minimum fill, last beat in to corrected beat 0 out
  localparam int LATENCY_LIMIT = 8;

  localparam int LANES = 8;

  // slice registers, read by hierarchical reference so that the testbench stays black-box
  logic             clk;
  logic [7:0]       in_valid;
  logic [7:0][1:0]  in_kind;
  logic [7:0][63:0] in_data;
  logic [7:0]       out_valid;
  logic [7:0][1:0]  out_kind;
  logic [7:0][63:0] out_data;
  logic [1:0]       out_beat;

  assign clk = amur_rtm_tb.dut.clk_core;
  assign in_valid = amur_rtm_tb.dut.in_valid;
  assign in_kind = amur_rtm_tb.dut.in_kind;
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

  // probe state
  bit    running;
  int    core_cycle;
  flit_t entry_window;
  int    entry_beats;
  int    entry_cycle [int];
  int    entry_count [int];
  flit_t exit_flit;
  int    exit_beat = -1;
  int    exit_first_cycle;
  int    exit_unknown;
  int    exit_repeated;
  int    exit_unentered;
  int    measured;
  int    latency_best = 1 << 30;
  int    latency_worst;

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

  // A flit is known on entry by its serial field and all four beats as sent, and on exit by the same as corrected,
  // so that a SKP or ALIGN word between beats never passes for a flit.
  task automatic step();
    int serial;
    int latency;
    core_cycle++;

    // entry: the last four data beats on all lanes are one flit as sent
    if (in_valid == '1 && in_kind == {LANES{rtm_pkg::KIND_DATA}}) begin
      entry_window = {lanes_to_beat(in_data), entry_window[2047:512]};
      entry_beats = (entry_beats < 4) ? entry_beats + 1 : 4;
      serial = int'(entry_window[31:0]);
      if (entry_beats == 4 && known_serial(entry_window) && entry_window == amur_rtm_tb.flit_received[serial]) begin
        entry_cycle[serial] = core_cycle;
        entry_count[serial] = entry_count.exists(serial) ? entry_count[serial] + 1 : 1;
        entry_beats = 0;
      end
    end else if (in_valid != '0) begin
      entry_beats = 0;
    end

    // exit: beats 0 to 3 in order on all lanes are one flit as corrected
    if (out_valid == '1 && out_kind == {LANES{rtm_pkg::TXK_DATA}}) begin
      if (out_beat == 2'd0) begin
        exit_beat = 0;
        exit_first_cycle = core_cycle;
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
          latency_best = (latency < latency_best) ? latency : latency_best;
          latency_worst = (latency > latency_worst) ? latency : latency_worst;
        end
      end
    end else if (out_valid != '0) begin
      exit_beat = -1;
    end
  endtask

  initial begin
    wait (amur_rtm_tb.setup_done);
    running = (amur_rtm_tb.test_name == "minfill");
  end

  // sampled between edges, where the registers are settled
  always @(negedge clk) begin
    if (running) begin
      step();
    end
  end

  // verdict at the end of the run
  final begin
    int expected;
    expected = amur_rtm_tb.flit_count - amur_rtm_tb.WARMUP;
    if (!running) begin
      $display("LATENCY FAIL the probe measures the minfill run only, this run is %s", amur_rtm_tb.test_name);
      $error("latency probe not run");
    end else begin
      $display("LATENCY slices' input to output registers: %0d to %0d core cycles over %0d of %0d flits, %0d unknown and %0d repeated on exit",
               latency_best, latency_worst, measured, expected, exit_unknown, exit_repeated);
      if (measured != expected) begin
        $display("LATENCY FAIL %0d of %0d flits after warm-up measured", measured, expected);
        $error("latency measured on %0d of %0d flits", measured, expected);
      end else if (latency_worst > LATENCY_LIMIT) begin
        $display("LATENCY FAIL worst %0d core cycles against %0d", latency_worst, LATENCY_LIMIT);
        $error("latency %0d core cycles over the limit of %0d", latency_worst, LATENCY_LIMIT);
      end else if (exit_unentered != 0) begin
        $display("LATENCY FAIL %0d flits left without having entered", exit_unentered);
        $error("%0d flits left without having entered", exit_unentered);
      end else begin
        $display("LATENCY PASS worst %0d core cycles against %0d", latency_worst, LATENCY_LIMIT);
      end
    end
  end

endmodule
