# ---------------------------------------------------------------------------
# eco_edit.tcl : netlist edit, placement and routing of a functional ECO
# ---------------------------------------------------------------------------

# ===========================================================================
# Scan chains
# ===========================================================================
# New flops go into the chain right behind their clock mate, in order, so
# that each chain grows by the new flops of its mates only.
proc eco_chain_successor {q_net} {
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$q_net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set next [eco_chain_successor [[[$iterm getInst] findITerm X] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc eco_stitch {mates limit} {
    set block [ord::get_db_block]
    set by_mate {}
    dict for {name mate} $mates {
        dict lappend by_mate $mate $name
    }
    dict for {mate names} $by_mate {
        set mate_q [[[$block findInst $mate] findITerm Q] getNet]
        set successor [eco_chain_successor $mate_q]
        if {$successor eq ""} {
            error "ECO: the scan chain behind $mate has no successor"
        }
        set link [$successor getNet]
        $successor disconnect
        set previous $link
        foreach name $names {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        $successor connect $previous
        puts "eco: [llength $names] flops behind $mate, before [[$successor getInst] getName]"
    }
    eco_check_chains $limit
}

# Every chain from a scan_in port is followed to its end and counted.
proc eco_check_chains {limit} {
    set block [ord::get_db_block]
    set longest 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        while {1} {
            set next [eco_chain_successor $net]
            if {$next eq ""} break
            incr length
            if {$length > 4 * $limit} {
                error "ECO: chain from [$bterm getName] does not end"
            }
            set net [[[$next getInst] findITerm Q] getNet]
        }
        set longest [expr {max($longest, $length)}]
    }
    if {$longest > $limit} {
        error "ECO: a scan chain holds $longest flops, over $limit"
    }
    puts "eco: longest scan chain $longest flops"
}

# ===========================================================================
# Clock leaves
# ===========================================================================
# A new flop takes the nearest leaf of its mate's tree that drives fewer
# loads than the fanout limit. Leaves of one tree share the name of the
# mate's leaf driver up to its number.
proc eco_clock_leaves {new_insts fanout_limit} {
    set block [ord::get_db_block]
    foreach inst $new_insts {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set mate_net [$clock getNet]
        set driver ""
        foreach iterm [$mate_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clkbuf_leaf_\d+(_.*)$} [$driver getName] -> tail]} {
            error "ECO: the clock of [$inst getName] comes from no tree leaf"
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach leaf [$block getInsts] {
            if {![regexp {^clkbuf_leaf_\d+(_.*)$} [$leaf getName] -> leaf_tail] || $leaf_tail ne $tail} continue
            set net [[$leaf findITerm X] getNet]
            if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "ECO: no leaf clkbuf_leaf_*$tail has room for [$inst getName]"
        }
        $clock disconnect
        $clock connect $best
    }
}

# ===========================================================================
# Placement
# ===========================================================================
# A new cell starts at the mean of the placed pins that it connects to. The
# cells of the start are locked while the new ones are legalized, so that
# only new cells move.
proc eco_place {insts} {
    set placed {}
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed [$neighbour getName]]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} continue
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
    foreach inst $insts {
        if {![dict exists $placed [$inst getName]]} {
            error "ECO: [$inst getName] connects to nothing placed"
        }
    }
}

# Locks every placed cell but the new ones, and returns their statuses
proc eco_lock_start {new_insts} {
    set fresh {}
    foreach inst $new_insts {
        dict set fresh [$inst getName] 1
    }
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $fresh [$inst getName]]} continue
        dict set statuses [$inst getName] $inst
        dict lappend statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc eco_unlock_start {statuses} {
    dict for {name entry} $statuses {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

proc eco_legalize {new_insts} {
    set statuses [eco_lock_start $new_insts]
    detailed_placement
    eco_unlock_start $statuses
}

# Start cells that moved or changed their master, by the snapshot before
proc eco_moved {before} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master origin orient
        if {$master ne [[$inst getMaster] getName] || $origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
            if {$moved < 20} {
                puts "eco: moved $name $master $origin -> [[$inst getMaster] getName] [$inst getOrigin]"
            }
            incr moved
        }
    }
    return $moved
}

# ===========================================================================
# Edit
# ===========================================================================
# The plan removes the old logic and wires in the new. The wires of every
# net whose pins changed or moved are removed and routed again, and fill
# and the detailed route follow as in the routed stage.
proc eco_edit {plan chain_limit modes} {
    global build signal_layers supply_nets sdc
    set block [ord::get_db_block]

    remove_fillers
    set before [eco_placement]
    set connections_before [eco_connections]
    global_route -start_incremental

    # netlist edit
    set ::eco_scan_mates {}
    uplevel #0 [list source $plan]
    set new_insts $::eco_new_insts
    if {[dict size $::eco_scan_mates]} {
        eco_stitch $::eco_scan_mates $chain_limit
    }
    global_connect

    # nets of the old logic that nothing connects to any more
    set emptied 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
        odb::dbNet_destroy $net
        incr emptied
    }
    puts "eco: $emptied nets left without pins removed"

    # placement of the new cells only, and the new flops' clock leaves
    eco_place $new_insts
    eco_legalize $new_insts
    eco_clock_leaves $new_insts 8

    # Timing of the new logic on estimated wires. Cells of the start are
    # kept as they are, so repair can only size new cells and add buffers.
    set fresh {}
    foreach inst $new_insts {
        dict set fresh [$inst getName] 1
    }
    set ::clock_tree_built 1
    read_modes $sdc $modes set_sram_hold_margin
    set statuses [eco_lock_start $new_insts]
    set kept {}
    dict for {name entry} $statuses {
        set inst [lindex $entry 0]
        if {[$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    set_dont_touch [get_cells *]
    set patterns {}
    foreach name [dict keys $fresh] {
        dict set patterns [regsub {\[.*$} $name *] 1
    }
    foreach pattern [dict keys $patterns] {
        unset_dont_touch [get_cells $pattern]
    }
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    repair_design -cap_margin 15 -slew_margin 15
    repair_timing -setup -setup_margin 0.5 -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin 0.05 -skip_cell_moves
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set new_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new_insts $inst
        }
    }
    eco_legalize $new_insts
    eco_unlock_start $statuses
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min

    set moved [eco_moved $before]
    if {$moved} {
        error "ECO: $moved cells of the start moved"
    }

    # nets whose pins changed or moved
    set touched {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name pins} [eco_connections] {
        if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    set rewired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    global_route -end_incremental

    set added [expr {[llength $new_insts]}]
    puts "eco: cells added $added, cells removed $::eco_removed, cells moved $moved,\
        nets rerouted [dict size $touched] ($rewired had wires)"

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_supplies $supply_nets
    set_routing_layers -signal $signal_layers
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
    check_antennas -report_file $build/route_antenna.rpt

    set file [open $build/eco_edit.summary w]
    puts $file [format "%-16s %8d" cells_added $added]
    puts $file [format "%-16s %8d" cells_removed $::eco_removed]
    puts $file [format "%-16s %8d" cells_moved $moved]
    puts $file [format "%-16s %8d" nets_rerouted [dict size $touched]]
    close $file
}
