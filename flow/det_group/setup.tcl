# ---------------------------------------------------------------------------
# setup.tcl : detector group partition settings
# ---------------------------------------------------------------------------

foreach part {kit stage checks scan tree route} {
    source flow/lib/$part.tcl
}

set design   det_group
set build    $::env(BLOCK_BUILD)
set netlist  $build/synth/synth.v
set sdc      constraints/det_group.sdc
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist}

# Outline derived from the first synthesis (plan, section 5)
set die_width   2935.0
set die_height   732.0

# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1
set signal_layers Metal2-Metal5
set supply_nets   {VDD VSS}

# Every stage starts from the libraries of both corners, unless a report
# asks for fewer.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
read_kit_liberty $corners $macros
