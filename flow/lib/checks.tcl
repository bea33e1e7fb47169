# ---------------------------------------------------------------------------
# checks.tcl : stops on illegal macros and unconnected supplies
# ---------------------------------------------------------------------------

# ===========================================================================
# Macros
# ===========================================================================
# Each block instance is placed and fixed, inside the core, on the
# manufacturing grid, in one of the given orientations, and overlaps no
# other.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is in [$inst getOrient], not in $orientations"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

# ===========================================================================
# Supplies
# ===========================================================================
# Every supply pin of every instance is on a net, and each supply net is one
# connected grid. Before placement only the grid itself can be judged.
proc check_supplies {nets {stage placed}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] unconnected supply pins, first: [lrange $faults 0 9]"
    }
    foreach net $nets {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}
