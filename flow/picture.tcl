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

# Supply nets hide the cells, so they stay out of the picture. Cells are
# drawn only from about one pixel a micron upwards.
save_image -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$::env(STAGE).png
