# ---------------------------------------------------------------------------
# floorplan.tcl : partition outline, pool SRAM row and west pins
# ---------------------------------------------------------------------------
source flow/det_group/setup.tcl

read_kit_lef $macros
read_verilog $netlist
link_design $design
set_kit_wire_rc
set_kit_dont_use
read_constraints $sdc
check_constraints

# ===========================================================================
# Outline
# ===========================================================================
set margin 3.78
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

# ===========================================================================
# Pool SRAMs
# ===========================================================================
# The three pool SRAMs stand in a row along the north edge, in R0, so that
# their pins on the bottom edge face the logic below. The row is centred and
# the SRAMs are 40 um apart.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set gap 40.0
set row_width [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $gap}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.42) * 0.42}]
set x [expr {round(($die_width - $row_width) / 2 / 0.48) * 0.48}]
foreach sram $srams {
    $sram setOrient R0
    $sram setLocation [expr {round($x * $dbu)}] [expr {round($sram_bottom * $dbu)}]
    $sram setPlacementStatus FIRM
    set x [expr {$x + $sram_width + $gap}]
}
check_macros R0

# Keep-out: no rows and no cells in the SRAM band or 10 um below it
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set keepout_bottom [expr {$sram_bottom - $halo}]
create_blockage -region [list 0 $keepout_bottom $die_width $die_height]

# ===========================================================================
# Pins
# ===========================================================================
# All pins face the top strip, on the west edge below the keep-out.
set pin_top [expr {floor($keepout_bottom - 5.0)}]
place_pins -hor_layers Metal3 -ver_layers Metal2 \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:$pin_top-$die_height

# ===========================================================================
# Scan flops
# ===========================================================================
swap_scan_flops scan_en
open_gates_in_test scan_mode

report_stage floorplan
save_stage floorplan
