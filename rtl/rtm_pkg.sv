package rtm_pkg;

  // word kinds on the receive path, lane to top
  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_SKP_END = 2'd1;
  localparam logic [1:0] KIND_ALIGN   = 2'd2;

  // word kinds on the transmit path, top to lane
  localparam logic [1:0] TXK_DATA    = 2'd0;
  localparam logic [1:0] TXK_SKP     = 2'd1;
  localparam logic [1:0] TXK_SKP_END = 2'd2;
  localparam logic [1:0] TXK_ALIGN   = 2'd3;

  // ordered-set words, symbol 0 in bits [7:0]
  localparam logic [63:0] WORD_SKP     = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [63:0] WORD_SKP_END = 64'hE1E1_E1E1_E1E1_E1E1;
  localparam logic [63:0] WORD_ALIGN   = 64'hF2A7_4DE4_52E6_B438;

  // scrambler: x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, Galois form
  localparam logic [22:0] LFSR_TAPS = 23'h21_0125;

  function automatic logic [22:0] lane_seed(input logic [2:0] lane);
    case (lane)
      3'd0:    lane_seed = 23'h1D_BFBC;
      3'd1:    lane_seed = 23'h06_07BB;
      3'd2:    lane_seed = 23'h1E_C760;
      3'd3:    lane_seed = 23'h18_C0DB;
      3'd4:    lane_seed = 23'h01_0F12;
      3'd5:    lane_seed = 23'h19_CFC9;
      3'd6:    lane_seed = 23'h02_77CE;
      default: lane_seed = 23'h1B_B807;
    endcase
  endfunction

  // SKP count carried with SKP_END, saturating
  localparam int SKP_COUNT_BITS = 3;
  localparam int SKP_COUNT_MAX  = 7;

  // deskew buffer depth per lane: the range's top, nearest the planned total after trial synthesis
  localparam int DESKEW_DEPTH = 30;

  // words a lane must hold before the common read strobe may pop it
  localparam int DESKEW_THRESHOLD = 5;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 8;
  localparam int SCAN_CHAINS      = 8 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
