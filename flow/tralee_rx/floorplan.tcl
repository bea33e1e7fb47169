# ---------------------------------------------------------------------------
# floorplan.tcl : top strip, stacked partitions and pin sides
# ---------------------------------------------------------------------------
source flow/tralee_rx/setup.tcl

read_kit_lef $macros [list $views/$partition.lef]
read_verilog $netlist
link_design $design
set_kit_wire_rc
set_kit_dont_use
read_constraints $sdc
check_constraints

# ===========================================================================
# Outline
# ===========================================================================
set margin 3.78
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macros are fixed in R0 on the manufacturing grid.
proc fix_at {inst x y {orient R0}} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
    $inst setPlacementStatus FIRM
}

# ===========================================================================
# Partitions
# ===========================================================================
# Four partitions are stacked east of the strip, u_det0 at the south, each
# in R0 so that its west pin edge faces the strip, 30 um apart.
set channel 30.0
set partition_x [expr {$strip_width + 25.0}]
set partition_master [[ord::get_db] findMaster $partition]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $partition_master ? $inst : [continue]} }]]
set y 15.0
set partition_bottoms {}
foreach inst $partitions {
    fix_at $inst $partition_x $y
    lappend partition_bottoms $y
    set y [expr {$y + $partition_height + $channel}]
}

# ===========================================================================
# Strip SRAMs
# ===========================================================================
# Each SRAM blocks Metal1 to Metal4 over about 70% of the strip's width, so
# a row of them in the middle of the strip left the north-south traffic
# between the units and the four partitions a corridor of 290 um, which
# overflowed. The SRAMs therefore stand in two stacks at the strip's ends,
# flush with its west side, and the strip between them is open over its
# whole width. In each stack two SRAMs face each other, one of them mirrored
# (MX), across a channel that holds both pin-side register rows. The stacks
# leave the partitions' pin bands a corridor of about 290 um, where only the
# traffic to the nearest partition runs.
#
# South: the channelizer delay lines beside the west stream pins.
# North: both traceback SRAMs and the frame FIFO under the north pins.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set sram_places [list \
    u_chan_b.* MX    9.0 \
    u_chan_a.* R0  300.0 \
    u_vit1.*   R0 [expr {$core_top - 796.0}] \
    u_frame.*  MX [expr {$core_top - 516.0}] \
    u_vit0.*   R0 [expr {$core_top - 231.0}]]
set halo 5.0
foreach {pattern orient y} $sram_places {
    set found [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [$inst getMaster] ne $partition_master && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "[llength $found] SRAMs match $pattern"
    }
    set inst [lindex $found 0]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x 9.0
    fix_at $inst $x $y $orient
    create_blockage -region [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
}
check_macros {R0 MX}


# Rows stay in the strip alone: the channels between partitions hold no cells.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 0] >= round($strip_width * $dbu)} {
        odb::dbRow_destroy $row
    }
}
create_blockage -region [list $strip_width 0 $die_width $die_height]

# ===========================================================================
# Pins
# ===========================================================================
# Clocks, control and both streams on the west edge just north of the
# channelizer's SRAMs, frame stream, control bus and forwarded clocks on the
# north edge of the strip and scan on its south edge, both east of the SRAM
# stacks.
set west  [get_ports {clk_hs clk_ls clk_scan mode_nonly rst_core_n rst_ls_n s868_* s169_*}]
set north [get_ports {m_frame_* s_axil_* clk_core_out clk_ctl_out}]
set south [get_ports {scan_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west  -region left:540-1160
set_io_pin_constraint -pin_names $north -region top:720-985
set_io_pin_constraint -pin_names $south -region bottom:720-985
place_pins -hor_layers Metal3 -ver_layers Metal2 -exclude right:*

# ===========================================================================
# Scan flops
# ===========================================================================
swap_scan_flops scan_en
open_gates_in_test scan_mode

report_stage floorplan
save_stage floorplan
