module rtm_lane_slice
  import rtm_fec_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // receive words from the partition
  input  logic        rxc_valid,
  input  logic [1:0]  rxc_kind,
  input  logic [63:0] rxc_data,
  input  logic [2:0]  rxc_skp_count,

  // receive side toward the centre and the sram
  output logic        in_valid,
  output logic [1:0]  in_kind,
  output logic [2:0]  in_skp_count,
  output logic [23:0] syn_p0,
  output logic [23:0] syn_p1,
  output logic [63:0] ram_wr_data,

  // transmit requests from the centre
  input  logic        tx_valid,
  input  logic [1:0]  tx_kind,
  input  logic [1:0]  tx_beat,
  input  logic        tx_check,
  input  logic [2:0]  fix_valid,
  input  logic [17:0] fix_byte,
  input  logic [23:0] fix_value,
  input  logic [63:0] ram_rd_data,

  // transmit words to the partition
  output logic        txc_valid,
  output logic [1:0]  txc_kind,
  output logic [63:0] txc_data,

  // crc partial toward the centre
  output logic [63:0] crc_partial,
  output logic [7:0]  crc_byte,
  output logic        crc_beat_valid,
  output logic [1:0]  crc_beat
);

  // symbol of this lane in the crc field of beat 3
  localparam int CRC_SYMBOL = (LANE >= CRC_FIELD_BYTE % 8) ? CRC_FIELD_BYTE / 8 : CRC_FIELD_BYTE / 8 + 1;

  localparam logic [63:0][63:0] CRC_MATRIX = crc_lane_matrix(LANE);

  logic [63:0] in_data;

  logic [7:0][7:0] scaled;
  logic [23:0]     p0_next;
  logic [23:0]     p1_next;

  logic [63:0] write_delay;

  logic [2:0]  lane_fix;
  logic        request_valid;
  logic [1:0]  request_kind;
  logic [1:0]  request_beat;
  logic        request_check;
  logic [2:0]  fix_hit;
  logic [8:0]  fix_symbol;
  logic [23:0] fix_word;
  logic [63:0] correction;

  logic [1:0]  out_beat;
  logic        out_check;
  logic [7:0]  crc_keep;
  logic [63:0] crc_input;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_kind <= rtm_pkg::KIND_DATA;
      in_skp_count <= '0;
    end else begin
      in_valid <= rxc_valid;
      in_kind <= rxc_kind;
      in_skp_count <= rxc_skp_count;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rxc_data;
  end

  // symbols times alpha^floor(n/3)
  for (genvar s = 0; s < 8; s++) begin : g_symbol
    localparam logic [7:0][7:0] SCALE = gf_scale_matrix(gf_power((8 * s + LANE) / 3));
    assign scaled[s] = gf_scale(in_data[8 * s +: 8], SCALE);
  end

  // class partials
  always_comb begin
    p0_next = '0;
    p1_next = '0;
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 3; c++) begin
        if ((8 * s + LANE) % 3 == c) begin
          p0_next[8 * c +: 8] = p0_next[8 * c +: 8] ^ in_data[8 * s +: 8];
          p1_next[8 * c +: 8] = p1_next[8 * c +: 8] ^ scaled[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    syn_p0 <= p0_next;
    syn_p1 <= p1_next;
  end

  // sram write data, two cycles behind the input registers
  always_ff @(posedge clk) begin
    write_delay <= in_data;
    ram_wr_data <= write_delay;
  end

  // fixes in this lane
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      lane_fix[j] = tx_valid && tx_kind == rtm_pkg::TXK_DATA && fix_valid[j] && fix_byte[6 * j +: 3] == 3'(LANE);
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_kind <= rtm_pkg::TXK_DATA;
      fix_hit <= '0;
    end else begin
      request_valid <= tx_valid;
      request_kind <= tx_kind;
      fix_hit <= lane_fix;
    end
  end

  always_ff @(posedge clk) begin
    request_beat <= tx_beat;
    request_check <= tx_check;
    for (int j = 0; j < 3; j++) begin
      fix_symbol[3 * j +: 3] <= fix_byte[6 * j + 3 +: 3];
    end
    fix_word <= fix_value;
  end

  // corrector
  always_comb begin
    correction = '0;
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 3; j++) begin
        if (fix_hit[j] && fix_symbol[3 * j +: 3] == 3'(s)) begin
          correction[8 * s +: 8] = correction[8 * s +: 8] ^ fix_word[8 * j +: 8];
        end
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txc_valid <= 1'b0;
      txc_kind <= rtm_pkg::TXK_DATA;
    end else begin
      txc_valid <= request_valid;
      txc_kind <= request_kind;
    end
  end

  always_ff @(posedge clk) begin
    txc_data <= ram_rd_data ^ correction;
    out_beat <= request_beat;
    out_check <= request_check;
  end

  // bytes 242 to 255 left out of the crc
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      crc_keep[s] = out_beat != 2'd3 || 8 * s + LANE < CRC_FIELD_BYTE;
    end
    for (int s = 0; s < 8; s++) begin
      crc_input[8 * s +: 8] = txc_data[8 * s +: 8] & {8{crc_keep[s]}};
    end
  end

  // crc partial
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_beat_valid <= 1'b0;
    end else begin
      crc_beat_valid <= txc_valid && txc_kind == rtm_pkg::TXK_DATA && out_check;
    end
  end

  always_ff @(posedge clk) begin
    crc_partial <= crc_apply(crc_input, CRC_MATRIX);
    crc_byte <= txc_data[8 * CRC_SYMBOL +: 8];
    crc_beat <= out_beat;
  end

endmodule
