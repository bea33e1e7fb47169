# ---------------------------------------------------------------------------
# grt.tcl : top global route, repair, antennas and fill
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
open_stage cts
set_kit_wire_rc
set_kit_dont_use
set ::clock_tree_built 1
read_modes $sdc {wide nonly shift} set_sram_hold_margin

# ===========================================================================
# Diodes at the partitions
# ===========================================================================
# The partition's abstract carries no antenna figures, so wires into its
# inputs and from its outputs are never judged against the gates at their
# far ends. A diode goes beside each partition input, in the strip just
# west of the pin, and beside each gate that a partition output drives.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set strip_edge [expr {round(($strip_width - 5.0) * $dbu)}]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set places [list [list $strip_edge [$box yMin]]]
        } else {
            set places {}
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                lappend places [[$load getInst] getLocation]
            }
        }
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "grt: $diodes diodes at the partitions"
global_connect
detailed_placement

# ===========================================================================
# Global route
# ===========================================================================
# The strip is tall and narrow, so most of its traffic runs north and
# south. The partition's stronger easing of Metal2 and Metal3 left it
# without enough vertical tracks.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_slacks

# ===========================================================================
# Repair on global routes
# ===========================================================================
# Sign-off reads the routed top's slowest paths about as late as the global
# routes do, so these repairs keep a margin.
repair_on_global_routes 0.2

# ===========================================================================
# Antennas and fill
# ===========================================================================
repair_antennas_and_fill $supply_nets

estimate_parasitics -global_routing
report_clock_skew -setup
report_slacks
report_stage grt
save_stage grt
