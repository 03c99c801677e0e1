module rtm_fifo_ctrl
  import rtm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // core copies of the configuration
  input  logic [5:0]                cfg_fifo_target,
  input  logic                      cfg_correct_enable,

  // probe lane's word in its slice input register
  input  logic                      arrive_valid,
  input  logic [1:0]                arrive_kind,
  input  logic [SKP_COUNT_BITS-1:0] arrive_skp_count,

  // deskew control
  input  logic                      deskew_spare,
  output logic                      hold_request,
  output logic [2:0]                hold_cycles,
  output logic                      idle_skp,
  output logic                      flit_sent,
  output logic                      fifo_dry,

  // framer
  input  logic                      token_flit,
  input  logic [3:0]                token_slot,
  input  logic                      token_align,
  input  logic                      token_skp_end,
  input  logic [SKP_COUNT_BITS-1:0] token_skp_count,
  input  logic [4:0]                write_pointer,
  output logic [4:0]                read_pointer,
  output logic                      queue_room,

  // decode of the flit two cycles after its token
  input  logic                      dec_valid,
  input  logic                      dec_uncorrectable,
  input  logic                      dec_corrected,
  input  logic [2:0]                dec_fix_valid,
  input  logic [5:0]                dec_fix_beat,
  input  logic [17:0]               dec_fix_byte,
  input  logic [23:0]               dec_fix_value,

  // crc check of transmitted flits
  input  logic                      crc_done,
  input  logic                      crc_fail,

  // transmit requests to every slice
  output logic                      tx_valid,
  output logic [1:0]                tx_kind,
  output logic [1:0]                tx_beat,
  output logic                      tx_check,
  output logic [2:0]                fix_valid,
  output logic [17:0]               fix_byte,
  output logic [23:0]               fix_value,
  output logic                      ram_rd_en,
  output logic [5:0]                ram_rd_addr,

  // events
  output logic                      corrected_event,
  output logic                      uncorrectable_event,
  output logic                      crc_fail_event,
  output logic [2:0]                skp_added,
  output logic [2:0]                skp_dropped
);

  localparam int QUEUE_DEPTH = 32;

  localparam logic [1:0] ITEM_FLIT  = 2'd0;
  localparam logic [1:0] ITEM_ALIGN = 2'd1;
  localparam logic [1:0] ITEM_SKP   = 2'd2;

  localparam logic [1:0] SEND_BOUNDARY = 2'd0;
  localparam logic [1:0] SEND_FLIT     = 2'd1;
  localparam logic [1:0] SEND_SET      = 2'd2;
  localparam logic [1:0] SEND_IDLE     = 2'd3;

  // regeneration direction from fill and deskew slack
  logic [6:0] fill;
  logic       fill_above;
  logic       fill_high;
  logic       regen_drop;

  assign fill       = {5'(write_pointer - read_pointer), 2'b00};
  assign fill_above = fill > {1'b0, cfg_fifo_target};

  // the strobe hold keeps the clock offset out of the fifo and in the deskew buffers, so a set whose gap left
  // the deskew buffers words in reserve counts as above target too; the deskew verdict comes with the
  // SKP_END itself, the fill a cycle earlier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_high <= 1'b0;
    end else begin
      fill_high <= fill_above;
    end
  end

  assign regen_drop = fill_high || deskew_spare;

  // regenerated count, one cycle after SKP_END reaches the slices
  // words of idle sets sent since the last flit already filled the time of sets still on their way, so they
  // shorten the next regenerated sets, each to one SKP word at the least
  logic                      skp_arrival;
  logic [2:0]                regen_base;
  logic [2:0]                regen_next;
  logic [2:0]                regen_count;
  logic [5:0]                idle_debt;
  logic [5:0]                debt_left;
  logic [2:0]                debt_cut;
  logic                      idle_word;
  logic                      flit_start;
  logic                      set_start;
  logic [2:0]                start_cut;

  assign skp_arrival = arrive_valid && (arrive_kind == KIND_SKP_END);
  assign fifo_dry    = (idle_debt != 6'd0);

  always_comb begin
    if (regen_drop) begin
      regen_base = (arrive_skp_count > 3'd1) ? arrive_skp_count - 3'd1 : 3'd1;
    end else begin
      regen_base = (arrive_skp_count == 3'd0) ? 3'd1 : arrive_skp_count;
    end
    debt_cut   = (debt_left < 6'(regen_base - 3'd1)) ? debt_left[2:0] : regen_base - 3'd1;
    regen_next = regen_base - debt_cut;
  end

  // idle words sent after a SKP_END reached the slices, while its token was still on the way to the queue,
  // are taken off the queued sets as they start, since no later set may arrive to absorb them
  assign start_cut = (idle_debt < 6'(head_value[2:0] - 3'd1)) ? idle_debt[2:0] : head_value[2:0] - 3'd1;
  assign debt_left = idle_debt - 6'(set_start ? start_cut : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_debt <= '0;
    end else if (flit_start) begin
      idle_debt <= '0;
    end else begin
      idle_debt <= debt_left + 6'(idle_word && (idle_debt != 6'd63)) - 6'(skp_arrival ? debt_cut : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= skp_arrival;
    end
  end

  // second stage lines up with the framer's SKP_END token
  always_ff @(posedge clk) begin
    hold_cycles <= regen_next;
    regen_count <= hold_cycles;
  end

  // item queue in arrival order
  logic [8:0] queue [QUEUE_DEPTH];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic [8:0] queue_entry;
  logic [8:0] head_entry;
  logic [1:0] head_type;
  logic [3:0] head_value;
  logic [2:0] head_received;

  assign queue_push = token_flit || token_align || token_skp_end;
  assign queue_room = (queue_count < 6'(QUEUE_DEPTH - 1));

  always_comb begin
    if (token_flit) begin
      queue_entry = {ITEM_FLIT, token_slot, 3'd0};
    end else if (token_align) begin
      queue_entry = {ITEM_ALIGN, 4'd0, 3'd0};
    end else begin
      queue_entry = {ITEM_SKP, 1'b0, regen_count, token_skp_count};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + 6'(queue_push) - 6'(queue_pop);
    end
  end

  // head entry held in its own register, so the transmit decision starts from a flop
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_entry <= (queue_count == 6'd1) ? queue_entry : queue[queue_head + 5'd1];
    end else if (queue_count == 6'd0) begin
      head_entry <= queue_entry;
    end
  end

  assign head_type     = head_entry[8:7];
  assign head_value    = head_entry[6:3];
  assign head_received = head_entry[2:0];

  // decode results by slot
  logic       expect_first;
  logic       expect_second;
  logic [3:0] expect_first_slot;
  logic [3:0] expect_second_slot;
  logic       dec_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      expect_first  <= token_flit;
      expect_second <= expect_first;
    end
  end

  always_ff @(posedge clk) begin
    expect_first_slot  <= token_slot;
    expect_second_slot <= expect_first_slot;
  end

  assign dec_take = dec_valid && expect_second;

  logic        stored_uncorrectable [16];
  logic [2:0]  stored_fix_valid [16];
  logic [5:0]  stored_fix_beat [16];
  logic [17:0] stored_fix_byte [16];
  logic [23:0] stored_fix_value [16];

  always_ff @(posedge clk) begin
    if (dec_take) begin
      stored_uncorrectable[expect_second_slot] <= dec_uncorrectable;
      stored_fix_valid[expect_second_slot]     <= dec_fix_valid;
      stored_fix_beat[expect_second_slot]      <= dec_fix_beat;
      stored_fix_byte[expect_second_slot]      <= dec_fix_byte;
      stored_fix_value[expect_second_slot]     <= dec_fix_value;
    end
  end

  // transmit sequencing
  logic [1:0] send_mode;
  logic [3:0] send_slot;
  logic [2:0] set_left;
  logic [2:0] idle_count;
  logic       fresh_decode;
  logic       started;

  logic       item_seen;
  logic [1:0] mode_next;
  logic [3:0] slot_next;
  logic [2:0] left_next;
  logic [2:0] idle_next;
  logic [1:0] kind_next;
  logic [1:0] beat_next;
  logic       read_next;
  logic       release_slot;
  logic       bypass_next;
  logic [2:0] added_next;
  logic [2:0] dropped_next;

  assign item_seen = (queue_count != 6'd0) || queue_push;

  always_comb begin
    mode_next    = send_mode;
    slot_next    = send_slot;
    left_next    = set_left;
    idle_next    = idle_count;
    kind_next    = TXK_SKP;
    beat_next    = 2'd0;
    read_next    = 1'b0;
    release_slot = 1'b0;
    bypass_next  = 1'b0;
    queue_pop    = 1'b0;
    added_next   = 3'd0;
    dropped_next = 3'd0;
    idle_word    = 1'b0;
    flit_start   = 1'b0;
    set_start    = 1'b0;
    case (send_mode)
      SEND_FLIT: begin
        kind_next = TXK_DATA;
        beat_next = tx_beat + 2'd1;
        read_next = 1'b1;
        if (tx_beat == 2'd2) begin
          mode_next    = SEND_BOUNDARY;
          release_slot = 1'b1;
        end
      end
      // a set runs on, up to 7 SKP words, while nothing is queued behind it, in place of an idle set
      SEND_SET: begin
        if (set_left != 3'd0) begin
          kind_next = TXK_SKP;
          left_next = set_left - 3'd1;
          idle_next = idle_count + 3'd1;
        end else if (!item_seen && idle_count != 3'(SKP_COUNT_MAX)) begin
          kind_next  = TXK_SKP;
          idle_next  = idle_count + 3'd1;
          added_next = 3'd1;
          idle_word  = 1'b1;
        end else begin
          kind_next = TXK_SKP_END;
          mode_next = SEND_BOUNDARY;
        end
      end
      SEND_IDLE: begin
        if (item_seen || idle_count == 3'(SKP_COUNT_MAX)) begin
          kind_next = TXK_SKP_END;
          mode_next = SEND_BOUNDARY;
          idle_word = 1'b1;
        end else begin
          kind_next  = TXK_SKP;
          idle_next  = idle_count + 3'd1;
          added_next = 3'd1;
          idle_word  = 1'b1;
        end
      end
      default: begin
        // the first word after reset is an ALIGN, so the next receiver can descramble what follows
        if (!started) begin
          kind_next = TXK_ALIGN;
        end else if (queue_count != 6'd0) begin
          queue_pop = 1'b1;
          case (head_type)
            ITEM_FLIT: begin
              flit_start  = 1'b1;
              kind_next   = TXK_DATA;
              read_next   = 1'b1;
              slot_next   = head_value;
              mode_next   = SEND_FLIT;
              bypass_next = expect_first && (expect_first_slot == head_value);
            end
            ITEM_ALIGN: begin
              kind_next = TXK_ALIGN;
            end
            default: begin
              set_start = 1'b1;
              kind_next = TXK_SKP;
              left_next = head_value[2:0] - start_cut - 3'd1;
              idle_next = 3'd1;
              mode_next = SEND_SET;
              if (head_value[2:0] - start_cut > head_received) begin
                added_next = head_value[2:0] - start_cut - head_received;
              end else begin
                dropped_next = head_received - (head_value[2:0] - start_cut);
              end
            end
          endcase
        end else begin
          kind_next  = TXK_SKP;
          idle_next  = 3'd1;
          mode_next  = SEND_IDLE;
          added_next = 3'd1;
          idle_word  = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_mode    <= SEND_BOUNDARY;
      started      <= 1'b0;
      set_left     <= '0;
      idle_count   <= '0;
      read_pointer <= '0;
      tx_valid     <= 1'b0;
      tx_kind      <= TXK_SKP;
      tx_beat      <= 2'd0;
      ram_rd_en    <= 1'b0;
      fresh_decode <= 1'b0;
      skp_added    <= '0;
      skp_dropped  <= '0;
      idle_skp     <= 1'b0;
      flit_sent    <= 1'b0;
    end else begin
      send_mode    <= mode_next;
      started      <= 1'b1;
      set_left     <= left_next;
      idle_count   <= idle_next;
      tx_valid     <= 1'b1;
      tx_kind      <= kind_next;
      tx_beat      <= beat_next;
      ram_rd_en    <= read_next;
      fresh_decode <= bypass_next;
      skp_added    <= added_next;
      skp_dropped  <= dropped_next;
      idle_skp     <= idle_word;
      flit_sent    <= flit_start;
      if (release_slot) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    send_slot   <= slot_next;
    ram_rd_addr <= {slot_next, beat_next};
  end

  // fixes of the next beat, with the decode written through in the cycle it arrives
  logic        through;
  logic        source_uncorrectable;
  logic [2:0]  source_fix_valid;
  logic [5:0]  source_fix_beat;
  logic        check_held;
  logic [2:0]  fix_valid_held;
  logic [17:0] fix_byte_held;
  logic [23:0] fix_value_held;

  assign through = dec_take && (expect_second_slot == slot_next);

  always_comb begin
    if (through) begin
      source_uncorrectable = dec_uncorrectable;
      source_fix_valid     = dec_fix_valid;
      source_fix_beat      = dec_fix_beat;
    end else begin
      source_uncorrectable = stored_uncorrectable[slot_next];
      source_fix_valid     = stored_fix_valid[slot_next];
      source_fix_beat      = stored_fix_beat[slot_next];
    end
  end

  always_ff @(posedge clk) begin
    check_held <= (kind_next == TXK_DATA) && !source_uncorrectable;
    for (int j = 0; j < 3; j++) begin
      fix_valid_held[j] <= (kind_next == TXK_DATA) && cfg_correct_enable && !source_uncorrectable
                           && source_fix_valid[j] && (source_fix_beat[2*j +: 2] == beat_next);
    end
    fix_byte_held  <= through ? dec_fix_byte : stored_fix_byte[slot_next];
    fix_value_held <= through ? dec_fix_value : stored_fix_value[slot_next];
  end

  // a flit read in the cycle after its token takes its decode straight from the decoder's output
  // registers, which hold it only in this cycle, so beat 0 is read in cycle 4
  always_comb begin
    if (fresh_decode) begin
      tx_check = !dec_uncorrectable;
      for (int j = 0; j < 3; j++) begin
        fix_valid[j] = cfg_correct_enable && dec_fix_valid[j] && (dec_fix_beat[2*j +: 2] == 2'd0);
      end
      fix_byte  = dec_fix_byte;
      fix_value = dec_fix_value;
    end else begin
      tx_check  = check_held;
      fix_valid = fix_valid_held;
      fix_byte  = fix_byte_held;
      fix_value = fix_value_held;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
      crc_fail_event      <= 1'b0;
    end else begin
      corrected_event     <= dec_take && dec_corrected && cfg_correct_enable;
      uncorrectable_event <= dec_take && dec_uncorrectable;
      crc_fail_event      <= crc_done && crc_fail;
    end
  end

endmodule
