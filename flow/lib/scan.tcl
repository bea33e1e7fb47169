# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chain_limit 500

# The net on a flop's Q, made if the RTL leaves Q unread
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
    }
    return [$iterm getNet]
}

# ===========================================================================
# Swap
# ===========================================================================
# Run before placement and the power grid: OpenROAD's own scan_replace
# crashes on IHP once the grid is built. The twin has two more pins, so each
# flop is made anew under its own name. Each scan input holds its own output
# until the chains are stitched, so no input floats.
proc swap_scan_flops {enable_port} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} continue
        set twin [$db findMaster [dict get $scan_twins $plain]]
        set name [$inst getName]
        set pins [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [$iterm getNet]]} }]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach pin $pins {
            [$inst findITerm [lindex $pin 0]] connect [lindex $pin 1]
        }
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect [output_net $inst]
        incr swapped
    }
    set left [lmap inst [$block getInsts] { expr {[string match sg13g2_df* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
    if {[llength $left]} {
        error "[llength $left] flops have no scan twin, first [lindex $left 0]"
    }
    puts "scan: $swapped flops swapped"
}

# Clock gates pass the clock while scan_mode is high, so that every flop
# shifts. Synthesis leaves their test enable tied low.
proc open_gates_in_test {mode_port} {
    set block [ord::get_db_block]
    set mode [[$block findBTerm $mode_port] getNet]
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set pin [$inst findITerm SCE]
        $pin disconnect
        $pin connect $mode
        incr gates
    }
    remove_dead_drivers
    puts "scan: $gates clock gates open in test"
}

# ===========================================================================
# Stitching
# ===========================================================================
# New cells start on a neighbour's spot; detailed placement finds them room.
proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The level's own chains use the scan_in ports that drive nothing yet and the
# scan_out ports that a constant drives, maybe through buffers that repair
# put in. Chains of partitions go straight to their own ports.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driven_by_constant {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc free_scan_ports {} {
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && ![llength [$net getITerms]]} {
            dict set inputs $index $net
        }
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [driven_by_constant $net]} {
            dict set outputs $index $net
        }
    }
    set indexes [lsort -integer [dict keys $inputs]]
    if {$indexes ne [lsort -integer [dict keys $outputs]] || ![llength $indexes]} {
        error "scan ports do not pair: in [dict keys $inputs], out [dict keys $outputs]"
    }
    return [lmap index $indexes { list $index [dict get $inputs $index] [dict get $outputs $index] }]
}

# Buffers, inverters and tie cells that drive nothing any more
proc remove_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} continue
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {!$loads} {
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

# The net at the root of a register's clock. Clock gates and buffers are
# passed, because every gate is open in shift and the tree balances the
# branches behind them. An inverter or a mux starts a clock of its own.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
    return $net
}

# Flops are grouped by the root of their clock, so that a chain changes
# clock as seldom as possible, and ordered along rows 40 um high in
# alternate directions. A lockup latch, open while its clock is low, joins
# two clocks.
#
# The largest group, the main clock, comes last and every chain ends on
# one of its flops, because a scan output is timed on the main clock and a
# register of another clock there would cross to it in the functional
# modes. A chain that would end elsewhere takes flops from the next until
# it reaches the main clock. No group within a chain ends on the first
# stage of a synchronizer, since the lockup latch or scan output behind it
# would be a second load on that stage.
proc last_stage_away {members} {
    set last [expr {[llength $members] - 1}]
    set keep $last
    while {$keep >= 0 && [string match *stage1* [[lindex $members $keep 3] getName]]} {
        incr keep -1
    }
    if {$keep < 0 || $keep == $last} {
        return $members
    }
    set moved [lindex $members $keep]
    return [linsert [lreplace $members $keep $keep] end $moved]
}

proc stitch_scan_chains {} {
    global scan_chain_limit
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {40 * $dbu}]

    set flops {}
    set sizes [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $band}]
        set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
        set clock [[clock_root [[$inst findITerm CLK] getNet]] getName]
        dict incr sizes $clock
        lappend flops [list $clock $row $x $inst]
    }
    set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -index 0 $flops]
    set flops [concat [lsearch -all -inline -not -index 0 $flops $main_clock] \
                      [lsearch -all -inline -index 0 $flops $main_clock]]

    set ports [free_scan_ports]
    set chains [llength $ports]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]

    set tie_high ""
    set latches 0
    foreach port $ports {
        lassign $port index scan_in scan_out
        set end [expr {$length - 1}]
        while {$end < [llength $flops] - 1 && [lindex $flops $end 0] ne $main_clock} {
            incr end
        }
        set members [lrange $flops 0 $end]
        set flops [lrange $flops [expr {$end + 1}] end]
        if {[llength $members] > $scan_chain_limit} {
            error "chain $index of [llength $members] flops exceeds $scan_chain_limit"
        }

        # no group ends on a synchronizer's first stage
        set ordered {}
        set group {}
        foreach member $members {
            if {[llength $group] && [lindex $member 0] ne [lindex $group end 0]} {
                lappend ordered {*}[last_stage_away $group]
                set group {}
            }
            lappend group $member
        }
        set members [concat $ordered [last_stage_away $group]]

        set previous $scan_in
        set previous_clock ""
        foreach member $members {
            lassign $member clock row x inst
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                if {$tie_high eq ""} {
                    set tie_high [odb::dbNet_create $block scan_lockup_high]
                    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
                    [$tie findITerm L_HI] connect $tie_high
                    place_beside $tie $inst
                }
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$latches]
                set out [odb::dbNet_create $block scan_lockup_$latches]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
                [$latch findITerm RESET_B] connect $tie_high
                [$latch findITerm Q] connect $out
                place_beside $latch $inst
                set previous $out
                incr latches
            }
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
            set previous_clock $clock
        }
        [net_driver $scan_out] disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $scan_out
        place_beside $buffer [lindex $members end 3]
        puts "scan: chain $index holds [llength $members] flops"
    }

    remove_dead_drivers
    puts "scan: $chains chains, $latches lockup latches"
}
