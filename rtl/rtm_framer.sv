module rtm_framer
  import rtm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // agreed words from the deskew control's arrival registers
  input  logic                      aligned,
  input  logic                      arrival_valid,
  input  logic [1:0]                arrival_kind,
  input  logic [SKP_COUNT_BITS-1:0] arrival_skp_count,
  input  logic                      arrival_agree,

  // slot occupancy
  input  logic [4:0]                read_pointer,
  input  logic                      queue_room,
  output logic [4:0]                write_pointer,

  // syndrome beat strobe
  output logic                      beat_valid,
  output logic [1:0]                beat_index,

  // sram write, common to all lanes
  output logic                      ram_wr_en,
  output logic [5:0]                ram_wr_addr,

  // tokens toward the fifo control
  output logic                      token_flit,
  output logic [3:0]                token_slot,
  output logic                      token_align,
  output logic                      token_skp_end,
  output logic [SKP_COUNT_BITS-1:0] token_skp_count,

  // events
  output logic                      flit_event,
  output logic                      drop_event
);

  logic       synced;
  logic [1:0] phase;
  logic       dropping;

  // word classes
  logic agreed;
  logic data_word;
  logic marker_word;
  logic last_beat;
  logic slots_full;
  logic drop_now;
  logic commit;

  assign agreed      = aligned && arrival_valid && arrival_agree;
  assign data_word   = agreed && (arrival_kind == KIND_DATA);
  assign marker_word = agreed && (arrival_kind == KIND_SKP_END || arrival_kind == KIND_ALIGN);

  // beat strobe straight from the arrival registers; a beat on disagreeing lanes never commits its flit
  assign beat_valid = synced && arrival_valid && (arrival_kind == KIND_DATA);
  assign beat_index = phase;

  // a flit that finds every slot taken is dropped whole
  assign slots_full = (5'(write_pointer - read_pointer) == 5'd16) || !queue_room;
  assign drop_now   = (phase == 2'd0) ? slots_full : dropping;
  assign last_beat  = synced && data_word && (phase == 2'd3);
  assign commit     = last_beat && !drop_now;

  // phase and sync
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced   <= 1'b0;
      phase    <= 2'd0;
      dropping <= 1'b0;
    end else begin
      if (!aligned || (arrival_valid && !arrival_agree)) begin
        synced <= 1'b0;
        phase  <= 2'd0;
      end else if (marker_word) begin
        synced <= 1'b1;
        phase  <= 2'd0;
      end else if (synced && data_word) begin
        phase    <= phase + 2'd1;
        dropping <= drop_now;
      end
    end
  end

  // write slot advances on each committed flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (commit) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // sram write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_wr_en <= 1'b0;
    end else begin
      ram_wr_en <= beat_valid && !drop_now;
    end
  end

  always_ff @(posedge clk) begin
    ram_wr_addr <= {write_pointer[3:0], phase};
  end

  // tokens and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_flit    <= 1'b0;
      token_align   <= 1'b0;
      token_skp_end <= 1'b0;
      flit_event    <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      token_flit    <= commit;
      token_align   <= marker_word && (arrival_kind == KIND_ALIGN) && queue_room;
      token_skp_end <= marker_word && (arrival_kind == KIND_SKP_END) && queue_room;
      flit_event    <= last_beat;
      drop_event    <= last_beat && drop_now;
    end
  end

  always_ff @(posedge clk) begin
    token_slot      <= write_pointer[3:0];
    token_skp_count <= arrival_skp_count;
  end

endmodule
