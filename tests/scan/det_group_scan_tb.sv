// ---------------------------------------------------------------------------
// det_group_scan_tb.sv : scan shift of the partition netlist
// ---------------------------------------------------------------------------
module det_group_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  localparam real SCAN_PERIOD = 40.0;

  // The top holds the partition's reset inactive in shift, so it is
  // driven high here. Every functional input is unknown, so that nothing
  // but the chains can set what is shifted out.
  logic                  clk_core   = 1'b0;
  logic                  rst_core_n = 1'b1;
  logic                  scan_mode  = 1'b1;
  logic                  scan_en    = 1'b1;
  logic [DET_CHAINS-1:0] scan_in;
  logic [DET_CHAINS-1:0] scan_out;
  logic                  start      = 1'b0;
  logic                  done;
  int                    errors;

  always #(SCAN_PERIOD / 2) clk_core = ~clk_core;

  det_group dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ctl_phase    (1'bx),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (1'bx),
    .smp_slot     ('x),
    .smp_i        ('x),
    .smp_q        ('x),
    .smp_index    ('x),
    .hit_valid    (),
    .hit_slot     (),
    .hit_index    (),
    .hit_metric   (),
    .hit_offset   (),
    .hit_rssi     (),
    .hit_replay   (),
    .rel_valid    (1'bx),
    .rel_slot     ('x),
    .rel_op       ('x),
    .rel_words    ('x),
    .rdy_valid    (),
    .rdy_slot     (),
    .rdy_kind     (),
    .pg_req_valid (1'bx),
    .pg_req_ready (),
    .pg_req_write (1'bx),
    .pg_req_phys  (1'bx),
    .pg_req_slot  ('x),
    .pg_req_addr  ('x),
    .pg_req_wdata ('x),
    .pg_rsp_valid (),
    .pg_rsp_data  (),
    .pg_rsp_err   (),
    .cfg_req      (1'bx),
    .cfg_we       (1'bx),
    .cfg_addr     ('x),
    .cfg_wdata    ('x),
    .cfg_ack      (),
    .cfg_rdata    (),
    .cfg_err      ()
  );

  // Chains, reset nets and SRAM enables of the netlist
  `include "det_group_chains.svh"

  scan_flush #(
    .CHAINS   (CHAINS),
    .LENGTH   (LENGTH),
    .OUTPUT   (OUTPUT),
    .INVERTED (INVERTED)
  ) u_flush (
    .clk      (clk_core),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  `include "scan_watch.svh"

  initial begin
    if (CHAINS != DET_CHAINS)
      $error("netlist has %0d chains, the partition %0d", CHAINS, DET_CHAINS);
    #(SCAN_PERIOD);
    start = 1'b1;
    wait (done);
    finish_run();
  end

endmodule
