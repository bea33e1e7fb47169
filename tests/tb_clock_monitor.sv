// ---------------------------------------------------------------------------
// tb_clock_monitor.sv : clk_core source, phases and 868 ready rule
// ---------------------------------------------------------------------------
module tb_clock_monitor (
  input  logic clk_hs,
  input  logic clk_ls,
  input  logic clk_core_out,
  input  logic clk_ctl_out,
  input  logic armed,
  input  logic s868_tready
);
  timeunit 1ns;
  timeprecision 1ps;

  // clk_core source: 0 none yet, 1 clk_hs, 2 clk_ls, 3 neither
  int     source        = 0;
  int     core_cycles   = 0;
  int     hs_cycles     = 0;
  int     ls_cycles     = 0;
  int     ctl_cycles    = 0;
  int     ctl_armed_cycles = 0;
  int     core_since_ctl = 0;
  int     errors        = 0;
  int     switches      = 0;
  realtime hs_rise      = -1.0;
  realtime ls_rise      = -1.0;
  realtime core_rise    = -1.0;
  realtime core_fall    = -1.0;
  realtime min_phase_ns = 1000.0;
  realtime min_ctl_phase_ns = 1000.0;
  realtime ctl_rise     = -1.0;
  realtime ctl_fall     = -1.0;

  always @(posedge clk_hs) begin
    hs_rise = $realtime;
    hs_cycles++;
  end

  always @(posedge clk_ls) begin
    ls_rise = $realtime;
    ls_cycles++;
  end

  // Which pin clk_core follows, read from coincident rising edges
  always @(posedge clk_core_out) begin
    int now_source;
    #0.1;
    core_cycles++;
    core_since_ctl++;
    if ($realtime - 0.1 - hs_rise < 0.05)
      now_source = 1;
    else if ($realtime - 0.1 - ls_rise < 0.05)
      now_source = 2;
    else
      now_source = 3;
    if (now_source != source && source != 0)
      switches++;
    source = now_source;
    if (armed && core_fall >= 0.0 && $realtime - 0.1 - core_fall < 4.3) begin
      $display("BENCH FAIL clocks: clk_core low phase of %0.3f ns at %0t", $realtime - 0.1 - core_fall, $time);
      $error("clk_core phase");
      errors++;
    end
    if (core_fall >= 0.0 && $realtime - 0.1 - core_fall < min_phase_ns)
      min_phase_ns = $realtime - 0.1 - core_fall;
    core_rise = $realtime - 0.1;
  end

  always @(negedge clk_core_out) begin
    if (armed && core_rise >= 0.0 && $realtime - core_rise < 4.3) begin
      $display("BENCH FAIL clocks: clk_core high phase of %0.3f ns at %0t", $realtime - core_rise, $time);
      $error("clk_core phase");
      errors++;
    end
    if (core_rise >= 0.0 && $realtime - core_rise < min_phase_ns)
      min_phase_ns = $realtime - core_rise;
    core_fall = $realtime;
  end

  // clk_ctl is clk_core divided by two
  always @(posedge clk_ctl_out) begin
    #0.2;
    ctl_cycles++;
    if (!armed)
      ctl_armed_cycles = 0;
    else
      ctl_armed_cycles++;
    if (armed && $realtime - 0.2 - core_rise > 0.05) begin
      $display("BENCH FAIL clocks: clk_ctl rises without clk_core at %0t", $time);
      $error("clk_ctl edge");
      errors++;
    end
    if (armed && ctl_armed_cycles > 2 && core_since_ctl != 2) begin
      $display("BENCH FAIL clocks: %0d clk_core cycles in one clk_ctl cycle at %0t", core_since_ctl, $time);
      $error("clk_ctl ratio");
      errors++;
    end
    core_since_ctl = 0;
    ctl_rise = $realtime - 0.2;
  end

  // Ready on the 868 stream while clk_core does not run from clk_hs
  // would take a beat that no register sees.
  always @(posedge clk_hs) begin
    #0.3;
    if (armed && s868_tready === 1'b1 && ($realtime - 0.3 - core_rise > 0.05)) begin
      $display("BENCH FAIL clocks: s868_tready high at a clk_hs edge without clk_core at %0t", $time);
      $error("s868_tready rule");
      errors++;
    end
  end

  always @(posedge clk_core_out) begin
    if (armed && source == 2 && s868_tready === 1'b1) begin
      $display("BENCH FAIL clocks: s868_tready high while clk_core runs from clk_ls at %0t", $time);
      $error("s868_tready rule");
      errors++;
    end
  end

endmodule
