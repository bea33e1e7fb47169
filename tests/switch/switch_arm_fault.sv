// ---------------------------------------------------------------------------
// switch_arm_fault.sv : clk_hs arm enable forced open in N-only
// ---------------------------------------------------------------------------
module switch_arm_fault;
  timeunit 1ns;
  timeprecision 1ps;

  // After the fifth switch to nonly has settled, the clk_hs arm is held open
  // for 2 us beside the open clk_ls arm, so that the mux passes both.
  initial begin
    wait (switch_tb.to_nonly_count == 5 && switch_tb.state == switch_tb.NONLY);
    #100;
    $display("fault: clk_hs arm enable forced to 1 at %0.3f ns", $realtime);
    force switch_tb.dut.\u_clk.u_hs_arm.enable  = 1'b1;
    #2000;
    release switch_tb.dut.\u_clk.u_hs_arm.enable ;
  end

endmodule
