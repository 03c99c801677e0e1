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
  output logic                      dsk_ready,
  output logic                      dsk_marker,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_request   <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      pop_request   <= dsk_pop;
      flush_request <= dsk_flush;
    end
  end

  // occupancy and one-hot slots
  logic [COUNT_BITS-1:0]   count;
  logic [DESKEW_DEPTH-1:0] write_slot;
  logic [DESKEW_DEPTH-1:0] read_slot;
  logic                    hunting;
  logic                    overflowed;
  logic                    empty;
  logic                    full;
  logic                    push;
  logic                    pop;
  logic                    store;
  logic                    overflow;

  // after a flush only a marker may start the buffer, so a marker is at the head whenever it holds words
  always_comb begin
    empty    = (count == '0);
    full     = (count == COUNT_BITS'(DESKEW_DEPTH));
    pop      = pop_request && !flush_request && !empty;
    push     = push_valid && !flush_request && (!hunting || (push_kind != KIND_DATA));
    store    = push && (!full || pop);
    overflow = push && full && !pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_request) begin
      count      <= '0;
      write_slot <= DESKEW_DEPTH'(1);
      read_slot  <= DESKEW_DEPTH'(1);
      hunting    <= 1'b1;
      overflowed <= 1'b0;
    end else begin
      if (store && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !store) begin
        count <= count - 1'b1;
      end
      if (store) begin
        write_slot <= {write_slot[DESKEW_DEPTH-2:0], write_slot[DESKEW_DEPTH-1]};
        hunting    <= 1'b0;
      end
      if (pop) begin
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

    assign entry[i] = stored;
  end

  // head of the buffer
  logic [ENTRY_BITS-1:0] head;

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
      dsk_error  <= 1'b0;
    end else begin
      dsk_ready  <= (count >= COUNT_BITS'(DESKEW_THRESHOLD));
      dsk_marker <= !empty && (head[ENTRY_BITS-1 -: 2] != KIND_DATA);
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
