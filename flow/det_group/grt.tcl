# ---------------------------------------------------------------------------
# grt.tcl : partition global route, repair, antennas and fill
# ---------------------------------------------------------------------------
source flow/det_group/setup.tcl
open_stage cts
set_kit_wire_rc
set_kit_dont_use
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.10 $sram_clocks

# ===========================================================================
# Input diodes
# ===========================================================================
# The partition's abstract carries no antenna figures, so the top's long
# wires into its inputs are never judged against the gates behind them. A
# diode beside each input pin covers them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "clk_core"} continue
    set net [$bterm getNet]
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    [$diode findITerm A] connect $net
    set box [$bterm getBBox]
    $diode setLocation [expr {[$box xMax] + 2000}] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "grt: $diodes input diodes"
global_connect
detailed_placement

# ===========================================================================
# Global route
# ===========================================================================
# Metal2 and Metal3 carry the pin access and are eased most, which keeps
# the detailed route short on this kit.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# ===========================================================================
# Repair on global routes
# ===========================================================================
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# ===========================================================================
# Antennas and fill
# ===========================================================================
# Fill goes in before detailed routing, which then routes around it. Decap
# cells are left out, since they break Metal1 spacing on this kit.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies $supply_nets

estimate_parasitics -global_routing
report_clock_skew -setup
report_wns
report_tns
report_worst_slack -min
report_stage grt
save_stage grt
