module rtm_lane_tx
  import rtm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_id,
  input  logic        txc_valid,
  input  logic [1:0]  txc_kind,
  input  logic [63:0] txc_data,
  output logic        tx_valid,
  output logic [63:0] tx_data
);

  // input registers
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= txc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (txc_valid) begin
      word_kind <= txc_kind;
      word      <= txc_data;
    end
  end

  // scrambler
  logic [63:0] keystream;

  rtm_scrambler u_lfsr (
    .clk       (clk),
    .rst_n     (rst_n),
    .seed      (lane_seed(lane_id)),
    .advance   (word_valid && (word_kind == TXK_DATA)),
    .reload    (word_valid && (word_kind == TXK_ALIGN)),
    .keystream (keystream)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (word_kind)
        TXK_SKP:     tx_data <= WORD_SKP;
        TXK_SKP_END: tx_data <= WORD_SKP_END;
        TXK_ALIGN:   tx_data <= WORD_ALIGN;
        default:     tx_data <= word ^ keystream;
      endcase
    end
  end

endmodule
