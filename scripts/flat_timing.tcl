# ---------------------------------------------------------------------------
# flat_timing.tcl : whole-die clock and slack checks, one mode and corner
# ---------------------------------------------------------------------------
# SIGNOFF_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITION_NETLIST,
# FLAT_PARTITION_SPEF and FLAT_REPORT come from make.
source flow/lib/kit.tcl

set mode   $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

set copies     {u_det0 u_det1 u_det2 u_det3}
set macros     {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_count 17

# Limits (ns): Tralee-RX requirements, Targets, and the clocking
# specification, section 9, for the west stream port registers
set skew_limit      0.7
set insertion_limit 5.1
set west_window     {4.6 5.1}

source scripts/report_lib.tcl

# ===========================================================================
# Inputs
# ===========================================================================
line mode $mode
line corner $corner
if {$mode ni {wide nonly}} {
    fail "mode $mode has no clk_core insertion target"
    finish
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "input $name is missing or unreadable"
    } else {
        line [string tolower $name] $::env($name)
    }
}
if {[llength $failures]} {
    finish
}

# ===========================================================================
# Design: the top and four copies of the partition netlist
# ===========================================================================
# The partition is linked as a module, not as its Liberty view, so that its
# own clock tree and registers are timed.
read_kit_lef $macros
read_kit_liberty [list $corner] $macros
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tralee_rx

read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/tralee_rx.sdc
set_propagated_clock [all_clocks]

# Test cases add constraints of their own
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    line extra_sdc $::env(FLAT_EXTRA_SDC)
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# ===========================================================================
# Parasitics
# ===========================================================================
# A driver of a timed, loaded net without parasitics means that a SPEF
# belongs to another netlist. Tie cells and unloaded inputs carry no timing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create top 0 {*}[concat {*}[lmap copy $copies { list $copy 0 }]]]
foreach text [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $text -> name]} continue
    set timed 1
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set timed 0
        foreach property {arrival_max_rise arrival_max_fall} {
            set arrival [get_property $driver $property]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                set timed 1
            }
        }
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not found in the design"
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {!$timed || ![llength $loads]} continue
    set group top
    regexp {^(u_det\d)/} $name -> group
    dict incr missing $group
}
dict for {group count} $missing {
    line unannotated_$group $count
    if {$count} {
        fail "$count timed drivers in $group have no parasitics"
    }
}

# ===========================================================================
# Clock arrivals
# ===========================================================================
# The latency of a clock's rising source edge at a pin, midway between the
# early and the late arrival, is the nominal latency, because the SDC's
# derates are 5% either way. Every clock of the SDC rises at time 0.
proc latencies {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set found {}
    foreach {match clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set found $clock [expr {($early + $late) / 2.0}]
            }
        }
    }
    return $found
}

# Each mode's clocks count from one of the two front-end clock pins
set source_pin [dict create clk_hs clk_hs clk_ls clk_ls]
foreach clock {clk_core clk_ctl clk_core_out clk_ctl_out} {
    dict set source_pin $clock [dict get {wide clk_hs nonly clk_ls} $mode]
}
set pin_arrival {}
foreach port {clk_hs clk_ls} {
    set found [latencies [get_ports $port]]
    if {![dict exists $found $port]} {
        fail "no arrival of $port at its own pin"
        finish
    }
    dict set pin_arrival $port [dict get $found $port]
    line pin_arrival_${port}_ns [format %.3f [dict get $found $port]]
}

proc insertion {clock latency} {
    expr {$latency - [dict get $::pin_arrival [dict get $::source_pin $clock]]}
}

# ===========================================================================
# Sinks: every register and SRAM clock pin
# ===========================================================================
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set sram_clock_pins 0
set sink_latency {}
set unclocked {}
dict for {name pin} $sinks {
    if {[get_property [get_property $pin instance] ref_name] in $macros} {
        incr sram_clock_pins
    }
    set found [latencies $pin]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    dict set sink_latency $name $found
}
line clock_pins [dict size $sinks]
line sram_clock_pins $sram_clock_pins
line sram_instances [llength $srams]
if {[llength $srams] != $sram_count} {
    fail "[llength $srams] SRAMs found, not $sram_count"
}

line unclocked_pins [llength $unclocked] [lindex $unclocked 0]
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no clock, so their insertion is unknown"
}

# ===========================================================================
# clk_core skew across the partitions and the top
# ===========================================================================
# A register that makes a clock (the clk_ctl divider) belongs to the clock
# network: it must lead the registers of its own branch, so it is reported
# apart and left out of the skew.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set generators {}
foreach clock [get_clocks clk_ctl] {
    foreach cell [get_fanin -to [get_property $clock sources] -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $registers $name] && [dict exists $sink_latency $name/CLK]
            && [dict exists [dict get $sink_latency $name/CLK] clk_core]} {
            dict set generators $name 1
        }
    }
}
line clock_generator_registers [dict size $generators] [join [dict keys $generators]]

