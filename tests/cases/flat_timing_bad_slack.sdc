# ---------------------------------------------------------------------------
# flat_timing_bad_slack.sdc : clk_core margins that no path meets
# ---------------------------------------------------------------------------
# 3 ns of setup and 1 ns of hold uncertainty on clk_core leave paths of
# both kinds with negative slack.
set_clock_uncertainty -setup 3.0 [get_clocks clk_core]
set_clock_uncertainty -hold  1.0 [get_clocks clk_core]
