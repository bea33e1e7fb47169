# ---------------------------------------------------------------------------
# place.tcl : top placement, scan chains and repair
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
open_stage pdn
set_kit_wire_rc
set_kit_dont_use
read_constraints $sdc

# ===========================================================================
# Global placement
# ===========================================================================
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density 0.65

# ===========================================================================
# Scan chains
# ===========================================================================
stitch_scan_chains
global_connect
check_constraints

# ===========================================================================
# Repair and legalization
# ===========================================================================
# Every switching port gets its own buffer, so that the port's load and
# drive stay apart from the logic behind it.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_wns
report_tns
report_stage place
save_stage place
