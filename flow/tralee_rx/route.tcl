# ---------------------------------------------------------------------------
# route.tcl : top detailed route and routed repair
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
open_stage grt
set_kit_wire_rc
set_kit_dont_use
set ::clock_tree_built 1
read_modes $sdc {wide nonly shift} set_sram_hold_margin

# ===========================================================================
# Detailed route
# ===========================================================================
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ===========================================================================
# Load, slew and hold on extracted wires
# ===========================================================================
extract_routes
repair_routes {setup hold}

# ===========================================================================
# Extraction and checks
# ===========================================================================
extract_routes
check_antennas -report_file $build/route_antenna.rpt
check_placement
check_supplies $supply_nets

report_stage route
save_stage route
