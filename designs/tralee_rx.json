{
 "top": "tralee_rx",
 "files": [
  "rtl/common/tralee_pkg.sv",
  "rtl/common/sram_1p_512x64.sv",
  "rtl/common/sram_2p_256x32.sv",
  "rtl/common/sram_2p_512x32.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/top/chan_a_coef_pkg.sv",
  "rtl/top/chan_b_coef_pkg.sv",
  "rtl/det_group/det_cfg.sv",
  "rtl/det_group/det_cordic.sv",
  "rtl/det_group/det_corr.sv",
  "rtl/det_group/det_corr_lane.sv",
  "rtl/det_group/det_front.sv",
  "rtl/det_group/det_group.sv",
  "rtl/det_group/det_hist.sv",
  "rtl/det_group/det_pick.sv",
  "rtl/det_group/det_pool.sv",
  "rtl/top/chan_a.sv",
  "rtl/top/chan_a_rom.sv",
  "rtl/top/chan_a_seq.sv",
  "rtl/top/chan_b.sv",
  "rtl/top/chan_b_rom.sv",
  "rtl/top/chan_b_seq.sv",
  "rtl/top/chan_mac.sv",
  "rtl/top/chan_out.sv",
  "rtl/top/clk_activity.sv",
  "rtl/top/clk_buf.sv",
  "rtl/top/clk_ctrl.sv",
  "rtl/top/clk_hs_arm.sv",
  "rtl/top/clk_inv.sv",
  "rtl/top/clk_ls_arm.sv",
  "rtl/top/clk_mux2.sv",
  "rtl/top/clk_nand2.sv",
  "rtl/top/clk_nand2b.sv",
  "rtl/top/crc_unit.sv",
  "rtl/top/fifo_read.sv",
  "rtl/top/fifo_write.sv",
  "rtl/top/frame_out.sv",
  "rtl/top/in169.sv",
  "rtl/top/in868.sv",
  "rtl/top/regs.sv",
  "rtl/top/sched.sv",
  "rtl/top/sched_events.sv",
  "rtl/top/sched_page_arbiter.sv",
  "rtl/top/tralee_rx.sv",
  "rtl/top/vit.sv",
  "rtl/top/vit_butterfly.sv",
  "rtl/top/vit_forward.sv",
  "rtl/top/vit_traceback.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_hs",
   "period_ns": 8.68,
   "target_ns": 8.68
  },
  {
   "port": "clk_ls",
   "period_ns": 13.02,
   "target_ns": 13.02
  },
  {
   "port": "clk_scan",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ls_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tralee_rx_tb",
  "files": [
   "tests/tb_axil_master.sv",
   "tests/tb_axis_sink.sv",
   "tests/tb_axis_source.sv",
   "tests/tb_cfg_master.sv",
   "tests/tb_clock_monitor.sv",
   "tests/tb_page_master.sv",
   "tests/tb_watchdog.sv",
   "tests/tralee_rx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=axil",
   "+test=replay",
   "+test=backpressure",
   "+test=chan",
   "+test=maxframe",
   "+test=resets",
   "+test=modes",
   "+test=pool",
   "+test=slots",
   "+test=load_wide",
   "+test=load_nonly"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/scheduler.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "det_group"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tralee_rx.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
