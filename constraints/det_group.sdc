# ---------------------------------------------------------------------------
# det_group.sdc : detector group partition, all modes
# ---------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE (wide, nonly or shift). SCAN_ENABLE_FREE=1
# leaves scan_en unconstrained by case analysis, as the layout flow needs it.
set mode $::env(SIGNOFF_MODE)
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

# ===========================================================================
# Mode settings
# ===========================================================================
set core_period  [dict get {wide 8.680  nonly 13.020  shift 40.000} $mode]
set setup_margin [dict get {wide 0.26   nonly 0.39    shift 1.20}   $mode]
set hold_margin  0.05
set port_share   0.50

# ===========================================================================
# clk_core
# ===========================================================================
# In shift the clk_core pin carries clk_scan at 40 ns, under the same name.
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk_core]

# The 4.3 ns least phase at the partition clock pin is checked at the top,
# where the pin is an instance pin; the timer takes no pulse width on a port.

# On-chip variation. The SRAMs have slow, typical and fast views, so the
# same 5% holds for them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Test controls
# ===========================================================================
# scan_mode is static in each mode: 0 in wide and nonly, 1 in shift.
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
# Ports on clk_core
# ===========================================================================
# Every port is registered at the top, so the budget is half the period on
# both sides unless said otherwise. cfg_* is launched on clk_ctl at the top
# and sampled here with ctl_phase, so it is timed as a single clk_core
# cycle, which is never longer than the clk_ctl path that it stands for.
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set budget [expr {$port_share * $core_period}]

# Reset release comes straight from the top's synchronizer, so the top
# needs a quarter of the period and the partition's reset tree, which
# reaches every register, keeps the rest.
set_input_delay {*}$core_ports -max [expr {0.25 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_ports -min 0.0                          [get_ports rst_core_n]

# Phase, samples, release, page requests and configuration
set inputs [get_ports {ctl_phase smp_* rel_* pg_req_valid pg_req_write pg_req_phys pg_req_slot* pg_req_addr* pg_req_wdata* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_ports -max $budget $inputs
set_input_delay {*}$core_ports -min 0.0     $inputs

# Hits, ready, page responses and configuration responses
set outputs [get_ports {hit_* rdy_* pg_req_ready pg_rsp_* cfg_ack cfg_rdata* cfg_err}]
set_output_delay {*}$core_ports -max $budget $outputs
set_output_delay {*}$core_ports -min 0.0     $outputs

# Scan chains
set scan_inputs [get_ports scan_in*]
if {$scan_enable_free} {
    set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay  {*}$core_ports -max $budget $scan_inputs
set_input_delay  {*}$core_ports -min 0.0     $scan_inputs
set_output_delay {*}$core_ports -max $budget [get_ports scan_out*]
set_output_delay {*}$core_ports -min 0.0     [get_ports scan_out*]
