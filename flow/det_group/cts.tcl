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
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer
# drives more than 8 sinks. TREE_OPTIONS carries the layout tool's own skew
# bound, which keeps the builder from spending skew on timing that the port
# budgets and the top's balance cannot take.
set tree_options {}
if {[info exists ::env(TREE_OPTIONS)]} {
    set tree_options $::env(TREE_OPTIONS)
}
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 {*}$tree_options

# A clock gate with a handful of registers can be left without a buffer,
# which sign-off counts as no tree. Each such gate gets one leaf buffer.
set bare 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    set registers [lmap iterm [$net getITerms] {
        expr {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {![llength $registers]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name [$inst getName]_leaf -net_name [$inst getName]_leaf
    incr bare
}
puts "cts: $bare clock gates given a leaf buffer"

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
report_wns
report_tns
report_worst_slack -min

# ===========================================================================
# Setup and hold repair
# ===========================================================================
# Hold is repaired at both corners in one session. The SRAM inputs keep
# 0.1 ns of hold in hand, twice the registers' margin, as this kit's SRAMs
# are known to need. The extra margin is set as uncertainty at their clock
# pins, so that it reaches no other check.
set hold_margin 0.05
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.10 $sram_clocks

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_clock_skew -setup
report_wns
report_tns
report_worst_slack -min
report_stage cts
save_stage cts
