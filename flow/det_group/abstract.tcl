# ---------------------------------------------------------------------------
# abstract.tcl : partition LEF and one corner's timing view
# ---------------------------------------------------------------------------
# CORNERS names exactly one corner: with several loaded, every view would
# carry the slow corner's clock-to-output and hide hold at the top.
source flow/det_group/setup.tcl
open_stage $::env(STAGE)
set_kit_wire_rc

# The view keeps both the functional and the scan arcs, and leaves out the
# port drivers, which would be counted into every arc.
set ::env(SIGNOFF_MODE) wide
set ::env(SCAN_ENABLE_FREE) 1
set ::env(SDC_NO_DRIVERS) 1
set stage $::env(STAGE)

# Behind the tree the view carries the clock latency that the top's tree
# balances to, with wires from the global routes or the extraction.
if {$stage eq "place"} {
    read_sdc $sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$stage in {route eco}} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
        write_spef $build/$stage.$corners.view.spef
        read_spef $build/$stage.$corners.view.spef
    } elseif {$stage eq "cts"} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

set views $build/abstract
if {[info exists ::env(VIEW_DIR)]} {
    set views $::env(VIEW_DIR)
}
file mkdir $views
write_timing_model -corner $corners -library_name ${design}_$corners $views/${design}_$corners.lib
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
