# ---------------------------------------------------------------------------
# pdn.tcl : strip grid and the SoC grid over the partitions
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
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
# Strip grid and SoC grid
# ===========================================================================
# The strip has the partitions' grid: Metal1 rails under upright TopMetal1
# straps, here only across the strip's width. Flat TopMetal2 straps span the
# whole die; they are the top's supply pins and land on the strip's and the
# partitions' TopMetal1.
set strap_pitch 50.0
define_pdn_grid -name cells -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid cells -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid cells -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset 10.0 \
    -number_of_straps [expr {int($strip_width / $strap_pitch)}]
add_pdn_stripe -grid cells -layer TopMetal2 -width 6.0 -pitch $strap_pitch -offset 20.0 -extend_to_boundary
add_pdn_connect -grid cells -layers {Metal1 TopMetal1}
add_pdn_connect -grid cells -layers {TopMetal1 TopMetal2}

# ===========================================================================
# SRAM grid
# ===========================================================================
# As in the partition: flat Metal5 straps across the SRAMs' upright Metal4
# supply pins, up to the strip's TopMetal1.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# ===========================================================================
# Partitions
# ===========================================================================
# Each partition's TopMetal1 supply pins meet the TopMetal2 straps above.
define_pdn_grid -name partitions -macro -cells [list $partition] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_supplies $supply_nets floorplan

save_stage pdn
