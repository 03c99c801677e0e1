# Amur-RTM top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"

# core sources, lane receive clocks and the fabric clock, in both functional modes
[[timing.clock]]
name = ["clk_core_a"]
modes = ["func64", "func32"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core_b"]
modes = ["func64", "func32"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["rx*_clk_pam4"]
modes = ["func64", "func32"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx*_clk_nrz"]
modes = ["func64", "func32"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["hclk"]
modes = ["func64", "func32"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["rx*_data*", "rx*_valid"]
modes = ["func64", "func32"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["tx*_data*", "tx*_valid"]
modes = ["func64", "func32"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func64", "func32"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func64", "func32"]
output_pct = [0.0, 55.0]

# throughput, printed by the top's bench
[[goal]]
figure = "bench_max_cycles_per_flit"
max = 4.0

# the minimum-fill latency is measured inside the top by the project's own probe, since the bench sees only the ports

# outline: eight partitions at 62% with 4.32 um channels, the port band and the SRAM strip, 393.984 x 133.920 um as placed
[[goal]]
figure = "die_area_um2"
max = 53000
