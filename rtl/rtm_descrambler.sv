module rtm_descrambler
  import rtm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2:0]                lane_id,
  input  logic                      in_valid,
  input  logic [1:0]                in_kind,
  input  logic [SKP_COUNT_BITS-1:0] in_skp_count,
  input  logic [63:0]               in_data,
  output logic                      out_valid,
  output logic [1:0]                out_kind,
  output logic [SKP_COUNT_BITS-1:0] out_skp_count,
  output logic [63:0]               out_data
);

  logic        is_data;
  logic        is_align;
  logic [63:0] keystream;

  assign is_data  = in_valid && (in_kind == KIND_DATA);
  assign is_align = in_valid && (in_kind == KIND_ALIGN);

  rtm_scrambler u_lfsr (
    .clk       (clk),
    .rst_n     (rst_n),
    .seed      (lane_seed(lane_id)),
    .advance   (is_data),
    .reload    (is_align),
    .keystream (keystream)
  );

  // ordered sets pass unscrambled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_kind      <= in_kind;
      out_skp_count <= in_skp_count;
      out_data      <= is_data ? (in_data ^ keystream) : in_data;
    end
  end

endmodule
