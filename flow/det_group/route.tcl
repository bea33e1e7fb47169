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
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.10 $sram_clocks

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}

# The routed wires also add load: a driver can pass its capacitance limit
# (300 fF at the slow corner) where the global routes had kept it under.
# Sign-off takes the slow corner at 1.12 times the nominal capacitance that
# this extraction gives, hence the margins.
remove_fillers
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ===========================================================================
# Checks
# ===========================================================================
check_antennas -report_file $build/route_antenna.rpt
check_placement
check_supplies $supply_nets

report_stage route
save_stage route
