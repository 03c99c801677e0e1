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
  input  logic [7:0][4:0]           dsk_head,
  input  logic [7:0][4:0]           dsk_fill,
  input  logic [7:0]                dsk_error,
  output logic                      dsk_pop,
  output logic [7:0]                dsk_flush,
  output logic [7:0]                dsk_skip,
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
  input  logic                      idle_skp,
  input  logic                      flit_sent,
  input  logic                      fifo_dry,

  // state
  output logic                      running,
  output logic                      aligned,
  output logic                      deskew_spare,
  output logic                      error_event
);

  // status is stale for four cycles after a flush or skip (the strobe's two registers, lane and top status
  // registers), and words popped before a flush reach the slices up to four cycles later
  localparam int SETTLE_CYCLES = 8;
  localparam int SKIP_SETTLE_CYCLES = 4;

  // a pop decided in cycle n reaches the slices' input registers in cycle n + 4
  localparam int POP_TO_SLICE = 4;

  // lane skew and the crossing's phase, in words: head markers that arrived further apart are not one marker
  localparam int SKEW_WINDOW = 15;

  // status registers
  logic [7:0]      ready_seen;
  logic [7:0]      marker_seen;
  logic [7:0][4:0] head_seen;
  logic [7:0][4:0] fill_seen;
  logic [7:0]      error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen  <= '0;
      marker_seen <= '0;
      head_seen   <= '0;
      fill_seen   <= '0;
      error_seen  <= '0;
    end else begin
      ready_seen  <= dsk_ready;
      marker_seen <= dsk_marker;
      head_seen   <= dsk_head;
      fill_seen   <= dsk_fill;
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

  // head markers compared before the first pop: a head that arrived more than the skew window before the
  // latest lane's is an earlier marker; otherwise positions in half flits, a SKP_END after an ALIGN of the
  // same position, and a lead that every other head trails by less than eight flits
  logic [7:0][4:0] place;
  logic [7:0]      aligns;
  logic [7:0]      leads;
  logic [4:0]      lead_place;
  logic [7:0]      behind;
  logic [4:0]      fill_least;
  logic [7:0]      stale;
  logic            heads_agree;
  logic            search;
  logic            skip_now;
  logic            no_lead;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      place[i]  = {head_seen[i][3:0], head_seen[i][4]};
      aligns[i] = !head_seen[i][4];
    end
    heads_agree = 1'b1;
    for (int i = 1; i < 8; i++) begin
      if (place[i] != place[0]) begin
        heads_agree = 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      leads[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (5'(place[i] - place[j]) > 5'd15) begin
          leads[i] = 1'b0;
        end
      end
    end
    lead_place = '0;
    for (int i = 7; i >= 0; i--) begin
      if (leads[i]) begin
        lead_place = place[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      behind[i] = (place[i] != lead_place);
    end
    // an ALIGN among the heads leads every SKP_END, since positions restart at it
    if (|aligns && !(&aligns)) begin
      leads  = aligns;
      behind = ~aligns;
    end
    fill_least = fill_seen[0];
    for (int i = 1; i < 8; i++) begin
      if (fill_seen[i] < fill_least) begin
        fill_least = fill_seen[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      stale[i] = ({1'b0, fill_seen[i]} > {1'b0, fill_least} + 6'(SKEW_WINDOW));
    end
  end

  assign search   = settled && !aligned_state && !(|error_seen) && (&marker_seen) && (!heads_agree || (|stale));
  assign skip_now = search && ((|stale) || (|leads));
  assign no_lead  = search && !(|stale) && !(|leads);

  assign settled  = (settle == 4'd0);
  assign mismatch = aligned_state && !arrival_agree;
  assign fault    = (|error_seen) || mismatch || no_lead;
  assign restart  = settled && fault;

  // read balance: the SKP words of the regenerated sets, less the cycles in which the read did not pop, whether
  // held or stalled; the read is held while it is positive, so the fifo stays at its fill and the stall that a
  // set's removed words caused is not held again. An idle set means that the fifo ran dry and starts again
  // from its least fill, so it clears a deficit, and until the next flit is sent the sets overlap the time
  // in which that flit is decoded, so they are not held for. The balance starts with the first flit sent
  // after alignment, since until then the fifo has no fill to keep.
  logic              all_ready;
  logic              all_marker;
  logic              hold_active;
  logic              pop_next;
  logic              skp_end_now;
  logic              stall_now;
  logic [POP_TO_SLICE-1:0] stall_line;
  logic signed [7:0] balance;
  logic signed [7:0] balance_total;
  logic signed [7:0] balance_next;

  assign all_ready   = &ready_seen;
  assign all_marker  = &marker_seen;
  assign skp_end_now = aligned_state && word_valid[PROBE_LANE] && (word_kind[2*PROBE_LANE +: 2] == KIND_SKP_END);

  // the first held cycle comes from the probe lane's input register, a cycle ahead of the fifo control's
  // request, because by then three words of the flit behind the SKP_END are already in flight
  always_comb begin
    balance_total = balance;
    if (skp_end_now && !fifo_dry) begin
      balance_total = balance_total + 8'sd1;
    end
    if (aligned_state && hold_request && !fifo_dry) begin
      balance_total = balance_total + $signed({5'd0, hold_cycles}) - 8'sd1;
    end
    if (aligned_state && idle_skp && (balance_total < 8'sd0)) begin
      balance_total = 8'sd0;
    end
  end

  assign hold_active = (balance_total > 8'sd0);
  assign stall_now   = aligned_state && settled && !fault && !hold_active && !all_ready;

  logic counting;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      counting <= 1'b0;
    end else if (aligned_state && flit_sent) begin
      counting <= 1'b1;
    end
  end

  always_comb begin
    balance_next = balance_total;
    if (!counting) begin
      balance_next = 8'sd0;
    end else if (aligned_state && !pop_next && (balance_next != -8'sd128)) begin
      balance_next = balance_next - 8'sd1;
    end
    if (balance_next > 8'sd63) begin
      balance_next = 8'sd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      balance <= '0;
    end else begin
      balance <= balance_next;
    end
  end

  // stalls since the last SKP_END, as their bubbles reach the slices' input registers
  logic [3:0] gap_stalls;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stall_line <= '0;
      gap_stalls <= '0;
    end else begin
      stall_line <= {stall_line[POP_TO_SLICE-2:0], stall_now};
      if (skp_end_now) begin
        gap_stalls <= '0;
      end else if (stall_line[POP_TO_SLICE-1] && (gap_stalls != 4'd15)) begin
        gap_stalls <= gap_stalls + 4'd1;
      end
    end
  end

  // a set whose gap stalled the read for fewer cycles than its received count found words in reserve
  assign deskew_spare   = skp_end_now && (gap_stalls < {1'b0, word_skp_count});

  // common read strobe
  assign pop_next = settled && !fault && all_ready && !hold_active && (aligned_state || (all_marker && heads_agree && !(|stale)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_state <= 1'b0;
      settle        <= 4'(SETTLE_CYCLES);
      dsk_pop       <= 1'b0;
      dsk_flush     <= '0;
      dsk_skip      <= '0;
      error_event   <= 1'b0;
    end else begin
      dsk_pop     <= pop_next;
      // a lane whose head is older than the skew window explains starts again from the next marker that it
      // receives, and a lane whose head marker is behind the lead skips to its next marker
      dsk_flush   <= restart ? 8'hFF : (skip_now && (|stale)) ? stale : '0;
      dsk_skip    <= (skip_now && !(|stale)) ? behind : '0;
      error_event <= restart && confirmed;
      if (restart) begin
        aligned_state <= 1'b0;
        settle        <= 4'(SETTLE_CYCLES);
      end else if (skip_now) begin
        settle <= 4'(SKIP_SETTLE_CYCLES);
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
