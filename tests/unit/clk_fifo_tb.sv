// ---------------------------------------------------------------------------
// clk_fifo_tb.sv : unit bench of the 169 stream FIFO alone
// ---------------------------------------------------------------------------
`timescale 1ns/1fs

module clk_fifo_tb;

  // -------------------------------------------------------------------------
  // Clocks, resets and the unit
  // -------------------------------------------------------------------------
  localparam real LS_PERIOD   = 13.020;

  real core_period = 8.680;
  bit  burst;
  real rst_length = 39.06;

  logic        clk_ls;
  logic        clk_core;
  logic        rst_ls_n;
  logic        rst_core_n;
  logic [23:0] s169_tdata;
  logic        s169_tvalid;
  logic        s169_tready;
  logic        x_valid;
  logic [11:0] x_i;
  logic [11:0] x_q;
  logic        x_ready;

  in169 u_in169 (
    .clk_ls        (clk_ls),
    .rst_ls_n      (rst_ls_n),
    .rst_core_ls_n (rst_core_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s169_tdata    (s169_tdata),
    .s169_tvalid   (s169_tvalid),
    .s169_tready   (s169_tready),
    .x_valid       (x_valid),
    .x_i           (x_i),
    .x_q           (x_q),
    .x_ready       (x_ready)
  );

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $realtime, text);
    end
  endtask

  // Each clock can pause, which stands for a mode switch on clk_core or a
  // pause of the 169 front end.
  bit ls_run = 1'b1;
  bit core_run = 1'b1;

  always begin
    if (!ls_run) begin
      clk_ls = 1'b0;
      @(ls_run);
    end else begin
      clk_ls = 1'b1;
      #(LS_PERIOD / 2.0);
      clk_ls = 1'b0;
      #(LS_PERIOD / 2.0);
    end
  end

  always begin
    if (!core_run) begin
      clk_core = 1'b0;
      @(core_run);
    end else begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // The units' resets are released on their own clocks, as the clock unit's
  // reset synchronizers do.
  logic ls_pin_n = 1'b1;
  logic core_pin_n = 1'b1;
  logic [1:0] ls_release;
  logic [1:0] core_release;

  always @(posedge clk_ls or negedge ls_pin_n) begin
    if (!ls_pin_n) begin
      ls_release <= 2'b00;
    end else begin
      ls_release <= {ls_release[0], 1'b1};
    end
  end

  always @(posedge clk_core or negedge core_pin_n) begin
    if (!core_pin_n) begin
      core_release <= 2'b00;
    end else begin
      core_release <= {core_release[0], 1'b1};
    end
  end

  assign rst_ls_n   = ls_release[1];
  assign rst_core_n = core_release[1];

  // -------------------------------------------------------------------------
  // Source, sink and scoreboard
  // -------------------------------------------------------------------------
  logic [23:0] next_value;
  logic [23:0] expect_value;
  logic [23:0] must_value;
  bit          must_valid;
  bit          armed;
  bit          first;
  int          sent;
  int          got;
  int          lost;

  // A port counts as closed once the write side has stopped at least three
  // clk_ls edges after the reset, when the synchronized clear has arrived.
  int armed_edges;

  always @(negedge ls_pin_n or negedge core_pin_n) begin
    armed = 1'b1;
    armed_edges = 0;
    if ($test$plusargs("trace")) begin
      $display("%t reset pins ls %b core %b, next %0d", $realtime, ls_pin_n, core_pin_n, next_value);
    end
  end

  always @(posedge clk_ls) begin
    armed_edges++;
    if (armed && armed_edges > 3 && !u_in169.u_write.wr_run) begin
      armed = 1'b0;
      first = 1'b1;
    end
    if (!rst_ls_n && s169_tready) begin
      fail("s169_tready high in the 169 reset");
    end
    if (!u_in169.u_write.rd_ready_sync && s169_tready) begin
      fail("s169_tready high while the read side is seen not ready");
    end
    if (s169_tvalid && s169_tready) begin
      if (first) begin
        if ($test$plusargs("trace")) begin
          $display("%t first beat after closing %0d", $realtime, next_value);
        end
        must_value <= next_value;
        must_valid <= 1'b1;
        first = 1'b0;
      end
      sent <= sent + 1;
      next_value <= next_value + 24'd1;
    end
    s169_tvalid <= burst || ($urandom_range(3, 0) != 0);
  end

  assign s169_tdata = next_value;

  // the channelizer stand-in stalls now and then, and for long while
  // stall_long is set, so that the FIFO fills
  bit stall_long;

  // After each core reset the stand-in clears its delay line for 256 cycles
  // with x_ready low, as the channelizer does.
  int clear_count;
  int ls_edges_clearing;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_count <= 256;
    end else if (clear_count > 0) begin
      clear_count <= clear_count - 1;
    end
  end

  always @(posedge clk_ls) begin
    if (clear_count > 0) begin
      ls_edges_clearing++;
    end else begin
      ls_edges_clearing = 0;
    end
    if (ls_edges_clearing > 4 && s169_tready) begin
      fail("s169_tready high while the channelizer clears");
    end
  end

  always @(posedge clk_core) begin
    x_ready <= !stall_long && clear_count <= 1 && ($urandom_range(5, 0) != 0);
    if (!u_in169.u_read.wr_ready_sync && x_valid) begin
      fail("x_valid high while the write side is seen not ready");
    end
    if (rst_core_n && x_valid && x_ready) begin
      if ({x_q, x_i} !== expect_value) begin
        if (must_valid && {x_q, x_i} > expect_value && {x_q, x_i} <= must_value) begin
          lost = lost + int'({x_q, x_i} - expect_value);
        end else begin
          fail($sformatf("sample %0d, expected %0d, first after the last closing %0d", {x_q, x_i}, expect_value, must_value));
        end
      end
      expect_value = {x_q, x_i} + 24'd1;
      got++;
    end
  end

  task automatic expect_traffic(input string where);
    int start_count;
    start_count = got;
    #(6000.0);
    if (got == start_count) begin
      fail({"stream stalled ", where});
    end
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------
  int seed;

  initial begin
    errors       = 0;
    next_value   = 24'd0;
    expect_value = 24'd0;
    s169_tvalid  = 1'b0;
    x_ready      = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("rst_ns=%f", rst_length)) begin
      $display("reset pulses of %.2f ns", rst_length);
    end
    if ($value$plusargs("core_ns=%f", core_period)) begin
      $display("clk_core period %.2f ns", core_period);
    end
    burst = $test$plusargs("burst");
    #1;
    ls_pin_n   = 1'b0;
    core_pin_n = 1'b0;
    #50;
    ls_pin_n   = 1'b1;
    core_pin_n = 1'b1;
    expect_traffic("after power-up");

    for (int phase = 0; phase < 8; phase++) begin
      // each reset alone at phase/8 of the other clock
      @(posedge clk_core);
      #(phase * core_period / 8.0);
      ls_pin_n = 1'b0;
      #(rst_length);
      ls_pin_n = 1'b1;
      expect_traffic("after a 169 reset");
      @(posedge clk_ls);
      #(phase * LS_PERIOD / 8.0);
      core_pin_n = 1'b0;
      #(rst_length);
      core_pin_n = 1'b1;
      expect_traffic("after a core reset");

      // each reset alone while the other side's clock pauses
      @(posedge clk_ls);
      #(phase * LS_PERIOD / 8.0);
      core_run = 1'b0;
      ls_pin_n = 1'b0;
      #(rst_length);
      ls_pin_n = 1'b1;
      #(200.0 + phase * 7.0);
      core_run = 1'b1;
      expect_traffic("after a 169 reset with clk_core paused");
      @(posedge clk_core);
      #(phase * core_period / 8.0);
      ls_run = 1'b0;
      core_pin_n = 1'b0;
      #(rst_length);
      core_pin_n = 1'b1;
      #(200.0 + phase * 7.0);
      ls_run = 1'b1;
      expect_traffic("after a core reset with clk_ls paused");
    end

    // a full FIFO
    for (int count = 0; count < 8; count++) begin
      stall_long = 1'b1;
      #(300.0 + count * 11.0);
      stall_long = 1'b0;
      expect_traffic("after a stall");
    end

    // A second reset of one side just as the other side starts again, swept
    // over 40 ns, so that only a fresh acknowledge may let either side go on.
    for (int delay = 0; delay < 40; delay += 2) begin
      core_pin_n = 1'b0;
      #(rst_length);
      core_pin_n = 1'b1;
      @(posedge u_in169.u_read.rd_ready);
      #(delay * 1.0);
      core_pin_n = 1'b0;
      #(rst_length);
      core_pin_n = 1'b1;
      expect_traffic("after two close core resets");

      ls_pin_n = 1'b0;
      #(rst_length);
      ls_pin_n = 1'b1;
      @(posedge u_in169.u_write.wr_ready);
      #(delay * 1.0);
      ls_pin_n = 1'b0;
      #(rst_length);
      ls_pin_n = 1'b1;
      expect_traffic("after two close 169 resets");
    end

    $display("beats: sent %0d received %0d lost %0d", sent, got, lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
