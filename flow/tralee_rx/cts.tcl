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
# divider beside the bypass mux
set block [ord::get_db_block]
place_beside [$block findInst {u_clk.divider$_DFF_PP0_}] [$block findInst u_clk.u_ctl_mux.u_cell]
detailed_placement
build_clock_tree -no_gate_clones

# ===========================================================================
# Insertion
# ===========================================================================
# The front ends balance their clocks to the 5.1 ns insertion target, so the
# west port registers must see 4.6 to 5.1 ns at the slow corner. The trees
# alone reach about 3 ns there, and each root gets a chain of inverter pairs
# that makes up the rest for every register behind it. A pair of
# sg13g2_inv_4 adds 50 to 100 ps. With 19 pairs the 868 port registers sat
# at 4.31 to 4.35 ns, and 26 pairs put them at 4.71 ns at the tree stage, so
# clk_core gets 27. The 169 stage's tree is shorter and reaches its
# registers at 4.5 ns with 24 pairs on the derived outline, so its root
# gets 28.
#
# Plain pairs keep the clk_hs duty cycle to within 10 ps at the partition
# pins. The root net drives only the tree's first buffer and the clk_ctl
# branch buffer beside it: a long wire on it, as once to the divider, made
# the rising edge 40 ps later than the falling one there.
set core_cells [lrepeat 27 sg13g2_inv_4 sg13g2_inv_4]
set tree_root [delay_clock_root u_clk.u_test_join.u_cell/Y $core_cells core_delay]
delay_clock_root u_clk.u_ls_test_mux.u_cell/X [lrepeat 28 sg13g2_inv_4 sg13g2_inv_4] ls_delay

# The clk_ctl tree hangs behind the divider, which the tree had clocked from
# a clk_core leaf, so the clk_ctl registers came about 2 ns after the clk_core
# ones (6.5 to 6.7 ns). The divider and the shift input of the bypass mux
# take clk_core at the root of its tree instead, and the clk_ctl registers
# then land with the clk_core ones. A buffer beside the root drives the
# branch, since the wire from the root across the strip gave the divider's
# clock pin a 219 ps slew, and the divider sits beside the bypass mux, which
# stays near the clk_ctl registers.
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ctl_branch]
set branch_net [odb::dbNet_create $block ctl_branch_clock]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $tree_root
[$branch findITerm X] connect $branch_net
place_beside $branch [$block findInst u_clk.u_test_join.u_cell]
foreach pin [list [$block findITerm {u_clk.divider$_DFF_PP0_/CLK}] [$block findITerm u_clk.u_ctl_mux.u_cell/A1]] {
    if {$pin eq "NULL"} {
        error "clk_ctl branch pin not found"
    }
    $pin disconnect
    $pin connect $branch_net
}

# The divider's output is a clock net, which repairs leave alone, yet it
# also feeds ctl_phase and the next scan flop, whose clocks now come some
# 2.5 ns later. A buffer takes over those loads, so that hold can be
# repaired on them.
set divider_out [[[ord::get_db_block] findITerm {u_clk.divider$_DFF_PP0_/Q}] getNet]
set data_loads {}
foreach iterm [$divider_out getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "u_clk.u_ctl_mux.u_cell"} continue
    lappend data_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $data_loads -buffer_name divider_data -net_name divider_data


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
