# ---------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# ---------------------------------------------------------------------------
# BLOCK and STAGE come from make; OpenROAD reads the stage's DEF.
set ::env(CORNERS) slow
source flow/$::env(BLOCK)/setup.tcl
set block_lefs {}
if {[info exists partition]} {
    set block_lefs [list $views/$partition.lef]
}
read_kit_lef $macros $block_lefs
read_def $build/$::env(STAGE).def

save_image -resolution [expr {$die_width / 1600.0}] $build/$::env(STAGE).png
