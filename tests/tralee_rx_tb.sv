// ---------------------------------------------------------------------------
// tralee_rx_tb.sv : Tralee-RX top-level testbench
// ---------------------------------------------------------------------------
module tralee_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  // ===========================================================================
  // Register map (output and pool specifications)
  // ===========================================================================
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0004;
  localparam logic [15:0] REG_MERGE_WINDOW = 16'h0008;
  localparam logic [15:0] REG_CODED_SLOTS  = 16'h000C;
  localparam logic [15:0] REG_STATUS       = 16'h0010;
  localparam logic [15:0] REG_QUEUE        = 16'h0014;
  localparam logic [15:0] REG_FIFO_LEVEL   = 16'h0018;
  localparam logic [15:0] REG_TIMER        = 16'h001C;
  localparam logic [15:0] REG_WIN_SELECT   = 16'h0020;
  localparam logic [15:0] REG_WIN_LOW      = 16'h0024;
  localparam logic [15:0] REG_HITS         = 16'h0040;
  localparam logic [15:0] REG_MERGES       = 16'h0044;
  localparam logic [15:0] REG_FIRST_PASS   = 16'h0048;
  localparam logic [15:0] REG_FIRST_FAIL   = 16'h004C;
  localparam logic [15:0] REG_FULL_FAIL    = 16'h0050;
  localparam logic [15:0] REG_FRAMES       = 16'h0054;
  localparam logic [15:0] REG_DROPS        = 16'h0058;
  localparam logic [15:0] REG_ERRORS       = 16'h005C;
  localparam logic [15:0] WINDOW_BASE      = 16'h2000;

  localparam logic [7:0]  P_SLOT_ENABLE    = 8'h00;
  localparam logic [7:0]  P_SLOT_CODED     = 8'h01;
  localparam logic [7:0]  P_THRESHOLD      = 8'h02;
  localparam logic [7:0]  P_TIMEOUT        = 8'h03;
  localparam logic [7:0]  P_POOL_STATUS    = 8'h04;
  localparam logic [7:0]  P_CLAIM          = 8'h05;
  localparam logic [7:0]  P_UNCLAIM        = 8'h06;
  localparam logic [7:0]  P_REPLAY_POST    = 8'h07;
  localparam logic [7:0]  P_RECORD0        = 8'h08;
  localparam logic [7:0]  P_RECORD1        = 8'h09;
  localparam logic [7:0]  P_CAPTURE_CTRL   = 8'h0A;
  localparam logic [7:0]  P_CAPTURE_DATA   = 8'h0B;
  localparam logic [7:0]  P_CAPTURE_INDEX  = 8'h0C;
  localparam logic [7:0]  P_REPLAY_APPEND  = 8'h0E;
  localparam logic [7:0]  P_LEVEL0         = 8'h10;
  localparam logic [7:0]  P_HITS           = 8'h20;
  localparam logic [7:0]  P_REPLACED       = 8'h23;
  localparam logic [7:0]  P_REL_SCHED      = 8'h24;
  localparam logic [7:0]  P_REPLAYS        = 8'h28;
  localparam logic [7:0]  P_REPLAY_FAILS   = 8'h29;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  // ===========================================================================
  // Clocks, mode and resets
  // ===========================================================================
  real    period_ns   = 8.680;
  real    ls_period   = 13.020;
  real    scan_period = 40.0;
  string  test        = "axil";
  int     seed        = 1;
  bit     verbose     = 1'b0;

  logic   clk_hs      = 1'b0;
  logic   clk_ls      = 1'b0;
  logic   clk_scan    = 1'b0;
  logic   mode_nonly  = 1'b0;
  // The resets start inactive so that their assertion is an edge, which
  // clears the registers of a design that starts in a random state.
  logic   rst_core_n  = 1'b1;
  logic   rst_ls_n    = 1'b1;
  bit     hs_running  = 1'b1;
  bit     ls_running  = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
  end

  // clk_hs can stop at either level and start again
  initial begin
    #(period_ns / 4.0);
    forever begin
      #(period_ns / 2.0);
      if (hs_running)
        clk_hs = ~clk_hs;
    end
  end

  initial begin
    #(ls_period / 3.0);
    forever begin
      #(ls_period / 2.0);
      if (ls_running)
        clk_ls = ~clk_ls;
    end
  end

  initial
    forever #(scan_period / 2.0) clk_scan = ~clk_scan;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic [23:0]            s868_tdata;
  logic                   s868_tvalid;
  logic                   s868_tready;
  logic [23:0]            s169_tdata;
  logic                   s169_tvalid;
  logic                   s169_tready;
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
  logic                   clk_core_out;
  logic                   clk_ctl_out;
  logic [SCAN_CHAINS-1:0] scan_in  = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tralee_rx dut (
    .clk_hs         (clk_hs),
    .clk_ls         (clk_ls),
    .clk_scan       (clk_scan),
    .mode_nonly     (mode_nonly),
    .rst_core_n     (rst_core_n),
    .rst_ls_n       (rst_ls_n),
    .s868_tdata     (s868_tdata),
    .s868_tvalid    (s868_tvalid),
    .s868_tready    (s868_tready),
    .s169_tdata     (s169_tdata),
    .s169_tvalid    (s169_tvalid),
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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench units
  // ===========================================================================
  logic        armed      = 1'b0;
  logic        core_armed = 1'b0;
  logic        ls_armed   = 1'b0;
  logic        src868_enable = 1'b0;
  logic        src169_enable = 1'b0;
  logic [15:0] src868_interval = 16'd60;
  logic [15:0] src169_interval = 16'd60;
  logic [31:0] src868_count;
  logic [31:0] src169_count;
  logic [23:0] src868_next = '0;
  logic [23:0] src169_next = '0;
  logic [1:0]  sink_mode  = 2'd0;
  int          chan_868   = 0;
  int          chan_169   = 0;
  bit          chan_mode  = 1'b0;

  tb_axis_source u_src868 (
    .clk       (clk_hs),
    .enable    (src868_enable),
    .interval  (src868_interval),
    .next_data (src868_next),
    .accepted  (src868_count),
    .tdata     (s868_tdata),
    .tvalid    (s868_tvalid),
    .tready    (s868_tready)
  );

  tb_axis_source u_src169 (
    .clk       (clk_ls),
    .enable    (src169_enable),
    .interval  (src169_interval),
    .next_data (src169_next),
    .accepted  (src169_count),
    .tdata     (s169_tdata),
    .tvalid    (s169_tvalid),
    .tready    (s169_tready)
  );

  tb_axis_sink u_sink (
    .clk        (clk_core_out),
    .armed      (core_armed),
    .ready_mode (sink_mode),
    .tdata      (m_frame_tdata),
    .tvalid     (m_frame_tvalid),
    .tlast      (m_frame_tlast),
    .tready     (m_frame_tready)
  );

  tb_axil_master u_axil (
    .clk     (clk_ctl_out),
    .armed   (core_armed),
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

  tb_clock_monitor u_clocks (
    .clk_hs       (clk_hs),
    .clk_ls       (clk_ls),
    .clk_core_out (clk_core_out),
    .clk_ctl_out  (clk_ctl_out),
    .armed        (core_armed),
    .s868_tready  (s868_tready)
  );

  logic        watchdog_activity = 1'b0;
  logic [31:0] watchdog_idle     = 32'd0;
  logic [63:0] watchdog_time     = 64'd2_000_000;

  tb_watchdog u_watchdog (
    .clk           (clk_ls),
    .activity      (watchdog_activity),
    .idle_limit    (watchdog_idle),
    .time_limit_ns (watchdog_time)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t ns", test, message, $time);
    $error("%s", message);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
    // masks select the fields that the check compares
    checks++;
    if (((got ^ expected) & mask) != 0 || $isunknown(got & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, got, expected, mask));
  endtask

  // No port takes a transfer while the logic behind it is in reset. Both
  // resets clear the 169 write side's readiness at once (clocking
  // specification, section 5.2), so s169_tready is checked at every clk_ls
  // rising edge of either reset, the power-up reset included. The beats
  // offered and taken at those edges are counted.
  //
  // A reset that falls in the time step of a clk_ls edge is judged from the
  // next edge on, since the design may take that edge either way. The
  // assertion times are set where the pins are driven, because a process
  // woken by the pin could run after this check in the same time step.
  realtime core_reset_start = 0.0;
  realtime ls_reset_start   = 0.0;
  int      reset_ls_edges   = 0;
  int      reset_offers     = 0;
  int      reset_beats      = 0;

  always @(posedge clk_ls) begin
    bit core_reset;
    bit ls_reset;
    core_reset = rst_core_n === 1'b0 && $realtime > core_reset_start;
    ls_reset   = rst_ls_n === 1'b0 && $realtime > ls_reset_start;
    if (core_reset || ls_reset) begin
      reset_ls_edges++;
      if (s169_tvalid === 1'b1)
        reset_offers++;
      if (s169_tvalid === 1'b1 && s169_tready === 1'b1)
        reset_beats++;
    end
    if (core_reset && s169_tready !== 1'b0)
      fail($sformatf("s169_tready high at a clk_ls edge %0.2f ns into rst_core_n (s169_tvalid %b)",
                     $realtime - core_reset_start, s169_tvalid));
    if (ls_reset && s169_tready !== 1'b0)
      fail($sformatf("s169_tready high at a clk_ls edge %0.2f ns into rst_ls_n (s169_tvalid %b)",
                     $realtime - ls_reset_start, s169_tvalid));
  end

  always @(posedge clk_hs) begin
    if (armed && !rst_core_n && s868_tready !== 1'b0)
      fail("s868_tready high during rst_core_n");
  end

  // AXI4-Lite readies and frame valid during the core reset, at any time
  always @(negedge rst_core_n or posedge clk_ls) begin
    #0.5;
    if (armed && !rst_core_n) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("AXI4-Lite ready high during rst_core_n");
      if (m_frame_tvalid !== 1'b0)
        fail("m_frame_tvalid high during rst_core_n");
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    u_axil.write(addr, data, 4'hF, 0, 1'b0, resp);
    checks++;
    if (resp !== expected)
      fail($sformatf("write 0x%04h response %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    u_axil.read(addr, 1'b0, data, resp);
    checks++;
    if (resp !== expected)
      fail($sformatf("read 0x%04h response %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal($sformatf("register 0x%04h", addr), data, expected, mask);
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
      page = -1;
    end else begin
      page = int'(data[6:0]);
    end
  endtask

  task automatic window_write(input int part, input int page, input int word, input logic [63:0] value,
                              input logic [1:0] expected = OKAY);
    logic [15:0] addr;
    reg_write(REG_WIN_SELECT, {28'd0, 2'(page / 32), 2'(part)});
    addr = WINDOW_BASE + 16'((page % 32) << 7) + 16'(word << 3);
    reg_write(addr, value[31:0]);
    reg_write(addr + 16'd4, value[63:32], expected);
  endtask

  task automatic window_read(input int part, input int page, input int word, output logic [63:0] value,
                             input logic [1:0] expected = OKAY);
    logic [15:0] addr;
    reg_write(REG_WIN_SELECT, {28'd0, 2'(page / 32), 2'(part)});
    addr = WINDOW_BASE + 16'((page % 32) << 7) + 16'(word << 3);
    reg_read(addr, value[31:0], expected);
    reg_read(addr + 16'd4, value[63:32], expected);
  endtask

  // ===========================================================================
  // Frame scoreboard: records are matched by their slot number, because
  // two decoders and the check unit finish in an order that depends on
  // their queues. Within one slot the order is the order of the posts.
  // ===========================================================================
  localparam int FRAME_SLOTS = 64;
  localparam int FRAME_WORDS = 72;
  localparam int FRAME_DEPTH = 4;

  logic [31:0] frame_exp   [FRAME_SLOTS][FRAME_DEPTH][FRAME_WORDS];
  int          frame_len   [FRAME_SLOTS][FRAME_DEPTH];
  logic [15:0] frame_time_low  [FRAME_SLOTS][FRAME_DEPTH];
  logic [15:0] frame_time_high [FRAME_SLOTS][FRAME_DEPTH];
  int          frame_head  [FRAME_SLOTS];
  int          frame_tail  [FRAME_SLOTS];
  int          frames_expected = 0;
  int          frames_checked  = 0;
  int          sink_read       = 0;

  initial
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      frame_head[s] = 0;
      frame_tail[s] = 0;
    end

  // compare every record that has fully arrived
  task automatic check_frames();
    int length;
    int entry;
    int start;
    while (1) begin
      start = sink_read;
      length = 0;
      while (start + length < u_sink.beat_count && !u_sink.lasts[start + length])
        length++;
      if (start + length >= u_sink.beat_count)
        return;
      length++;
      entry = int'(u_sink.beats[start][21:16]);
      checks++;
      if (frame_head[entry] == frame_tail[entry]) begin
        fail($sformatf("unexpected frame record for slot number %0d, word 0 0x%08h", entry, u_sink.beats[start]));
      end else begin
        int depth;
        depth = frame_head[entry] % FRAME_DEPTH;
        if (length != frame_len[entry][depth])
          fail($sformatf("frame record for slot number %0d has %0d words, model %0d", entry, length,
                         frame_len[entry][depth]));
        // the timestamp half of word 1 lies between the timer reads around the post
        checks++;
        if (length > 1 && (u_sink.beats[start + 1][31:16] < frame_time_low[entry][depth]
                           || u_sink.beats[start + 1][31:16] > frame_time_high[entry][depth]))
          fail($sformatf("frame record slot number %0d timestamp 0x%04h outside 0x%04h to 0x%04h", entry,
                         u_sink.beats[start + 1][31:16], frame_time_low[entry][depth],
                         frame_time_high[entry][depth]));
        for (int w = 0; w < length && w < frame_len[entry][depth]; w++) begin
          logic [31:0] mask;
          mask = (w == 1) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
          if (((u_sink.beats[start + w] ^ frame_exp[entry][depth][w]) & mask) != 0) begin
            fail($sformatf("frame record slot number %0d word %0d is 0x%08h, model 0x%08h", entry, w,
                           u_sink.beats[start + w], frame_exp[entry][depth][w]));
            break;
          end
        end
        frame_head[entry]++;
        frames_checked++;
      end
      sink_read = start + length;
    end
  endtask

  task automatic expect_frame(input int entry, input int length, input logic [31:0] words [FRAME_WORDS]);
    int depth;
    depth = frame_tail[entry] % FRAME_DEPTH;
    for (int w = 0; w < FRAME_WORDS; w++)
      frame_exp[entry][depth][w] = words[w];
    frame_len[entry][depth] = length;
    frame_time_low[entry][depth]  = 16'h0000;
    frame_time_high[entry][depth] = 16'hFFFF;
    frame_tail[entry]++;
    frames_expected++;
  endtask

  // ===========================================================================
  // Reset and start-up
  // ===========================================================================
  // The core reset stretches inside until the mux has restarted and the
  // delay lines are cleared, so the bench waits for the stream readies.
  task automatic pulse_resets(input bit core, input bit ls, input real length_ns);
    if (core) begin
      rst_core_n       = 1'b0;
      core_reset_start = $realtime;
    end
    if (ls) begin
      rst_ls_n       = 1'b0;
      ls_reset_start = $realtime;
    end
    #(length_ns);
    if (core)
      rst_core_n = 1'b1;
    if (ls)
      rst_ls_n = 1'b1;
  endtask

  task automatic wait_core_running(input int limit_ns = 20000);
    realtime start;
    start = $realtime;
    while (u_clocks.source == 0 || $realtime - u_clocks.core_rise > 40.0) begin
      #10;
      if ($realtime - start > limit_ns) begin
        fail("clk_core did not start");
        return;
      end
    end
  endtask

  task automatic wait_ready868(input int limit_ns = 40000);
    realtime start;
    start = $realtime;
    while (s868_tready !== 1'b1) begin
      @(posedge clk_hs);
      if ($realtime - start > limit_ns) begin
        fail("s868_tready did not rise");
        return;
      end
    end
  endtask

  task automatic start_up();
    rst_core_n       = 1'b0;
    rst_ls_n         = 1'b0;
    core_reset_start = $realtime;
    ls_reset_start   = $realtime;
    #200;
    armed = 1'b1;
    rst_ls_n   = 1'b1;
    rst_core_n = 1'b1;
    wait_core_running();
    repeat (8)
      @(posedge clk_core_out);
    core_armed = 1'b1;
    ls_armed   = 1'b1;
    u_axil.clear();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Replay candidates (model/gen_top_vectors.py)
  // ---------------------------------------------------------------------------
  localparam int CAND_COUNT = 48;
  localparam int CAND_LINES = 96;

  logic [63:0] cands [CAND_COUNT * CAND_LINES];
  int          expect_first_pass = 0;
  int          expect_first_fail = 0;
  int          expect_frames     = 0;
  int          posts             = 0;
  bit          cands_record_skip = 1'b0;

  function automatic int cand_kind(input int number);
    return int'(cands[number * CAND_LINES][3:0]);
  endfunction

  // the page of a candidate, claimed and loaded through the window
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

  // REPLAY_POST between two reads of TIMER: word A of the record is written
  // at most 11 cycles after the hit, so its timestamp lies between the two
  // reads, the second one 16 cycles late.
  task automatic timed_post(input int part, input int slot, input int page, input bit expected);
    logic [31:0] timer_start;
    logic [31:0] timer_end;
    int          entry;
    int          depth;
    reg_read(REG_TIMER, timer_start);
    reg_write(part_reg(part, P_REPLAY_POST), {16'd0, 1'b0, 7'(page), 4'd0, 4'(slot)});
    reg_read(REG_TIMER, timer_end);
    entry = part * 16 + slot;
    depth = (frame_tail[entry] + FRAME_DEPTH - 1) % FRAME_DEPTH;
    if (expected) begin
      frame_time_low[entry][depth]  = timer_start[31:16];
      frame_time_high[entry][depth] = 16'((timer_end + 32'd16) >> 16);
    end
    posts++;
  endtask

  task automatic write_record(input int number, input int part);
    logic [63:0] descriptor;
    descriptor = cands[number * CAND_LINES];
    reg_write(part_reg(part, P_RECORD0), descriptor[47:16]);
    reg_write(part_reg(part, P_RECORD1), {16'd0, descriptor[63:56], descriptor[55:48]});
  endtask

  task automatic cand_record(input int number, input int part, input int slot,
                             output logic [31:0] words [FRAME_WORDS], output int length);
    for (int w = 0; w < FRAME_WORDS; w++)
      words[w] = (w < CAND_LINES - 17) ? cands[number * CAND_LINES + 17 + w][31:0] : 32'd0;
    words[0][21:16] = 6'(part * 16 + slot);
    length = 3 + (int'(words[0][8:0]) + 3) / 4;
  endtask

  // records: 0 when the record registers already hold the candidate's record
  task automatic post_candidate(input int number, input int part, input int slot, input int page,
                                input bit records = 1'b1);
    logic [63:0] descriptor;
    logic [31:0] words [FRAME_WORDS];
    int          length;
    descriptor = cands[number * CAND_LINES];
    if (records)
      write_record(number, part);
    if (descriptor[4])
      expect_first_pass++;
    else
      expect_first_fail++;
    if (descriptor[5] && !cands_record_skip) begin
      cand_record(number, part, slot, words, length);
      expect_frame(part * 16 + slot, length, words);
      expect_frames++;
    end
    timed_post(part, slot, page, descriptor[5] && !cands_record_skip);
  endtask

  // a coded candidate goes to an N slot, an uncoded one to an R2 slot
  function automatic int slot_for(input int number, input int choice);
    int kind;
    kind = cand_kind(number);
    if (kind <= 1)
      return 10 + (choice % 6);
    return choice % 10;
  endfunction

  // Counters clear when read, so the bench keeps their running totals.
  int count_total [8];

  initial
    for (int n = 0; n < 8; n++)
      count_total[n] = 0;

  task automatic read_counters();
    logic [31:0] data;
    for (int n = 0; n < 8; n++) begin
      reg_read(REG_HITS + 16'(4 * n), data);
      count_total[n] += int'(data[15:0]);
    end
  endtask

  // every job done: all first checks counted, queue empty, units idle,
  // all records out
  task automatic wait_quiet(input int limit_cycles);
    logic [31:0] queue;
    logic [31:0] status;
    int          start;
    start = u_clocks.core_cycles;
    forever begin
      read_counters();
      reg_read(REG_QUEUE, queue);
      reg_read(REG_STATUS, status);
      check_frames();
      if (count_total[2] + count_total[3] >= expect_first_pass + expect_first_fail
          && queue[6:0] == 0 && status[3:0] == 0 && frames_checked == frames_expected)
        break;
      if (u_clocks.core_cycles - start > limit_cycles) begin
        fail($sformatf("jobs not done in %0d cycles: QUEUE 0x%08h STATUS 0x%08h, %0d of %0d frames",
                       limit_cycles, queue, status, frames_checked, frames_expected));
        break;
      end
    end
  endtask

  task automatic check_counters(input int hits, input int merges, input int drops);
    read_counters();
    expect_equal("HITS total", 32'(count_total[0]), 32'(hits));
    expect_equal("MERGES total", 32'(count_total[1]), 32'(merges));
    expect_equal("FIRST_PASS total", 32'(count_total[2]), 32'(expect_first_pass));
    expect_equal("FIRST_FAIL total", 32'(count_total[3]), 32'(expect_first_fail));
    expect_equal("FULL_FAIL total", 32'(count_total[4]), 32'd0);
    expect_equal("FRAMES total", 32'(count_total[5]), 32'(expect_frames));
    expect_equal("DROPS total", 32'(count_total[6]), 32'(drops));
    expect_equal("ERRORS total", 32'(count_total[7]), 32'd0);
    for (int n = 0; n < 8; n++)
      count_total[n] = 0;
    expect_first_pass = 0;
    expect_first_fail = 0;
    expect_frames     = 0;
  endtask

  task automatic check_pools_free();
    for (int part = 0; part < 4; part++)
      reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
  endtask

  // ---------------------------------------------------------------------------
  // Maximal frames, replayed as page lists (DR-13)
  // ---------------------------------------------------------------------------
  localparam int MAX_LINES = 1 + 256 + 80;

  localparam int MAX_COUNT = 3;
  localparam int FRAME_COUNT = 5;

  // the maximal frames, then the frames of tests/cases/top_frames.hex
  logic [63:0] maxf [(MAX_COUNT + FRAME_COUNT) * MAX_LINES];

  function automatic int maximal_pages(input int number);
    return int'(maxf[number * MAX_LINES][12:8]);
  endfunction

  task automatic load_maximal(input int number, input int part, output int pages [16]);
    logic [15:0] addr;
    for (int p = 0; p < maximal_pages(number); p++) begin
      claim(part, pages[p]);
      reg_write(REG_WIN_SELECT, {28'd0, 2'(pages[p] / 32), 2'(part)});
      for (int w = 0; w < 16; w++) begin
        addr = WINDOW_BASE + 16'((pages[p] % 32) << 7) + 16'(w << 3);
        reg_write(addr, maxf[number * MAX_LINES + 1 + 16 * p + w][31:0]);
        reg_write(addr + 16'd4, maxf[number * MAX_LINES + 1 + 16 * p + w][63:32]);
      end
    end
  endtask

  task automatic post_maximal(input int number, input int part, input int slot, input int pages [16]);
    logic [63:0] descriptor;
    logic [31:0] words [FRAME_WORDS];
    logic [31:0] listed;
    int          count;
    int          length;
    descriptor = maxf[number * MAX_LINES];
    count = maximal_pages(number);
    reg_write(part_reg(part, P_RECORD0), descriptor[47:16]);
    reg_write(part_reg(part, P_RECORD1), {16'd0, descriptor[63:56], descriptor[55:48]});
    for (int p = 0; p < count - 1; p++)
      reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'(pages[p]), 8'd0});
    reg_read(part_reg(part, P_REPLAY_APPEND), listed);
    expect_equal("REPLAY_APPEND pages listed", listed, 32'(count - 1), 32'h8000_000F);
    for (int w = 0; w < FRAME_WORDS; w++)
      words[w] = maxf[number * MAX_LINES + 257 + w][31:0];
    words[0][21:16] = 6'(part * 16 + slot);
    length = 3 + (int'(words[0][8:0]) + 3) / 4;
    expect_frame(part * 16 + slot, length, words);
    expect_first_pass++;
    expect_frames++;
    timed_post(part, slot, pages[count - 1], 1'b1);
  endtask

  task automatic run_maxframe();
    int          pages_a [16];
    int          pages_b [16];
    int          spare [2];
    logic [31:0] data;

    // a cancelled list gives its pages back
    claim(3, spare[0]);
    claim(3, spare[1]);
    reg_write(part_reg(3, P_REPLAY_APPEND), {17'd0, 7'(spare[0]), 8'd0});
    reg_write(part_reg(3, P_REPLAY_APPEND), {17'd0, 7'(spare[1]), 8'd0});
    reg_check(part_reg(3, P_REPLAY_APPEND), 32'd2, 32'h8000_000F);
    reg_write(part_reg(3, P_REPLAY_APPEND), 32'h8000_0000);
    reg_check(part_reg(3, P_REPLAY_APPEND), 32'd0, 32'h8000_000F);
    reg_check(part_reg(3, P_POOL_STATUS), 32'h0000_0060);

    // a coded frame of 16 pages and an uncoded frame of 8 pages
    load_maximal(0, 0, pages_a);
    load_maximal(2, 1, pages_b);
    post_maximal(0, 0, 14, pages_a);
    post_maximal(2, 1, 4, pages_b);
    wait_quiet(30000);
    check_counters(2, 0, 0);
    check_pools_free();
    live_check();
  endtask

  // ---------------------------------------------------------------------------
  // Replay through scheduler, decoders, check unit and frame output
  // ---------------------------------------------------------------------------
  // Coded frames built by the bench (decoder specification, section 2), at
  // the clean symbol levels of code bits 1 and 0
  localparam logic [3:0] SYMBOL_ONE  = 4'h3;
  localparam logic [3:0] SYMBOL_ZERO = 4'hC;

  function automatic logic [15:0] block_crc(input logic [7:0] data [16], input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int n = 0; n < count; n++)
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[15] ^ data[n][b];
        crc      = {crc[14:0], 1'b0};
        if (feedback)
          crc ^= 16'h3D65;
      end
    return ~crc;
  endfunction

  // one page of symbols: the frame bytes, the zero tail byte, then zero bits
  task automatic coded_page(input logic [7:0] data [16], output logic [63:0] page [16]);
    logic [5:0] state;
    logic [6:0] register;
    logic       bit_in;
    state = '0;
    for (int w = 0; w < 16; w++)
      page[w] = '0;
    for (int step = 0; step < 128; step++) begin
      bit_in   = data[step / 8][7 - step % 8];
      register = {bit_in, state};
      page[step / 8][8 * (step % 8) +: 4]     = (^(register & 7'o171)) ? SYMBOL_ONE : SYMBOL_ZERO;
      page[step / 8][8 * (step % 8) + 4 +: 4] = (^(register & 7'o133)) ? SYMBOL_ONE : SYMBOL_ZERO;
      state    = register[6:1];
    end
  endtask

  // L = 9, so F = 12: the first block alone, 13 page words with the tail
  // byte. The record must carry length 12, not 13, and end after word 5
  // (interface specification, section 3). Words 13 to 15 of the page hold
  // the zero bits that follow the tail on the air.
  task automatic coded_short_frame();
    localparam int PART = 2;
    localparam int SLOT = 11;
    logic [7:0]  frame [16];
    logic [63:0] page_words [16];
    logic [31:0] words [FRAME_WORDS];
    logic [15:0] crc;
    int          page;
    reg_check(REG_CODED_SLOTS, 32'h0000_FC00);
    for (int n = 0; n < 16; n++)
      frame[n] = (n < 10) ? 8'(n) : 8'd0;
    frame[0]  = 8'd9;
    crc       = block_crc(frame, 10);
    frame[10] = crc[15:8];
    frame[11] = crc[7:0];
    coded_page(frame, page_words);

    claim(PART, page);
    reg_write(REG_WIN_SELECT, {28'd0, 2'(page / 32), 2'(PART)});
    for (int w = 0; w < 16; w++) begin
      reg_write(window_addr(page, w), page_words[w][31:0]);
      reg_write(window_addr(page, w) + 16'd4, page_words[w][63:32]);
    end
    reg_write(part_reg(PART, P_RECORD0), 32'h187C_1234);
    reg_write(part_reg(PART, P_RECORD1), 32'h0000_50FD);

    for (int w = 0; w < FRAME_WORDS; w++)
      words[w] = '0;
    words[0] = 32'h002B_060C;
    words[1] = 32'h0000_1234;
    words[2] = 32'h187C_FD50;
    for (int n = 0; n < 12; n++)
      words[3 + n / 4][8 * (n % 4) +: 8] = frame[n];
    expect_frame(PART * 16 + SLOT, 6, words);
    expect_first_pass++;
    expect_frames++;
    timed_post(PART, SLOT, page, 1'b1);
    wait_quiet(3000);

    reg_check(part_reg(PART, P_REPLAYS), 32'd1);
    reg_check(part_reg(PART, P_HITS), 32'd1);
    check_counters(1, 0, 0);
    check_pools_free();
  endtask

  // A replay posted over the full decode of its slot. Candidate B is posted
  // on the slot of candidate A while A's full decode writes back its two
  // words. Each delay, in clk_ctl cycles from the write of B's record after
  // A's post, brings B's hit to the partition pins in the cycle in which one
  // of those writes stands in the page-port register, so it must leave as a
  // read (scheduler specification, section 2.4). The delays hold for this
  // sequence from idle units only. A is dropped, and B's frame must arrive
  // whole.
  localparam int FENCE_PART       = 1;
  localparam int FENCE_SLOT       = 12;
  localparam int FENCE_DELAYS [2] = '{326, 342};

  task automatic run_replay();
    int page;
    logic [31:0] data;
    coded_short_frame();
    for (int number = 0; number < 8; number++) begin
      load_candidate(number, number % 4, page);
      post_candidate(number, number % 4, slot_for(number, number), page);
      wait_quiet(3000);
    end

    // one replay write posts exactly one candidate
    for (int part = 0; part < 4; part++) begin
      reg_check(part_reg(part, P_REPLAYS), 32'd2);
      reg_check(part_reg(part, P_HITS), 32'd2);
    end
    check_counters(8, 0, 0);
    check_pools_free();

    // decoders disabled one at a time still serve the queue
    reg_write(REG_CONTROL, 32'h0000_000B);
    for (int number = 12; number < 16; number++) begin
      load_candidate(number, number % 4, page);
      post_candidate(number, number % 4, slot_for(number, number + 3), page);
    end
    wait_quiet(6000);
    reg_write(REG_CONTROL, 32'h0000_0007);
    for (int number = 16; number < 20; number++) begin
      load_candidate(number, number % 4, page);
      post_candidate(number, number % 4, slot_for(number, number + 5), page);
    end
    wait_quiet(6000);
    reg_write(REG_CONTROL, 32'h0000_000F);
    check_counters(8, 0, 0);
    check_pools_free();

    foreach (FENCE_DELAYS[n])
      replay_over_decode(FENCE_DELAYS[n]);
  endtask

  task automatic replay_over_decode(input int delay);
    int          page_a;
    int          page_b;
    int          number_a;
    int          number_b;
    logic [31:0] timer;
    number_a = true_candidate(1, 0);
    number_b = true_candidate(1, number_a + 1);
    load_candidate(number_a, FENCE_PART, page_a);
    load_candidate(number_b, FENCE_PART, page_b);

    // The scheduler dispatches from a scan of 16 cycles, so A is posted at
    // one cycle of it, found from TIMER.
    reg_read(REG_TIMER, timer);
    repeat (7 - int'(timer[3:1]))
      @(posedge clk_ctl_out);
    cands_record_skip = 1'b1;
    post_candidate(number_a, FENCE_PART, FENCE_SLOT, page_a);
    cands_record_skip = 1'b0;
    write_record(number_b, FENCE_PART);
    repeat (delay)
      @(posedge clk_ctl_out);
    post_candidate(number_b, FENCE_PART, FENCE_SLOT, page_b, 1'b0);
    wait_quiet(6000);
    check_counters(2, 0, 1);
    check_pools_free();
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure: m_frame_tready low while both decoders finish
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    int          pages [8];
    int          numbers [8];
    logic [31:0] level;
    int          words;
    int          count;
    count = 0;
    words = 0;
    for (int number = 0; number < 48 && count < 6; number++)
      if (cands[number * CAND_LINES][5]) begin
        numbers[count] = number;
        count++;
      end
    for (int n = 0; n < count; n++)
      load_candidate(numbers[n], n % 4, pages[n]);

    // the loaded pages read back through the window
    for (int n = 0; n < 2; n++)
      for (int w = 0; w < 16; w++) begin
        logic [63:0] word;
        window_read(n % 4, pages[n], w, word);
        checks++;
        if (word !== cands[numbers[n] * CAND_LINES + 1 + w])
          fail($sformatf("page %0d of partition %0d word %0d reads 0x%016h, loaded 0x%016h",
                         pages[n], n % 4, w, word, cands[numbers[n] * CAND_LINES + 1 + w]));
      end

    sink_mode = 2'd2;
    for (int n = 0; n < count; n++) begin
      logic [31:0] record [FRAME_WORDS];
      int          length;
      post_candidate(numbers[n], n % 4, slot_for(numbers[n], n), pages[n]);
      cand_record(numbers[n], n % 4, slot_for(numbers[n], n), record, length);
      words += length;
    end

    // Every record waits and none has left. The read side holds up to five
    // words beyond the FIFO (read register, four-word buffer, output
    // register), which FIFO_LEVEL does not count.
    for (int polls = 0; polls < 300; polls++) begin
      reg_read(REG_FIFO_LEVEL, level);
      if (int'(level[9:0]) >= words - 5)
        break;
    end
    checks++;
    if (int'(level[9:0]) < words - 5 || int'(level[9:0]) > words)
      fail($sformatf("FIFO_LEVEL reads %0d with %0d record words waiting", level[9:0], words));
    checks++;
    if (u_sink.beat_count != 0)
      fail("frame words taken while m_frame_tready was low");
    sink_mode = 2'd1;
    wait_quiet(4000);
    sink_mode = 2'd0;
    reg_check(REG_FIFO_LEVEL, 32'd0, 32'h3FF);
    check_counters(count, 0, 0);
    check_pools_free();
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: both streams run, bursts keep both decoders busy
  // ---------------------------------------------------------------------------
  // Header trials: 24 false coded candidates, posted at once. The rate is
  // taken from the first change of the first-check count that the polling
  // sees to the last, so the start of the pipeline is left out and both
  // ends are seen within one poll.
  task automatic header_burst(input bit window, output int header_cycles);
    bit          polled;
    int          pages [24];
    int          numbers [24];
    int          count;
    int          done;
    int          done_first;
    int          cycle_first;
    int          start_cycle;
    logic [31:0] pass;
    logic [31:0] failed;
    count = 0;
    for (int number = 0; count < (window ? 8 : 24); number = (number + 1) % CAND_COUNT)
      if (cand_kind(number) == 0) begin
        numbers[count] = number;
        count++;
      end
    for (int n = 0; n < count; n++)
      load_candidate(numbers[n], n % 4, pages[n]);
    start_cycle = u_clocks.core_cycles;
    for (int n = 0; n < count; n++)
      post_candidate(numbers[n], n % 4, 10 + n / 4, pages[n]);
    done = 0;
    done_first = -1;
    cycle_first = 0;
    polled = 1'b0;
    while (done < count) begin
      // window reads meet the decoders' reads of the same pages
      if (window) begin
        logic [63:0] word;
        int          n;
        int          w;
        n = $urandom % count;
        w = $urandom % 16;
        window_read(n % 4, pages[n], w, word);
        checks++;
        if (word !== cands[numbers[n] * CAND_LINES + 1 + w])
          fail($sformatf("window read of partition %0d page %0d word %0d during header trials gives 0x%016h",
                         n % 4, pages[n], w, word));
      end
      reg_read(REG_FIRST_FAIL, failed);
      reg_read(REG_FIRST_PASS, pass);
      count_total[3] += int'(failed[15:0]);
      count_total[2] += int'(pass[15:0]);
      // the reference is the first count seen to change between two polls
      if (done_first < 0 && polled && count_total[2] + count_total[3] > done) begin
        done_first = count_total[2] + count_total[3];
        cycle_first = u_clocks.core_cycles;
      end
      done = count_total[2] + count_total[3];
      polled = 1'b1;
      if (u_clocks.core_cycles - start_cycle > 20000) begin
        fail("header burst not done");
        break;
      end
    end
    if (!window && done_first >= count - 2)
      fail("header burst too short to measure");
    header_cycles = 2 * (u_clocks.core_cycles - cycle_first) / (count - done_first);
    wait_quiet(4000);
    check_counters(count, 0, 0);
  endtask

  // Full decodes: two maximal coded frames (256 coded bytes, 16 pages)
  // posted together to u_vit0 with u_vit1 disabled. Header trials go
  // first, so the second full decode follows the first at once and the
  // spacing of the two record ends is one full decode.
  task automatic frame_burst(output int frame_cycles);
    int pages_a [16];
    int pages_b [16];
    int first_end;
    load_maximal(0, 0, pages_a);
    load_maximal(1, 1, pages_b);
    reg_write(REG_CONTROL, 32'h0000_0007);
    first_end = u_sink.frame_count;
    post_maximal(0, 0, 12, pages_a);
    post_maximal(1, 1, 13, pages_b);
    wait_quiet(30000);
    reg_write(REG_CONTROL, 32'h0000_000F);
    frame_cycles = int'((u_sink.frame_end_ns[(first_end + 1) % 64]
                         - u_sink.frame_end_ns[first_end % 64]) / period_ns);
    check_counters(2, 0, 0);
  endtask

  task automatic run_workload();
    int          header_cycles;
    int          other_cycles;
    int          frame_cycles;
    logic [63:0] word;
    stream_start();
    header_burst(1'b0, header_cycles);
    $display("FIGURE header_cycles %0d", header_cycles);
    header_burst(1'b1, other_cycles);
    frame_burst(frame_cycles);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    workload_window();

    // window reads while the units use the pool, at both clk_core phases
    for (int n = 0; n < 8; n++)
      window_read(n % 4, 0, n, word);
    stream_stop();
    check_pools_free();
  endtask

  // The power window runs from the first sample taken on the later of the
  // two streams, once the delay lines are cleared, to the last word of the
  // frame burst's second record.
  realtime first_sample_ns [2] = '{-1.0, -1.0};
  int      first_sample_cycle [2] = '{0, 0};

  always @(src868_count)
    if (src868_count == 1) begin
      first_sample_ns[0]    = $realtime;
      first_sample_cycle[0] = u_clocks.core_cycles;
    end

  always @(src169_count)
    if (src169_count == 1) begin
      first_sample_ns[1]    = $realtime;
      first_sample_cycle[1] = u_clocks.core_cycles;
    end

  task automatic workload_window();
    int later;
    later = (first_sample_ns[0] > first_sample_ns[1]) ? 0 : 1;
    checks++;
    if (first_sample_ns[0] < 0.0 || first_sample_ns[1] < 0.0)
      fail("a stream took no sample before the bursts ended");
    $display("FIGURE window_start_ns %0d", longint'($ceil(first_sample_ns[later])));
    $display("FIGURE window_end_ns %0d", u_sink.last_beat_ns);
    $display("workload: window of %0d clk_core cycles", int'((real'(u_sink.last_beat_ns) - first_sample_ns[later])
             / period_ns));
  endtask

  // ---------------------------------------------------------------------------
  // Channelizer: capture registers and slot levels against the model
  // ---------------------------------------------------------------------------
  localparam int CHAN_LINES = 4096;

  logic [63:0] chan [CHAN_LINES];
  int          chan_slots = 0;

  // captures of R2 slots with even and with odd indices
  int chan_r2_even = 0;
  int chan_r2_odd  = 0;

  task automatic capture_check(input int part, input int slot, output bit found);
    logic [31:0] data;
    logic [31:0] index;
    int          base;
    reg_read(part_reg(part, P_CAPTURE_DATA), data);
    reg_read(part_reg(part, P_CAPTURE_INDEX), index);
    base = 1 + chan_868 + chan_169;
    found = 1'b0;
    for (int n = 0; n < chan_slots; n++) begin
      logic [63:0] entry;
      entry = chan[base + n];
      if (int'(entry[49:48]) == part && int'(entry[43:40]) == slot && entry[39:24] == index[15:0]) begin
        found = 1'b1;
        if (slot < 10 && index[0])
          chan_r2_odd++;
        else if (slot < 10)
          chan_r2_even++;
        expect_equal($sformatf("capture of partition %0d slot %0d index %0d", part, slot, index[15:0]),
                     data, {8'd0, entry[23:0]}, 32'h00FF_FFFF);
        break;
      end
    end
  endtask

  // Live detection of the first chips after reset. The model's thresholds
  // and search masks make partition 0 hit before the switch and partition 1
  // after it, eight R2 indices later, so that the first hit of partition 1
  // on a slot meets the record of partition 0 in a known order.
  int detect_base   = 0;
  int detect_switch = 0;
  bit detect_done   = 1'b0;

  task automatic detect_setup();
    detect_base   = 1 + chan_868 + chan_169 + chan_slots + 16;
    detect_switch = int'(chan[detect_base][15:0]);
    detect_done   = 1'b0;
    for (int part = 0; part < 4; part++) begin
      reg_write(part_reg(part, P_THRESHOLD), {24'd0, chan[detect_base][16 + 8 * part +: 8]});
      reg_write(part_reg(part, P_SLOT_ENABLE), {16'd0, chan[detect_base + 1 + part][15:0]});
    end
  endtask

  task automatic detect_switch_over();
    if (detect_done || src868_count < detect_switch)
      return;
    for (int part = 0; part < 4; part++)
      if (chan[detect_base + 1 + part][31:16] != chan[detect_base + 1 + part][15:0])
        reg_write(part_reg(part, P_SLOT_ENABLE), {16'd0, chan[detect_base + 1 + part][31:16]});
    detect_done = 1'b1;
    checks++;
    if (src868_count >= int'(chan[detect_base][63:48]))
      fail($sformatf("search switched over at 868 sample %0d, later than sample %0d", src868_count,
                     chan[detect_base][63:48]));
  endtask

  task automatic detect_check();
    logic [63:0] expected;
    int          owned;
    for (int part = 0; part < 4; part++) begin
      expected = chan[detect_base + 5 + part];
      owned    = int'(expected[54:48]);
      reg_check(part_reg(part, P_HITS), {16'd0, expected[15:0]});
      reg_check(part_reg(part, P_REPLACED), {16'd0, expected[31:16]});
      reg_check(part_reg(part, P_REL_SCHED), {16'd0, expected[47:32]});
      reg_check(part_reg(part, P_POOL_STATUS), {9'd0, 7'(owned), 9'd0, 7'(96 - owned)}, 32'h007F_7F7F);
    end
    for (int number = 0; number < 8; number++)
      reg_check(REG_HITS + 16'(4 * number), chan[detect_base + 9 + number][31:0]);
    $display("chan: %0d live hits, %0d merges", chan[detect_base + 9][15:0], chan[detect_base + 10][15:0]);
  endtask

  // Battery backup in the middle of the channelizer run. After the 880th
  // 868 sample, past the last R2 strobe that the live detection reads, the
  // mode goes to nonly and clk_hs stops for 2 us while the next 868 beat is
  // held offered. clk_hs then starts, the mode goes back to wide, and from
  // then on the source offers a beat in every clk_hs cycle, so that the held
  // beat is taken at the first edge with s868_tready high and the next ones
  // at the edges after it. Every beat must reach the channelizer: the
  // captures and slot levels that follow are compared with the model, which
  // takes the 868 samples in one sequence. A gate that stopped the input or
  // the channelizer in nonly and opened a cycle after s868_tready rose would
  // lose a beat here (specification, section 6.4, T-2).
  localparam int CHAN_BACKUP_AT = 880;
  bit            chan_backup_done = 1'b0;

  task automatic chan_battery_backup();
    int      ls_edges;
    int      hs_edges;
    real     delay_ns;
    realtime start_ns;
    int      taken;
    int      edge_number;
    wait (src868_count >= CHAN_BACKUP_AT);
    @(posedge clk_hs);
    #(period_ns / 5.0);
    mode_nonly = 1'b1;
    measure_switch(2, ls_edges, hs_edges, delay_ns);
    check_to_nonly(ls_edges, delay_ns, 1'b0, 0.0);
    #400;
    hs_running = 1'b0;
    #2000;
    checks++;
    if (s868_tvalid !== 1'b1 || s868_tready !== 1'b0)
      fail($sformatf("battery backup in the chan run: s868_tvalid %b, s868_tready %b", s868_tvalid, s868_tready));
    taken = src868_count;
    hs_running = 1'b1;
    #100;
    src868_interval = 16'd1;
    mode_nonly = 1'b0;
    start_ns = $realtime;
    measure_switch(1, ls_edges, hs_edges, delay_ns);
    check_to_wide(hs_edges, delay_ns);
    checks++;
    if (src868_count != taken)
      fail($sformatf("%0d 868 beats taken before clk_core ran from clk_hs", src868_count - taken));
    // hs_selected, and with it s868_tready, rises at the second clk_core
    // edge from clk_hs (clocking specification, section 2.2), so the held
    // beat is taken at the third and the next two at the fourth and fifth.
    // The source counts a beat after the falling edge that follows it.
    for (int beat = 0; beat < 3; beat++) begin
      wait (src868_count == taken + beat + 1);
      edge_number = $rtoi((u_clocks.hs_rise - start_ns - delay_ns) / period_ns + 0.5) + 1;
      checks++;
      if (edge_number != beat + 3) begin
        fail($sformatf("868 beat %0d after the switch to wide taken at clk_core edge %0d from clk_hs, expected %0d",
                       beat, edge_number, beat + 3));
        break;
      end
    end
    chan_backup_done = 1'b1;
  endtask

  task automatic run_chan();
    int          slots [4];
    bit          armed_part [4];
    int          captured;
    int          missed;
    int          round;
    bit          found;
    logic [31:0] data;
    int          base;

    chan_868   = int'(chan[0][15:0]);
    chan_169   = int'(chan[0][31:16]);
    chan_slots = int'(chan[0][47:32]);
    chan_mode  = 1'b1;
    detect_setup();

    // The 169 samples are offered in every clk_ls cycle, so that the input
    // of chan_b is held off by its ready and samples meet result writes.
    src169_interval = 16'd1;
    stream_start();
    fork
      chan_battery_backup();
    join_none

    // captures, round robin over the slots of every partition
    captured = 0;
    missed   = 0;
    round    = 0;
    while (src868_count < chan_868 - 96 || src169_count < chan_169 - 64) begin
      for (int part = 0; part < 4; part++) begin
        slots[part] = (round * 5 + part * 3) % 16;
        reg_write(part_reg(part, P_CAPTURE_CTRL), 32'(slots[part]));
        armed_part[part] = 1'b1;
      end
      for (int polls = 0; polls < 400; polls++) begin
        bit pending;
        detect_switch_over();
        pending = 1'b0;
        for (int part = 0; part < 4; part++)
          if (armed_part[part]) begin
            reg_read(part_reg(part, P_CAPTURE_CTRL), data);
            if (data[31]) begin
              expect_equal("CAPTURE_CTRL slot", data, 32'(slots[part]), 32'h4000_000F);
              capture_check(part, slots[part], found);
              if (found)
                captured++;
              else
                missed++;
              armed_part[part] = 1'b0;
            end else begin
              pending = 1'b1;
            end
          end
        if (!pending)
          break;
      end
      round++;
    end
    while (src868_count < chan_868 || src169_count < chan_169)
      @(posedge clk_ls);
    checks++;
    if (captured < 8 || missed > captured / 4)
      fail($sformatf("%0d captures compared, %0d not in the model's output", captured, missed));
    checks++;
    if (chan_r2_even == 0 || chan_r2_odd == 0)
      fail($sformatf("R2 captures: %0d of even and %0d of odd indices", chan_r2_even, chan_r2_odd));

    // every slot sample has left: compare the level of every slot
    repeat (1600)
      @(posedge clk_ctl_out);
    base = 1 + chan_868 + chan_169 + chan_slots;
    for (int part = 0; part < 4; part++)
      for (int number = 0; number < 4; number++)
        reg_check(part_reg(part, P_LEVEL0 + 8'(number)), chan[base + 4 * part + number][31:0]);
    checks++;
    if (!detect_done)
      fail("search never switched over");
    checks++;
    if (!chan_backup_done)
      fail("battery backup of the chan run not completed");
    detect_check();
    $display("chan: %0d captures compared (R2 %0d even, %0d odd), %0d 868 and %0d 169 samples", captured,
             chan_r2_even, chan_r2_odd, src868_count, src169_count);
  endtask

  // ---------------------------------------------------------------------------
  // Live hits from reset (model/gen_top_vectors.py)
  // ---------------------------------------------------------------------------
  // The 868 stream carries zeros, with no sample taken since reset. Slot 4
  // of partitions 0 to 2 hits at its first strobe with equal metrics, and
  // the merges of those hits hold partition 0's events for about 20 cycles.
  // Slot 3 of partition 3 searches at a threshold just above its metric, so
  // it must not hit, which a history value six chips or older that read
  // wrong would make it do. Replay A on partition 0, slot 8 passes its first
  // check so that its kind 1 reaches the pins behind partition 0's live hit.
  // Replay B on the same slot reaches them while that kind 1 still waits,
  // but after the accept guard, so B takes the kind 1 along (scheduler
  // specification, section 4.1) and must leave its frame with no error
  // counted. The start phase and the delays hold for this sequence. A later
  // accept brings B within the guard and loses its frame, and an earlier one
  // passes unseen.
  localparam int          LIVE_LINES    = 5;
  localparam int          LIVE_SLOT     = 8;
  localparam int          LIVE_PHASE    = 1;
  localparam int          LIVE_DELAY_A  = 12292;
  localparam int          LIVE_DELAY_B  = 24;
  localparam logic [7:0]  P_REL_TIMEOUT = 8'h25;

  logic [63:0] live [LIVE_LINES];
  bit          live_mode = 1'b0;

  initial
    $readmemh("tests/cases/top_live.hex", live);

  task automatic wait_ctl(input int cycles);
    repeat (cycles)
      @(posedge clk_ctl_out);
  endtask

  task automatic live_check();
    logic [31:0] data;
    logic [31:0] timer;
    int          earlier [8];
    int          hits;
    int          number_a;
    int          number_b;
    int          page_a;
    int          page_b;
    int          owned;
    int          ended;
    int          polls;
    checks++;
    if (src868_count != 0)
      fail("live check after 868 samples of this run");

    // counts of the earlier steps are kept aside
    read_counters();
    earlier = count_total;
    for (int part = 0; part < 4; part++) begin
      reg_read(part_reg(part, P_HITS), data);
      reg_read(part_reg(part, P_REPLACED), data);
      reg_read(part_reg(part, P_REL_TIMEOUT), data);
    end
    expect_first_pass = 0;
    expect_first_fail = 0;
    expect_frames     = 0;

    number_a = true_candidate(3, 0);
    number_b = true_candidate(3, number_a + 1);
    load_candidate(number_a, 0, page_a);
    load_candidate(number_b, 0, page_b);
    for (int part = 0; part < 4; part++) begin
      reg_write(part_reg(part, P_THRESHOLD), {24'd0, live[part][7:0]});
      reg_write(part_reg(part, P_SLOT_ENABLE), 32'(1 << live[part][11:8]));
    end
    write_record(number_a, 0);

    // the stream from one phase of the scheduler's 16-cycle scan and of the
    // clocks' common period of three clk_core cycles
    reg_read(REG_TIMER, timer);
    wait_ctl((LIVE_PHASE + 24 - int'(timer % 32'd48) / 2) % 24);
    live_mode       = 1'b1;
    src868_interval = 16'd1;
    src868_enable   = 1'b1;

    wait_ctl(LIVE_DELAY_A);
    cands_record_skip = 1'b1;
    post_candidate(number_a, 0, LIVE_SLOT, page_a, 1'b0);
    cands_record_skip = 1'b0;
    write_record(number_b, 0);
    wait_ctl(LIVE_DELAY_B);
    post_candidate(number_b, 0, LIVE_SLOT, page_b, 1'b0);

    // The search ends before the second strobe.
    wait_ctl(200);
    for (int part = 0; part < 4; part++)
      reg_write(part_reg(part, P_SLOT_ENABLE), 32'd0);
    checks++;
    if (src868_count >= int'(live[4][15:0]))
      fail($sformatf("search ended at 868 sample %0d, not before sample %0d", src868_count, live[4][15:0]));

    // hits and the replays
    wait_ctl(1000);
    hits = 0;
    for (int part = 0; part < 4; part++) begin
      reg_read(part_reg(part, P_HITS), data);
      expect_equal($sformatf("HITS of partition %0d in the live check", part), data,
                   32'(live[part][23:16]) + ((part == 0) ? 32'd2 : 32'd0));
      reg_read(part_reg(part, P_REPLACED), data);
      expect_equal($sformatf("REPLACED of partition %0d in the live check", part), data,
                   (part == 0) ? 32'd1 : 32'd0);
      hits += int'(live[part][23:16]);
    end
    check_frames();
    checks++;
    if (frames_checked != frames_expected)
      fail("frame record of replay B missing in the live check");
    read_counters();
    owned = 0;
    for (int part = 0; part < 4; part++) begin
      reg_read(part_reg(part, P_POOL_STATUS), data);
      owned += int'(data[22:16]);
    end
    expect_equal("HITS of the live check", 32'(count_total[0] - earlier[0]), 32'(hits + 2));
    expect_equal("live hits merged or held", 32'(count_total[1] - earlier[1] + owned), 32'(hits));
    expect_equal("FIRST_PASS of the live check", 32'(count_total[2] - earlier[2]), 32'(expect_first_pass));
    expect_equal("FRAMES of the live check", 32'(count_total[5] - earlier[5]), 32'(expect_frames));
    expect_equal("DROPS of the live check", 32'(count_total[6] - earlier[6]), 32'd1);
    expect_equal("ERRORS of the live check", 32'(count_total[7] - earlier[7]), 32'd0);

    // Every live candidate then ends at its slot's next sample by the
    // time-out.
    for (int part = 0; part < 4; part++)
      reg_write(part_reg(part, P_TIMEOUT), 32'd1);
    polls = 0;
    do begin
      ended = 0;
      for (int part = 0; part < 4; part++) begin
        reg_read(part_reg(part, P_POOL_STATUS), data);
        ended += (data == 32'h0000_0060) ? 1 : 0;
      end
      polls++;
    end while (ended < 4 && polls < 400);
    src868_enable = 1'b0;
    live_mode     = 1'b0;
    checks++;
    if (ended < 4)
      fail("live candidates not ended by the time-out");
    ended = 0;
    for (int part = 0; part < 4; part++) begin
      reg_read(part_reg(part, P_REL_TIMEOUT), data);
      ended += int'(data[15:0]);
    end
    expect_equal("REL_TIMEOUT of the live candidates", 32'(ended), 32'(owned));
    read_counters();
    expect_equal("DROPS of the live candidates", 32'(count_total[6] - earlier[6]), 32'(owned + 1));
    expect_equal("ERRORS after the live check", 32'(count_total[7] - earlier[7]), 32'd0);
    count_total       = earlier;
    expect_first_pass = 0;
    expect_frames     = 0;
    for (int part = 0; part < 4; part++) begin
      reg_write(part_reg(part, P_TIMEOUT), 32'h0000_4E20);
      reg_write(part_reg(part, P_THRESHOLD), 32'd22);
      reg_write(part_reg(part, P_SLOT_ENABLE), 32'h0000_FFFF);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic, each alone and both, at 39.06 ns and 104.16 ns
  // ---------------------------------------------------------------------------
  task automatic access_after_reset(input bit core);
    logic [31:0] data;
    logic [1:0]  resp;
    // put the read up while the clock may still stand, so it is there in
    // the first cycle after the reset ends
    u_axil.read(REG_MERGE_WINDOW, 1'b1, data, resp);
    expect_equal("MERGE_WINDOW read in the first cycle after reset", data, core ? 32'd4 : 32'h21);
    checks++;
    if (resp !== OKAY)
      fail("read after reset not OKAY");
  endtask

  task automatic wait_stream_flow();
    int before868;
    int before169;
    realtime start;
    before868 = src868_count;
    before169 = src169_count;
    start = $realtime;
    while ((src868_count == before868 || src169_count == before169) && $realtime - start < 20000.0)
      #100;
    checks++;
    if (src868_count == before868 || src169_count == before169)
      fail("streams did not resume after the reset");
  endtask

  // The clock checks rest from the assertion of a core reset until clk_core
  // runs again: the reset may cut the last clk_core high phase short, and
  // the divider starts afresh.
  task automatic run_resets(input bit core, input bit ls);
    int    page;
    int    edges;
    int    offers;
    int    ready_falls;
    string name;
    ready_falls = 0;
    stream_start();
    wait_stream_flow();
    for (int phase = 0; phase < 8; phase++) begin
      int last_count;
      reg_write(REG_MERGE_WINDOW, 32'h21);

      // a frame in the decoders: lost to a core reset, finished otherwise
      load_candidate(2 * phase + 1, phase % 4, page);
      if (core) begin
        cands_record_skip = 1'b1;
        post_candidate(2 * phase + 1, phase % 4, slot_for(2 * phase + 1, phase), page);
        cands_record_skip = 1'b0;
        expect_first_pass = 0;
        expect_first_fail = 0;
        expect_frames     = 0;
      end else begin
        post_candidate(2 * phase + 1, phase % 4, slot_for(2 * phase + 1, phase), page);
      end

      // assert in cycle phase of a 169 transfer, at an eighth of clk_ls further
      last_count = src169_count;
      while (src169_count == last_count)
        @(posedge clk_ls);
      repeat (phase)
        @(posedge clk_ls);

      // A 169 beat is offered from the next clk_ls falling edge on and
      // held, so that one stands at every clk_ls edge of the reset.
      src169_interval = 16'd1;
      #(ls_period * phase / 8.0);
      scratch_done = 1'b0;
      fork
        begin
          u_axil.read(REG_ID, 1'b0, data_scratch, resp_scratch);
          scratch_done = 1'b1;
        end
      join_none
      #(1.0);
      if (core)
        core_armed = 1'b0;
      if (s169_tready === 1'b1)
        ready_falls++;
      edges  = reset_ls_edges;
      offers = reset_offers;
      pulse_resets(core, ls, (phase % 2 == 0) ? 39.06 : 104.16);
      src169_interval = 16'd60;
      checks++;
      if (reset_ls_edges - edges < 3 || reset_offers - offers != reset_ls_edges - edges)
        fail($sformatf("169 beat offered at %0d of the %0d clk_ls edges of a reset", reset_offers - offers,
                       reset_ls_edges - edges));
      // clk_ctl runs through a 169 reset, so the read after it is put up
      // 1 ns after a clk_ctl edge. Put up at the edge itself, it could be
      // taken there and again at the next edge.
      while (!core && !scratch_done)
        @(posedge clk_ctl_out);
      if (!core) begin
        @(posedge clk_ctl_out);
        #1;
      end
      if (core) begin
        disable fork;
        u_axil.clear();
        u_axil.reset_bus();
        wait_core_running();
        repeat (2)
          @(posedge clk_core_out);
        core_armed = 1'b1;
      end
      access_after_reset(core);
      if (core) begin
        for (int part = 0; part < 4; part++)
          reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
        reg_check(REG_FRAMES, 32'd0);
        reg_check(REG_QUEUE, 32'd0);
        for (int n = 0; n < 8; n++)
          count_total[n] = 0;
      end else begin
        wait_quiet(4000);
      end
      wait_stream_flow();
    end
    stream_stop();
    if (!core)
      check_counters(8, 0, 0);
    if (core && ls)
      name = "rst_core_n and rst_ls_n";
    else
      name = core ? "rst_core_n" : "rst_ls_n";
    $display("%s: s169_tready high at %0d of 8 reset assertions; %0d clk_ls edges in reset so far, %0d with a 169 beat offered, %0d taken",
             name, ready_falls, reset_ls_edges, reset_offers, reset_beats);
  endtask

  logic [31:0] data_scratch;
  logic [1:0]  resp_scratch;
  bit          scratch_done = 1'b0;

  // ---------------------------------------------------------------------------
  // Mode switch times and clk_hs pauses (clocking specification, sections 2.3
  // and 3)
  // ---------------------------------------------------------------------------
  int      hs_falls  = 0;
  int      ls_falls  = 0;
  realtime hs_fall_time = 0.0;

  // Quiet clk_ls cycles as the activity detector counts them: the count of
  // clk_hs falling edges is sampled at each clk_ls falling edge, and an armed
  // detector declares clk_hs stopped after four samples equal to the one
  // before.
  int      quiet_run  = 0;
  int      quiet_most = 0;
  int      quiet_four = 0;
  bit      hs_sample  = 1'b0;

  always @(negedge clk_hs) begin
    hs_falls++;
    hs_fall_time = $realtime;
  end

  always @(negedge clk_ls) begin
    ls_falls++;
    if (hs_falls[0] == hs_sample)
      quiet_run++;
    else
      quiet_run = 0;
    hs_sample = hs_falls[0];
    if (quiet_run > quiet_most)
      quiet_most = quiet_run;
    if (quiet_run == 4)
      quiet_four = ls_falls;
  end

  // From a change of mode_nonly to the first clk_core rising edge from the
  // new source: clk_ls falling edges, clk_hs falling edges after the third
  // clk_ls falling edge (the grant), and the time.
  task automatic measure_switch(input int to_source, output int ls_edges, output int hs_edges,
                                output real delay_ns);
    int      ls_start;
    int      hs_start;
    int      ls_first;
    int      hs_first;
    bit      both_before;
    realtime start;
    realtime rise_before;
    realtime first;
    start       = $realtime;
    ls_start    = ls_falls;
    hs_start    = -1;
    both_before = 1'b0;
    rise_before = -1.0;
    first       = -1.0;
    forever begin
      @(posedge clk_core_out or negedge clk_ls);
      #0.2;
      if (hs_start < 0 && ls_falls >= ls_start + 3)
        hs_start = hs_falls;
      if ($realtime - 0.2 - u_clocks.core_rise < 0.05) begin
        bit from_hs;
        bit from_ls;
        real period;
        // a clk_ls rising edge meets a clk_hs rising edge every 26.04 ns, so
        // an edge of both is taken as the first only if the next one follows
        // at the new source's period
        from_hs = $realtime - 0.2 - u_clocks.hs_rise < 0.05;
        from_ls = $realtime - 0.2 - u_clocks.ls_rise < 0.05;
        period  = (to_source == 1) ? period_ns : ls_period;
        if ((to_source == 1) ? (from_hs && !from_ls) : (from_ls && !from_hs)) begin
          if (both_before && u_clocks.core_rise - rise_before < period + 0.05) begin
            first    = rise_before;
            ls_edges = ls_first - ls_start;
            hs_edges = hs_first - hs_start;
          end else begin
            first    = u_clocks.core_rise;
            ls_edges = ls_falls - ls_start;
            hs_edges = hs_falls - hs_start;
          end
          break;
        end
        both_before = from_hs && from_ls;
        rise_before = u_clocks.core_rise;
        ls_first    = ls_falls;
        hs_first    = hs_falls;
      end
      if ($realtime - start > 2000.0) begin
        fail($sformatf("clk_core not from source %0d within 2 us of the mode change", to_source));
        break;
      end
    end
    delay_ns = first - start;
  endtask

  // Wide to nonly: the grant falls at the third clk_ls falling edge at the
  // earliest and the clk_ls arm opens eight edges later, so clk_core takes
  // its first clk_ls edge after at least 11 falling edges. It comes within
  // 188.8 ns with both clocks running, and otherwise by the later of 156.2 ns
  // after the change and 104.2 ns after the last clk_hs falling edge, plus
  // half a clk_ls cycle.
  task automatic check_to_nonly(input int ls_edges, input real delay_ns, input bit hs_stopped,
                                input real last_hs_ns);
    real limit;
    limit = hs_stopped ? ((last_hs_ns + 104.2 > 156.2) ? last_hs_ns + 104.2 : 156.2) + ls_period / 2.0 : 188.8;
    if (verbose)
      $display("switch to nonly: %0d clk_ls falling edges, %0.1f ns, limit %0.1f ns", ls_edges, delay_ns, limit);
    checks++;
    if (ls_edges < 11 || delay_ns > limit + 0.1)
      fail($sformatf("switch to nonly: first clk_ls edge of clk_core after %0d clk_ls falling edges, %0.1f ns (limit %0.1f ns)",
                     ls_edges, delay_ns, limit));
  endtask

  // A clk_hs that stops while its arm is open is waited for until the
  // detector declares it stopped: the synchronizer shows the fourth quiet
  // sample two clk_ls falling edges late, and the clk_ls arm opens at the
  // edge after the declaration. The arm is surely open while fewer than
  // eight clk_hs falling edges have followed the third clk_ls falling edge
  // after the change, the earliest fall of the grant.
  task automatic check_stop_wait(input int stop, input int open_ls, input int falls_after_grant);
    if (falls_after_grant >= 8)
      return;
    if (verbose)
      $display("clk_hs stopped %0d cycles into a switch: clk_ls arm open %0d clk_ls falling edges after the fourth quiet sample",
               stop, open_ls - quiet_four);
    checks++;
    if (open_ls < quiet_four + 3)
      fail($sformatf("clk_hs stopped %0d cycles into a switch: clk_core from clk_ls %0d clk_ls falling edges after the fourth quiet sample",
                     stop, open_ls - quiet_four));
  endtask

  // Nonly to wide: clk_hs arm opens 8 or 9 clk_hs falling edges after the
  // grant, and clk_core takes its first clk_hs edge within 134.5 ns.
  task automatic check_to_wide(input int hs_edges, input real delay_ns);
    if (verbose)
      $display("switch to wide: %0d clk_hs falling edges after the grant, %0.1f ns", hs_edges, delay_ns);
    checks++;
    if (hs_edges < 8 || delay_ns > 134.5 + 0.1)
      fail($sformatf("switch to wide: first clk_hs edge of clk_core %0d clk_hs falling edges after the grant, %0.1f ns",
                     hs_edges, delay_ns));
  endtask

  // clk_hs pauses in wide mode for 1 to 40 half periods, held low and held
  // high, each starting at the three phases that a clk_hs edge of one kind
  // takes against the clk_ls falling edges. The detector is disarmed in wide
  // mode, so clk_core must hold the level of clk_hs through the pause and
  // take every clk_hs edge after it, and no phase may be under 4.3 ns. The
  // bench's own copy of the detector counts the pauses that an armed
  // detector would have taken for a stop (four or more quiet clk_ls cycles).
  task automatic run_pauses();
    int      hs_before;
    int      core_before;
    int      switches_before;
    int      lost;
    int      pauses;
    int      quiet_pauses;
    int      quiet_most_all;
    pauses         = 0;
    quiet_pauses   = 0;
    quiet_most_all = 0;
    u_clocks.min_phase_ns = 1000.0;
    for (int half = 1; half <= 40; half++) begin
      for (int level = 0; level < 2; level++)
        for (int phase = 0; phase < 3; phase++) begin
          @(negedge clk_ls);
          repeat (phase + 1)
            if (level == 0)
              @(negedge clk_hs);
            else
              @(posedge clk_hs);
          #0.5;
          quiet_most      = 0;
          hs_before       = u_clocks.hs_cycles;
          core_before     = u_clocks.core_cycles;
          switches_before = u_clocks.switches;
          hs_running      = 1'b0;
          #(half * period_ns / 2.0);
          checks++;
          if (clk_core_out !== level[0])
            fail($sformatf("clk_core at %b after clk_hs held at %0d for %0d half periods", clk_core_out, level,
                           half));
          hs_running = 1'b1;
          repeat (12)
            @(posedge clk_hs);
          #0.5;
          lost = (u_clocks.hs_cycles - hs_before) - (u_clocks.core_cycles - core_before);
          pauses++;
          if (quiet_most >= 4)
            quiet_pauses++;
          if (quiet_most > quiet_most_all)
            quiet_most_all = quiet_most;
          checks++;
          if (lost != 0 || u_clocks.source != 1 || u_clocks.switches != switches_before)
            fail($sformatf("clk_hs paused %0d half periods at %0d, phase %0d (%0d quiet clk_ls cycles): clk_core lost %0d edges, source %0d",
                           half, level, phase, quiet_most, lost, u_clocks.source));
          if (verbose)
            $display("pause of %0d half periods at level %0d, phase %0d: %0d quiet cycles, %0d clk_core edges lost",
                     half, level, phase, quiet_most, lost);
        end
      reg_check(REG_ID, 32'h5452_5801);
    end

    checks++;
    if (quiet_pauses == 0 || quiet_most_all < 8 || u_clocks.min_phase_ns < 4.3)
      fail($sformatf("clk_hs pauses: %0d of four quiet cycles or more, longest %0d, shortest clk_core phase %0.3f ns",
                     quiet_pauses, quiet_most_all, u_clocks.min_phase_ns));
    $display("modes: %0d clk_hs pauses, %0d of them of four to %0d quiet clk_ls cycles, shortest clk_core phase %0.3f ns",
             pauses, quiet_pauses, quiet_most_all, u_clocks.min_phase_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Mode switches with clk_hs stopping after mode_nonly rises (DR-01)
  // ---------------------------------------------------------------------------
  task automatic run_modes();
    logic [31:0] data;
    int          ls_edges;
    int          hs_edges;
    real         delay_ns;
    real         last_hs_ns;
    realtime     change;
    int          ls_change;
    int          last_hs_falls;
    int          grant_falls;
    stream_start();
    wait_stream_flow();
    run_pauses();
    wait_stream_flow();
    for (int stop = 1; stop <= 12; stop++) begin
      reg_write(REG_MERGE_WINDOW, 32'(stop));
      @(posedge clk_hs);
      #(period_ns / 5.0);
      mode_nonly = 1'b1;
      change = $realtime;
      ls_change = ls_falls;
      fork
        measure_switch(2, ls_edges, hs_edges, delay_ns);
        begin
          wait (ls_falls == ls_change + 3);
          grant_falls = hs_falls;
        end
        begin
          // The edge counts are read a little after the last edge, so that
          // its own falling edge is counted when clk_hs stops low.
          repeat (stop)
            @(posedge clk_hs);
          if (stop % 2 == 0)
            @(negedge clk_hs);
          #0.1;
          hs_running    = 1'b0;
          last_hs_ns    = hs_fall_time - change;
          last_hs_falls = hs_falls;
        end
      join
      check_to_nonly(ls_edges, delay_ns, 1'b1, last_hs_ns);
      check_stop_wait(stop, ls_change + ls_edges, last_hs_falls - grant_falls);

      // clk_core must come from clk_ls within the specified time
      #400;
      checks++;
      if (u_clocks.source != 2 || $realtime - u_clocks.core_rise > 40.0)
        fail($sformatf("clk_core not from clk_ls after clk_hs stopped %0d cycles into a switch", stop));
      reg_check(REG_MERGE_WINDOW, 32'(stop));
      reg_check(REG_ID, 32'h5452_5801);
      wait_stream_flow_169();
      checks++;
      if (s868_tready !== 1'b0)
        fail("s868_tready high in nonly");

      // back to wide
      hs_running = 1'b1;
      #100;
      mode_nonly = 1'b0;
      measure_switch(1, ls_edges, hs_edges, delay_ns);
      check_to_wide(hs_edges, delay_ns);
      #400;
      checks++;
      if (u_clocks.source != 1)
        fail("clk_core not from clk_hs after the switch back to wide");
      reg_check(REG_MERGE_WINDOW, 32'(stop));
      wait_stream_flow();
    end

    // wide to nonly and back with both clocks running, at several phases
    for (int phase = 0; phase < 6; phase++) begin
      @(posedge clk_ls);
      #(1.0 + phase * ls_period / 6.0);
      mode_nonly = 1'b1;
      measure_switch(2, ls_edges, hs_edges, delay_ns);
      check_to_nonly(ls_edges, delay_ns, 1'b0, 0.0);
      #400;
      reg_check(REG_ID, 32'h5452_5801);
      @(posedge clk_ls);
      #(1.0 + phase * ls_period / 6.0);
      mode_nonly = 1'b0;
      measure_switch(1, ls_edges, hs_edges, delay_ns);
      check_to_wide(hs_edges, delay_ns);
      #400;
    end
    reg_check(REG_ID, 32'h5452_5801);
    wait_stream_flow();
    checks++;
    if (u_clocks.switches < 8)
      fail($sformatf("only %0d clk_core source changes seen", u_clocks.switches));

    // a core reset in nonly with clk_hs held at 0, then at 1: clk_core
    // must start from clk_ls
    mode_nonly = 1'b1;
    for (int level = 0; level < 2; level++) begin
      hs_running = 1'b1;
      wait (clk_hs == level[0]);
      hs_running = 1'b0;
      core_armed = 1'b0;
      pulse_resets(1'b1, 1'b0, 39.06);
      u_axil.clear();
      u_axil.reset_bus();
      #1000;
      checks++;
      if (u_clocks.source != 2 || $realtime - u_clocks.core_rise > 40.0) begin
        fail($sformatf("clk_core not from clk_ls after a reset in nonly with clk_hs held at %0d (source %0d, last edge %0.1f ns ago)",
                       level, u_clocks.source, $realtime - u_clocks.core_rise));
        break;
      end
      core_armed = 1'b1;
      reg_check(REG_MERGE_WINDOW, 32'd4);
      wait_stream_flow_169();
    end
    hs_running = 1'b1;
    mode_nonly = 1'b0;
    #1000;
    wait_stream_flow();
    stream_stop();
  endtask

  task automatic wait_stream_flow_169();
    int last_count;
    realtime start;
    last_count = src169_count;
    start = $realtime;
    while (src169_count == last_count && $realtime - start < 20000.0)
      #100;
    checks++;
    if (src169_count == last_count)
      fail("169 stream did not run in nonly");
  endtask

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------
  task automatic stream_start();
    src868_enable = 1'b1;
    src169_enable = 1'b1;
  endtask

  task automatic stream_stop();
    src868_enable = 1'b0;
    src169_enable = 1'b0;
  endtask

  // The channelizer run sends exactly the model's samples. A source offers
  // its next sample in the cycle of a transfer when its interval is one
  // cycle, so it is stopped once its last sample is offered, and that offer
  // stays up until it is taken.
  always @(src868_count or src169_count or s868_tvalid or s169_tvalid)
    if (chan_mode) begin
      if (src868_count >= chan_868 - 1 && s868_tvalid)
        src868_enable = 1'b0;
      if (src169_count >= chan_169 - 1 && s169_tvalid)
        src169_enable = 1'b0;
    end

  // model samples for the channelizer run, zeros on the 868 stream for the
  // live check, a counting pattern otherwise
  always @(src868_count or chan_mode or live_mode)
    if (chan_mode)
      src868_next = (src868_count < chan_868) ? chan[1 + src868_count][23:0] : 24'd0;
    else if (live_mode)
      src868_next = 24'd0;
    else
      src868_next = 24'(src868_count * 24'h010203);

  always @(src169_count or chan_mode)
    if (chan_mode)
      src169_next = (src169_count < chan_169) ? chan[1 + chan_868 + src169_count][23:0] : 24'd0;
    else
      src169_next = 24'(src169_count * 24'h030201);

  // ---------------------------------------------------------------------------
  // AXI4-Lite: top registers, partition space, window, responses
  // ---------------------------------------------------------------------------
  task automatic run_axil();
    logic [31:0] data;
    logic [31:0] timer_before;
    logic [63:0] word;
    logic [1:0]  resp_w;
    logic [1:0]  resp_r;
    int          page;

    // reset values
    reg_check(REG_ID, 32'h5452_5801);
    reg_check(REG_CONTROL, 32'h0000_000F);
    reg_check(REG_MERGE_WINDOW, 32'h0000_0004);
    reg_check(REG_CODED_SLOTS, 32'h0000_FC00);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_QUEUE, 32'h0);
    reg_check(REG_FIFO_LEVEL, 32'h0);
    reg_check(REG_WIN_SELECT, 32'h0);
    reg_check(REG_WIN_LOW, 32'h0);
    for (int n = 0; n < 8; n++)
      reg_check(REG_HITS + 16'(4 * n), 32'h0);
    reg_check(16'h0100, 32'h0);
    reg_check(16'h0FFC, 32'h0);

    // read-write fields, byte lanes, read-only and unlisted writes
    reg_write(REG_MERGE_WINDOW, 32'hFFFF_FF5A);
    reg_check(REG_MERGE_WINDOW, 32'h0000_005A);
    u_axil.write(REG_MERGE_WINDOW, 32'h0000_0011, 4'b0010, 1, 1'b0, resp_w);
    expect_equal("write response with one byte lane", {30'd0, resp_w}, OKAY);
    reg_check(REG_MERGE_WINDOW, 32'h0000_005A);
    u_axil.write(REG_MERGE_WINDOW, 32'h0000_0007, 4'b0001, 2, 1'b0, resp_w);
    reg_check(REG_MERGE_WINDOW, 32'h0000_0007);
    reg_write(REG_CODED_SLOTS, 32'hFFFF_0F0F);
    reg_check(REG_CODED_SLOTS, 32'h0000_0F0F);
    reg_write(REG_CODED_SLOTS, 32'h0000_FC00);
    reg_write(REG_CONTROL, 32'hFFFF_FFF0);
    reg_check(REG_CONTROL, 32'h0000_0000);
    reg_write(REG_CONTROL, 32'h0000_000F);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, 32'h5452_5801);
    reg_write(REG_STATUS, 32'hF);
    reg_check(REG_STATUS, 32'h0);
    reg_write(16'h0200, 32'h1234_5678);
    reg_check(16'h0200, 32'h0);
    reg_write(REG_WIN_LOW, 32'hCAFE_F00D);
    reg_check(REG_WIN_LOW, 32'hCAFE_F00D);
    reg_write(REG_WIN_SELECT, 32'hFFFF_FFFF);
    reg_check(REG_WIN_SELECT, 32'h0000_000F);

    // the timer counts clk_core cycles
    reg_read(REG_TIMER, timer_before);
    repeat (10)
      @(posedge clk_ctl_out);
    reg_read(REG_TIMER, data);
    checks++;
    if (data - timer_before < 20 || data - timer_before > 80)
      fail($sformatf("TIMER advanced by %0d over about 28 clk_core cycles", data - timer_before));

    // no target
    reg_read(16'h3000, data, DECERR);
    reg_read(16'hFFFC, data, DECERR);
    reg_write(16'h8000, 32'h1, DECERR);

    // a write and a read held together: the read returns the written value
    fork
      u_axil.write(REG_MERGE_WINDOW, 32'h0000_0033, 4'hF, 0, 1'b0, resp_w);
      u_axil.read(REG_MERGE_WINDOW, 1'b0, data, resp_r);
    join
    expect_equal("read held with a write of MERGE_WINDOW", data, 32'h33);
    reg_write(REG_MERGE_WINDOW, 32'h4);

    // partition spaces
    for (int part = 0; part < 4; part++) begin
      reg_check(part_reg(part, P_THRESHOLD), 32'd22);
      reg_check(part_reg(part, P_POOL_STATUS), 32'h60);
      reg_write(part_reg(part, P_TIMEOUT), 32'd1000 + 32'(part));
    end
    for (int part = 0; part < 4; part++) begin
      reg_check(part_reg(part, P_TIMEOUT), 32'd1000 + 32'(part));
      reg_write(part_reg(part, P_TIMEOUT), 32'd20000);
      reg_read(part_reg(part, 8'h0D), data, SLVERR);
      reg_write(part_reg(part, P_POOL_STATUS), 32'h0, SLVERR);
    end

    // window: claimed pages take writes, others give SLVERR
    claim(2, page);
    for (int w = 0; w < 16; w++)
      window_write(2, page, w, {32'(w), 32'hA000_0000 | 32'(page)});
    for (int w = 0; w < 16; w += 5) begin
      window_read(2, page, w, word);
      expect_equal("window word, low half", word[31:0], 32'hA000_0000 | 32'(page));
      expect_equal("window word, high half", word[63:32], 32'(w));
    end
    window_write(2, 40, 3, 64'h1, SLVERR);
    window_write(1, page, 3, 64'h1, SLVERR);
    u_axil.write(WINDOW_BASE + 16'h0084, 32'h1, 4'h3, 0, 1'b0, resp_w);
    expect_equal("window write with a partial strobe", {30'd0, resp_w}, SLVERR);
    reg_write(REG_WIN_SELECT, 32'h0000_000C);
    reg_read(WINDOW_BASE, data, SLVERR);
    reg_write(WINDOW_BASE + 16'h4, 32'h1, SLVERR);
    window_read(2, page, 1, word);
    expect_equal("window word after refused writes", word[63:32], 32'd1);
    reg_write(part_reg(2, P_UNCLAIM), 32'(page));
    reg_check(part_reg(2, P_POOL_STATUS), 32'h60);
  endtask

  // ---------------------------------------------------------------------------
  // Partition registers and every page of every pool SRAM
  // ---------------------------------------------------------------------------
  logic [3:0] window_now = 4'hF;

  // WIN_SELECT is written only when the partition or the bank changes
  task automatic window_select(input int part, input int page);
    logic [3:0] select;
    select = {2'(page / 32), 2'(part)};
    if (select != window_now) begin
      reg_write(REG_WIN_SELECT, {28'd0, select});
      window_now = select;
    end
  endtask

  function automatic logic [15:0] window_addr(input int page, input int word);
    return WINDOW_BASE + 16'((page % 32) << 7) + 16'(word << 3);
  endfunction

  function automatic logic [63:0] page_pattern(input int part, input int page);
    return {8'hA5, 8'(part), 8'(page), 8'(page % 16), ~8'(page), 8'h3C ^ 8'(part), 8'(3 * page), 8'h5A};
  endfunction

  // Read-write fields of every partition, each written with its own value and
  // read back after all of them, so that a write that lands in another
  // register shows. CLAIM, CAPTURE_CTRL and REPLAY_APPEND writes in between
  // must leave them alone.
  localparam int RW_COUNT = 6;

  function automatic logic [7:0] rw_offset(input int n);
    case (n)
      0:       return P_SLOT_ENABLE;
      1:       return P_SLOT_CODED;
      2:       return P_THRESHOLD;
      3:       return P_TIMEOUT;
      4:       return P_RECORD0;
      default: return P_RECORD1;
    endcase
  endfunction

  function automatic logic [31:0] rw_value(input int part, input int n, input int round);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(1 + part * 8 + n + round * 64);
    value = value ^ (value >> 13);
    return (n == 4) ? value : {16'd0, value[15:0]};
  endfunction

  task automatic check_rw_registers(input int round);
    for (int part = 0; part < 4; part++)
      for (int n = 0; n < RW_COUNT; n++)
        reg_check(part_reg(part, rw_offset(n)), rw_value(part, n, round));
  endtask

  task automatic run_registers();
    int page;
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < RW_COUNT; n++)
        for (int part = 0; part < 4; part++)
          reg_write(part_reg(part, rw_offset(n)), rw_value(part, n, round));
      check_rw_registers(round);
    end
    for (int part = 0; part < 4; part++) begin
      reg_write(part_reg(part, P_CAPTURE_CTRL), 32'h0000_0005);
      reg_check(part_reg(part, P_CAPTURE_CTRL), 32'h4000_0005);
      reg_write(part_reg(part, P_REPLAY_APPEND), 32'h8000_0000);
      reg_write(part_reg(part, P_UNCLAIM), 32'd0);
      reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
    end
    check_rw_registers(1);

    // reset values back
    for (int part = 0; part < 4; part++) begin
      reg_write(part_reg(part, P_SLOT_ENABLE), 32'h0000_FFFF);
      reg_write(part_reg(part, P_SLOT_CODED), 32'h0000_FC00);
      reg_write(part_reg(part, P_THRESHOLD), 32'd22);
      reg_write(part_reg(part, P_TIMEOUT), 32'd20000);
      reg_check(part_reg(part, P_SLOT_ENABLE), 32'h0000_FFFF);
      reg_check(part_reg(part, P_SLOT_CODED), 32'h0000_FC00);
    end
  endtask

  // Claims come in page order, lowest free page first (Page pool and
  // partition registers, section 3).
  task automatic claim_all(input int part);
    logic [31:0] data;
    int          page;
    for (int n = 0; n < 96; n++) begin
      claim(part, page);
      checks++;
      if (page != n) begin
        fail($sformatf("claim %0d of partition %0d gives page %0d", n, part, page));
        break;
      end
    end
    reg_write(part_reg(part, P_CLAIM), 32'd1);
    do
      reg_read(part_reg(part, P_CLAIM), data);
    while (data[31] === 1'b1);
    expect_equal("CLAIM with no free page", data, 32'h4000_0000, 32'hC000_0000);
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_6000);
  endtask

  task automatic pool_pages(input int part);
    logic [63:0] word;
    logic [31:0] data;

    // unclaims and appends of pages that are not claimed change nothing
    for (int p = 0; p < 96; p++)
      reg_write(part_reg(part, P_UNCLAIM), 32'(p));
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
    for (int p = 0; p < 96; p += 19) begin
      reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'(p), 8'd0});
      reg_check(part_reg(part, P_REPLAY_APPEND), 32'h8000_0000, 32'h8000_000F);
      reg_write(part_reg(part, P_REPLAY_APPEND), 32'h8000_0000);
    end
    reg_check(part_reg(part, P_REPLAY_APPEND), 32'h0, 32'h8000_000F);
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);

    // every page claimed, one word in each written and read back
    claim_all(part);
    for (int p = 0; p < 96; p++) begin
      window_select(part, p);
      reg_write(window_addr(p, p % 16), page_pattern(part, p)[31:0]);
      reg_write(window_addr(p, p % 16) + 16'd4, page_pattern(part, p)[63:32]);
    end
    for (int p = 0; p < 96; p++) begin
      window_select(part, p);
      reg_read(window_addr(p, p % 16), word[31:0]);
      reg_read(window_addr(p, p % 16) + 16'd4, word[63:32]);
      checks++;
      if (word !== page_pattern(part, p))
        fail($sformatf("partition %0d page %0d word %0d reads 0x%016h, written 0x%016h", part, p, p % 16,
                       word, page_pattern(part, p)));
    end

    // every page returned and claimed again in page order
    for (int p = 0; p < 96; p++)
      reg_write(part_reg(part, P_UNCLAIM), 32'(p));
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
    window_select(part, 0);
    reg_write(window_addr(0, 0) + 16'd4, 32'h1, SLVERR);
    claim_all(part);

    // every page freed by a failed post, after an append of page 127
    for (int p = 0; p < 96; p++) begin
      reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'd127, 8'd0});
      reg_write(part_reg(part, P_REPLAY_POST), {16'd0, 1'b0, 7'(p), 4'd0, 4'(p % 16)});
      failed_posts++;
    end
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
    window_select(part, 95);
    reg_write(window_addr(95, 15) + 16'd4, 32'h1, SLVERR);
    claim_all(part);
  endtask

  // A refused append and a post of a page that is not claimed both fail the
  // post, which frees the listed and the posted pages and ends in kind 2.
  // u_sched counts each replay hit and drops it at the kind 2.
  int failed_posts = 0;

  task automatic failed_replays(input int part);
    logic [31:0] data;
    int          page;
    int          other;
    claim(part, page);
    claim(part, other);
    reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'(other), 8'd0});
    reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'(page + 40), 8'd0});
    reg_check(part_reg(part, P_REPLAY_APPEND), 32'h8000_0001, 32'h8000_000F);
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_025E);
    reg_write(part_reg(part, P_REPLAY_POST), {16'd0, 1'b0, 7'(page), 4'd0, 4'(part + 2)});
    failed_posts++;
    reg_check(part_reg(part, P_REPLAY_APPEND), 32'h0, 32'h8000_000F);
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
    window_select(part, page);
    reg_write(window_addr(page, 1) + 16'd4, 32'h1, SLVERR);
    window_select(part, other);
    reg_write(window_addr(other, 1) + 16'd4, 32'h1, SLVERR);

    // a post of a free page
    reg_write(part_reg(part, P_REPLAY_POST), {16'd0, 1'b0, 7'(page + 3), 4'd0, 4'(part + 7)});
    failed_posts++;
    reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_0060);
    reg_check(part_reg(part, P_REPLAY_FAILS), 32'd3);
    reg_check(part_reg(part, P_REPLAYS), 32'd0);

    // both pages are free again, the lowest first
    claim(part, other);
    expect_equal("page claimed after a failed post", 32'(other), 32'(page));
    reg_write(part_reg(part, P_UNCLAIM), 32'(page));
  endtask

  // A replay of two pages: the candidate's first page listed, an empty page
  // posted after it. Its words 0 to 15 must come from the listed page.
  task automatic listed_replay(input int number, input int part, input int slot, input int first,
                               input int second);
    logic [63:0] descriptor;
    logic [31:0] words [FRAME_WORDS];
    int          length;
    descriptor = cands[number * CAND_LINES];
    window_select(part, first);
    for (int w = 0; w < 16; w++) begin
      reg_write(window_addr(first, w), cands[number * CAND_LINES + 1 + w][31:0]);
      reg_write(window_addr(first, w) + 16'd4, cands[number * CAND_LINES + 1 + w][63:32]);
    end
    reg_write(part_reg(part, P_RECORD0), descriptor[47:16]);
    reg_write(part_reg(part, P_RECORD1), {16'd0, descriptor[63:56], descriptor[55:48]});
    reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'(first), 8'd0});
    cand_record(number, part, slot, words, length);
    expect_frame(part * 16 + slot, length, words);
    expect_first_pass++;
    expect_frames++;
    timed_post(part, slot, second, 1'b1);
  endtask

  // the first true candidate of a kind (1 coded, 3 uncoded) from a number on
  function automatic int true_candidate(input int kind, input int from);
    for (int n = 0; n < CAND_COUNT; n++)
      if (cand_kind((from + n) % CAND_COUNT) == kind && cands[((from + n) % CAND_COUNT) * CAND_LINES][5])
        return (from + n) % CAND_COUNT;
    return 0;
  endfunction

  task automatic run_pool();
    int pairs [4][2];
    run_registers();
    for (int part = 0; part < 4; part++)
      failed_replays(part);

    // Every page of every partition. Two pages of each are then kept for a
    // replay list, the listed page below the posted one in page number
    // except in partition 1.
    pairs[0] = '{5, 37};
    pairs[1] = '{90, 64};
    pairs[2] = '{40, 41};
    pairs[3] = '{72, 73};
    for (int part = 0; part < 4; part++) begin
      pool_pages(part);
      for (int p = 0; p < 96; p++)
        if (p != pairs[part][0] && p != pairs[part][1])
          reg_write(part_reg(part, P_UNCLAIM), 32'(p));
      reg_check(part_reg(part, P_POOL_STATUS), 32'h0000_025E);
    end
    for (int part = 0; part < 4; part++)
      listed_replay(true_candidate(3, 5 * part), part, 3 * part, pairs[part][0], pairs[part][1]);
    wait_quiet(6000);
    read_counters();
    expect_equal("DROPS total", 32'(count_total[6]), 32'(failed_posts));
    count_total[6] = 0;
    check_counters(4 + failed_posts, 0, 0);
    check_pools_free();
    for (int part = 0; part < 4; part++) begin
      reg_check(part_reg(part, P_REPLAYS), 32'd1);
      reg_check(part_reg(part, P_REPLAY_FAILS), 32'd198);
    end
  endtask

  // ---------------------------------------------------------------------------
  // True frames on chosen slots, and frames of several pages on u_vit1
  // ---------------------------------------------------------------------------
  task automatic run_slots();
    int page;
    int number;
    int pages [16];
    int places [14];

    // slots 0, 1, 4, 5, 8, 9, 12 and 13 of partition 0, slots 0 and 12 or
    // 13 of the others, all posted before the first is decoded
    places = '{0, 1, 4, 5, 8, 9, 12, 13, 16, 28, 32, 45, 48, 61};
    number = 0;
    foreach (places[n]) begin
      number = true_candidate(places[n] % 16 >= 10 ? 1 : 3, number + 1);
      load_candidate(number, places[n] / 16, page);
      post_candidate(number, places[n] / 16, places[n] % 16, page);
    end
    wait_quiet(12000);
    check_counters(14, 0, 0);
    check_pools_free();

    // an uncoded frame of 71 bytes (3 pages), then the coded frames of 58
    // to 106 bytes, with heavy noise, decoded by u_vit1 alone
    load_maximal(MAX_COUNT, 1, pages);
    post_maximal(MAX_COUNT, 1, 3, pages);
    wait_quiet(6000);
    reg_write(REG_CONTROL, 32'h0000_000B);
    for (int n = 1; n < FRAME_COUNT; n++) begin
      load_maximal(MAX_COUNT + n, n % 4, pages);
      post_maximal(MAX_COUNT + n, n % 4, 10 + n, pages);
    end
    wait_quiet(30000);
    reg_write(REG_CONTROL, 32'h0000_000F);
    check_counters(FRAME_COUNT, 0, 0);
    check_pools_free();
  endtask

  // ---------------------------------------------------------------------------
  // Resets of run_resets one after the other: core alone, 169 stage alone,
  // then both. Every record of a part must be out and whole before the next.
  // ---------------------------------------------------------------------------
  task automatic reset_part_done(input string part);
    check_frames();
    checks++;
    if (frames_checked != frames_expected || sink_read != u_sink.beat_count)
      fail($sformatf("%s: %0d of %0d frame records, %0d of %0d words taken", part, frames_checked,
                     frames_expected, sink_read, u_sink.beat_count));
  endtask

  task automatic run_reset_parts();
    run_resets(1'b1, 1'b0);
    reset_part_done("reset_core");
    run_resets(1'b0, 1'b1);
    reset_part_done("reset_ls");
    run_resets(1'b1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Operating workloads (model/gen_load_vectors.py): noise on both streams at
  // their rates, and replayed candidates posted at the planned cycles of the
  // measured window
  // ---------------------------------------------------------------------------
  localparam int LOAD_MOST = 64;

  bit      load_mode          = 1'b0;
  int      load_window_start  = 0;
  int      load_window_end    = 0;
  int      load_count         = 0;
  int      load_line [LOAD_MOST];
  int      load_pages [LOAD_MOST][16];
  realtime window_start_ns    = -1.0;
  realtime window_end_ns      = -1.0;
  int      window_start_cycle = 0;
  int      window_end_cycle   = 0;
  int      window_start_868   = 0;
  int      window_end_868     = 0;

  // N-only from power-up: clk_hs never toggles
  initial
    if ($test$plusargs("test=load_nonly")) begin
      mode_nonly = 1'b1;
      hs_running = 1'b0;
    end

  // window edges at the 169 samples that bound it
  always @(src169_count)
    if (load_mode) begin
      if (src169_count == load_window_start) begin
        window_start_ns    = $realtime;
        window_start_cycle = u_clocks.core_cycles;
        window_start_868   = src868_count;
      end
      if (src169_count == load_window_end) begin
        window_end_ns    = $realtime;
        window_end_cycle = u_clocks.core_cycles;
        window_end_868   = src868_count;
      end
    end

  // STATUS and QUEUE polls, one every POLL_CYCLES in the window. Each poll
  // stands for the cycles up to the next, and only cycles inside the window
  // count.
  localparam int POLL_CYCLES = 40;

  int          poll_count     = 0;
  int          poll_cycle     = -1;
  logic [31:0] poll_status    = '0;
  logic [31:0] poll_queue     = '0;
  longint      busy_cycles [4] = '{0, 0, 0, 0};
  longint      waiting_cycles = 0;
  longint      in_use_cycles  = 0;
  longint      polled_cycles  = 0;
  int          waiting_most   = 0;
  int          in_use_most    = 0;

  task automatic pool_account(input int now);
    int from;
    int to;
    if (window_start_ns < 0.0 || poll_cycle < 0)
      return;
    from = (poll_cycle > window_start_cycle) ? poll_cycle : window_start_cycle;
    to   = (window_end_ns >= 0.0 && now > window_end_cycle) ? window_end_cycle : now;
    if (to <= from)
      return;
    for (int unit = 0; unit < 4; unit++)
      if (poll_status[unit])
        busy_cycles[unit] += to - from;
    waiting_cycles += longint'(poll_queue[14:8]) * (to - from);
    in_use_cycles  += longint'(poll_queue[6:0]) * (to - from);
    polled_cycles  += to - from;
  endtask

  task automatic pool_poll();
    logic [31:0] status;
    logic [31:0] queue;
    reg_read(REG_STATUS, status);
    pool_account(u_clocks.core_cycles);
    poll_cycle  = u_clocks.core_cycles;
    poll_status = status;
    reg_read(REG_QUEUE, queue);
    poll_queue = queue;
    if (window_start_ns >= 0.0 && window_end_ns < 0.0) begin
      if (int'(queue[14:8]) > waiting_most)
        waiting_most = int'(queue[14:8]);
      if (int'(queue[6:0]) > in_use_most)
        in_use_most = int'(queue[6:0]);
    end
    poll_count++;
  endtask

  // polls until a cycle, no closer than POLL_CYCLES
  task automatic poll_until(input int cycle);
    while (u_clocks.core_cycles < cycle) begin
      if (u_clocks.core_cycles >= poll_cycle + POLL_CYCLES)
        pool_poll();
      else
        @(posedge clk_ctl_out);
    end
  endtask

  function automatic int load_part(input int number);
    return int'(chan[load_line[number] + 1][33:32]);
  endfunction

  function automatic int load_slot(input int number);
    return int'(chan[load_line[number] + 1][39:36]);
  endfunction

  function automatic int load_page_count(input int number);
    return int'(chan[load_line[number]][12:8]);
  endfunction

  // pages claimed and written through the window
  task automatic load_pages_of(input int number);
    logic [15:0] addr;
    int          line;
    int          page;
    line = load_line[number] + 2;
    for (int p = 0; p < load_page_count(number); p++) begin
      claim(load_part(number), page);
      load_pages[number][p] = page;
      reg_write(REG_WIN_SELECT, {28'd0, 2'(page / 32), 2'(load_part(number))});
      for (int w = 0; w < 16; w++) begin
        addr = WINDOW_BASE + 16'((page % 32) << 7) + 16'(w << 3);
        reg_write(addr, chan[line + 16 * p + w][31:0]);
        reg_write(addr + 16'd4, chan[line + 16 * p + w][63:32]);
      end
    end
  endtask

  task automatic post_next(input int number);
    logic [63:0] descriptor;
    logic [31:0] words [FRAME_WORDS];
    int          part;
    int          slot;
    int          pages;
    int          length;
    int          line;
    descriptor = chan[load_line[number]];
    part   = load_part(number);
    slot   = load_slot(number);
    pages  = load_page_count(number);
    length = int'(chan[load_line[number] + 1][47:40]);
    line   = load_line[number] + 2 + 16 * pages;
    reg_write(part_reg(part, P_RECORD0), descriptor[47:16]);
    reg_write(part_reg(part, P_RECORD1), {16'd0, descriptor[63:56], descriptor[55:48]});
    for (int p = 0; p < pages - 1; p++)
      reg_write(part_reg(part, P_REPLAY_APPEND), {17'd0, 7'(load_pages[number][p]), 8'd0});
    if (descriptor[4])
      expect_first_pass++;
    else
      expect_first_fail++;
    if (descriptor[5]) begin
      for (int w = 0; w < FRAME_WORDS; w++)
        words[w] = (w < length) ? chan[line + w][31:0] : 32'd0;
      expect_frame(part * 16 + slot, length, words);
      expect_frames++;
    end
    timed_post(part, slot, load_pages[number][pages - 1], descriptor[5]);
  endtask

  // Slot levels: before the window every live slot must have one, and
  // after the streams every level must equal the model's.
  task automatic load_levels(input int line, input bit nonly, input bit after);
    logic [31:0] data;
    for (int part = 0; part < 4; part++)
      for (int number = 0; number < 4; number++) begin
        reg_read(part_reg(part, P_LEVEL0 + 8'(number)), data);
        if (after) begin
          expect_equal($sformatf("level register %0d of partition %0d", number, part), data,
                       chan[line + 4 * part + number][31:0]);
        end else begin
          for (int j = 0; j < 4; j++) begin
            bit live;
            live = !nonly || 4 * number + j >= 10;
            checks++;
            if ((data[8 * j +: 8] != 0) != live)
              fail($sformatf("slot %0d of partition %0d has level %0d at the window start", 4 * number + j,
                             part, data[8 * j +: 8]));
          end
        end
      end
  endtask

  task automatic run_load(input bit nonly, input string file);
    logic [63:0] setup;
    logic [63:0] plan;
    logic [31:0] data;
    string       name;
    int          levels_line;
    int          line;
    int          due;
    int          late;
    int          late_most;
    int          pages;
    int          posted [4];
    int          kinds [4];
    int          window_cycles;
    real         share [4];

    name = nonly ? "load_nonly" : "load_wide";
    $readmemh(file, chan);
    chan_868 = int'(chan[0][15:0]);
    chan_169 = int'(chan[0][31:16]);
    chan_slots = 0;
    line  = 1 + chan_868 + chan_169;
    setup = chan[line];
    plan  = chan[line + 1];
    levels_line = line + 2;
    load_window_start = int'(setup[15:0]);
    load_window_end   = int'(setup[15:0]) + int'(setup[31:16]);
    load_count        = int'(setup[47:32]);
    checks++;
    if (setup[56] != nonly || load_count > LOAD_MOST || load_window_end != chan_169 || (chan_868 == 0) != nonly) begin
      fail($sformatf("%s does not hold this run's workload", file));
      return;
    end
    line = levels_line + 16;
    pages = 0;
    for (int n = 0; n < 4; n++) begin
      posted[n] = 0;
      kinds[n]  = 0;
    end
    for (int n = 0; n < load_count; n++) begin
      load_line[n] = line;
      pages += int'(chan[line][12:8]);
      kinds[int'(chan[line][3:0])]++;
      line += 2 + 16 * int'(chan[line][12:8]) + int'(chan[line + 1][47:40]);
    end

    // the reset configuration searches every slot at the detection threshold
    reg_check(REG_CODED_SLOTS, 32'h0000_FC00);
    for (int part = 0; part < 4; part++) begin
      reg_check(part_reg(part, P_SLOT_ENABLE), 32'h0000_FFFF);
      reg_check(part_reg(part, P_SLOT_CODED), 32'h0000_FC00);
      reg_check(part_reg(part, P_THRESHOLD), 32'd22);
    end

    chan_mode     = 1'b1;
    load_mode     = 1'b1;
    src169_enable = 1'b1;
    src868_enable = !nonly;

    // Every candidate is loaded while the channelizer starts, so that the
    // window holds only the posts and the units' own page traffic.
    for (int n = 0; n < load_count; n++)
      load_pages_of(n);
    checks++;
    if (src169_count >= load_window_start - 8)
      fail("candidates still loading at the window start");
    while (src169_count < load_window_start - 8)
      @(posedge clk_ls);
    load_levels(levels_line, nonly, 1'b0);
    pool_poll();
    checks++;
    if (window_start_ns >= 0.0)
      fail("the window opened before the start-up checks ended");
    while (window_start_ns < 0.0)
      @(posedge clk_ls);

    // each candidate is posted at its arrival cycle
    late_most = 0;
    for (int n = 0; n < load_count; n++) begin
      due = window_start_cycle + int'(chan[load_line[n] + 1][31:0]);
      poll_until(due);
      late = u_clocks.core_cycles - due;
      if (late > late_most)
        late_most = late;
      post_next(n);
      posted[load_part(n)]++;
    end
    while (window_end_ns < 0.0)
      poll_until(u_clocks.core_cycles + 1);
    pool_poll();

    // every job has ended and every record has left inside the window
    check_frames();
    reg_read(REG_QUEUE, data);
    checks++;
    if (poll_status[3:0] != 0 || data != 0 || frames_checked != frames_expected)
      fail($sformatf("pool busy at the window end: STATUS 0x%0h, QUEUE 0x%08h, %0d of %0d records", poll_status,
                     data, frames_checked, frames_expected));

    // The last sample starts a sub-band job of chan_b (2,233 cycles), whose
    // slot samples count in the levels.
    repeat (1300)
      @(posedge clk_ctl_out);
    load_levels(levels_line, nonly, 1'b1);
    for (int part = 0; part < 4; part++) begin
      reg_check(part_reg(part, P_HITS), 32'(posted[part]));
      reg_check(part_reg(part, P_REPLACED), 32'd0);
    end
    check_counters(load_count, 0, 0);
    check_pools_free();

    // traffic against the plan
    checks++;
    if (posted[0] + posted[1] + posted[2] + posted[3] != load_count)
      fail($sformatf("%0d of %0d candidates posted", posted[0] + posted[1] + posted[2] + posted[3], load_count));
    window_cycles = window_end_cycle - window_start_cycle;
    for (int unit = 0; unit < 4; unit++)
      share[unit] = 100.0 * real'(busy_cycles[unit]) / real'(polled_cycles);
    checks++;
    if (polled_cycles != window_cycles)
      fail($sformatf("polls cover %0d of the window's %0d cycles", polled_cycles, window_cycles));
    checks++;
    if (int'(plan[7:0]) != kinds[2] || int'(plan[15:8]) != kinds[0] || int'(plan[23:16]) != kinds[3]
        || int'(plan[31:24]) != kinds[1] || frames_checked != kinds[1] + kinds[3])
      fail($sformatf("%0d frame records of the %0d true candidates planned", frames_checked,
                     plan[23:16] + plan[31:24]));
    checks++;
    due = nonly ? 0 : 3 * (load_window_end - load_window_start) / 2;
    if (window_end_868 - window_start_868 < due - 1 || window_end_868 - window_start_868 > due + 1
        || src868_count != chan_868 || src169_count != chan_169)
      fail($sformatf("%0d 868 samples in the window, %0d and %0d in all", window_end_868 - window_start_868,
                     src868_count, src169_count));
    checks++;
    if (late_most > 200)
      fail($sformatf("a candidate posted %0d cycles after its arrival", late_most));
    checks++;
    if (share[0] == 0.0 || share[1] == 0.0 || share[0] > 90.0 || share[1] > 90.0)
      fail($sformatf("decoders busy %0.1f%% and %0.1f%% of the window", share[0], share[1]));
    if (nonly) begin
      checks++;
      if (u_clocks.hs_cycles != 0 || s868_tvalid !== 1'b0 || u_clocks.source != 2)
        fail($sformatf("clk_hs toggled %0d times or clk_core not from clk_ls", u_clocks.hs_cycles));
    end

    $display("FIGURE window_start_ns %0d", longint'($ceil(window_start_ns)));
    $display("FIGURE window_end_ns %0d", longint'($floor(window_end_ns)));
    $display("%s: window %0d clk_core cycles, %0d 868 and %0d 169 samples", name, window_cycles,
             window_end_868 - window_start_868, load_window_end - load_window_start);
    $display("%s: %0d candidates, %0d pages: %0d false R2, %0d false N, %0d R2 and %0d N frames; latest post %0d cycles after its arrival",
             name, load_count, pages, kinds[2], kinds[0], kinds[3], kinds[1], late_most);
    $display("%s: busy share u_vit0 %0.1f%%, u_vit1 %0.1f%%, u_crc %0.1f%%, u_frame %0.1f%% (%0d polls)", name,
             share[0], share[1], share[2], share[3], poll_count);
    $display("%s: records waiting first at most %0d, mean %0.2f; records in use at most %0d, mean %0.2f", name,
             waiting_most, real'(waiting_cycles) / real'(polled_cycles), in_use_most,
             real'(in_use_cycles) / real'(polled_cycles));
  endtask

  initial begin
    $readmemh("tests/cases/top_cands.hex", cands);
    $readmemh("tests/cases/eco1_top_chan.hex", chan);
    $readmemh("tests/cases/top_maxframe.hex", maxf, 0, MAX_COUNT * MAX_LINES - 1);
    $readmemh("tests/cases/top_frames.hex", maxf, MAX_COUNT * MAX_LINES);
    #1;
    start_up();
    case (test)
      "axil":         run_axil();
      "replay":       run_replay();
      "backpressure": run_backpressure();
      "workload":     run_workload();
      "chan":         run_chan();
      "maxframe":     run_maxframe();
      "reset_core":   run_resets(1'b1, 1'b0);
      "reset_ls":     run_resets(1'b0, 1'b1);
      "reset_both":   run_resets(1'b1, 1'b1);
      "resets":       run_reset_parts();
      "load_wide":    run_load(1'b0, "tests/cases/top_load_wide.hex");
      "load_nonly":   run_load(1'b1, "tests/cases/top_load_nonly.hex");
      "modes":        run_modes();
      "pool":         run_pool();
      "slots":        run_slots();
      default:    fail({"no run named ", test});
    endcase
    check_frames();
    if (frames_checked != frames_expected) begin
      fail($sformatf("%0d frame records expected, %0d arrived", frames_expected, frames_checked));
      for (int e = 0; e < FRAME_SLOTS; e++)
        if (frame_head[e] != frame_tail[e])
          $display("missing frame record of partition %0d slot %0d", e / 16, e % 16);
    end
    errors += u_axil.errors + u_sink.errors + u_clocks.errors;
    $display("%s: %0d checks, %0d frames, %0d clk_core cycles", test, checks, frames_checked,
             u_clocks.core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
