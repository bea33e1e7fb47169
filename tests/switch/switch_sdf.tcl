# ---------------------------------------------------------------------------
# switch_sdf.tcl : delays of one level and corner for the switching run
# ---------------------------------------------------------------------------
# BLOCK, STAGE, CORNERS (one corner), SDF_FILE, SPEF_FILE, NETLIST_FILE and
# SDF_OPTIONS come from make. The netlist is written beside the SDF, so
# that both come from the same database even while the stage is rebuilt.
source flow/$::env(BLOCK)/setup.tcl
open_stage $::env(STAGE)
set_kit_wire_rc

# Wide mode constraints, for the port drivers and loads
set stage $::env(STAGE)
set ::env(SIGNOFF_MODE) wide
set ::env(SCAN_ENABLE_FREE) 1
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# Wires from the extraction once routed, from the placement before
if {$stage in {route eco}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

write_verilog $::env(NETLIST_FILE)
write_sdf -corner $::env(CORNERS) -divider . -digits 4 {*}$::env(SDF_OPTIONS) $::env(SDF_FILE)