set groups [concat top $copies]
set group_latencies {}
dict for {name found} $sink_latency {
    if {![dict exists $found clk_core]} continue
    if {[dict exists $generators [file dirname $name]]} continue
    set group top
    regexp {^(u_det\d)/} $name -> group
    dict lappend group_latencies $group [list [dict get $found clk_core] $name]
}
set all_core {}
foreach group $groups {
    if {![dict exists $group_latencies $group]} {
        fail "no clk_core sink in $group"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $group_latencies $group]]
    set all_core [concat $all_core $sorted]
    line clk_core_${group}_sinks [llength $sorted]
    line clk_core_${group}_min_ns [format %.3f [insertion clk_core [lindex $sorted 0 0]]]
    line clk_core_${group}_max_ns [format %.3f [insertion clk_core [lindex $sorted end 0]]]
}
if {[llength $all_core]} {
    set sorted [lsort -real -index 0 $all_core]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    line clk_core_earliest [lindex $earliest 1]
    line clk_core_latest [lindex $latest 1]
    line clk_core_skew_ns [format %.3f $skew] "limit $skew_limit"
    if {$skew > $skew_limit} {
        fail [format "clk_core skew %.3f ns over %.1f ns" $skew $skew_limit]
    }
}

# ===========================================================================
# Insertion from the block's clock pins
# ===========================================================================
set worst {}
set per_clock {}
set over 0
dict for {name found} $sink_latency {
    dict for {clock latency} $found {
        if {![dict exists $source_pin $clock]} {
            fail "$name is clocked by $clock, which has no clock pin of its own"
            continue
        }
        set delay [insertion $clock $latency]
        dict lappend per_clock $clock $delay
        if {$delay > $insertion_limit} {
            incr over
        }
        if {![llength $worst] || $delay > [lindex $worst 0]} {
            set worst [list $delay $name $clock]
        }
    }
}
if {![llength $worst]} {
    fail "no clock reaches any register"
} else {
    dict for {clock delays} $per_clock {
        line insertion_${clock}_sinks [llength $delays]
        line insertion_${clock}_max_ns [format %.3f [tcl::mathfunc::max {*}$delays]]
    }
    lassign $worst delay name clock
    line insertion_worst_pin $name $clock
    line insertion_max_ns [format %.3f $delay] "limit $insertion_limit"
    line insertion_over_limit $over
    if {$delay > $insertion_limit} {
        fail [format "insertion %.3f ns at %s over %.1f ns" $delay $name $insertion_limit]
    }
}

# ===========================================================================
# Port registers
# ===========================================================================
# Registers that a port reaches through buffers and logic, found net by net
# in the direction of the signal. The search stops at a partition's pins,
# where it counts the pin, because the west and north ports have all their
# registers in the top.
set registers {}
set partition_pins 0
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc port_registers {ports} {
    global registers partition_pins
    set found {}
    foreach port $ports {
        set direction [get_property $port direction]
        set nets [get_nets -quiet [get_full_name $port]]
        set seen {}
        for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$direction eq "input"} {
                    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
                } else {
                    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
                }
                foreach pin $pins {
                    if {[get_property $pin is_hierarchical]} {
                        incr partition_pins
                        continue
                    }
                    set cell [get_property $pin instance]
                    set name [get_full_name $cell]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    if {[dict exists $registers $name]} {
                        dict set found $name $cell
                        continue
                    }
                    set onward [expr {$direction eq "input" ? "output" : "input"}]
                    foreach other [get_pins -quiet -of_objects $cell -filter "direction == $onward"] {
                        lappend next {*}[get_nets -quiet -of_objects $other]
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# Latencies of a register set's clock pins, for one clock
proc register_latencies {cells clock} {
    set times {}
    dict for {name cell} $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} continue
            set found [latencies $pin]
            if {[dict exists $found $clock]} {
                lappend times [list [dict get $found $clock] [get_full_name $pin]]
            }
        }
    }
    return $times
}

