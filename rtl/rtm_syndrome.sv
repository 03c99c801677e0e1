module rtm_syndrome
  import rtm_fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // class partials of every lane, lane k at [24 k +: 24]
  input  logic [191:0] p0_lanes,
  input  logic [191:0] p1_lanes,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,

  // syndromes of the flit, codeword j at [8 j +: 8]
  output logic         syn_valid,
  output logic [23:0]  s0,
  output logic [23:0]  s1
);

  localparam logic [7:0][7:0] BEAT_SCALE = gf_scale_matrix(gf_power(BEAT_EXPONENT));

  logic [23:0] class_p0;
  logic [23:0] class_p1;
  logic [23:0] codeword_p0;
  logic [23:0] codeword_p1;
  logic        first_beat;
  logic [23:0] s0_next;
  logic [23:0] s1_next;

  // sum over lanes
  always_comb begin
    class_p0 = '0;
    class_p1 = '0;
    for (int k = 0; k < 8; k++) begin
      class_p0 = class_p0 ^ p0_lanes[24 * k +: 24];
      class_p1 = class_p1 ^ p1_lanes[24 * k +: 24];
    end
  end

  // class c belongs to codeword (beat + c) mod 3
  always_comb begin
    case (beat_index)
      2'd1: begin
        codeword_p0 = {class_p0[15:0], class_p0[23:16]};
        codeword_p1 = {class_p1[15:0], class_p1[23:16]};
      end
      2'd2: begin
        codeword_p0 = {class_p0[7:0], class_p0[23:8]};
        codeword_p1 = {class_p1[7:0], class_p1[23:8]};
      end
      default: begin
        codeword_p0 = class_p0;
        codeword_p1 = class_p1;
      end
    endcase
  end

  // horner step, restarted at beat 0
  assign first_beat = beat_index == 2'd0;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (first_beat) begin
        s0_next[8 * j +: 8] = codeword_p0[8 * j +: 8];
        s1_next[8 * j +: 8] = codeword_p1[8 * j +: 8];
      end else begin
        s0_next[8 * j +: 8] = s0[8 * j +: 8] ^ codeword_p0[8 * j +: 8];
        s1_next[8 * j +: 8] = gf_scale(s1[8 * j +: 8], BEAT_SCALE) ^ codeword_p1[8 * j +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      s0 <= s0_next;
      s1 <= s1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= beat_valid && beat_index == 2'd3;
    end
  end

endmodule
