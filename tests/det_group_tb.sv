// ---------------------------------------------------------------------------
// det_group_tb.sv : detector group partition testbench
// ---------------------------------------------------------------------------
module det_group_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  // ===========================================================================
  // Script operations (model/gen_det_vectors.py)
  // ===========================================================================
  localparam logic [7:0] OP_SMP        = 8'h01;
  localparam logic [7:0] OP_HIT        = 8'h02;
  localparam logic [7:0] OP_RDY        = 8'h03;
  localparam logic [7:0] OP_WAIT_RDY   = 8'h04;
  localparam logic [7:0] OP_REL        = 8'h05;
  localparam logic [7:0] OP_CFG_WRITE  = 8'h06;
  localparam logic [7:0] OP_CFG_READ   = 8'h07;
  localparam logic [7:0] OP_PG_READ    = 8'h08;
  localparam logic [7:0] OP_PG_WRITE   = 8'h0A;
  localparam logic [7:0] OP_IDLE       = 8'h0C;
  localparam logic [7:0] OP_CLAIM      = 8'h0D;
  localparam logic [7:0] OP_WAIT_HITS  = 8'h0E;
  localparam logic [7:0] OP_RESET      = 8'h0F;
  localparam logic [7:0] OP_WAIT_IDLE  = 8'h11;
  localparam logic [7:0] OP_HAMMER_ON  = 8'h12;
  localparam logic [7:0] OP_HAMMER_OFF = 8'h13;
  localparam logic [7:0] OP_PHASE_PG   = 8'h16;
  localparam logic [7:0] OP_COUNT_HITS = 8'h15;
  localparam logic [7:0] OP_RESET_READ = 8'h17;
  localparam logic [7:0] OP_WRITE_AT   = 8'h18;
  localparam logic [7:0] OP_REL_AT     = 8'h19;
  localparam logic [7:0] OP_CAPTURE    = 8'h1A;
  localparam logic [7:0] OP_ABOVE      = 8'h1B;
  localparam logic [7:0] OP_WINDOW     = 8'h1C;
  localparam logic [7:0] OP_END        = 8'hFF;

  localparam int SCRIPT_DEPTH = 32768;
  localparam int HIT_DEPTH    = 256;
  localparam int RDY_DEPTH    = 64;
  localparam int SMP_DEPTH    = 16384;
  localparam int SETTLE       = 24;
  localparam int WAIT_LIMIT   = 4000;
  localparam int READY_LIMIT  = 100;

  localparam logic [7:0] REG_CLAIM     = 8'h05;
  localparam logic [7:0] REG_HITS      = 8'h20;

  // ===========================================================================
  // Clock, ctl_phase and reset
  // ===========================================================================
  real    period_ns  = 8.68;
  string  test       = "detect";
  logic   clk_core   = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   ctl_phase  = 1'b0;
  logic   armed      = 1'b0;
  int     cycle      = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    // The N-only workload takes the clk_ls period of that mode, whatever
    // the command line gives, because its power is measured at 13.02 ns.
    if (test == "load_nonly")
      period_ns = 13.02;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ctl_phase is high in the clk_core cycle that ends on a clk_ctl edge
  always @(negedge clk_core)
    ctl_phase = ~ctl_phase;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                  smp_valid   = 1'b0;
  logic [3:0]            smp_slot    = '0;
  logic [11:0]           smp_i       = '0;
  logic [11:0]           smp_q       = '0;
  logic [15:0]           smp_index   = '0;
  logic                  rel_valid   = 1'b0;
  logic [3:0]            rel_slot    = '0;
  logic [1:0]            rel_op      = '0;
  logic [8:0]            rel_words   = '0;
  logic [DET_CHAINS-1:0] scan_in     = '0;
  logic [DET_CHAINS-1:0] scan_out;

  logic                  hit_valid;
  logic [3:0]            hit_slot;
  logic [15:0]           hit_index;
  logic [15:0]           hit_metric;
  logic [7:0]            hit_offset;
  logic [7:0]            hit_rssi;
  logic                  hit_replay;
  logic                  rdy_valid;
  logic [3:0]            rdy_slot;
  logic [1:0]            rdy_kind;
  logic                  pg_req_valid;
  logic                  pg_req_ready;
  logic                  pg_req_write;
  logic                  pg_req_phys;
  logic [3:0]            pg_req_slot;
  logic [10:0]           pg_req_addr;
  logic [63:0]           pg_req_wdata;
  logic                  pg_rsp_valid;
  logic [63:0]           pg_rsp_data;
  logic                  pg_rsp_err;
  logic                  cfg_req;
  logic                  cfg_we;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ack;
  logic [31:0]           cfg_rdata;
  logic                  cfg_err;

  det_group dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ctl_phase    (ctl_phase),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_slot     (smp_slot),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index),
    .hit_valid    (hit_valid),
    .hit_slot     (hit_slot),
    .hit_index    (hit_index),
    .hit_metric   (hit_metric),
    .hit_offset   (hit_offset),
    .hit_rssi     (hit_rssi),
    .hit_replay   (hit_replay),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot),
    .rel_op       (rel_op),
    .rel_words    (rel_words),
    .rdy_valid    (rdy_valid),
    .rdy_slot     (rdy_slot),
    .rdy_kind     (rdy_kind),
    .pg_req_valid (pg_req_valid),
    .pg_req_ready (pg_req_ready),
    .pg_req_write (pg_req_write),
    .pg_req_phys  (pg_req_phys),
    .pg_req_slot  (pg_req_slot),
    .pg_req_addr  (pg_req_addr),
    .pg_req_wdata (pg_req_wdata),
    .pg_rsp_valid (pg_rsp_valid),
    .pg_rsp_data  (pg_rsp_data),
    .pg_rsp_err   (pg_rsp_err),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err)
  );

  // ===========================================================================
  // Bench units
  // ===========================================================================
  tb_page_master u_page (
    .clk          (clk_core),
    .armed        (armed),
    .ctl_phase    (ctl_phase),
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

  tb_cfg_master u_cfg (
    .clk       (clk_core),
    .armed     (armed),
    .rst_n     (rst_core_n),
    .ctl_phase (ctl_phase),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_err   (cfg_err)
  );

  logic        watchdog_activity = 1'b0;
  logic [31:0] watchdog_idle     = 32'd20000;
  logic [63:0] watchdog_time     = 64'd30_000_000;

  tb_watchdog u_watchdog (
    .clk           (clk_core),
    .activity      (watchdog_activity),
    .idle_limit    (watchdog_idle),
    .time_limit_ns (watchdog_time)
  );

  // ===========================================================================
  // Scoreboards
  // ===========================================================================
  logic [95:0] script [SCRIPT_DEPTH];
  int          errors       = 0;
  int          checks       = 0;

  // expected hits, in order
  logic [15:0] hit_exp_index  [HIT_DEPTH];
  logic [4:0]  hit_exp_slot   [HIT_DEPTH];
  logic [63:0] hit_exp_record [HIT_DEPTH];
  int          hit_head       = 0;
  int          hit_tail       = 0;
  int          hits_seen      = 0;
  int          latency_max    = 0;
  logic [15:0] last_metric    [16];

  // expected ready events, in order for each slot
  logic [1:0]  rdy_exp  [16][RDY_DEPTH];
  int          rdy_due  [16][RDY_DEPTH];
  int          rdy_head [16];
  int          rdy_tail [16];
  int          rdys_seen = 0;

  // cycle of each slot sample
  int          smp_cycle [SMP_DEPTH];
  int          smp_number    = 0;
  int          last_smp      = -1000;

  // measured window of a workload run
  bit          window_open    = 1'b0;
  bit          window_done    = 1'b0;
  int          window_gap     = 0;
  int          window_samples = 0;
  int          window_hits    = 0;
  int          window_checks  = 0;
  int          window_cycle   = 0;
  realtime     window_start   = 0.0;
  realtime     window_end     = 0.0;

  // background readers
  bit          hammer_run    = 1'b0;
  bit          count_run     = 1'b0;
  int          count_total   = 0;

  initial begin
    for (int s = 0; s < 16; s++) begin
      rdy_head[s]    = 0;
      rdy_tail[s]    = 0;
      last_metric[s] = '0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t ns, cycle %0d", test, message, $time, cycle);
    $error("%s", message);
    errors++;
  endtask

  function automatic bit queues_empty();
    if (hit_head != hit_tail)
      return 1'b0;
    for (int s = 0; s < 16; s++)
      if (rdy_head[s] != rdy_tail[s])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic flush_expectations();
    hit_head = hit_tail;
    for (int s = 0; s < 16; s++)
      rdy_head[s] = rdy_tail[s];
  endtask

  // ---------------------------------------------------------------------------
  // Output monitors, read 2 ns after the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clk_core) begin
    #2;
    if (!armed) begin
    end else if (!rst_core_n) begin
      if (hit_valid !== 1'b0 || rdy_valid !== 1'b0 || pg_rsp_valid !== 1'b0 || cfg_ack !== 1'b0)
        fail("output valid during reset");
      if (pg_req_ready !== 1'b0)
        fail("pg_req_ready high during reset");
    end else begin
      if (hit_valid !== 1'b0 && hit_valid !== 1'b1 || rdy_valid !== 1'b0 && rdy_valid !== 1'b1
          || pg_req_ready !== 1'b0 && pg_req_ready !== 1'b1)
        fail("hit_valid, rdy_valid or pg_req_ready unknown");
      if (hit_valid === 1'b1)
        check_hit();
      if (rdy_valid === 1'b1)
        check_ready();
      check_late();
    end
  end

  // A ready event that the model gives must follow its cause closely, so
  // that a pool end at the wrong sample is seen even when the run goes on.
  task automatic check_late();
    for (int s = 0; s < 16; s++) begin
      if (rdy_head[s] != rdy_tail[s] && cycle - rdy_due[s][rdy_head[s] % RDY_DEPTH] > READY_LIMIT) begin
        fail($sformatf("ready slot %0d kind %0d not issued within %0d cycles", s,
                       rdy_exp[s][rdy_head[s] % RDY_DEPTH], READY_LIMIT));
        rdy_head[s]++;
      end
    end
  endtask

  task automatic check_hit();
    logic [63:0] record;
    int          number;
    int          latency;
    hits_seen++;
    if (window_open)
      window_hits++;
    watchdog_activity = ~watchdog_activity;
    if (hit_head == hit_tail) begin
      fail($sformatf("unexpected hit slot %0d index %0d metric %0d replay %0d",
                     hit_slot, hit_index, hit_metric, hit_replay));
      return;
    end
    record = hit_exp_record[hit_head % HIT_DEPTH];
    checks++;
    if ({hit_replay, hit_slot} !== hit_exp_slot[hit_head % HIT_DEPTH]
        || hit_index !== hit_exp_index[hit_head % HIT_DEPTH]
        || hit_metric !== record[31:16] || hit_offset !== record[15:8] || hit_rssi !== record[7:0])
      fail($sformatf("hit slot %0d index %0d metric %0d offset %0d rssi %0d replay %0d, model slot %0d index %0d metric %0d offset %0d rssi %0d replay %0d",
                     hit_slot, hit_index, hit_metric, $signed(hit_offset), hit_rssi, hit_replay,
                     hit_exp_slot[hit_head % HIT_DEPTH][3:0], hit_exp_index[hit_head % HIT_DEPTH],
                     record[31:16], $signed(record[15:8]), record[7:0], hit_exp_slot[hit_head % HIT_DEPTH][4]));
    if (!hit_replay)
      last_metric[hit_slot] = hit_metric;
    if (record[63:32] != 32'hFFFF_FFFF) begin
      number = int'(record[63:32]);
      latency = cycle - smp_cycle[number % SMP_DEPTH];
      if (latency > latency_max)
        latency_max = latency;
      if (latency > 12)
        fail($sformatf("hit latency of %0d cycles", latency));
    end
    hit_head++;
  endtask

  task automatic check_ready();
    int s;
    s = int'(rdy_slot);
    rdys_seen++;
    watchdog_activity = ~watchdog_activity;
    if (rdy_head[s] == rdy_tail[s]) begin
      fail($sformatf("unexpected ready slot %0d kind %0d", rdy_slot, rdy_kind));
      return;
    end
    checks++;
    if (rdy_kind !== rdy_exp[s][rdy_head[s] % RDY_DEPTH])
      fail($sformatf("ready slot %0d kind %0d, model kind %0d", s, rdy_kind,
                     rdy_exp[s][rdy_head[s] % RDY_DEPTH]));
    rdy_head[s]++;
  endtask

  // ===========================================================================
  // Drivers: inputs change 1 ns after the falling edge
  // ===========================================================================
  task automatic next_cycle();
    @(negedge clk_core);
    #1;
  endtask

  // register and page traffic also counts as progress
  always @(posedge clk_core)
    if (cfg_ack === 1'b1 || pg_rsp_valid === 1'b1)
      watchdog_activity <= ~watchdog_activity;

  task automatic settle();
    while (cycle < last_smp + SETTLE)
      next_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // A register write or a release timed from the next slot sample
  // ---------------------------------------------------------------------------
  int          timed_delay = 0;
  bit          timed_armed = 1'b0;
  bit          timed_write = 1'b0;
  logic [7:0]  timed_addr  = '0;
  logic [31:0] timed_value = '0;
  logic [3:0]  timed_slot  = '0;
  logic [1:0]  timed_op    = '0;
  logic [8:0]  timed_words = '0;
  bit          timed_busy  = 1'b0;

  // The write or release starts delay cycles after the sample, or before it
  // for a negative delay. For a write the sample waits for the ctl_phase
  // that lets the register request start in exactly that cycle.
  task automatic timed_action(input int delay);
    logic err;
    timed_busy = 1'b1;
    if (delay > 2)
      repeat (delay - 2)
        @(negedge clk_core);
    if (timed_write) begin
      if (delay > 0) begin
        @(negedge clk_core);
        #1;
      end
      u_cfg.write(timed_addr, timed_value, err);
      checks++;
      if (err !== 1'b0)
        fail($sformatf("timed write of register 0x%02h gives err", timed_addr));
    end else begin
      @(negedge clk_core);
      @(negedge clk_core);
      #1;
      rel_valid = 1'b1;
      rel_slot  = timed_slot;
      rel_op    = timed_op;
      rel_words = timed_words;
      next_cycle();
      rel_valid = 1'b0;
    end
    timed_busy = 1'b0;
  endtask

  task automatic wait_timed();
    while (timed_busy)
      next_cycle();
  endtask

  task automatic drive_sample(input logic [3:0] slot, input logic [15:0] index,
                              input logic [11:0] i, input logic [11:0] q, input int gap,
                              input bit counted);
    int delay;
    while (cycle < last_smp + gap)
      next_cycle();
    delay = timed_delay;
    if (timed_armed) begin
      timed_armed = 1'b0;
      next_cycle();
      if (timed_write)
        while (ctl_phase !== (delay > 0 ? delay[0] : 1'b1))
          next_cycle();
      fork
        timed_action(delay);
      join_none
      if (delay < 0)
        repeat (1 - delay)
          next_cycle();
    end
    if (window_open) begin
      if (window_samples == 0) begin
        window_start = $realtime;
        window_cycle = cycle;
      end
      if (cycle - last_smp != window_gap)
        fail($sformatf("window sample %0d comes %0d cycles after the previous one, not %0d",
                       window_samples, cycle - last_smp, window_gap));
      window_samples++;
    end
    smp_valid = 1'b1;
    smp_slot  = slot;
    smp_index = index;
    smp_i     = i;
    smp_q     = q;
    last_smp  = cycle;
    watchdog_activity = ~watchdog_activity;
    if (counted) begin
      smp_cycle[smp_number % SMP_DEPTH] = cycle;
      smp_number++;
    end
    next_cycle();
    smp_valid = 1'b0;
    smp_i     = $urandom;
    smp_q     = $urandom;
    smp_slot  = $urandom;
  endtask

  task automatic drive_release(input logic [3:0] slot, input logic [1:0] op, input logic [8:0] words);
    wait_timed();
    settle();
    rel_valid = 1'b1;
    rel_slot  = slot;
    rel_op    = op;
    rel_words = words;
    next_cycle();
    rel_valid = 1'b0;
    rel_words = $urandom;
  endtask

  task automatic wait_until_empty(input int slot, input bit hits_only);
    int waited;
    waited = 0;
    while (1) begin
      if (slot >= 0) begin
        if (rdy_head[slot] == rdy_tail[slot])
          break;
      end else if (hits_only) begin
        if (hit_head == hit_tail)
          break;
      end else if (queues_empty()) begin
        break;
      end
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("expected %s did not come in %0d cycles",
                       slot >= 0 ? "ready event" : "hit or ready event", WAIT_LIMIT));
        flush_expectations();
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register and page accesses
  // ---------------------------------------------------------------------------
  task automatic cfg_check_read(input logic [7:0] addr, input logic [31:0] expected,
                                input logic [31:0] mask, input logic expect_err);
    logic [31:0] data;
    logic        err;
    wait_timed();
    settle();
    u_cfg.read(addr, data, err);
    checks++;
    if (err !== expect_err || ((data ^ expected) & mask) != 0)
      fail($sformatf("register 0x%02h reads 0x%08h err %0b, expected 0x%08h err %0b",
                     addr, data, err, expected, expect_err));
  endtask

  task automatic cfg_check_write(input logic [7:0] addr, input logic [31:0] value,
                                 input logic expect_err);
    logic err;
    wait_timed();
    settle();
    u_cfg.write(addr, value, err);
    checks++;
    if (err !== expect_err)
      fail($sformatf("register 0x%02h write err %0b, expected %0b", addr, err, expect_err));
  endtask

  task automatic claim_page(input logic [7:0] expected);
    logic [31:0] data;
    logic        err;
    int          polls;
    wait_timed();
    settle();
    u_cfg.write(REG_CLAIM, $urandom, err);
    polls = 0;
    do begin
      u_cfg.read(REG_CLAIM, data, err);
      polls++;
    end while (data[31] === 1'b1 && polls < 20);
    checks++;
    if (expected[7] ? (data[31:30] !== 2'b01) : (data[31:30] !== 2'b00 || data[6:0] !== expected[6:0]))
      fail($sformatf("claim reads 0x%08h, expected %s %0d", data,
                     expected[7] ? "FAIL" : "page", expected[6:0]));
  endtask

  task automatic page_check(input logic [7:0] flags, input logic [15:0] addr,
                            input logic [63:0] value, input bit write);
    logic [63:0] data;
    logic        err;
    settle();
    if (write)
      u_page.write(flags[4], flags[3:0], addr[10:0], value, err);
    else
      u_page.read(flags[4], flags[3:0], addr[10:0], data, err);
    checks++;
    if (err !== flags[5])
      fail($sformatf("page %s %s slot %0d addr 0x%03h err %0b, expected %0b",
                     write ? "write" : "read", flags[4] ? "physical" : "logical",
                     flags[3:0], addr[10:0], err, flags[5]));
    else if (!write && !flags[5] && data !== value)
      fail($sformatf("page read %s slot %0d addr 0x%03h gives 0x%016h, model 0x%016h",
                     flags[4] ? "physical" : "logical", flags[3:0], addr[10:0], data, value));
    else if (flags[5] && !write && data !== 64'd0)
      fail("error response with data");
  endtask

  // ---------------------------------------------------------------------------
  // Window reads while the detector writes the same word
  // ---------------------------------------------------------------------------
  logic [63:0] hammer_seen [512];
  int          hammer_count = 0;
  logic [10:0] hammer_addr  = '0;
  logic [63:0] hammer_before = '0;

  task automatic hammer();
    logic [63:0] data;
    logic        err;
    hammer_count = 0;
    while (hammer_run) begin
      u_page.read(1'b1, 4'd0, hammer_addr, data, err);
      if (err !== 1'b0)
        fail("window read of an owned page gives err");
      if (hammer_count < 512)
        hammer_seen[hammer_count] = data;
      hammer_count++;
    end
  endtask

  // Before the writer reaches the word the old contents read back, then
  // the symbols so far in the low nibbles with zeros above them.
  task automatic hammer_check(input logic [63:0] final_word);
    int previous;
    int nibbles;
    previous = -1;
    if (hammer_count < 8)
      fail($sformatf("only %0d window reads during the detector writes", hammer_count));
    for (int n = 0; n < hammer_count && n < 512; n++) begin
      nibbles = -2;
      if (previous < 0 && hammer_seen[n] === hammer_before)
        nibbles = -1;
      else for (int k = 16; k >= 0; k--) begin
        logic [63:0] mask;
        mask = (k == 16) ? '1 : ((64'd1 << (4 * k)) - 1);
        if (hammer_seen[n] === (final_word & mask)) begin
          nibbles = k;
          break;
        end
      end
      if (nibbles < -1 || nibbles < previous)
        fail($sformatf("window read %0d gives 0x%016h, not a later state of 0x%016h",
                       n, hammer_seen[n], final_word));
      else
        previous = nibbles;
    end
    checks++;
  endtask

  // ---------------------------------------------------------------------------
  // Read-to-clear counter read while hits arrive
  // ---------------------------------------------------------------------------
  task automatic count_reader();
    logic [31:0] data;
    logic        err;
    while (count_run) begin
      u_cfg.read(REG_HITS, data, err);
      count_total += int'(data[15:0]);
      repeat (($urandom % 40) + 1)
        next_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic reset_in_traffic(input int length, input logic [10:0] probe_addr,
                                  input logic [31:0] probe_value);
    int          tag;
    logic [63:0] data;
    logic        err;
    settle();

    // a page read and a register write in flight, a sample in the pipeline
    u_page.issue(1'b0, 1'b1, 4'd0, probe_addr, 64'd0, 2, tag);
    u_cfg.launch(1'b1, 8'h02, 32'd5);
    drive_sample(4'd11, 16'hFFFF, 12'h400, 12'h000, 16, 1'b0);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (length)
      @(posedge clk_core);
    next_cycle();
    flush_expectations();
    u_page.clear();
    u_cfg.clear();
    rst_core_n = 1'b1;

    // accesses in the first cycle after the reset
    fork
      begin
        u_page.issue(1'b0, 1'b1, 4'd0, probe_addr, 64'd0, 2, tag);
        if (u_page.last_wait != 0)
          fail($sformatf("page request in the first cycle after reset waited %0d cycles",
                         u_page.last_wait));
        u_page.collect(tag, data, err);
        if (err !== 1'b0 || data[31:0] !== probe_value)
          fail($sformatf("page read after reset gives 0x%016h err %0b, expected 0x%08h",
                         data, err, probe_value));
      end
      begin
        u_cfg.read(8'h02, data[31:0], err);
        if (err !== 1'b0 || data[31:0] !== 32'd22)
          fail($sformatf("THRESHOLD after reset reads 0x%08h err %0b", data[31:0], err));
      end
    join
    checks++;
  endtask

  // ---------------------------------------------------------------------------
  // Reset in each cycle of a register read
  // ---------------------------------------------------------------------------
  task automatic cfg_quiet(input string when);
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0 || cfg_err !== 1'b0)
      fail($sformatf("cfg_ack %0b cfg_rdata 0x%08h cfg_err %0b %s", cfg_ack, cfg_rdata, cfg_err, when));
  endtask

  // The read is launched, and the reset starts delay cycles after cfg_req
  // rises. It lasts one cycle, or until the request has been dropped.
  task automatic reset_in_read(input int delay, input logic [7:0] addr);
    settle();
    fork
      u_cfg.launch(1'b0, addr, 32'd0);
    join_none
    while (cfg_req !== 1'b1)
      next_cycle();
    repeat (delay)
      next_cycle();
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    #1;
    cfg_quiet("as the reset starts");
    @(posedge clk_core);
    while (cfg_req === 1'b1)
      @(posedge clk_core);
    next_cycle();
    cfg_quiet("in the reset");
    flush_expectations();
    u_page.clear();
    u_cfg.clear();
    rst_core_n = 1'b1;

    // the lost access is never answered
    repeat (8) begin
      next_cycle();
      #1;
      cfg_quiet("after the reset, before any access");
    end
    checks++;
  endtask

  // ---------------------------------------------------------------------------
  // Capture read-back: data and index of one sample
  // ---------------------------------------------------------------------------
  task automatic capture_pair(input logic [15:0] index_a, input logic [63:0] data);
    logic [31:0] value;
    logic [31:0] index;
    logic        err;
    wait_timed();
    settle();
    u_cfg.read(8'h0B, value, err);
    u_cfg.read(8'h0C, index, err);
    checks++;
    if (!((value[23:0] === data[23:0] && index[15:0] === index_a)
          || (value[23:0] === data[47:24] && index[15:0] === data[63:48])))
      fail($sformatf("capture reads data 0x%06h index %0d, expected 0x%06h with %0d or 0x%06h with %0d",
                     value[23:0], index[15:0], data[23:0], index_a, data[47:24], data[63:48]));
  endtask

  // ===========================================================================
  // Script player
  // ===========================================================================
  task automatic play();
    logic [95:0] line;
    logic [7:0]  op;
    logic [7:0]  f1;
    logic [15:0] f2;
    logic [63:0] data;
    for (int n = 0; n < SCRIPT_DEPTH; n++) begin
      line = script[n];
      op   = line[95:88];
      f1   = line[87:80];
      f2   = line[79:64];
      data = line[63:0];
      case (op)
        OP_SMP:
          drive_sample(f1[3:0], f2, data[11:0], data[27:16], int'(data[47:32]), 1'b1);
        OP_HIT: begin
          hit_exp_slot[hit_tail % HIT_DEPTH]   = f1[4:0];
          hit_exp_index[hit_tail % HIT_DEPTH]  = f2;
          hit_exp_record[hit_tail % HIT_DEPTH] = data;
          hit_tail++;
        end
        OP_RDY: begin
          rdy_exp[f1[3:0]][rdy_tail[f1[3:0]] % RDY_DEPTH] = f2[1:0];
          rdy_due[f1[3:0]][rdy_tail[f1[3:0]] % RDY_DEPTH] = cycle;
          rdy_tail[f1[3:0]]++;
        end
        OP_WAIT_RDY:
          wait_until_empty(int'(f1[3:0]), 1'b0);
        OP_WAIT_HITS:
          wait_until_empty(-1, 1'b1);
        OP_WAIT_IDLE: begin
          settle();
          wait_until_empty(-1, 1'b0);
          repeat (32)
            next_cycle();
        end
        OP_REL:
          drive_release(f1[3:0], f2[1:0], data[8:0]);
        OP_CFG_WRITE:
          cfg_check_write(f1, data[31:0], data[32]);
        OP_CFG_READ:
          cfg_check_read(f1, data[31:0], data[63:32], f2[0]);
        OP_PG_READ:
          page_check(f1, f2, data, 1'b0);
        OP_PG_WRITE:
          page_check(f1, f2, data, 1'b1);
        OP_CLAIM:
          claim_page(data[7:0]);
        OP_IDLE:
          repeat (int'(data[31:0]))
            next_cycle();
        OP_HAMMER_ON: begin
          hammer_addr   = f2[10:0];
          hammer_before = data;
          hammer_run    = 1'b1;
          fork
            hammer();
          join_none
        end
        OP_HAMMER_OFF: begin
          hammer_run = 1'b0;
          repeat (20)
            next_cycle();
          hammer_check(data);
        end
        OP_PHASE_PG:
          phase_reads(f1[3:0], f2[10:0], data);
        OP_COUNT_HITS:
          if (f1[0]) begin
            count_total = 0;
            count_run   = 1'b1;
            fork
              count_reader();
            join_none
          end else begin
            count_run = 1'b0;
            repeat (40)
              next_cycle();
            cfg_tally_final(data[31:0]);
          end
        OP_RESET:
          reset_in_traffic(int'(data[31:0]), f2[10:0], data[63:32]);
        OP_RESET_READ:
          reset_in_read(int'(f2), f1);
        OP_WRITE_AT: begin
          timed_armed = 1'b1;
          timed_write = 1'b1;
          timed_addr  = f1;
          timed_value = data[31:0];
          timed_delay = int'($signed(f2));
        end
        OP_REL_AT: begin
          timed_armed = 1'b1;
          timed_write = 1'b0;
          timed_slot  = f1[3:0];
          timed_op    = data[41:40];
          timed_words = data[8:0];
          timed_delay = int'(f2);
        end
        OP_CAPTURE:
          capture_pair(f2, data);
        OP_WINDOW:
          if (f1[0])
            open_window(int'(f2));
          else
            close_window(int'(data[31:0]), int'(data[63:32]));
        OP_ABOVE: begin
          checks++;
          if (!(last_metric[f1[3:0]] > last_metric[f2[3:0]]))
            fail($sformatf("slot %0d hit_metric 0x%04h is not above slot %0d hit_metric 0x%04h",
                           f1[3:0], last_metric[f1[3:0]], f2[3:0], last_metric[f2[3:0]]));
        end
        OP_END:
          return;
        default: begin
          fail($sformatf("script line %0d has unknown operation 0x%02h", n, op));
          return;
        end
      endcase
    end
  endtask

  task automatic phase_reads(input logic [3:0] slot, input logic [10:0] addr, input logic [63:0] expected);
    int          tag;
    logic [63:0] data;
    logic        err;
    settle();
    for (int phase = 0; phase < 2; phase++) begin
      u_page.issue(1'b0, 1'b0, slot, addr, 64'd0, phase, tag);
      u_page.collect(tag, data, err);
      checks++;
      if (err !== 1'b0 || data !== expected)
        fail($sformatf("logical read at ctl_phase %0d gives 0x%016h err %0b, model 0x%016h",
                       phase, data, err, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Measured window of a workload run
  // ---------------------------------------------------------------------------
  task automatic open_window(input int gap);
    window_open    = 1'b1;
    window_gap     = gap;
    window_samples = 0;
    window_hits    = 0;
    window_checks  = checks;
  endtask

  // The window ends one spacing after its last sample, by which time that
  // sample's hit has left.
  task automatic close_window(input int planned_samples, input int planned_hits);
    while (cycle < last_smp + window_gap)
      next_cycle();
    window_end  = $realtime;
    window_open = 1'b0;
    window_done = 1'b1;
    checks++;
    if (window_samples != planned_samples)
      fail($sformatf("%0d slot samples in the window, %0d planned", window_samples, planned_samples));
    if (window_hits == 0)
      fail("no hit in the window");
    else if (window_hits != planned_hits)
      fail($sformatf("%0d hits in the window, model %0d", window_hits, planned_hits));
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
    $display("%s window: %0d slot samples %0d cycles apart, %0d hits, %0d checks, %0d cycles of %0.2f ns",
             test, window_samples, window_gap, window_hits, checks - window_checks,
             cycle - window_cycle, period_ns);
  endtask

  task automatic cfg_tally_final(input logic [31:0] expected);
    logic [31:0] data;
    logic        err;
    u_cfg.read(REG_HITS, data, err);
    count_total += int'(data[15:0]);
    checks++;
    if (count_total != int'(expected))
      fail($sformatf("HITS read to clear adds up to %0d, model %0d", count_total, expected));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    string path;
    int    fd;
    for (int n = 0; n < SCRIPT_DEPTH; n++)
      script[n] = {OP_END, 88'd0};
    #0;

    // A run whose hits change with the profile rank has a script of its own.
    path = {"tests/cases/eco1_det_", test, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      path = {"tests/cases/det_", test, ".hex"};
    else
      $fclose(fd);
    $display("script %s", path);
    $readmemh(path, script);
    if (script[0][95:88] == OP_END) begin
      $display("BENCH FAIL %s: no script in %s", test, path);
      $error("no script");
      $finish;
    end

    // reset from whatever state the design starts in, with an edge
    #1;
    rst_core_n = 1'b0;
    repeat (4)
      @(posedge clk_core);
    armed = 1'b1;
    next_cycle();
    rst_core_n = 1'b1;
    next_cycle();

    play();
    settle();
    wait_until_empty(-1, 1'b0);
    repeat (64)
      next_cycle();

    if (!queues_empty())
      fail("expected events missing at the end");
    if (test.len() > 5 && test.substr(0, 4) == "load_" && !window_done)
      fail("workload run without a measured window");
    errors += u_page.errors + u_cfg.errors;
    if (hits_seen > 0)
      $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("%s: %0d samples, %0d hits, %0d ready events, %0d checks, %0d cycles",
             test, smp_number, hits_seen, rdys_seen, checks, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
