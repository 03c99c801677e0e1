module clock_switch_monitor #(
  parameter string NAME        = "switch",
  parameter int    HALF_A      = 500,
  parameter int    HALF_B      = 1000,
  parameter int    COMPLETE_TOLERANCE = 100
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

  // a steady phase of either source, away from a switch, shows the path's duty-cycle distortion
  function automatic void steady_phase(int width);
    int offset_a;
    int offset_b;
    offset_a = (width > HALF_A) ? width - HALF_A : HALF_A - width;
    offset_b = (width > HALF_B) ? width - HALF_B : HALF_B - width;
    if (offset_a < COMPLETE_TOLERANCE && offset_a > distortion[0]) begin
      distortion[0] = offset_a;
    end
    if (offset_b < COMPLETE_TOLERANCE && offset_b > distortion[1]) begin
      distortion[1] = offset_b;
    end
  endfunction

  // widths only count between two known edges once armed
  always @(clk_out) begin
    if (armed) begin
      if (clk_out === 1'b1) begin
        if (seen_fall) begin
          min_low = ($time - last_fall < min_low) ? int'($time - last_fall) : min_low;
          max_low = ($time - last_fall > max_low) ? int'($time - last_fall) : max_low;
          steady_phase(int'($time - last_fall));
        end
        last_rise = $time;
        seen_rise = 1'b1;
      end else if (clk_out === 1'b0) begin
        if (seen_rise) begin
          int high;
          high = int'($time - last_rise);
          min_high = (high < min_high) ? high : min_high;
          max_high = (high > max_high) ? high : max_high;
          steady_phase(high);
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
    $display("SWITCH %s pulses %0d min_high %0d min_low %0d max_high %0d max_low %0d unknown %0d to_b %0d worst_to_b %0d to_a %0d worst_to_a %0d pending %0d distortion_a %0d distortion_b %0d",
             NAME, pulses, min_high, min_low, max_high, max_low, unknown, completions[1], worst_completion[1],
             completions[0], worst_completion[0], pending, distortion[0], distortion[1]);
  endtask

endmodule
