module rtm_framer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtm_pkg::*;

  localparam int WATCHDOG_NS = 10000;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      aligned = 1'b0;
  logic                      arrival_valid = 1'b0;
  logic [1:0]                arrival_kind = KIND_DATA;
  logic [SKP_COUNT_BITS-1:0] arrival_skp_count = '0;
  logic                      arrival_agree = 1'b1;
  logic [4:0]                read_pointer = '0;
  logic                      queue_room = 1'b1;
  logic [4:0]                write_pointer;
  logic                      beat_valid;
  logic [1:0]                beat_index;
  logic                      ram_wr_en;
  logic [5:0]                ram_wr_addr;
  logic                      token_flit;
  logic [3:0]                token_slot;
  logic                      token_align;
  logic                      token_skp_end;
  logic [SKP_COUNT_BITS-1:0] token_skp_count;
  logic                      flit_event;
  logic                      drop_event;

  rtm_framer dut (.*);

  always #0.5 clk = !clk;

  // outputs seen at each edge, the registered ones a cycle after their cause
  int beats;
  int beat_order [$];
  int ram_writes;
  int ram_addresses [$];
  int flits;
  int flit_slots [$];
  int aligns;
  int skp_ends;
  int skp_counts [$];
  int flit_events;
  int drop_events;
  int errors;

  always @(posedge clk) begin
    if (rst_n) begin
      if (beat_valid) begin
        beats++;
        beat_order.push_back(beat_index);
      end
      if (ram_wr_en) begin
        ram_writes++;
        ram_addresses.push_back(ram_wr_addr);
      end
      if (token_flit) begin
        flits++;
        flit_slots.push_back(token_slot);
      end
      if (token_align) begin
        aligns++;
      end
      if (token_skp_end) begin
        skp_ends++;
        skp_counts.push_back(token_skp_count);
      end
      flit_events += flit_event;
      drop_events += drop_event;
    end
  end

  task automatic clear_counts();
    beats = 0;
    beat_order.delete();
    ram_writes = 0;
    ram_addresses.delete();
    flits = 0;
    flit_slots.delete();
    aligns = 0;
    skp_ends = 0;
    skp_counts.delete();
    flit_events = 0;
    drop_events = 0;
  endtask

  // one arrival cycle, driven on the falling edge
  task automatic arrive(input logic valid, input logic [1:0] kind, input logic agree = 1'b1,
                        input logic [SKP_COUNT_BITS-1:0] count = '0);
    @(negedge clk);
    arrival_valid = valid;
    arrival_kind = kind;
    arrival_agree = agree;
    arrival_skp_count = count;
  endtask

  task automatic idle(input int cycles = 1);
    repeat (cycles) arrive(1'b0, KIND_DATA);
  endtask

  task automatic data(input int words);
    repeat (words) arrive(1'b1, KIND_DATA);
  endtask

  // two idle cycles let the registered outputs of the last word be seen
  task automatic settle();
    idle(2);
  endtask

  task automatic expect_count(input string step, input string what, input int seen, input int expected);
    if (seen != expected) begin
      $display("MISMATCH %s: %0d %s, expected %0d", step, seen, what, expected);
      errors++;
    end
  endtask

  task automatic expect_order(input string step, input string what, input int seen [$], input int expected [$]);
    if (seen != expected) begin
      $display("MISMATCH %s: %s %p, expected %p", step, what, seen, expected);
      errors++;
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("MISMATCH watchdog expired at %0d ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // words before the first marker are never beats
    clear_counts();
    @(negedge clk);
    aligned = 1'b1;
    idle(3);
    data(8);
    settle();
    expect_count("before any marker", "beats", beats, 0);
    expect_count("before any marker", "SRAM writes", ram_writes, 0);
    expect_count("before any marker", "flit tokens", flits, 0);

    // a marker starts beat 0, and every fourth beat commits the next slot
    clear_counts();
    arrive(1'b1, KIND_SKP_END, 1'b1, 3'd3);
    data(8);
    arrive(1'b1, KIND_ALIGN);
    data(4);
    settle();
    expect_order("after markers", "beat indices", beat_order, '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3});
    expect_order("after markers", "SRAM addresses", ram_addresses, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});
    expect_order("after markers", "flit token slots", flit_slots, '{0, 1, 2});
    expect_order("after markers", "SKP_END counts", skp_counts, '{3});
    expect_count("after markers", "ALIGN tokens", aligns, 1);
    expect_count("after markers", "flit events", flit_events, 3);
    expect_count("after markers", "drop events", drop_events, 0);
    expect_count("after markers", "write pointer", write_pointer, 3);

    // a marker in the first aligned cycle frames the words behind it
    clear_counts();
    @(negedge clk);
    aligned = 1'b0;
    idle(2);
    @(negedge clk);
    aligned = 1'b1;
    arrival_valid = 1'b1;
    arrival_kind = KIND_SKP_END;
    arrival_agree = 1'b1;
    arrival_skp_count = 3'd1;
    data(4);
    settle();
    expect_order("marker in the first aligned cycle", "beat indices", beat_order, '{0, 1, 2, 3});
    expect_order("marker in the first aligned cycle", "flit token slots", flit_slots, '{3});

    // a disagreeing word ends framing until the next marker
    clear_counts();
    data(2);
    arrive(1'b1, KIND_SKP_END, 1'b0);
    data(4);
    arrive(1'b1, KIND_ALIGN);
    data(4);
    settle();
    expect_order("disagreement", "beat indices", beat_order, '{0, 1, 0, 1, 2, 3});
    expect_order("disagreement", "flit token slots", flit_slots, '{4});
    expect_count("disagreement", "flit events", flit_events, 1);

    // a flit whose beat 0 finds all 16 slots taken is dropped whole
    clear_counts();
    read_pointer = write_pointer - 5'd16;
    arrive(1'b1, KIND_SKP_END, 1'b1, 3'd2);
    data(4);
    settle();
    expect_count("slots full", "SRAM writes", ram_writes, 0);
    expect_count("slots full", "flit tokens", flits, 0);
    expect_count("slots full", "flit events", flit_events, 1);
    expect_count("slots full", "drop events", drop_events, 1);
    expect_count("slots full", "write pointer", write_pointer, 5);
    read_pointer = write_pointer;
    data(4);
    settle();
    expect_order("slots free again", "flit token slots", flit_slots, '{5});

    // with too few free queue entries, flits and markers leave no token
    clear_counts();
    queue_room = 1'b0;
    arrive(1'b1, KIND_ALIGN);
    data(4);
    settle();
    expect_count("queue full", "ALIGN tokens", aligns, 0);
    expect_count("queue full", "flit tokens", flits, 0);
    expect_count("queue full", "SRAM writes", ram_writes, 0);
    expect_count("queue full", "drop events", drop_events, 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
