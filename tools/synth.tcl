# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------------------
# Words on the command line are name value pairs:
#   top NAME  out FOLDER  rtl {FILES}  libs {FILES}  lefs {FILES}  sdc FILE
#   sdc_dir FOLDER  blackbox {MODULES}  threads N
set option [dict merge {blackbox {} threads 4} $argv]
set out [dict get $option out]
file mkdir $out

# ===========================================================================
# Libraries
# ===========================================================================
set_thread_count [dict get $option threads]

# Standard cells first (they set the units), then the macros' slow views.
read_liberty {*}[dict get $option libs]
read_lef {*}[dict get $option lefs]

# Scan flops come from the layout flow's swap. Clock gates are the scan kind
# alone, whose test enable the flow ties to scan_mode.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ===========================================================================
# Design
# ===========================================================================
# Registers stay one for one with the RTL and store its value, so that the
# equivalence check and sign-off's register checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [dict get $option blackbox] {
    read_rtl -blackbox $module
}
read_rtl -top [dict get $option top] {*}[dict get $option rtl]
link_design

# Register enables become clock gates, which saves the multiplexer that each
# enabled flop needs without an enable cell in the kit.
set_clock_gating -cells sg13g2_slgcp_1

# ===========================================================================
# Constraints
# ===========================================================================
read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

# ===========================================================================
# Synthesis
# ===========================================================================
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
