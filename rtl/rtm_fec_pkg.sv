package rtm_fec_pkg;

  // field x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02
  localparam logic [7:0] GF_POLY = 8'h1D;

  // locator exponent step from one beat to the next
  localparam int BEAT_EXPONENT = 22;

  // highest locator exponent of a flit
  localparam int MAX_EXPONENT = 87;

  // crc-64 generator without its x^64 term
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  // byte 242 within beat 3, where the crc field and the bytes left out of the crc begin
  localparam int CRC_FIELD_BYTE = 50;

  // gf(2^8) arithmetic
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? GF_POLY : 8'h00);
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // row r of the matrix holds the input bits that form output bit r
  function automatic logic [7:0][7:0] gf_scale_matrix(input logic [7:0] factor);
    logic [7:0][7:0] matrix;
    logic [7:0]      column;
    column = factor;
    for (int i = 0; i < 8; i++) begin
      for (int r = 0; r < 8; r++) begin
        matrix[r][i] = column[r];
      end
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  function automatic logic [7:0] gf_scale(input logic [7:0] x, input logic [7:0][7:0] matrix);
    logic [7:0] product;
    for (int r = 0; r < 8; r++) begin
      product[r] = ^(matrix[r] & x);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{b[i]}});
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // log[alpha^k] = k, log[0] unused
  function automatic logic [255:0][7:0] gf_log_table();
    logic [255:0][7:0] table_out;
    logic [7:0]        value;
    table_out = '0;
    value = 8'h01;
    for (int k = 0; k < 255; k++) begin
      table_out[value] = 8'(k);
      value = gf_times_alpha(value);
    end
    return table_out;
  endfunction

  // inverse[x] * x = 1, inverse[0] unused
  function automatic logic [255:0][7:0] gf_inverse_table();
    logic [255:0][7:0] table_out;
    logic [255:0][7:0] log_table;
    log_table = gf_log_table();
    table_out = '0;
    for (int x = 1; x < 256; x++) begin
      table_out[x] = gf_power(255 - int'(log_table[x]));
    end
    return table_out;
  endfunction

  // position in codeword j as {usable, beat, byte}, indexed by S1 / S0 = alpha^e
  function automatic logic [255:0][8:0] fec_locate_table(input int codeword);
    logic [255:0][8:0] table_out;
    logic [255:0][7:0] log_table;
    int exponent;
    int beat;
    int byte_index;
    log_table = gf_log_table();
    table_out = '0;
    for (int ratio = 1; ratio < 256; ratio++) begin
      exponent = int'(log_table[ratio]);
      beat = 3 - exponent / BEAT_EXPONENT;
      byte_index = 3 * (exponent % BEAT_EXPONENT) + (codeword - beat + 3) % 3;
      if (exponent <= MAX_EXPONENT && byte_index <= 63) begin
        table_out[ratio] = {1'b1, 2'(beat), 6'(byte_index)};
      end
    end
    return table_out;
  endfunction

  // crc-64 arithmetic modulo the generator
  function automatic logic [63:0] crc_times_x(input logic [63:0] remainder);
    return {remainder[62:0], 1'b0} ^ (remainder[63] ? CRC_POLY : 64'd0);
  endfunction

  function automatic logic [63:0] crc_apply(input logic [63:0] word, input logic [63:0][63:0] matrix);
    logic [63:0] result;
    for (int r = 0; r < 64; r++) begin
      result[r] = ^(matrix[r] & word);
    end
    return result;
  endfunction

  // bit q of beat byte n stands for x^(8 (63 - n) + q) and enters the crc times x^64
  function automatic logic [63:0][63:0] crc_lane_matrix(input int lane);
    logic [63:0][63:0] matrix;
    logic [63:0]       remainder;
    int offset;
    int byte_index;
    logic [5:0] column;
    matrix = '0;
    remainder = 64'd1;
    for (int power = 0; power < 576; power++) begin
      if (power >= 64) begin
        offset = power - 64;
        byte_index = 63 - offset / 8;
        if (byte_index % 8 == lane) begin
          column = 6'(8 * (byte_index / 8) + offset % 8);
          for (int r = 0; r < 64; r++) begin
            matrix[r][column] = remainder[r];
          end
        end
      end
      remainder = crc_times_x(remainder);
    end
    return matrix;
  endfunction

  // state times x^512 modulo the generator
  function automatic logic [63:0][63:0] crc_beat_matrix();
    logic [63:0][63:0] matrix;
    logic [63:0]       remainder;
    matrix = '0;
    remainder = 64'd1;
    for (int power = 0; power < 576; power++) begin
      if (power >= 512) begin
        for (int r = 0; r < 64; r++) begin
          matrix[r][power - 512] = remainder[r];
        end
      end
      remainder = crc_times_x(remainder);
    end
    return matrix;
  endfunction

endpackage
