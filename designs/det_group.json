{
 "top": "det_group",
 "files": [
  "rtl/common/tralee_pkg.sv",
  "rtl/common/sram_1p_512x64.sv",
  "rtl/common/sram_2p_256x32.sv",
  "rtl/common/sram_2p_512x32.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/det_group/det_cfg.sv",
  "rtl/det_group/det_cordic.sv",
  "rtl/det_group/det_corr.sv",
  "rtl/det_group/det_corr_lane.sv",
  "rtl/det_group/det_front.sv",
  "rtl/det_group/det_group.sv",
  "rtl/det_group/det_hist.sv",
  "rtl/det_group/det_pick.sv",
  "rtl/det_group/det_pool.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.68,
   "target_ns": 8.68
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "det_group_tb",
  "files": [
   "tests/tb_watchdog.sv",
   "tests/tb_page_master.sv",
   "tests/tb_cfg_master.sv",
   "tests/det_group_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=detect",
   "+test=all_slots",
   "+test=false_syncs",
   "+test=replace",
   "+test=release",
   "+test=pages",
   "+test=cfg",
   "+test=reset",
   "+test=metrics",
   "+test=rank",
   "+test=load_wide",
   "+test=load_nonly"
  ]
 },
 "spec": "doc/spec/detector.rst",
 "model": "model/detector.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/det_group.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
