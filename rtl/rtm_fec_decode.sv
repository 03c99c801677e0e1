module rtm_fec_decode
  import rtm_fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // syndromes, codeword j at [8 j +: 8]
  input  logic        syn_valid,
  input  logic [23:0] s0,
  input  logic [23:0] s1,

  // verdict and fixes of the flit
  output logic        dec_valid,
  output logic        dec_uncorrectable,
  output logic        dec_corrected,
  output logic [2:0]  fix_valid,
  output logic [5:0]  fix_beat,
  output logic [17:0] fix_byte,
  output logic [23:0] fix_value
);

  localparam logic [255:0][7:0] INVERSE = gf_inverse_table();

  localparam logic [2:0][255:0][8:0] LOCATE = {fec_locate_table(2), fec_locate_table(1), fec_locate_table(0)};

  logic            lookup_valid;
  logic [2:0]      s0_zero;
  logic [2:0]      s1_zero;
  logic [2:0][7:0] ratio;
  logic [23:0]     value;

  logic [2:0][8:0] location;
  logic [2:0]      single;
  logic [2:0]      failed;
  logic            uncorrectable;

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= syn_valid;
    end
  end

  // S1 / S0 = alpha^e, so one table lookup gives the position without subtracting logarithms
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      s0_zero[j] <= s0[8 * j +: 8] == 8'd0;
      s1_zero[j] <= s1[8 * j +: 8] == 8'd0;
      ratio[j] <= gf_multiply(s1[8 * j +: 8], INVERSE[s0[8 * j +: 8]]);
    end
    value <= s0;
  end

  // location and verdict
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      location[j] = LOCATE[j][ratio[j]];
      single[j] = !s0_zero[j] && !s1_zero[j];
      failed[j] = s0_zero[j] != s1_zero[j] || (single[j] && !location[j][8]);
    end
    uncorrectable = |failed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_uncorrectable <= 1'b0;
      dec_corrected <= 1'b0;
      fix_valid <= '0;
    end else begin
      dec_valid <= lookup_valid;
      dec_uncorrectable <= lookup_valid && uncorrectable;
      dec_corrected <= lookup_valid && !uncorrectable && |single;
      fix_valid <= {3{lookup_valid && !uncorrectable}} & single;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      fix_beat[2 * j +: 2] <= location[j][7:6];
      fix_byte[6 * j +: 6] <= location[j][5:0];
    end
    fix_value <= value;
  end

endmodule
