# ---------------------------------------------------------------------------
# eco.tcl : violation checks and repairs on a routed database
# ---------------------------------------------------------------------------

# Kinds of violation, in the order of the check files
set eco_kinds {setup hold max_slew max_capacitance max_fanout drc}

# Setup slack that an endpoint must keep to pass, over the flow's own
# extraction. A level sets it where sign-off reads its paths slower.
set eco_setup_margin 0.0

# ===========================================================================
# Checks
# ===========================================================================
# One corner a session, every mode as a scene of its own, with the routed
# extraction and without the extra SRAM hold margin of the repairs, as
# flow/timing.tcl times a stage. A check file holds the worst slacks and the
# number of failing endpoints, pins and markers of each kind. Setup fails
# below the level's margin.
proc eco_check {stage modes out} {
    global build sdc corners signal_layers eco_setup_margin
    if {[llength $corners] != 1} {
        error "eco_check times one corner a session, not $corners"
    }
    open_stage $stage
    set_kit_wire_rc
    set ::clock_tree_built 1
    read_modes $sdc $modes
    read_spef $build/$stage.spef

    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_count [sta::endpoint_violation_count max]
    if {$eco_setup_margin > 0.0} {
        set setup_count [llength [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    set counts [dict create \
        setup           $setup_count \
        hold            [sta::endpoint_violation_count min] \
        max_slew        [sta::max_slew_violation_count] \
        max_capacitance [sta::max_capacitance_violation_count] \
        max_fanout      [sta::max_fanout_violation_count]]

    set_routing_layers -signal $signal_layers
    drt::check_drc -output_file [file rootname $out].drc.rpt
    dict set counts drc [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]

    set file [open $out w]
    puts $file [format "%-18s %10s" corner $corners]
    puts $file [format "%-18s %10s" modes [join $modes ,]]
    puts $file [format "%-18s %10.3f" setup_margin_ns $eco_setup_margin]
    puts $file [format "%-18s %10.3f" setup_slack_ns $setup_slack]
    puts $file [format "%-18s %10.3f" hold_slack_ns $hold_slack]
    dict for {kind count} $counts {
        puts $file [format "%-18s %10d" $kind $count]
    }
    close $file
    puts [exec cat $out]

    if {[dict get $counts setup]} {
        report_check_types -max_delay -violators -digits 3
        report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
    if {[dict get $counts hold]} {
        report_check_types -min_delay -violators -digits 3
        report_checks -path_delay min -fields {fanout cap slew} -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Violation counts of every kind, summed over the check files of a stage
proc eco_read_checks {files} {
    global eco_kinds
    set totals {}
    foreach kind $eco_kinds {
        dict set totals $kind 0
    }
    foreach path $files {
        set file [open $path]
        set text [read $file]
        close $file
        foreach kind $eco_kinds {
            if {![regexp -line "^$kind\\s+(\\d+)\$" $text -> count]} {
                error "$path has no count of $kind"
            }
            dict incr totals $kind $count
        }
    }
    return $totals
}

# ===========================================================================
# Snapshots of placement and connections
# ===========================================================================
# Instance name to master, origin, orientation and placement status
proc eco_placement {} {
    set placement {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placement [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $placement
}

# Signal net name to its sorted pins
proc eco_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# ===========================================================================
# Repair
# ===========================================================================
# Only the kinds that fail are repaired. Unchanged cells are locked while
# new and resized cells are legalized, so that only these move. The wires
# of every net whose pins changed or moved are then removed and routed
# again. Fill goes in before the detailed route, as in the routed stage.
proc eco_repair {failing hold_margin} {
    global build signal_layers eco_setup_margin
    set block [ord::get_db_block]

    remove_fillers
    set placement_before [eco_placement]
    set connections_before [eco_connections]

    # Repairs on incremental global routes, on the level's signal layers
    set_routing_layers -signal $signal_layers
    global_route -start_incremental
    if {[dict get $failing max_slew] || [dict get $failing max_capacitance] || [dict get $failing max_fanout]} {
        repair_design -cap_margin 15 -slew_margin 15
    }
    if {[dict get $failing setup]} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[dict get $failing hold]} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Legalize new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placement_before $name]} continue
        lassign [dict get $placement_before $name] master origin orient status
        if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        if {[dict exists $placement_before $name]
            && [lrange [dict get $placement_before $name] 0 2] eq $now} continue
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
    puts "eco: cell count changed by [expr {[llength [$block getInsts]] - [dict size $placement_before]}],\
        [dict size $touched] nets touched, $rewired wires removed"
    global_route -end_incremental

    # Fill and detailed route. Where the route of the touched nets does not
    # close, every signal wire goes and the die is routed again on the
    # global routes.
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    set left [eco_route_violations $build/eco_drc.rpt]
    puts "eco: detailed route of the touched nets left $left violations"
    if {$left} {
        set removed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
        detailed_route -output_drc $build/eco_drc.rpt -verbose 1
        puts "eco: detailed route of all $removed nets left [eco_route_violations $build/eco_drc.rpt] violations"
    }
}

# Violations in a report of the detailed route
proc eco_route_violations {path} {
    set file [open $path]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# The stage's own extraction, read back for the checks that follow
proc eco_extract {} {
    global build kit_platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
}

# ===========================================================================
# Pass-through
# ===========================================================================
# With no violation the routed files become the stage's own. They are copied
# by cp, since Tcl's file copy keeps the routed files' times and make would
# then find the copies older than the check files.
proc eco_write_through {} {
    global build
    foreach suffix {odb def v spef} {
        exec cp -f $build/route.$suffix $build/eco.$suffix
    }
    puts "eco: no change needed, route written through unchanged as eco"
}

# ===========================================================================
# Stage
# ===========================================================================
# ECO_STEP check times one corner (CORNERS) of the stage ECO_STAGE. ECO_STEP
# repair reads the check files of route (ECO_CHECKS) and writes eco.
proc eco_stage {modes} {
    global build sdc supply_nets
    if {$::env(ECO_STEP) eq "check"} {
        eco_check $::env(ECO_STAGE) $modes $::env(ECO_CHECK_FILE)
        return
    }
    set failing [eco_read_checks $::env(ECO_CHECKS)]
    set violations [tcl::mathop::+ {*}[dict values $failing]]
    if {$violations == 0} {
        eco_write_through
        return
    }
    puts "eco: $violations violations ($failing), repairing"
    open_stage route
    set_kit_wire_rc
    set_kit_dont_use
    set ::clock_tree_built 1
    read_modes $sdc $modes set_sram_hold_margin
    read_spef $build/route.spef

    # A small hold margin over zero, as on the routed stage
    eco_repair $failing 0.05

    check_antennas -report_file $build/eco_antenna.rpt
    check_placement
    check_supplies $supply_nets
    report_stage eco
    save_stage eco

    # The extraction is written last, so that make finds it the newest
    eco_extract
    report_slacks
}
