# the lane clock switch stands beside the receive clock pins, so the raw PHY clocks stay short
set die_width [expr {$core_width + 2 * $margin}]
keep_in_box lane_clock_switch u_clock.* [list [expr {0.28 * $die_width}] $margin [expr {0.39 * $die_width}] [expr {$margin + 4.32}]]
