module rtm_dropped_counter_eco (
  input  logic        clk_core,
  input  logic        hclk,

  // framer: next states of the flit and token registers, each with the framer's reset in it
  input  logic        flit_event_next,
  input  logic        token_flit_next,

  // counter block: its reset, and the snapshot handshake registers at their inverting outputs
  input  logic        top_rst_n,
  input  logic        ack_pending_qn,
  input  logic        snap_ack_qn,
  input  logic        req_synced_qn,

  // bus registers, at their inverting outputs
  input  logic        snap_clear_qn,
  input  logic        snap_wait_qn,
  input  logic        snap_expected_qn,
  input  logic        snap_req_qn,
  input  logic        ack_synced_qn,
  input  logic [5:0]  quiet_count_qn,

  // bus address phase
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hready,
  input  logic        htrans_1,
  input  logic        hwrite,
  input  logic [11:2] haddr,

  // read data registers' next state, before and after the new address
  input  logic [31:0] hrdata_next_old,
  output logic [31:0] hrdata_next
);

  localparam logic [9:0] ADDR_CNT_DROPPED = 10'h010;

  // framer drop event
  logic drop_event;

  always_ff @(posedge clk_core) begin
    drop_event <= flit_event_next && !token_flit_next;
  end

  // counter and snapshot
  logic        capture;
  logic        snap_clear;
  logic [3:0]  increments;
  logic [31:0] counts;
  logic [31:0] snap_data;

  assign capture    = ack_pending_qn && (req_synced_qn != snap_ack_qn);
  assign snap_clear = !snap_clear_qn;

  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      increments <= '0;
      counts     <= '0;
      snap_data  <= '0;
    end else begin
      increments <= {3'd0, drop_event};
      if (capture) begin
        snap_data <= counts;
      end
      if (capture && snap_clear) begin
        counts <= 32'(increments);
      end else begin
        counts <= counts + 32'(increments);
      end
    end
  end

  // bus copy
  logic        snap_load;
  logic [31:0] counters;
  logic [31:0] counters_next;

  assign snap_load     = !snap_wait_qn && (quiet_count_qn == 6'h3f) && (ack_synced_qn == snap_req_qn)
                         && !snap_expected_qn;
  assign counters_next = snap_load ? snap_data : counters;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      counters <= '0;
    end else begin
      counters <= counters_next;
    end
  end

  // read decode of the new address, merged into the read data registers' next state
  logic read_hit;

  assign read_hit    = hresetn && hsel && hready && htrans_1 && !hwrite && (haddr == ADDR_CNT_DROPPED);
  assign hrdata_next = hrdata_next_old | ({32{read_hit}} & counters_next);

endmodule
