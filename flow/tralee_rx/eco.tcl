# ---------------------------------------------------------------------------
# eco.tcl : top checks and repair on the routed database
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
source flow/lib/eco.tcl

# Sign-off reads the top's slowest paths up to 0.33 ns later than the
# flow's nominal extraction does (max RC, its own extraction), so setup is
# repaired to 0.4 ns here.
set eco_setup_margin 0.4

eco_stage {wide nonly shift}
