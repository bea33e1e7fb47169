// ---------------------------------------------------------------------------
// sched_tb_partition.sv : behavioural partition for the scheduler testbench
// ---------------------------------------------------------------------------
module sched_tb_partition #(
  parameter int PART = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ctl_phase,

  output logic        hit_valid,
  output logic [3:0]  hit_slot,
  output logic [15:0] hit_index,
  output logic [15:0] hit_metric,
  output logic [7:0]  hit_offset,
  output logic [7:0]  hit_rssi,
  output logic        hit_replay,

  input  logic        rel_valid,
  input  logic [3:0]  rel_slot,
  input  logic [1:0]  rel_op,
  input  logic [8:0]  rel_words,

  output logic        rdy_valid,
  output logic [3:0]  rdy_slot,
  output logic [1:0]  rdy_kind,

  input  logic        pg_req_valid,
  output logic        pg_req_ready,
  input  logic        pg_req_write,
  input  logic        pg_req_phys,
  input  logic [3:0]  pg_req_slot,
  input  logic [10:0] pg_req_addr,
  input  logic [63:0] pg_req_wdata,
  output logic        pg_rsp_valid,
  output logic [63:0] pg_rsp_data,
  output logic        pg_rsp_err,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err
);
  timeunit 1ns;
  timeprecision 1ps;

  // candidates and their logical words
  bit          live     [16];
  bit          accepted [16];
  int          needed   [16];
  int          fill_wait[16];
  logic [63:0] words    [16][256];
  logic [63:0] pages    [96*16];
  bit          claimed  [96];
  logic [31:0] cfg_space [256];
  int          releases  = 0;
  int          slot_accepts [16];
  int          accepts   = 0;
  int          stray_rel = 0;
  int          errors    = 0;
  int          phys_count = 0;
  bit          ready_random = 1'b0;

  initial begin
    hit_valid  = 1'b0;
    hit_slot   = '0;
    hit_index  = '0;
    hit_metric = '0;
    hit_offset = '0;
    hit_rssi   = '0;
    hit_replay = 1'b0;
    rdy_valid  = 1'b0;
    rdy_slot   = '0;
    rdy_kind   = '0;
    for (int s = 0; s < 16; s++) begin
      live[s]      = 1'b0;
      accepted[s]  = 1'b0;
      fill_wait[s] = -1;
    end
    for (int p = 0; p < 96; p++) begin
      claimed[p] = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Hits and ready events, one driver after the falling edge
  // -------------------------------------------------------------------------
  typedef struct {
    int slot;
    int index;
    int metric;
    int offset;
    int rssi;
    bit replay;
  } hit_t;

  hit_t hit_queue [$];
  int   rdy_queue [$];

  task automatic hit(input int slot, input int index, input int metric, input int offset,
                     input int rssi, input bit replay);
    hit_t entry;
    entry.slot   = slot;
    entry.index  = index;
    entry.metric = metric;
    entry.offset = offset;
    entry.rssi   = rssi;
    entry.replay = replay;
    hit_queue.push_back(entry);
    while (hit_queue.size() != 0) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
  endtask

  function automatic int accepts_of(input int slot);
    return slot_accepts[slot];
  endfunction

  task automatic ready(input int slot, input int kind);
    rdy_queue.push_back(slot * 4 + kind);
    while (rdy_queue.size() != 0) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
  endtask

  // a partition sends at most one hit in any 16 cycles
  int hit_gap = 16;

  always @(negedge clk_core) begin
    hit_valid = 1'b0;
    if (hit_gap < 16) begin
      hit_gap++;
    end
    if (hit_queue.size() != 0 && hit_gap >= 16) begin
      hit_t entry;
      hit_gap = 1;
      entry = hit_queue.pop_front();
      hit_valid  = 1'b1;
      hit_slot   = 4'(entry.slot);
      hit_index  = 16'(entry.index);
      hit_metric = 16'(entry.metric);
      hit_offset = 8'(entry.offset);
      hit_rssi   = 8'(entry.rssi);
      hit_replay = entry.replay;
      live[entry.slot]     = 1'b1;
      accepted[entry.slot] = 1'b0;
      fill_wait[entry.slot] = -1;
    end
  end

  always @(negedge clk_core) begin
    rdy_valid = 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (fill_wait[s] > 0) begin
        fill_wait[s]--;
      end
    end
    if (rdy_queue.size() != 0) begin
      int code;
      code = rdy_queue.pop_front();
      rdy_valid = 1'b1;
      rdy_slot  = 4'(code / 4);
      rdy_kind  = 2'(code % 4);
      if (code % 4 == 2) begin
        live[code / 4]      = 1'b0;
        fill_wait[code / 4] = -1;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (fill_wait[s] == 0 && !rdy_valid) begin
          fill_wait[s] = -1;
          rdy_valid    = 1'b1;
          rdy_slot     = 4'(s);
          rdy_kind     = 2'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Releases
  // -------------------------------------------------------------------------
  // a reset ends every candidate and drops queued events
  always @(negedge rst_core_n) begin
    for (int s = 0; s < 16; s++) begin
      live[s]      = 1'b0;
      accepted[s]  = 1'b0;
      fill_wait[s] = -1;
    end
    hit_queue.delete();
    rdy_queue.delete();
  end

  always @(posedge clk_core) begin
    if (rst_core_n && rel_valid) begin
      if (!live[rel_slot]) begin
        stray_rel++;
      end else if (rel_op == 2'd0) begin
        live[rel_slot]      = 1'b0;
        fill_wait[rel_slot] = -1;
        releases++;
      end else if (rel_op == 2'd1) begin
        if (rel_words == 9'd0 || accepted[rel_slot]) begin
          errors++;
        end
        if (rel_slot >= 4'd10 && rel_words != words[rel_slot][255][8:0]) begin
          errors++;
        end
        if (rel_slot < 4'd10 && rel_words != (words[rel_slot][255][8:0] + 9'd1) >> 1) begin
          errors++;
        end
        accepted[rel_slot]  = 1'b1;
        slot_accepts[rel_slot]++;
        needed[rel_slot]    = int'(rel_words);
        fill_wait[rel_slot] = 20 + 3 * int'(rel_slot);
        accepts++;
      end else begin
        errors++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Page port with the pool's timing
  // -------------------------------------------------------------------------
  // A request is accepted when pg_req_ready is high. It is issued two cycles
  // later, or up to three cycles after that while the writer holds the SRAM,
  // pg_req_ready is high again in the cycle after the issue, and the response
  // comes three cycles after the issue.
  typedef struct {
    logic [63:0] data;
    logic        err;
    int          due;
  } answer_t;

  answer_t answers [$];
  int      port_cycle = 0;
  int      port_free  = 0;
  int      writer_phase = PART * 3;

  // hold_writes keeps a write waiting in the scheduler's port register
  bit hold_writes = 1'b0;

  always @(negedge clk_core) begin
    pg_req_ready = (port_cycle >= port_free) && !(hold_writes && pg_req_valid && pg_req_write);
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      answers.delete();
      port_free    <= 0;
      pg_rsp_valid <= 1'b0;
      pg_rsp_err   <= 1'b0;
      pg_rsp_data  <= '0;
    end else begin
      answer_t a;
      int      wait_cycles;
      port_cycle++;
      if (pg_req_valid && pg_req_ready) begin
        // the writer holds the SRAM in three of every eight cycles
        wait_cycles = 0;
        while (ready_random && ((port_cycle + 2 + wait_cycles + writer_phase) % 8) < 3) begin
          wait_cycles++;
        end
        a.err  = 1'b0;
        a.data = '0;
        a.due  = port_cycle + 5 + wait_cycles;
        port_free <= port_cycle + 2 + wait_cycles;
        if (pg_req_phys) begin
          phys_count++;
          if (pg_req_write) begin
            if (claimed[pg_req_addr[10:4]]) begin
              pages[pg_req_addr] = pg_req_wdata;
            end else begin
              a.err = 1'b1;
            end
          end else begin
            a.data = pages[pg_req_addr];
          end
        end else if (!live[pg_req_slot]) begin
          a.err = 1'b1;
        end else if (pg_req_write) begin
          words[pg_req_slot][pg_req_addr[7:0]] = pg_req_wdata;
        end else begin
          a.data = words[pg_req_slot][pg_req_addr[7:0]];
        end
        answers.push_back(a);
      end
      pg_rsp_valid <= 1'b0;
      if (answers.size() != 0 && answers[0].due <= port_cycle + 1) begin
        a = answers.pop_front();
        pg_rsp_valid <= 1'b1;
        pg_rsp_data  <= a.data;
        pg_rsp_err   <= a.err;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Configuration space, answered on ctl_phase
  // -------------------------------------------------------------------------
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else if (ctl_phase) begin
      cfg_ack <= 1'b0;
      if (cfg_req) begin
        cfg_ack   <= 1'b1;
        cfg_err   <= (cfg_addr == 8'hFF);
        if (cfg_we) begin
          cfg_space[cfg_addr] = cfg_wdata;
        end
        cfg_rdata <= cfg_space[cfg_addr];
      end
    end
  end

endmodule
