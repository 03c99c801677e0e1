module rtm_deskew_ctrl
  import rtm_pkg::*;
#(
  parameter int PROBE_LANE = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // lane status and strobes
  input  logic [7:0]                dsk_ready,
  input  logic [7:0]                dsk_marker,
  input  logic [7:0]                dsk_error,
  output logic                      dsk_pop,
  output logic                      dsk_flush,
  output logic [7:0]                dsk_blame,

  // words in the slices' input registers
  input  logic [7:0]                word_valid,
  input  logic [15:0]               word_kind,
  input  logic [SKP_COUNT_BITS-1:0] word_skp_count,

  // arrival registers, lane 0 for the framer
  output logic                      arrival_valid,
  output logic [1:0]                arrival_kind,
  output logic [SKP_COUNT_BITS-1:0] arrival_skp_count,
  output logic                      arrival_agree,

  // strobe hold after SKP_END
  input  logic                      hold_request,
  input  logic [2:0]                hold_cycles,

  // state
  output logic                      running,
  output logic                      aligned,
  output logic                      starved,
  output logic                      error_event
);

  // status is stale for four cycles after a flush (the flush's two registers, lane and top status
  // registers), and words popped before it reach the slices up to four cycles later
  localparam int SETTLE_CYCLES = 8;

  // status registers
  logic [7:0] ready_seen;
  logic [7:0] marker_seen;
  logic [7:0] error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen  <= '0;
      marker_seen <= '0;
      error_seen  <= '0;
    end else begin
      ready_seen  <= dsk_ready;
      marker_seen <= dsk_marker;
      error_seen  <= dsk_error;
    end
  end

  // arrival registers
  logic [7:0]      lane_valid;
  logic [7:0][1:0] lane_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_kind         <= word_kind;
    arrival_skp_count <= word_skp_count;
  end

  // popped kinds compared across lanes
  logic [7:0][2:0] key;
  logic            mismatch;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      key[i] = lane_valid[i] ? {1'b1, lane_kind[i]} : 3'b000;
    end
    arrival_agree = 1'b1;
    for (int i = 1; i < 8; i++) begin
      if (key[i] != key[0]) begin
        arrival_agree = 1'b0;
      end
    end
  end

  assign arrival_valid = lane_valid[0];
  assign arrival_kind  = lane_kind[0];

  // state
  logic       aligned_state;
  logic       confirmed;
  logic [3:0] settle;
  logic       settled;
  logic       fault;
  logic       restart;

  assign settled  = (settle == 4'd0);
  assign mismatch = aligned_state && !arrival_agree;
  assign fault    = (|error_seen) || mismatch;
  assign restart  = settled && fault;

  // strobe hold
  // the first held cycle comes from the probe lane's input register, a cycle ahead of the fifo control's
  // request, because by then three words of the flit behind the SKP_END are already in flight
  logic       skp_end_now;
  logic [5:0] owed_total;
  logic [4:0] owed;
  logic       hold_active;

  assign skp_end_now = word_valid[PROBE_LANE] && (word_kind[2*PROBE_LANE +: 2] == KIND_SKP_END);

  always_comb begin
    owed_total = {1'b0, owed};
    if (aligned_state && skp_end_now) begin
      owed_total = owed_total + 6'd1;
    end
    if (aligned_state && hold_request) begin
      owed_total = owed_total + 6'(hold_cycles) - 6'd1;
    end
  end

  assign hold_active = (owed_total != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      owed <= '0;
    end else if (hold_active) begin
      owed <= 5'(owed_total - 6'd1);
    end
  end

  // common read strobe
  logic all_ready;
  logic all_marker;
  logic pop_next;

  assign all_ready  = &ready_seen;
  assign all_marker = &marker_seen;
  assign pop_next   = settled && !fault && all_ready && !hold_active && (aligned_state || all_marker);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_state <= 1'b0;
      settle        <= 4'(SETTLE_CYCLES);
      dsk_pop       <= 1'b0;
      dsk_flush     <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      dsk_pop     <= pop_next;
      dsk_flush   <= restart;
      error_event <= restart && confirmed;
      if (restart) begin
        aligned_state <= 1'b0;
        settle        <= 4'(SETTLE_CYCLES);
      end else begin
        if (!settled) begin
          settle <= settle - 4'd1;
        end
        if (pop_next) begin
          aligned_state <= 1'b1;
        end
      end
    end
  end

  assign running = aligned_state;

  // alignment is confirmed by an agreed data word behind an agreed marker; until then a mismatch only
  // restarts the search without blame or count, because markers in a run alias across the skew
  logic marker_agreed;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      marker_agreed <= 1'b0;
      confirmed     <= 1'b0;
    end else if (aligned_state && arrival_agree && lane_valid[0]) begin
      if (lane_kind[0] != KIND_DATA) begin
        marker_agreed <= 1'b1;
      end else if (marker_agreed) begin
        confirmed <= 1'b1;
      end
    end
  end

  assign aligned = confirmed;

  // input starved since the last SKP_END
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      starved <= 1'b1;
    end else begin
      starved <= (starved && !skp_end_now) || (aligned_state && !all_ready);
    end
  end

  // blame, majority of more than four lanes
  logic [7:0][2:0] blame_key;
  logic            blame_step;
  logic [7:0]      majority;
  logic            majority_step;
  logic [3:0]      votes [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blame_step    <= 1'b0;
      majority_step <= 1'b0;
    end else begin
      blame_step    <= mismatch && confirmed;
      majority_step <= blame_step;
    end
  end

  always_ff @(posedge clk) begin
    if (mismatch) begin
      blame_key <= key;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      votes[i] = '0;
      for (int j = 0; j < 8; j++) begin
        votes[i] = votes[i] + 4'(blame_key[i] == blame_key[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      majority[i] <= (votes[i] > 4'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_blame <= '0;
    end else if (majority_step && (|majority)) begin
      dsk_blame <= ~majority;
    end else begin
      dsk_blame <= '0;
    end
  end

endmodule
