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
set_sram_hold_margin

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
report_slacks

# ===========================================================================
# Repair on global routes
# ===========================================================================
repair_on_global_routes

# ===========================================================================
# Antennas and fill
# ===========================================================================
repair_antennas_and_fill $supply_nets

estimate_parasitics -global_routing
report_clock_skew -setup
report_slacks
report_stage grt
save_stage grt
