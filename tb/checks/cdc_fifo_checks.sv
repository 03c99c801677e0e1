module rtm_cdc_fifo_checks (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       read_run,
  input logic       rd_linked,
  input logic       write_run,
  input logic [3:0] write_gray,
  input logic [3:0] read_gray
);

  timeunit 1ps;
  timeprecision 1ps;

  // The checks start once the crossing is seen at rest as a reset leaves it, with no request, no link and the
  // writer stopped, for four edges of each clock in a row. Until then the flops may hold power-up values,
  // which can look like a request or a start. A crossing never seen at rest fails at the end of the run.
  logic at_rest;
  int   rest_in_rd = 0;
  int   rest_in_wr = 0;
  bit   armed = 1'b0;

  assign at_rest = (read_run === 1'b0) && (rd_linked === 1'b0) && (write_run === 1'b0);

  always @(posedge rd_clk) begin
    rest_in_rd <= at_rest ? rest_in_rd + 1 : 0;
  end

  always @(posedge wr_clk) begin
    rest_in_wr <= at_rest ? rest_in_wr + 1 : 0;
    if (at_rest && rest_in_wr >= 3 && rest_in_rd >= 4) begin
      armed <= 1'b1;
    end
  end

  final begin
    assert (armed)
      else $error("CHECK FAIL crossing FIFO %m: never seen at rest, so nothing was checked");
  end

  // reader's requests and writer's starts, each counted on its own clock
  int   requests = 0;
  int   starts = 0;
  logic request_seen;
  logic running_seen;

  always @(posedge rd_clk) begin
    if (armed && read_run === 1'b1 && request_seen === 1'b0) begin
      requests <= requests + 1;
    end
    request_seen <= read_run;
  end

  // Every start of the writer answers a request that the reader raised after the writer's previous start.
  // A start seen here is one write clock old, by which time the request that allowed it has been counted.
  always @(posedge wr_clk) begin
    if (armed && write_run === 1'b1 && running_seen === 1'b0) begin
      assert (starts < requests)
        else $error("CHECK FAIL crossing FIFO %m: writer restarted without a new request from the reader (%0d starts, %0d requests)",
                    starts + 1, requests);
      starts <= starts + 1;
    end
    running_seen <= write_run;
  end

  // the reader asks only an idle writer with its pointer cleared
  assert property (@(posedge rd_clk) disable iff (!armed) $rose(read_run) |-> !write_run && (write_gray == '0))
    else $error("CHECK FAIL crossing FIFO %m: reader requested a restart from a writer that is running or holds a pointer");

  // both pointer sets are clear when words start to move again
  assert property (@(posedge wr_clk) disable iff (!armed) $rose(write_run) |-> (write_gray == '0))
    else $error("CHECK FAIL crossing FIFO %m: writer started with its pointer not cleared");

  assert property (@(posedge rd_clk) disable iff (!armed) $rose(rd_linked) |-> (read_gray == '0))
    else $error("CHECK FAIL crossing FIFO %m: reader linked with its pointer not cleared");

  // a writer that stops while the request still stands must have been seen running by the reader
  bit linked_since_start = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_linked === 1'b1) begin
      linked_since_start <= 1'b1;
    end
  end

  always @(posedge wr_clk) begin
    if (write_run === 1'b1 && running_seen === 1'b0) begin
      linked_since_start <= 1'b0;
    end
    if (armed && write_run === 1'b0 && running_seen === 1'b1) begin
      assert (read_run === 1'b0 || linked_since_start)
        else $error("CHECK FAIL crossing FIFO %m: writer stopped before the reader saw it running");
    end
  end

endmodule
