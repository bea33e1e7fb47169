// ---------------------------------------------------------------------------
// sched.sv : candidate records, merge, dispatch and page release
// ---------------------------------------------------------------------------
module sched
  import tralee_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              ctl_phase,

  // partition hits and ready events
  input  logic [PARTITIONS-1:0]             hit_valid,
  input  logic [PARTITIONS-1:0][3:0]        hit_slot,
  input  logic [PARTITIONS-1:0][15:0]       hit_index,
  input  logic [PARTITIONS-1:0][15:0]       hit_metric,
  input  logic [PARTITIONS-1:0][7:0]        hit_offset,
  input  logic [PARTITIONS-1:0][7:0]        hit_rssi,
  input  logic [PARTITIONS-1:0]             hit_replay,
  input  logic [PARTITIONS-1:0]             rdy_valid,
  input  logic [PARTITIONS-1:0][3:0]        rdy_slot,
  input  logic [PARTITIONS-1:0][1:0]        rdy_kind,

  // partition releases
  output logic [PARTITIONS-1:0]             rel_valid,
  output logic [PARTITIONS-1:0][3:0]        rel_slot,
  output logic [PARTITIONS-1:0][1:0]        rel_op,
  output logic [PARTITIONS-1:0][8:0]        rel_words,

  // partition page ports
  output logic [PARTITIONS-1:0]             pg_req_valid,
  input  logic [PARTITIONS-1:0]             pg_req_ready,
  output logic [PARTITIONS-1:0]             pg_req_write,
  output logic [PARTITIONS-1:0]             pg_req_phys,
  output logic [PARTITIONS-1:0][3:0]        pg_req_slot,
  output logic [PARTITIONS-1:0][10:0]       pg_req_addr,
  output logic [PARTITIONS-1:0][63:0]       pg_req_wdata,
  input  logic [PARTITIONS-1:0]             pg_rsp_valid,
  input  logic [PARTITIONS-1:0][63:0]       pg_rsp_data,
  input  logic [PARTITIONS-1:0]             pg_rsp_err,

  // decoder 0 job
  output logic                              vit0_job_valid,
  input  logic                              vit0_job_ready,
  output logic [1:0]                        vit0_job_kind,
  output logic [8:0]                        vit0_job_words,
  output logic [8:0]                        vit0_job_bytes,
  input  logic                              vit0_done_valid,
  input  logic                              vit0_done_pass,
  input  logic [8:0]                        vit0_done_bytes,

  // decoder 1 job
  output logic                              vit1_job_valid,
  input  logic                              vit1_job_ready,
  output logic [1:0]                        vit1_job_kind,
  output logic [8:0]                        vit1_job_words,
  output logic [8:0]                        vit1_job_bytes,
  input  logic                              vit1_done_valid,
  input  logic                              vit1_done_pass,
  input  logic [8:0]                        vit1_done_bytes,

  // CRC job
  output logic                              crc_job_valid,
  input  logic                              crc_job_ready,
  output logic [1:0]                        crc_job_kind,
  output logic [8:0]                        crc_job_words,
  output logic [8:0]                        crc_job_bytes,
  input  logic                              crc_done_valid,
  input  logic                              crc_done_pass,
  input  logic [8:0]                        crc_done_bytes,

  // decoder 0 page master
  input  logic                              vit0_mst_req_valid,
  output logic                              vit0_mst_req_ready,
  input  logic                              vit0_mst_req_write,
  input  logic [7:0]                        vit0_mst_req_addr,
  input  logic [63:0]                       vit0_mst_req_wdata,
  output logic                              vit0_mst_rsp_valid,
  output logic [63:0]                       vit0_mst_rsp_data,
  output logic                              vit0_mst_rsp_err,

  // decoder 1 page master
  input  logic                              vit1_mst_req_valid,
  output logic                              vit1_mst_req_ready,
  input  logic                              vit1_mst_req_write,
  input  logic [7:0]                        vit1_mst_req_addr,
  input  logic [63:0]                       vit1_mst_req_wdata,
  output logic                              vit1_mst_rsp_valid,
  output logic [63:0]                       vit1_mst_rsp_data,
  output logic                              vit1_mst_rsp_err,

  // CRC page master
  input  logic                              crc_mst_req_valid,
  output logic                              crc_mst_req_ready,
  input  logic                              crc_mst_req_write,
  input  logic [7:0]                        crc_mst_req_addr,
  input  logic [63:0]                       crc_mst_req_wdata,
  output logic                              crc_mst_rsp_valid,
  output logic [63:0]                       crc_mst_rsp_data,
  output logic                              crc_mst_rsp_err,

  // frame output page master
  input  logic                              frm_mst_req_valid,
  output logic                              frm_mst_req_ready,
  input  logic                              frm_mst_req_write,
  input  logic [7:0]                        frm_mst_req_addr,
  input  logic [63:0]                       frm_mst_req_wdata,
  output logic                              frm_mst_rsp_valid,
  output logic [63:0]                       frm_mst_rsp_data,
  output logic                              frm_mst_rsp_err,

  // frame job
  output logic                              frm_valid,
  input  logic                              frm_ready,
  output logic [8:0]                        frm_bytes,
  output logic [1:0]                        frm_part,
  output logic [3:0]                        frm_slot,
  output logic                              frm_replay,
  output logic                              frm_coded,
  input  logic                              frm_done,
  input  logic                              frm_fail,

  // record region of the output FIFO memory
  output logic                              rec_valid,
  output logic                              rec_write,
  output logic [7:0]                        rec_addr,
  output logic [31:0]                       rec_wdata,
  input  logic [31:0]                       rec_rdata,

  // register window, clk_ctl side
  input  logic                              win_req,
  input  logic                              win_write,
  input  logic [1:0]                        win_part,
  input  logic [10:0]                       win_addr,
  input  logic [63:0]                       win_wdata,
  output logic                              win_ack,
  output logic                              win_err,
  output logic [63:0]                       win_rdata,

  // configuration, clk_ctl side
  input  logic                              ctl_hit_enable,
  input  logic                              ctl_merge_enable,
  input  logic [1:0]                        ctl_vit_enable,
  input  logic [7:0]                        ctl_window,
  input  logic [15:0]                       ctl_coded,

  // counters and status, clk_ctl side
  input  logic                              cnt_read,
  input  logic [2:0]                        cnt_sel,
  output logic [15:0]                       cnt_value,
  output logic [3:0]                        sta_busy,
  output logic [6:0]                        sta_in_use,
  output logic [6:0]                        sta_wait_first,
  output logic [6:0]                        sta_wait_full,
  output logic [6:0]                        sta_wait_copy,
  output logic [31:0]                       sta_timer
);

  localparam int ENTRIES = PARTITIONS * SLOTS;
  localparam int JOBS    = 6;
  localparam int CLASSES = 6;

  // record states
  localparam logic [3:0] EMPTY      = 4'd0;
  localparam logic [3:0] HIT        = 4'd1;
  localparam logic [3:0] WAIT_FIRST = 4'd2;
  localparam logic [3:0] RUN_FIRST  = 4'd3;
  localparam logic [3:0] FILL       = 4'd4;
  localparam logic [3:0] WAIT_FULL  = 4'd5;
  localparam logic [3:0] RUN_FULL   = 4'd6;
  localparam logic [3:0] WAIT_CHECK = 4'd7;
  localparam logic [3:0] RUN_CHECK  = 4'd8;
  localparam logic [3:0] WAIT_COPY  = 4'd9;
  localparam logic [3:0] RUN_COPY   = 4'd10;

  // processor operations
  localparam logic [1:0] OP_DONE  = 2'd0;
  localparam logic [1:0] OP_RDY   = 2'd1;
  localparam logic [1:0] OP_HIT   = 2'd2;
  localparam logic [1:0] OP_START = 2'd3;

  // job places: two per decoder, then CRC and frame
  localparam int JOB_CRC   = 4;
  localparam int JOB_FRAME = 5;

  // dispatch targets
  localparam logic [1:0] TO_VIT   = 2'd0;
  localparam logic [1:0] TO_CRC   = 2'd1;
  localparam logic [1:0] TO_FRAME = 2'd2;

  // queue classes
  localparam int CLASS_HEADER = 0;
  localparam int CLASS_DECODE = 1;
  localparam int CLASS_FIRST  = 2;
  localparam int CLASS_CHECK  = 3;
  localparam int CLASS_FULL   = 4;
  localparam int CLASS_COPY   = 5;

  // counters
  localparam int CNT_HITS       = 0;
  localparam int CNT_MERGES     = 1;
  localparam int CNT_FIRST_PASS = 2;
  localparam int CNT_FIRST_FAIL = 3;
  localparam int CNT_FULL_FAIL  = 4;
  localparam int CNT_FRAMES     = 5;
  localparam int CNT_DROPS      = 6;
  localparam int CNT_ERRORS     = 7;

  // =========================================================================
  // Configuration, loaded on ctl_phase
  // =========================================================================
  logic        hit_enable;
  logic        merge_enable;
  logic [1:0]  vit_enable;
  logic [7:0]  window;
  logic [15:0] coded_slots;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hit_enable   <= 1'b1;
      merge_enable <= 1'b1;
      vit_enable   <= 2'b11;
      window       <= 8'd4;
      coded_slots  <= 16'hFC00;
    end else if (ctl_phase) begin
      hit_enable   <= ctl_hit_enable;
      merge_enable <= ctl_merge_enable;
      vit_enable   <= ctl_vit_enable;
      window       <= ctl_window;
      coded_slots  <= ctl_coded;
    end
  end

  // =========================================================================
  // Cycle timer
  // =========================================================================
  logic [31:0] timer;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      timer <= '0;
    end else begin
      timer <= timer + 32'd1;
    end
  end

  // =========================================================================
  // Partition event queues
  // =========================================================================
  logic [PARTITIONS-1:0]      ev_valid;
  logic [PARTITIONS-1:0]      ev_hit;
  logic [PARTITIONS-1:0][3:0] ev_slot;
  logic [PARTITIONS-1:0][1:0] ev_kind;
  logic [PARTITIONS-1:0]      ev_pop;
  logic [PARTITIONS-1:0]      ev_overflow;

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_events
    sched_events u_events (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .hit_valid  (hit_valid[k]),
      .hit_slot   (hit_slot[k]),
      .rdy_valid  (rdy_valid[k]),
      .rdy_slot   (rdy_slot[k]),
      .rdy_kind   (rdy_kind[k]),
      .head_valid (ev_valid[k]),
      .head_hit   (ev_hit[k]),
      .head_slot  (ev_slot[k]),
      .head_kind  (ev_kind[k]),
      .pop        (ev_pop[k]),
      .overflow   (ev_overflow[k])
    );
  end

  // =========================================================================
  // Records
  // =========================================================================
  // Only the state, the replay flag and a pending release are flops. Index,
  // metric, offset, RSSI, time and length are words of the record region.
  logic [3:0]         rec_state  [ENTRIES];
  logic [ENTRIES-1:0] rec_replay;
  logic [ENTRIES-1:0] rel_pending;

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit_valid[e / SLOTS] && hit_slot[e / SLOTS] == 4'(e % SLOTS)) begin
        rec_replay[e] <= hit_replay[e / SLOTS];
      end
    end
  end

  // a hit or a kind 2 at the pins ends the slot's candidate
  function automatic logic ends_slot(input logic [5:0] entry);
    return (hit_valid[entry[5:4]] & (hit_slot[entry[5:4]] == entry[3:0]))
         | (rdy_valid[entry[5:4]] & (rdy_kind[entry[5:4]] == 2'd2) & (rdy_slot[entry[5:4]] == entry[3:0]));
  endfunction

  // =========================================================================
  // Hit words waiting for the record region
  // =========================================================================
  logic [PARTITIONS-1:0][1:0]  stage_words;
  logic [PARTITIONS-1:0][3:0]  stage_slot;
  logic [PARTITIONS-1:0][7:0]  stage_offset;
  logic [PARTITIONS-1:0][7:0]  stage_rssi;
  logic [PARTITIONS-1:0][15:0] stage_index;
  logic [PARTITIONS-1:0][15:0] stage_metric;
  logic                        stage_any;
  logic [1:0]                  stage_part;
  logic                        stage_second;
  logic                        stage_go;

  always_comb begin
    stage_any  = 1'b0;
    stage_part = 2'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (stage_words[p] != 2'b00) begin
        stage_any  = 1'b1;
        stage_part = 2'(p);
      end
    end
    stage_second = ~stage_words[stage_part][0];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_words <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (hit_valid[p]) begin
          stage_words[p] <= 2'b11;
        end else if (stage_go && stage_part == 2'(p)) begin
          stage_words[p] <= stage_second ? 2'b00 : {stage_words[p][1], 1'b0};
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (hit_valid[p]) begin
        stage_slot[p]   <= hit_slot[p];
        stage_offset[p] <= hit_offset[p];
        stage_rssi[p]   <= hit_rssi[p];
        stage_index[p]  <= hit_index[p];
        stage_metric[p] <= hit_metric[p];
      end
    end
  end

  // =========================================================================
  // Jobs
  // =========================================================================
  logic [JOBS-1:0]      job_busy;
  logic [JOBS-1:0]      job_taken;
  logic [JOBS-1:0]      job_orphan;
  logic [JOBS-1:0][5:0] job_entry;
  logic [JOBS-1:0][1:0] job_kind_held;
  logic [1:0]           oldest;
  logic [1:0]           newest;
  logic [1:0]           port_place;
  logic [3:0]           unit_busy;
  logic [1:0][1:0]      vit_jobs;
  logic [1:0]           vit_idle;
  logic [1:0]           vit_second;
  logic                 full_running;

  always_comb begin
    full_running = 1'b0;
    for (int d = 0; d < 2; d++) begin
      vit_jobs[d]   = 2'(job_busy[2*d]) + 2'(job_busy[2*d + 1]);
      vit_idle[d]   = vit_enable[d] & (vit_jobs[d] == 2'd0);
      // a second job only behind a header trial that the decoder has taken
      vit_second[d] = vit_enable[d] & (vit_jobs[d] == 2'd1)
                    & job_busy[2*d + 32'(newest[d])] & job_taken[2*d + 32'(newest[d])]
                    & (job_kind_held[2*d + 32'(newest[d])] == 2'd0);
      full_running  = full_running
                    | (job_busy[2*d] & (job_kind_held[2*d] == 2'd1))
                    | (job_busy[2*d + 1] & (job_kind_held[2*d + 1] == 2'd1));
    end
    unit_busy = {job_busy[JOB_FRAME], job_busy[JOB_CRC],
                 job_busy[2] | job_busy[3], job_busy[0] | job_busy[1]};
  end

  // A coded record waits for its header trial. The flag lags the record
  // states by one cycle, which the check at the end of a start absorbs,
  // because no record changes while a start runs.
  logic header_waiting;
  logic header_waiting_next;

  always_comb begin
    header_waiting_next = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      header_waiting_next = header_waiting_next
                          | ((rec_state[e] == WAIT_FIRST) & coded_slots[e % SLOTS]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      header_waiting <= 1'b0;
    end else begin
      header_waiting <= header_waiting_next;
    end
  end

  // a second full decode only while no header trial waits
  logic full_allowed;

  assign full_allowed = ~full_running | ~header_waiting;

  // Results, two for each decoder because a decoder holds two jobs. The
  // CRC and frame units take their next job only after the processor has
  // taken the result, so one place each is enough.
  logic [3:0]           done_pending;
  logic [3:0]           done_pass;
  logic [3:0][8:0]      done_bytes;
  logic [1:0][1:0]      result_count;
  logic [1:0]           result_head;
  logic [1:0][1:0]      result_pass;
  logic [1:0][1:0][8:0] result_bytes;
  logic                 crc_result_valid;
  logic                 crc_result_pass;
  logic [8:0]           crc_result_bytes;
  logic                 frm_result_valid;
  logic                 frm_result_pass;
  logic [3:0]           result_pop;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      done_pending[d] = (result_count[d] != 2'd0);
      done_pass[d]    = result_pass[d][result_head[d]];
      done_bytes[d]   = result_bytes[d][result_head[d]];
    end
    done_pending[2] = crc_result_valid;
    done_pass[2]    = crc_result_pass;
    done_bytes[2]   = crc_result_bytes;
    done_pending[3] = frm_result_valid;
    done_pass[3]    = frm_result_pass;
    done_bytes[3]   = 9'd0;
  end
  logic [3:0]      done_in;
  logic [3:0]      done_in_pass;
  logic [1:0][8:0] done_in_bytes;

  assign done_in       = {frm_done | frm_fail, crc_done_valid, vit1_done_valid, vit0_done_valid};
  assign done_in_pass  = {frm_done, crc_done_pass, vit1_done_pass, vit0_done_pass};
  assign done_in_bytes = {vit1_done_bytes, vit0_done_bytes};

  // =========================================================================
  // Accepts and their guard, one of each per partition
  // =========================================================================
  logic [PARTITIONS-1:0]      accept_now;
  logic [PARTITIONS-1:0]      guard_valid;
  logic [PARTITIONS-1:0][3:0] guard_slot;
  logic [PARTITIONS-1:0][4:0] guard_age;

  // =========================================================================
  // Queue classes, one scan of the records
  // =========================================================================
  // Each cycle the scan reads one slot in all four partitions, so it passes
  // every record once in 16 cycles.
  logic [3:0]                         scan_slot;
  logic [PARTITIONS-1:0][3:0]         scan_state;
  logic                               scan_coded;
  logic [PARTITIONS-1:0][CLASSES-1:0] scan_member;
  logic [CLASSES-1:0]                 scan_found;
  logic [CLASSES-1:0][5:0]            scan_pick;
  logic [CLASSES-1:0]                 held_valid;
  logic [CLASSES-1:0][5:0]            held_entry;
  logic [CLASSES-1:0][5:0]            last_served;
  logic [CLASSES-1:0]                 held_take;
  logic [CLASSES-1:0]                 held_clear;
  logic [CLASSES-1:0]                 held_gone;
  logic [PARTITIONS-1:0]              scan_blocked;
  logic                               served_valid;
  logic [2:0]                         served_class;
  logic [5:0]                         served_entry;

  assign scan_coded = coded_slots[scan_slot];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      scan_state[p] = rec_state[{2'(p), scan_slot}];
      scan_member[p][CLASS_HEADER] = (scan_state[p] == WAIT_FIRST) & scan_coded;
      scan_member[p][CLASS_DECODE] = (scan_state[p] == WAIT_FULL) & scan_coded;
      scan_member[p][CLASS_FIRST]  = (scan_state[p] == WAIT_FIRST) & ~scan_coded;
      scan_member[p][CLASS_CHECK]  = (scan_state[p] == WAIT_CHECK);
      scan_member[p][CLASS_FULL]   = (scan_state[p] == WAIT_FULL) & ~scan_coded;
      scan_member[p][CLASS_COPY]   = (scan_state[p] == WAIT_COPY);
      if (scan_blocked[p]) begin
        scan_member[p] = '0;
      end
    end
  end

  // first member of the four, and whether the held record has left its class
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      scan_found[c] = 1'b0;
      scan_pick[c]  = 6'd0;
      held_gone[c]  = 1'b0;
      for (int p = PARTITIONS - 1; p >= 0; p--) begin
        if (scan_member[p][c]) begin
          scan_found[c] = 1'b1;
          scan_pick[c]  = {2'(p), scan_slot};
        end
        if (held_entry[c] == {2'(p), scan_slot} && !scan_member[p][c]) begin
          held_gone[c] = 1'b1;
        end
      end
    end
  end

  // the record nearest after the last one served is kept
  logic [CLASSES-1:0] scan_nearer;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      scan_nearer[c] = ((scan_pick[c] - last_served[c] - 6'd1) < (held_entry[c] - last_served[c] - 6'd1));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_slot   <= '0;
      held_valid  <= '0;
      held_entry  <= '0;
      last_served <= '1;
    end else begin
      scan_slot <= scan_slot + 4'd1;
      if (served_valid) begin
        last_served[served_class] <= served_entry;
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (held_take[c] || held_clear[c]) begin
          held_valid[c] <= 1'b0;
        end else if (scan_found[c] && (!held_valid[c] || scan_nearer[c])) begin
          held_valid[c] <= 1'b1;
          held_entry[c] <= scan_pick[c];
        end else if (held_valid[c] && held_gone[c]) begin
          held_valid[c] <= 1'b0;
        end
      end
    end
  end

  // =========================================================================
  // Operation select
  // =========================================================================
  logic        op_valid;
  logic [1:0]  op_type;
  logic [3:0]  op_phase;
  logic        op_last;
  logic [1:0]  op_part;
  logic [3:0]  op_slot;
  logic [1:0]  op_kind;
  logic [2:0]  op_job;
  logic [1:0]  op_target;
  logic [2:0]  op_class;
  logic        op_pass;
  logic [8:0]  op_bytes;
  logic        op_struck;
  logic        hit_merge;
  logic        select_free;
  logic [1:0]  event_last;
  logic [5:0]  own_entry;

  assign own_entry = {op_part, op_slot};

  always_comb begin
    case (op_type)
      OP_RDY:  op_last = 1'b1;
      OP_HIT:  op_last = (op_phase == 4'd1) ? ~hit_merge : (op_phase == 4'd8);
      default: op_last = (op_phase == 4'd3);
    endcase
  end

  assign select_free = !op_valid || op_last;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      scan_blocked[p] = op_valid & (op_type == OP_START) & ({2'(p), scan_slot} == own_entry);
    end
  end

  logic [3:0]  done_ready;
  logic        sel_done;
  logic [1:0]  sel_done_unit;
  logic        sel_event;
  logic [1:0]  sel_event_part;
  logic        arriving;
  logic        start_allowed;
  logic        sel_vit;
  logic        sel_vit_header;
  logic        sel_crc;
  logic [2:0]  sel_crc_class;
  logic        sel_frame;
  logic [3:0][2:0] result_job;

  // results in job order; a first-block result waits for its partition's
  // accept register and guard
  assign result_job[0] = {2'b00, oldest[0]};
  assign result_job[1] = {2'b01, oldest[1]};
  assign result_job[2] = 3'(JOB_CRC);
  assign result_job[3] = 3'(JOB_FRAME);

  always_comb begin
    // a result waits one cycle behind another, whose place is freed last
    for (int u = 0; u < 4; u++) begin
      done_ready[u] = done_pending[u] & ~(op_valid & (op_type == OP_DONE));
      if (u < 3 && job_kind_held[result_job[u]] == 2'd0
          && guard_valid[job_entry[result_job[u]][5:4]]) begin
        done_ready[u] = 1'b0;
      end
    end
    sel_done      = 1'b0;
    sel_done_unit = 2'd0;
    for (int u = 3; u >= 0; u--) begin
      if (done_ready[u]) begin
        sel_done      = 1'b1;
        sel_done_unit = 2'(u);
      end
    end
  end

  // a hit waits until every word of arrived hits is in the record region
  always_comb begin
    sel_event      = 1'b0;
    sel_event_part = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (ev_valid[2'(event_last + 2'(step))] && !(ev_hit[2'(event_last + 2'(step))] && stage_any)) begin
        sel_event      = 1'b1;
        sel_event_part = 2'(event_last + 2'(step));
      end
    end
  end

  // A start waits while any event arrives or waits, so that a record's
  // state is never older than the events already seen at the pins.
  assign arriving       = (hit_valid != '0) | (rdy_valid != '0);
  assign start_allowed  = ~arriving & (ev_valid == '0) & ~(op_valid & (op_type == OP_START));
  assign sel_vit_header = held_valid[CLASS_HEADER];
  assign sel_vit        = (held_valid[CLASS_HEADER] | (held_valid[CLASS_DECODE] & full_allowed))
                        & ((vit_idle | vit_second) != 2'b00) & ~vit0_job_valid & ~vit1_job_valid;
  assign sel_crc        = (held_valid[CLASS_FIRST] | held_valid[CLASS_CHECK] | held_valid[CLASS_FULL])
                        & ~job_busy[JOB_CRC];
  assign sel_frame      = held_valid[CLASS_COPY] & ~job_busy[JOB_FRAME];

  always_comb begin
    if (held_valid[CLASS_FIRST]) begin
      sel_crc_class = 3'(CLASS_FIRST);
    end else if (held_valid[CLASS_CHECK]) begin
      sel_crc_class = 3'(CLASS_CHECK);
    end else begin
      sel_crc_class = 3'(CLASS_FULL);
    end
  end

  logic select_done;
  logic select_event;
  logic select_vit;
  logic select_crc;
  logic select_frame;

  assign select_done  = select_free & sel_done;
  assign select_event = select_free & ~sel_done & sel_event;
  assign select_vit   = select_free & ~sel_done & ~sel_event & start_allowed & sel_vit;
  assign select_crc   = select_free & ~sel_done & ~sel_event & start_allowed & ~sel_vit & sel_crc;
  assign select_frame = select_free & ~sel_done & ~sel_event & start_allowed & ~sel_vit & ~sel_crc & sel_frame;

  always_comb begin
    ev_pop = '0;
    ev_pop[sel_event_part] = select_event;
    held_take = '0;
    if (select_vit) begin
      held_take[sel_vit_header ? CLASS_HEADER : CLASS_DECODE] = 1'b1;
    end
    if (select_crc) begin
      held_take[sel_crc_class] = 1'b1;
    end
    if (select_frame) begin
      held_take[CLASS_COPY] = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_valid   <= 1'b0;
      op_type    <= OP_RDY;
      op_phase   <= 4'd0;
      event_last <= 2'd3;
    end else begin
      if (select_free) begin
        op_valid <= select_done | select_event | select_vit | select_crc | select_frame;
        op_phase <= 4'd0;
        if (select_done) begin
          op_type <= OP_DONE;
        end else if (select_event) begin
          op_type <= ev_hit[sel_event_part] ? OP_HIT : OP_RDY;
        end else begin
          op_type <= OP_START;
        end
      end else begin
        op_phase <= op_phase + 4'd1;
      end
      if (select_event) begin
        event_last <= sel_event_part;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (select_done) begin
      op_job   <= result_job[sel_done_unit];
      op_part  <= job_entry[result_job[sel_done_unit]][5:4];
      op_slot  <= job_entry[result_job[sel_done_unit]][3:0];
      op_pass  <= done_pass[sel_done_unit];
      op_bytes <= done_bytes[sel_done_unit];
    end else if (select_event) begin
      op_part <= sel_event_part;
      op_slot <= ev_slot[sel_event_part];
      op_kind <= ev_kind[sel_event_part];
    end else if (select_vit) begin
      op_target <= TO_VIT;
      op_class  <= sel_vit_header ? 3'(CLASS_HEADER) : 3'(CLASS_DECODE);
      op_kind   <= sel_vit_header ? 2'd0 : 2'd1;
      op_part   <= sel_vit_header ? held_entry[CLASS_HEADER][5:4] : held_entry[CLASS_DECODE][5:4];
      op_slot   <= sel_vit_header ? held_entry[CLASS_HEADER][3:0] : held_entry[CLASS_DECODE][3:0];
    end else if (select_crc) begin
      op_target <= TO_CRC;
      op_class  <= sel_crc_class;
      op_kind   <= (sel_crc_class == 3'(CLASS_FIRST)) ? 2'd0
                 : (sel_crc_class == 3'(CLASS_CHECK)) ? 2'd2 : 2'd1;
      op_part   <= held_entry[sel_crc_class][5:4];
      op_slot   <= held_entry[sel_crc_class][3:0];
    end else if (select_frame) begin
      op_target <= TO_FRAME;
      op_class  <= 3'(CLASS_COPY);
      op_part   <= held_entry[CLASS_COPY][5:4];
      op_slot   <= held_entry[CLASS_COPY][3:0];
    end
  end

  // an end or hit of the start's slot while the start reads its length
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_struck <= 1'b0;
    end else if (select_free) begin
      op_struck <= 1'b0;
    end else if (ends_slot(own_entry)) begin
      op_struck <= 1'b1;
    end
  end

  // =========================================================================
  // Record region port
  // =========================================================================
  // Words: A (time, offset, RSSI) at entry, B (metric, index) at 64 + entry,
  // C (lengths of entries 2n and 2n + 1) at 128 + n. Read data returns three
  // cycles after the cycle that asks for it.
  localparam logic [7:0] WORD_A = 8'd0;
  localparam logic [7:0] WORD_B = 8'd64;
  localparam logic [7:0] WORD_C = 8'd128;

  logic        x_length_we;
  logic        proc_access;
  logic        proc_write;
  logic [7:0]  proc_addr;
  logic [31:0] proc_wdata;
  logic [8:0]  own_length;
  logic [5:0]  lo_entry;
  logic [5:0]  hi_entry;
  logic [8:0]  new_length;

  // Sub-band 0 lies next to sub-band 3 of the slot below, and sub-band 3
  // next to sub-band 0 of the slot above.
  assign lo_entry   = {op_part - 2'd1, (op_part == 2'd0) ? op_slot - 4'd1 : op_slot};
  assign hi_entry   = {op_part + 2'd1, (op_part == 2'd3) ? op_slot + 4'd1 : op_slot};
  assign own_length = op_slot[0] ? rec_rdata[24:16] : rec_rdata[8:0];

  always_comb begin
    proc_access = 1'b0;
    proc_write  = 1'b0;
    proc_addr   = WORD_C + 8'(own_entry[5:1]);
    proc_wdata  = op_slot[0] ? {7'd0, new_length, rec_rdata[15:0]} : {rec_rdata[31:16], 7'd0, new_length};
    if (op_valid) begin
      case (op_type)
        OP_DONE: begin
          proc_access = (op_phase == 4'd0) | ((op_phase == 4'd3) & x_length_we);
          proc_write  = (op_phase == 4'd3);
        end
        OP_START: begin
          proc_access = (op_phase == 4'd0);
        end
        OP_HIT: begin
          proc_access = hit_merge & (op_phase >= 4'd1) & (op_phase <= 4'd3);
          case (op_phase)
            4'd1:    proc_addr = WORD_B + 8'(own_entry);
            4'd2:    proc_addr = WORD_B + 8'(lo_entry);
            default: proc_addr = WORD_B + 8'(hi_entry);
          endcase
        end
        default: begin
          proc_access = 1'b0;
        end
      endcase
    end
  end

  assign stage_go = ~proc_access & stage_any;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_valid <= 1'b0;
      rec_write <= 1'b0;
    end else begin
      rec_valid <= proc_access | stage_go;
      rec_write <= proc_access ? proc_write : 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (proc_access) begin
      rec_addr  <= proc_addr;
      rec_wdata <= proc_wdata;
    end else if (stage_go) begin
      if (stage_second) begin
        rec_addr  <= WORD_B + 8'({stage_part, stage_slot[stage_part]});
        rec_wdata <= {stage_metric[stage_part], stage_index[stage_part]};
      end else begin
        rec_addr  <= WORD_A + 8'({stage_part, stage_slot[stage_part]});
        rec_wdata <= {timer[31:16], stage_offset[stage_part], stage_rssi[stage_part]};
      end
    end
  end

  // =========================================================================
  // Hit pipeline: neighbour states, then region reads, then compare
  // =========================================================================
  logic [PARTITIONS-1:0][3:0] column_state;
  logic [PARTITIONS-1:0]      column_replay;
  logic [PARTITIONS-1:0]      column_pending;
  logic [3:0]                 own_state;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      column_state[p]   = rec_state[{2'(p), op_slot}];
      column_replay[p]  = rec_replay[{2'(p), op_slot}];
      column_pending[p] = rel_pending[{2'(p), op_slot}];
    end
    own_state = column_state[op_part];
  end

  // neighbour states, from the column or from the next slot
  logic [3:0] lo_state;
  logic       lo_replay;
  logic       lo_pending;
  logic [3:0] hi_state;
  logic       hi_replay;
  logic       hi_pending;

  always_comb begin
    if (op_part == 2'd0) begin
      lo_state   = rec_state[{2'd3, op_slot - 4'd1}];
      lo_replay  = rec_replay[{2'd3, op_slot - 4'd1}];
      lo_pending = rel_pending[{2'd3, op_slot - 4'd1}];
    end else begin
      lo_state   = column_state[op_part - 2'd1];
      lo_replay  = column_replay[op_part - 2'd1];
      lo_pending = column_pending[op_part - 2'd1];
    end
    if (op_part == 2'd3) begin
      hi_state   = rec_state[{2'd0, op_slot + 4'd1}];
      hi_replay  = rec_replay[{2'd0, op_slot + 4'd1}];
      hi_pending = rel_pending[{2'd0, op_slot + 4'd1}];
    end else begin
      hi_state   = column_state[op_part + 2'd1];
      hi_replay  = column_replay[op_part + 2'd1];
      hi_pending = column_pending[op_part + 2'd1];
    end
  end

  // neighbours of the same kind only, R2 slots 0 to 9 and N slots 10 to 15
  logic lo_exists;
  logic hi_exists;
  logic lo_candidate;
  logic hi_candidate;

  assign lo_exists    = (op_part != 2'd0) | ((op_slot != 4'd0) & (op_slot != 4'(R2_CHANNELS)));
  assign hi_exists    = (op_part != 2'd3) | ((op_slot != 4'(R2_CHANNELS - 1)) & (op_slot != 4'(SLOTS - 1)));
  assign lo_candidate = lo_exists & (lo_state == HIT) & ~lo_replay & ~lo_pending;
  assign hi_candidate = hi_exists & (hi_state == HIT) & ~hi_replay & ~hi_pending;

  logic        lo_held;
  logic        hi_held;
  logic [3:0]  hit_own_state;
  logic        hit_own_pending;
  logic        hit_own_guard;
  logic [15:0] new_index;
  logic [15:0] new_metric;
  logic [15:0] lo_metric;

  always_ff @(posedge clk_core) begin
    if (op_valid && op_type == OP_HIT && op_phase == 4'd0) begin
      lo_held         <= lo_candidate;
      hi_held         <= hi_candidate;
      hit_merge       <= merge_enable & ~column_replay[op_part] & (lo_candidate | hi_candidate);
      hit_own_state   <= own_state;
      hit_own_pending <= column_pending[op_part];
      hit_own_guard   <= guard_valid[op_part] & (guard_slot[op_part] == op_slot);
    end
    if (op_valid && op_type == OP_HIT && op_phase == 4'd4) begin
      new_index  <= rec_rdata[15:0];
      new_metric <= rec_rdata[31:16];
    end
    if (op_valid && op_type == OP_HIT && op_phase == 4'd5) begin
      lo_metric <= rec_rdata[31:16];
    end
  end

  // The neighbours' words are compared as they arrive, lo in phase 5 and hi
  // in phase 6, with one comparison of each kind. R2 indices count at
  // 40 kS/s and the window at 20 kS/s, so R2 slots take twice the window.
  logic [8:0]  index_window;
  logic [15:0] index_distance;
  logic        read_near;
  logic        new_beats_read;

  assign index_window   = (op_slot < 4'(R2_CHANNELS)) ? {window, 1'b0} : {1'b0, window};
  assign index_distance = new_index - rec_rdata[15:0];
  assign read_near      = ((index_distance[15:9] == 7'h00) & (index_distance[8:0] <= index_window))
                        | ((index_distance[15:9] == 7'h7F) & (~index_distance[8:0] < index_window));
  assign new_beats_read = (new_metric > rec_rdata[31:16]);

  logic lo_contends;
  logic hi_contends;
  logic new_beats_lo;
  logic new_beats_hi;
  logic lo_beats_hi;

  // without a region read nobody contends
  always_ff @(posedge clk_core) begin
    if (op_valid && op_type == OP_HIT && op_phase == 4'd0) begin
      lo_contends <= 1'b0;
      hi_contends <= 1'b0;
    end else if (op_valid && op_type == OP_HIT && op_phase == 4'd5) begin
      lo_contends  <= lo_held & read_near;
      new_beats_lo <= new_beats_read;
    end else if (op_valid && op_type == OP_HIT && op_phase == 4'd6) begin
      hi_contends  <= hi_held & read_near;
      new_beats_hi <= new_beats_read;
      lo_beats_hi  <= (lo_metric >= rec_rdata[31:16]);
    end
  end

  // =========================================================================
  // Execute
  // =========================================================================
  logic        x_own_we;
  logic [3:0]  x_own_next;
  logic        x_lo_clear;
  logic        x_hi_clear;
  logic        x_rel_own;
  logic        x_accept;
  logic        x_orphan;
  logic        x_job_free;
  logic        x_job_start;
  logic [2:0]  x_job;
  logic [1:0]  x_job_kind;
  logic [8:0]  x_job_bytes;
  logic        x_start_fail;
  logic [7:0][2:0] x_count;

  logic        new_wins;
  logic        lo_wins;
  logic        done_length_ok;
  logic        start_state_ok;
  logic        own_coded;
  logic        vit_choice;
  logic        vit_usable;
  logic [2:0]  vit_place;
  logic        place_free;

  assign new_wins       = (~lo_contends | new_beats_lo) & (~hi_contends | new_beats_hi);
  assign lo_wins        = ~new_wins & lo_contends & (~hi_contends | lo_beats_hi);
  assign done_length_ok = (op_bytes != 9'd0) & (op_bytes <= 9'd256);
  assign own_coded      = coded_slots[op_slot];
  assign new_length     = op_bytes;

  // an idle decoder first, then one whose header trial is tracing back
  always_comb begin
    vit_usable = 1'b1;
    if (vit_idle[0]) begin
      vit_choice = 1'b0;
    end else if (vit_idle[1]) begin
      vit_choice = 1'b1;
    end else if (vit_second[0]) begin
      vit_choice = 1'b0;
    end else begin
      vit_choice = 1'b1;
      vit_usable = vit_second[1];
    end
    place_free = ~job_busy[{1'b0, vit_choice, 1'b0}];
    vit_place  = {1'b0, vit_choice, ~place_free};
  end

  always_comb begin
    case (op_target)
      TO_VIT: begin
        if (op_kind == 2'd0) begin
          start_state_ok = (own_state == WAIT_FIRST) & own_coded;
        end else begin
          start_state_ok = (own_state == WAIT_FULL) & own_coded & full_allowed;
        end
      end
      TO_CRC: begin
        if (op_kind == 2'd0) begin
          start_state_ok = (own_state == WAIT_FIRST) & ~own_coded;
        end else if (op_kind == 2'd2) begin
          start_state_ok = (own_state == WAIT_CHECK);
        end else begin
          start_state_ok = (own_state == WAIT_FULL) & ~own_coded;
        end
      end
      default: begin
        start_state_ok = (own_state == WAIT_COPY);
      end
    endcase
  end

  always_comb begin
    x_own_we     = 1'b0;
    x_own_next   = EMPTY;
    x_length_we  = 1'b0;
    x_lo_clear   = 1'b0;
    x_hi_clear   = 1'b0;
    x_rel_own    = 1'b0;
    x_accept     = 1'b0;
    x_orphan     = 1'b0;
    x_job_free   = 1'b0;
    x_job_start  = 1'b0;
    x_job        = op_job;
    x_job_kind   = 2'd0;
    x_job_bytes  = 9'd0;
    x_start_fail = 1'b0;
    x_count      = '0;

    if (op_valid && op_last) begin
      case (op_type)

        // job end
        OP_DONE: begin
          x_job_free = 1'b1;
          x_own_we   = ~job_orphan[op_job];
          x_own_next = EMPTY;
          case (own_state)
            RUN_FIRST: begin
              if (op_pass && done_length_ok) begin
                x_own_next              = FILL;
                x_length_we             = 1'b1;
                x_accept                = 1'b1;
                x_count[CNT_FIRST_PASS] = 3'd1;
              end else begin
                x_rel_own               = 1'b1;
                x_count[CNT_FIRST_FAIL] = 3'd1;
              end
            end
            RUN_FULL: begin
              if (op_pass) begin
                x_own_next = own_coded ? WAIT_CHECK : WAIT_COPY;
              end else begin
                x_rel_own              = 1'b1;
                x_count[CNT_FULL_FAIL] = 3'd1;
              end
            end
            RUN_CHECK: begin
              if (op_pass) begin
                x_own_next  = WAIT_COPY;
                x_length_we = 1'b1;
              end else begin
                x_rel_own              = 1'b1;
                x_count[CNT_FULL_FAIL] = 3'd1;
              end
            end
            RUN_COPY: begin
              x_rel_own = 1'b1;
              if (op_pass) begin
                x_count[CNT_FRAMES] = 3'd1;
              end else begin
                x_count[CNT_DROPS] = 3'd1;
              end
            end
            default: begin
              x_own_we = 1'b0;
            end
          endcase
          // a job whose candidate was replaced or ended only frees its place
          if (job_orphan[op_job]) begin
            x_length_we = 1'b0;
            x_rel_own   = 1'b0;
            x_accept    = 1'b0;
            x_count     = '0;
          end else if (own_state != RUN_FIRST && own_state != RUN_FULL
                       && own_state != RUN_CHECK && own_state != RUN_COPY) begin
            x_count[CNT_ERRORS] = 3'd1;
          end
        end

        // partition ready event
        OP_RDY: begin
          case (op_kind)
            2'd0: begin
              if (own_state == HIT) begin
                x_own_we   = 1'b1;
                x_own_next = WAIT_FIRST;
              end else if (own_state != EMPTY) begin
                x_count[CNT_ERRORS] = 3'd1;
              end
            end
            2'd1: begin
              if (own_state == FILL) begin
                x_own_we   = 1'b1;
                x_own_next = WAIT_FULL;
              end else if (own_state != EMPTY) begin
                x_count[CNT_ERRORS] = 3'd1;
              end
            end
            2'd2: begin
              if (own_state != EMPTY) begin
                x_own_we           = 1'b1;
                x_own_next         = EMPTY;
                x_orphan           = 1'b1;
                x_count[CNT_DROPS] = 3'd1;
              end
            end
            default: begin
              x_count[CNT_ERRORS] = 3'd1;
            end
          endcase
        end

        // hit decision
        OP_HIT: begin
          x_count[CNT_HITS] = 3'd1;
          if (hit_own_pending) begin
            x_count[CNT_DROPS] = 3'd1;
          end else begin
            // a hit replaces whatever the record held
            x_orphan     = 1'b1;
            // a kind 2 that came before the hit ended the record first
            if (hit_own_state != EMPTY && (hit_own_state != HIT || op_kind[1])) begin
              x_count[CNT_DROPS] = 3'd1;
            end
            x_own_we = 1'b1;
            if (!hit_enable || hit_own_guard) begin
              // an accept sent shortly before may have reached this candidate
              x_own_next         = EMPTY;
              x_rel_own          = 1'b1;
              x_count[CNT_DROPS] = 3'd1;
            end else begin
              x_own_next  = new_wins ? HIT : EMPTY;
              x_rel_own   = ~new_wins;
              x_lo_clear  = lo_contends & ~lo_wins;
              x_hi_clear  = hi_contends & (new_wins | lo_wins);
              x_count[CNT_MERGES] = {2'b00, ~new_wins} + {2'b00, x_lo_clear} + {2'b00, x_hi_clear};
            end
          end
        end

        // job start
        default: begin
          x_start_fail = ~start_state_ok;
          if (start_state_ok) begin
            x_own_we    = 1'b1;
            x_job_start = 1'b1;
            x_job_kind  = op_kind;
            case (op_target)
              TO_VIT: begin
                x_job        = vit_place;
                x_job_start  = vit_usable;
                x_own_we     = vit_usable;
                x_start_fail = ~vit_usable;
                if (op_kind == 2'd0) begin
                  x_own_next = RUN_FIRST;
                end else begin
                  x_own_next  = RUN_FULL;
                  x_job_bytes = own_length;
                end
              end
              TO_CRC: begin
                x_job = 3'(JOB_CRC);
                if (op_kind == 2'd0) begin
                  x_own_next = RUN_FIRST;
                end else if (op_kind == 2'd2) begin
                  x_own_next  = RUN_CHECK;
                  x_job_bytes = own_length;
                end else begin
                  x_own_next  = RUN_FULL;
                  x_job_bytes = own_length;
                end
              end
              default: begin
                x_job       = 3'(JOB_FRAME);
                x_own_next  = RUN_COPY;
                x_job_bytes = own_length;
              end
            endcase
          end
        end

      endcase
    end
  end

  // a failed start returns its record to the scan
  always_comb begin
    held_clear = '0;
    if (op_valid && op_last && op_type == OP_START && x_start_fail) begin
      held_clear[op_class] = 1'b1;
    end
    served_valid = op_valid & op_last & (op_type == OP_START) & x_job_start;
    served_class = op_class;
    served_entry = own_entry;
  end

  // =========================================================================
  // Record state writes
  // =========================================================================
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        rec_state[e] <= EMPTY;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (x_own_we && own_entry == 6'(e)) begin
          rec_state[e] <= x_own_next;
        end else if ((x_lo_clear && lo_entry == 6'(e)) || (x_hi_clear && hi_entry == 6'(e))) begin
          rec_state[e] <= EMPTY;
        end
      end
    end
  end

  // =========================================================================
  // Releases
  // =========================================================================
  logic [PARTITIONS-1:0]      rel_any;
  logic [PARTITIONS-1:0][3:0] rel_pick;
  logic [ENTRIES-1:0]         rel_issue;

  always_comb begin
    rel_issue = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      rel_any[p]  = (rel_pending[p*SLOTS +: SLOTS] != '0);
      rel_pick[p] = 4'd0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (rel_pending[p*SLOTS + s]) begin
          rel_pick[p] = 4'(s);
        end
      end
      rel_issue[{2'(p), rel_pick[p]}] = rel_any[p] & ~accept_now[p];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rel_pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (x_rel_own && own_entry == 6'(e)) begin
          rel_pending[e] <= 1'b1;
        end else if ((x_lo_clear && lo_entry == 6'(e)) || (x_hi_clear && hi_entry == 6'(e))) begin
          rel_pending[e] <= 1'b1;
        end else if (rel_issue[e]) begin
          rel_pending[e] <= 1'b0;
        end
      end
    end
  end

  // An accept leaves at once, ahead of any rel op 0 of its partition. An end
  // of its slot at the pins in the same cycle removes it, so it cannot reach
  // a later candidate.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      accept_now[p] = x_accept & (op_part == 2'(p)) & ~ends_slot(own_entry);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      guard_valid <= '0;
      guard_slot  <= '0;
      guard_age   <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (accept_now[p]) begin
          guard_valid[p] <= 1'b1;
          guard_slot[p]  <= op_slot;
          guard_age[p]   <= '0;
        end else if (guard_valid[p]) begin
          guard_age[p] <= guard_age[p] + 5'd1;
          if (guard_age[p] == 5'd23) begin
            guard_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rel_valid <= '0;
      rel_slot  <= '0;
      rel_op    <= '0;
      rel_words <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (accept_now[p]) begin
          rel_valid[p] <= 1'b1;
          rel_slot[p]  <= op_slot;
          rel_op[p]    <= 2'd1;
          rel_words[p] <= own_coded ? op_bytes : (op_bytes + 9'd1) >> 1;
        end else begin
          rel_valid[p] <= rel_any[p];
          rel_slot[p]  <= rel_pick[p];
          rel_op[p]    <= 2'd0;
          rel_words[p] <= 9'd0;
        end
      end
    end
  end

  // =========================================================================
  // Job places and job ports
  // =========================================================================
  logic [2:0]      job_valid;
  logic [2:0]      job_ready;
  logic [2:0][1:0] job_kind;
  logic [2:0][8:0] job_words;
  logic [2:0][8:0] job_bytes;
  logic [2:0]      job_take;
  logic [JOBS-1:0] orphan_now;

  assign job_ready = {crc_job_ready, vit1_job_ready, vit0_job_ready};
  assign job_take  = job_valid & job_ready;

  // A hit or a kind 2 at the pins ends the candidate of any job on its slot
  // at once, which fences the job's page accesses from the next candidate.
  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      orphan_now[j] = ends_slot(job_entry[j])
                    | (x_orphan & (job_entry[j] == own_entry));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      job_busy      <= '0;
      job_taken     <= '0;
      job_orphan    <= '0;
      job_entry     <= '0;
      job_kind_held <= '0;
      oldest        <= '0;
      newest        <= '0;
      port_place    <= '0;
      result_count     <= '0;
      result_head      <= '0;
      crc_result_valid <= 1'b0;
      frm_result_valid <= 1'b0;
      job_valid     <= '0;
      job_kind      <= '0;
      job_bytes     <= '0;
      frm_valid     <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        result_count[d] <= result_count[d] + 2'(done_in[d]) - 2'(result_pop[d]);
        result_head[d]  <= result_head[d] ^ result_pop[d];
      end
      if (done_in[2]) begin
        crc_result_valid <= 1'b1;
      end else if (result_pop[2]) begin
        crc_result_valid <= 1'b0;
      end
      if (done_in[3]) begin
        frm_result_valid <= 1'b1;
      end else if (result_pop[3]) begin
        frm_result_valid <= 1'b0;
      end
      for (int j = 0; j < JOBS; j++) begin
        if (x_job_start && x_job == 3'(j)) begin
          job_busy[j]      <= 1'b1;
          job_taken[j]     <= 1'b0;
          job_orphan[j]    <= ends_slot(own_entry) | op_struck;
          job_entry[j]     <= own_entry;
          job_kind_held[j] <= x_job_kind;
        end else if (x_job_free && x_job == 3'(j)) begin
          job_busy[j]   <= 1'b0;
          job_taken[j]  <= 1'b0;
          job_orphan[j] <= 1'b0;
        end else if (job_busy[j] && orphan_now[j]) begin
          job_orphan[j] <= 1'b1;
        end
      end
      // decoder places: results come back in job order
      for (int d = 0; d < 2; d++) begin
        if (x_job_start && x_job[2:1] == 2'(d)) begin
          newest[d] <= x_job[0];
          if (vit_jobs[d] == 2'd0) begin
            oldest[d] <= x_job[0];
          end
        end
        if (x_job_free && x_job[2:1] == 2'(d)) begin
          oldest[d] <= ~x_job[0];
        end
        if (job_take[d]) begin
          job_taken[2*d + 32'(newest[d])] <= 1'b1;
          port_place[d]                   <= newest[d];
        end
      end
      if (job_take[2]) begin
        job_taken[JOB_CRC] <= 1'b1;
      end
      if (frm_valid && frm_ready) begin
        job_taken[JOB_FRAME] <= 1'b1;
      end
      for (int u = 0; u < 3; u++) begin
        if (x_job_start && (u == 2 ? x_job == 3'(JOB_CRC) : x_job[2:1] == 2'(u))) begin
          job_valid[u] <= 1'b1;
          job_kind[u]  <= x_job_kind;
          job_bytes[u] <= x_job_bytes;
        end else if (job_ready[u]) begin
          job_valid[u] <= 1'b0;
        end
      end
      if (x_job_start && x_job == 3'(JOB_FRAME)) begin
        frm_valid <= 1'b1;
      end else if (frm_ready) begin
        frm_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int d = 0; d < 2; d++) begin
      if (done_in[d]) begin
        result_pass[d][result_head[d] ^ (result_count[d] != 2'd0)]  <= done_in_pass[d];
        result_bytes[d][result_head[d] ^ (result_count[d] != 2'd0)] <= done_in_bytes[d];
      end
    end
    if (done_in[2]) begin
      crc_result_pass  <= done_in_pass[2];
      crc_result_bytes <= crc_done_bytes;
    end
    if (done_in[3]) begin
      frm_result_pass <= done_in_pass[3];
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      result_pop[u] = select_done & (sel_done_unit == 2'(u));
    end
  end

  // frm_bytes is reset because frm_ready depends on it while idle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frm_bytes <= '0;
    end else if (x_job_start && x_job == 3'(JOB_FRAME)) begin
      frm_bytes <= own_length;
    end
  end

  always_ff @(posedge clk_core) begin
    if (x_job_start && x_job == 3'(JOB_FRAME)) begin
      frm_part   <= op_part;
      frm_slot   <= op_slot;
      frm_replay <= rec_replay[own_entry];
      frm_coded  <= own_coded;
    end
  end

  // The symbol words follow from the kind and the length: 16 for a first
  // block, half the length for an uncoded full check, else the length.
  always_comb begin
    for (int u = 0; u < 3; u++) begin
      if (job_kind[u] == 2'd0) begin
        job_words[u] = 9'd16;
      end else if (u == 2 && job_kind[u] == 2'd1) begin
        job_words[u] = (job_bytes[u] + 9'd1) >> 1;
      end else begin
        job_words[u] = job_bytes[u];
      end
    end
  end

  assign vit0_job_valid = job_valid[0];
  assign vit0_job_kind  = job_kind[0];
  assign vit0_job_words = job_words[0];
  assign vit0_job_bytes = job_bytes[0];
  assign vit1_job_valid = job_valid[1];
  assign vit1_job_kind  = job_kind[1];
  assign vit1_job_words = job_words[1];
  assign vit1_job_bytes = job_bytes[1];
  assign crc_job_valid  = job_valid[2];
  assign crc_job_kind   = job_kind[2];
  assign crc_job_words  = job_words[2];
  assign crc_job_bytes  = job_bytes[2];

  // =========================================================================
  // Register window bridge
  // =========================================================================
  // u_regs holds win_write, win_part, win_addr and win_wdata from win_req
  // until win_ack, so they are used in place. The read data is held from
  // the response until the next request, which covers the whole ack cycle.
  logic        window_pending;
  logic        window_sent;
  logic        window_answered;
  logic        window_req_ready;
  logic        window_rsp_valid;
  logic [63:0] window_rsp_data;
  logic        window_rsp_err;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_pending  <= 1'b0;
      window_sent     <= 1'b0;
      window_answered <= 1'b0;
      win_ack         <= 1'b0;
      win_err         <= 1'b0;
    end else begin
      if (ctl_phase && win_req && !window_pending) begin
        window_pending <= 1'b1;
        window_sent    <= 1'b0;
      end else if (!ctl_phase && window_answered && !win_ack) begin
        window_pending <= 1'b0;
      end else if (window_req_ready) begin
        window_sent <= 1'b1;
      end
      if (window_rsp_valid) begin
        window_answered <= 1'b1;
        win_err         <= window_rsp_err;
      end else if (!ctl_phase && window_answered && !win_ack) begin
        window_answered <= 1'b0;
      end
      if (!ctl_phase) begin
        win_ack <= window_answered & ~win_ack;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_rsp_valid) begin
      win_rdata <= window_rsp_data;
    end
  end

  // =========================================================================
  // Page ports
  // =========================================================================
  localparam int MASTERS = 5;

  logic [MASTERS-1:0]       master_valid;
  logic [MASTERS-1:0]       master_ready;
  logic [MASTERS-1:0]       master_write;
  logic [MASTERS-1:0]       master_phys;
  logic [MASTERS-1:0][1:0]  master_part;
  logic [MASTERS-1:0][3:0]  master_slot;
  logic [MASTERS-1:0][10:0] master_addr;
  logic [MASTERS-1:0][63:0] master_wdata;
  logic [MASTERS-1:0]       master_fence;
  logic [MASTERS-1:0]       master_rsp_valid;
  logic [MASTERS-1:0][63:0] master_rsp_data;
  logic [MASTERS-1:0]       master_rsp_err;
  logic [3:0][2:0]          port_job;
  logic [PARTITIONS-1:0][1:0]      end_valid;
  logic [PARTITIONS-1:0][1:0][3:0] end_slot;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      end_valid[p] = {rdy_valid[p] & (rdy_kind[p] == 2'd2), hit_valid[p]};
      end_slot[p]  = {rdy_slot[p], hit_slot[p]};
    end
  end

  // a decoder's port serves its newest job that it has taken
  assign port_job[0] = {2'b00, port_place[0]};
  assign port_job[1] = {2'b01, port_place[1]};
  assign port_job[2] = 3'(JOB_CRC);
  assign port_job[3] = 3'(JOB_FRAME);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      master_part[m]  = job_entry[port_job[m]][5:4];
      master_slot[m]  = job_entry[port_job[m]][3:0];
      master_phys[m]  = 1'b0;
      master_fence[m] = ~job_busy[port_job[m]] | ~job_taken[port_job[m]]
                      | job_orphan[port_job[m]] | orphan_now[port_job[m]];
    end
    master_valid = {window_pending & ~window_sent, frm_mst_req_valid, crc_mst_req_valid,
                    vit1_mst_req_valid, vit0_mst_req_valid};
    master_write = {win_write, frm_mst_req_write, crc_mst_req_write,
                    vit1_mst_req_write, vit0_mst_req_write};
    master_addr  = {win_addr, {3'b000, frm_mst_req_addr}, {3'b000, crc_mst_req_addr},
                    {3'b000, vit1_mst_req_addr}, {3'b000, vit0_mst_req_addr}};
    master_wdata = {win_wdata, frm_mst_req_wdata, crc_mst_req_wdata,
                    vit1_mst_req_wdata, vit0_mst_req_wdata};
    master_part[4]  = win_part;
    master_slot[4]  = 4'd0;
    master_phys[4]  = 1'b1;
    master_fence[4] = 1'b0;
  end

  sched_page_arbiter #(
    .MASTERS    (MASTERS),
    .URGENT     (2),
    .PARTITIONS (PARTITIONS)
  ) u_arbiter (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .req_valid    (master_valid),
    .req_ready    (master_ready),
    .req_write    (master_write),
    .req_phys     (master_phys),
    .req_part     (master_part),
    .req_slot     (master_slot),
    .req_addr     (master_addr),
    .req_wdata    (master_wdata),
    .req_fence    (master_fence),
    .end_valid    (end_valid),
    .end_slot     (end_slot),
    .rsp_valid    (master_rsp_valid),
    .rsp_data     (master_rsp_data),
    .rsp_err      (master_rsp_err),
    .pg_req_valid (pg_req_valid),
    .pg_req_ready (pg_req_ready),
    .pg_req_write (pg_req_write),
    .pg_req_phys  (pg_req_phys),
    .pg_req_slot  (pg_req_slot),
    .pg_req_addr  (pg_req_addr),
    .pg_req_wdata (pg_req_wdata),
    .pg_rsp_valid (pg_rsp_valid),
    .pg_rsp_data  (pg_rsp_data),
    .pg_rsp_err   (pg_rsp_err)
  );

  assign vit0_mst_req_ready = master_ready[0];
  assign vit0_mst_rsp_valid = master_rsp_valid[0];
  assign vit0_mst_rsp_data  = master_rsp_data[0];
  assign vit0_mst_rsp_err   = master_rsp_err[0];
  assign vit1_mst_req_ready = master_ready[1];
  assign vit1_mst_rsp_valid = master_rsp_valid[1];
  assign vit1_mst_rsp_data  = master_rsp_data[1];
  assign vit1_mst_rsp_err   = master_rsp_err[1];
  assign crc_mst_req_ready  = master_ready[2];
  assign crc_mst_rsp_valid  = master_rsp_valid[2];
  assign crc_mst_rsp_data   = master_rsp_data[2];
  assign crc_mst_rsp_err    = master_rsp_err[2];
  assign frm_mst_req_ready  = master_ready[3];
  assign frm_mst_rsp_valid  = master_rsp_valid[3];
  assign frm_mst_rsp_data   = master_rsp_data[3];
  assign frm_mst_rsp_err    = master_rsp_err[3];
  assign window_req_ready   = master_ready[4];
  assign window_rsp_valid   = master_rsp_valid[4];
  assign window_rsp_data    = master_rsp_data[4];
  assign window_rsp_err     = master_rsp_err[4];

  // =========================================================================
  // Event counters
  // =========================================================================
  logic [7:0][15:0] counter;
  logic [7:0]       event_single;
  logic [1:0]       event_merges;
  logic [2:0]       event_errors;
  logic [7:0][2:0]  counter_add;
  logic [7:0][16:0] counter_sum;
  logic             counter_take;

  // Events pass a register on their way to the counters, for timing. A
  // merge releases two records at most, and errors come from the processor
  // and the four event blocks.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_single <= '0;
      event_merges <= '0;
      event_errors <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (c != CNT_MERGES && c != CNT_ERRORS) begin
          event_single[c] <= x_count[c][0];
        end
      end
      event_merges <= x_count[CNT_MERGES][1:0];
      event_errors <= x_count[CNT_ERRORS] + 3'(ev_overflow[0]) + 3'(ev_overflow[1])
                    + 3'(ev_overflow[2]) + 3'(ev_overflow[3]);
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counter_add[c] = 3'(event_single[c]);
    end
    counter_add[CNT_MERGES] = 3'(event_merges);
    counter_add[CNT_ERRORS] = event_errors;
    for (int c = 0; c < 8; c++) begin
      counter_sum[c] = {1'b0, counter[c]} + 17'(counter_add[c]);
    end
  end

  assign counter_take = ~ctl_phase & cnt_read;

  // A read takes the count and restarts the counter with this cycle's events.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter   <= '0;
      cnt_value <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (counter_take && cnt_sel == 3'(c)) begin
          counter[c] <= 16'(counter_add[c]);
        end else if (counter_sum[c][16]) begin
          counter[c] <= 16'hFFFF;
        end else begin
          counter[c] <= counter_sum[c][15:0];
        end
      end
      if (counter_take) begin
        cnt_value <= counter[cnt_sel];
      end
    end
  end

  // =========================================================================
  // Occupancy, from the class scan
  // =========================================================================
  logic [6:0] scan_in_use;
  logic [6:0] scan_first;
  logic [6:0] scan_full;
  logic [6:0] scan_copy;
  logic [6:0] total_in_use;
  logic [6:0] total_first;
  logic [6:0] total_full;
  logic [6:0] total_copy;
  logic       scan_last;
  logic [2:0] is_in_use;
  logic [2:0] is_first;
  logic [2:0] is_full;
  logic [2:0] is_copy;

  assign scan_last = (scan_slot == 4'd15);

  always_comb begin
    is_in_use = '0;
    is_first  = '0;
    is_full   = '0;
    is_copy   = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      is_in_use = is_in_use + 3'(scan_state[p] != EMPTY);
      is_first  = is_first + 3'(scan_state[p] == WAIT_FIRST);
      is_full   = is_full + 3'((scan_state[p] == WAIT_FULL) | (scan_state[p] == WAIT_CHECK));
      is_copy   = is_copy + 3'(scan_state[p] == WAIT_COPY);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_in_use  <= '0;
      scan_first   <= '0;
      scan_full    <= '0;
      scan_copy    <= '0;
      total_in_use <= '0;
      total_first  <= '0;
      total_full   <= '0;
      total_copy   <= '0;
    end else begin
      if (scan_last) begin
        total_in_use <= scan_in_use + 7'(is_in_use);
        total_first  <= scan_first + 7'(is_first);
        total_full   <= scan_full + 7'(is_full);
        total_copy   <= scan_copy + 7'(is_copy);
        scan_in_use  <= '0;
        scan_first   <= '0;
        scan_full    <= '0;
        scan_copy    <= '0;
      end else begin
        scan_in_use <= scan_in_use + 7'(is_in_use);
        scan_first  <= scan_first + 7'(is_first);
        scan_full   <= scan_full + 7'(is_full);
        scan_copy   <= scan_copy + 7'(is_copy);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sta_busy       <= '0;
      sta_in_use     <= '0;
      sta_wait_first <= '0;
      sta_wait_full  <= '0;
      sta_wait_copy  <= '0;
      sta_timer      <= '0;
    end else if (!ctl_phase) begin
      sta_busy       <= unit_busy;
      sta_in_use     <= total_in_use;
      sta_wait_first <= total_first;
      sta_wait_full  <= total_full;
      sta_wait_copy  <= total_copy;
      sta_timer      <= timer;
    end
  end

endmodule
