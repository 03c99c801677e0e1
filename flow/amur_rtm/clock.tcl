# the core clock switch and the reset synchronizer at the north edge, beside the core clock pins
set die_width [expr {$core_width + 2 * $margin}]
keep_in_box core_clock u_core_clock.* [list [expr {0.46 * $die_width}] [expr {$core_top - 4.32}] [expr {0.54 * $die_width}] $core_top]
