// ---------------------------------------------------------------------------
// clk_ctrl_tb.sv : unit bench of the clock root and input stages
// ---------------------------------------------------------------------------
`timescale 1ns/1fs

module clk_ctrl_tb;

  // -------------------------------------------------------------------------
  // Pins and parameters
  // -------------------------------------------------------------------------
  localparam real HS_PERIOD   = 8.680;
  localparam real LS_PERIOD   = 13.020;
  localparam real SCAN_PERIOD = 40.0;
  localparam real MIN_PHASE   = 4.3;
  localparam real RST_MIN     = 39.06;
  localparam real RST_LONG    = 104.16;

  logic        clk_hs;
  logic        clk_ls;
  logic        clk_scan;
  logic        scan_mode;
  logic        mode_nonly;
  logic        rst_core_n;
  logic        rst_ls_n;

  logic        clk_core;
  logic        clk_ctl;
  logic        ctl_phase;
  logic        core_rst_n;
  logic        clk_ls_int;
  logic        ls_rst_n;
  logic        ls_core_rst_n;
  logic        hs_selected;
  logic        clk_core_out;
  logic        clk_ctl_out;

  logic [23:0] s868_tdata;
  logic        s868_tvalid;
  logic        s868_tready;
  logic [23:0] s169_tdata;
  logic        s169_tvalid;
  logic        s169_tready;

  logic        a_valid;
  logic [11:0] a_i;
  logic [11:0] a_q;
  logic        a_ready;
  logic        b_valid;
  logic [11:0] b_i;
  logic [11:0] b_q;
  logic        b_ready;

  // -------------------------------------------------------------------------
  // Units under test
  // -------------------------------------------------------------------------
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

  in868 u_in868 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .hs_selected (hs_selected),
    .s868_tdata  (s868_tdata),
    .s868_tvalid (s868_tvalid),
    .s868_tready (s868_tready),
    .x_valid     (a_valid),
    .x_i         (a_i),
    .x_q         (a_q),
    .x_ready     (a_ready)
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
    .x_valid       (b_valid),
    .x_i           (b_i),
    .x_q           (b_q),
    .x_ready       (b_ready)
  );

  // -------------------------------------------------------------------------
  // Error reporting
  // -------------------------------------------------------------------------
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $realtime, text);
    end
  endtask

  // -------------------------------------------------------------------------
  // Clock sources
  // -------------------------------------------------------------------------
  // clk_hs runs while hs_edges_left is not zero; each rising edge counts one
  // down, and at zero the pin holds hs_level.
  real hs_high = HS_PERIOD / 2.0;
  real hs_low  = HS_PERIOD / 2.0;
  int  hs_edges_left = 0;
  bit  hs_level;
  real hs_rise_time = -1.0;
  real hs_last_fall = -1.0;

  always begin
    if (hs_edges_left == 0) begin
      clk_hs = hs_level;
      @(hs_edges_left or hs_level);
    end else begin
      clk_hs = 1'b1;
      hs_rise_time = $realtime;
      if (hs_edges_left > 0) begin
        hs_edges_left = hs_edges_left - 1;
      end
      #(hs_high);
      if (hs_edges_left != 0 || !hs_level) begin
        clk_hs = 1'b0;
        hs_last_fall = $realtime;
        #(hs_low);
      end
    end
  end

  real ls_period = LS_PERIOD;
  bit  ls_run = 1'b1;
  real ls_rise_time = -1.0;

  always begin
    if (!ls_run) begin
      clk_ls = 1'b0;
      @(ls_run);
    end else begin
      clk_ls = 1'b1;
      ls_rise_time = $realtime;
      #(ls_period / 2.0);
      clk_ls = 1'b0;
      #(ls_period / 2.0);
    end
  end

  bit scan_run;

  always begin
    if (!scan_run) begin
      clk_scan = 1'b0;
      @(scan_run);
    end else begin
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // Stream sources: 868 on the clk_hs pin, 169 on the clk_ls pin
  // -------------------------------------------------------------------------
  bit        traffic;
  int        gap_868 = 3;
  int        gap_169 = 2;
  logic [23:0] next_868;
  logic [23:0] next_169;
  int        wait_868;
  int        wait_169;
  int        sent_868;
  int        sent_169;

  // Beats taken before a reset has closed a port may be lost; the first beat
  // taken after it must arrive.
  bit          armed_868;
  bit          armed_169;
  bit          first_868;
  bit          first_169;
  logic [23:0] must_868;
  logic [23:0] must_169;
  bit          must_valid_868;
  bit          must_valid_169;

  // The 169 port counts as closed once its write side has stopped at least
  // three clk_ls edges after the reset, when the synchronized clear has
  // arrived.
  int armed_edges_169;

  always @(negedge rst_core_n) begin
    armed_868 = 1'b1;
    armed_169 = 1'b1;
    armed_edges_169 = 0;
  end

  always @(negedge rst_ls_n) begin
    armed_169 = 1'b1;
    armed_edges_169 = 0;
  end

  always @(posedge clk_hs) begin
    if (armed_868 && !s868_tready) begin
      armed_868 = 1'b0;
      first_868 = 1'b1;
    end
  end

  always @(posedge clk_ls) begin
    armed_edges_169++;
    if (armed_169 && armed_edges_169 > 3 && !u_in169.u_write.wr_run) begin
      armed_169 = 1'b0;
      first_169 = 1'b1;
    end
  end

  always @(posedge clk_hs) begin
    if (s868_tvalid && s868_tready) begin
      int gap;
      gap = $urandom_range(gap_868, 0);
      sent_868 <= sent_868 + 1;
      next_868 <= next_868 + 24'd1;
      s868_tvalid <= (gap == 0) && traffic;
      wait_868 <= gap;
      if (first_868) begin
        must_868  <= next_868;
        must_valid_868 <= 1'b1;
        first_868 <= 1'b0;
      end
    end else if (wait_868 > 0) begin
      wait_868 <= wait_868 - 1;
    end else if (traffic) begin
      s868_tvalid <= 1'b1;
    end
  end

  assign s868_tdata = next_868;

  always @(posedge clk_ls) begin
    if (s169_tvalid && s169_tready) begin
      int gap;
      gap = $urandom_range(gap_169, 0);
      sent_169 <= sent_169 + 1;
      next_169 <= next_169 + 24'd1;
      s169_tvalid <= (gap == 0) && traffic;
      wait_169 <= gap;
      if (first_169) begin
        must_169  <= next_169;
        must_valid_169 <= 1'b1;
        first_169 <= 1'b0;
      end
    end else if (wait_169 > 0) begin
      wait_169 <= wait_169 - 1;
    end else if (traffic) begin
      s169_tvalid <= 1'b1;
    end
  end

  assign s169_tdata = next_169;

  // -------------------------------------------------------------------------
  // Channelizer stand-in: clears for 256 cycles after reset, then stalls
  // now and then
  // -------------------------------------------------------------------------
  int clear_count;
  bit stall_a;
  bit stall_b;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= 256;
      stall_a     <= 1'b0;
      stall_b     <= 1'b0;
    end else begin
      if (clear_count > 0) begin
        clear_count <= clear_count - 1;
      end
      stall_a <= ($urandom_range(7, 0) == 0);
      stall_b <= ($urandom_range(7, 0) == 0);
    end
  end

  assign a_ready = core_rst_n && clear_count == 0 && !stall_a;
  assign b_ready = core_rst_n && clear_count == 0 && !stall_b;

  // -------------------------------------------------------------------------
  // Scoreboards: every beat arrives once and in order; beats may be lost
  // only across a reset
  // -------------------------------------------------------------------------
  logic [23:0] expect_868;
  logic [23:0] expect_169;
  int          got_868;
  int          got_169;
  int          lost_868;
  int          lost_169;

  always @(posedge clk_core) begin
    if (core_rst_n && a_valid && a_ready) begin
      if ({a_q, a_i} !== expect_868) begin
        if (must_valid_868 && {a_q, a_i} > expect_868 && {a_q, a_i} <= must_868) begin
          lost_868 = lost_868 + int'({a_q, a_i} - expect_868);
        end else begin
          fail($sformatf("868 sample %0d, expected %0d", {a_q, a_i}, expect_868));
        end
      end
      expect_868 = {a_q, a_i} + 24'd1;
      got_868++;
    end
    if (core_rst_n && b_valid && b_ready) begin
      if ({b_q, b_i} !== expect_169) begin
        if (must_valid_169 && {b_q, b_i} > expect_169 && {b_q, b_i} <= must_169) begin
          lost_169 = lost_169 + int'({b_q, b_i} - expect_169);
        end else begin
          fail($sformatf("169 sample %0d, expected %0d", {b_q, b_i}, expect_169));
        end
      end
      expect_169 = {b_q, b_i} + 24'd1;
      got_169++;
    end
  end

  // -------------------------------------------------------------------------
  // Clock checks
  // -------------------------------------------------------------------------
  // Phases are checked except the one cut by a reset assertion.
  real core_edge = -1.0;
  real min_phase = 1.0e9;
  real max_phase = 0.0;
  bit  phase_check;
  bit  reset_cut;
  int  core_edges;

  always @(negedge rst_core_n) begin
    reset_cut = 1'b1;
  end

  always @(clk_core) begin
    if (core_edge >= 0.0 && phase_check && !reset_cut && rst_core_n) begin
      if ($realtime - core_edge < min_phase) begin
        min_phase = $realtime - core_edge;
      end
      if ($realtime - core_edge > max_phase) begin
        max_phase = $realtime - core_edge;
      end
      if ($realtime - core_edge < MIN_PHASE) begin
        fail($sformatf("clk_core phase %.3f ns", $realtime - core_edge));
      end
    end
    core_edge = $realtime;
    reset_cut = !rst_core_n;
    if (clk_core === 1'b1) begin
      core_edges++;
    end
  end

  // clk_ctl phases last a whole clk_core period; both arms never open
  real ctl_edge = -1.0;
  bit  ctl_reset_cut;

  always @(negedge rst_core_n) begin
    ctl_reset_cut = 1'b1;
  end

  always @(clk_ctl) begin
    if (ctl_edge >= 0.0 && phase_check && !scan_mode && !ctl_reset_cut && rst_core_n) begin
      if ($realtime - ctl_edge < 2.0 * MIN_PHASE) begin
        fail($sformatf("clk_ctl phase %.3f ns", $realtime - ctl_edge));
      end
    end
    ctl_edge = $realtime;
    ctl_reset_cut = !rst_core_n;
  end

  always @(u_clk.hs_enable or u_clk.ls_enable) begin
    if ($realtime > 1.0 && u_clk.hs_enable === 1'b1 && u_clk.ls_enable === 1'b1) begin
      fail("both mux arms open");
    end
  end

  // The divider clear asserts only while clk_core stands still. Its release
  // comes as an arm opens on a falling edge of its source, so the next
  // clk_core edge is half a source period away. An edge in the same time
  // step as the clear's fall is the pin reset cutting a phase, and is
  // allowed.
  // half the source period less the 40 ps duty-cycle budget (clocking, section 8)
  localparam real HS_CLEAR_LEAD = HS_PERIOD / 2.0 - 0.040;
  localparam real LS_CLEAR_LEAD = LS_PERIOD / 2.0 - 0.040;

  real clear_low_from = 0.0;
  real clear_release  = -1.0;
  real clear_limit;
  bit  clear_from_hs;
  bit  clear_pending;
  int  clear_edge_checks;
  int  clear_releases;
  int  clear_checks_hs;
  int  clear_checks_ls;
  real clear_lead_hs = 1.0e9;
  real clear_lead_ls = 1.0e9;

  always @(negedge u_clk.divider_clear_n) begin
    clear_low_from = $realtime;
  end

  always @(posedge u_clk.divider_clear_n) begin
    clear_low_from = -1.0;
    if (!scan_mode && $realtime > 1.0) begin
      clear_releases++;
      clear_release = $realtime;
      clear_pending = 1'b1;
      clear_from_hs = (u_clk.hs_enable === 1'b1);
      clear_limit   = clear_from_hs ? HS_CLEAR_LEAD : LS_CLEAR_LEAD;
      if (u_clk.hs_enable !== 1'b1 && u_clk.ls_enable !== 1'b1) begin
        fail("divider clear released with both arms closed");
      end
    end
  end

  always @(posedge clk_core) begin
    if (!scan_mode && $realtime > 1.0) begin
      clear_edge_checks++;
      if (u_clk.divider_clear_n !== 1'b1 && clear_low_from >= 0.0 && clear_low_from < $realtime) begin
        fail($sformatf("clk_core rising edge with the divider clear asserted since %.3f ns", clear_low_from));
      end
    end
    if (clear_pending && !scan_mode) begin
      if (clear_from_hs) begin
        clear_checks_hs++;
        if ($realtime - clear_release < clear_lead_hs) begin
          clear_lead_hs = $realtime - clear_release;
        end
      end else begin
        clear_checks_ls++;
        if ($realtime - clear_release < clear_lead_ls) begin
          clear_lead_ls = $realtime - clear_release;
        end
      end
      if ($realtime - clear_release < clear_limit) begin
        fail($sformatf("divider clear released %.3f ns before a clk_core edge, under %.3f ns",
                       $realtime - clear_release, clear_limit));
      end
    end
    clear_pending = 1'b0;
  end

  real grant_fall = -1.0;

  always @(negedge u_clk.hs_grant) begin
    grant_fall = $realtime;
  end

  // 868 beats are taken only on clk_core edges that come from clk_hs
  int accepted_868;
  int ls_edges_while_hs;

  always @(posedge clk_core) begin
    if (!scan_mode && s868_tready && $realtime > 1.0) begin
      if (hs_rise_time != $realtime) begin
        fail("s868_tready high on a clk_core edge not from clk_hs");
      end
    end
    if (!scan_mode && core_rst_n && $realtime > 1.0 && hs_selected && hs_rise_time != $realtime) begin
      ls_edges_while_hs++;
    end
    if (s868_tvalid && s868_tready) begin
      accepted_868++;
    end
  end

  // ctl_phase is high in the cycle that ends on a clk_ctl rising edge
  int ctl_checks;

  always @(posedge clk_core) begin
    logic phase_before;
    logic ctl_before;
    phase_before = ctl_phase;
    ctl_before   = clk_ctl;
    #0.01;
    if (clk_core_out !== clk_core || clk_ctl_out !== clk_ctl) begin
      fail("forwarded clock differs from its clock");
    end
    if (!scan_mode && core_rst_n && phase_check) begin
      ctl_checks++;
      if (clk_ctl === ctl_before) begin
        fail("clk_ctl missed a clk_core edge");
      end
      if (phase_before !== (clk_ctl === 1'b1)) begin
        fail("ctl_phase does not mark the cycle before a clk_ctl rising edge");
      end
    end
  end

  // no transfer while the channelizer clears its delay line
  int ls_edges_clearing;

  always @(posedge clk_ls) begin
    if (clear_count > 0 && !scan_mode) begin
      ls_edges_clearing++;
    end else begin
      ls_edges_clearing = 0;
    end
    if (ls_edges_clearing > 4 && s169_tready) begin
      fail("s169_tready high while the channelizer clears");
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n && clear_count > 0 && clear_count < 255 && s868_tready) begin
      fail("s868_tready high while the channelizer clears");
    end
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge clk_ls) begin
    if (!scan_mode) begin
      if ((!rst_ls_n || !ls_rst_n) && s169_tready) begin
        fail("s169_tready high in the 169 reset");
      end
      // The pin clears core_rst_n at once. The check reads core_rst_n and not
      // the pin, so that a pin that falls at this clk_ls edge, which the
      // design may take either way, is judged from the next edge on.
      if (!core_rst_n && s169_tready) begin
        fail("s169_tready high in the core reset");
      end
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n && s868_tready && $realtime > 1.0) begin
      fail("s868_tready high in the core reset");
    end
  end

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------
  task automatic hs_start();
    hs_edges_left = -1;
  endtask

  task automatic hs_stop_after(input int edges, input bit level);
    hs_level = level;
    hs_edges_left = edges;
  endtask

  // time from rst_core_n release to the core reset release
  real release_time;
  real startup;

  task automatic core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic ls_reset(input real length);
    rst_ls_n = 1'b0;
    #(length);
    rst_ls_n = 1'b1;
  endtask

  task automatic wait_core_release(input real limit);
    real start;
    start = $realtime;
    while (core_rst_n !== 1'b1 && $realtime - start < limit) begin
      #1;
    end
    startup = $realtime - release_time;
    if (core_rst_n !== 1'b1) begin
      fail("core reset not released");
    end
  endtask

  // both clocks running, out of reset, checks and streams on
  task automatic start_running();
    hs_start();
    rst_ls_n = 1'b1;
    core_reset(100.0);
    wait_core_release(2000.0);
    phase_check = 1'b1;
    traffic = 1'b1;
  endtask

  task automatic check_known();
    if ($isunknown({clk_core, clk_ctl, ctl_phase, core_rst_n, ls_rst_n, ls_core_rst_n, hs_selected,
                    s868_tready, s169_tready, a_valid, b_valid})) begin
      fail("control output unknown after reset");
    end
  endtask

  // clk_core runs from clk_ls: the last rising edge came with clk_ls
  task automatic expect_source(input bit from_hs, input string where);
    int edges;
    edges = core_edges;
    #(4.0 * LS_PERIOD);
    if (core_edges - edges < 2) begin
      fail({"clk_core stopped ", where});
    end else begin
      @(posedge clk_core);
      if (from_hs && hs_rise_time != $realtime) begin
        fail({"clk_core not from clk_hs ", where});
      end
      if (!from_hs && ls_rise_time != $realtime) begin
        fail({"clk_core not from clk_ls ", where});
      end
    end
  endtask

  // both streams move
  task automatic expect_traffic(input bit stream_868, input string where);
    int got_a;
    int got_b;
    got_a = got_868;
    got_b = got_169;
    #(6000.0);
    if (got_169 == got_b) begin
      fail({"169 stream stalled ", where});
    end
    if (stream_868 && got_868 == got_a) begin
      fail({"868 stream stalled ", where});
    end
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------
  string test_name;
  int    seed;

  initial begin
    errors        = 0;
    scan_mode     = 1'b0;
    scan_run      = 1'b0;
    mode_nonly    = 1'b0;
    rst_core_n    = 1'b1;
    rst_ls_n      = 1'b1;
    s868_tvalid   = 1'b0;
    s169_tvalid   = 1'b0;
    next_868      = 24'd0;
    next_169      = 24'd0;
    expect_868    = 24'd0;
    expect_169    = 24'd0;
    wait_868      = 0;
    wait_169      = 0;
    traffic       = 1'b0;
    phase_check   = 1'b0;
    hs_level      = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "switch";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("clk_ctrl_tb: test %s", test_name);

    // reset edges, also from a random start state
    #1;
    rst_core_n = 1'b0;
    rst_ls_n   = 1'b0;

    case (test_name)
      "powerup_hs0": test_powerup(1'b0);
      "powerup_hs1": test_powerup(1'b1);
      "powerup_wide": test_powerup_wide();
      "stop":        test_stop();
      "pause":       test_pause();
      "switch":      test_switch();
      "drift":       test_drift();
      "resets":      test_resets();
      "scan":        test_scan();
      "toggle":      test_toggle();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("clk_core phases from %.3f ns to %.3f ns, ctl_phase checks %0d", min_phase, max_phase,
             ctl_checks);
    $display("868 beats: sent %0d received %0d lost %0d", sent_868, got_868, lost_868);
    $display("169 beats: sent %0d received %0d lost %0d", sent_169, got_169, lost_169);
    $display("divider clear: %0d clk_core edges checked, %0d releases, %0d checked (clk_hs arm %0d, clk_ls arm %0d)",
             clear_edge_checks, clear_releases, clear_checks_hs + clear_checks_ls, clear_checks_hs, clear_checks_ls);
    if (clear_checks_hs > 0) begin
      $display("divider clear: shortest lead %.3f ns from the clk_hs arm", clear_lead_hs);
    end
    if (clear_checks_ls > 0) begin
      $display("divider clear: shortest lead %.3f ns from the clk_ls arm", clear_lead_ls);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "clk_ctrl_tb: %0d errors", errors);
    end
  end

  // Bad input: the divider clear is forced low across one clk_core edge and
  // let go 3 ns before the next, so both clear checks must fail.
  initial begin
    if ($test$plusargs("bad_divider_clear")) begin
      wait (phase_check === 1'b1);
      #(2000.0);
      @(posedge clk_core);
      #1.0;
      $display("%t forcing the divider clear", $realtime);
      force u_clk.divider_clear_n = 1'b0;
      @(posedge clk_core);
      #(HS_PERIOD - 3.0);
      release u_clk.divider_clear_n;
    end
  end

  // watchdog
  initial begin
    #(5.0e6);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $fatal(1, "clk_ctrl_tb: watchdog");
  end

  // power-up in nonly with clk_hs held at one level
  task automatic test_powerup(input bit level);
    hs_level   = level;
    mode_nonly = 1'b1;
    #(3.0 * LS_PERIOD);
    rst_ls_n = 1'b1;
    core_reset(100.0);
    wait_core_release(2000.0);
    $display("start-up in nonly with clk_hs at %0d: %.1f ns", level, startup);
    check_known();
    phase_check = 1'b1;
    traffic = 1'b1;
    expect_source(1'b0, "at power-up");
    if (hs_selected !== 1'b0) begin
      fail("status wrong at power-up in nonly");
    end
    expect_traffic(1'b0, "at power-up");
    check_known();
  endtask

  task automatic test_powerup_wide();
    hs_start();
    #(3.0 * LS_PERIOD);
    rst_ls_n = 1'b1;
    core_reset(100.0);
    wait_core_release(2000.0);
    $display("start-up in wide: %.1f ns", startup);
    check_known();
    phase_check = 1'b1;
    traffic = 1'b1;
    expect_source(1'b1, "at power-up");
    expect_traffic(1'b1, "at power-up");
    if (hs_selected !== 1'b1) begin
      fail("status wrong at power-up in wide");
    end
  endtask

  // clk_hs stops 1, 2 or 3 cycles after mode_nonly rises, high or low. The
  // second pass adds a core reset with clk_hs stopped in nonly and one while
  // clk_core waits for clk_hs in the switch back.
  task automatic test_stop();
    start_running();
    for (int with_reset = 0; with_reset <= 1; with_reset++) begin
      for (int edges = 1; edges <= 3; edges++) begin
        for (int level = 0; level <= 1; level++) begin
          expect_traffic(1'b1, "before the stop");
          @(posedge clk_hs);
          #($urandom_range(8000, 0) / 1000.0);
          mode_nonly = 1'b1;
          hs_stop_after(edges, level[0]);
          wait (hs_edges_left == 0);
          wait (u_clk.ls_enable === 1'b1);
          $display("clk_hs stopped %0d cycles after the switch at %0d: clk_ls arm on %.1f ns after the last falling edge",
                   edges, level, $realtime - hs_last_fall);
          // eight clk_ls cycles after the last clk_hs edge for the detector,
          // and eight after the grant falls for the clk_hs arm to settle
          if ($realtime > hs_last_fall + 8.0 * LS_PERIOD + 0.01
              && $realtime > grant_fall + 8.0 * LS_PERIOD + 0.01) begin
            fail("clk_ls arm opened late after clk_hs stopped");
          end
          expect_source(1'b0, "after clk_hs stopped");
          if (hs_selected !== 1'b0) begin
            fail("hs_selected high after clk_hs stopped");
          end
          expect_traffic(1'b0, "after clk_hs stopped");
          if (with_reset == 1) begin
            core_reset(RST_MIN);
            wait_core_release(2000.0);
            expect_traffic(1'b0, "after a core reset with clk_hs stopped");
          end
          mode_nonly = 1'b0;
          #(10.0 * LS_PERIOD);
          if (with_reset == 1) begin
            core_reset(RST_MIN);
          end
          hs_start();
          if (with_reset == 1) begin
            wait_core_release(2000.0);
          end
          #(30.0 * LS_PERIOD);
          expect_source(1'b1, "after clk_hs restarted");
        end
      end
    end
  endtask

  // 20 switches each way with both clocks running and traffic
  task automatic test_switch();
    start_running();
    gap_868 = 1;
    gap_169 = 1;
    for (int count = 0; count < 20; count++) begin
      expect_traffic(1'b1, "in wide");
      #($urandom_range(20000, 0) / 1000.0);
      mode_nonly = 1'b1;
      #(20.0 * LS_PERIOD);
      expect_source(1'b0, "after a switch to nonly");
      expect_traffic(1'b0, "in nonly");
      #($urandom_range(20000, 0) / 1000.0);
      mode_nonly = 1'b0;
      #(20.0 * LS_PERIOD);
      expect_source(1'b1, "after a switch to wide");
    end

    // A core reset while clk_core stands still in a switch asserts the
    // divider clear, and the arm of the new mode releases it.
    for (int count = 0; count < 8; count++) begin
      mode_nonly = ~mode_nonly;
      wait (u_clk.hs_enable === 1'b0 && u_clk.ls_enable === 1'b0);
      #(count * 1.9);
      core_reset(RST_MIN);
      wait_core_release(2000.0);
      expect_source(!mode_nonly, "after a core reset in a switch");
      expect_traffic(!mode_nonly, "after a core reset in a switch");
    end
    if (ls_edges_while_hs != 0) begin
      fail($sformatf("hs_selected high on %0d clk_ls edges", ls_edges_while_hs));
    end
    if (sent_868 != accepted_868) begin
      fail($sformatf("868 source counted %0d transfers, the input stage %0d", sent_868, accepted_868));
    end
  endtask

  // clk_hs pauses in wide mode for 1 to 40 half periods, high and low. No
  // stop may be declared, since only an N-only request arms the detector,
  // and clk_core must take every clk_hs edge with full phases.
  int hs_rises;
  bit stop_seen;

  always @(posedge clk_hs) begin
    hs_rises++;
  end

  always @(posedge u_clk.hs_stopped) begin
    stop_seen = 1'b1;
  end

  task automatic test_pause();
    int hs_before;
    int core_before;
    start_running();
    expect_traffic(1'b1, "before the pauses");
    stop_seen = 1'b0;
    for (int half = 1; half <= 40; half++) begin
      for (int level = 0; level <= 1; level++) begin
        repeat (12) @(posedge clk_ls);
        @(posedge clk_hs);
        #1.0;
        hs_before   = hs_rises;
        core_before = core_edges;
        hs_stop_after(1, level[0]);
        wait (hs_edges_left == 0);
        if (level == 0) begin
          @(negedge clk_hs);
        end
        #(half * HS_PERIOD / 2.0);
        hs_start();
        repeat (20) @(posedge clk_hs);
        #1.0;
        if (hs_rises - hs_before != core_edges - core_before) begin
          fail($sformatf("clk_hs paused %0d half periods at %0d: %0d clk_hs and %0d clk_core edges", half, level,
                         hs_rises - hs_before, core_edges - core_before));
        end
      end
    end
    if (stop_seen) begin
      fail("clk_hs declared stopped in wide mode");
    end
    expect_traffic(1'b1, "after the pauses");
  endtask

  // clk_hs with a 49.8% duty cycle and a drifting phase is never taken as stopped
  task automatic test_drift();
    int max_quiet;
    real step;
    hs_high = 0.498 * HS_PERIOD;
    hs_low  = 0.502 * HS_PERIOD;
    start_running();
    max_quiet = 0;
    // 1000 ppm sweeps the whole phase in about 1,000 cycles; 10 ppm then
    // dwells near the coincidence of the two falling edges
    for (int segment = 0; segment < 4; segment++) begin
      case (segment)
        0: step = 1.0e-3;
        1: step = -1.0e-3;
        2: step = 1.0e-5;
        default: step = -1.0e-5;
      endcase
      hs_high = 0.498 * HS_PERIOD * (1.0 + step);
      hs_low  = 0.502 * HS_PERIOD * (1.0 + step);
      for (int cycle = 0; cycle < 3000; cycle++) begin
        @(posedge clk_ls_int);
        if (u_clk.u_ls_arm.u_activity.quiet_count > max_quiet) begin
          max_quiet = u_clk.u_ls_arm.u_activity.quiet_count;
        end
        if (u_clk.hs_stopped !== 1'b0) begin
          fail("running clk_hs declared stopped");
        end
      end
    end
    $display("longest run of clk_ls cycles without a clk_hs change: %0d", max_quiet);
    if (hs_selected !== 1'b1) begin
      fail("hs_selected low with clk_hs running");
    end
  endtask

  // each reset alone at several phases of the other clock, in mid-traffic
  task automatic test_resets();
    start_running();
    gap_868 = 0;
    gap_169 = 0;
    for (int mode = 0; mode <= 1; mode++) begin
      mode_nonly = mode[0];
      #(30.0 * LS_PERIOD);
      for (int phase = 0; phase < 16; phase++) begin
        // the specified minimum length, then a long pulse, at each phase
        real length;
        length = (phase < 8) ? RST_MIN : RST_LONG;

        // 169 reset alone, at phase/8 of a clk_core cycle
        expect_traffic(mode == 0, "before a 169 reset");
        @(posedge clk_core);
        #((phase % 8) * (mode == 0 ? HS_PERIOD : LS_PERIOD) / 8.0);
        ls_reset(length);
        expect_traffic(mode == 0, "after a 169 reset");
        // core reset alone, at phase/8 of a clk_ls cycle
        @(posedge clk_ls);
        #((phase % 8) * LS_PERIOD / 8.0);
        core_reset(length);
        wait_core_release(2000.0);
        expect_traffic(mode == 0, "after a core reset");
        // both together, the 169 reset a little later
        @(posedge clk_ls);
        #((phase % 8) * LS_PERIOD / 8.0);
        fork
          core_reset(length);
          begin
            #((phase % 8) * 3.0);
            ls_reset(length);
          end
        join
        wait_core_release(2000.0);
        expect_traffic(mode == 0, "after both resets");
      end
      // a short 169 reset while clk_core stands still in a switch, so the
      // read side can only learn of it after clk_core restarts
      for (int count = 0; count < 8; count++) begin
        expect_traffic(mode == 0, "before a switch with a 169 reset");
        mode_nonly = ~mode_nonly;
        wait (u_clk.hs_enable === 1'b0 && u_clk.ls_enable === 1'b0);
        #(count * 1.7);
        ls_reset(3.0);
        #(20.0 * LS_PERIOD);
        mode_nonly = mode[0];
        #(20.0 * LS_PERIOD);
      end

      // a core reset while clk_ls pauses, so the write side can only learn
      // of it after clk_ls restarts
      if (mode == 0) begin
        for (int count = 0; count < 4; count++) begin
          expect_traffic(1'b1, "before a core reset with clk_ls paused");
          @(negedge clk_ls);
          #(count * 1.3);
          ls_run = 1'b0;
          core_reset(RST_MIN);
          #(300.0 + count * 10.0);
          ls_run = 1'b1;
          wait_core_release(2000.0);
          expect_traffic(1'b1, "after a core reset with clk_ls paused");
        end
      end

      // short pulses, well under the minimum
      for (int length = 1; length <= 5; length++) begin
        @(posedge clk_ls);
        #(length * 1.7);
        ls_reset(length * 1.0);
        expect_traffic(mode == 0, "after a short 169 reset");
        @(posedge clk_core);
        #(length * 1.3);
        core_reset(length * 1.0);
        wait_core_release(2000.0);
        expect_traffic(mode == 0, "after a short core reset");
      end
    end
  endtask

  // mode_nonly changes at random, often in the middle of a switch
  task automatic test_toggle();
    start_running();
    for (int count = 0; count < 300; count++) begin
      #($urandom_range(150000, 3000) / 1000.0);
      mode_nonly = ~mode_nonly;
    end
    mode_nonly = 1'b1;
    #(30.0 * LS_PERIOD);
    expect_source(1'b0, "after the last change to nonly");
    expect_traffic(1'b0, "after the mode changes");
    mode_nonly = 1'b0;
    #(30.0 * LS_PERIOD);
    expect_source(1'b1, "after the last change to wide");
    expect_traffic(1'b1, "after the mode changes");
    if (ls_edges_while_hs != 0) begin
      fail($sformatf("hs_selected high on %0d clk_ls edges", ls_edges_while_hs));
    end
  endtask

  // shift: every clock is clk_scan and the resets are inactive
  task automatic test_scan();
    hs_start();
    rst_ls_n = 1'b1;
    core_reset(100.0);
    wait_core_release(2000.0);
    rst_core_n = 1'b0;
    rst_ls_n   = 1'b0;
    scan_mode  = 1'b1;
    scan_run   = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || ls_rst_n !== 1'b1) begin
      fail("reset active in shift");
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(clk_scan);
      #0.01;
      if (clk_core !== clk_scan || clk_ls_int !== clk_scan || clk_ctl !== clk_scan) begin
        fail("clock not clk_scan in shift");
      end
      if (u_clk.clk_hs_fall !== clk_scan || u_clk.clk_ls_fall !== clk_scan) begin
        fail("mux arm clock not clk_scan in shift");
      end
    end
  endtask

endmodule
