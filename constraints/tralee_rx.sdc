# ---------------------------------------------------------------------------
# tralee_rx.sdc : receiver top level, all modes
# ---------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE (wide, nonly or shift). SCAN_ENABLE_FREE=1
# leaves scan_en unconstrained by case analysis, as the layout flow needs it.
set mode $::env(SIGNOFF_MODE)
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

# ===========================================================================
# Mode settings
# ===========================================================================
set core_source  [dict get {wide clk_hs  nonly clk_ls  shift clk_scan} $mode]
set ls_source    [dict get {wide clk_ls  nonly clk_ls  shift clk_scan} $mode]
set setup_margin [dict get {wide 0.26    nonly 0.39    shift 1.20}     $mode]
set hold_margin  0.05

# Periods are written out, since a generated clock's period is not known to
# the timer until its graph is built.
set hs_period    8.680
set ls_period   13.020
set scan_period 40.000
set core_period [dict get {wide 8.680   nonly 13.020  shift 40.000} $mode]
set ctl_period  [dict get {wide 17.360  nonly 26.040  shift 40.000} $mode]
set period [dict create clk_hs $hs_period clk_ls $ls_period clk_scan $scan_period clk_core $core_period clk_ctl $ctl_period]

# Clock root cells of the clock unit
set core_root [get_pins u_clk.u_test_join.u_cell/Y]
set ctl_root  [get_pins u_clk.u_ctl_mux.u_cell/X]
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == det_group"] -filter "name == clk_core"]

# ===========================================================================
# Source clocks
# ===========================================================================
# Each mode defines only the source clocks that it runs: clk_scan is held
# low outside shift, and in shift the front-end clocks are held low. A clock
# that its test mux blocks would still count as reaching the arm and input
# stage registers, whose clock network is traced without the muxes' selects.
if {$mode in {wide nonly}} {
    create_clock -name clk_hs -period $hs_period [get_ports clk_hs]
    create_clock -name clk_ls -period $ls_period [get_ports clk_ls]
    # The test clock pin is idle outside shift
    set_case_analysis 0 [get_ports clk_scan]
} else {
    create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
    # The front-end clock pins are idle in shift
    set_case_analysis 0 [get_ports {clk_hs clk_ls}]
}

# ===========================================================================
# clk_core and clk_ctl
# ===========================================================================
# clk_core is the test mux output, a copy of the mode's source. It is created
# -combinational so that its latency is not traced through the glitch-free
# mux's enable registers.
create_generated_clock -name clk_core -combinational \
    -source [get_ports $core_source] -master_clock $core_source $core_root

# clk_ctl is created on the bypass mux after the divider register, since a
# clock on the register's own output stops the tree builder.
if {$mode eq "shift"} {
    # Shift: the bypass mux passes clk_core itself
    create_generated_clock -name clk_ctl -combinational \
        -source $core_root -master_clock clk_core $ctl_root
} else {
    # Wide and nonly: clk_core divided by two
    create_generated_clock -name clk_ctl -divide_by 2 \
        -source $core_root -master_clock clk_core $ctl_root
}

# ===========================================================================
# Forwarded clocks
# ===========================================================================
# Each forwarded clock is a generated clock on its output port.
create_generated_clock -name clk_core_out -combinational \
    -source $core_root -master_clock clk_core [get_ports clk_core_out]
create_generated_clock -name clk_ctl_out -combinational \
    -source $ctl_root -master_clock clk_ctl [get_ports clk_ctl_out]

# ===========================================================================
# Margins and variation
# ===========================================================================
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# Partition clock pin phases
if {$mode in {wide nonly}} {
    set_min_pulse_width 4.3 $partition_clock_pins
}

# On-chip variation. The SRAMs and the partition views have slow, typical
# and fast corners, so the same 5% holds for them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Mode controls
# ===========================================================================
# One source per functional mode, and the test mux blocks both in shift.
if {$mode eq "wide"} {
    # Wide: the clk_ls arm's enable is held off, so clk_core is clk_hs alone
    set_case_analysis 0 [get_pins u_clk.u_ls_gate.u_cell/B]
}
if {$mode eq "nonly"} {
    # N-only: the clk_hs arm's enable is held off, so clk_core is clk_ls alone
    set_case_analysis 0 [get_pins u_clk.u_hs_gate.u_cell/B]
}

# scan_mode is static in each mode: 0 in wide and nonly, 1 in shift. It sets
# the test muxes of clk_core, clk_ctl, the arms and the clk_ls input stage.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]

