module amur_rtm_crossing_checks (
  input logic       bus_clk,
  input logic       core_clk,
  input logic       bus_rst_n,
  input logic       core_rst_n,
  input logic       link_active,
  input logic       link_synced,
  input logic [5:0] fifo_target_in,
  input logic       correct_enable_in,
  input logic       snap_req,
  input logic       snap_clear,
  input logic       snap_ack,
  input logic       req_stage1,
  input logic       req_synced,
  input logic       ack_pending,
  input logic       capture
);

  timeunit 1ps;
  timeprecision 1ps;

  // the constraints' bound on bus-to-core paths into held registers
  localparam realtime SETTLE = 1000;

  // flops power up with any value, so checking starts once each side has been in reset
  logic bus_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;
  logic armed;

  always @(posedge bus_clk) begin
    if (bus_rst_n === 1'b0) begin
      bus_reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign armed = bus_reset_seen && core_reset_seen;

  // core copy of the configuration
  logic load_enabled;

  assign load_enabled = armed && core_rst_n && !link_synced && link_active;

  assert property (@(posedge core_clk) load_enabled |-> $stable({fifo_target_in, correct_enable_in}))
    else $error("CHECK FAIL crossings %m: core copy of the configuration loaded in a cycle in which its inputs changed, with the link enabled");

  // input history, for the settling of each load
  logic [6:0] config_now;
  logic [6:0] config_before;
  realtime    config_changed = -1.0e9;

  always @(fifo_target_in or correct_enable_in) begin
    if (!$isunknown({fifo_target_in, correct_enable_in})) begin
      config_before = $isunknown(config_now) ? {fifo_target_in, correct_enable_in} : config_now;
      config_now = {fifo_target_in, correct_enable_in};
      config_changed = $realtime;
    end
  end

  // Simulation has no path delays, so a load under an enabled link that comes within the bound of a change
  // takes every changed bit as unknown, as a timing check in a gate simulation would.
  logic [6:0] config_unsettled;

  always @(posedge core_clk) begin
    realtime load_edge;
    if (load_enabled === 1'b1) begin
      load_edge = $realtime;
      #1;
      if (load_edge - config_changed < SETTLE) begin
        $error("CHECK FAIL crossings %m: core copy of the configuration loaded %0.0f ps after its inputs changed, within the %0.0f ps bound",
               load_edge - config_changed, SETTLE);
        config_unsettled = config_now;
        for (int b = 0; b < 7; b++) begin
          if (config_now[b] != config_before[b]) begin
            config_unsettled[b] = 1'bx;
          end
        end
        force amur_rtm.u_config.cfg_fifo_target = config_unsettled[6:1];
        force amur_rtm.u_config.cfg_correct_enable = config_unsettled[0];
        #1;
        release amur_rtm.u_config.cfg_fifo_target;
        release amur_rtm.u_config.cfg_correct_enable;
      end
    end
  end

  // counter clear, held from each toggle of the request until the core acknowledges it
  int pending = 0;

  always @(posedge bus_clk) begin
    logic request_before;
    logic clear_before;
    int   pending_before;
    request_before = snap_req;
    clear_before = snap_clear;
    pending_before = pending;
    #1;
    if (armed && pending_before > 0 && !$isunknown({clear_before, snap_clear}) && snap_clear != clear_before) begin
      $error("CHECK FAIL crossings %m: snap_clear changed with %0d snapshot requests not yet acknowledged", pending_before);
    end
    if (!$isunknown({request_before, snap_req}) && snap_req != request_before) begin
      pending++;
    end
  end

  // In reset the core follows the request without a capture. A request that the core never saw, such as a
  // pulse of hresetn while the core clock switches, leaves the request path quiet with nothing to answer.
  always @(posedge core_clk) begin
    logic ack_before;
    logic counting;
    logic quiet;
    ack_before = snap_ack;
    counting = core_rst_n;
    quiet = (snap_req === req_stage1) && (req_stage1 === req_synced) && (req_synced === snap_ack) && (ack_pending === 1'b0);
    #1;
    if (counting !== 1'b1 || quiet) begin
      pending = 0;
    end else if (!$isunknown({ack_before, snap_ack}) && snap_ack != ack_before && pending > 0) begin
      pending--;
    end
  end

  // A capture within the bound of a change of snap_clear reaches the count flops in part, so every counter
  // that a clear would change takes unknown bits.
  realtime clear_changed = -1.0e9;

  always @(snap_clear) begin
    clear_changed = $realtime;
  end

  logic    clear_late;
  realtime capture_edge;

  always @(posedge core_clk) begin
    clear_late = 1'b0;
    if (armed && core_rst_n === 1'b1 && capture === 1'b1) begin
      capture_edge = $realtime;
      #1;
      if (capture_edge - clear_changed < SETTLE) begin
        $error("CHECK FAIL crossings %m: counters captured %0.0f ps after snap_clear changed, within the %0.0f ps bound",
               capture_edge - clear_changed, SETTLE);
        clear_late = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_count
    logic [31:0] kept;
    logic [31:0] cleared;
    logic [31:0] unsettled;

    always @(posedge core_clk) begin
      kept = amur_rtm.u_counters.counts[i] + 32'(amur_rtm.u_counters.increments[i]);
      cleared = 32'(amur_rtm.u_counters.increments[i]);
      #2;
      if (clear_late) begin
        unsettled = kept;
        for (int b = 0; b < 32; b++) begin
          if (kept[b] != cleared[b]) begin
            unsettled[b] = 1'bx;
          end
        end
        force amur_rtm.u_counters.counts[i] = unsettled;
        #1;
        release amur_rtm.u_counters.counts[i];
      end
    end
  end

endmodule
