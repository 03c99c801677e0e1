module rtm_deskew_buffer
  import rtm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      locked,
  input  logic                      linked,
  input  logic                      push_valid,
  input  logic [1:0]                push_kind,
  input  logic [SKP_COUNT_BITS-1:0] push_skp_count,
  input  logic [63:0]               push_data,
  input  logic                      dsk_pop,
  input  logic                      dsk_flush,
  input  logic                      dsk_skip,
  output logic                      dsk_ready,
  output logic                      dsk_marker,
  output logic [4:0]                dsk_head,
  output logic [4:0]                dsk_fill,
  output logic                      dsk_error,
  output logic                      rxc_valid,
  output logic [1:0]                rxc_kind,
  output logic [SKP_COUNT_BITS-1:0] rxc_skp_count,
  output logic [63:0]               rxc_data
);

  localparam int ENTRY_BITS = 2 + SKP_COUNT_BITS + 64;
  localparam int COUNT_BITS = $clog2(DESKEW_DEPTH + 1);

  // strobes from the top
  logic pop_request;
  logic flush_request;
  logic skip_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_request   <= 1'b0;
      flush_request <= 1'b0;
      skip_request  <= 1'b0;
    end else begin
      pop_request   <= dsk_pop;
      flush_request <= dsk_flush;
      skip_request  <= dsk_skip;
    end
  end

  // occupancy and one-hot slots
  logic [COUNT_BITS-1:0]   count;
  logic [DESKEW_DEPTH-1:0] write_slot;
  logic [DESKEW_DEPTH-1:0] read_slot;
  logic [DESKEW_DEPTH-1:0] occupied;
  logic                    hunting;
  logic                    overflowed;
  logic                    empty;
  logic                    full;
  logic                    push;
  logic                    pop;
  logic                    skip;
  logic                    store;
  logic                    overflow;
  logic [ENTRY_BITS-1:0]   head;

  // a skip drops the head marker and the data behind it in one cycle, up to the next marker that the buffer
  // holds; with none, it empties the buffer and hunts as after a flush
  logic [DESKEW_DEPTH-1:0]   marker_slots;
  logic [DESKEW_DEPTH-1:0]   later_markers;
  logic [2*DESKEW_DEPTH-1:0] doubled;
  logic [2*DESKEW_DEPTH-1:0] at_or_after;
  logic [2*DESKEW_DEPTH-1:0] first_found;
  logic [2*DESKEW_DEPTH-1:0] passed;
  logic [DESKEW_DEPTH-1:0]   next_marker;
  logic [DESKEW_DEPTH-1:0]   skipped;
  logic [COUNT_BITS-1:0]     skipped_count;
  logic                      marker_found;

  always_comb begin
    later_markers = marker_slots & occupied & ~read_slot;
    doubled       = {later_markers, later_markers};
    at_or_after   = doubled & ~({{DESKEW_DEPTH{1'b0}}, read_slot} - 1'b1);
    first_found   = at_or_after & (~at_or_after + 1'b1);
    next_marker   = first_found[DESKEW_DEPTH-1:0] | first_found[2*DESKEW_DEPTH-1:DESKEW_DEPTH];
    marker_found  = |next_marker;
    passed        = first_found - {{DESKEW_DEPTH{1'b0}}, read_slot};
    skipped       = marker_found ? (passed[DESKEW_DEPTH-1:0] | passed[2*DESKEW_DEPTH-1:DESKEW_DEPTH]) : occupied;
    skipped_count = '0;
    for (int i = 0; i < DESKEW_DEPTH; i++) begin
      skipped_count = skipped_count + COUNT_BITS'(skipped[i]);
    end
  end

  // after a flush only a marker may start the buffer, so a marker is at the head whenever it holds words
  always_comb begin
    empty    = (count == '0);
    full     = (count == COUNT_BITS'(DESKEW_DEPTH));
    skip     = skip_request && !flush_request;
    pop      = pop_request && !flush_request && !skip && !empty;
    push     = push_valid && !flush_request &&
               (!(hunting || (skip && !marker_found)) || (push_kind != KIND_DATA));
    store    = push && (!full || pop || (skip && !empty));
    overflow = push && full && !pop && !(skip && !empty);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_request) begin
      count      <= '0;
      write_slot <= DESKEW_DEPTH'(1);
      read_slot  <= DESKEW_DEPTH'(1);
      occupied   <= '0;
      hunting    <= 1'b1;
      overflowed <= 1'b0;
    end else begin
      count    <= count + COUNT_BITS'(store) - COUNT_BITS'(pop) - (skip ? skipped_count : '0);
      occupied <= (occupied & ~(pop ? read_slot : '0) & ~(skip ? skipped : '0)) | (store ? write_slot : '0);
      if (store) begin
        write_slot <= {write_slot[DESKEW_DEPTH-2:0], write_slot[DESKEW_DEPTH-1]};
        hunting    <= 1'b0;
      end else if (skip && !marker_found) begin
        hunting <= 1'b1;
      end
      if (skip) begin
        read_slot <= marker_found ? next_marker : (store ? write_slot : (empty ? read_slot : write_slot));
      end else if (pop) begin
        read_slot <= {read_slot[DESKEW_DEPTH-2:0], read_slot[DESKEW_DEPTH-1]};
      end
      if (overflow) begin
        overflowed <= 1'b1;
      end
    end
  end

  // entries, each on its own gated clock
  logic [ENTRY_BITS-1:0] entry [DESKEW_DEPTH];

  for (genvar i = 0; i < DESKEW_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rtm_clock_gate u_gate (
      .clk       (clk),
      .enable    (store && write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_kind, push_skp_count, push_data};
    end

    assign entry[i]        = stored;
    assign marker_slots[i] = (stored[ENTRY_BITS-1 -: 2] != KIND_DATA);
  end

  // head of the buffer
  always_comb begin
    head = '0;
    for (int i = 0; i < DESKEW_DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_BITS{read_slot[i]}});
    end
  end

  // status, registered for the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_ready  <= 1'b0;
      dsk_marker <= 1'b0;
      dsk_head   <= '0;
      dsk_fill   <= '0;
      dsk_error  <= 1'b0;
    end else begin
      dsk_ready  <= (count >= COUNT_BITS'(DESKEW_THRESHOLD));
      dsk_marker <= !empty && (head[ENTRY_BITS-1 -: 2] != KIND_DATA) && !skip;
      dsk_head   <= {head[ENTRY_BITS-1 -: 2] == KIND_SKP_END, head[3:0]};
      dsk_fill   <= 5'(count);
      dsk_error  <= overflowed || overflow || !locked || !linked;
    end
  end

  // popped word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxc_valid <= 1'b0;
    end else begin
      rxc_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {rxc_kind, rxc_skp_count, rxc_data} <= head;
    end
  end

endmodule
