# ---------------------------------------------------------------------------
# pdn.tcl : partition grid, Metal1 rails to TopMetal1 pins
# ---------------------------------------------------------------------------
source flow/det_group/setup.tcl
open_stage floorplan

# ===========================================================================
# Supply nets
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Cell grid
# ===========================================================================
# Metal1 rails meet the upright TopMetal1 straps, which are the partition's
# supply pins; the top's TopMetal2 grid lands on them.
define_pdn_grid -name cells -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid cells -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid cells -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid cells -layers {Metal1 TopMetal1}

# ===========================================================================
# SRAM grid
# ===========================================================================
# The SRAMs' supply pins run upright on Metal4 (VDD! at the bottom edge,
# VDDARRAY! above it, VSS! full height), so flat Metal5 straps 10 um apart
# cross every one of them and carry them up to TopMetal1.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
check_supplies $supply_nets floorplan

save_stage pdn
