# Amur-RTM lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000 at a deskew depth of 24

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"

# functional modes: the core clock port carries source A or B, so each mode has its own period
[[timing.clock]]
name = ["clk_core"]
modes = ["func64"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["func32"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["rx_clk_pam4"]
modes = ["func64", "func32"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk_nrz"]
modes = ["func64", "func32"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# scan shift: the top drives the scan clock on the core clock port
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline: the core at 62% of the placed cells, 44.928 x 86.400 um as placed
[[goal]]
figure = "die_area_um2"
max = 3900
