module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  int                cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];
  logic [31:0]       state [CHAINS];

  // a chain of length n shows the bit sent at cycle c at cycle c + n, maybe inverted
  function automatic bit stream_matches(int chain, int length, bit inverting);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - length][chain] ^ inverting)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles");
    end
    sent = new[cycles];
    received = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    scan_in = '0;

    // shift: drive on the falling edge, read what the last rising edge put out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
    end

    // the shortest delay at which the whole stream reappears
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = 0;
      for (int length = 1; length <= cycles / 2; length++) begin
        if (stream_matches(chain, length, 1'b0)) begin
          found = length;
          $display("SCAN chain %0d length %0d inverting 0", chain, length);
          break;
        end
        if (stream_matches(chain, length, 1'b1)) begin
          found = length;
          $display("SCAN chain %0d length %0d inverting 1", chain, length);
          break;
        end
      end
      if (found == 0) begin
        $display("SCAN chain %0d length none", chain);
      end
    end
    $display("SCAN done cycles %0d", cycles);
    $finish;
  end

endmodule
