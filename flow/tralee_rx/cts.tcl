# ---------------------------------------------------------------------------
# cts.tcl : top clock trees, root delays and timing repair
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
open_stage place
set_kit_wire_rc
set_kit_dont_use
read_constraints $sdc
set_routing_layers -signal $signal_layers

# ===========================================================================
# Clock trees
# ===========================================================================
# The partitions' clock pins count with the insertion that their views give,
# so the tree reaches them earlier than the top's own registers. The gates
# of the clock unit are never copied, since each root must stay one cell for
# its delay chain and the mux's rise and fall balance.
build_clock_tree -no_gate_clones

# ===========================================================================
# Insertion
# ===========================================================================
# The front ends balance their clocks to the 5.1 ns insertion target, so the
# west port registers must see 4.6 to 5.1 ns at the slow corner. The trees
# alone reach about 3.2 ns there, and each root gets a chain of inverter
# pairs that makes up the rest for every register behind it. A pair of
# sg13g2_inv_4 adds about 72 ps, so 22 pairs put the registers near 4.85 ns.
set root_pairs 22
delay_clock_root u_clk.u_test_join.u_cell/Y sg13g2_inv_4 $root_pairs core_delay
delay_clock_root u_clk.u_ls_test_mux.u_cell/X sg13g2_inv_4 $root_pairs ls_delay

# In shift the mux arms' registers take clk_scan through their own test
# muxes, ahead of the root chains. Delay cells on that clk_scan input bring
# them level with the rest, so that the arms' outputs into clk_core
# synchronizers meet hold in shift. clk_scan is idle in the functional modes.
delay_clock_pins {u_clk.u_hs_fall_mux.u_cell/A1 u_clk.u_ls_fall_mux.u_cell/A1} sg13g2_dlygate4sd3_1 9 scan_arm_delay

# The clk_ls tree is built mostly ahead of the 169 stage's test mux, so in
# shift that stage's registers would lead the clk_core ones by about 3 ns.
# The counts leave them a little behind clk_core at both corners, where
# shift timing has 40 ns for setup but no margin for hold.
delay_clock_pins u_clk.u_ls_test_mux.u_cell/A1 sg13g2_dlygate4sd3_1 7 scan_ls_delay
global_connect
detailed_placement

# ===========================================================================
# Timing repair behind the tree
# ===========================================================================
set ::clock_tree_built 1
read_modes $sdc {wide nonly shift} set_sram_hold_margin
estimate_parasitics -placement
report_clock_skew -setup
report_slacks

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_clock_skew -setup
report_slacks
report_stage cts
save_stage cts
