# ---------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints resolved on the routed level
# ---------------------------------------------------------------------------
# BLOCK, SIGNOFF_MODE, SDC_OUT and the view SPEF of each corner (SPEF_slow,
# SPEF_fast) come from make.
source flow/$::env(BLOCK)/setup.tcl
open_stage eco
set_kit_wire_rc

# The port budgets count from the mean clock arrival at the port registers,
# so the extracted wires are read before the constraints.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}

# Read as sign-off reads it: scan_en held by case analysis, port drivers kept
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
read_checked_sdc $sdc

set resolved $::env(SDC_OUT).resolved
write_sdc -no_timestamp -digits 6 $resolved

# Banner and origin ahead of the written constraints
set name [file tail $::env(SDC_OUT)]
set rule [string repeat - 75]
set file [open $::env(SDC_OUT) w]
puts $file "# $rule"
puts $file "# $name : $design constraints of mode $mode"
puts $file "# $rule"
puts $file "# Written by scripts/handoff_sdc.tcl from $sdc with SIGNOFF_MODE=$mode"
puts $file "# on [file normalize $build/eco.odb]"
puts $file "# and its [join $corners { and }] extraction. Each port delay refers to the register"
puts $file "# nearest the mean clock arrival at those corners (-reference_pin). The"
puts $file "# constraints read no environment variable and source no helper."
set written [open $resolved]
puts -nonewline $file [read $written]
close $written
close $file
file delete $resolved
