# ---------------------------------------------------------------------------
# picture.tcl : the partition's ECO cells, highlighted
# ---------------------------------------------------------------------------
set ::env(CORNERS) slow
source flow/det_group/setup.tcl
read_kit_lef $macros
read_def $build/eco.def

# Area around the new logic and flops, with a margin of 40 um
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]] && ![string match {u_pick.mass_*} [$inst getName]]} continue
    lappend boxes [$inst getBBox]
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {expr {double($value) / $dbu}}]
puts "eco picture: [llength $boxes] cells in $area um"

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_pick.mass_* -highlight 1
# Wires and fill would hide the cells.
save_image -area $area -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build/eco_cells.png
