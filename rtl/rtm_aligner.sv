module rtm_aligner
  import rtm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        blame,
  input  logic        unlock,
  output logic        locked,
  output logic        lock_gained,
  output logic        out_valid,
  output logic [63:0] out_data
);

  typedef enum logic [1:0] {
    SEARCH    = 2'd0,
    CANDIDATE = 2'd1,
    LOCKED    = 2'd2
  } align_state_t;

  // input registers and window
  logic        word_valid;
  logic [63:0] word;
  logic [63:0] previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      word <= rx_data;
    end
    if (word_valid) begin
      previous <= word;
    end
  end

  // align compare at offsets 1 to 64, offset 64 kept as 0
  // an align that fills one received word is taken from the current word, so it is found in the cycle in
  // which it arrives and every offset delivers at the same cycle
  logic [127:0] window;
  logic [63:0]  match;
  logic [63:0]  match_q;
  logic         match_valid;

  assign window = {word, previous};

  always_comb begin
    match[0] = (word == WORD_ALIGN);
    for (int o = 1; o < 64; o++) begin
      match[o] = (window[o +: 64] == WORD_ALIGN);
    end
  end

  // the window is compared only once its low half holds a received word, so leftover data from before a
  // reset can never be taken for an ALIGN
  logic primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed      <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      primed      <= primed || word_valid;
      match_valid <= word_valid && primed;
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match;
  end

  // offset encoding, one match expected
  logic       found;
  logic [5:0] found_offset;

  always_comb begin
    found = match_valid && (|match_q);
    for (int b = 0; b < 6; b++) begin
      found_offset[b] = 1'b0;
      for (int o = 0; o < 64; o++) begin
        if (o[b]) begin
          found_offset[b] = found_offset[b] | match_q[o];
        end
      end
    end
  end

  // lock state
  align_state_t state;
  align_state_t state_next;
  logic [5:0]   offset;
  logic [5:0]   offset_next;

  always_comb begin
    state_next  = state;
    offset_next = offset;
    if (blame || unlock) begin
      state_next = SEARCH;
    end else if (found) begin
      case (state)
        SEARCH: begin
          state_next  = CANDIDATE;
          offset_next = found_offset;
        end
        CANDIDATE: begin
          if (found_offset == offset) begin
            state_next = LOCKED;
          end else begin
            offset_next = found_offset;
          end
        end
        default: begin
          // align at another offset drops lock and starts over from it
          if (found_offset != offset) begin
            state_next  = CANDIDATE;
            offset_next = found_offset;
          end
        end
      endcase
    end
  end

  // locked is a flop of its own because it crosses into the core domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SEARCH;
      offset      <= '0;
      locked      <= 1'b0;
      lock_gained <= 1'b0;
    end else begin
      state       <= state_next;
      offset      <= offset_next;
      locked      <= (state_next == LOCKED);
      lock_gained <= (state_next == LOCKED) && (state != LOCKED);
    end
  end

  // data delayed to meet the lock decision on the word that made it
  logic        delay1_valid;
  logic        delay2_valid;
  logic [63:0] delay1;
  logic [63:0] delay2;
  logic [63:0] delay2_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
    end else begin
      delay1_valid <= word_valid;
      delay2_valid <= delay1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      delay1 <= word;
    end
    if (delay1_valid) begin
      delay2 <= delay1;
    end
    if (delay2_valid) begin
      delay2_previous <= delay2;
    end
  end

  // barrel shift, bytes then bits, offset 0 standing for a whole word
  logic [134:0] shift_window;
  logic [3:0]   byte_offset;
  logic         coarse_valid;
  logic [70:0]  coarse;
  logic [2:0]   fine_offset;

  assign shift_window = {7'd0, delay2, delay2_previous};
  assign byte_offset  = (offset == 6'd0) ? 4'd8 : {1'b0, offset[5:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      coarse_valid <= delay2_valid && locked;
      out_valid    <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delay2_valid && locked) begin
      coarse      <= shift_window[{byte_offset, 3'b000} +: 71];
      fine_offset <= offset[2:0];
    end
    if (coarse_valid) begin
      out_data <= coarse[{4'b0000, fine_offset} +: 64];
    end
  end

endmodule
