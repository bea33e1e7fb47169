# ---------------------------------------------------------------------------
# setup.tcl : receiver top level settings
# ---------------------------------------------------------------------------

foreach part {kit stage checks scan tree route} {
    source flow/lib/$part.tcl
}

set design     tralee_rx
set build      $::env(BLOCK_BUILD)
set netlist    $build/synth/synth.v
set sdc        constraints/tralee_rx.sdc
set macros     {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition  det_group
set views      $::env(PARTITION_VIEWS)

# Outline derived from the first synthesis (plan, section 5)
set die_width    3970.0
set die_height   3055.0
set strip_width   990.0

# Signals on Metal1 to TopMetal1, the SoC grid on TopMetal2
set signal_layers Metal2-TopMetal1
set supply_nets   {VDD VSS}

# Every stage starts from the libraries of both corners, unless a report
# asks for fewer. The partition stands as its own views, one per corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set partition_libs {}
foreach corner $corners {
    dict set partition_libs $corner $views/${partition}_$corner.lib
}
read_kit_liberty $corners $macros $partition_libs
