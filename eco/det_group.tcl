# ---------------------------------------------------------------------------
# det_group.tcl : ECO 1 of the partition on its routed 1.0 database
# ---------------------------------------------------------------------------
# ECO_START is the routed database of release 1.0 and ECO_PLAN the edit
# that scripts/eco_plan.py wrote. The result is the stage route of the ECO
# folder, which the ECO stage then checks and repairs.
source flow/det_group/setup.tcl
source flow/lib/eco.tcl
source eco/eco_edit.tcl

read_db $::env(ECO_START)
set_kit_wire_rc
set_kit_dont_use

eco_edit $::env(ECO_PLAN) $scan_chain_limit {wide nonly shift}

report_stage route
save_stage route
extract_routes