if {!$scan_enable_free} {
    # scan_en is static in each mode: 0 in wide and nonly, 1 in shift
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# ===========================================================================
# Drivers and loads
# ===========================================================================
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ===========================================================================
# Ports
# ===========================================================================
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set ctl_ports  [at_mean_arrival clk_ctl]
set ls_ports   [at_mean_arrival $ls_source]
set stage_period [dict get $period $ls_source]

# 868 stream, captured on clk_core
set inputs [get_ports {s868_tdata* s868_tvalid}]
set_input_delay  {*}$core_ports -max [expr {0.50 * $core_period}] $inputs
set_input_delay  {*}$core_ports -min 0.0                          $inputs
set_output_delay {*}$core_ports -max [expr {0.50 * $core_period}] [get_ports s868_tready]
set_output_delay {*}$core_ports -min 0.0                          [get_ports s868_tready]

# 169 stream, on the clk_ls input stage
set inputs [get_ports {s169_tdata* s169_tvalid}]
set_input_delay  {*}$ls_ports -max [expr {0.50 * $stage_period}] $inputs
set_input_delay  {*}$ls_ports -min 0.0                           $inputs
set_output_delay {*}$ls_ports -max [expr {0.50 * $stage_period}] [get_ports s169_tready]
set_output_delay {*}$ls_ports -min 0.0                           [get_ports s169_tready]

# Frame stream to the host bridge across the die
set_input_delay  {*}$core_ports -max [expr {0.54 * $core_period}] [get_ports m_frame_tready]
set_input_delay  {*}$core_ports -min 0.0                          [get_ports m_frame_tready]
set outputs [get_ports {m_frame_tdata* m_frame_tvalid m_frame_tlast}]
set_output_delay {*}$core_ports -max [expr {0.54 * $core_period}] $outputs
set_output_delay {*}$core_ports -min 0.0                          $outputs

# AXI4-Lite control bus on clk_ctl
set inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$ctl_ports -max [expr {0.40 * $ctl_period}] $inputs
set_input_delay  {*}$ctl_ports -min 0.0                         $inputs
set_output_delay {*}$ctl_ports -max [expr {0.40 * $ctl_period}] $outputs
set_output_delay {*}$ctl_ports -min 0.0                         $outputs

# Forwarded clocks: each pin carries its own generated clock and ends no
# data path, so the pins take no output delay. The host times the north
# ports from these pins. The flat timing of the routed die holds the edge
# at each pin to the mean arrival at the north port registers of its clock
# (integration notes, section 3).

# Scan chains, a quarter of the period each way
set scan_inputs [get_ports scan_in*]
if {$scan_enable_free} {
    set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay  {*}$core_ports -max [expr {0.25 * $core_period}] $scan_inputs
set_input_delay  {*}$core_ports -min 0.0                          $scan_inputs
set_output_delay {*}$core_ports -max [expr {0.25 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_ports -min 0.0                          [get_ports scan_out*]

# ===========================================================================
# Crossings and asynchronous inputs
# ===========================================================================
# The clk_ls input stage and clk_core meet only through the 169 FIFO and
# reset synchronizers, and the clk_hs and clk_ls arms of the glitch-free mux
# only through its enable synchronizers and the activity detector. In shift
# every register runs on clk_scan, so nothing crosses. Each such path is
# bounded to the shorter period of its two clocks, so that Gray-coded bits
# arrive within one cycle of each other, and has no hold check.
#
# In nonly clk_core is clk_ls behind the glitch-free mux, and the input
# stage's root chain brings its registers level with the clk_core ones, so
# clk_ls and clk_core are timed together there, setup and hold.
proc bound_crossing {from to} {
    global period
    # Crossing between unrelated clock branches: bounded, no hold check
    set limit [expr {min([dict get $period $from], [dict get $period $to])}]
    set_max_delay $limit -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
foreach {from to} [dict get {
    wide  {clk_ls clk_core  clk_core clk_ls  clk_hs clk_ls  clk_ls clk_hs}
    nonly {clk_hs clk_ls  clk_ls clk_hs  clk_hs clk_core  clk_core clk_hs}
    shift {}
} $mode] {
    bound_crossing $from $to
}

# mode_nonly and both resets are asynchronous at the pins and enter through
# synchronizers: each is bounded to one clk_core period, with no hold check.
set asynchronous [get_ports {mode_nonly rst_core_n rst_ls_n}]
set_input_delay 0.0 -clock clk_core $asynchronous
set_max_delay $core_period -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous
