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
set block [ord::get_db_block]

# The kit cells of the clock unit keep the sizes that the RTL gives them,
# since the mux stages were chosen so that their rise and fall differences
# cancel. In run R9 the tree and its repairs had made five of them smaller.
# They are released only while the branches below are wired to them.
set clock_cells [get_cells [lmap inst [$block getInsts] {
    expr {[string match u_clk.*.u_cell [$inst getName]] ? [$inst getName] : [continue]}
}]]
set_dont_touch $clock_cells

# divider beside the bypass mux
place_beside [$block findInst {u_clk.divider$_DFF_PP0_}] [$block findInst u_clk.u_ctl_mux.u_cell]
detailed_placement
build_clock_tree -no_gate_clones

# ===========================================================================
# Partition clock pins
# ===========================================================================
# The tree builder gives each partition pin a leaf buffer of its own, but
# sizes and places it for latency alone. Run R9 had an sg13g2_buf_4 28 um
# from u_det2's pin and an sg13g2_buf_8 about 85 um from each other pin.
# sg13g2_buf_4 delays a rising edge 20 to 30 ps more than a falling one at
# the slow corner, so u_det2's high phase lost 30 ps. Every partition pin
# therefore gets the same leaf, an sg13g2_buf_8 that drives that pin alone,
# at the same spot in the strip beside it.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_offset [expr {round(25.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == clk_core"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[llength [[$iterm getNet] getITerms]] > 2} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
            -buffer_name [[$iterm getInst] getName]_clock -net_name [[$iterm getInst] getName]_clock
    }
    set leaf [[net_driver [$iterm getNet]] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        error "[get_full_name $pin] is driven by [$leaf getName], no buffer"
    }
    $leaf swapMaster $leaf_master
    set box [$iterm getBBox]
    $leaf setLocation [expr {[$box xMin] - $leaf_offset}] [$box yCenter]
    set_dont_touch [list [$leaf getName]]
}

unset_dont_touch $clock_cells

# ===========================================================================
# Mux arm enables
# ===========================================================================
# Each arm's enable comes from a register some way off, with an edge of
# about 0.2 ns at the gate. The timer gives the gate's output the slowest
# slew of both its inputs, which widened the spread of early and late clock
# edges behind it by some 25 ps. Each enable gets a buffer beside its gate.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach gate {u_clk.u_hs_gate.u_cell u_clk.u_ls_gate.u_cell} {
    lassign [[$block findInst $gate] getLocation] x y
    set driver [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate/B] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [lindex [split $gate .] 1]_enable -net_name [lindex [split $gate .] 1]_enable]
    set_dont_touch $driver
}

# ===========================================================================
# Insertion
# ===========================================================================
# The front ends balance their clocks to the 5.1 ns insertion target, so the
# west port registers must see 4.6 to 5.1 ns at the slow corner. The trees
# alone reach about 3 ns there, and each root gets a chain of inverter pairs
# that makes up the rest for every register behind it. The tree's own
# latency moved by 0.45 ns between two placements of one netlist, so each
# chain is as long as the port registers of its stream need to reach 5.0 ns
# at the tree stage, 5.25 ns of late arrival under the derate, since the
# extracted routes have come 0.05 to 0.33 ns earlier. A pair of sg13g2_inv_4
# adds about 80 ps of late arrival at the slow corner.
#
# Plain pairs keep the clk_hs duty cycle to within 10 ps at the partition
# pins. The root net drives only the tree's first buffer and the branch
# buffers of clk_ctl and clk_core_out beside it: a long wire on it, as once
# to the divider, made the rising edge 40 ps later than the falling one
# there.
set late_aim 5.25
set pair_delay 0.080

