# ---------------------------------------------------------------------------
# min_phase.tcl : shortest clk_core phases at the partition pins
# ---------------------------------------------------------------------------
# SIGNOFF_MODE, CORNERS (one corner), BLOCK_BUILD, PARTITION_VIEWS,
# PHASE_SPEF and PHASE_REPORT come from make. PHASE_STAGE names an earlier
# stage, whose wires are then estimated, and PHASE_EXTRA_SDC a test case.
set mode   $::env(SIGNOFF_MODE)
set report $::env(PHASE_REPORT)
set stage  eco
if {[info exists ::env(PHASE_STAGE)] && $::env(PHASE_STAGE) ne ""} {
    set stage $::env(PHASE_STAGE)
}

# No clock phase under 4.3 ns at a partition clock pin (Tralee-RX
# requirements, Targets). The forwarded clock is held to the same limit.
set phase_limit 4.3
set partition_count 4

source scripts/report_lib.tcl

# ===========================================================================
# Inputs
# ===========================================================================
line mode $mode
line corner $::env(CORNERS)
line stage $stage
if {$mode ni {wide nonly}} {
    fail "mode $mode has no phase target"
}
if {[llength $::env(CORNERS)] != 1} {
    fail "one corner at a time, not '$::env(CORNERS)'"
}
set spef ""
if {$stage in {route eco}} {
    if {![info exists ::env(PHASE_SPEF)] || ![file readable $::env(PHASE_SPEF)]} {
        fail "routed parasitics PHASE_SPEF are missing or unreadable"
    } else {
        set spef $::env(PHASE_SPEF)
        line spef $spef
    }
}
if {![file readable $::env(BLOCK_BUILD)/$stage.odb]} {
    fail "database $::env(BLOCK_BUILD)/$stage.odb is missing"
}
if {[llength $failures]} {
    finish
}

# ===========================================================================
# Design and constraints
# ===========================================================================
# One corner is loaded, because a generated clock's latency mixes the
# corners of a session. The SDC brings the clocks of the mode, the 5%
# derates and the partition pins' pulse-width limit.
source flow/tralee_rx/setup.tcl
open_stage $stage
set_kit_wire_rc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
} elseif {$stage in {place cts}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Test cases add constraints of their own
if {[info exists ::env(PHASE_EXTRA_SDC)] && $::env(PHASE_EXTRA_SDC) ne ""} {
    line extra_sdc $::env(PHASE_EXTRA_SDC)
    read_sdc $::env(PHASE_EXTRA_SDC)
}

# ===========================================================================
# Pins
# ===========================================================================
set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $partition"] -filter "name == clk_core"]
set names [lsort [lmap pin $pins { get_full_name $pin }]]
if {[llength $names] != $partition_count} {
    fail "[llength $names] partition clock pins found, not $partition_count"
}
if {[get_ports -quiet clk_core_out] eq ""} {
    fail "port clk_core_out is missing"
} else {
    lappend names clk_core_out
}
if {[llength $failures]} {
    finish
}
set_min_pulse_width $phase_limit [get_pins [lrange $names 0 end-1]]
set_min_pulse_width $phase_limit [get_ports clk_core_out]

# ===========================================================================
# Pulse widths
# ===========================================================================
# The timer's pulse-width checks take the late opening edge against the
# early closing one, less the pessimism of their common clock path. Each
# checked pin reports a high and a low phase.
with_output_to_variable text {
    report_check_types -min_pulse_width -verbose -digits 4 -max_count 100000
}
set widths {}
set pin ""
foreach text_line [split $text \n] {
    if {[regexp {^Pin: (\S+)} $text_line -> pin]} continue
    if {[regexp {required pulse width \((high|low)\)} $text_line -> level]} continue
    if {[regexp {^\s+(\S+)\s+actual pulse width} $text_line -> width]} {
        if {$pin ni $names} continue
        if {![string is double -strict $width]} {
            fail "unreadable pulse width '$width' at $pin"
            continue
        }
        set key [list $pin $level]
        if {![dict exists $widths $key] || $width < [dict get $widths $key]} {
            dict set widths $key $width
        }
    }
}

# ===========================================================================
# Verdict
# ===========================================================================
set shortest {}
foreach name $names {
    foreach level {high low} {
        set key [list $name $level]
        if {![dict exists $widths $key]} {
            fail "no $level pulse-width check at $name"
            continue
        }
        set width [dict get $widths $key]
        line [format "%-24s %s" $name $level] [format %.4f $width] "limit $phase_limit"
        if {$width < $phase_limit} {
            fail [format "%s phase of %.4f ns at %s, under %.1f ns" $level $width $name $phase_limit]
        }
        if {$shortest eq "" || $width < [lindex $shortest 0]} {
            set shortest [list $width $name $level]
        }
    }
}
if {$shortest ne ""} {
    line shortest_phase_ns [format %.4f [lindex $shortest 0]] "[lindex $shortest 1] [lindex $shortest 2]"
}
# ===========================================================================
# Duty-cycle distortion in wide mode
# ===========================================================================
# A section's change of the high phase is its falling edge's delay less its
# rising edge's, from late arrivals. The root chain of clk_core is held to
# the 40 ps duty budget of the clock path (Tralee-RX architecture, section 2).
set duty_budget 0.040

proc edge_arrivals {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "no pin $name for the duty-cycle sections"
        return {}
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no clock arrival at $name"
        return {}
    }
    return [list $rise $fall]
}

proc duty_section {label from to} {
    set start [edge_arrivals $from]
    set end [edge_arrivals $to]
    if {![llength $start] || ![llength $end]} {
        return ""
    }
    set change [expr {([lindex $end 1] - [lindex $start 1]) - ([lindex $end 0] - [lindex $start 0])}]
    line [format "duty %-19s" $label] [format %+.1f [expr {$change * 1000.0}]] "ps of high phase, $from to $to"
    return $change
}

if {$mode eq "wide"} {
    set chain [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^core_delay_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {![llength $chain]} {
        fail "no root chain core_delay_* in the database"
    } else {
        line root_chain_inverters [llength $chain]
        duty_section muxes clk_hs u_clk.u_test_join.u_cell/Y
        set change [duty_section root_chain [lindex $chain 0]/A [lindex $chain end]/Y]
        if {$change ne "" && abs($change) > $duty_budget} {
            fail [format "root chain changes the high phase by %+.1f ps, over %.0f ps" \
                [expr {$change * 1000.0}] [expr {$duty_budget * 1000.0}]]
        }
        foreach name [lrange $names 0 end-1] {
            duty_section "tree [lindex [split $name /] 0]" [lindex $chain end]/Y $name
            duty_section "path [lindex [split $name /] 0]" clk_hs $name
        }
        duty_section "path clk_core_out" clk_hs clk_core_out
    }
}

finish
