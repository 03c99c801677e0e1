module clock_switch_monitor #(
  parameter string NAME        = "switch",
  parameter int    HALF_A      = 500,
  parameter int    HALF_B      = 1000,
  parameter int    COMPLETE_TOLERANCE = 100,
  parameter int    SETTLE      = 8 * HALF_B
) (
  input logic armed,
  input logic select_b,
  input logic clk_out
);

  timeunit 1ps;
  timeprecision 1ps;

  time last_rise;
  time last_fall;
  time select_time;
  bit  select_to_b;
  bit  pending;
  bit  seen_rise;
  bit  seen_fall;
  int  min_high = 1 << 30;
  int  min_low = 1 << 30;
  int  max_high;
  int  max_low;
  int  pulses;
  int  unknown;
  int  completions [2];
  int  worst_completion [2];
  int  distortion [2];

  // phases away from any switch event, by source, against those in a switch window
  bit  source_b;
  bit  source_known;
  time settled;
  int  steady_high [2];
  int  steady_low [2];
  int  steady_phases [2];
  int  switched_high = 1 << 30;
  int  switched_low = 1 << 30;
  int  switched_phases;

  initial begin
    steady_high = '{1 << 30, 1 << 30};
    steady_low = '{1 << 30, 1 << 30};
  end

  // a phase that ends after the select changed, or starts before the new source has run for SETTLE, is in the
  // switch window; any other phase belongs to the selected source alone and shows the path's duty-cycle distortion
  function automatic void classify(int width, time start, bit high);
    if (pending || start < settled) begin
      switched_phases++;
      if (high) begin
        switched_high = (width < switched_high) ? width : switched_high;
      end else begin
        switched_low = (width < switched_low) ? width : switched_low;
      end
    end else if (source_known) begin
      int half;
      int offset;
      half = source_b ? HALF_B : HALF_A;
      offset = (width > half) ? width - half : half - width;
      distortion[source_b] = (offset > distortion[source_b]) ? offset : distortion[source_b];
      steady_phases[source_b]++;
      if (high) begin
        steady_high[source_b] = (width < steady_high[source_b]) ? width : steady_high[source_b];
      end else begin
        steady_low[source_b] = (width < steady_low[source_b]) ? width : steady_low[source_b];
      end
    end
  endfunction

  // widths only count between two known edges once armed
  always @(clk_out) begin
    if (armed) begin
      if (clk_out === 1'b1) begin
        if (seen_fall) begin
          min_low = ($time - last_fall < min_low) ? int'($time - last_fall) : min_low;
          max_low = ($time - last_fall > max_low) ? int'($time - last_fall) : max_low;
          classify(int'($time - last_fall), last_fall, 1'b0);
        end
        last_rise = $time;
        seen_rise = 1'b1;
      end else if (clk_out === 1'b0) begin
        if (seen_rise) begin
          int high;
          high = int'($time - last_rise);
          min_high = (high < min_high) ? high : min_high;
          max_high = (high > max_high) ? high : max_high;
          classify(high, last_rise, 1'b1);
          pulses++;

          // the first whole high phase of the new source after the select changed
          if (pending && last_rise > select_time) begin
            int expected;
            expected = select_to_b ? HALF_B : HALF_A;
            if (high > expected - COMPLETE_TOLERANCE && high < expected + COMPLETE_TOLERANCE) begin
              int took;
              took = int'($time - select_time);
              completions[select_to_b]++;
              worst_completion[select_to_b] = (took > worst_completion[select_to_b]) ? took : worst_completion[select_to_b];
              pending = 1'b0;
              source_b = select_to_b;
              source_known = 1'b1;
              settled = $time + SETTLE;
              $display("SWITCH %s %s complete %0d ps at %0t", NAME, select_to_b ? "to_b" : "to_a", took, $time);
            end
          end
        end
        last_fall = $time;
        seen_fall = 1'b1;
      end else begin
        unknown++;
        seen_rise = 1'b0;
        seen_fall = 1'b0;
        $error("SWITCH %s output unknown at %0t", NAME, $time);
      end
    end
  end

  always @(posedge armed) begin
    if (select_b === 1'b0 || select_b === 1'b1) begin
      source_b = select_b;
      source_known = 1'b1;
    end
  end

  always @(select_b) begin
    if (armed && (select_b === 1'b0 || select_b === 1'b1)) begin
      if (pending) begin
        $error("SWITCH %s select changed again before the last switch completed", NAME);
      end
      select_time = $time;
      select_to_b = select_b;
      pending = 1'b1;
    end
  end

  task automatic report();
    if (pending) begin
      $error("SWITCH %s never completed the switch at %0t", NAME, select_time);
    end
    $write("SWITCH %s pulses %0d min_high %0d min_low %0d max_high %0d max_low %0d unknown %0d ", NAME, pulses, min_high,
           min_low, max_high, max_low, unknown);
    $write("to_b %0d worst_to_b %0d to_a %0d worst_to_a %0d pending %0d distortion_a %0d distortion_b %0d ", completions[1],
           worst_completion[1], completions[0], worst_completion[0], pending, distortion[0], distortion[1]);
    $write("steady_a %0d steady_high_a %0d steady_low_a %0d steady_b %0d steady_high_b %0d steady_low_b %0d ",
           steady_phases[0], steady_high[0], steady_low[0], steady_phases[1], steady_high[1], steady_low[1]);
    $display("switched %0d switched_high %0d switched_low %0d", switched_phases, switched_high, switched_low);
  endtask

endmodule
