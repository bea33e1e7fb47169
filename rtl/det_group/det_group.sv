// ---------------------------------------------------------------------------
// det_group.sv : detector group partition, sixteen slots
// ---------------------------------------------------------------------------
module det_group
  import tralee_pkg::*;
(
  // clock and reset
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   ctl_phase,

  // scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [DET_CHAINS-1:0]  scan_in,
  output logic [DET_CHAINS-1:0]  scan_out,

  // slot samples
  input  logic                   smp_valid,
  input  logic [3:0]             smp_slot,
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,
  input  logic [15:0]            smp_index,

  // hits
  output logic                   hit_valid,
  output logic [3:0]             hit_slot,
  output logic [15:0]            hit_index,
  output logic [15:0]            hit_metric,
  output logic [7:0]             hit_offset,
  output logic [7:0]             hit_rssi,
  output logic                   hit_replay,

  // merge and release
  input  logic                   rel_valid,
  input  logic [3:0]             rel_slot,
  input  logic [1:0]             rel_op,
  input  logic [8:0]             rel_words,

  // ready
  output logic                   rdy_valid,
  output logic [3:0]             rdy_slot,
  output logic [1:0]             rdy_kind,

  // page port
  input  logic                   pg_req_valid,
  output logic                   pg_req_ready,
  input  logic                   pg_req_write,
  input  logic                   pg_req_phys,
  input  logic [3:0]             pg_req_slot,
  input  logic [10:0]            pg_req_addr,
  input  logic [63:0]            pg_req_wdata,
  output logic                   pg_rsp_valid,
  output logic [63:0]            pg_rsp_data,
  output logic                   pg_rsp_err,

  // configuration
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_err
);

  localparam int LANES = 24;
  localparam int FIRST_N_SLOT = R2_CHANNELS;

  // ===========================================================================
  // Internal signals
  // ===========================================================================
  // configuration
  logic [SLOTS-1:0]    slot_enable;
  // Nothing in the partition reads the coded bit, because the detector takes
  // the kind of a slot from its number.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0]    slot_coded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         threshold;
  logic [15:0]         timeout_samples;
  logic [SLOTS*8-1:0]  slot_level;
  logic                hit_count_event;

  // replay and claims
  logic                replay_valid;
  logic [3:0]          replay_slot;
  logic [6:0]          replay_page;
  logic                append_valid;
  logic                append_cancel;
  logic [3:0]          listed_pages;
  logic                list_refused;
  logic [15:0]         replay_index;
  logic [15:0]         replay_metric;
  logic [7:0]          replay_offset;
  logic [7:0]          replay_rssi;
  logic                claim_req;
  logic                claim_grant;
  logic                claim_fail;
  logic [6:0]          claim_page;
  logic                unclaim_req;
  logic [6:0]          unclaim_page;
  logic [6:0]          free_pages;
  logic [6:0]          claimed_pages;
  logic [10:0]         pool_events;

  // candidates
  logic                det_valid;
  logic [SLOTS-1:0]    cand_busy;
  logic [SLOTS-1:0]    cand_locked;
  logic                start_valid;
  logic [3:0]          start_slot;
  logic [1:0]          start_phase;
  logic [7:0]          start_offset;
  logic                sym_valid;
  logic [3:0]          sym_slot;
  logic [3:0]          sym_value;

  // front to history
  logic                chip_valid;
  logic                chip_strobe;
  logic [3:0]          chip_slot;
  logic [3:0]          chip_value;
  logic                chip_search;
  logic [15:0]         chip_index;
  logic [7:0]          chip_level;

  // history to correlator and pick
  logic                window_valid;
  logic [195:0]        window;
  logic [3:0]          window_slot;
  logic                window_narrow;
  logic [15:0]         window_index;
  logic [7:0]          window_level;

  // correlator to pick
  logic                metric_valid;
  logic [1:0]          metric_issue;
  logic                metric_last;
  logic [LANES/4-1:0]  metric_group_valid;
  logic [LANES*5-1:0]  metric;

  // The flow stitches the chains, so scan_en and scan_in have no reader here.
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};

  // ===========================================================================
  // Detection datapath
  // ===========================================================================
  det_front u_front (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .smp_valid    (smp_valid),
    .smp_slot     (smp_slot),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index),
    .slot_enable  (slot_enable),
    .cand_busy    (cand_busy),
    .cand_locked  (cand_locked),
    .start_valid  (start_valid),
    .start_slot   (start_slot),
    .start_phase  (start_phase),
    .start_offset (start_offset),
    .chip_valid   (chip_valid),
    .chip_strobe  (chip_strobe),
    .chip_slot    (chip_slot),
    .chip_value   (chip_value),
    .chip_search  (chip_search),
    .chip_index   (chip_index),
    .chip_level   (chip_level),
    .sym_valid    (sym_valid),
    .sym_slot     (sym_slot),
    .sym_value    (sym_value),
    .slot_level   (slot_level)
  );

  det_hist u_hist (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .chip_valid    (chip_valid),
    .chip_strobe   (chip_strobe),
    .chip_slot     (chip_slot),
    .chip_value    (chip_value),
    .chip_search   (chip_search),
    .chip_index    (chip_index),
    .chip_level    (chip_level),
    .window_valid  (window_valid),
    .window        (window),
    .window_slot   (window_slot),
    .window_narrow (window_narrow),
    .window_index  (window_index),
    .window_level  (window_level)
  );

  det_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .window_valid       (window_valid),
    .window             (window),
    .window_narrow      (window_narrow),
    .metric_valid       (metric_valid),
    .metric_issue       (metric_issue),
    .metric_last        (metric_last),
    .metric_group_valid (metric_group_valid),
    .metric             (metric)
  );

  det_pick #(
    .LANES (LANES)
  ) u_pick (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .metric_valid       (metric_valid),
    .metric_issue       (metric_issue),
    .metric_last        (metric_last),
    .metric_group_valid (metric_group_valid),
    .metric             (metric),
    .window_slot        (window_slot),
    .window_narrow      (window_narrow),
    .window_index       (window_index),
    .window_level       (window_level),
    .threshold          (threshold),
    .cand_busy          (cand_busy),
    .cand_locked        (cand_locked),
    .replay_valid       (replay_valid),
    .replay_slot        (replay_slot),
    .replay_index       (replay_index),
    .replay_metric      (replay_metric),
    .replay_offset      (replay_offset),
    .replay_rssi        (replay_rssi),
    .hit_valid          (hit_valid),
    .hit_slot           (hit_slot),
    .hit_index          (hit_index),
    .hit_metric         (hit_metric),
    .hit_offset         (hit_offset),
    .hit_rssi           (hit_rssi),
    .hit_replay         (hit_replay),
    .hit_count_event    (hit_count_event),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_phase        (start_phase),
    .start_offset       (start_offset)
  );

  // ===========================================================================
  // Page pool and configuration
  // ===========================================================================
  // The pool counts detection samples only, and the even sample of an R2 pair
  // is not one. The capture register of u_cfg still sees every sample.
  assign det_valid = smp_valid && (smp_slot >= 4'(FIRST_N_SLOT) || smp_index[0]);

  det_pool u_pool (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ctl_phase       (ctl_phase),
    .scan_mode       (scan_mode),
    .det_valid       (det_valid),
    .smp_slot        (smp_slot),
    .timeout_samples (timeout_samples),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .sym_valid       (sym_valid),
    .sym_slot        (sym_slot),
    .sym_value       (sym_value),
    .cand_busy       (cand_busy),
    .cand_locked     (cand_locked),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_page     (replay_page),
    .append_valid    (append_valid),
    .append_cancel   (append_cancel),
    .listed_pages    (listed_pages),
    .list_refused    (list_refused),
    .claim_req       (claim_req),
    .claim_grant     (claim_grant),
    .claim_fail      (claim_fail),
    .claim_page      (claim_page),
    .unclaim_req     (unclaim_req),
    .unclaim_page    (unclaim_page),
    .free_pages      (free_pages),
    .claimed_pages   (claimed_pages),
    .pool_events     (pool_events),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rel_op          (rel_op),
    .rel_words       (rel_words),
    .rdy_valid       (rdy_valid),
    .rdy_slot        (rdy_slot),
    .rdy_kind        (rdy_kind),
    .pg_req_valid    (pg_req_valid),
    .pg_req_ready    (pg_req_ready),
    .pg_req_write    (pg_req_write),
    .pg_req_phys     (pg_req_phys),
    .pg_req_slot     (pg_req_slot),
    .pg_req_addr     (pg_req_addr),
    .pg_req_wdata    (pg_req_wdata),
    .pg_rsp_valid    (pg_rsp_valid),
    .pg_rsp_data     (pg_rsp_data),
    .pg_rsp_err      (pg_rsp_err)
  );

  det_cfg u_cfg (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ctl_phase       (ctl_phase),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_err         (cfg_err),
    .smp_valid       (smp_valid),
    .smp_slot        (smp_slot),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_index       (smp_index),
    .slot_enable     (slot_enable),
    .slot_coded      (slot_coded),
    .threshold       (threshold),
    .timeout_samples (timeout_samples),
    .slot_level      (slot_level),
    .hit_count_event (hit_count_event),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_page     (replay_page),
    .replay_index    (replay_index),
    .replay_metric   (replay_metric),
    .replay_offset   (replay_offset),
    .replay_rssi     (replay_rssi),
    .append_valid    (append_valid),
    .append_cancel   (append_cancel),
    .listed_pages    (listed_pages),
    .list_refused    (list_refused),
    .claim_req       (claim_req),
    .claim_grant     (claim_grant),
    .claim_fail      (claim_fail),
    .claim_page      (claim_page),
    .unclaim_req     (unclaim_req),
    .unclaim_page    (unclaim_page),
    .free_pages      (free_pages),
    .claimed_pages   (claimed_pages),
    .pool_events     (pool_events)
  );

endmodule
