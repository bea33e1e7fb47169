# ---------------------------------------------------------------------------
# cts.tcl : partition clock tree and timing repair
# ---------------------------------------------------------------------------
source flow/det_group/setup.tcl
open_stage place
set_kit_wire_rc
set_kit_dont_use
read_constraints $sdc
set_routing_layers -signal $signal_layers

# ===========================================================================
# Clock tree
# ===========================================================================
build_clock_tree

# ===========================================================================
# Constraints with the tree built
# ===========================================================================
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_slacks

# ===========================================================================
# Setup and hold repair
# ===========================================================================
# Hold is repaired at both corners in one session. The SRAM inputs keep
# 0.1 ns of hold in hand, twice the registers' margin, as this kit's SRAMs
# are known to need. The extra margin is set as uncertainty at their clock
# pins, so that it reaches no other check.
set hold_margin 0.05
set_sram_hold_margin

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_clock_skew -setup
report_slacks
report_stage cts
save_stage cts
