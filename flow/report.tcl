# ---------------------------------------------------------------------------
# report.tcl : one mode's timing of a saved stage, slow corner
# ---------------------------------------------------------------------------
# BLOCK, STAGE and SIGNOFF_MODE come from make. The stage is read from its
# DEF, so that the same timer as sign-off's reads the constraints.
set ::env(CORNERS) slow
source flow/$::env(BLOCK)/setup.tcl
set block_lefs {}
if {[info exists partition]} {
    set block_lefs [list $views/$partition.lef]
}
read_kit_lef $macros $block_lefs
read_def $build/$::env(STAGE).def
set_kit_wire_rc
read_sdc $sdc
estimate_parasitics -placement

set report $build/$::env(STAGE).$::env(SIGNOFF_MODE).timing
set file [open $report w]
puts $file [format "%-18s %10.3f" setup_wns_ns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts $file [format "%-18s %10.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-18s %10.3f" setup_slack_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-18s %10.3f" hold_slack_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
check_setup >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $report
puts [exec cat $report]
