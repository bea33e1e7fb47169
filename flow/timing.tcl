# ---------------------------------------------------------------------------
# timing.tcl : one mode and corner of a stage after the tree
# ---------------------------------------------------------------------------
# BLOCK, STAGE, SIGNOFF_MODE and CORNERS (one corner) come from make.
# scan_en is held by case analysis here, as sign-off holds it.
source flow/$::env(BLOCK)/setup.tcl
open_stage $::env(STAGE)
set_kit_wire_rc

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Wires from the global routes once they exist, extracted once routed
set stage $::env(STAGE)
if {$stage in {route eco}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $build/$stage.$corners.spef
    read_spef $build/$stage.$corners.spef
} elseif {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set report $build/$stage.$::env(SIGNOFF_MODE).$corners.timing
set file [open $report w]
puts $file [format "%-18s %10.3f" setup_wns_ns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts $file [format "%-18s %10.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-18s %10.3f" setup_slack_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-18s %10.3f" hold_slack_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "%-18s %10.3f" hold_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $file
report_clock_latency -clock clk_core -digits 3 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -fields {fanout cap slew} >> $report
puts [exec cat $report]
