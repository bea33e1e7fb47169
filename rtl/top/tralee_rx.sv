// ---------------------------------------------------------------------------
// tralee_rx.sv : Wireless M-Bus baseband receiver, 64 slots
// ---------------------------------------------------------------------------
module tralee_rx
  import tralee_pkg::*;
(
  // clocks and control
  input  logic                    clk_hs,
  input  logic                    clk_ls,
  input  logic                    clk_scan,
  input  logic                    mode_nonly,
  input  logic                    rst_core_n,
  input  logic                    rst_ls_n,

  // 868 stream
  input  logic [23:0]             s868_tdata,
  input  logic                    s868_tvalid,
  output logic                    s868_tready,

  // 169 stream
  input  logic [23:0]             s169_tdata,
  input  logic                    s169_tvalid,
  output logic                    s169_tready,

  // frame stream
  output logic [31:0]             m_frame_tdata,
  output logic                    m_frame_tvalid,
  output logic                    m_frame_tlast,
  input  logic                    m_frame_tready,

  // control bus
  input  logic [15:0]             s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [15:0]             s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,

  // forwarded clocks
  output logic                    clk_core_out,
  output logic                    clk_ctl_out,

  // scan
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);


  // clocks and resets
  logic clk_core;
  logic clk_ctl;
  logic ctl_phase;
  logic core_rst_n;
  logic clk_ls_int;
  logic ls_rst_n;
  logic ls_core_rst_n;
  logic hs_selected;

  clk_ctrl u_clk (
    .clk_hs        (clk_hs),
    .clk_ls        (clk_ls),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .mode_nonly    (mode_nonly),
    .rst_core_n    (rst_core_n),
    .rst_ls_n      (rst_ls_n),
    .clk_core      (clk_core),
    .clk_ctl       (clk_ctl),
    .ctl_phase     (ctl_phase),
    .core_rst_n    (core_rst_n),
    .clk_ls_int    (clk_ls_int),
    .ls_rst_n      (ls_rst_n),
    .ls_core_rst_n (ls_core_rst_n),
    .hs_selected   (hs_selected),
    .clk_core_out  (clk_core_out),
    .clk_ctl_out   (clk_ctl_out)
  );

  // input stages
  logic        a_x_valid;
  logic [11:0] a_x_i;
  logic [11:0] a_x_q;
  logic        a_x_ready;
  logic        b_x_valid;
  logic [11:0] b_x_i;
  logic [11:0] b_x_q;
  logic        b_x_ready;

  in868 u_in868 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .hs_selected (hs_selected),
    .s868_tdata  (s868_tdata),
    .s868_tvalid (s868_tvalid),
    .s868_tready (s868_tready),
    .x_valid     (a_x_valid),
    .x_i         (a_x_i),
    .x_q         (a_x_q),
    .x_ready     (a_x_ready)
  );

  in169 u_in169 (
    .clk_ls        (clk_ls_int),
    .rst_ls_n      (ls_rst_n),
    .rst_core_ls_n (ls_core_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .s169_tdata    (s169_tdata),
    .s169_tvalid   (s169_tvalid),
    .s169_tready   (s169_tready),
    .x_valid       (b_x_valid),
    .x_i           (b_x_i),
    .x_q           (b_x_q),
    .x_ready       (b_x_ready)
  );

  // channelizer
  logic        a_out_valid;
  logic [3:0]  a_out_slot;
  logic [1:0]  a_out_part;
  logic [11:0] a_out_i;
  logic [11:0] a_out_q;
  logic [15:0] a_out_index;
  logic        b_out_valid;
  logic [3:0]  b_out_slot;
  logic [1:0]  b_out_part;
  logic [11:0] b_out_i;
  logic [11:0] b_out_q;
  logic [15:0] b_out_index;

  chan_a u_chan_a (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_mode  (scan_mode),
    .x_valid    (a_x_valid),
    .x_i        (a_x_i),
    .x_q        (a_x_q),
    .x_ready    (a_x_ready),
    .out_valid  (a_out_valid),
    .out_slot   (a_out_slot),
    .out_part   (a_out_part),
    .out_i      (a_out_i),
    .out_q      (a_out_q),
    .out_index  (a_out_index)
  );

  chan_b u_chan_b (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_mode  (scan_mode),
    .x_valid    (b_x_valid),
    .x_i        (b_x_i),
    .x_q        (b_x_q),
    .x_ready    (b_x_ready),
    .out_valid  (b_out_valid),
    .out_slot   (b_out_slot),
    .out_part   (b_out_part),
    .out_i      (b_out_i),
    .out_q      (b_out_q),
    .out_index  (b_out_index)
  );

  logic [PARTITIONS-1:0]       smp_valid;
  logic [PARTITIONS*4-1:0]     smp_slot;
  logic [PARTITIONS*12-1:0]    smp_i;
  logic [PARTITIONS*12-1:0]    smp_q;
  logic [PARTITIONS*16-1:0]    smp_index;

  chan_out u_chan_out (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .a_valid    (a_out_valid),
    .a_slot     (a_out_slot),
    .a_part     (a_out_part),
    .a_i        (a_out_i),
    .a_q        (a_out_q),
    .a_index    (a_out_index),
    .b_valid    (b_out_valid),
    .b_slot     (b_out_slot),
    .b_part     (b_out_part),
    .b_i        (b_out_i),
    .b_q        (b_out_q),
    .b_index    (b_out_index),
    .smp_valid  (smp_valid),
    .smp_slot   (smp_slot),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_index  (smp_index)
  );

  // partition buses
  logic [PARTITIONS-1:0]        hit_valid;
  logic [PARTITIONS-1:0][3:0]   hit_slot;
  logic [PARTITIONS-1:0][15:0]  hit_index;
  logic [PARTITIONS-1:0][15:0]  hit_metric;
  logic [PARTITIONS-1:0][7:0]   hit_offset;
  logic [PARTITIONS-1:0][7:0]   hit_rssi;
  logic [PARTITIONS-1:0]        hit_replay;
  logic [PARTITIONS-1:0]        rdy_valid;
  logic [PARTITIONS-1:0][3:0]   rdy_slot;
  logic [PARTITIONS-1:0][1:0]   rdy_kind;
  logic [PARTITIONS-1:0]        rel_valid;
  logic [PARTITIONS-1:0][3:0]   rel_slot;
  logic [PARTITIONS-1:0][1:0]   rel_op;
  logic [PARTITIONS-1:0][8:0]   rel_words;
  logic [PARTITIONS-1:0]        pg_req_valid;
  logic [PARTITIONS-1:0]        pg_req_ready;
  logic [PARTITIONS-1:0]        pg_req_write;
  logic [PARTITIONS-1:0]        pg_req_phys;
  logic [PARTITIONS-1:0][3:0]   pg_req_slot;
  logic [PARTITIONS-1:0][10:0]  pg_req_addr;
  logic [PARTITIONS-1:0][63:0]  pg_req_wdata;
  logic [PARTITIONS-1:0]        pg_rsp_valid;
  logic [PARTITIONS-1:0][63:0]  pg_rsp_data;
  logic [PARTITIONS-1:0]        pg_rsp_err;
  logic [PARTITIONS-1:0]        cfg_req;
  logic                         cfg_we;
  logic [7:0]                   cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [PARTITIONS-1:0]        cfg_ack;
  logic [PARTITIONS-1:0][31:0]  cfg_rdata;
  logic [PARTITIONS-1:0]        cfg_err;

  // detector partitions
  det_group u_det0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .ctl_phase    (ctl_phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS+0*DET_CHAINS +: DET_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+0*DET_CHAINS +: DET_CHAINS]),
    .smp_valid    (smp_valid[0]),
    .smp_slot     (smp_slot[4*0 +: 4]),
    .smp_i        (smp_i[12*0 +: 12]),
    .smp_q        (smp_q[12*0 +: 12]),
    .smp_index    (smp_index[16*0 +: 16]),
    .hit_valid    (hit_valid[0]),
    .hit_slot     (hit_slot[0]),
    .hit_index    (hit_index[0]),
    .hit_metric   (hit_metric[0]),
    .hit_offset   (hit_offset[0]),
    .hit_rssi     (hit_rssi[0]),
    .hit_replay   (hit_replay[0]),
    .rel_valid    (rel_valid[0]),
    .rel_slot     (rel_slot[0]),
    .rel_op       (rel_op[0]),
    .rel_words    (rel_words[0]),
    .rdy_valid    (rdy_valid[0]),
    .rdy_slot     (rdy_slot[0]),
    .rdy_kind     (rdy_kind[0]),
    .pg_req_valid (pg_req_valid[0]),
    .pg_req_ready (pg_req_ready[0]),
    .pg_req_write (pg_req_write[0]),
    .pg_req_phys  (pg_req_phys[0]),
    .pg_req_slot  (pg_req_slot[0]),
    .pg_req_addr  (pg_req_addr[0]),
    .pg_req_wdata (pg_req_wdata[0]),
    .pg_rsp_valid (pg_rsp_valid[0]),
    .pg_rsp_data  (pg_rsp_data[0]),
    .pg_rsp_err   (pg_rsp_err[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_err      (cfg_err[0])
  );

  det_group u_det1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .ctl_phase    (ctl_phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS+1*DET_CHAINS +: DET_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+1*DET_CHAINS +: DET_CHAINS]),
    .smp_valid    (smp_valid[1]),
    .smp_slot     (smp_slot[4*1 +: 4]),
    .smp_i        (smp_i[12*1 +: 12]),
    .smp_q        (smp_q[12*1 +: 12]),
    .smp_index    (smp_index[16*1 +: 16]),
    .hit_valid    (hit_valid[1]),
    .hit_slot     (hit_slot[1]),
    .hit_index    (hit_index[1]),
    .hit_metric   (hit_metric[1]),
    .hit_offset   (hit_offset[1]),
    .hit_rssi     (hit_rssi[1]),
    .hit_replay   (hit_replay[1]),
    .rel_valid    (rel_valid[1]),
    .rel_slot     (rel_slot[1]),
    .rel_op       (rel_op[1]),
    .rel_words    (rel_words[1]),
    .rdy_valid    (rdy_valid[1]),
    .rdy_slot     (rdy_slot[1]),
    .rdy_kind     (rdy_kind[1]),
    .pg_req_valid (pg_req_valid[1]),
    .pg_req_ready (pg_req_ready[1]),
    .pg_req_write (pg_req_write[1]),
    .pg_req_phys  (pg_req_phys[1]),
    .pg_req_slot  (pg_req_slot[1]),
    .pg_req_addr  (pg_req_addr[1]),
    .pg_req_wdata (pg_req_wdata[1]),
    .pg_rsp_valid (pg_rsp_valid[1]),
    .pg_rsp_data  (pg_rsp_data[1]),
    .pg_rsp_err   (pg_rsp_err[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_err      (cfg_err[1])
  );

  det_group u_det2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .ctl_phase    (ctl_phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS+2*DET_CHAINS +: DET_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+2*DET_CHAINS +: DET_CHAINS]),
    .smp_valid    (smp_valid[2]),
    .smp_slot     (smp_slot[4*2 +: 4]),
    .smp_i        (smp_i[12*2 +: 12]),
    .smp_q        (smp_q[12*2 +: 12]),
    .smp_index    (smp_index[16*2 +: 16]),
    .hit_valid    (hit_valid[2]),
    .hit_slot     (hit_slot[2]),
    .hit_index    (hit_index[2]),
    .hit_metric   (hit_metric[2]),
    .hit_offset   (hit_offset[2]),
    .hit_rssi     (hit_rssi[2]),
    .hit_replay   (hit_replay[2]),
    .rel_valid    (rel_valid[2]),
    .rel_slot     (rel_slot[2]),
    .rel_op       (rel_op[2]),
    .rel_words    (rel_words[2]),
    .rdy_valid    (rdy_valid[2]),
    .rdy_slot     (rdy_slot[2]),
    .rdy_kind     (rdy_kind[2]),
    .pg_req_valid (pg_req_valid[2]),
    .pg_req_ready (pg_req_ready[2]),
    .pg_req_write (pg_req_write[2]),
    .pg_req_phys  (pg_req_phys[2]),
    .pg_req_slot  (pg_req_slot[2]),
    .pg_req_addr  (pg_req_addr[2]),
    .pg_req_wdata (pg_req_wdata[2]),
    .pg_rsp_valid (pg_rsp_valid[2]),
    .pg_rsp_data  (pg_rsp_data[2]),
    .pg_rsp_err   (pg_rsp_err[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_err      (cfg_err[2])
  );

  det_group u_det3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .ctl_phase    (ctl_phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS+3*DET_CHAINS +: DET_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+3*DET_CHAINS +: DET_CHAINS]),
    .smp_valid    (smp_valid[3]),
    .smp_slot     (smp_slot[4*3 +: 4]),
    .smp_i        (smp_i[12*3 +: 12]),
    .smp_q        (smp_q[12*3 +: 12]),
    .smp_index    (smp_index[16*3 +: 16]),
    .hit_valid    (hit_valid[3]),
    .hit_slot     (hit_slot[3]),
    .hit_index    (hit_index[3]),
    .hit_metric   (hit_metric[3]),
    .hit_offset   (hit_offset[3]),
    .hit_rssi     (hit_rssi[3]),
    .hit_replay   (hit_replay[3]),
    .rel_valid    (rel_valid[3]),
    .rel_slot     (rel_slot[3]),
    .rel_op       (rel_op[3]),
    .rel_words    (rel_words[3]),
    .rdy_valid    (rdy_valid[3]),
    .rdy_slot     (rdy_slot[3]),
    .rdy_kind     (rdy_kind[3]),
    .pg_req_valid (pg_req_valid[3]),
    .pg_req_ready (pg_req_ready[3]),
    .pg_req_write (pg_req_write[3]),
    .pg_req_phys  (pg_req_phys[3]),
    .pg_req_slot  (pg_req_slot[3]),
    .pg_req_addr  (pg_req_addr[3]),
    .pg_req_wdata (pg_req_wdata[3]),
    .pg_rsp_valid (pg_rsp_valid[3]),
    .pg_rsp_data  (pg_rsp_data[3]),
    .pg_rsp_err   (pg_rsp_err[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_err      (cfg_err[3])
  );

  // decoders and CRC
  logic        vit0_job_valid;
  logic        vit0_job_ready;
  logic [1:0]  vit0_job_kind;
  logic [8:0]  vit0_job_words;
  logic [8:0]  vit0_job_bytes;
  logic        vit0_done_valid;
  logic        vit0_done_pass;
  logic [8:0]  vit0_done_bytes;
  logic        vit0_mst_req_valid;
  logic        vit0_mst_req_ready;
  logic        vit0_mst_req_write;
  logic [7:0]  vit0_mst_req_addr;
  logic [63:0] vit0_mst_req_wdata;
  logic        vit0_mst_rsp_valid;
  logic [63:0] vit0_mst_rsp_data;
  logic        vit0_mst_rsp_err;
  logic        vit1_job_valid;
  logic        vit1_job_ready;
  logic [1:0]  vit1_job_kind;
  logic [8:0]  vit1_job_words;
  logic [8:0]  vit1_job_bytes;
  logic        vit1_done_valid;
  logic        vit1_done_pass;
  logic [8:0]  vit1_done_bytes;
  logic        vit1_mst_req_valid;
  logic        vit1_mst_req_ready;
  logic        vit1_mst_req_write;
  logic [7:0]  vit1_mst_req_addr;
  logic [63:0] vit1_mst_req_wdata;
  logic        vit1_mst_rsp_valid;
  logic [63:0] vit1_mst_rsp_data;
  logic        vit1_mst_rsp_err;
  logic        crc_job_valid;
  logic        crc_job_ready;
  logic [1:0]  crc_job_kind;
  logic [8:0]  crc_job_words;
  logic [8:0]  crc_job_bytes;
  logic        crc_done_valid;
  logic        crc_done_pass;
  logic [8:0]  crc_done_bytes;
  logic        crc_mst_req_valid;
  logic        crc_mst_req_ready;
  logic        crc_mst_req_write;
  logic [7:0]  crc_mst_req_addr;
  logic [63:0] crc_mst_req_wdata;
  logic        crc_mst_rsp_valid;
  logic [63:0] crc_mst_rsp_data;
  logic        crc_mst_rsp_err;

  vit u_vit0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .job_valid     (vit0_job_valid),
    .job_ready     (vit0_job_ready),
    .job_kind      (vit0_job_kind),
    .job_words     (vit0_job_words),
    .job_bytes     (vit0_job_bytes),
    .done_valid    (vit0_done_valid),
    .done_pass     (vit0_done_pass),
    .done_bytes    (vit0_done_bytes),
    .mst_req_valid (vit0_mst_req_valid),
    .mst_req_ready (vit0_mst_req_ready),
    .mst_req_write (vit0_mst_req_write),
    .mst_req_addr  (vit0_mst_req_addr),
    .mst_req_wdata (vit0_mst_req_wdata),
    .mst_rsp_valid (vit0_mst_rsp_valid),
    .mst_rsp_data  (vit0_mst_rsp_data),
    .mst_rsp_err   (vit0_mst_rsp_err)
  );

  vit u_vit1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .job_valid     (vit1_job_valid),
    .job_ready     (vit1_job_ready),
    .job_kind      (vit1_job_kind),
    .job_words     (vit1_job_words),
    .job_bytes     (vit1_job_bytes),
    .done_valid    (vit1_done_valid),
    .done_pass     (vit1_done_pass),
    .done_bytes    (vit1_done_bytes),
    .mst_req_valid (vit1_mst_req_valid),
    .mst_req_ready (vit1_mst_req_ready),
    .mst_req_write (vit1_mst_req_write),
    .mst_req_addr  (vit1_mst_req_addr),
    .mst_req_wdata (vit1_mst_req_wdata),
    .mst_rsp_valid (vit1_mst_rsp_valid),
    .mst_rsp_data  (vit1_mst_rsp_data),
    .mst_rsp_err   (vit1_mst_rsp_err)
  );

  crc_unit u_crc (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .job_valid     (crc_job_valid),
    .job_ready     (crc_job_ready),
    .job_kind      (crc_job_kind),
    .job_words     (crc_job_words),
    .job_bytes     (crc_job_bytes),
    .done_valid    (crc_done_valid),
    .done_pass     (crc_done_pass),
    .done_bytes    (crc_done_bytes),
    .mst_req_valid (crc_mst_req_valid),
    .mst_req_ready (crc_mst_req_ready),
    .mst_req_write (crc_mst_req_write),
    .mst_req_addr  (crc_mst_req_addr),
    .mst_req_wdata (crc_mst_req_wdata),
    .mst_rsp_valid (crc_mst_rsp_valid),
    .mst_rsp_data  (crc_mst_rsp_data),
    .mst_rsp_err   (crc_mst_rsp_err)
  );

  // scheduler
  logic        frm_mst_req_valid;
  logic        frm_mst_req_ready;
  logic        frm_mst_req_write;
  logic [7:0]  frm_mst_req_addr;
  logic [63:0] frm_mst_req_wdata;
  logic        frm_mst_rsp_valid;
  logic [63:0] frm_mst_rsp_data;
  logic        frm_mst_rsp_err;
  logic        frm_valid;
  logic        frm_ready;
  logic [8:0]  frm_bytes;
  logic [1:0]  frm_part;
  logic [3:0]  frm_slot;
  logic        frm_replay;
  logic        frm_coded;
  logic        rec_valid;
  logic        rec_write;
  logic [7:0]  rec_addr;
  logic [31:0] rec_wdata;
  logic [31:0] rec_rdata;
  logic        frm_done;
  logic        frm_fail;
  logic        win_req;
  logic        win_write;
  logic [1:0]  win_part;
  logic [10:0] win_addr;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic        win_err;
  logic [63:0] win_rdata;
  logic        ctl_hit_enable;
  logic        ctl_merge_enable;
  logic [1:0]  ctl_vit_enable;
  logic [7:0]  ctl_window;
  logic [15:0] ctl_coded;
  logic        cnt_read;
  logic [2:0]  cnt_sel;
  logic [15:0] cnt_value;
  logic [3:0]  sta_busy;
  logic [6:0]  sta_in_use;
  logic [6:0]  sta_wait_first;
  logic [6:0]  sta_wait_full;
  logic [6:0]  sta_wait_copy;
  logic [31:0] sta_timer;
  logic [9:0]  fifo_words;

  sched u_sched (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .ctl_phase          (ctl_phase),
    .hit_valid          (hit_valid),
    .hit_slot           (hit_slot),
    .hit_index          (hit_index),
    .hit_metric         (hit_metric),
    .hit_offset         (hit_offset),
    .hit_rssi           (hit_rssi),
    .hit_replay         (hit_replay),
    .rdy_valid          (rdy_valid),
    .rdy_slot           (rdy_slot),
    .rdy_kind           (rdy_kind),
    .rel_valid          (rel_valid),
    .rel_slot           (rel_slot),
    .rel_op             (rel_op),
    .rel_words          (rel_words),
    .pg_req_valid       (pg_req_valid),
    .pg_req_ready       (pg_req_ready),
    .pg_req_write       (pg_req_write),
    .pg_req_phys        (pg_req_phys),
    .pg_req_slot        (pg_req_slot),
    .pg_req_addr        (pg_req_addr),
    .pg_req_wdata       (pg_req_wdata),
    .pg_rsp_valid       (pg_rsp_valid),
    .pg_rsp_data        (pg_rsp_data),
    .pg_rsp_err         (pg_rsp_err),
    .vit0_job_valid     (vit0_job_valid),
    .vit0_job_ready     (vit0_job_ready),
    .vit0_job_kind      (vit0_job_kind),
    .vit0_job_words     (vit0_job_words),
    .vit0_job_bytes     (vit0_job_bytes),
    .vit0_done_valid    (vit0_done_valid),
    .vit0_done_pass     (vit0_done_pass),
    .vit0_done_bytes    (vit0_done_bytes),
    .vit1_job_valid     (vit1_job_valid),
    .vit1_job_ready     (vit1_job_ready),
    .vit1_job_kind      (vit1_job_kind),
    .vit1_job_words     (vit1_job_words),
    .vit1_job_bytes     (vit1_job_bytes),
    .vit1_done_valid    (vit1_done_valid),
    .vit1_done_pass     (vit1_done_pass),
    .vit1_done_bytes    (vit1_done_bytes),
    .crc_job_valid      (crc_job_valid),
    .crc_job_ready      (crc_job_ready),
    .crc_job_kind       (crc_job_kind),
    .crc_job_words      (crc_job_words),
    .crc_job_bytes      (crc_job_bytes),
    .crc_done_valid     (crc_done_valid),
    .crc_done_pass      (crc_done_pass),
    .crc_done_bytes     (crc_done_bytes),
    .vit0_mst_req_valid (vit0_mst_req_valid),
    .vit0_mst_req_ready (vit0_mst_req_ready),
    .vit0_mst_req_write (vit0_mst_req_write),
    .vit0_mst_req_addr  (vit0_mst_req_addr),
    .vit0_mst_req_wdata (vit0_mst_req_wdata),
    .vit0_mst_rsp_valid (vit0_mst_rsp_valid),
    .vit0_mst_rsp_data  (vit0_mst_rsp_data),
    .vit0_mst_rsp_err   (vit0_mst_rsp_err),
    .vit1_mst_req_valid (vit1_mst_req_valid),
    .vit1_mst_req_ready (vit1_mst_req_ready),
    .vit1_mst_req_write (vit1_mst_req_write),
    .vit1_mst_req_addr  (vit1_mst_req_addr),
    .vit1_mst_req_wdata (vit1_mst_req_wdata),
    .vit1_mst_rsp_valid (vit1_mst_rsp_valid),
    .vit1_mst_rsp_data  (vit1_mst_rsp_data),
    .vit1_mst_rsp_err   (vit1_mst_rsp_err),
    .crc_mst_req_valid  (crc_mst_req_valid),
    .crc_mst_req_ready  (crc_mst_req_ready),
    .crc_mst_req_write  (crc_mst_req_write),
    .crc_mst_req_addr   (crc_mst_req_addr),
    .crc_mst_req_wdata  (crc_mst_req_wdata),
    .crc_mst_rsp_valid  (crc_mst_rsp_valid),
    .crc_mst_rsp_data   (crc_mst_rsp_data),
    .crc_mst_rsp_err    (crc_mst_rsp_err),
    .frm_mst_req_valid  (frm_mst_req_valid),
    .frm_mst_req_ready  (frm_mst_req_ready),
    .frm_mst_req_write  (frm_mst_req_write),
    .frm_mst_req_addr   (frm_mst_req_addr),
    .frm_mst_req_wdata  (frm_mst_req_wdata),
    .frm_mst_rsp_valid  (frm_mst_rsp_valid),
    .frm_mst_rsp_data   (frm_mst_rsp_data),
    .frm_mst_rsp_err    (frm_mst_rsp_err),
    .frm_valid          (frm_valid),
    .frm_ready          (frm_ready),
    .frm_bytes          (frm_bytes),
    .frm_part           (frm_part),
    .frm_slot           (frm_slot),
    .frm_replay         (frm_replay),
    .frm_coded          (frm_coded),
    .frm_done           (frm_done),
    .frm_fail           (frm_fail),
    .rec_valid          (rec_valid),
    .rec_write          (rec_write),
    .rec_addr           (rec_addr),
    .rec_wdata          (rec_wdata),
    .rec_rdata          (rec_rdata),
    .win_req            (win_req),
    .win_write          (win_write),
    .win_part           (win_part),
    .win_addr           (win_addr),
    .win_wdata          (win_wdata),
    .win_ack            (win_ack),
    .win_err            (win_err),
    .win_rdata          (win_rdata),
    .ctl_hit_enable     (ctl_hit_enable),
    .ctl_merge_enable   (ctl_merge_enable),
    .ctl_vit_enable     (ctl_vit_enable),
    .ctl_window         (ctl_window),
    .ctl_coded          (ctl_coded),
    .cnt_read           (cnt_read),
    .cnt_sel            (cnt_sel),
    .cnt_value          (cnt_value),
    .sta_busy           (sta_busy),
    .sta_in_use         (sta_in_use),
    .sta_wait_first     (sta_wait_first),
    .sta_wait_full      (sta_wait_full),
    .sta_wait_copy      (sta_wait_copy),
    .sta_timer          (sta_timer)
  );

  // frame output
  frame_out u_frame (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .ctl_phase      (ctl_phase),
    .scan_mode      (scan_mode),
    .frm_valid      (frm_valid),
    .frm_ready      (frm_ready),
    .frm_bytes      (frm_bytes),
    .frm_part       (frm_part),
    .frm_slot       (frm_slot),
    .frm_replay     (frm_replay),
    .frm_coded      (frm_coded),
    .frm_done       (frm_done),
    .frm_fail       (frm_fail),
    .rec_valid      (rec_valid),
    .rec_write      (rec_write),
    .rec_addr       (rec_addr),
    .rec_wdata      (rec_wdata),
    .rec_rdata      (rec_rdata),
    .mst_req_valid  (frm_mst_req_valid),
    .mst_req_ready  (frm_mst_req_ready),
    .mst_req_write  (frm_mst_req_write),
    .mst_req_addr   (frm_mst_req_addr),
    .mst_req_wdata  (frm_mst_req_wdata),
    .mst_rsp_valid  (frm_mst_rsp_valid),
    .mst_rsp_data   (frm_mst_rsp_data),
    .mst_rsp_err    (frm_mst_rsp_err),
    .m_frame_tdata  (m_frame_tdata),
    .m_frame_tvalid (m_frame_tvalid),
    .m_frame_tlast  (m_frame_tlast),
    .m_frame_tready (m_frame_tready),
    .fifo_words     (fifo_words)
  );

  // registers
  regs u_regs (
    .clk_ctl          (clk_ctl),
    .rst_core_n       (core_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .win_req          (win_req),
    .win_write        (win_write),
    .win_part         (win_part),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_ack          (win_ack),
    .win_err          (win_err),
    .win_rdata        (win_rdata),
    .ctl_hit_enable   (ctl_hit_enable),
    .ctl_merge_enable (ctl_merge_enable),
    .ctl_vit_enable   (ctl_vit_enable),
    .ctl_window       (ctl_window),
    .ctl_coded        (ctl_coded),
    .cnt_read         (cnt_read),
    .cnt_sel          (cnt_sel),
    .cnt_value        (cnt_value),
    .sta_busy         (sta_busy),
    .sta_in_use       (sta_in_use),
    .sta_wait_first   (sta_wait_first),
    .sta_wait_full    (sta_wait_full),
    .sta_wait_copy    (sta_wait_copy),
    .sta_timer        (sta_timer),
    .fifo_words       (fifo_words)
  );

  // Top chains are stitched by the flow after placement, so their scan_in
  // bits are read only by the netlist.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
