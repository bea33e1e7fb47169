// ---------------------------------------------------------------------------
// scan_watch.svh : resets and SRAM enables held off in shift
// ---------------------------------------------------------------------------
  int reset_faults  = 0;
  int enable_faults = 0;

  function automatic void check_shift_pins(string when);
    if (reset_nets !== '1) begin
      for (int index = 0; index < RESET_NETS; index++)
        if (reset_nets[index] !== 1'b1) begin
          if (reset_faults < 10)
            $error("%s: reset net %s is %b in shift", when, RESET_NAME[index], reset_nets[index]);
          reset_faults++;
        end
    end
    if (enable_pins !== '0) begin
      for (int index = 0; index < ENABLE_PINS; index++)
        if (enable_pins[index] !== 1'b0) begin
          if (enable_faults < 10)
            $error("%s: SRAM enable %s is %b in shift", when, ENABLE_NAME[index], enable_pins[index]);
          enable_faults++;
        end
    end
  endfunction

  // Any change while shifting, and every cycle
  always @(reset_nets, enable_pins)
    if (start && !done)
      check_shift_pins("change");

  always @(negedge u_flush.clk)
    if (start && !done)
      check_shift_pins("cycle");

  task automatic finish_run();
    check_shift_pins("end");
    $display("scan shift: %0d reset nets and %0d SRAM enable pins watched, %0d reset faults, %0d enable faults",
             RESET_NETS, ENABLE_PINS, reset_faults, enable_faults);
    if (errors != 0 || reset_faults != 0 || enable_faults != 0)
      $error("SCAN SHIFT FAILED");
    else
      $display("SCAN SHIFT PASSED");
    $finish;
  endtask