# Mean late arrival at the clock pins of the registers that ports reach first
proc port_register_arrival {ports} {
    set cells [lmap cell [get_fanout -from [get_ports $ports] -endpoints_only -only_cells] {
        expr {[get_full_name $cell] eq "" ? [continue] : $cell}
    }]
    set arrivals [lmap pin [get_pins -of_objects $cells] {
        expr {[get_property $pin is_register_clock] ? [get_property $pin arrival_max_rise] : [continue]}
    }]
    if {![llength $arrivals]} {
        error "no registers behind $ports"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc chain_pairs {ports} {
    global late_aim pair_delay
    set pairs [expr {max(0, round(($late_aim - [port_register_arrival $ports]) / $pair_delay))}]
    puts "tree: $pairs pairs for the registers behind $ports"
    return $pairs
}

estimate_parasitics -placement
set core_pairs [chain_pairs {s868_tdata* s868_tvalid}]
set ls_pairs [chain_pairs {s169_tdata* s169_tvalid}]
set tree_root [delay_clock_root u_clk.u_test_join.u_cell/Y [lrepeat $core_pairs sg13g2_inv_4 sg13g2_inv_4] core_delay]
delay_clock_root u_clk.u_ls_test_mux.u_cell/X [lrepeat $ls_pairs sg13g2_inv_4 sg13g2_inv_4] ls_delay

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

# ===========================================================================
# Forwarded clock
# ===========================================================================
# clk_core_out was a leaf of the top's register tree, whose first buffer
# and leaves are mostly sg13g2_buf_4. Each of those, and the port's own
# sg13g2_buf_4, delays a rising edge 20 to 30 ps more than a falling one at
# the slow corner, so the port's high phase was 4.24 ns in run R9. The port
# buffer takes clk_core at the root of its tree instead, through a branch
# of its own: a small sg13g2_buf_2 on the root net, which adds little load
# there, sg13g2_buf_16 repeaters no more than 600 um apart from the root to
# the port buffer, and pairs of sg13g2_inv_4 beside it, which bring it
# level with the north port registers as the leaf did. The output buffer
# behind it becomes an sg13g2_buf_8. The repeaters and the output buffer
# each delay a falling edge a few ps more than a rising one, which makes up
# for the port buffer.
set out_buffer [$block findInst u_clk.u_core_out_buf.u_cell]
set out_pin [$out_buffer findITerm A]
$out_pin disconnect
lassign [[$block findInst u_clk.u_test_join.u_cell] getLocation] root_x root_y
lassign [$out_buffer getLocation] out_x out_y
set segments [expr {int(ceil((abs($out_x - $root_x) + abs($out_y - $root_y)) / (600.0 * $dbu)))}]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] core_out_tap]
set net [odb::dbNet_create $block core_out_tap_net]
$net setSigType CLOCK
[$tap findITerm A] connect $tree_root
[$tap findITerm X] connect $net
place_beside $tap [$block findInst u_clk.u_test_join.u_cell]
set_dont_touch [list [$tap getName]]
for {set step 0} {$step <= $segments} {incr step} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_out_repeater_$step]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block core_out_repeater_net_$step]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    $repeater setLocation [expr {round($root_x + ($out_x - $root_x) * $step / double($segments))}] \
        [expr {round($root_y + ($out_y - $root_y) * $step / double($segments))}]
    $repeater setPlacementStatus PLACED
    set_dont_touch [list [$repeater getName]]
}
$out_pin connect $net
delay_clock_root core_out_repeater_$segments/X [lrepeat 16 sg13g2_inv_4 sg13g2_inv_4] core_out_delay
set out_port_buffer [[net_driver [[$block findBTerm clk_core_out] getNet]] getInst]
if {$out_port_buffer ne $out_buffer} {
    $out_port_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    set_dont_touch [list [$out_port_buffer getName]]
}
foreach inst [$block getInsts] {
    if {[string match core_out_delay_* [$inst getName]]} {
        set_dont_touch [list [$inst getName]]
    }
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
set_dont_touch $clock_cells
set ::clock_tree_built 1
read_modes $sdc {wide nonly shift} set_sram_hold_margin
estimate_parasitics -placement
report_clock_skew -setup
report_slacks

# The global routes read the slowest paths far later than the placement
# estimate, and the routed die at sign-off later again, so setup is
# repaired to a wide margin while the tree still leaves room to move.
repair_timing -setup -setup_margin 0.6
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement
check_supplies $supply_nets

estimate_parasitics -placement
report_clock_skew -setup
report_slacks
report_stage cts
save_stage cts
