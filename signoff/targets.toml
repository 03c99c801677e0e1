[timing]
min_setup_slack_ps = 0.0
min_hold_slack_ps = 0.0

# insertion from each switch output to its registers and SRAM clock pins, at both rates
[clocks]
core_insertion_ps = 600.0
core_skew_ps = 100.0
lane_insertion_ps = 350.0
lane_skew_ps = 80.0

# cells with taps over the partition core; the floor sets the die cost
[floorplan]
min_partition_utilization_pct = 62.0
max_channel_um = 8.0
max_slvt_pct = 35.0
