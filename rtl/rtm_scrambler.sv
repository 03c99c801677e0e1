module rtm_scrambler
  import rtm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] seed,
  input  logic        advance,
  input  logic        reload,
  output logic [63:0] keystream
);

  // the 64 serial steps are folded into one mask per output bit, so each bit is a balanced xor tree
  function automatic logic [63:0][22:0] keystream_masks();
    logic [22:0][22:0] bits;
    logic [22:0]       feedback;
    logic [63:0][22:0] masks;
    for (int j = 0; j < 23; j++) begin
      bits[j] = 23'(1) << j;
    end
    for (int t = 0; t < 64; t++) begin
      masks[t] = bits[22];
      feedback = bits[22];
      for (int j = 22; j > 0; j--) begin
        bits[j] = bits[j-1] ^ (LFSR_TAPS[j] ? feedback : '0);
      end
      bits[0] = LFSR_TAPS[0] ? feedback : '0;
    end
    return masks;
  endfunction

  function automatic logic [22:0][22:0] advance_masks();
    logic [22:0][22:0] bits;
    logic [22:0]       feedback;
    for (int j = 0; j < 23; j++) begin
      bits[j] = 23'(1) << j;
    end
    for (int t = 0; t < 64; t++) begin
      feedback = bits[22];
      for (int j = 22; j > 0; j--) begin
        bits[j] = bits[j-1] ^ (LFSR_TAPS[j] ? feedback : '0);
      end
      bits[0] = LFSR_TAPS[0] ? feedback : '0;
    end
    return bits;
  endfunction

  localparam logic [63:0][22:0] KEYSTREAM_MASK = keystream_masks();
  localparam logic [22:0][22:0] ADVANCE_MASK   = advance_masks();

  logic [22:0] state;
  logic [22:0] state_advanced;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      keystream[t] = ^(state & KEYSTREAM_MASK[t]);
    end
    for (int j = 0; j < 23; j++) begin
      state_advanced[j] = ^(state & ADVANCE_MASK[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reload) begin
      state <= seed;
    end else if (advance) begin
      state <= state_advanced;
    end
  end

endmodule
