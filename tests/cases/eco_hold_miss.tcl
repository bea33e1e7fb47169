# ---------------------------------------------------------------------------
# eco_hold_miss.tcl : routed partition with its longest delay cells removed
# ---------------------------------------------------------------------------
# The sg13g2_dlygate4sd3_1 cells that hold repair put into the routed
# partition are taken out, except where one drives a port, and their loads
# are joined to their input nets. These nets are routed again, so the copy
# in ECO_DEMO_OUT is wired whole and fails hold at both corners.
source flow/det_group/setup.tcl
open_stage route
set_kit_wire_rc
set_kit_dont_use
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) wide
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/route.spef
puts "plant: hold slack before [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Delay cells out, loads onto the input net
set block [ord::get_db_block]
global_route -start_incremental
set joined {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
    if {![string match hold* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set joined [$input getName] $input
}
dict for {name net} $joined {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers
detailed_route -verbose 1

set out $::env(ECO_DEMO_OUT)
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# The extraction is written last, so that make finds it the newest
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
puts "plant: [dict size $joined] delay cells removed, hold slack after\
    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    [sta::endpoint_violation_count min] endpoints failing"
