# supplies leave the partition on M6 straps, which the top meets from M7
set pdn_top_layer M6
set pdn_pin_layers {M6}
set pdn_m5_pitch 4.32
set pdn_m6_pitch 4.32

# the lane clock switch stands beside the receive clock pins, so the raw PHY clocks stay short
set die_width [expr {$core_width + 2 * $margin}]
keep_in_box lane_clock_switch u_clock.* [list [expr {0.28 * $die_width}] $margin [expr {0.39 * $die_width}] [expr {$margin + 4.32}]]
