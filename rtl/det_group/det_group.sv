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

endmodule
