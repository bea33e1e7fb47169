# ---------------------------------------------------------------------------
# eco.tcl : partition checks and repair on the routed database
# ---------------------------------------------------------------------------
source flow/det_group/setup.tcl
source flow/lib/eco.tcl

eco_stage {wide nonly shift}
