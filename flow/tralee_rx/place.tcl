# ---------------------------------------------------------------------------
# place.tcl : top placement, scan chains and repair
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl
open_stage pdn
set_kit_wire_rc
set_kit_dont_use
read_constraints $sdc

# ===========================================================================
# Global placement
# ===========================================================================
# The strip's rows are about 45% full. A lower density and the router's
# estimate keep the vertical traffic between the partitions and the north
# corner out of crowded spots.
#
# The core reset reaches about 2,800 pins across the strip and the four
# partitions. It is kept whole through the timing-driven placement and then
# gets a balanced tree of its own, since chains of repair buffers made its
# release miss recovery by several ns. The test controls are kept whole too,
# without the buffers of synthesis, for the trees that they get below.
set_routing_layers -signal $signal_layers
set reset_net [get_nets [[[[ord::get_db_block] findITerm u_det0/rst_core_n] getNet] getName]]
set control_ports {scan_mode scan_en}
foreach port $control_ports {
    set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" \
        -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
    while {[llength $buffers]} {
        remove_buffers $buffers
        set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" \
            -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
    }
}
set control_nets [get_nets -of_objects [get_ports $control_ports]]
set_dont_touch $reset_net
set_dont_touch $control_nets
global_placement -timing_driven -routability_driven -density 0.50

# ===========================================================================
# Scan chains
# ===========================================================================
stitch_scan_chains
global_connect
check_constraints

# Each lockup latch's output net was made under the latch's own name, which
# a netlist reader refuses as a signal and a cell of one name.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set out [[$inst findITerm Q] getNet]
    if {$out ne "NULL" && [$out getName] eq [$inst getName]} {
        $out rename [$inst getName]_q
    }
}

# ===========================================================================
# Core reset tree
# ===========================================================================
unset_dont_touch $reset_net
clock_tree_synthesis -clk_nets [get_full_name $reset_net] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8
global_connect

# ===========================================================================
# Test control trees
# ===========================================================================
# scan_mode and scan_en are constant in every sign-off mode, so the repairs
# behind the clock tree never buffer them, and the routed top once reached a
# partition pin at 2.58 ns of slew. Each gets its tree here, ahead of the
# clock tree, and keeps it: a buffer beside each partition pin, then levels
# of buffers over clusters of at most eight loads, up to a root amid the
# last ones, which repeaters join to the port. A level's clusters follow
# rows in alternate directions, as many rows as give eight loads to a
# square, so that each cluster stays compact. Each buffer is sized by the
# span of its net, and a partition pin's by the pin's own load.
set fanout_limit 8
set repeater_spacing 600.0

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# A buffer on the input net takes over the loads; it stands at their centre
# unless a location is given, and is sized by its span unless a cell is.
proc control_buffer {name loads input {location {}} {cell {}}} {
    global control_cells
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $location]} {
        set location [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
                           [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
    }
    lappend xs [lindex $location 0]
    lappend ys [lindex $location 1]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$cell eq ""} {
        set cell [expr {$span < 80 ? "sg13g2_buf_2" : $span < 300 ? "sg13g2_buf_4" : $span < 900 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend control_cells $name
    return [$buffer findITerm A]
}

proc build_control_tree {port} {
    global fanout_limit repeater_spacing
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

    # partition pins, whose own fanout loads them with up to 190 fF
    set loads [lmap iterm $loads {
        set inst [$iterm getInst]
        expr {[[$inst getMaster] isBlock] ? [control_buffer ${port}_[$inst getName] [list $iterm] $port_net {} sg13g2_buf_8] : $iterm}
    }]

    # levels of clusters
    set level 0
    while {[llength $loads] > $fanout_limit} {
        incr level
        set xs {}
        set ys {}
        set keyed {}
        foreach iterm $loads {
            lassign [iterm_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                        * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
        set band [expr {sqrt($area * $fanout_limit / [llength $loads])}]
        foreach iterm $loads x $xs y $ys {
            set row [expr {int($y / $band)}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
        }
        set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        set clusters [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
        set size [expr {double([llength $keyed]) / $clusters}]
        set next {}
        for {set index 0} {$index < $clusters} {incr index} {
            set members [lrange $keyed [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
            lappend next [control_buffer ${port}_${level}_$index [lmap entry $members { lindex $entry 2 }] $port_net]
        }
        set loads $next
    }

    # root and repeaters to the port
    set feed [control_buffer ${port}_root $loads $port_net]
    lassign [[$feed getInst] getLocation] root_x root_y
    set box [[$block findBTerm $port] getBBox]
    set port_x [$box xCenter]
    set port_y [$box yCenter]
    set steps [expr {int(ceil((abs($root_x - $port_x) + abs($root_y - $port_y)) / ($repeater_spacing * $dbu)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set feed [control_buffer ${port}_repeater_$step [list $feed] $port_net \
            [list [expr {round($root_x + ($port_x - $root_x) * $fraction)}] [expr {round($root_y + ($port_y - $root_y) * $fraction)}]]]
    }
    puts "tree: $port has $level levels below its root and [expr {max(0, $steps - 1)}] repeaters above"
}

unset_dont_touch $control_nets
set control_cells {}
foreach port $control_ports {
    build_control_tree $port
}
set_dont_touch $control_nets
set control_cell_nets [lmap name $control_cells { string cat $name _net }]
set_dont_touch [get_cells $control_cells]
set_dont_touch [get_nets $control_cell_nets]
global_connect
detailed_placement

# ===========================================================================
# Repair and legalization
# ===========================================================================
# Every switching port gets its own buffer, so that the port's load and
# drive stay apart from the logic behind it.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The trees' nets are released and their buffers kept, so that the partition
# pins get their antenna diodes and the router repairs antennas on them.
unset_dont_touch $control_nets
unset_dont_touch [get_nets $control_cell_nets]
check_supplies $supply_nets

estimate_parasitics -placement
report_wns
report_tns
report_stage place
save_stage place
