# ---------------------------------------------------------------------------
# abstract.tcl : top LEF and one corner's timing view for hand-off
# ---------------------------------------------------------------------------
# CORNERS names exactly one corner, so that the view carries that corner's
# delays alone. The partitions stand as their own views of the same corner.
source flow/tralee_rx/setup.tcl
open_stage eco
set_kit_wire_rc

# The view keeps the functional and the scan arcs and leaves out the port
# drivers, which would be counted into every arc.
set ::env(SIGNOFF_MODE) wide
set ::env(SCAN_ENABLE_FREE) 1
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each session extracts the routed wires itself and leaves them beside the
# database as that corner's SPEF for hand-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco.$corners.view.spef
read_spef $build/eco.$corners.view.spef

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -corner $corners -library_name ${design}_$corners $views/${design}_$corners.lib
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
