// ---------------------------------------------------------------------------
// switch_tb.sv : clk_core source switching with frames by replay
// ---------------------------------------------------------------------------
module switch_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  // ===========================================================================
  // Register map (output and pool specifications)
  // ===========================================================================
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_STATUS     = 16'h0010;
  localparam logic [15:0] REG_QUEUE      = 16'h0014;
  localparam logic [15:0] REG_TIMER      = 16'h001C;
  localparam logic [15:0] REG_WIN_SELECT = 16'h0020;
  localparam logic [15:0] REG_HITS       = 16'h0040;
  localparam logic [15:0] WINDOW_BASE    = 16'h2000;

  localparam logic [7:0]  P_POOL_STATUS  = 8'h04;
  localparam logic [7:0]  P_CLAIM        = 8'h05;
  localparam logic [7:0]  P_REPLAY_POST  = 8'h07;
  localparam logic [7:0]  P_RECORD0      = 8'h08;
  localparam logic [7:0]  P_RECORD1      = 8'h09;

  localparam logic [1:0]  OKAY = 2'b00;

  // ===========================================================================
  // Clocks, mode and resets
  // ===========================================================================
  // clk_hs has exactly 50.0% duty. clk_ls runs a little fast (ls_ppm), so
  // that the two sources pass through every relative phase in the run.
  real    hs_period = 8.680;
  real    ls_period = 13.020;
  real    ls_ppm    = 200.0;
  int     seed      = 1;
  int     switches_each_way = 20;

  logic   clk_hs     = 1'b0;
  logic   clk_ls     = 1'b0;
  logic   clk_scan   = 1'b0;
  logic   mode_nonly = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   rst_ls_n   = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ls_ppm=%f", ls_ppm));
    void'($urandom(seed));
    ls_period = ls_period * (1.0 - ls_ppm * 1.0e-6);
  end

  initial begin
    #(hs_period / 4.0);
    forever #(hs_period / 2.0) clk_hs = ~clk_hs;
  end

  initial begin
    #(ls_period / 3.0);
    forever #(ls_period / 2.0) clk_ls = ~clk_ls;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic [31:0]            m_frame_tdata;
  logic                   m_frame_tvalid;
  logic                   m_frame_tlast;
  logic                   m_frame_tready;
  logic [15:0]            s_axil_awaddr;
  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [15:0]            s_axil_araddr;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;
  logic                   s868_tready;
  logic                   s169_tready;
  logic                   clk_core_out;
  logic                   clk_ctl_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The front ends are paused: no stream sample is offered in the run.
  tralee_rx dut (
    .clk_hs         (clk_hs),
    .clk_ls         (clk_ls),
    .clk_scan       (clk_scan),
    .mode_nonly     (mode_nonly),
    .rst_core_n     (rst_core_n),
    .rst_ls_n       (rst_ls_n),
    .s868_tdata     (24'd0),
    .s868_tvalid    (1'b0),
    .s868_tready    (s868_tready),
    .s169_tdata     (24'd0),
    .s169_tvalid    (1'b0),
    .s169_tready    (s169_tready),
    .m_frame_tdata  (m_frame_tdata),
    .m_frame_tvalid (m_frame_tvalid),
    .m_frame_tlast  (m_frame_tlast),
    .m_frame_tready (m_frame_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .clk_core_out   (clk_core_out),
    .clk_ctl_out    (clk_ctl_out),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Delays
  // ===========================================================================
  // +sdf_top and +sdf_partition name the SDF files of a timed run; the
  // partition's file is written once and annotated into each copy.
  string sdf_top;
  string sdf_partition;

  initial begin
    if ($value$plusargs("sdf_top=%s", sdf_top))
      $sdf_annotate(sdf_top, dut);
    if ($value$plusargs("sdf_partition=%s", sdf_partition)) begin
      $sdf_annotate(sdf_partition, dut.u_det0);
      $sdf_annotate(sdf_partition, dut.u_det1);
      $sdf_annotate(sdf_partition, dut.u_det2);
      $sdf_annotate(sdf_partition, dut.u_det3);
    end
  end

  // ===========================================================================
  // Bench units
  // ===========================================================================
  logic       armed = 1'b0;
  logic [1:0] state = 2'd0;

  localparam logic [1:0] WIDE     = 2'd0;
  localparam logic [1:0] NONLY    = 2'd1;
  localparam logic [1:0] TO_NONLY = 2'd2;
  localparam logic [1:0] TO_WIDE  = 2'd3;

  tb_axis_sink u_sink (
    .clk        (clk_core_out),
    .armed      (armed),
    .ready_mode (2'd3),
    .tdata      (m_frame_tdata),
    .tvalid     (m_frame_tvalid),
    .tlast      (m_frame_tlast),
    .tready     (m_frame_tready)
  );

  tb_axil_master u_axil (
    .clk     (clk_ctl_out),
    .armed   (armed),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // The run takes about 250 us of simulated time.
  logic [63:0] time_limit_ns = 64'd1_000_000;

  tb_watchdog u_watchdog (
    .clk           (clk_ls),
    .activity      (1'b0),
    .idle_limit    (32'd0),
    .time_limit_ns (time_limit_ns)
  );

  // Partition clock pins and the forwarded clocks
  switch_pin_monitor #(.NAME("u_det0")) u_pin_det0 (.clock(dut.u_det0.clk_core), .armed(armed), .state(state));
  switch_pin_monitor #(.NAME("u_det1")) u_pin_det1 (.clock(dut.u_det1.clk_core), .armed(armed), .state(state));
  switch_pin_monitor #(.NAME("u_det2")) u_pin_det2 (.clock(dut.u_det2.clk_core), .armed(armed), .state(state));
  switch_pin_monitor #(.NAME("u_det3")) u_pin_det3 (.clock(dut.u_det3.clk_core), .armed(armed), .state(state));
  switch_pin_monitor #(.NAME("clk_core_out")) u_pin_core (.clock(clk_core_out), .armed(armed), .state(state));
  switch_pin_monitor #(.NAME("clk_ctl_out"), .PERIOD_HS(17.360), .PERIOD_LS(26.040)) u_pin_ctl (
    .clock(clk_ctl_out), .armed(armed), .state(state));

  int core_cycles = 0;

  always @(posedge clk_core_out)
    core_cycles++;

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL switch: %s at %0t ns", message, $time);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
    checks++;
    if (((got ^ expected) & mask) != 0 || $isunknown(got & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, got, expected, mask));
  endtask

  // No beat is offered, but the stream readies must stay known.
  always @(posedge clk_ls)
    if (armed && (s169_tready === 1'bx || s868_tready === 1'bx))
      fail("stream ready unknown");

  // ===========================================================================
  // Register access
  // ===========================================================================
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    u_axil.write(addr, data, 4'hF, 0, 1'b0, resp);
    checks++;
    if (resp !== OKAY)
      fail($sformatf("write 0x%04h response %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axil.read(addr, 1'b0, data, resp);
    checks++;
    if (resp !== OKAY)
      fail($sformatf("read 0x%04h response %0d", addr, resp));
  endtask

  function automatic logic [15:0] part_reg(input int part, input logic [7:0] offset);
    return 16'h1000 + 16'(part) * 16'h400 + {6'd0, offset, 2'b00};
  endfunction

  task automatic claim(input int part, output int page);
    logic [31:0] data;
    int          polls;
    reg_write(part_reg(part, P_CLAIM), 32'd1);
    polls = 0;
    do begin
      reg_read(part_reg(part, P_CLAIM), data);
      polls++;
    end while (data[31] === 1'b1 && polls < 10);
    if (data[31:30] !== 2'b00) begin
      fail($sformatf("claim in partition %0d reads 0x%08h", part, data));
      page = 0;
    end else begin
      page = int'(data[6:0]);
    end
  endtask

  // ===========================================================================
  // Frame scoreboard
  // ===========================================================================
  // Records are matched by their slot number, since the decoders and the
  // check unit finish in an order of their own. Word 1 holds the timestamp,
  // which must lie between the timer reads around the post.
  localparam int FRAME_SLOTS = 64;
  localparam int FRAME_WORDS = 72;
  localparam int FRAME_DEPTH = 4;

  logic [31:0] frame_exp       [FRAME_SLOTS][FRAME_DEPTH][FRAME_WORDS];
  int          frame_len       [FRAME_SLOTS][FRAME_DEPTH];
  logic [15:0] frame_time_low  [FRAME_SLOTS][FRAME_DEPTH];
  logic [15:0] frame_time_high [FRAME_SLOTS][FRAME_DEPTH];
  int          frame_head      [FRAME_SLOTS];
  int          frame_tail      [FRAME_SLOTS];
  int          frames_expected = 0;
  int          frames_checked  = 0;
  int          frames_wrong    = 0;
  int          sink_read       = 0;

  initial
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      frame_head[s] = 0;
      frame_tail[s] = 0;
    end

  task automatic check_frames();
    int length;
    int entry;
    int start;
    int depth;
    bit wrong;
    forever begin
      start  = sink_read;
      length = 0;
      while (start + length < u_sink.beat_count && !u_sink.lasts[start + length])
        length++;
      if (start + length >= u_sink.beat_count)
        return;
      length++;
      sink_read = start + length;
      entry = int'(u_sink.beats[start][21:16]);
      checks++;
      if (frame_head[entry] == frame_tail[entry]) begin
        fail($sformatf("unexpected frame record for slot number %0d", entry));
        frames_wrong++;
        continue;
      end
      depth = frame_head[entry] % FRAME_DEPTH;
      wrong = 1'b0;
      if (length != frame_len[entry][depth]) begin
        fail($sformatf("frame record for slot number %0d has %0d words, model %0d", entry, length,
                       frame_len[entry][depth]));
        wrong = 1'b1;
      end
      if (length > 1 && (u_sink.beats[start + 1][31:16] < frame_time_low[entry][depth]
                         || u_sink.beats[start + 1][31:16] > frame_time_high[entry][depth])) begin
        fail($sformatf("frame record for slot number %0d has timestamp 0x%04h outside 0x%04h to 0x%04h", entry,
                       u_sink.beats[start + 1][31:16], frame_time_low[entry][depth],
                       frame_time_high[entry][depth]));
        wrong = 1'b1;
      end
      for (int w = 0; w < length && w < frame_len[entry][depth]; w++) begin
        logic [31:0] mask;
        mask = (w == 1) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        if (((u_sink.beats[start + w] ^ frame_exp[entry][depth][w]) & mask) != 0) begin
          fail($sformatf("frame record for slot number %0d word %0d is 0x%08h, model 0x%08h", entry, w,
                         u_sink.beats[start + w], frame_exp[entry][depth][w]));
          wrong = 1'b1;
          break;
        end
      end
      frames_wrong += wrong;
      frame_head[entry]++;
      frames_checked++;
    end
  endtask

  // ===========================================================================
  // Replay candidates (model/gen_top_vectors.py)
  // ===========================================================================
  // A candidate is a descriptor, 16 page words and the model's frame record.
  localparam int CAND_COUNT = 48;
  localparam int CAND_LINES = 96;

  logic [63:0] cands [CAND_COUNT * CAND_LINES];
  string       cands_file;
  int          posts             = 0;
  int          expect_first_pass = 0;
  int          expect_first_fail = 0;
  int          expect_frames     = 0;
  int          count_total [8];

  initial
    for (int n = 0; n < 8; n++)
      count_total[n] = 0;

  task automatic load_candidate(input int number, input int part, output int page);
    logic [15:0] addr;
    claim(part, page);
    reg_write(REG_WIN_SELECT, {28'd0, 2'(page / 32), 2'(part)});
    for (int w = 0; w < 16; w++) begin
      addr = WINDOW_BASE + 16'((page % 32) << 7) + 16'(w << 3);
      reg_write(addr, cands[number * CAND_LINES + 1 + w][31:0]);
      reg_write(addr + 16'd4, cands[number * CAND_LINES + 1 + w][63:32]);
    end
  endtask

  // The record's timestamp is taken at most 11 cycles after the post, so it
  // lies between the two timer reads, the second one 16 cycles late.
  task automatic post_candidate(input int number, input int part, input int slot, input int page);
    logic [63:0] descriptor;
    logic [31:0] timer_start;
    logic [31:0] timer_end;
    int          entry;
    int          depth;
    descriptor = cands[number * CAND_LINES];
    entry      = part * 16 + slot;
    reg_write(part_reg(part, P_RECORD0), descriptor[47:16]);
    reg_write(part_reg(part, P_RECORD1), {16'd0, descriptor[63:56], descriptor[55:48]});
    if (descriptor[4])
      expect_first_pass++;
    else
      expect_first_fail++;
    if (descriptor[5]) begin
      depth = frame_tail[entry] % FRAME_DEPTH;
      for (int w = 0; w < FRAME_WORDS; w++)
        frame_exp[entry][depth][w] = (w < CAND_LINES - 17) ? cands[number * CAND_LINES + 17 + w][31:0] : 32'd0;
      frame_exp[entry][depth][0][21:16] = 6'(entry);
      frame_len[entry][depth] = 3 + (int'(descriptor[15:8]) + 3) / 4;
    end
    reg_read(REG_TIMER, timer_start);
    reg_write(part_reg(part, P_REPLAY_POST), {16'd0, 1'b0, 7'(page), 4'd0, 4'(slot)});
    reg_read(REG_TIMER, timer_end);
    if (descriptor[5]) begin
      frame_time_low[entry][depth]  = timer_start[31:16];
      frame_time_high[entry][depth] = 16'((timer_end + 32'd16) >> 16);
      frame_tail[entry]++;
      frames_expected++;
      expect_frames++;
    end
    posts++;
  endtask

  // Coded candidates go to N slots and uncoded ones to R2 slots. The
  // partition turns with the number, so every partition gets every kind.
  task automatic post_batch(input int batch);
    int number;
    int part;
    int slot;
    int page;
    for (int n = 0; n < 8; n++) begin
      number = 8 * batch + n;
      part   = (number + number / 4) % 4;
      slot   = (int'(cands[number * CAND_LINES][3:0]) <= 1) ? 10 + number % 6 : number % 10;
      load_candidate(number, part, page);
      post_candidate(number, part, slot, page);
    end
  endtask

  // Counters clear when read, so the bench keeps their totals.
  task automatic read_counters();
    logic [31:0] data;
    for (int n = 0; n < 8; n++) begin
      reg_read(REG_HITS + 16'(4 * n), data);
      count_total[n] += int'(data[15:0]);
    end
  endtask

  // all first checks counted, queue empty, units idle, all records out
  task automatic wait_quiet(input int limit_cycles);
    logic [31:0] queue;
    logic [31:0] status;
    int          start;
    start = core_cycles;
    forever begin
      read_counters();
      reg_read(REG_QUEUE, queue);
      reg_read(REG_STATUS, status);
      check_frames();
      if (count_total[2] + count_total[3] >= expect_first_pass + expect_first_fail
          && queue[6:0] == 0 && status[3:0] == 0 && frames_checked == frames_expected)
        break;
      if (core_cycles - start > limit_cycles) begin
        fail($sformatf("jobs not done in %0d cycles: QUEUE 0x%08h STATUS 0x%08h, %0d of %0d frames",
                       limit_cycles, queue, status, frames_checked, frames_expected));
        break;
      end
    end
  endtask

  task automatic check_counters();
    read_counters();
    expect_equal("HITS total", 32'(count_total[0]), 32'(posts));
    expect_equal("MERGES total", 32'(count_total[1]), 32'd0);
    expect_equal("FIRST_PASS total", 32'(count_total[2]), 32'(expect_first_pass));
    expect_equal("FIRST_FAIL total", 32'(count_total[3]), 32'(expect_first_fail));
    expect_equal("FULL_FAIL total", 32'(count_total[4]), 32'd0);
    expect_equal("FRAMES total", 32'(count_total[5]), 32'(expect_frames));
    expect_equal("DROPS total", 32'(count_total[6]), 32'd0);
    expect_equal("ERRORS total", 32'(count_total[7]), 32'd0);
    for (int part = 0; part < 4; part++) begin
      logic [31:0] data;
      reg_read(part_reg(part, P_POOL_STATUS), data);
      expect_equal($sformatf("partition %0d POOL_STATUS", part), data, 32'h0000_0060);
    end
  endtask

  // ===========================================================================
  // Switching
  // ===========================================================================
  // The mode pin changes at a random time, and clk_core_out must run from
  // the new source a microsecond later.
  int to_nonly_count = 0;
  int to_wide_count  = 0;

  task automatic switch_mode(input bit nonly);
    #(200.0 + $urandom_range(0, 800) + $urandom_range(0, 999) / 1000.0);
    mode_nonly = nonly;
    state      = nonly ? TO_NONLY : TO_WIDE;
    if (nonly)
      to_nonly_count++;
    else
      to_wide_count++;
    #1000;
    checks++;
    if (u_pin_core.source != (nonly ? 2 : 1) || $realtime - u_pin_core.last_rise > 30.0)
      fail($sformatf("clk_core_out not from %s 1 us after mode_nonly changed", nonly ? "clk_ls" : "clk_hs"));
    state = nonly ? NONLY : WIDE;
  endtask

  // A burst of switches, starting from the present mode
  task automatic burst(input int count);
    for (int n = 0; n < count; n++)
      switch_mode(!mode_nonly);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  // Batches of eight replayed candidates are posted in both modes. Bursts 2
  // to 4 start as soon as a batch is posted, so that its last candidates are
  // decoded while clk_core switches, and the bench waits for the frames only
  // once the burst is over.
  task automatic progress(input string step);
    $display("%s at %0.1f us, %0d frames checked", step, $realtime / 1000.0, frames_checked);
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_ls_n   = 1'b0;
    #200;
    rst_ls_n   = 1'b1;
    rst_core_n = 1'b1;
    #2000;
    armed = 1'b1;
    u_axil.clear();
    u_sink.clear();
  endtask

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("cands=%s", cands_file))
      cands_file = "tests/cases/top_cands.hex";
    $readmemh(cands_file, cands);
    #1;
    start_up();
    reg_read(REG_ID, data);
    expect_equal("ID", data, 32'h5452_5801);

    // before any switch
    progress("batch 0");
    post_batch(0);
    wait_quiet(20000);
    check_counters();

    // bursts of 11, 11, 11 and 7 switches: 20 each way
    progress("burst 1");
    burst(11);
    progress("batch 1");
    post_batch(1);
    progress("burst 2");
    burst(11);
    wait_quiet(20000);
    progress("batch 2");
    post_batch(2);
    progress("burst 3");
    burst(11);
    wait_quiet(20000);
    progress("batch 3");
    post_batch(3);
    progress("burst 4");
    burst(7);
    wait_quiet(20000);
    progress("batch 4");
    post_batch(4);
    wait_quiet(20000);
    check_counters();

    // results
    check_frames();
    checks++;
    if (frames_checked != frames_expected)
      fail($sformatf("%0d frame records expected, %0d arrived", frames_expected, frames_checked));
    checks++;
    if (to_nonly_count != switches_each_way || to_wide_count != switches_each_way)
      fail($sformatf("%0d switches to nonly and %0d to wide", to_nonly_count, to_wide_count));
    report();
    errors += u_axil.errors + u_sink.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL switch: %0d errors", errors);
    $finish;
  end

  // ===========================================================================
  // Report
  // ===========================================================================
  // One line for each pin and bench state: least high and low phase (ns)
  // and the number of phases. Every pin must see every switch.
  task automatic report();
    $display("phase  %s %s %8s %8s %7s %7s", u_pin_core.pad("pin", 13), u_pin_core.pad("state", 9), "high", "low",
             "highs", "lows");
    u_pin_det0.report();
    u_pin_det1.report();
    u_pin_det2.report();
    u_pin_det3.report();
    u_pin_core.report();
    u_pin_ctl.report();
    check_pin("u_det0", 1'b1, u_pin_det0.short_phases, u_pin_det0.unknowns, u_pin_det0.to_ls, u_pin_det0.to_hs);
    check_pin("u_det1", 1'b1, u_pin_det1.short_phases, u_pin_det1.unknowns, u_pin_det1.to_ls, u_pin_det1.to_hs);
    check_pin("u_det2", 1'b1, u_pin_det2.short_phases, u_pin_det2.unknowns, u_pin_det2.to_ls, u_pin_det2.to_hs);
    check_pin("u_det3", 1'b1, u_pin_det3.short_phases, u_pin_det3.unknowns, u_pin_det3.to_ls, u_pin_det3.to_hs);
    check_pin("clk_core_out", 1'b0, u_pin_core.short_phases, u_pin_core.unknowns, u_pin_core.to_ls, u_pin_core.to_hs);
    check_pin("clk_ctl_out", 1'b0, u_pin_ctl.short_phases, u_pin_ctl.unknowns, u_pin_ctl.to_ls, u_pin_ctl.to_hs);
    $display("switches: %0d to nonly, %0d to wide", to_nonly_count, to_wide_count);
    $display("frames: %0d expected, %0d checked, %0d wrong, %0d posts", frames_expected, frames_checked,
             frames_wrong, posts);
    $display("run: %0d checks, %0d clk_core cycles, %0.1f us", checks, core_cycles, $realtime / 1000.0);
  endtask

  // The 4.3 ns limit holds at the partition clock pins. The forwarded
  // clocks' short phases are reported for the integration notes.
  task automatic check_pin(input string name, input bit partition, input int short_phases, input int unknowns,
                           input int to_ls, input int to_hs);
    $display("pin    %s %4d short %4d unknown %4d to clk_ls %4d to clk_hs", u_pin_core.pad(name, 13), short_phases,
             unknowns, to_ls, to_hs);
    checks++;
    if ((partition && short_phases != 0) || unknowns != 0)
      fail($sformatf("%s: %0d phases under 4.3 ns, %0d unknown values", name, short_phases, unknowns));
    checks++;
    if (to_ls != switches_each_way || to_hs != switches_each_way)
      fail($sformatf("%s: source changed %0d times to clk_ls and %0d to clk_hs", name, to_ls, to_hs));
  endtask

endmodule
