# ---------------------------------------------------------------------------
# flat_timing_bad_noclock.sdc : clk_hs held low in wide mode
# ---------------------------------------------------------------------------
# No clock then reaches the clk_core sinks, so the skew and insertion sets
# are empty.
set_case_analysis 0 [get_ports clk_hs]
