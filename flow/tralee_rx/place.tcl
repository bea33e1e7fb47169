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
# The strip's rows are about 45% full. A lower density and the router's
# estimate keep the vertical traffic between the partitions and the north
# corner out of crowded spots.
#
# The core reset reaches about 2,800 pins across the strip and the four
# partitions. It is kept whole through the timing-driven placement and then
# gets a balanced tree of its own, since chains of repair buffers made its
# release miss recovery by several ns.
set_routing_layers -signal $signal_layers
set reset_net [get_nets [[[[ord::get_db_block] findITerm u_det0/rst_core_n] getNet] getName]]
set_dont_touch $reset_net
global_placement -timing_driven -routability_driven -density 0.50

# ===========================================================================
# Scan chains
# ===========================================================================
stitch_scan_chains
global_connect
check_constraints

# Each lockup latch's output net was made under the latch's own name, which
# a netlist reader refuses as a signal and a cell of one name.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set out [[$inst findITerm Q] getNet]
    if {$out ne "NULL" && [$out getName] eq [$inst getName]} {
        $out rename [$inst getName]_q
    }
}

# ===========================================================================
# Core reset tree
# ===========================================================================
unset_dont_touch $reset_net
clock_tree_synthesis -clk_nets [get_full_name $reset_net] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8
global_connect

# ===========================================================================
# Repair and legalization
# ===========================================================================
# Every switching port gets its own buffer, so that the port's load and
# drive stay apart from the logic behind it.
buffer_ports

# scan_mode is constant in every mode, so its case analysis hides the net's
# slew from repair, yet it reaches every clock gate, SRAM wrapper and
# partition. It is released for the design repair below.
unset_case_analysis [get_ports scan_mode]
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
