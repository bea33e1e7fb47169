// ---------------------------------------------------------------------------
// chan_tb.f : file list of the channelizer unit testbench
// ---------------------------------------------------------------------------
--timescale 1ns/1ps
-DFUNCTIONAL
rtl/common/tralee_pkg.sv
rtl/common/sram_2p_512x32.sv
rtl/top/chan_a_coef_pkg.sv
rtl/top/chan_b_coef_pkg.sv
rtl/top/chan_a.sv
rtl/top/chan_a_rom.sv
rtl/top/chan_a_seq.sv
rtl/top/chan_b.sv
rtl/top/chan_b_rom.sv
rtl/top/chan_b_seq.sv
rtl/top/chan_mac.sv
rtl/top/chan_out.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/unit/chan_history_check.sv
tests/unit/chan_tb.sv
