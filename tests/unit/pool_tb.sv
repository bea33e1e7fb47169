// ---------------------------------------------------------------------------
// pool_tb.sv : unit testbench of the page pool and registers
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pool_tb;
  import tralee_pkg::*;

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------
  localparam logic [7:0] TIMEOUT        = 8'h03;
  localparam logic [7:0] POOL_STATUS    = 8'h04;
  localparam logic [7:0] CLAIM          = 8'h05;
  localparam logic [7:0] UNCLAIM        = 8'h06;
  localparam logic [7:0] REPLAY_POST    = 8'h07;
  localparam logic [7:0] REPLAY_RECORD0 = 8'h08;
  localparam logic [7:0] CAPTURE_CTRL   = 8'h0A;
  localparam logic [7:0] CAPTURE_DATA   = 8'h0B;
  localparam logic [7:0] CAPTURE_INDEX  = 8'h0C;
  localparam logic [7:0] REPLAY_APPEND  = 8'h0E;
  localparam logic [7:0] HITS           = 8'h20;
  localparam logic [7:0] STARTS         = 8'h21;
  localparam logic [7:0] REPLACED       = 8'h23;
  localparam logic [7:0] REL_SCHED      = 8'h24;
  localparam logic [7:0] REL_TIMEOUT    = 8'h25;
  localparam logic [7:0] REL_STOPPED    = 8'h26;
  localparam logic [7:0] REL_PAGES      = 8'h27;
  localparam logic [7:0] REPLAYS        = 8'h28;
  localparam logic [7:0] REPLAY_FAILS   = 8'h29;
  localparam logic [7:0] REL_IGNORED    = 8'h2A;
  localparam logic [7:0] PAGE_ERRORS    = 8'h2B;

  // ---------------------------------------------------------------------------
  // Clock, phase and reset
  // ---------------------------------------------------------------------------
  real  period_ns = 8.68;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic ctl_phase = 1'b0;

  always #(period_ns / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    ctl_phase <= ~ctl_phase;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic              smp_valid = 0;
  logic              det_valid = 0;
  logic [3:0]        smp_slot = 0;
  logic [11:0]       smp_i = 0;
  logic [11:0]       smp_q = 0;
  logic [15:0]       smp_index = 0;
  logic              start_valid = 0;
  logic [3:0]        start_slot = 0;
  logic              sym_valid = 0;
  logic [3:0]        sym_slot = 0;
  logic [3:0]        sym_value = 0;
  logic [15:0]       cand_busy;
  logic [15:0]       cand_locked;
  logic              rel_valid = 0;
  logic [3:0]        rel_slot = 0;
  logic [1:0]        rel_op = 0;
  logic [8:0]        rel_words = 0;
  logic              rdy_valid;
  logic [3:0]        rdy_slot;
  logic [1:0]        rdy_kind;
  logic              pg_req_valid = 0;
  logic              pg_req_ready;
  logic              pg_req_write = 0;
  logic              pg_req_phys = 0;
  logic [3:0]        pg_req_slot = 0;
  logic [10:0]       pg_req_addr = 0;
  logic [63:0]       pg_req_wdata = 0;
  logic              pg_rsp_valid;
  logic [63:0]       pg_rsp_data;
  logic              pg_rsp_err;
  logic              cfg_req = 0;
  logic              cfg_we = 0;
  logic [7:0]        cfg_addr = 0;
  logic [31:0]       cfg_wdata = 0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              cfg_err;
  logic              hit_count_event = 0;
  logic [127:0]      slot_level;

  logic [15:0]       slot_enable;
  logic [15:0]       slot_coded;
  logic [15:0]       threshold;
  logic [15:0]       timeout_samples;
  logic              claim_req;
  logic              claim_grant;
  logic              claim_fail;
  logic [6:0]        claim_page;
  logic              unclaim_req;
  logic [6:0]        unclaim_page;
  logic              replay_valid;
  logic [3:0]        replay_slot;
  logic [6:0]        replay_page;
  logic              append_valid;
  logic              append_cancel;
  logic [3:0]        listed_pages;
  logic              list_refused;
  logic [15:0]       replay_index;
  logic [15:0]       replay_metric;
  logic [7:0]        replay_offset;
  logic [7:0]        replay_rssi;
  logic [6:0]        free_pages;
  logic [6:0]        claimed_pages;
  logic [10:0]       pool_events;

  for (genvar s = 0; s < 16; s++) begin : g_level
    assign slot_level[8*s +: 8] = 8'(8'h30 + s);
  end

  det_pool u_pool (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ctl_phase       (ctl_phase),
    .scan_mode       (1'b0),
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
    .claim_req       (claim_req),
    .claim_grant     (claim_grant),
    .claim_fail      (claim_fail),
    .claim_page      (claim_page),
    .unclaim_req     (unclaim_req),
    .unclaim_page    (unclaim_page),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_page     (replay_page),
    .append_valid    (append_valid),
    .append_cancel   (append_cancel),
    .listed_pages    (listed_pages),
    .list_refused    (list_refused),
    .replay_index    (replay_index),
    .replay_metric   (replay_metric),
    .replay_offset   (replay_offset),
    .replay_rssi     (replay_rssi),
    .free_pages      (free_pages),
    .claimed_pages   (claimed_pages),
    .pool_events     (pool_events)
  );

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint wanted);
    if (actual != wanted) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, wanted, wanted));
    end
  endtask

  // ready events in arrival order
  int ready_slots[$];
  int ready_kinds[$];
  int replay_pulses = 0;

  always @(posedge clk_core) begin
    if (rst_core_n & rdy_valid) begin
      ready_slots.push_back(int'(rdy_slot));
      ready_kinds.push_back(int'(rdy_kind));
    end
    if (rst_core_n & replay_valid) begin
      replay_pulses++;
    end
  end

  // a host request never meets one that the pool still holds
  always @(posedge clk_core) begin
    if (rst_core_n && u_pool.host_hold && !u_pool.op_host
        && (claim_req || unclaim_req || append_valid || append_cancel || replay_valid)) begin
      fail("host request while another is held");
    end
  end

  task automatic expect_ready(input int slot, input int kind);
    int wait_cycles = 0;
    while (ready_slots.size() == 0 && wait_cycles < 200) begin
      cycles(1);
      wait_cycles++;
    end
    if (ready_slots.size() == 0) begin
      fail($sformatf("no ready event, expected slot %0d kind %0d", slot, kind));
    end else begin
      int got_slot = ready_slots.pop_front();
      int got_kind = ready_kinds.pop_front();
      if (got_slot != slot || got_kind != kind) begin
        fail($sformatf("ready slot %0d kind %0d, expected slot %0d kind %0d", got_slot, got_kind, slot, kind));
      end
    end
  endtask

  task automatic expect_no_ready();
    cycles(20);
    if (ready_slots.size() != 0) begin
      fail($sformatf("unexpected ready slot %0d kind %0d", ready_slots[0], ready_kinds[0]));
      ready_slots.delete();
      ready_kinds.delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic start(input int slot);
    start_valid = 1;
    start_slot  = 4'(slot);
    cycles(1);
    start_valid = 0;
    cycles(7);
  endtask

  function automatic logic [3:0] pattern(input int slot, input int serial, input int position);
    return 4'((position * 5 + slot * 3 + serial * 7) & 15);
  endfunction

  task automatic symbols(input int slot, input int serial, input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      sym_valid = 1;
      sym_slot  = 4'(slot);
      sym_value = pattern(slot, serial, n);
      cycles(1);
      sym_valid = 0;
      cycles(7);
    end
  endtask

  task automatic release_op(input int slot, input int op, input int words);
    rel_valid = 1;
    rel_slot  = 4'(slot);
    rel_op    = 2'(op);
    rel_words = 9'(words);
    cycles(1);
    rel_valid = 0;
    cycles(3);
  endtask

  // a slot sample, which the pool counts only as a detection sample
  task automatic slot_sample(input int slot, input int index, input bit detection);
    smp_valid = 1;
    det_valid = detection;
    smp_slot  = 4'(slot);
    smp_i     = 12'(index * 3 + slot);
    smp_q     = 12'(4095 - index - slot);
    smp_index = 16'(index);
    cycles(1);
    smp_valid = 0;
    det_valid = 0;
    cycles(15);
  endtask

  task automatic sample(input int slot, input int index);
    slot_sample(slot, index, 1'b1);
  endtask

  task automatic page_access(input bit write, input bit phys, input int slot, input int addr,
                             input logic [63:0] wdata, output logic [63:0] rdata, output bit err);
    while (!pg_req_ready) cycles(1);
    pg_req_valid = 1;
    pg_req_write = write;
    pg_req_phys  = phys;
    pg_req_slot  = 4'(slot);
    pg_req_addr  = 11'(addr);
    pg_req_wdata = wdata;
    cycles(1);
    pg_req_valid = 0;
    for (int n = 0; n < 20; n++) begin
      if (pg_rsp_valid) break;
      cycles(1);
    end
    if (!pg_rsp_valid) begin
      fail("no page port response");
    end
    rdata = pg_rsp_data;
    err   = pg_rsp_err;
    cycles(1);
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    // launch just after a clk_ctl edge, hold one clk_ctl cycle
    do cycles(1); while (ctl_phase != 1'b0);
    cfg_req   = 1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles(2);
    cfg_req = 0;
    for (int n = 0; n < 10; n++) begin
      if (cfg_ack) break;
      cycles(2);
    end
    if (!cfg_ack) begin
      fail("no register response");
    end
    rdata = cfg_rdata;
    err   = cfg_err;
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    cfg_access(1, addr, wdata, rdata, err);
    if (err) fail($sformatf("register write 0x%02h returned err", addr));
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit err;
    cfg_access(0, addr, 0, rdata, err);
    if (err) fail($sformatf("register read 0x%02h returned err", addr));
  endtask

  task automatic expect_register(input string name, input logic [7:0] addr, input longint wanted);
    logic [31:0] value;
    cfg_read(addr, value);
    expect_equal(name, value, wanted);
  endtask

  task automatic expect_free(input int wanted);
    cycles(4);
    expect_equal("free_pages", free_pages, wanted);
  endtask

  function automatic logic [63:0] packed_word(input int slot, input int serial, input int word);
    logic [63:0] value;
    for (int j = 0; j < 16; j++) begin
      value[4*j +: 4] = pattern(slot, serial, word * 16 + j);
    end
    return value;
  endfunction

  task automatic check_words(input int slot, input int serial, input int words);
    logic [63:0] data;
    bit err;
    for (int w = 0; w < words; w++) begin
      page_access(0, 0, slot, w, 0, data, err);
      if (err) fail($sformatf("slot %0d word %0d err", slot, w));
      expect_equal($sformatf("slot %0d word %0d", slot, w), data, packed_word(slot, serial, w));
    end
  endtask

  task automatic claim(output int page, output bit failed);
    logic [31:0] value;
    cfg_write(CLAIM, 0);
    do cfg_read(CLAIM, value); while (value[31]);
    page   = int'(value[6:0]);
    failed = value[30];
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic expect_known();
    if ($isunknown({cand_busy, cand_locked, rdy_valid, rdy_slot, rdy_kind, pg_req_ready, pg_rsp_valid,
                    pg_rsp_err, pg_rsp_data, cfg_ack, cfg_err, cfg_rdata, claim_grant, claim_fail,
                    free_pages, claimed_pages, pool_events, replay_valid, claim_req, unclaim_req,
                    slot_enable, slot_coded, threshold, timeout_samples})) begin
      fail("control output unknown after reset");
    end
  endtask

  task automatic test_reset();
    logic [31:0] value;
    expect_known();
    expect_equal("pg_req_ready after reset", pg_req_ready, 1);
    expect_equal("cand_busy after reset", cand_busy, 0);
    expect_register("POOL_STATUS", POOL_STATUS, 32'h0000_0060);
    expect_register("TIMEOUT", TIMEOUT, 20000);
    cfg_read(8'h01, value);
    expect_equal("SLOT_CODED", value, 32'h0000_FC00);
    cfg_read(8'h12, value);
    expect_equal("LEVEL2", value, 32'h3B3A_3938);
    begin
      bit err;
      cfg_access(0, 8'hFF, 0, value, err);
      expect_equal("unmapped read err", err, 1);
      cfg_access(1, POOL_STATUS, 0, value, err);
      expect_equal("read-only write err", err, 1);
    end
  endtask

  task automatic test_false_then_true();
    logic [31:0] value;
    int serial = 1;

    // failed first-block check after the first page
    for (int n = 0; n < 3; n++) begin
      start(3);
      expect_equal("cand_busy[3]", cand_busy[3], 1);
      symbols(3, serial, 0, 270);
      expect_ready(3, 0);
      expect_equal("cand_locked[3]", cand_locked[3], 1);
      expect_free(94);
      release_op(3, 0, 0);
      expect_free(96);
      expect_equal("cand_busy[3] after release", cand_busy[3], 0);
      serial++;
    end

    // replacement of an open candidate
    start(3);
    symbols(3, serial, 0, 40);
    start(3);
    expect_free(95);
    symbols(3, serial, 0, 256);
    expect_ready(3, 0);
    check_words(3, serial, 16);
    release_op(3, 0, 0);
    serial++;

    // time-out from the start, counted in detection samples
    cfg_write(TIMEOUT, 10);
    start(4);
    symbols(4, serial, 0, 20);
    for (int k = 0; k < 9; k++) begin
      slot_sample(4, 2 * k, 1'b0);
      sample(4, 2 * k + 1);
    end
    for (int k = 0; k < 4; k++) slot_sample(4, 18 + k, 1'b0);
    expect_equal("cand_busy[4] before time-out", cand_busy[4], 1);
    sample(4, 9);
    expect_ready(4, 2);
    expect_equal("cand_busy[4] after time-out", cand_busy[4], 0);
    expect_free(96);
    cfg_write(TIMEOUT, 20000);
    serial++;

    // stream stop: slot 5 gets no detection sample for two rounds, and
    // samples that are not detection samples neither count in a round nor
    // keep a slot alive
    start(5);
    symbols(5, serial, 0, 10);
    for (int k = 0; k < 192; k++) slot_sample(6 + (k % 4), k, 1'b0);
    expect_no_ready();
    for (int k = 0; k < 128; k++) begin
      sample(6 + (k % 4), k);
      if (k % 8 == 0) slot_sample(5, k, 1'b0);
    end
    expect_ready(5, 2);
    expect_free(96);
    serial++;

    // a done candidate outlives a stream stop, an open one does not
    start(14);
    symbols(14, serial, 0, 256);
    expect_ready(14, 0);
    release_op(14, 1, 16);
    expect_ready(14, 1);
    start(15);
    for (int k = 0; k < 128; k++) sample(k % 4, k);
    expect_ready(15, 2);
    expect_no_ready();
    expect_equal("done candidate kept", cand_busy[14], 1);
    release_op(14, 0, 0);
    expect_free(96);
    serial++;

    // the true candidate
    start(2);
    symbols(2, serial, 0, 650);
    expect_ready(2, 0);
    release_op(2, 1, 43);
    expect_no_ready();
    symbols(2, serial, 650, 37);
    expect_no_ready();
    symbols(2, serial, 687, 1);
    expect_ready(2, 1);
    symbols(2, serial, 688, 20);
    expect_no_ready();
    check_words(2, serial, 43);
    expect_free(93);
    release_op(2, 0, 0);
    expect_free(96);

    expect_register("STARTS", STARTS, 9);
    expect_register("REPLACED", REPLACED, 1);
    expect_register("REL_SCHED", REL_SCHED, 6);
    expect_register("REL_TIMEOUT", REL_TIMEOUT, 1);
    expect_register("REL_STOPPED", REL_STOPPED, 2);
    expect_register("STARTS cleared", STARTS, 0);
  endtask

  task automatic test_five_frames();
    logic [31:0] value;

    // five maximal frames, written together
    for (int s = 0; s < 5; s++) start(s);
    for (int n = 0; n < 4096; n++) begin
      for (int s = 0; s < 5; s++) begin
        symbols(s, 20, n, 1);
      end
      if (n == 300) begin
        for (int s = 0; s < 5; s++) expect_ready(s, 0);
        for (int s = 0; s < 5; s++) release_op(s, 1, 256);
      end
    end
    for (int s = 0; s < 5; s++) expect_ready(s, 1);
    expect_free(16);
    check_words(4, 20, 256);

    // with ten slots idle, slot 5 may grow only while more than ten pages stay free
    start(5);
    symbols(5, 22, 0, 6 * 256);
    expect_ready(5, 0);
    expect_free(10);
    expect_no_ready();
    symbols(5, 22, 6 * 256, 1);
    expect_ready(5, 2);
    expect_free(16);

    // every other slot starts
    for (int s = 5; s < 16; s++) start(s);
    expect_free(5);
    expect_equal("cand_busy", cand_busy, 16'hFFFF);
    expect_register("START_FAILS", 8'h22, 0);

    // slot 5 grows into the last free pages and then ends for lack of one
    symbols(5, 21, 0, 6 * 256);
    expect_ready(5, 0);
    expect_free(0);
    expect_no_ready();
    symbols(5, 21, 6 * 256, 1);
    expect_ready(5, 2);
    expect_free(6);
    expect_register("REL_PAGES", REL_PAGES, 2);

    for (int s = 0; s < 16; s++) begin
      if (s != 5) release_op(s, 0, 0);
    end
    expect_free(96);
    expect_register("POOL_STATUS", POOL_STATUS, 32'h0000_0060);
  endtask

  task automatic test_double_release();
    int pages[$];
    int page;
    bit failed;

    start(8);
    symbols(8, 30, 0, 300);
    expect_ready(8, 0);
    expect_free(94);

    // two releases in consecutive cycles, then one more
    rel_valid = 1;
    rel_slot  = 8;
    rel_op    = 0;
    cycles(1);
    cycles(1);
    rel_valid = 0;
    cycles(4);
    release_op(8, 0, 0);
    expect_free(96);
    expect_register("REL_IGNORED", REL_IGNORED, 2);

    // the free list holds every page exactly once
    for (int n = 0; n < 97; n++) begin
      claim(page, failed);
      if (failed) break;
      foreach (pages[k]) begin
        if (pages[k] == page) fail($sformatf("page %0d claimed twice", page));
      end
      pages.push_back(page);
    end
    expect_equal("pages claimed", pages.size(), 96);
    expect_equal("claim after the last page fails", failed, 1);
    expect_equal("claimed_pages", claimed_pages, 96);

    // a start with no free page ends at once
    start(9);
    expect_ready(9, 2);
    expect_register("START_FAILS", 8'h22, 1);

    foreach (pages[k]) cfg_write(UNCLAIM, pages[k]);
    cfg_write(UNCLAIM, pages[0]);
    expect_free(96);
    expect_equal("claimed_pages", claimed_pages, 0);
  endtask

  task automatic test_window();
    logic [63:0] data;
    bit err;
    int page;
    bit failed;

    // latency of an idle page port, from the accepting cycle
    begin
      int latency = 1;
      while (!pg_req_ready) cycles(1);
      pg_req_valid = 1;
      pg_req_write = 0;
      pg_req_phys  = 1;
      pg_req_addr  = 11'(10 * 16);
      cycles(1);
      pg_req_valid = 0;
      while (!pg_rsp_valid && latency < 20) begin
        cycles(1);
        latency++;
      end
      expect_equal("page port latency", latency, 4);
      cycles(1);
    end

    // unclaimed page: write refused and nothing written
    page_access(0, 1, 0, 10 * 16 + 3, 0, data, err);
    expect_equal("physical read err", err, 0);
    begin
      logic [63:0] previous = data;
      page_access(1, 1, 0, 10 * 16 + 3, 64'hDEAD_BEEF_0123_4567, data, err);
      expect_equal("write to unclaimed page err", err, 1);
      page_access(0, 1, 0, 10 * 16 + 3, 0, data, err);
      expect_equal("unclaimed page kept", data, previous);
    end
    page_access(0, 1, 0, 96 * 16, 0, data, err);
    expect_equal("page 96 err", err, 1);
    page_access(0, 0, 11, 0, 0, data, err);
    expect_equal("logical read of idle slot err", err, 1);

    // claimed page: write allowed
    claim(page, failed);
    expect_equal("claim failed", failed, 0);
    page_access(1, 1, 0, page * 16 + 5, 64'h0123_4567_89AB_CDEF, data, err);
    expect_equal("write to claimed page err", err, 0);
    page_access(0, 1, 0, page * 16 + 5, 0, data, err);
    expect_equal("claimed page word", data, 64'h0123_4567_89AB_CDEF);

    // claimed pages are never allocated
    start(12);
    symbols(12, 40, 0, 16);
    page_access(0, 1, 0, page * 16 + 5, 0, data, err);
    expect_equal("claimed page after a start", data, 64'h0123_4567_89AB_CDEF);
    release_op(12, 0, 0);

    cfg_write(UNCLAIM, page);
    page_access(1, 1, 0, page * 16 + 5, 64'h1, data, err);
    expect_equal("write after unclaim err", err, 1);
    expect_register("PAGE_ERRORS", PAGE_ERRORS, 4);
    expect_free(96);
  endtask

  task automatic test_replay();
    logic [63:0] data;
    logic [31:0] value;
    bit err;
    int page;
    bit failed;

    claim(page, failed);
    for (int w = 0; w < 16; w++) begin
      page_access(1, 1, 0, page * 16 + w, {32'hA5A5_0000 + 32'(w), 32'(page)}, data, err);
    end
    cfg_write(REPLAY_RECORD0, 32'h0123_4567);
    replay_pulses = 0;
    cfg_write(REPLAY_POST, {17'd0, 7'(page), 4'd0, 4'd7});
    expect_ready(7, 0);
    expect_equal("replay pulses", replay_pulses, 1);
    expect_equal("replay_index", replay_index, 16'h4567);
    expect_equal("replay_metric", replay_metric, 16'h0123);
    expect_equal("cand_locked[7]", cand_locked[7], 1);
    expect_equal("claimed_pages after replay", claimed_pages, 0);
    for (int w = 0; w < 16; w++) begin
      page_access(0, 0, 7, w, 0, data, err);
      expect_equal("replay word", data, {32'hA5A5_0000 + 32'(w), 32'(page)});
    end
    page_access(1, 1, 0, page * 16, 64'h5, data, err);
    expect_equal("window write to a replayed page err", err, 1);

    // a live start on the locked slot is ignored, symbols are not taken
    start(7);
    symbols(7, 50, 0, 20);
    page_access(0, 0, 7, 0, 0, data, err);
    expect_equal("replay word 0 kept", data, {32'hA5A5_0000, 32'(page)});

    release_op(7, 1, 16);
    expect_ready(7, 1);
    release_op(7, 0, 0);
    expect_free(96);

    // replay of a page that is not claimed
    cfg_write(REPLAY_POST, {17'd0, 7'd20, 4'd0, 4'd6});
    expect_ready(6, 2);
    expect_register("REPLAYS", REPLAYS, 1);
    expect_register("REPLAY_FAILS", REPLAY_FAILS, 1);
    expect_free(96);
    cfg_read(POOL_STATUS, value);
    expect_equal("POOL_STATUS", value, 32'h0000_0060);
  endtask

  function automatic logic [63:0] host_word(input int page, input int word);
    return {16'hC0DE, 8'(page), 8'(word), 32'(page * 7919 + word * 104729)};
  endfunction

  task automatic load_page(input int page);
    logic [63:0] data;
    bit err;
    for (int w = 0; w < 16; w++) begin
      page_access(1, 1, 0, page * 16 + w, host_word(page, w), data, err);
      if (err) fail($sformatf("window write to page %0d err", page));
    end
  endtask

  task automatic test_replay_list();
    logic [63:0] data;
    logic [31:0] value;
    bit err;
    int pages[$];
    int page;
    bit failed;

    // sixteen loaded pages, fifteen on the list and the last one posted
    for (int n = 0; n < 16; n++) begin
      claim(page, failed);
      expect_equal("claim for the list failed", failed, 0);
      load_page(page);
      pages.push_back(page);
    end
    for (int n = 0; n < 15; n++) begin
      cfg_write(REPLAY_APPEND, {17'd0, 7'(pages[n]), 8'd0});
    end
    expect_register("REPLAY_APPEND listed", REPLAY_APPEND, 15);
    expect_register("POOL_STATUS with the list", POOL_STATUS, {9'd0, 7'd0, 1'b0, 7'd16, 1'b0, 7'd80});
    page_access(1, 1, 0, pages[3] * 16, 64'h5, data, err);
    expect_equal("window write to a listed page err", err, 1);
    cfg_write(UNCLAIM, pages[3]);
    expect_free(80);
    replay_pulses = 0;
    cfg_write(REPLAY_POST, {17'd0, 7'(pages[15]), 4'd0, 4'd9});
    expect_ready(9, 0);
    expect_equal("replay pulses", replay_pulses, 1);
    expect_equal("cand_locked[9]", cand_locked[9], 1);
    expect_register("REPLAY_APPEND after the post", REPLAY_APPEND, 0);
    expect_register("POOL_STATUS after the post", POOL_STATUS, {9'd0, 7'd16, 1'b0, 7'd0, 1'b0, 7'd80});

    // the pages are the candidate's page list, in order
    for (int w = 0; w < 256; w++) begin
      page_access(0, 0, 9, w, 0, data, err);
      if (err) fail($sformatf("replay word %0d err", w));
      expect_equal($sformatf("replay word %0d", w), data, host_word(pages[w / 16], w % 16));
    end

    // a maximal frame is in at the accept
    release_op(9, 1, 256);
    expect_ready(9, 1);
    expect_no_ready();
    release_op(9, 0, 0);
    expect_free(96);
    pages.delete();

    // a list too short for its accept ends the candidate
    for (int n = 0; n < 3; n++) begin
      claim(page, failed);
      pages.push_back(page);
    end
    cfg_write(REPLAY_APPEND, {17'd0, 7'(pages[0]), 8'd0});
    cfg_write(REPLAY_APPEND, {17'd0, 7'(pages[1]), 8'd0});
    cfg_write(REPLAY_POST, {17'd0, 7'(pages[2]), 4'd0, 4'd9});
    expect_ready(9, 0);
    release_op(9, 1, 48);
    expect_ready(9, 1);
    release_op(9, 0, 0);
    expect_free(96);
    for (int n = 0; n < 3; n++) begin
      claim(page, failed);
    end
    cfg_write(REPLAY_APPEND, {17'd0, 7'(pages[0]), 8'd0});
    cfg_write(REPLAY_APPEND, {17'd0, 7'(pages[1]), 8'd0});
    cfg_write(REPLAY_POST, {17'd0, 7'(pages[2]), 4'd0, 4'd9});
    expect_ready(9, 0);
    release_op(9, 1, 49);
    expect_ready(9, 2);
    expect_equal("cand_busy[9] after a short replay", cand_busy[9], 0);
    expect_free(96);
    expect_register("REL_PAGES", REL_PAGES, 1);

    // a refused append fails the post, every page of it is freed
    claim(page, failed);
    cfg_write(REPLAY_APPEND, {17'd0, 7'(page), 8'd0});
    cfg_write(REPLAY_APPEND, {17'd0, 7'(page), 8'd0});
    cfg_write(REPLAY_APPEND, {17'd0, 7'd40, 8'd0});
    expect_register("REPLAY_APPEND refused", REPLAY_APPEND, 32'h8000_0001);
    claim(page, failed);
    cfg_write(REPLAY_POST, {17'd0, 7'(page), 4'd0, 4'd8});
    expect_ready(8, 2);
    expect_free(96);
    expect_equal("claimed_pages after a failed post", claimed_pages, 0);
    expect_register("REPLAY_APPEND after a failed post", REPLAY_APPEND, 0);
    expect_register("REPLAY_FAILS", REPLAY_FAILS, 3);

    // the list holds fifteen pages, a cancel frees them
    for (int n = 0; n < 16; n++) begin
      claim(page, failed);
      cfg_write(REPLAY_APPEND, {17'd0, 7'(page), 8'd0});
    end
    expect_register("REPLAY_APPEND full", REPLAY_APPEND, 32'h8000_000F);
    expect_free(80);
    expect_equal("claimed_pages with a full list", claimed_pages, 16);
    cfg_write(REPLAY_APPEND, 32'h8000_0000);
    expect_register("REPLAY_APPEND after the cancel", REPLAY_APPEND, 0);
    expect_free(95);
    cfg_write(UNCLAIM, page);
    expect_free(96);
    expect_register("POOL_STATUS after the cancel", POOL_STATUS, 32'h0000_0060);
    expect_register("REPLAYS", REPLAYS, 3);
    expect_register("REPLAY_FAILS after the full list", REPLAY_FAILS, 1);
  endtask

  task automatic test_accept_unready();
    // the candidate that an accept was meant for ends and a new one starts
    start(3);
    symbols(3, 90, 0, 256);
    expect_ready(3, 0);
    release_op(3, 0, 0);
    start(3);
    symbols(3, 91, 0, 40);
    release_op(3, 1, 16);
    expect_no_ready();
    expect_equal("cand_locked[3] after an early accept", cand_locked[3], 0);
    expect_register("REL_IGNORED", REL_IGNORED, 1);

    // the new candidate fills its first page and is accepted on its own
    symbols(3, 91, 40, 216);
    expect_ready(3, 0);
    release_op(3, 1, 17);
    expect_no_ready();
    release_op(3, 1, 16);
    expect_register("REL_IGNORED for a second accept", REL_IGNORED, 1);
    symbols(3, 91, 256, 15);
    expect_no_ready();
    symbols(3, 91, 271, 1);
    expect_ready(3, 1);
    check_words(3, 91, 17);
    release_op(3, 0, 0);
    expect_free(96);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit err;
    cfg_write(8'h00, 32'hFFFF_1234);
    expect_register("SLOT_ENABLE", 8'h00, 32'h0000_1234);
    expect_equal("slot_enable", slot_enable, 16'h1234);
    cfg_write(8'h01, 32'h0000_00F0);
    expect_equal("slot_coded", slot_coded, 16'h00F0);
    cfg_write(8'h02, 32'h0000_0031);
    expect_equal("threshold", threshold, 16'h0031);
    expect_register("THRESHOLD", 8'h02, 32'h0000_0031);
    cfg_write(8'h09, 32'hABCD_5A7E);
    expect_register("REPLAY_RECORD1", 8'h09, 32'h0000_5A7E);
    expect_equal("replay_offset", replay_offset, 8'h7E);
    expect_equal("replay_rssi", replay_rssi, 8'h5A);
    cfg_access(0, UNCLAIM, 0, value, err);
    expect_equal("UNCLAIM reads", {31'(value), err}, 0);
    cfg_access(0, 8'h0D, 0, value, err);
    expect_equal("0x0D err", err, 1);
    cfg_access(1, HITS, 1, value, err);
    expect_equal("counter write err", err, 1);
    for (int k = 0; k < 4; k++) begin
      cfg_read(8'(8'h10 + k), value);
      expect_equal("LEVEL", value, {8'(8'h33 + 4 * k), 8'(8'h32 + 4 * k), 8'(8'h31 + 4 * k), 8'(8'h30 + 4 * k)});
    end
    cfg_write(8'h00, 32'h0000_FFFF);
    cfg_write(8'h01, 32'h0000_FC00);
    cfg_write(8'h02, 32'h0000_0016);
  endtask

  task automatic test_capture();
    logic [31:0] value;
    cfg_write(CAPTURE_CTRL, 5);
    cfg_read(CAPTURE_CTRL, value);
    expect_equal("CAPTURE_CTRL armed", value, 32'h4000_0005);
    sample(4, 100);
    sample(5, 101);
    sample(5, 102);
    cfg_read(CAPTURE_CTRL, value);
    expect_equal("CAPTURE_CTRL valid", value, 32'h8000_0005);
    cfg_read(CAPTURE_DATA, value);
    expect_equal("CAPTURE_DATA", value, {8'd0, 12'(4095 - 101 - 5), 12'(101 * 3 + 5)});
    cfg_read(CAPTURE_INDEX, value);
    expect_equal("CAPTURE_INDEX", value, 101);
  endtask

  task automatic test_counter_clear();
    logic [31:0] value;
    int total = 0;
    int pulses = 0;
    expect_register("HITS", HITS, 0);
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          hit_count_event = 1;
          cycles(1);
          hit_count_event = 0;
          cycles(n % 3);
          pulses++;
        end
      end
      begin
        for (int n = 0; n < 12; n++) begin
          cfg_read(HITS, value);
          total += int'(value);
        end
      end
    join
    cfg_read(HITS, value);
    total += int'(value);
    expect_equal("hits counted across clears", total, pulses);
  endtask

  task automatic test_collision();
    logic [63:0] data;
    bit err;

    // page-port reads on the writer's SRAM while it writes
    start(0);
    fork
      symbols(0, 60, 0, 600);
      begin
        cycles(8 * 280);
        for (int n = 0; n < 200; n++) begin
          page_access(0, 0, 0, n % 16, 0, data, err);
          expect_equal("read during writing err", err, 0);
          expect_equal("read during writing", data, packed_word(0, 60, n % 16));
        end
      end
    join
    expect_ready(0, 0);
    release_op(0, 0, 0);
    expect_free(96);
  endtask

  task automatic test_release_races();
    logic [63:0] data;
    logic [63:0] wanted;
    bit err;

    // the 256th symbol is still in the writer when its slot is released
    start(13);
    symbols(13, 80, 0, 255);
    sym_valid = 1;
    sym_slot  = 13;
    sym_value = pattern(13, 80, 255);
    cycles(1);
    sym_valid = 0;
    rel_valid = 1;
    rel_slot  = 13;
    rel_op    = 0;
    cycles(1);
    rel_valid = 0;
    expect_no_ready();
    wanted = packed_word(13, 80, 15);
    wanted[63:60] = 4'h0;
    page_access(0, 1, 0, 15, 0, data, err);
    expect_equal("word of a released symbol", data, wanted);

    // a logical read accepted in the cycle of a release
    start(13);
    symbols(13, 81, 0, 20);
    while (!pg_req_ready) cycles(1);
    pg_req_valid = 1;
    pg_req_write = 0;
    pg_req_phys  = 0;
    pg_req_slot  = 13;
    pg_req_addr  = 0;
    rel_valid    = 1;
    rel_slot     = 13;
    rel_op       = 0;
    cycles(1);
    pg_req_valid = 0;
    rel_valid    = 0;
    while (!pg_rsp_valid) cycles(1);
    expect_equal("read crossing a release err", pg_rsp_err, 1);
    expect_free(96);
  endtask

  task automatic test_reset_in_traffic();
    logic [63:0] data;
    logic [31:0] value;
    bit err;

    // one-cycle reset while a candidate is written and the page port is busy
    start(10);
    start(11);
    symbols(10, 70, 0, 300);
    fork
      symbols(11, 71, 0, 40);
      begin
        cycles(8 * 20 + 3);
        pg_req_valid = 1;
        pg_req_phys  = 0;
        pg_req_slot  = 10;
        pg_req_addr  = 0;
        cycles(1);
        pg_req_valid = 0;
        rst_core_n = 0;
        cycles(1);
        rst_core_n = 1;
        expect_equal("pg_req_ready in the cycle of the release", pg_req_ready, 0);
        cycles(1);
        expect_known();
        expect_equal("cand_busy after reset", cand_busy, 0);
        expect_equal("free_pages after reset", free_pages, 96);
        expect_equal("pg_req_ready in the first cycle", pg_req_ready, 1);

        // a request in the first cycle that it is accepted
        page_access(1, 1, 0, 0, 64'h1, data, err);
        expect_equal("write to unclaimed page after reset err", err, 1);
      end
    join
    ready_slots.delete();
    ready_kinds.delete();
    expect_register("POOL_STATUS after reset", POOL_STATUS, 32'h0000_0060);
    expect_register("REL_SCHED after reset", REL_SCHED, 0);
    cfg_read(TIMEOUT, value);
    expect_equal("TIMEOUT after reset", value, 20000);

    // the pool works on
    start(10);
    symbols(10, 72, 0, 256);
    expect_ready(10, 0);
    check_words(10, 72, 16);
    release_op(10, 0, 0);
    expect_free(96);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %0.3f ns", period_ns);
    end
    cycles(5);
    rst_core_n = 1;
    cycles(1);

    test_reset();
    test_registers();
    test_false_then_true();
    test_five_frames();
    test_double_release();
    test_window();
    test_replay();
    test_replay_list();
    test_accept_unready();
    test_capture();
    test_counter_clear();
    test_collision();
    test_release_races();
    test_reset_in_traffic();

    cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
