module rtm_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic [7:0]   sts_locked,
  input  logic         sts_aligned,
  output logic         link_active,
  output logic         rate_select,
  output logic         cfg_correct_enable,
  output logic [5:0]   cfg_fifo_target,
  output logic         snap_req,
  output logic         snap_clear,
  input  logic         snap_ack,
  input  logic [287:0] snap_data
);

  // the low byte is the metal revision
  localparam logic [23:0] ID_BASE = 24'h52544D;

  // word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_FIFO_TARGET = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_CNT_CTRL    = 10'h004;
  localparam logic [9:0] ADDR_CNT_FIRST   = 10'h008;
  localparam logic [9:0] ADDR_CNT_DROPPED = 10'h010;

  // 12 counted cycles after the cycle in which the link drops (32.5 ns): the disable needs up to 8 ns at 500 MHz
  // to pass a two-flop synchronizer and one register, and the crossing FIFOs' resets as long again
  localparam int RATE_DISABLE_CYCLES = 12;

  // 16 cycles (40 ns): a switch completes within 16 ns, and its new clock needs 4 cycles of 500 MHz (8 ns)
  // to carry the synchronized resets again
  localparam int RATE_SETTLE_CYCLES = 16;

  // 32 cycles (80 ns): covers an acknowledge from before hresetn through both synchronizers, even when the
  // core clock stops for a switch at the same time
  localparam int SNAP_QUIET_CYCLES = 32;

  // bus outputs
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // address phase
  logic       access;
  logic       data_write;
  logic [9:0] data_addr;

  assign access = hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_addr  <= '0;
    end else begin
      data_write <= access && hwrite && (hsize == 3'd2);
      data_addr  <= haddr[11:2];
    end
  end

  // data phase writes
  logic write_ctrl;
  logic write_target;
  logic write_clear;
  logic write_lost_clear;

  assign write_ctrl       = data_write && (data_addr == ADDR_CTRL);
  assign write_target     = data_write && (data_addr == ADDR_FIFO_TARGET);
  assign write_clear      = data_write && (data_addr == ADDR_CNT_CTRL) && hwdata[0];
  assign write_lost_clear = data_write && (data_addr == ADDR_CNT_CTRL) && hwdata[1];

  // configuration
  logic       link_enable;
  logic       rate;
  logic       correct_enable;
  logic [5:0] fifo_target;
  logic       link_enable_next;
  logic       rate_next;
  logic       correct_enable_next;
  logic [5:0] fifo_target_next;

  assign link_enable_next    = write_ctrl ? hwdata[0] : link_enable;
  assign rate_next           = write_ctrl ? hwdata[1] : rate;
  assign correct_enable_next = write_ctrl ? hwdata[2] : correct_enable;
  assign fifo_target_next    = write_target ? hwdata[5:0] : fifo_target;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      link_enable    <= 1'b0;
      rate           <= 1'b0;
      correct_enable <= 1'b1;
      fifo_target    <= 6'd8;
    end else begin
      link_enable    <= link_enable_next;
      rate           <= rate_next;
      correct_enable <= correct_enable_next;
      fifo_target    <= fifo_target_next;
    end
  end

  // rate change sequence
  logic       rate_busy;
  logic       rate_switched;
  logic [4:0] rate_count;
  logic       rate_start;
  logic       rate_step;
  logic       rate_busy_next;
  logic       rate_select_next;

  assign rate_start       = !rate_busy && (rate != rate_select);
  assign rate_step        = rate_busy && (rate_count == 5'd0);
  assign rate_select_next = (rate_step && !rate_switched) ? !rate_select : rate_select;
  assign rate_busy_next   = rate_start || (rate_busy && !(rate_step && rate_switched));

  // the link comes up only in a cycle without a configuration write, so the core copies see settled values
  logic config_write;

  assign config_write = write_ctrl || write_target;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rate_busy     <= 1'b0;
      rate_switched <= 1'b0;
      rate_count    <= '0;
      rate_select   <= 1'b0;
      link_active   <= 1'b0;
    end else begin
      rate_busy   <= rate_busy_next;
      rate_select <= rate_select_next;
      link_active <= link_enable_next && !rate_busy_next && (rate_next == rate_select_next) && (link_active || !config_write);

      if (rate_start) begin
        rate_switched <= 1'b0;
        rate_count    <= 5'(RATE_DISABLE_CYCLES - 1);
      end else if (rate_step && !rate_switched) begin
        rate_switched <= 1'b1;
        rate_count    <= 5'(RATE_SETTLE_CYCLES - 1);
      end else if (rate_busy) begin
        rate_count <= rate_count - 5'd1;
      end
    end
  end

  // configuration for the core copies
  // These load only while the link enable is low, so their last change comes at least a cycle before it rises,
  // and they hold through the link epoch, also while the copies reload after a core reset. A write under
  // traffic waits here for the next enable, while the bus registers above read it back at once.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_correct_enable <= 1'b1;
      cfg_fifo_target    <= 6'd8;
    end else if (!link_active) begin
      cfg_correct_enable <= correct_enable_next;
      cfg_fifo_target    <= fifo_target_next;
    end
  end

  // status inputs
  logic [7:0] locked_synced;
  logic       aligned_synced;

  rtm_sync #(.WIDTH(9)) u_sync_status (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({sts_aligned, sts_locked}),
    .q     ({aligned_synced, locked_synced})
  );

  // loss of alignment, held until software clears it
  // A fall in the cycle of a clear still sets the bit, so no loss goes unseen.
  logic aligned_last;
  logic align_lost;
  logic align_fall;
  logic align_lost_next;

  assign align_fall      = aligned_last && !aligned_synced;
  assign align_lost_next = align_fall || (align_lost && !write_lost_clear);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      aligned_last <= 1'b0;
      align_lost   <= 1'b0;
    end else begin
      aligned_last <= aligned_synced;
      align_lost   <= align_lost_next;
    end
  end

  // snapshot handshake
  logic       ack_synced;
  logic       snap_wait;
  logic       snap_expected;
  logic       clear_pending;
  logic [5:0] quiet_count;
  logic       ack_back;
  logic       snap_load;

  rtm_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_ack),
    .q     (ack_synced)
  );

  assign ack_back  = snap_wait && (quiet_count == 6'd0) && (ack_synced == snap_req);
  assign snap_load = ack_back && snap_expected;

  // after hresetn the answer to a request from before the reset may still be on its way, so the first
  // request waits for a quiet interval with the acknowledge equal to the reset request level
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_req      <= 1'b0;
      snap_wait     <= 1'b1;
      snap_expected <= 1'b0;
      clear_pending <= 1'b0;
      quiet_count   <= 6'(SNAP_QUIET_CYCLES);
    end else begin
      if (quiet_count != 6'd0) begin
        quiet_count <= quiet_count - 6'd1;
      end

      if (ack_back) begin
        snap_wait     <= 1'b0;
        clear_pending <= 1'b0;
      end else if (write_clear) begin
        clear_pending <= 1'b1;
      end

      if (!snap_wait) begin
        snap_req      <= !snap_req;
        snap_wait     <= 1'b1;
        snap_expected <= 1'b1;
      end
    end
  end

  // The clear changes only once an acknowledge is back, and hresetn leaves it alone. A request from before the
  // reset, and the toggle that the reset itself makes, may still reach the core, whose counters must then take
  // the clear in full or not at all.
  always_ff @(posedge hclk) begin
    if (hresetn && ack_back) begin
      snap_clear <= clear_pending || write_clear;
    end
  end

  // counter registers
  logic [31:0] counters [9];
  logic [31:0] counters_next [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      counters_next[i] = snap_load ? snap_data[32*i +: 32] : counters[i];
    end
  end

  always_ff @(posedge hclk) begin
    for (int i = 0; i < 9; i++) begin
      if (!hresetn) begin
        counters[i] <= '0;
      end else begin
        counters[i] <= counters_next[i];
      end
    end
  end

  // metal revision
  logic [7:0] revision;

  rtm_revision u_revision (
    .revision (revision)
  );

  // read data
  // reads are decoded from next-state values, so a write in the preceding data phase is seen
  logic [31:0] read_value;
  logic [9:0]  read_addr;
  logic        read_pending;

  assign read_addr    = haddr[11:2];
  assign read_pending = rate_busy_next || (rate_next != rate_select_next);

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:          read_value = {ID_BASE, revision};
      ADDR_CTRL:        read_value = {29'd0, correct_enable_next, rate_next, link_enable_next};
      ADDR_FIFO_TARGET: read_value = {26'd0, fifo_target_next};
      ADDR_STATUS:      read_value = {20'd0, align_lost_next, rate_select_next, read_pending, aligned_synced, locked_synced};
      default: begin
        if (read_addr[9:3] == ADDR_CNT_FIRST[9:3]) begin
          read_value = counters_next[read_addr[2:0]];
        end else if (read_addr == ADDR_CNT_DROPPED) begin
          read_value = counters_next[8];
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (access && !hwrite) begin
      hrdata <= read_value;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
