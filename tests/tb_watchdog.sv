// ---------------------------------------------------------------------------
// tb_watchdog.sv : ends a stalled or overlong run
// ---------------------------------------------------------------------------
module tb_watchdog (
  input  logic        clk,
  input  logic        activity,
  input  logic [31:0] idle_limit,
  input  logic [63:0] time_limit_ns
);
  timeunit 1ns;
  timeprecision 1ps;

  int idle_cycles = 0;

  // idle clock cycles
  always @(posedge clk) begin
    if (activity)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_limit != 0 && idle_cycles > idle_limit) begin
      $display("BENCH FAIL watchdog: no progress for %0d cycles at %0t ns", idle_cycles, $time);
      $error("watchdog");
      $finish;
    end
  end

  // simulated time, also when every clock has stopped
  initial begin
    #1;
    while ($time < time_limit_ns)
      #1000;
    $display("BENCH FAIL watchdog: run longer than %0d ns", time_limit_ns);
    $error("watchdog");
    $finish;
  end

endmodule
