module rtm_os_classifier
  import rtm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      locked,
  input  logic                      in_valid,
  input  logic [63:0]               in_data,
  output logic                      unlock,
  output logic                      out_valid,
  output logic [1:0]                out_kind,
  output logic [SKP_COUNT_BITS-1:0] out_skp_count,
  output logic [63:0]               out_data
);

  // seven of eight symbols
  function automatic logic most_symbols(input logic [7:0] hit);
    logic [7:0] miss;
    logic       two_misses;
    miss       = ~hit;
    two_misses = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        two_misses = two_misses | (miss[i] & miss[j]);
      end
    end
    return !two_misses;
  endfunction

  // symbol compares
  logic        word_valid;
  logic [63:0] word;
  logic [7:0]  skp_symbol;
  logic [7:0]  skp_end_symbol;
  logic [7:0]  align_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word <= in_data;
      for (int s = 0; s < 8; s++) begin
        skp_symbol[s]     <= (in_data[8*s +: 8] == WORD_SKP[8*s +: 8]);
        skp_end_symbol[s] <= (in_data[8*s +: 8] == WORD_SKP_END[8*s +: 8]);
        align_symbol[s]   <= (in_data[8*s +: 8] == WORD_ALIGN[8*s +: 8]);
      end
    end
  end

  // decision at flit boundaries
  logic [1:0]                word_count;
  logic [6:0]                flit_count;
  logic [3:0]                position;
  logic [SKP_COUNT_BITS-1:0] skp_count;
  logic                      in_frame;
  logic                      boundary;
  logic                      skp_hit;
  logic                      skp_end_hit;
  logic                      align_hit;
  logic                      ordered_set;
  logic                      accept;
  logic                      misplaced_align;
  logic                      timeout;
  logic                      lose_lock;

  always_comb begin
    boundary        = (word_count == 2'd0);
    skp_hit         = boundary && most_symbols(skp_symbol);
    skp_end_hit     = boundary && most_symbols(skp_end_symbol);
    align_hit       = boundary && most_symbols(align_symbol);
    ordered_set     = skp_hit || skp_end_hit || align_hit;
    accept          = word_valid && locked && (in_frame || align_hit);
    misplaced_align = !boundary && (&align_symbol);
    timeout         = !ordered_set && (word_count == 2'd3) && (&flit_count);
    lose_lock       = accept && in_frame && (misplaced_align || timeout);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      in_frame   <= 1'b0;
      word_count <= '0;
      flit_count <= '0;
      position   <= '0;
      skp_count  <= '0;
      unlock     <= 1'b0;
    end else begin
      unlock <= lose_lock;
      if (lose_lock) begin
        in_frame   <= 1'b0;
        word_count <= '0;
        flit_count <= '0;
        position   <= '0;
        skp_count  <= '0;
      end else if (accept) begin
        in_frame <= 1'b1;
        if (ordered_set) begin
          flit_count <= '0;
          if (align_hit) begin
            position <= '0;
          end
        end else begin
          word_count <= word_count + 2'd1;
          if (word_count == 2'd3) begin
            flit_count <= flit_count + 7'd1;
            position   <= position + 4'd1;
          end
        end
        if (skp_hit) begin
          if (skp_count != SKP_COUNT_BITS'(SKP_COUNT_MAX)) begin
            skp_count <= skp_count + 1'b1;
          end
        end else begin
          skp_count <= '0;
        end
      end
    end
  end

  // skp words stop here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= accept && !skp_hit && !lose_lock;
    end
  end

  // markers carry their position, flits since the last align, in their four low bits
  always_ff @(posedge clk) begin
    if (accept) begin
      out_data      <= word;
      if (align_hit) begin
        out_data[3:0] <= '0;
      end else if (skp_end_hit) begin
        out_data[3:0] <= position;
      end
      out_skp_count <= skp_end_hit ? skp_count : '0;
      if (align_hit) begin
        out_kind <= KIND_ALIGN;
      end else if (skp_end_hit) begin
        out_kind <= KIND_SKP_END;
      end else begin
        out_kind <= KIND_DATA;
      end
    end
  end

endmodule
