module rtm_lane_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // func64 periods; resets held this many core cycles, then checked this many
  localparam int CORE_HALF_PERIOD = 500;
  localparam int PAM4_HALF_PERIOD = 500;
  localparam int NRZ_HALF_PERIOD  = 1000;
  localparam int RESET_CYCLES     = 32;
  localparam int IDLE_CYCLES      = 300;
  localparam int TRAFFIC_CYCLES   = 700;

  localparam logic [63:0] SKP_WORD     = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [63:0] SKP_END_WORD = 64'hE1E1_E1E1_E1E1_E1E1;
  localparam logic [63:0] ALIGN_WORD   = 64'hF2A7_4DE4_52E6_B438;

  logic        rx_clk_pam4 = 1'b0;
  logic        rx_clk_nrz  = 1'b0;
  logic        clk_core    = 1'b0;
  logic        rx_rst_n    = 1'b0;
  logic        rx_valid    = 1'b0;
  logic [63:0] rx_data     = '0;
  logic        core_rst_n  = 1'b0;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic        rxc_valid;
  logic [1:0]  rxc_kind;
  logic [63:0] rxc_data;
  logic [2:0]  rxc_skp_count;
  logic        dsk_ready;
  logic        dsk_marker;
  logic [4:0]  dsk_head;
  logic [4:0]  dsk_fill;
  logic        dsk_error;
  logic        sts_locked;
  logic        sts_realign;
  logic [3:0]  scan_out;

  always #PAM4_HALF_PERIOD rx_clk_pam4 = !rx_clk_pam4;
  always #NRZ_HALF_PERIOD rx_clk_nrz = !rx_clk_nrz;

  // the core clock starts a quarter period behind the receive clock
  initial begin
    #(CORE_HALF_PERIOD / 2);
    forever #CORE_HALF_PERIOD clk_core = !clk_core;
  end

  // traffic once out of reset: an ALIGN, a SKP set of three and four flits of pseudo-random words, repeated
  int          position;
  logic [63:0] state = 64'h0123_4567_89AB_CDEF;
  logic        traffic = 1'b0;

  always @(negedge rx_clk_pam4) begin
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    case (position)
      0:       rx_data <= ALIGN_WORD;
      1, 2, 3: rx_data <= SKP_WORD;
      4:       rx_data <= SKP_END_WORD;
      default: rx_data <= state;
    endcase
    rx_valid <= traffic;
    position <= (position == 20) ? 0 : position + 1;
  end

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
    .lane_id       (3'd5),
    .lane_rate     (1'b0),
    .cfg_enable    (1'b1),
    .rxc_valid     (rxc_valid),
    .rxc_kind      (rxc_kind),
    .rxc_data      (rxc_data),
    .rxc_skp_count (rxc_skp_count),
    .txc_valid     (1'b0),
    .txc_kind      (2'd0),
    .txc_data      (64'd0),
    .dsk_ready     (dsk_ready),
    .dsk_marker    (dsk_marker),
    .dsk_head      (dsk_head),
    .dsk_fill      (dsk_fill),
    .dsk_error     (dsk_error),
    .dsk_pop       (1'b0),
    .dsk_flush     (1'b0),
    .dsk_skip      (1'b0),
    .dsk_blame     (1'b0),
    .sts_locked    (sts_locked),
    .sts_realign   (sts_realign),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // control outputs; data, kind and SKP count are qualified by the valid flags, the head by dsk_marker
  wire [7:0] control = {tx_valid, rxc_valid, dsk_ready, dsk_marker, dsk_error, sts_locked, sts_realign, ^dsk_fill};
  string     names [8] = '{"tx_valid", "rxc_valid", "dsk_ready", "dsk_marker", "dsk_error", "sts_locked", "sts_realign",
                          "dsk_fill"};

  int samples [2];
  int unknown [2];
  int unknown_by_output [8];

  // phase 0 idle after reset, phase 1 with traffic
  task automatic check(input int phase, input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      samples[phase]++;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          unknown[phase]++;
          unknown_by_output[bit_index]++;
          if (unknown[phase] <= 20) begin
            $error("RESET %s unknown at %0t ps", names[7 - bit_index], $time);
          end
        end
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_HALF_PERIOD / 2);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("RESET released at %0t ps after %0d core cycles", $time, RESET_CYCLES);

    check(0, IDLE_CYCLES);
    traffic = 1'b1;
    check(1, TRAFFIC_CYCLES);
    $display("RESET outputs %0d samples %0d unknown %0d", 8, samples[0], unknown[0]);
    $display("RESET traffic samples %0d unknown %0d", samples[1], unknown[1]);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      $display("RESET output %s unknown in %0d samples", names[7 - bit_index], unknown_by_output[bit_index]);
    end
    $display("RESET data unknown tx_data %0d rxc_data %0d rxc_kind %0d rxc_skp_count %0d scan_out %0d",
             $isunknown(tx_data), $isunknown(rxc_data), $isunknown(rxc_kind), $isunknown(rxc_skp_count), $isunknown(scan_out));
    $display("RESET done");
    $finish;
  end

endmodule
