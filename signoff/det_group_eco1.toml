# ECO 1 of the partition (release 1.1): the bin-profile rank of R2 hits,
# on the routed database of release 1.0. The rest equals det_group.toml.
include = "signoff/det_group.limits.toml"
design = "build/eco1/designs/det_group.json"

# ===========================================================================
# Files
# ===========================================================================
[files]
synth = "build/eco1/det_group/synth/synth.v"
def   = "build/eco1/det_group/eco.def"
gds   = "build/eco1/det_group/final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "wide"
sdc  = ["constraints/det_group.sdc"]

[[mode]]
name = "nonly"
sdc  = ["constraints/det_group.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/det_group.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================
# Half of the clk_core period on each side of every partition port; the
# reset gets a quarter inside, since its own tree takes the rest.
[[timing.port]]
name = "rst_core_n"
input_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ===========================================================================
# Memories
# ===========================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"

# ===========================================================================
# Structure
# ===========================================================================
[[allow]]
what   = "unread_input"
names  = ["rel_words[8]"]
reason = "the pool keeps rel_words - 1 in eight bits, which the ninth bit of a count from 1 to 256 never changes"

# ===========================================================================
# Decks
# ===========================================================================
# The kit's extra rules run on one core and had not finished after 95
# minutes on the partition, so they are left out as at a release.
[decks]
extra_rules = false

# ===========================================================================
# ECO 1
# ===========================================================================
# Start and result share ports, pins, outline, the placement of every start
# cell and the clock tree. The exceptions are the 32 cells of the old rank
# logic that the ECO removes (scripts/eco_plan.py lists them in
# build/eco1/det_group/plan.tcl) and the 20 new flops of the profile mass,
# which join leaves of the tree.
[frozen]
start  = "build/det_group/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          "_38231_", "_38250_", "_42396_", "_42397_", "_42398_", "_42399_", "_42401_", "_42402_",
          "_42403_", "_42404_", "_42405_", "_42406_", "_42407_", "_42408_", "_42409_", "_42410_",
          "_42411_", "_42412_", "_42413_", "_42414_", "_42415_", "_42416_", "_42417_", "_42418_",
          "_42419_", "_42420_", "_42421_", "_42422_", "_42423_", "_42424_", "_42425_", "_42426_",
          "u_pick.mass_*"]
reason = "ECO 1 removes the old rank logic of u_pick, which only hit_metric[6:0] read, and adds the flops of the profile mass (u_pick.mass_*) to existing clock-tree leaves"

# The ECO's own targets (partition specification, ECO 1)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 64

[[goal]]
figure = "nets_rerouted"
max    = 1000

[[goal]]
figure = "setup_slack_wide_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_wide_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_wide_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_wide_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_nonly_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_nonly_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_nonly_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_nonly_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.0
