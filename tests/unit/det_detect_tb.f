// ---------------------------------------------------------------------------
// det_detect_tb.f : file list of the detection datapath unit testbench
// ---------------------------------------------------------------------------
rtl/common/tralee_pkg.sv
rtl/det_group/det_cordic.sv
rtl/det_group/det_front.sv
rtl/det_group/det_hist.sv
rtl/det_group/det_corr_lane.sv
rtl/det_group/det_corr.sv
rtl/det_group/det_pick.sv
tests/unit/det_detect_tb.sv
