// ---------------------------------------------------------------------------
// tralee_rx_scan_tb.sv : scan shift of the top netlist
// ---------------------------------------------------------------------------
module tralee_rx_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  localparam real SCAN_PERIOD = 40.0;

  // Both resets are asserted at the pins for the whole shift, because
  // scan_mode must hold every flop's reset inactive. The functional clocks
  // are stopped and every functional input is unknown.
  logic                   clk_scan   = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   rst_ls_n   = 1'b0;
  logic                   scan_mode  = 1'b1;
  logic                   scan_en    = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   start      = 1'b0;
  logic                   done;
  int                     errors;

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  tralee_rx dut (
    .clk_hs         (1'b0),
    .clk_ls         (1'b0),
    .clk_scan       (clk_scan),
    .mode_nonly     (1'bx),
    .rst_core_n     (rst_core_n),
    .rst_ls_n       (rst_ls_n),
    .s868_tdata     ('x),
    .s868_tvalid    (1'bx),
    .s868_tready    (),
    .s169_tdata     ('x),
    .s169_tvalid    (1'bx),
    .s169_tready    (),
    .m_frame_tdata  (),
    .m_frame_tvalid (),
    .m_frame_tlast  (),
    .m_frame_tready (1'bx),
    .s_axil_awaddr  ('x),
    .s_axil_awvalid (1'bx),
    .s_axil_awready (),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_wvalid  (1'bx),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'bx),
    .s_axil_araddr  ('x),
    .s_axil_arvalid (1'bx),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'bx),
    .clk_core_out   (),
    .clk_ctl_out    (),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chains, reset nets and SRAM enables of both netlists
  `include "tralee_rx_chains.svh"

  scan_flush #(
    .CHAINS   (CHAINS),
    .LENGTH   (LENGTH),
    .OUTPUT   (OUTPUT),
    .INVERTED (INVERTED)
  ) u_flush (
    .clk      (clk_scan),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  `include "scan_watch.svh"

  initial begin
    if (CHAINS != SCAN_CHAINS)
      $error("netlist has %0d chains, the top %0d", CHAINS, SCAN_CHAINS);
    #(SCAN_PERIOD);
    start = 1'b1;
    wait (done);
    finish_run();
  end

endmodule
