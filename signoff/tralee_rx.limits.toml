# Tralee-RX top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                      # top's own cells: planned size corrected from the first syntheses
                                   # (16,000 estimated; scheduler and pool state, channelizer and decoder
                                   # arithmetic counted); the check allows 1.5 times this

[limits]
ir_drop_pct = 1.5                  # 3% per rail, shared as 1.5% top and 1.5% partition

[routing]
top_layer = "TopMetal1"            # signals to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 for the SoC grid

# Clocks, wide mode: clk_core from clk_hs
[[timing.clock]]
name = "clk_ls"
modes = ["wide"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ctl"
modes = ["wide"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ctl_out"
modes = ["wide"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "clk_scan"
modes = ["wide"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "*"
modes = ["wide"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# Clocks, N-only mode: clk_core from clk_ls
[[timing.clock]]
name = "clk_hs"
modes = ["nonly"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.39]
optional = true

[[timing.clock]]
name = "clk_ctl"
modes = ["nonly"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = "clk_ctl_out"
modes = ["nonly"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.39]
optional = true

[[timing.clock]]
name = "clk_scan"
modes = ["nonly"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.39]
optional = true

[[timing.clock]]
name = "*"
modes = ["nonly"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.39]

# Clocks, scan shift: clk_scan through the same muxes
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports, both functional modes; fractions of the port's clock
[[timing.port]]
name = "s868_*"
modes = ["wide", "nonly"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s169_*"
modes = ["wide", "nonly"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_frame_*"
modes = ["wide", "nonly"]
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["wide", "nonly"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Drive and load of every other port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Decoder throughput from the sustained workload
[[goal]]
figure = "bench_header_cycles"
max = 260

[[goal]]
figure = "bench_frame_cycles"
max = 4200

# Outline fixed at RTL freeze: 3,970 x 3,055 um at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12128400

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
