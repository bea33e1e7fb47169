# ---------------------------------------------------------------------------
# eco.tcl : top checks and repair on the routed database
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
source flow/lib/eco.tcl

eco_stage {wide nonly shift}
