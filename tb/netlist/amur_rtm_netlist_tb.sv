module amur_rtm_netlist_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CHAINS = 40;

  // func64 periods: core A and receive PAM4 at 1 GHz, core B and NRZ at 500 MHz, hclk at 400 MHz
  localparam int HALF_A    = 500;
  localparam int HALF_B    = 1000;
  localparam int HALF_HCLK = 1250;

  // resets held for this many core cycles
  localparam int RESET_CYCLES = 32;

  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [31:0] CTRL_RUN64 = 32'h5;
  localparam logic [31:0] CTRL_RUN32 = 32'h7;

  localparam logic [63:0] SKP_WORD     = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [63:0] SKP_END_WORD = 64'hE1E1_E1E1_E1E1_E1E1;
  localparam logic [63:0] ALIGN_WORD   = 64'hF2A7_4DE4_52E6_B438;

  logic [LANES-1:0] rx_clk_pam4 = '0;
  logic [LANES-1:0] rx_clk_nrz = '0;
  logic             rx_rst_n = 1'b0;
  logic [LANES-1:0] rx_valid = '0;
  logic [63:0]      rx_data [LANES];
  logic [LANES-1:0] tx_valid;
  logic [63:0]      tx_data [LANES];
  logic             clk_core_a = 1'b0;
  logic             clk_core_b = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             hclk = 1'b0;
  logic             hresetn = 1'b0;
  logic             hsel = 1'b0;
  logic [11:0]      haddr = '0;
  logic [1:0]       htrans = '0;
  logic             hwrite = 1'b0;
  logic [2:0]       hsize = 3'd2;
  logic [31:0]      hwdata = '0;
  logic [31:0]      hrdata;
  logic             hreadyout;
  logic             hresp;
  logic [CHAINS-1:0] scan_out;

  logic phy_rate = 1'b0;
  logic armed = 1'b0;
  logic checking = 1'b0;
  int   errors;

  amur_rtm dut (
    .rx0_clk_pam4 (rx_clk_pam4[0]),
    .rx0_clk_nrz  (rx_clk_nrz[0]),
    .rx0_rst_n    (rx_rst_n),
    .rx0_valid    (rx_valid[0]),
    .rx0_data     (rx_data[0]),
    .tx0_valid    (tx_valid[0]),
    .tx0_data     (tx_data[0]),
    .rx1_clk_pam4 (rx_clk_pam4[1]),
    .rx1_clk_nrz  (rx_clk_nrz[1]),
    .rx1_rst_n    (rx_rst_n),
    .rx1_valid    (rx_valid[1]),
    .rx1_data     (rx_data[1]),
    .tx1_valid    (tx_valid[1]),
    .tx1_data     (tx_data[1]),
    .rx2_clk_pam4 (rx_clk_pam4[2]),
    .rx2_clk_nrz  (rx_clk_nrz[2]),
    .rx2_rst_n    (rx_rst_n),
    .rx2_valid    (rx_valid[2]),
    .rx2_data     (rx_data[2]),
    .tx2_valid    (tx_valid[2]),
    .tx2_data     (tx_data[2]),
    .rx3_clk_pam4 (rx_clk_pam4[3]),
    .rx3_clk_nrz  (rx_clk_nrz[3]),
    .rx3_rst_n    (rx_rst_n),
    .rx3_valid    (rx_valid[3]),
    .rx3_data     (rx_data[3]),
    .tx3_valid    (tx_valid[3]),
    .tx3_data     (tx_data[3]),
    .rx4_clk_pam4 (rx_clk_pam4[4]),
    .rx4_clk_nrz  (rx_clk_nrz[4]),
    .rx4_rst_n    (rx_rst_n),
    .rx4_valid    (rx_valid[4]),
    .rx4_data     (rx_data[4]),
    .tx4_valid    (tx_valid[4]),
    .tx4_data     (tx_data[4]),
    .rx5_clk_pam4 (rx_clk_pam4[5]),
    .rx5_clk_nrz  (rx_clk_nrz[5]),
    .rx5_rst_n    (rx_rst_n),
    .rx5_valid    (rx_valid[5]),
    .rx5_data     (rx_data[5]),
    .tx5_valid    (tx_valid[5]),
    .tx5_data     (tx_data[5]),
    .rx6_clk_pam4 (rx_clk_pam4[6]),
    .rx6_clk_nrz  (rx_clk_nrz[6]),
    .rx6_rst_n    (rx_rst_n),
    .rx6_valid    (rx_valid[6]),
    .rx6_data     (rx_data[6]),
    .tx6_valid    (tx_valid[6]),
    .tx6_data     (tx_data[6]),
    .rx7_clk_pam4 (rx_clk_pam4[7]),
    .rx7_clk_nrz  (rx_clk_nrz[7]),
    .rx7_rst_n    (rx_rst_n),
    .rx7_valid    (rx_valid[7]),
    .rx7_data     (rx_data[7]),
    .tx7_valid    (tx_valid[7]),
    .tx7_data     (tx_data[7]),
    .clk_core_a     (clk_core_a),
    .clk_core_b     (clk_core_b),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (1'b1),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_clk       (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // core sources: B toggles on every other rising edge of A
  always #HALF_A clk_core_a = !clk_core_a;

  initial begin
    #HALF_A;
    forever #HALF_B clk_core_b = !clk_core_b;
  end

  initial begin
    #300;
    forever #HALF_HCLK hclk = !hclk;
  end

  // receive phys: each lane at its own phase, words on the falling edge of the selected clock
  for (genvar k = 0; k < LANES; k++) begin : g_phy
    int          position;
    logic [63:0] state;

    initial begin
      #(37 * k + 11);
      forever #HALF_A rx_clk_pam4[k] = !rx_clk_pam4[k];
    end

    initial begin
      #(53 * k + 23);
      forever #HALF_B rx_clk_nrz[k] = !rx_clk_nrz[k];
    end

    initial begin
      rx_data[k] = '0;
      state = 64'h0123_4567_89AB_CDEF + 64'(k) * 64'h1000_0001;
    end

    // an ALIGN, a SKP set of three and four flits of pseudo-random words, repeated
    task automatic drive();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      case (position)
        0:       rx_data[k] = ALIGN_WORD;
        1, 2, 3: rx_data[k] = SKP_WORD;
        4:       rx_data[k] = SKP_END_WORD;
        default: rx_data[k] = state;
      endcase
      rx_valid[k] = rx_rst_n;
      position = (position == 20) ? 0 : position + 1;
    endtask

    always @(negedge rx_clk_pam4[k]) begin
      if (!phy_rate) begin
        drive();
      end
    end

    always @(negedge rx_clk_nrz[k]) begin
      if (phy_rate) begin
        drive();
      end
    end
  end

  // ahb-lite master, driven on the falling edge
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  // a rate change ends when STATUS[9] falls; the bus reads every 20 ns
  task automatic change_rate(input logic [31:0] ctrl);
    logic [31:0] status;
    time         start;
    start = $time;
    ahb_write(REG_CTRL, ctrl);
    phy_rate = ctrl[1];
    do begin
      repeat (8) @(posedge hclk);
      ahb_read(REG_STATUS, status);
    end while (status[9] !== 1'b0 && $time - start < 2_000_000);
    if (status[9] !== 1'b0 || status[10] !== ctrl[1]) begin
      errors++;
      $error("RATE change to %0d did not finish: STATUS %h", ctrl[1], status);
    end
    $display("RATE %0d applied, STATUS %h after %0t ps", ctrl[1], status, $time - start);
  endtask

  // lanes locked and deskew aligned show that words flow through every partition
  task automatic report_traffic();
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    $display("TRAFFIC rate %0d locked %b aligned %b tx_valid %b at %0t", status[10], status[7:0], status[8], tx_valid, $time);
  endtask

  // control outputs; tx data, read data and scan outputs are qualified or unused in func64
  wire [LANES+1:0] control = {tx_valid, hreadyout, hresp};
  int samples [2];
  int unknown [2];
  int phase;

  // phase 0 with the link disabled after reset, phase 1 with the link up under traffic
  always @(negedge clk_core_a) begin
    if (checking) begin
      samples[phase]++;
      if ($isunknown(control)) begin
        unknown[phase]++;
        if (unknown[phase] <= 20) begin
          $error("RESET control outputs tx_valid %b hreadyout %b hresp %b at %0t", tx_valid, hreadyout, hresp, $time);
        end
      end
    end
  end

`ifdef SWITCH_PROBES
  `include "switch_probes.svh"
`endif

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "no +test");
    end

    repeat (RESET_CYCLES) @(posedge clk_core_a);
    @(posedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    $display("RESET released at %0t ps after %0d core cycles", $time, RESET_CYCLES);

    if (test == "reset") begin
      checking = 1'b1;
      #300_000;
      ahb_write(REG_CTRL, CTRL_RUN64);
      phase = 1;
      #700_000;
      report_traffic();
      $display("RESET outputs %0d samples %0d unknown %0d", LANES + 2, samples[0], unknown[0]);
      $display("RESET traffic samples %0d unknown %0d", samples[1], unknown[1]);
      $display("RESET data unknown tx_data %0d hrdata %0d scan_out %0d",
               $isunknown({tx_data[0], tx_data[1], tx_data[2], tx_data[3], tx_data[4], tx_data[5], tx_data[6], tx_data[7]}),
               $isunknown(hrdata), $isunknown(scan_out));
      $display("RESET done");
    end else if (test == "switch") begin
`ifdef SWITCH_PROBES
      #100_000;
      armed = 1'b1;
      ahb_write(REG_CTRL, CTRL_RUN64);
      #300_000;
      report_traffic();
      change_rate(CTRL_RUN32);
      #300_000;
      report_traffic();
      change_rate(CTRL_RUN64);
      #300_000;
      report_traffic();
      report_switches();
      $display("SWITCH done errors %0d", errors);
`else
      $fatal(1, "switch test without probes");
`endif
    end else begin
      $fatal(1, "unknown test %s", test);
    end
    $finish;
  end

endmodule
