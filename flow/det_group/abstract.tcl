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
read_sdc $sdc
estimate_parasitics -placement

file mkdir $build/abstract
write_timing_model -corner $corners -library_name ${design}_$corners $build/abstract/${design}_$corners.lib
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
