module rtm_cdc_fifo
  import rtm_pkg::*;
(
  input  logic                      wr_clk,
  input  logic                      wr_live,
  input  logic                      wr_valid,
  input  logic [1:0]                wr_kind,
  input  logic [SKP_COUNT_BITS-1:0] wr_skp_count,
  input  logic [63:0]               wr_data,
  input  logic                      rd_clk,
  input  logic                      rd_live,
  output logic                      rd_linked,
  output logic                      rd_valid,
  output logic [1:0]                rd_kind,
  output logic [SKP_COUNT_BITS-1:0] rd_skp_count,
  output logic [63:0]               rd_data
);

  localparam int ENTRY_BITS = 2 + SKP_COUNT_BITS + 64;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // Both pointers return to zero through a handshake, so a reset of either side, however short, clears
  // both sides before any word moves again. The reader requests (read_run) only once the writer is idle
  // with its pointer cleared; the writer runs (write_run) only on a request it has seen raised anew.
  logic       read_run;
  logic       write_run;
  logic       write_busy;
  logic       read_run_in_wr;
  logic       linked_in_wr;
  logic       write_run_in_rd;
  logic       write_busy_in_rd;
  logic [3:0] read_binary;
  logic [3:0] read_gray;

  rtm_sync #(.WIDTH(2)) u_sync_request (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     ({read_run, rd_linked}),
    .q     ({read_run_in_wr, linked_in_wr})
  );

  rtm_sync #(.WIDTH(2)) u_sync_answer (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     ({write_run, write_busy}),
    .q     ({write_run_in_rd, write_busy_in_rd})
  );

  // write side
  logic                  write_armed;
  logic [1:0]            write_settle;
  logic                  write_busy_next;
  logic [3:0]            write_binary;
  logic [3:0]            write_gray;
  logic [3:0]            read_gray_in_wr;
  logic                  full;
  logic                  write;
  logic [ENTRY_BITS-1:0] entry [8];

  // a writer reset holds write_run until the reader has seen it, so the reader always restarts
  always_ff @(posedge wr_clk) begin
    if (!read_run_in_wr) begin
      write_run <= 1'b0;
    end else if (!wr_live && linked_in_wr) begin
      write_run <= 1'b0;
    end else if (!write_run && write_armed && wr_live) begin
      write_run <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!read_run_in_wr) begin
      write_armed <= 1'b1;
    end else if (!write_run && write_armed && wr_live) begin
      write_armed <= 1'b0;
    end
  end

  // pointer clears a few cycles after writes stop, behind write_run in the reader's synchronizer
  assign write_busy_next = write_run || (|write_settle);

  always_ff @(posedge wr_clk) begin
    write_settle <= {write_settle[0], write_run};
    write_busy   <= write_busy_next;
  end

  rtm_sync #(.WIDTH(4)) u_sync_read_pointer (
    .clk   (wr_clk),
    .rst_n (write_run),
    .d     (read_gray),
    .q     (read_gray_in_wr)
  );

  assign full  = (write_gray == {~read_gray_in_wr[3:2], read_gray_in_wr[1:0]});
  assign write = write_run && wr_live && wr_valid && !full;

  always_ff @(posedge wr_clk) begin
    if (!write_busy_next) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= to_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      entry[write_binary[2:0]] <= {wr_kind, wr_skp_count, wr_data};
    end
  end

  // read side
  logic [3:0] write_gray_in_rd;
  logic       empty;
  logic       read;

  always_ff @(posedge rd_clk) begin
    if (!rd_live) begin
      read_run  <= 1'b0;
      rd_linked <= 1'b0;
    end else if (!read_run) begin
      read_run  <= !write_busy_in_rd;
      rd_linked <= 1'b0;
    end else if (!rd_linked) begin
      rd_linked <= write_run_in_rd;
    end else if (!write_run_in_rd) begin
      read_run  <= 1'b0;
      rd_linked <= 1'b0;
    end
  end

  rtm_sync #(.WIDTH(4)) u_sync_write_pointer (
    .clk   (rd_clk),
    .rst_n (read_run),
    .d     (write_gray),
    .q     (write_gray_in_rd)
  );

  assign empty = (read_gray == write_gray_in_rd);
  assign read  = rd_linked && write_run_in_rd && !empty;

  always_ff @(posedge rd_clk) begin
    if (!read_run) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read) begin
      read_binary <= read_binary + 4'd1;
      read_gray   <= to_gray(read_binary + 4'd1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_live) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read) begin
      {rd_kind, rd_skp_count, rd_data} <= entry[read_binary[2:0]];
    end
  end

endmodule
