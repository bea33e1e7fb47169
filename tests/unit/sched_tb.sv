// ---------------------------------------------------------------------------
// sched_tb.sv : scheduler, frame output and registers unit testbench
// ---------------------------------------------------------------------------
module sched_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTS = 4;

  // =========================================================================
  // Clocks and reset
  // =========================================================================
  logic clk_core = 1'b0;
  logic clk_ctl  = 1'b0;
  logic ctl_phase = 1'b1;
  logic rst_core_n = 1'b0;
  logic scan_mode = 1'b0;
  real  half_period = 4.34;

  // both clocks change in one step, so no flop on either sees the other's update
  always begin
    #(half_period);
    clk_core = 1'b1;
    clk_ctl  = ~clk_ctl;
    ctl_phase <= ~clk_ctl;
    #(half_period);
    clk_core = 1'b0;
  end

  // =========================================================================
  // Design
  // =========================================================================
  logic [3:0]       hit_valid;
  logic [3:0][3:0]  hit_slot;
  logic [3:0][15:0] hit_index;
  logic [3:0][15:0] hit_metric;
  logic [3:0][7:0]  hit_offset;
  logic [3:0][7:0]  hit_rssi;
  logic [3:0]       hit_replay;
  logic [3:0]       rdy_valid;
  logic [3:0][3:0]  rdy_slot;
  logic [3:0][1:0]  rdy_kind;
  logic [3:0]       rel_valid;
  logic [3:0][3:0]  rel_slot;
  logic [3:0][1:0]  rel_op;
  logic [3:0][8:0]  rel_words;
  logic [3:0]       pg_req_valid;
  logic [3:0]       pg_req_ready;
  logic [3:0]       pg_req_write;
  logic [3:0]       pg_req_phys;
  logic [3:0][3:0]  pg_req_slot;
  logic [3:0][10:0] pg_req_addr;
  logic [3:0][63:0] pg_req_wdata;
  logic [3:0]       pg_rsp_valid;
  logic [3:0][63:0] pg_rsp_data;
  logic [3:0]       pg_rsp_err;
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_err;

  logic        vit0_job_valid, vit0_job_ready, vit0_done_valid, vit0_done_pass;
  logic [1:0]  vit0_job_kind;
  logic [8:0]  vit0_job_words, vit0_job_bytes, vit0_done_bytes;
  logic        vit1_job_valid, vit1_job_ready, vit1_done_valid, vit1_done_pass;
  logic [1:0]  vit1_job_kind;
  logic [8:0]  vit1_job_words, vit1_job_bytes, vit1_done_bytes;
  logic        crc_job_valid, crc_job_ready, crc_done_valid, crc_done_pass;
  logic [1:0]  crc_job_kind;
  logic [8:0]  crc_job_words, crc_job_bytes, crc_done_bytes;

  logic        vit0_mst_req_valid, vit0_mst_req_ready, vit0_mst_req_write, vit0_mst_rsp_valid, vit0_mst_rsp_err;
  logic [7:0]  vit0_mst_req_addr;
  logic [63:0] vit0_mst_req_wdata, vit0_mst_rsp_data;
  logic        vit1_mst_req_valid, vit1_mst_req_ready, vit1_mst_req_write, vit1_mst_rsp_valid, vit1_mst_rsp_err;
  logic [7:0]  vit1_mst_req_addr;
  logic [63:0] vit1_mst_req_wdata, vit1_mst_rsp_data;
  logic        crc_mst_req_valid, crc_mst_req_ready, crc_mst_req_write, crc_mst_rsp_valid, crc_mst_rsp_err;
  logic [7:0]  crc_mst_req_addr;
  logic [63:0] crc_mst_req_wdata, crc_mst_rsp_data;
  logic        frm_mst_req_valid, frm_mst_req_ready, frm_mst_req_write, frm_mst_rsp_valid, frm_mst_rsp_err;
  logic [7:0]  frm_mst_req_addr;
  logic [63:0] frm_mst_req_wdata, frm_mst_rsp_data;

  logic        frm_valid, frm_ready, frm_replay, frm_coded, frm_done, frm_fail;
  logic [8:0]  frm_bytes;
  logic [1:0]  frm_part;
  logic [3:0]  frm_slot;
  logic        rec_valid;
  logic        rec_write;
  logic [7:0]  rec_addr;
  logic [31:0] rec_wdata;
  logic [31:0] rec_rdata;

  logic        win_req, win_write, win_ack, win_err;
  logic [1:0]  win_part;
  logic [10:0] win_addr;
  logic [63:0] win_wdata, win_rdata;
  logic        ctl_hit_enable, ctl_merge_enable;
  logic [1:0]  ctl_vit_enable;
  logic [7:0]  ctl_window;
  logic [15:0] ctl_coded;
  logic        cnt_read;
  logic [2:0]  cnt_sel;
  logic [15:0] cnt_value;
  logic [3:0]  sta_busy;
  logic [6:0]  sta_in_use, sta_wait_first, sta_wait_full, sta_wait_copy;
  logic [31:0] sta_timer;
  logic [9:0]  fifo_words;

  logic [31:0] m_frame_tdata;
  logic        m_frame_tvalid, m_frame_tlast;
  logic        m_frame_tready = 1'b1;

  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  sched u_sched (.*);

  frame_out u_frame (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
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

  regs u_regs (.*);

  sched_tb_unit #(.IS_CRC(1'b0)) u_vit0 (
    .clk_core (clk_core), .rst_core_n (rst_core_n),
    .job_valid (vit0_job_valid), .job_ready (vit0_job_ready), .job_kind (vit0_job_kind),
    .job_words (vit0_job_words), .job_bytes (vit0_job_bytes), .done_valid (vit0_done_valid),
    .done_pass (vit0_done_pass), .done_bytes (vit0_done_bytes),
    .mst_req_valid (vit0_mst_req_valid), .mst_req_ready (vit0_mst_req_ready),
    .mst_req_write (vit0_mst_req_write), .mst_req_addr (vit0_mst_req_addr),
    .mst_req_wdata (vit0_mst_req_wdata), .mst_rsp_valid (vit0_mst_rsp_valid),
    .mst_rsp_data (vit0_mst_rsp_data), .mst_rsp_err (vit0_mst_rsp_err)
  );

  sched_tb_unit #(.IS_CRC(1'b0)) u_vit1 (
    .clk_core (clk_core), .rst_core_n (rst_core_n),
    .job_valid (vit1_job_valid), .job_ready (vit1_job_ready), .job_kind (vit1_job_kind),
    .job_words (vit1_job_words), .job_bytes (vit1_job_bytes), .done_valid (vit1_done_valid),
    .done_pass (vit1_done_pass), .done_bytes (vit1_done_bytes),
    .mst_req_valid (vit1_mst_req_valid), .mst_req_ready (vit1_mst_req_ready),
    .mst_req_write (vit1_mst_req_write), .mst_req_addr (vit1_mst_req_addr),
    .mst_req_wdata (vit1_mst_req_wdata), .mst_rsp_valid (vit1_mst_rsp_valid),
    .mst_rsp_data (vit1_mst_rsp_data), .mst_rsp_err (vit1_mst_rsp_err)
  );

  sched_tb_unit #(.IS_CRC(1'b1)) u_crc (
    .clk_core (clk_core), .rst_core_n (rst_core_n),
    .job_valid (crc_job_valid), .job_ready (crc_job_ready), .job_kind (crc_job_kind),
    .job_words (crc_job_words), .job_bytes (crc_job_bytes), .done_valid (crc_done_valid),
    .done_pass (crc_done_pass), .done_bytes (crc_done_bytes),
    .mst_req_valid (crc_mst_req_valid), .mst_req_ready (crc_mst_req_ready),
    .mst_req_write (crc_mst_req_write), .mst_req_addr (crc_mst_req_addr),
    .mst_req_wdata (crc_mst_req_wdata), .mst_rsp_valid (crc_mst_rsp_valid),
    .mst_rsp_data (crc_mst_rsp_data), .mst_rsp_err (crc_mst_rsp_err)
  );

  sched_tb_partition #(.PART(0)) u_det0 (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .ctl_phase (ctl_phase),
    .hit_valid (hit_valid[0]), .hit_slot (hit_slot[0]), .hit_index (hit_index[0]),
    .hit_metric (hit_metric[0]), .hit_offset (hit_offset[0]), .hit_rssi (hit_rssi[0]),
    .hit_replay (hit_replay[0]), .rel_valid (rel_valid[0]), .rel_slot (rel_slot[0]),
    .rel_op (rel_op[0]), .rel_words (rel_words[0]), .rdy_valid (rdy_valid[0]),
    .rdy_slot (rdy_slot[0]), .rdy_kind (rdy_kind[0]), .pg_req_valid (pg_req_valid[0]),
    .pg_req_ready (pg_req_ready[0]), .pg_req_write (pg_req_write[0]), .pg_req_phys (pg_req_phys[0]),
    .pg_req_slot (pg_req_slot[0]), .pg_req_addr (pg_req_addr[0]), .pg_req_wdata (pg_req_wdata[0]),
    .pg_rsp_valid (pg_rsp_valid[0]), .pg_rsp_data (pg_rsp_data[0]), .pg_rsp_err (pg_rsp_err[0]),
    .cfg_req (cfg_req[0]), .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack[0]), .cfg_rdata (cfg_rdata[0]), .cfg_err (cfg_err[0])
  );

  sched_tb_partition #(.PART(1)) u_det1 (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .ctl_phase (ctl_phase),
    .hit_valid (hit_valid[1]), .hit_slot (hit_slot[1]), .hit_index (hit_index[1]),
    .hit_metric (hit_metric[1]), .hit_offset (hit_offset[1]), .hit_rssi (hit_rssi[1]),
    .hit_replay (hit_replay[1]), .rel_valid (rel_valid[1]), .rel_slot (rel_slot[1]),
    .rel_op (rel_op[1]), .rel_words (rel_words[1]), .rdy_valid (rdy_valid[1]),
    .rdy_slot (rdy_slot[1]), .rdy_kind (rdy_kind[1]), .pg_req_valid (pg_req_valid[1]),
    .pg_req_ready (pg_req_ready[1]), .pg_req_write (pg_req_write[1]), .pg_req_phys (pg_req_phys[1]),
    .pg_req_slot (pg_req_slot[1]), .pg_req_addr (pg_req_addr[1]), .pg_req_wdata (pg_req_wdata[1]),
    .pg_rsp_valid (pg_rsp_valid[1]), .pg_rsp_data (pg_rsp_data[1]), .pg_rsp_err (pg_rsp_err[1]),
    .cfg_req (cfg_req[1]), .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack[1]), .cfg_rdata (cfg_rdata[1]), .cfg_err (cfg_err[1])
  );

  sched_tb_partition #(.PART(2)) u_det2 (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .ctl_phase (ctl_phase),
    .hit_valid (hit_valid[2]), .hit_slot (hit_slot[2]), .hit_index (hit_index[2]),
    .hit_metric (hit_metric[2]), .hit_offset (hit_offset[2]), .hit_rssi (hit_rssi[2]),
    .hit_replay (hit_replay[2]), .rel_valid (rel_valid[2]), .rel_slot (rel_slot[2]),
    .rel_op (rel_op[2]), .rel_words (rel_words[2]), .rdy_valid (rdy_valid[2]),
    .rdy_slot (rdy_slot[2]), .rdy_kind (rdy_kind[2]), .pg_req_valid (pg_req_valid[2]),
    .pg_req_ready (pg_req_ready[2]), .pg_req_write (pg_req_write[2]), .pg_req_phys (pg_req_phys[2]),
    .pg_req_slot (pg_req_slot[2]), .pg_req_addr (pg_req_addr[2]), .pg_req_wdata (pg_req_wdata[2]),
    .pg_rsp_valid (pg_rsp_valid[2]), .pg_rsp_data (pg_rsp_data[2]), .pg_rsp_err (pg_rsp_err[2]),
    .cfg_req (cfg_req[2]), .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack[2]), .cfg_rdata (cfg_rdata[2]), .cfg_err (cfg_err[2])
  );

  sched_tb_partition #(.PART(3)) u_det3 (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .ctl_phase (ctl_phase),
    .hit_valid (hit_valid[3]), .hit_slot (hit_slot[3]), .hit_index (hit_index[3]),
    .hit_metric (hit_metric[3]), .hit_offset (hit_offset[3]), .hit_rssi (hit_rssi[3]),
    .hit_replay (hit_replay[3]), .rel_valid (rel_valid[3]), .rel_slot (rel_slot[3]),
    .rel_op (rel_op[3]), .rel_words (rel_words[3]), .rdy_valid (rdy_valid[3]),
    .rdy_slot (rdy_slot[3]), .rdy_kind (rdy_kind[3]), .pg_req_valid (pg_req_valid[3]),
    .pg_req_ready (pg_req_ready[3]), .pg_req_write (pg_req_write[3]), .pg_req_phys (pg_req_phys[3]),
    .pg_req_slot (pg_req_slot[3]), .pg_req_addr (pg_req_addr[3]), .pg_req_wdata (pg_req_wdata[3]),
    .pg_rsp_valid (pg_rsp_valid[3]), .pg_rsp_data (pg_rsp_data[3]), .pg_rsp_err (pg_rsp_err[3]),
    .cfg_req (cfg_req[3]), .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack[3]), .cfg_rdata (cfg_rdata[3]), .cfg_err (cfg_err[3])
  );

  // =========================================================================
  // Checking
  // =========================================================================
  int failures = 0;
  int hits_sent = 0;
  int hits_read = 0;
  bit reader_stop = 1'b0;
  bit reader_done = 1'b0;
  bit verbose  = 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    @(negedge clk_ctl);
    s_axil_awaddr  = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_wvalid  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_ctl);
      if (s_axil_awready) aw_done = 1'b1;
      if (s_axil_wready) w_done = 1'b1;
      @(negedge clk_ctl);
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b1;
    @(posedge clk_ctl);
    while (!s_axil_bvalid) begin
      @(posedge clk_ctl);
    end
    resp = s_axil_bresp;
    @(negedge clk_ctl);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    @(negedge clk_ctl);
    s_axil_araddr  = addr;
    s_axil_arvalid = 1'b1;
    @(posedge clk_ctl);
    while (!s_axil_arready) begin
      @(posedge clk_ctl);
    end
    @(negedge clk_ctl);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    @(posedge clk_ctl);
    while (!s_axil_rvalid) begin
      @(posedge clk_ctl);
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    @(negedge clk_ctl);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value,
                             input logic [1:0] want_resp, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == want_resp, $sformatf("%s: response %0d", what, resp));
    if (want_resp == 2'b00) begin
      check(data == value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, value));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value,
                              input logic [3:0] strobe, input logic [1:0] want_resp,
                              input string what);
    logic [1:0] resp;
    axi_write(addr, value, strobe, resp);
    check(resp == want_resp, $sformatf("%s: response %0d, expected %0d", what, resp, want_resp));
  endtask

  function automatic logic [31:0] counter_address(input int number);
    return 32'h40 + 32'(4 * number);
  endfunction

  task automatic read_counter(input int number, output int value);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(16'(counter_address(number)), data, resp);
    value = int'(data);
    if (verbose) $display("%0t counter %0d = %0d", $time, number, value);
  endtask

  // =========================================================================
  // Candidates and expected frames
  // =========================================================================
  typedef struct {
    bit          coded;
    int          length;
    int          seed;
    int          index;
    int          metric;
    int          offset;
    int          rssi;
    bit          replay;
  } frame_t;

  frame_t expected [64][$];
  int     frames_seen  = 0;
  int     accepts_before = 0;
  int     frames_bad   = 0;
  int     frames_extra = 0;

  function automatic logic [7:0] frame_byte(input int seed, input int n);
    return 8'(seed + 7 * n + (n >> 3));
  endfunction

  // M in [12:8] and 127 - |offset| in [6:0], as the detector sends it
  function automatic int metric_of(input int best, input int offset);
    return (best << 8) | (127 - (offset < 0 ? -offset : offset));
  endfunction

  function automatic bit is_coded_slot(input int slot);
    return slot >= 10;
  endfunction

  // place the descriptor in word 255 of the candidate and raise the hit
  task automatic start_candidate(input int part, input int slot, input int index, input int metric,
                                 input int length, input bit first_pass, input bit full_pass,
                                 input bit check_pass, input int seed, input bit replay);
    logic [63:0] descriptor;
    descriptor = {32'd0, 16'(seed), 4'd0, check_pass, full_pass, first_pass, 9'(length)};
    case (part)
      0: u_det0.words[slot][255] = descriptor;
      1: u_det1.words[slot][255] = descriptor;
      2: u_det2.words[slot][255] = descriptor;
      default: u_det3.words[slot][255] = descriptor;
    endcase
    if (first_pass && full_pass && (check_pass || !is_coded_slot(slot)) && length >= 1 && length <= 256) begin
      frame_t f;
      f.coded  = is_coded_slot(slot);
      f.length = length;
      f.seed   = seed;
      f.index  = index;
      f.metric = metric;
      f.offset = (part * 16 + slot) & 8'hFF;
      f.rssi   = 8'h40 + part;
      f.replay = replay;
      expected[part * 16 + slot].push_back(f);
    end
    case (part)
      0: u_det0.hit(slot, index, metric, (part * 16 + slot), 8'h40 + part, replay);
      1: u_det1.hit(slot, index, metric, (part * 16 + slot), 8'h40 + part, replay);
      2: u_det2.hit(slot, index, metric, (part * 16 + slot), 8'h40 + part, replay);
      default: u_det3.hit(slot, index, metric, (part * 16 + slot), 8'h40 + part, replay);
    endcase
  endtask

  function automatic int expected_count();
    int count = 0;
    for (int e = 0; e < 64; e++) begin
      count += expected[e].size();
    end
    return count;
  endfunction

  task automatic send_ready(input int part, input int slot, input int kind);
    if (kind == 2 && expected[part * 16 + slot].size() != 0) begin
      void'(expected[part * 16 + slot].pop_back());
    end
    case (part)
      0: u_det0.ready(slot, kind);
      1: u_det1.ready(slot, kind);
      2: u_det2.ready(slot, kind);
      default: u_det3.ready(slot, kind);
    endcase
  endtask

  function automatic bit part_live(input int part, input int slot);
    case (part)
      0: return u_det0.live[slot];
      1: return u_det1.live[slot];
      2: return u_det2.live[slot];
      default: return u_det3.live[slot];
    endcase
  endfunction

  function automatic int live_count();
    int count = 0;
    for (int s = 0; s < 16; s++) begin
      count += int'(u_det0.live[s]) + int'(u_det1.live[s]) + int'(u_det2.live[s]) + int'(u_det3.live[s]);
    end
    return count;
  endfunction

  // record collector
  logic [31:0] record [$];

  always @(posedge clk_core) begin
    if (rst_core_n && m_frame_tvalid && m_frame_tready) begin
      record.push_back(m_frame_tdata);
      if (m_frame_tlast) begin
        int slot_number;
        slot_number = int'(record[0][21:16]);
        frames_seen++;
        if (expected[slot_number].size() == 0) begin
          frames_extra++;
          $display("FAIL %0t: unexpected frame from slot %0d", $time, slot_number);
        end else begin
          frame_t f;
          bit     good;
          f = expected[slot_number][0];
          good = (record.size() == 3 + (f.length + 3) / 4);
          good &= (record[0] == {10'd0, 6'(slot_number), 5'd0, f.replay, f.coded, 9'(f.length)});
          good &= (record[1][15:0] == 16'(f.index));
          good &= (record[2] == {16'(f.metric), 8'(f.offset), 8'(f.rssi)});
          for (int n = 0; n < f.length && good; n++) begin
            good &= (record[3 + n / 4][8 * (n % 4) +: 8] == frame_byte(f.seed, n));
          end
          for (int n = f.length; n < 4 * ((f.length + 3) / 4) && good; n++) begin
            good &= (record[3 + n / 4][8 * (n % 4) +: 8] == 8'd0);
          end
          if (!good) begin
            frames_bad++;
            $display("FAIL %0t: frame of slot %0d differs (%0d words)", $time, slot_number, record.size());
          end
          void'(expected[slot_number].pop_front());
        end
        record.delete();
      end
    end
  end

  // Full decodes on both decoders. A coded record that enters RUN_FULL while
  // the other decoder runs a full decode must find no coded record in
  // WAIT_FIRST. The states are compared with those of the previous falling
  // edge, which the scheduler saw when it decided.
  int       full_both      = 0;
  int       full_held      = 0;
  int       full_bad_start = 0;
  bit [3:0] state_before [64];
  int       kind_before [2] = '{-1, -1};

  always @(negedge clk_core) begin
    int header_waits;
    int full_waits;
    int full_runs;
    header_waits = 0;
    full_waits   = 0;
    for (int e = 0; e < 64; e++) begin
      if (is_coded_slot(e % 16) && state_before[e] == 4'd2) header_waits++;
      if (is_coded_slot(e % 16) && state_before[e] == 4'd5) full_waits++;
    end
    full_runs = int'(kind_before[0] == 1) + int'(kind_before[1] == 1);
    if (rst_core_n === 1'b1) begin
      for (int e = 0; e < 64; e++) begin
        if (is_coded_slot(e % 16) && state_before[e] == 4'd5 && u_sched.rec_state[e] == 4'd6
            && full_runs != 0 && header_waits != 0) begin
          full_bad_start++;
          $display("FAIL %0t: entry %0d starts a second full decode while %0d header trials wait",
                   $time, e, header_waits);
        end
      end
      if (full_runs == 2) full_both++;
      if (full_runs == 1 && header_waits != 0 && full_waits != 0) full_held++;
    end
    for (int e = 0; e < 64; e++) begin
      state_before[e] = u_sched.rec_state[e];
    end
    kind_before[0] = u_vit0.current_kind;
    kind_before[1] = u_vit1.current_kind;
  end

  // random back-pressure
  bit stall_stream = 1'b0;
  bit m_hold       = 1'b0;

  always @(negedge clk_core) begin
    if (m_hold) begin
      m_frame_tready = 1'b0;
    end else begin
      m_frame_tready = stall_stream ? 1'($urandom_range(0, 2) == 0) : 1'b1;
    end
  end

  // =========================================================================
  // Watchdog
  // =========================================================================
  initial begin
    #(4ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while ((live_count() != 0 || expected_count() != 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (verbose && live_count() != 0) begin
      for (int e = 0; e < 64; e++) begin
        if (u_sched.rec_state[e] != 0) $display("entry %0d state %0d", e, u_sched.rec_state[e]);
      end
      $display("busy %b kinds %0d %0d %0d job_valid %b%b%b ready %b%b%b", u_sched.unit_busy,
               u_vit0.current_kind, u_vit1.current_kind, u_crc.current_kind,
               vit0_job_valid, vit1_job_valid, crc_job_valid, vit0_job_ready, vit1_job_ready, crc_job_ready);
    end
    check(live_count() == 0, $sformatf("%s: %0d candidates still live", what, live_count()));
    check(expected_count() == 0, $sformatf("%s: %0d frames missing", what, expected_count()));
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    int          value;
    int          seed_base;
    int          count;
    int          released_before;
    int          fenced_wait;

    if (!$value$plusargs("seed=%d", seed_base)) seed_base = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed_base));

    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // no control output unknown after reset
    repeat (4) @(negedge clk_core);
    check(!$isunknown({rel_valid, pg_req_valid, vit0_job_valid, vit1_job_valid, crc_job_valid,
                       frm_valid, m_frame_tvalid, win_req, cfg_req, cnt_read}), "unknown control output");
    check(!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                       frm_ready, frm_done, frm_fail, win_ack, vit0_mst_req_ready, frm_mst_rsp_valid}),
          $sformatf("unknown handshake output %b", {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                       frm_ready, frm_done, frm_fail, win_ack, vit0_mst_req_ready, frm_mst_rsp_valid}));

    // --- registers -------------------------------------------------------
    if (verbose) $display("%0t phase registers", $time);
    expect_read(16'h0000, 32'h54525801, 2'b00, "ID");
    expect_read(16'h0004, 32'h0000000F, 2'b00, "CONTROL reset");
    expect_read(16'h0008, 32'h00000004, 2'b00, "MERGE_WINDOW reset");
    expect_read(16'h000C, 32'h0000FC00, 2'b00, "CODED_SLOTS reset");
    expect_write(16'h0008, 32'h00000006, 4'h1, 2'b00, "MERGE_WINDOW write");
    expect_read(16'h0008, 32'h00000006, 2'b00, "MERGE_WINDOW read back");
    expect_write(16'h000C, 32'h12345678, 4'h2, 2'b00, "CODED_SLOTS byte 1");
    expect_read(16'h000C, 32'h00005600, 2'b00, "CODED_SLOTS strobe");
    expect_write(16'h000C, 32'h0000FC00, 4'hF, 2'b00, "CODED_SLOTS restore");
    expect_write(16'h0008, 32'h00000004, 4'hF, 2'b00, "MERGE_WINDOW restore");
    expect_read(16'h3000, 32'h0, 2'b11, "DECERR read");
    expect_write(16'hF000, 32'h0, 4'hF, 2'b11, "DECERR write");
    expect_read(16'h0100, 32'h0, 2'b00, "unused register");
    expect_write(16'h0000, 32'h0, 4'hF, 2'b00, "ID write ignored");
    expect_read(16'h0000, 32'h54525801, 2'b00, "ID after write");

    // write and read of one register held together: the write goes first
    fork
      expect_write(16'h0008, 32'h00000009, 4'hF, 2'b00, "MERGE_WINDOW write against read");
      expect_read(16'h0008, 32'h00000009, 2'b00, "MERGE_WINDOW read against write");
    join
    expect_write(16'h0008, 32'h00000004, 4'hF, 2'b00, "MERGE_WINDOW restore again");

    // --- partition space -------------------------------------------------
    if (verbose) $display("%0t phase partition space", $time);
    expect_write(16'h1810, 32'hABCD0123, 4'hF, 2'b00, "partition 2 write");
    expect_read(16'h1810, 32'hABCD0123, 2'b00, "partition 2 read");
    expect_write(16'h1C10, 32'h55AA55AA, 4'hF, 2'b00, "partition 3 write");
    expect_read(16'h1C10, 32'h55AA55AA, 2'b00, "partition 3 read");
    expect_read(16'h1BFC, 32'h0, 2'b10, "partition 2 error");

    // --- page window -----------------------------------------------------
    if (verbose) $display("%0t phase page window", $time);
    u_det1.claimed[5] = 1'b1;
    u_det1.claimed[69] = 1'b1;
    expect_write(16'h0020, 32'h00000001, 4'hF, 2'b00, "WIN_SELECT part 1");
    expect_write(16'h2298, 32'hCAFEF00D, 4'hF, 2'b00, "window low");
    expect_write(16'h229C, 32'h12345678, 4'hF, 2'b00, "window high claimed");
    check(u_det1.pages[5*16 + 3] == 64'h12345678CAFEF00D, "window word in page 5");
    expect_read(16'h2298, 32'hCAFEF00D, 2'b00, "window read low");
    expect_read(16'h229C, 32'h12345678, 2'b00, "window read high");
    expect_write(16'h2318, 32'h1, 4'hF, 2'b00, "window low page 6");
    expect_write(16'h231C, 32'h2, 4'hF, 2'b10, "window high unclaimed");
    expect_write(16'h229C, 32'h2, 4'h3, 2'b10, "window partial strobe");
    expect_write(16'h0020, 32'h00000009, 4'hF, 2'b00, "WIN_SELECT part 1 bank 2");
    expect_write(16'h22A0, 32'h0BADBEEF, 4'hF, 2'b00, "bank 2 low");
    expect_write(16'h22A4, 32'h76543210, 4'hF, 2'b00, "bank 2 high");
    check(u_det1.pages[69*16 + 4] == 64'h765432100BADBEEF, "window word in page 69");
    expect_write(16'h0020, 32'h0000000D, 4'hF, 2'b00, "WIN_SELECT bank 3");
    expect_read(16'h2000, 32'h0, 2'b10, "bank 3 read");
    check(u_det1.phys_count == 5, $sformatf("window page accesses %0d", u_det1.phys_count));

    // --- merge -----------------------------------------------------------
    if (verbose) $display("%0t phase merge", $time);
    released_before = u_det1.releases;
    start_candidate(1, 12, 1000, 300, 20, 0, 0, 0, 0, 0);
    start_candidate(2, 12, 1002, 500, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det1.releases == released_before + 1, "merge: partition 1 released");
    check(!u_det1.live[12], "merge: partition 1 candidate gone");
    start_candidate(3, 12, 1009, 900, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 12, 998, 200, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det3.live[12] && u_det2.live[12] && u_det0.live[12], "merge: three kept");
    read_counter(1, value);
    check(value == 1, $sformatf("MERGES counter %0d", value));
    read_counter(1, value);
    check(value == 0, "MERGES cleared by read");

    // replay never merges, larger metric loses nothing
    start_candidate(1, 5, 50, 100, 20, 0, 0, 0, 0, 1);
    start_candidate(2, 5, 50, 900, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det1.live[5] && u_det2.live[5], "replay not merged");

    // equal metric: the held record wins
    start_candidate(0, 7, 3000, 400, 20, 0, 0, 0, 0, 0);
    start_candidate(1, 7, 3003, 400, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det0.live[7] && !u_det1.live[7], "tie kept the held record");

    // the new hit loses to its neighbour
    start_candidate(1, 9, 2000, 800, 20, 0, 0, 0, 0, 0);
    start_candidate(2, 9, 2001, 100, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det1.live[9] && !u_det2.live[9], "new hit lost");

    // both neighbours contend, the upper one wins
    start_candidate(0, 8, 100, 500, 20, 0, 0, 0, 0, 0);
    start_candidate(2, 8, 103, 600, 20, 0, 0, 0, 0, 0);
    start_candidate(1, 8, 101, 550, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det0.live[8] && !u_det1.live[8] && u_det2.live[8], "three-way merge");

    // index wrap inside the window, and one sample beyond it. R2 indices
    // count at 40 kS/s, so an R2 slot merges within twice the window.
    start_candidate(0, 1, 65532, 10, 20, 0, 0, 0, 0, 0);
    start_candidate(1, 1, 4, 20, 20, 0, 0, 0, 0, 0);
    start_candidate(2, 1, 13, 30, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det0.live[1] && u_det1.live[1] && u_det2.live[1], "R2 window edge and wrap");
    start_candidate(0, 13, 65534, 10, 20, 0, 0, 0, 0, 0);
    start_candidate(1, 13, 2, 20, 20, 0, 0, 0, 0, 0);
    start_candidate(2, 13, 7, 30, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det0.live[13] && u_det1.live[13] && u_det2.live[13], "N window edge and wrap");
    read_counter(1, value);
    check(value == 6, $sformatf("MERGES counter %0d after merge cases", value));
    send_ready(1, 9, 2);
    send_ready(2, 8, 2);
    send_ready(1, 1, 2);
    send_ready(2, 1, 2);
    send_ready(1, 13, 2);
    send_ready(2, 13, 2);
    read_counter(6, value);

    // end them all with kind 2
    send_ready(3, 12, 2);
    send_ready(2, 12, 2);
    send_ready(0, 12, 2);
    send_ready(1, 5, 2);
    send_ready(2, 5, 2);
    send_ready(0, 7, 2);
    repeat (150) @(negedge clk_core);
    if (verbose) begin
      for (int e = 0; e < 64; e++) begin
        if (u_sched.rec_state[e] != 0) $display("entry %0d state %0d", e, u_sched.rec_state[e]);
      end
    end
    expect_read(16'h0014, 32'h0, 2'b00, "QUEUE empty after drops");
    read_counter(6, value);
    check(value == 6, $sformatf("DROPS counter %0d", value));

    // --- merge across a channel edge ----------------------------------------
    // Partition 3 of slot s lies beside partition 0 of slot s + 1, within one
    // slot kind.
    if (verbose) $display("%0t phase merge across channels", $time);
    start_candidate(3, 4, 200, 300, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 5, 206, 500, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det3.live[4] && u_det0.live[5], "R2 merge upward across a channel edge");
    start_candidate(0, 7, 400, 600, 20, 0, 0, 0, 0, 0);
    start_candidate(3, 6, 408, 500, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det0.live[7] && !u_det3.live[6], "R2 merge downward across a channel edge");
    start_candidate(3, 11, 300, 500, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 12, 304, 400, 20, 0, 0, 0, 0, 0);
    start_candidate(3, 13, 500, 100, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 14, 505, 900, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det3.live[11] && !u_det0.live[12], "N merge across a channel edge");
    check(u_det3.live[13] && u_det0.live[14], "N window across a channel edge");

    // no neighbours across the kinds or around the slot numbers
    start_candidate(3, 9, 700, 300, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 10, 700, 500, 20, 0, 0, 0, 0, 0);
    start_candidate(3, 15, 800, 300, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 0, 800, 500, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det3.live[9] && u_det0.live[10], "no merge of an R2 and an N slot");
    check(u_det3.live[15] && u_det0.live[0], "no merge of slots 15 and 0");

    // of two held neighbours with equal metrics the lower one wins
    start_candidate(3, 1, 900, 400, 20, 0, 0, 0, 0, 0);
    start_candidate(1, 2, 900, 400, 20, 0, 0, 0, 0, 0);
    start_candidate(0, 2, 902, 400, 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det3.live[1] && !u_det1.live[2] && !u_det0.live[2], "lower neighbour wins a tie");
    read_counter(1, value);
    check(value == 5, $sformatf("MERGES counter %0d after merges across channels", value));
    send_ready(0, 5, 2);
    send_ready(0, 7, 2);
    send_ready(3, 11, 2);
    send_ready(3, 13, 2);
    send_ready(0, 14, 2);
    send_ready(3, 9, 2);
    send_ready(0, 10, 2);
    send_ready(3, 15, 2);
    send_ready(0, 0, 2);
    send_ready(3, 1, 2);
    repeat (150) @(negedge clk_core);
    expect_read(16'h0014, 32'h0, 2'b00, "QUEUE empty after merges across channels");
    read_counter(6, value);
    check(value == 10, $sformatf("DROPS counter %0d after merges across channels", value));

    // --- equal M, nearer offset -----------------------------------------
    // hit_metric carries 127 - |offset| below M, so of two hits with equal M
    // the one nearer its sub-band centre wins, held or new.
    if (verbose) $display("%0t phase equal M and offsets", $time);
    start_candidate(1, 3, 1200, metric_of(24, 40), 20, 0, 0, 0, 0, 0);
    start_candidate(2, 3, 1203, metric_of(24, -8), 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det1.live[3] && u_det2.live[3], "nearer new hit wins an equal M");
    start_candidate(1, 11, 1300, metric_of(24, 2), 20, 0, 0, 0, 0, 0);
    start_candidate(2, 11, 1301, metric_of(24, -20), 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det1.live[11] && !u_det2.live[11], "nearer held record wins an equal M");
    start_candidate(3, 5, 1400, metric_of(24, 88), 20, 0, 0, 0, 0, 0);
    start_candidate(0, 6, 1406, metric_of(24, -36), 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det3.live[5] && u_det0.live[6], "nearer hit wins across a channel edge");
    start_candidate(2, 8, 1500, metric_of(23, 0), 20, 0, 0, 0, 0, 0);
    start_candidate(3, 8, 1502, metric_of(24, 92), 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det2.live[8] && u_det3.live[8], "larger M wins over a nearer offset");
    start_candidate(0, 9, 1600, metric_of(24, 60), 20, 0, 0, 0, 0, 0);
    start_candidate(2, 9, 1602, metric_of(24, 4), 20, 0, 0, 0, 0, 0);
    start_candidate(1, 9, 1601, metric_of(24, -30), 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(!u_det0.live[9] && !u_det1.live[9] && u_det2.live[9], "nearer upper neighbour wins an equal M");

    // the new hit beside the kind boundary finds no neighbour either way
    start_candidate(0, 10, 1700, metric_of(24, 50), 20, 0, 0, 0, 0, 0);
    start_candidate(3, 9, 1700, metric_of(24, 0), 20, 0, 0, 0, 0, 0);
    repeat (40) @(negedge clk_core);
    check(u_det0.live[10] && u_det3.live[9], "no merge of an N and an R2 slot");
    read_counter(1, value);
    check(value == 6, $sformatf("MERGES counter %0d after equal M cases", value));
    send_ready(2, 3, 2);
    send_ready(1, 11, 2);
    send_ready(0, 6, 2);
    send_ready(3, 8, 2);
    send_ready(2, 9, 2);
    send_ready(0, 10, 2);
    send_ready(3, 9, 2);
    repeat (150) @(negedge clk_core);
    expect_read(16'h0014, 32'h0, 2'b00, "QUEUE empty after equal M cases");
    read_counter(6, value);
    check(value == 7, $sformatf("DROPS counter %0d after equal M cases", value));

    // --- readies noted by a hit ---------------------------------------------
    // A kind 1 in the cycle of a hit belongs to the candidate that the hit
    // replaces and is cleared with it. One a cycle later waits behind the hit
    // and then finds a record in HIT, which counts in ERRORS.
    if (verbose) $display("%0t phase readies noted by a hit", $time);
    read_counter(7, value);
    fork
      u_det0.hit(4, 1800, metric_of(20, 0), 4, 8'h40, 1'b0);
      u_det0.ready(4, 1);
    join
    repeat (40) @(negedge clk_core);
    read_counter(7, value);
    check(value == 0, $sformatf("ERRORS counter %0d after a kind 1 in the cycle of a hit", value));
    fork
      u_det0.hit(4, 1850, metric_of(21, 0), 4, 8'h40, 1'b0);
      begin
        repeat (2) @(negedge clk_core);
        u_det0.ready(4, 1);
      end
    join
    repeat (40) @(negedge clk_core);
    read_counter(7, value);
    check(value == 1, $sformatf("ERRORS counter %0d after a kind 1 behind a waiting hit", value));
    send_ready(0, 4, 2);
    read_counter(6, value);

    // --- a write waiting at the port when its slot ends -----------------------
    // The full decode's first write is held in the port register until a hit
    // of its slot reaches the pins. It must leave as a read, so word 0 keeps
    // its mark.
    if (verbose) $display("%0t phase write fenced at the port", $time);
    u_det1.hold_writes = 1'b1;
    start_candidate(1, 12, 9000, 700, 40, 1, 1, 1, 16'h33, 0);
    u_det1.words[12][0] = 64'h5A5A_0000_0000_A5A5;
    send_ready(1, 12, 0);
    fenced_wait = 0;
    while (!(pg_req_valid[1] && pg_req_write[1] && pg_req_slot[1] == 4'd12) && fenced_wait < 5000) begin
      @(negedge clk_core);
      fenced_wait++;
    end
    check(fenced_wait < 5000, "full decode write held at the port");
    void'(expected[16 + 12].pop_back());
    u_det1.hit(12, 9100, metric_of(20, 0), 28, 8'h41, 1'b0);
    repeat (10) @(negedge clk_core);
    u_det1.hold_writes = 1'b0;
    repeat (100) @(negedge clk_core);
    check(u_det1.words[12][0] == 64'h5A5A_0000_0000_A5A5, "write of an ended job left as a read");
    send_ready(1, 12, 2);
    wait_idle(20000, "after the fenced write");
    read_counter(2, value);
    check(value == 1, $sformatf("FIRST_PASS counter %0d after the fenced write", value));
    read_counter(6, value);
    read_counter(7, value);
    check(value == 0, $sformatf("ERRORS counter %0d after the fenced write", value));

    // --- one coded and one uncoded frame -----------------------------------
    if (verbose) $display("%0t phase one coded and one uncoded frame", $time);
    start_candidate(0, 12, 4000, 700, 12, 1, 1, 1, 16'h21, 0);
    send_ready(0, 12, 0);
    start_candidate(2, 3, 4100, 600, 37, 1, 1, 1, 16'h57, 0);
    send_ready(2, 3, 0);
    wait_idle(20000, "two frames");
    read_counter(5, value);
    check(value == 2, $sformatf("FRAMES counter %0d", value));
    read_counter(2, value);
    check(value == 2, $sformatf("FIRST_PASS counter %0d", value));

    // --- failures ----------------------------------------------------------
    if (verbose) $display("%0t phase failures", $time);
    start_candidate(1, 11, 5000, 700, 30, 0, 1, 1, 3, 0);
    send_ready(1, 11, 0);
    start_candidate(1, 2, 5100, 700, 30, 1, 0, 1, 3, 0);
    send_ready(1, 2, 0);
    start_candidate(3, 13, 5200, 700, 30, 1, 1, 0, 3, 0);
    send_ready(3, 13, 0);
    start_candidate(3, 14, 5300, 700, 0, 1, 1, 1, 3, 0);
    send_ready(3, 14, 0);
    wait_idle(20000, "failures");
    read_counter(3, value);
    check(value == 2, $sformatf("FIRST_FAIL counter %0d", value));
    read_counter(4, value);
    check(value == 2, $sformatf("FULL_FAIL counter %0d", value));

    // --- partition ends a running and a waiting candidate ---------------------
    if (verbose) $display("%0t phase partition ends a running and a waiting candidate", $time);
    u_vit0.busy_limit = 300;
    u_vit1.busy_limit = 300;
    start_candidate(2, 10, 6000, 700, 40, 1, 1, 1, 9, 0);
    send_ready(2, 10, 0);
    repeat (40) @(negedge clk_core);
    send_ready(2, 10, 2);
    expect_write(16'h0004, 32'h00000003, 4'hF, 2'b00, "decoders off");
    start_candidate(3, 15, 6100, 700, 40, 1, 1, 1, 9, 0);
    send_ready(3, 15, 0);
    repeat (150) @(negedge clk_core);
    expect_read(16'h0014, 32'h00000101, 2'b00, "QUEUE with one waiting");
    expect_read(16'h0010, 32'h00000001, 2'b00, "STATUS with the ended job running");
    send_ready(3, 15, 2);
    expect_write(16'h0004, 32'h0000000F, 4'hF, 2'b00, "decoders on");
    repeat (800) @(negedge clk_core);
    expect_read(16'h0014, 32'h0, 2'b00, "QUEUE empty after ends");
    u_vit0.busy_limit = 0;
    u_vit1.busy_limit = 0;

    // --- replay replaces a waiting and a running candidate ---------------------
    if (verbose) $display("%0t phase replay replaces a waiting and a running candidate", $time);
    expect_write(16'h0004, 32'h00000003, 4'hF, 2'b00, "decoders off for replay");
    start_candidate(0, 13, 8000, 700, 40, 1, 1, 1, 9, 0);
    send_ready(0, 13, 0);
    repeat (20) @(negedge clk_core);
    send_ready(0, 13, 2);
    start_candidate(0, 13, 8100, 300, 24, 1, 1, 1, 16'h61, 1);
    send_ready(0, 13, 0);
    expect_write(16'h0004, 32'h0000000F, 4'hF, 2'b00, "decoders on for replay");
    wait_idle(20000, "replay after end");
    u_vit0.busy_limit = 200;
    u_vit1.busy_limit = 200;
    start_candidate(3, 11, 8200, 700, 40, 1, 1, 1, 9, 0);
    send_ready(3, 11, 0);
    repeat (40) @(negedge clk_core);
    check(u_vit0.current_kind == 0 || u_vit1.current_kind == 0, "header trial running");
    void'(expected[3 * 16 + 11].pop_back());
    start_candidate(3, 11, 8300, 300, 30, 1, 1, 1, 16'h62, 1);
    send_ready(3, 11, 0);
    wait_idle(20000, "replay over a running trial");
    u_vit0.busy_limit = 0;
    u_vit1.busy_limit = 0;
    start_candidate(1, 3, 8400, 700, 50, 1, 1, 1, 16'h63, 0);
    send_ready(1, 3, 0);
    repeat (60) @(negedge clk_core);
    expect_write(16'h0004, 32'h00000003, 4'hF, 2'b00, "decoders off again");
    void'(expected[16 + 3].pop_back());
    start_candidate(1, 3, 8500, 300, 50, 1, 1, 1, 16'h64, 1);
    send_ready(1, 3, 0);
    expect_write(16'h0004, 32'h0000000F, 4'hF, 2'b00, "decoders on again");
    wait_idle(20000, "replay over an accepted frame");

    // --- frame ended while it waits for FIFO room -------------------------------
    // Six 256-byte records fill the FIFO while the stream is held, so the
    // eighth frame job waits, its candidate ends, and its copy must fail.
    m_hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      start_candidate(i % 4, 10 + i / 4, 9000 + 400 * i, 700, 256, 1, 1, 1, 16'h70 + i, 0);
      send_ready(i % 4, 10 + i / 4, 0);
    end
    count = 0;
    while (!(u_sched.unit_busy[3] && u_frame.copy_state == 0 && u_sched.frm_valid) && count < 60000) begin
      @(negedge clk_core);
      count++;
    end
    check(count < 60000, "a frame job waits for FIFO room");
    begin
      int waiting_entry;
      waiting_entry = int'(u_sched.job_entry[5]);
      send_ready(waiting_entry / 16, waiting_entry % 16, 2);
    end
    repeat (20) @(negedge clk_core);
    m_hold = 1'b0;
    wait_idle(60000, "frame ended while waiting");
    expect_read(16'h0018, 32'h0, 2'b00, "FIFO empty after the ended frame");

    // --- hits disabled ------------------------------------------------------
    if (verbose) $display("%0t phase hits disabled", $time);
    expect_write(16'h0004, 32'h0000000E, 4'hF, 2'b00, "hits off");
    released_before = u_det2.releases;
    start_candidate(2, 6, 7000, 700, 40, 1, 1, 1, 9, 0);
    repeat (20) @(negedge clk_core);
    check(u_det2.releases == released_before + 1 && !u_det2.live[6], "disabled hit released");
    void'(expected[2 * 16 + 6].pop_back());
    expect_write(16'h0004, 32'h0000000F, 4'hF, 2'b00, "hits on");

    // --- counter take against a counted event ----------------------------------
    if (verbose) $display("%0t phase counter take against a counted event", $time);
    // Hits arrive about every third cycle while HITS is read back to back, so
    // many reads meet an event in the take cycle.
    expect_write(16'h0004, 32'h0000000E, 4'hF, 2'b00, "hits off for the race");
    read_counter(0, value);
    hits_read   = 0;
    reader_stop = 1'b0;
    reader_done = 1'b0;
    fork
      for (int i = 0; i < 60; i++) begin
        u_det0.hit(i % 16, 50000 + i, 10, 0, 0, 0);
        repeat (10) @(negedge clk_core);
      end
      for (int i = 0; i < 60; i++) begin
        repeat (3) @(negedge clk_core);
        u_det1.hit(i % 16, 51000 + i, 10, 0, 0, 0);
        repeat (7) @(negedge clk_core);
      end
      for (int i = 0; i < 60; i++) begin
        repeat (6) @(negedge clk_core);
        u_det2.hit(i % 16, 52000 + i, 10, 0, 0, 0);
        repeat (4) @(negedge clk_core);
      end
      begin
        while (!reader_stop) begin
          int part_count;
          read_counter(0, part_count);
          hits_read += part_count;
        end
        reader_done = 1'b1;
      end
    join_any
    repeat (800) @(negedge clk_core);
    reader_stop = 1'b1;
    wait (reader_done);
    read_counter(0, value);
    hits_read += value;
    check(hits_read == 180, $sformatf("HITS reads add to %0d, 180 hits sent", hits_read));
    expect_write(16'h0004, 32'h0000000F, 4'hF, 2'b00, "hits on after the race");

    // --- two jobs in a decoder ---------------------------------------------------
    // Each decoder takes its next header trial while the previous one traces
    // back, so results arrive after the next job was taken. One candidate is
    // ended while its result is still in the decoder and must not be accepted.
    if (verbose) $display("%0t phase two jobs in a decoder", $time);
    u_vit0.pipelined   = 1'b1;
    u_vit1.pipelined   = 1'b1;
    u_vit0.trace_delay = 250;
    u_vit1.trace_delay = 250;
    for (int i = 0; i < 8; i++) begin
      start_candidate(i % 4, 10 + i / 2, 12000 + 50 * i, 600 + i, 20 + 9 * i, 1, 1, 1, 16'h90 + i, 0);
      send_ready(i % 4, 10 + i / 2, 0);
    end
    accepts_before = u_det2.accepts_of(15);
    start_candidate(2, 15, 12900, 650, 40, 1, 1, 1, 16'h9F, 0);
    void'(expected[2 * 16 + 15].pop_back());
    send_ready(2, 15, 0);
    count = 0;
    while (!(u_sched.rec_state[2 * 16 + 15] == 3 && (u_vit0.results.size() + u_vit1.results.size()) != 0)
           && count < 4000) begin
      @(negedge clk_core);
      count++;
    end
    send_ready(2, 15, 2);
    wait_idle(40000, "two jobs in a decoder");
    check(u_vit0.overlaps + u_vit1.overlaps >= 2,
          $sformatf("jobs taken behind a tracing trial: %0d", u_vit0.overlaps + u_vit1.overlaps));
    check(u_det2.stray_rel == 0 && u_det2.accepts_of(15) == accepts_before, "no accept for the candidate ended while tracing");
    u_vit0.pipelined = 1'b0;
    u_vit1.pipelined = 1'b0;

    // --- full decodes on both decoders ------------------------------------------
    // Two frames pass their header trials together, and with no header trial
    // waiting both decoders take their full decodes at once.
    if (verbose) $display("%0t phase full decodes on both decoders", $time);
    u_vit0.busy_limit = 300;
    u_vit1.busy_limit = 300;
    full_both = 0;
    start_candidate(0, 10, 14000, 700, 200, 1, 1, 1, 16'hA0, 0);
    send_ready(0, 10, 0);
    start_candidate(1, 11, 14100, 700, 180, 1, 1, 1, 16'hA1, 0);
    send_ready(1, 11, 0);
    wait_idle(20000, "full decodes on both decoders");
    check(full_both > 0, "both decoders never ran full decodes at once");

    // One full decode runs while header trials wait. The frame that passes
    // its header trial meanwhile must wait for its full decode until no
    // header trial waits.
    if (verbose) $display("%0t phase one full decode while header trials wait", $time);
    u_vit0.busy_limit = 600;
    u_vit1.busy_limit = 600;
    full_held = 0;
    start_candidate(2, 12, 15000, 700, 256, 1, 1, 1, 16'hA2, 0);
    send_ready(2, 12, 0);
    count = 0;
    while (u_vit0.current_kind != 1 && u_vit1.current_kind != 1 && count < 4000) begin
      @(negedge clk_core);
      count++;
    end
    check(count < 4000, "first full decode did not start");
    start_candidate(3, 12, 15100, 700, 120, 1, 1, 1, 16'hA3, 0);
    send_ready(3, 12, 0);
    count = 0;
    while (u_vit0.current_kind != 0 && u_vit1.current_kind != 0 && count < 400) begin
      @(negedge clk_core);
      count++;
    end
    check(count < 400, "header trial beside the full decode did not start");
    start_candidate(0, 13, 15200, 700, 30, 0, 1, 1, 16'hA4, 0);
    send_ready(0, 13, 0);
    start_candidate(1, 14, 15300, 700, 30, 0, 1, 1, 16'hA5, 0);
    send_ready(1, 14, 0);
    start_candidate(2, 15, 15400, 700, 30, 0, 1, 1, 16'hA6, 0);
    send_ready(2, 15, 0);
    wait_idle(40000, "one full decode while header trials wait");
    check(full_held > 0, "no full decode waited for header trials beside a running one");
    u_vit0.busy_limit = 0;
    u_vit1.busy_limit = 0;

    // --- random workload with back-pressure ---------------------------------
    if (verbose) $display("%0t phase random workload with back-pressure", $time);
    // HITS is read while hits arrive, and the reads must add up to the hits sent
    read_counter(0, value);
    hits_sent   = 0;
    hits_read   = 0;
    reader_stop = 1'b0;
    reader_done = 1'b0;
    fork
      begin
        while (!reader_stop) begin
          int part_count;
          repeat ($urandom_range(20, 200)) @(negedge clk_ctl);
          read_counter(0, part_count);
          hits_read += part_count;
        end
        reader_done = 1'b1;
      end
    join_none
    stall_stream = 1'b1;
    u_det0.ready_random = 1'b1;
    u_det2.ready_random = 1'b1;
    count = 0;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++) begin
        int part;
        int slot;
        part = $urandom_range(0, 3);
        slot = $urandom_range(0, 15);
        if (!part_live(part, slot)) begin
          hits_sent++;
          start_candidate(part, slot, 10000 + 300 * count, $urandom_range(1, 60000),
                          $urandom_range(1, 256), 1'($urandom_range(0, 3) != 0),
                          1'($urandom_range(0, 5) != 0), 1'($urandom_range(0, 5) != 0),
                          $urandom_range(0, 255), 1'($urandom_range(0, 7) == 0));
          fork
            automatic int p = part;
            automatic int s = slot;
            automatic int delay = $urandom_range(5, 400);
            begin
              repeat (delay) @(negedge clk_core);
              send_ready(p, s, 0);
            end
          join_none
          count++;
        end
      end
      repeat ($urandom_range(200, 1500)) @(negedge clk_core);
    end
    wait_idle(200000, "workload");
    reader_stop = 1'b1;
    wait (reader_done);
    read_counter(0, value);
    hits_read += value;
    check(hits_read == hits_sent, $sformatf("HITS reads add to %0d, %0d hits sent", hits_read, hits_sent));
    stall_stream = 1'b0;
    $display("workload: %0d candidates, %0d frames", count, frames_seen);

    // --- reset in mid-traffic ---------------------------------------------------
    if (verbose) $display("%0t phase reset in mid-traffic", $time);
    stall_stream = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int part;
      int slot;
      part = $urandom_range(0, 3);
      slot = $urandom_range(0, 15);
      if (!part_live(part, slot)) begin
        start_candidate(part, slot, 30000 + 300 * i, 1000, $urandom_range(1, 256), 1, 1, 1,
                        $urandom_range(0, 255), 0);
        fork
          automatic int p = part;
          automatic int s = slot;
          begin
            repeat ($urandom_range(5, 100)) @(negedge clk_core);
            send_ready(p, s, 0);
          end
        join_none
      end
    end
    repeat ($urandom_range(100, 400)) @(negedge clk_core);
    if (verbose) $display("%0t reset asserted", $time);
    @(posedge clk_ctl);
    #1;
    rst_core_n = 1'b0;
    #1;
    check(!m_frame_tvalid && !s_axil_awready && !s_axil_arready && rel_valid == '0,
          "outputs idle in reset");
    repeat (4) @(posedge clk_ctl);
    for (int e = 0; e < 64; e++) begin
      expected[e].delete();
    end
    record.delete();
    #1;
    rst_core_n = 1'b1;
    if (verbose) $display("%0t reset released", $time);
    expect_read(16'h0014, 32'h0, 2'b00, "QUEUE empty after reset");
    if (verbose) $display("%0t first read done", $time);
    expect_read(16'h0018, 32'h0, 2'b00, "FIFO empty after reset");
    expect_read(16'h0004, 32'h0000000F, 2'b00, "CONTROL after reset");
    start_candidate(1, 14, 40000, 800, 200, 1, 1, 1, 16'h33, 0);
    send_ready(1, 14, 0);
    start_candidate(3, 4, 40500, 800, 99, 1, 1, 1, 16'h44, 0);
    send_ready(3, 4, 0);
    wait_idle(40000, "after reset");
    stall_stream = 1'b0;

    // --- end checks ----------------------------------------------------------
    if (verbose) $display("%0t phase end checks", $time);
    repeat (200) @(negedge clk_core);
    expect_read(16'h0014, 32'h0, 2'b00, "QUEUE empty at end");
    expect_read(16'h0018, 32'h0, 2'b00, "FIFO empty at end");
    read_counter(7, value);
    check(value == 0, $sformatf("ERRORS counter %0d", value));
    check(frames_bad == 0 && frames_extra == 0, "frame contents");
    check(u_det0.stray_rel + u_det1.stray_rel + u_det2.stray_rel + u_det3.stray_rel == 0, "stray releases");
    check(u_det0.errors + u_det1.errors + u_det2.errors + u_det3.errors == 0, "release words");
    check(u_vit0.errors + u_vit1.errors + u_crc.errors == 0, "job fields");
    check(u_vit0.stray_rsp + u_vit1.stray_rsp + u_crc.stray_rsp == 0,
          $sformatf("page responses without a request: %0d", u_vit0.stray_rsp + u_vit1.stray_rsp + u_crc.stray_rsp));
    check(full_bad_start == 0, "second full decode started while a header trial waited");
    $display("jobs: vit0 %0d/%0d, vit1 %0d/%0d, crc %0d/%0d/%0d", u_vit0.kind_count[0], u_vit0.kind_count[1],
             u_vit1.kind_count[0], u_vit1.kind_count[1], u_crc.kind_count[0], u_crc.kind_count[1], u_crc.kind_count[2]);
    $display("FIGURE frames %0d", frames_seen);
    $display("FIGURE page port latency vit0 %0d vit1 %0d crc %0d cycles at most",
             u_vit0.latency_max, u_vit1.latency_max, u_crc.latency_max);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
