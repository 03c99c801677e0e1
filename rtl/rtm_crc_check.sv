module rtm_crc_check
  import rtm_fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beat contributions of every lane, lane k at [64 k +: 64] and [8 k +: 8]
  input  logic [511:0] crc_partial_lanes,
  input  logic [63:0]  crc_byte_lanes,
  input  logic         crc_beat_valid,
  input  logic [1:0]   crc_beat,

  // result of a checked flit
  output logic         crc_done,
  output logic         crc_fail
);

  localparam logic [63:0][63:0] BEAT_MATRIX = crc_beat_matrix();

  logic [63:0] beat_sum;
  logic [63:0] received;
  logic [63:0] state;
  logic [63:0] state_next;
  logic        last_beat;

  // received crc field, byte 242 in the top byte
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      received[56 - 8 * m +: 8] = crc_byte_lanes[8 * ((CRC_FIELD_BYTE + m) % 8) +: 8];
    end
  end

  // the received field enters with beat 3, so the state ends as the difference and no register holds the field
  always_comb begin
    beat_sum = crc_beat == 2'd3 ? received : 64'd0;
    for (int k = 0; k < 8; k++) begin
      beat_sum = beat_sum ^ crc_partial_lanes[64 * k +: 64];
    end
  end

  // crc state
  always_comb begin
    if (crc_beat == 2'd0) begin
      state_next = beat_sum;
    end else begin
      state_next = crc_apply(state, BEAT_MATRIX) ^ beat_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_beat_valid) begin
      state <= state_next;
    end
  end

  // compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 1'b0;
      crc_done <= 1'b0;
      crc_fail <= 1'b0;
    end else begin
      last_beat <= crc_beat_valid && crc_beat == 2'd3;
      crc_done <= last_beat;
      crc_fail <= last_beat && state != 64'd0;
    end
  end

endmodule
