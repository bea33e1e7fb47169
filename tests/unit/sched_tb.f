--timescale 1ns/1ps
-DFUNCTIONAL
rtl/common/tralee_pkg.sv
rtl/common/sram_2p_512x32.sv
rtl/top/sched_events.sv
rtl/top/sched_page_arbiter.sv
rtl/top/sched.sv
rtl/top/frame_out.sv
rtl/top/regs.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/unit/sched_tb_partition.sv
tests/unit/sched_tb_unit.sv
tests/unit/sched_tb.sv
