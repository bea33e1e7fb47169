# ---------------------------------------------------------------------------
# stage.tcl : stage databases, constraints and stage reports
# ---------------------------------------------------------------------------

# ===========================================================================
# Databases
# ===========================================================================
# Each stage leaves a database, a DEF and a netlist of the same name in the
# block's build folder.
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

proc open_stage {name} {
    global build
    read_db $build/$name.odb
}

# ===========================================================================
# Constraints
# ===========================================================================
# The flow times the wide mode with scan_en left free, so that shift paths
# are repaired too. A name that matches nothing stops the run.
proc read_constraints {sdc} {
    set ::env(SIGNOFF_MODE) wide
    set ::env(SCAN_ENABLE_FREE) 1
    read_checked_sdc $sdc
}

proc read_checked_sdc {sdc} {
    with_output_to_variable log { read_sdc $sdc }
    puts -nonewline $log
    set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|does nothing).*$} $log]
    if {[llength $unmatched]} {
        error "constraints that match nothing in $sdc:\n[join $unmatched \n]"
    }
}

# Behind the tree every sign-off mode is timed at once, each with scan_en
# held as sign-off holds it, so that repairs see sign-off's paths. The first
# mode takes over the corners' scenes, and the others get scenes of their
# own. The script in each_mode runs in every mode after its constraints.
proc read_modes {sdc modes {each_mode {}}} {
    global corners liberty_files
    set ::env(SCAN_ENABLE_FREE) 0
    foreach mode $modes {
        set_mode $mode
        if {$mode ne [lindex $modes 0]} {
            foreach corner $corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty_files $corner]
            }
        }
        set ::env(SIGNOFF_MODE) $mode
        read_checked_sdc $sdc
        set_propagated_clock [all_clocks]
        uplevel #0 $each_mode
    }
    set_mode [lindex $modes 0]
}

# Every endpoint timed, every register clocked, every port given a delay.
# An output port that a generated clock is defined on carries that clock and
# ends no data path, so it needs no delay.
proc check_constraints {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] ne ""} {
                lappend clock_ports [get_full_name $source]
            }
        }
    }
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -generated_clocks -loops
    }
    set faults {}
    foreach block [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $report] {
        set lines [split $block \n]
        set names {}
        set left {}
        foreach name [lrange $lines 1 end] {
            lappend names [string trim $name]
            if {[string trim $name] ni $clock_ports} {
                lappend left [string trim $name]
            }
        }
        if {![llength $names] || [llength $left]} {
            lappend faults [join [list [lindex $lines 0] {*}$left] "\n  "]
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "constraints leave endpoints, registers or ports untimed"
    }
}

# ===========================================================================
# Reports
# ===========================================================================
proc report_stage {name} {
    global build
    set block [ord::get_db_block]
    set cells 0
    set flops 0
    set cell_area 0.0
    set macro_area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_*df* [$master getName]]} {
            incr flops
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set file [open $build/$name.summary w]
    puts $file [format "%-22s %12d" cells $cells]
    puts $file [format "%-22s %12d" flops $flops]
    puts $file [format "%-22s %12.0f" cell_area_um2 $cell_area]
    puts $file [format "%-22s %12.0f" macro_area_um2 $macro_area]
    puts $file [format "%-22s %12.0f" core_area_um2 $core_area]
    puts $file [format "%-22s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $file
    puts [exec cat $build/$name.summary]
}
