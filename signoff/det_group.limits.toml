# Detector group partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the estimate of 17,000

[limits]
ir_drop_pct = 1.5                  # 3% per rail, shared as 1.5% partition and 1.5% top

[routing]
top_layer = "Metal5"               # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

# Clocks, wide mode: clk_core from clk_hs
[[timing.clock]]
name = "*"
modes = ["wide"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# Clocks, N-only mode: clk_core from clk_ls
[[timing.clock]]
name = "*"
modes = ["nonly"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.39]

# Clocks, scan shift: clk_scan on the clk_core pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Slot sample in to hit out, from the partition's bench
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Partition outline fixed at RTL freeze: 2,935 x 732 um
[[goal]]
figure = "die_area_um2"
max = 2148500
