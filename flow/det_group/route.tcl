# ---------------------------------------------------------------------------
# route.tcl : partition detailed route and routed repair
# ---------------------------------------------------------------------------
source flow/det_group/setup.tcl
open_stage grt
set_kit_wire_rc
set_kit_dont_use
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_sram_hold_margin

# ===========================================================================
# Detailed route
# ===========================================================================
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ===========================================================================
# Load, slew and hold on extracted wires
# ===========================================================================
# The port registers lose about 30 ps of hold at the fast corner between
# the global routes and extraction, because the extracted tree moves their
# clocks against the mean arrival. Hold is therefore repaired once more on
# the routed wires, with the same margins as before.
extract_routes
repair_routes hold

# ===========================================================================
# Extraction and checks
# ===========================================================================
extract_routes
check_antennas -report_file $build/route_antenna.rpt
check_placement
check_supplies $supply_nets

report_stage route
save_stage route
