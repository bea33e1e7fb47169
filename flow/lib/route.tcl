# ---------------------------------------------------------------------------
# route.tcl : repair, fill and extraction steps of both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Margins and reports
# ===========================================================================
# SRAM clock pins get extra hold margin, as the kit's memories need it.
proc set_sram_hold_margin {} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "name == A_CLK || name == B_CLK"]
    set_clock_uncertainty -hold 0.10 $pins
}

proc report_slacks {} {
    report_wns
    report_tns
    report_worst_slack -min
}

# ===========================================================================
# Global routes
# ===========================================================================
proc repair_on_global_routes {{setup_margin 0.0}} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
}

# Fill goes in before detailed routing, which then routes around it. Decap
# cells are left out, since they break Metal1 spacing on this kit.
proc repair_antennas_and_fill {supply_nets} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    check_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_supplies $supply_nets
}

# ===========================================================================
# Routed wires
# ===========================================================================
proc extract_routes {} {
    global build corners kit_platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $build/route.spef
    foreach corner $corners {
        read_spef -corner $corner $build/route.spef
    }
}

# The routed wires add load: a driver can pass its capacitance limit (300 fF
# at the slow corner) where the global routes had kept it under. Sign-off
# takes the slow corner at 1.12 times the nominal capacitance that this
# extraction gives, hence the margins. The changed nets are routed again.
proc repair_routes {repairs} {
    global build
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin 15 -slew_margin 15
    foreach repair $repairs {
        repair_timing -$repair -${repair}_margin [dict get {setup 0.0 hold 0.05} $repair]
    }
    detailed_placement
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
}
