package rtm_tb_pkg;

  typedef logic [2047:0] flit_t;

  // ordered-set words, symbol 0 in bits [7:0]
  localparam logic [63:0] OS_SKP     = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [63:0] OS_SKP_END = 64'hE1E1_E1E1_E1E1_E1E1;
  localparam logic [63:0] OS_ALIGN   = 64'hF2A7_4DE4_52E6_B438;

  localparam logic [22:0] SCRAMBLER_TAPS = 23'h21_0125;
  localparam logic [63:0] CRC_POLY       = 64'h42F0_E1EB_A9EA_3693;

  // flit verdicts
  localparam int VERDICT_CLEAN         = 0;
  localparam int VERDICT_CORRECTED     = 1;
  localparam int VERDICT_UNCORRECTABLE = 2;

  // field tables
  logic [7:0] gf_exp_table [0:255];
  int         gf_log_table [0:255];
  logic [7:0] locator_table [0:255];

  function automatic logic [22:0] scrambler_seed(input int lane);
    case (lane)
      0:       return 23'h1D_BFBC;
      1:       return 23'h06_07BB;
      2:       return 23'h1E_C760;
      3:       return 23'h18_C0DB;
      4:       return 23'h01_0F12;
      5:       return 23'h19_CFC9;
      6:       return 23'h02_77CE;
      default: return 23'h1B_B807;
    endcase
  endfunction

  // galois form, 64 steps per data word
  function automatic logic [63:0] scrambler_mask(input logic [22:0] state);
    logic [63:0] mask;
    for (int t = 0; t < 64; t++) begin
      mask[t] = state[22];
      state = {state[21:0], 1'b0} ^ (state[22] ? SCRAMBLER_TAPS : 23'd0);
    end
    return mask;
  endfunction

  function automatic logic [22:0] scrambler_advance(input logic [22:0] state);
    for (int t = 0; t < 64; t++) begin
      state = {state[21:0], 1'b0} ^ (state[22] ? SCRAMBLER_TAPS : 23'd0);
    end
    return state;
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = a[7] ? ({a[6:0], 1'b0} ^ 8'h1D) : {a[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_divide(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'd0) begin
      return 8'd0;
    end
    return gf_exp_table[(gf_log_table[a] - gf_log_table[b] + 255) % 255];
  endfunction

  function automatic int locator_exponent(input int i);
    return 22 * (3 - i / 64) + (i % 64) / 3;
  endfunction

  function automatic void build_tables();
    logic [7:0] power;
    power = 8'd1;
    for (int e = 0; e < 256; e++) begin
      gf_log_table[e] = -1;
    end
    for (int e = 0; e < 255; e++) begin
      gf_exp_table[e] = power;
      gf_log_table[power] = e;
      power = gf_multiply(power, 8'h02);
    end
    gf_exp_table[255] = gf_exp_table[0];
    for (int i = 0; i < 256; i++) begin
      locator_table[i] = gf_exp_table[locator_exponent(i)];
    end
  endfunction

  function automatic logic [7:0] flit_byte(input flit_t flit, input int i);
    return flit[8*i +: 8];
  endfunction

  // crc over the whole flit with bytes 242 to 255 taken as zero, msb first
  function automatic logic [63:0] flit_crc(input flit_t flit);
    logic [63:0] crc;
    logic [7:0]  data;
    crc = 64'd0;
    for (int i = 0; i < 256; i++) begin
      data = (i < 242) ? flit[8*i +: 8] : 8'd0;
      crc = crc ^ {data, 56'd0};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[63] ? ({crc[62:0], 1'b0} ^ CRC_POLY) : {crc[62:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] stored_crc(input flit_t flit);
    logic [63:0] crc;
    for (int i = 0; i < 8; i++) begin
      crc[63 - 8*i -: 8] = flit[8*(242 + i) +: 8];
    end
    return crc;
  endfunction

  function automatic flit_t insert_crc(input flit_t flit);
    logic [63:0] crc;
    crc = flit_crc(flit);
    for (int i = 0; i < 8; i++) begin
      flit[8*(242 + i) +: 8] = crc[63 - 8*i -: 8];
    end
    return flit;
  endfunction

  function automatic void syndromes(input flit_t flit, input int codeword, output logic [7:0] s0, output logic [7:0] s1);
    s0 = 8'd0;
    s1 = 8'd0;
    for (int i = codeword; i < 256; i += 3) begin
      s0 = s0 ^ flit[8*i +: 8];
      s1 = s1 ^ gf_multiply(flit[8*i +: 8], locator_table[i]);
    end
  endfunction

  // check bytes: codeword 0 at 252 and 255, 1 at 250 and 253, 2 at 251 and 254
  function automatic flit_t insert_check_bytes(input flit_t flit);
    int         first;
    int         second;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] first_value;
    for (int j = 0; j < 3; j++) begin
      first  = 250 + (j + 2) % 3;
      second = first + 3;
      flit[8*first +: 8]  = 8'd0;
      flit[8*second +: 8] = 8'd0;
      syndromes(flit, j, s0, s1);
      first_value = gf_divide(s1 ^ gf_multiply(s0, locator_table[second]),
                              locator_table[first] ^ locator_table[second]);
      flit[8*first +: 8]  = first_value;
      flit[8*second +: 8] = s0 ^ first_value;
    end
    return flit;
  endfunction

  function automatic flit_t encode_flit(input flit_t flit);
    return insert_check_bytes(insert_crc(flit));
  endfunction

  // decoder as specified: one symbol per codeword, uncorrectable flits pass as received
  function automatic void decode_flit(input flit_t received, output flit_t delivered, output int verdict,
                                      output bit crc_fail);
    logic [7:0] s0;
    logic [7:0] s1;
    int         exponent;
    int         beat;
    int         position;
    int         corrected;
    int         uncorrectable;
    flit_t      fixed;
    fixed = received;
    corrected = 0;
    uncorrectable = 0;
    for (int j = 0; j < 3; j++) begin
      syndromes(received, j, s0, s1);
      if (s0 == 8'd0 && s1 == 8'd0) begin
        continue;
      end
      if (s0 == 8'd0 || s1 == 8'd0) begin
        uncorrectable++;
        continue;
      end
      exponent = (gf_log_table[s1] - gf_log_table[s0] + 255) % 255;
      beat = 3 - exponent / 22;
      position = 3 * (exponent % 22) + (((j - beat) % 3) + 3) % 3;
      if (exponent <= 87 && position <= 63) begin
        fixed[8*(64*beat + position) +: 8] = fixed[8*(64*beat + position) +: 8] ^ s0;
        corrected++;
      end else begin
        uncorrectable++;
      end
    end
    if (uncorrectable > 0) begin
      verdict = VERDICT_UNCORRECTABLE;
      delivered = received;
      crc_fail = 1'b0;
    end else begin
      verdict = (corrected > 0) ? VERDICT_CORRECTED : VERDICT_CLEAN;
      delivered = fixed;
      crc_fail = (flit_crc(fixed) != stored_crc(fixed));
    end
  endfunction

  // byte n of beat b is symbol n/8 of lane n%8
  function automatic logic [63:0] lane_word(input flit_t flit, input int lane, input int beat);
    logic [63:0] word;
    for (int s = 0; s < 8; s++) begin
      word[8*s +: 8] = flit[8*(64*beat + 8*s + lane) +: 8];
    end
    return word;
  endfunction

  function automatic flit_t place_lane_word(input flit_t flit, input int lane, input int beat, input logic [63:0] word);
    for (int s = 0; s < 8; s++) begin
      flit[8*(64*beat + 8*s + lane) +: 8] = word[8*s +: 8];
    end
    return flit;
  endfunction

  function automatic int first_difference(input flit_t expected, input flit_t seen);
    for (int i = 0; i < 256; i++) begin
      if (expected[8*i +: 8] != seen[8*i +: 8]) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage
