// ---------------------------------------------------------------------------
// pool_tb.f : file list of the page pool unit testbench
// ---------------------------------------------------------------------------
-DFUNCTIONAL
rtl/common/tralee_pkg.sv
rtl/common/sram_1p_512x64.sv
rtl/det_group/det_pool.sv
rtl/det_group/det_cfg.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/pool_tb.sv