# ===========================================================================
# West stream port registers
# ===========================================================================
# Both streams in both modes, the clk_ls stage of the 169 stream included.
# The window applies at the slow corner and is reported at the fast one.
foreach {stream clock} {s868 clk_core s169 clk_ls} {
    set cells [port_registers [get_ports ${stream}_t*]]
    set times [register_latencies $cells $clock]
    line west_${stream}_registers [llength $times] $clock
    if {![llength $times]} {
        fail "no $clock port registers found for the $stream stream"
        continue
    }
    set sorted [lsort -real -index 0 $times]
    set low [insertion $clock [lindex $sorted 0 0]]
    set high [insertion $clock [lindex $sorted end 0]]
    lassign $west_window bottom top
    line west_${stream}_min_ns [format %.3f $low] [lindex $sorted 0 1]
    line west_${stream}_max_ns [format %.3f $high] [lindex $sorted end 1]
    if {$corner ne "slow"} continue
    if {$low < $bottom || $high > $top} {
        fail [format "%s port registers at %.3f to %.3f ns, outside %.1f to %.1f ns" $stream $low $high $bottom $top]
    }
}

# ===========================================================================
# Forwarded clocks against the north port registers
# ===========================================================================
# The lead is the mean arrival at the registers of the same clock's north
# ports less the forwarded pin's arrival. The port budgets count from that
# mean, the host's from the pin, so a lead must fit in the ports' slack:
# no more than the output setup or input hold slack, and no less than
# minus the output hold or input setup slack (integration notes, section 3).
proc worst_port_slack {side ports} {
    set option [dict get {setup max hold min} $side]
    set worst ""
    foreach port $ports {
        set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path [find_timing_paths -path_delay $option $ends $port -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set north_ports [dict create \
    clk_core [get_ports {m_frame_t*}] \
    clk_ctl  [get_ports {s_axil_*}]]
set north [get_ports {m_frame_t* s_axil_*}]
set north_cells [port_registers $north]
foreach {forwarded clock} {clk_core_out clk_core clk_ctl_out clk_ctl} {
    set times [register_latencies $north_cells $clock]
    if {![llength $times]} {
        fail "no $clock registers at the north ports"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
    set found [latencies [get_ports $forwarded]]
    if {![dict exists $found $forwarded]} {
        fail "no arrival of $forwarded at its pin"
        continue
    }
    set arrival [dict get $found $forwarded]
    set lead [expr {$mean - $arrival}]
    line north_${clock}_registers [llength $times]
    line north_${clock}_mean_ns [format %.3f [insertion $clock $mean]]
    line ${forwarded}_arrival_ns [format %.3f [insertion $forwarded $arrival]]

    set ports [dict get $north_ports $clock]
    set slacks {}
    foreach {side direction} {setup input hold input setup output hold output} {
        set group {}
        foreach port $ports {
            if {[get_property $port direction] eq $direction} {
                lappend group $port
            }
        }
        set slack [worst_port_slack $side $group]
        if {$slack eq ""} {
            fail "no timed $side path at the $direction ports of $clock"
            set slack 0.0
        }
        dict set slacks $direction,$side $slack
        line north_${clock}_${direction}_${side}_slack_ns [format %.3f $slack]
    }
    set high [expr {min([dict get $slacks output,setup], [dict get $slacks input,hold])}]
    set low  [expr {-min([dict get $slacks output,hold], [dict get $slacks input,setup])}]
    line ${forwarded}_lead_ns [format %+.3f $lead] [format "window %+.3f to %+.3f" $low $high]
    if {$lead > $high || $lead < $low} {
        fail [format "%s lead %+.3f ns outside %+.3f to %+.3f ns" $forwarded $lead $low $high]
    }
}

line port_search_partition_pins $partition_pins
if {$partition_pins} {
    fail "$partition_pins west or north port paths enter a partition before any register"
}

# ===========================================================================
# Setup and hold of the flat die
# ===========================================================================
foreach {side option} {setup -max hold -min} {
    with_output_to_variable text { report_worst_slack $option -digits 3 }
    if {![regexp {worst slack \S+ (-?[\d.]+)} $text -> slack]} {
        fail "worst $side slack not parsed from: [string trim $text]"
        continue
    }
    with_output_to_variable text {
        report_check_types [dict get {setup -max_delay hold -min_delay} $side] -violators -format end -digits 3 -no_line_splits
    }
    set endpoints {}
    foreach row [regexp -all -inline -line {^.*\(VIOLATED\)\s*$} $text] {
        if {![regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)\s*$} $row -> endpoint]} {
            fail "unparsed $side report line: $row"
            continue
        }
        dict set endpoints $endpoint 1
    }
    set count [dict size $endpoints]
    if {$slack < 0 && !$count} {
        fail "$side slack is $slack ns, but no violating endpoint was counted"
    }
    line ${side}_worst_slack_ns $slack
    line ${side}_violating_endpoints $count
    if {$slack < 0} {
        fail "$side slack $slack ns, $count violating endpoints"
    }
}

finish
