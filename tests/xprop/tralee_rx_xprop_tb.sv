// ---------------------------------------------------------------------------
// tralee_rx_xprop_tb.sv : four-state power-up, reset and first detection
// ---------------------------------------------------------------------------
module tralee_rx_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tralee_pkg::*;

  localparam real HS_PERIOD      = 8.680;
  localparam real LS_PERIOD      = 13.020;
  localparam real RESET_UNKNOWN  = 20.0;
  localparam real RESET_LENGTH   = 200.0;
  localparam real RESET_MINIMUM  = 39.06;
  localparam int  SAMPLE_CYCLES  = 60;
  localparam int  SLOT_SAMPLES   = 2;
  localparam int  CORE_CYCLES    = 12_000;
  localparam int  HIT_LATENCY    = 12;

  // The run lasts at least twice the 5,760 clk_core cycles in which the
  // channelizers' filters read delay-line words written before the reset.

  // Options
  // +nonly starts in N-only mode, +hs_held=0 or 1 keeps clk_hs at that
  // level, +no_reset leaves both reset pins high from power-up,
  // +time_limit_ns ends a run that has not finished
  bit  nonly      = 1'b0;
  int  hs_held    = -1;
  bit  no_reset   = 1'b0;
  real time_limit = 400_000.0;

  initial begin
    void'($value$plusargs("time_limit_ns=%f", time_limit));
    nonly    = $test$plusargs("nonly");
    no_reset = $test$plusargs("no_reset");
    void'($value$plusargs("hs_held=%d", hs_held));
  end

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================
  logic clk_hs     = 1'b0;
  logic clk_ls     = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_ls_n   = 1'bx;
  logic mode_nonly;

  initial begin
    #0.1;
    if (hs_held >= 0)
      clk_hs = 1'(hs_held);
    else
      forever #(HS_PERIOD / 2.0) clk_hs = ~clk_hs;
  end

  initial begin
    #(LS_PERIOD / 3.0);
    forever #(LS_PERIOD / 2.0) clk_ls = ~clk_ls;
  end

  logic [23:0]            s868_tdata;
  logic                   s868_tvalid;
  logic                   s868_tready;
  logic [23:0]            s169_tdata;
  logic                   s169_tvalid;
  logic                   s169_tready;
  logic [31:0]            m_frame_tdata;
  logic                   m_frame_tvalid;
  logic                   m_frame_tlast;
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
  logic [SCAN_CHAINS-1:0] scan_out;

  tralee_rx dut (
    .clk_hs         (clk_hs),
    .clk_ls         (clk_ls),
    .clk_scan       (1'b0),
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
    .m_frame_tready (1'b1),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Streams and control bus
  // ===========================================================================
  bit          streams_on = 1'b0;
  bit          bus_armed  = 1'b0;
  logic [31:0] count868;
  logic [31:0] count169;

  tb_axis_source u_src868 (
    .clk       (clk_hs),
    .enable    (streams_on && !nonly),
    .interval  (16'(SAMPLE_CYCLES)),
    .next_data (24'(count868 * 24'h010203)),
    .accepted  (count868),
    .tdata     (s868_tdata),
    .tvalid    (s868_tvalid),
    .tready    (s868_tready)
  );

  tb_axis_source u_src169 (
    .clk       (clk_ls),
    .enable    (streams_on),
    .interval  (16'(SAMPLE_CYCLES)),
    .next_data (24'(count169 * 24'h030201)),
    .accepted  (count169),
    .tdata     (s169_tdata),
    .tvalid    (s169_tvalid),
    .tready    (s169_tready)
  );

  tb_axil_master u_axil (
    .clk     (clk_ctl_out),
    .armed   (bus_armed),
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

  // ===========================================================================
  // Unknown values
  // ===========================================================================
  // phase 1: the reset has been held for its minimum length
  // phase 2: both reset pins released
  int phase      = 0;
  int faults [3] = '{0, 0, 0};

  function automatic void unknown(string name, string value);
    if (phase == 0)
      return;
    if (faults[phase] < 20)
      $error("%s unknown (%s) %s at %0t", name, value, phase == 1 ? "in reset" : "after reset", $time);
    faults[phase]++;
  endfunction

  // Control outputs at the pins
  wire [10:0] control = {s868_tready, s169_tready, m_frame_tvalid, m_frame_tlast,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                         s_axil_rvalid, clk_core_out, clk_ctl_out};
  localparam string CONTROL_NAME [11] = '{"s868_tready", "s169_tready", "m_frame_tvalid", "m_frame_tlast",
                                          "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                          "s_axil_arready", "s_axil_rvalid", "clk_core_out", "clk_ctl_out"};

  task automatic check_pins();
    for (int bit_index = 0; bit_index < 11; bit_index++)
      if (control[10 - bit_index] !== 1'b0 && control[10 - bit_index] !== 1'b1)
        unknown(CONTROL_NAME[bit_index], $sformatf("%b", control[10 - bit_index]));
    if (m_frame_tvalid === 1'b1 && $isunknown(m_frame_tdata))
      unknown("m_frame_tdata", $sformatf("%h", m_frame_tdata));
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
      unknown("s_axil_bresp", $sformatf("%b", s_axil_bresp));
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
      unknown("s_axil_rresp and rdata", $sformatf("%b %h", s_axil_rresp, s_axil_rdata));
  endtask

  always @(control)
    check_pins();

  // Partition ports
  `define WATCH(part) \
  det_watch #(.INDEX(part)) u_watch``part ( \
    .clk       (clk_core_out), \
    .phase     (phase), \
    .smp_valid (dut.u_det``part.smp_valid), \
    .smp_word  ({dut.u_det``part.smp_slot, dut.u_det``part.smp_i, dut.u_det``part.smp_q, dut.u_det``part.smp_index}), \
    .controls  ({dut.u_det``part.hit_valid, dut.u_det``part.rdy_valid, dut.u_det``part.pg_req_ready, \
                 dut.u_det``part.pg_rsp_valid, dut.u_det``part.cfg_ack}), \
    .hit_valid (dut.u_det``part.hit_valid), \
    .hit_word  ({dut.u_det``part.hit_slot, dut.u_det``part.hit_index, dut.u_det``part.hit_metric, \
                 dut.u_det``part.hit_offset, dut.u_det``part.hit_rssi}) \
  );

  `WATCH(0)
  `WATCH(1)
  `WATCH(2)
  `WATCH(3)
  `undef WATCH

  int slot_samples [PARTITIONS];
  int hits         [PARTITIONS];
  int watch_faults;

  always_comb begin
    slot_samples = '{u_watch0.slot_samples, u_watch1.slot_samples, u_watch2.slot_samples, u_watch3.slot_samples};
    hits         = '{u_watch0.hits, u_watch1.hits, u_watch2.hits, u_watch3.hits};
    watch_faults = u_watch0.faults + u_watch1.faults + u_watch2.faults + u_watch3.faults;
  end

  // clock edges while nothing at the pins moves
  always @(posedge clk_ls)
    check_pins();

  // Internal reset nets and SRAM enables of the netlist. The SRAM model
  // takes an unknown enable as off, so its contents would not show it.
  `include "tralee_rx_pins.svh"

  always @(posedge clk_ls) begin
    if ($isunknown(reset_nets))
      for (int index = 0; index < RESET_NETS; index++)
        if ($isunknown(reset_nets[index]))
          unknown($sformatf("reset net %s", RESET_NAME[index]), $sformatf("%b", reset_nets[index]));
    if ($isunknown(enable_pins))
      for (int index = 0; index < ENABLE_PINS; index++)
        if ($isunknown(enable_pins[index]))
          unknown($sformatf("SRAM enable %s", ENABLE_NAME[index]), $sformatf("%b", enable_pins[index]));
  end

  // ===========================================================================
  // Run
  // ===========================================================================
  int core_cycles = 0;

  always @(posedge clk_core_out)
    if (phase == 2)
      core_cycles++;

  function automatic bit samples_through();
    for (int part = 0; part < PARTITIONS; part++)
      if (slot_samples[part] < SLOT_SAMPLES)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_run();
    $display("xprop: %s mode, clk_hs %s, %s, %0d clk_core cycles after reset, %0d and %0d stream samples",
             nonly ? "nonly" : "wide", hs_held < 0 ? "running" : $sformatf("held at %0d", hs_held),
             no_reset ? "no reset" : "reset for 200 ns", core_cycles, count868, count169);
    for (int part = 0; part < PARTITIONS; part++)
      $display("xprop: u_det%0d took %0d slot samples and gave %0d hits", part, slot_samples[part], hits[part]);
    $display("xprop: %0d reset nets and %0d SRAM enable pins watched", RESET_NETS, ENABLE_PINS);
    $display("xprop: %0d unknown values in reset, %0d after reset, %0d at the partition ports",
             faults[1], faults[2], watch_faults);
    if (!samples_through() || core_cycles < CORE_CYCLES)
      $error("fewer than %0d slot samples at every partition or %0d clk_core cycles", SLOT_SAMPLES, CORE_CYCLES);
    if (faults[1] != 0 || faults[2] != 0 || watch_faults != 0 || u_axil.errors != 0 ||
        !samples_through() || core_cycles < CORE_CYCLES)
      $error("XPROP FAILED");
    else
      $display("XPROP PASSED");
    $finish;
  endtask

  initial begin
    #1;
    #(RESET_UNKNOWN + RESET_LENGTH + time_limit);
    $error("run not complete in %0.0f ns", time_limit);
    finish_run();
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;

    // power-up: pins unknown, then the resets asserted
    mode_nonly = 1'bx;
    #(RESET_UNKNOWN);
    mode_nonly = nonly;
    rst_core_n = no_reset;
    rst_ls_n   = no_reset;
    #(RESET_MINIMUM);
    phase = 1;
    #(RESET_LENGTH - RESET_MINIMUM);
    rst_ls_n   = 1'b1;
    rst_core_n = 1'b1;
    phase      = 2;
    streams_on = 1'b1;

    // control bus once the core runs
    wait (s169_tready === 1'b1);
    repeat (4)
      @(posedge clk_ctl_out);
    bus_armed = 1'b1;
    u_axil.read(16'h0000, 1'b0, data, resp);
    $display("ID register read %h, response %0d", data, resp);
    u_axil.read(16'h1000, 1'b0, data, resp);
    $display("partition 0 slot enables read %h, response %0d", data, resp);

    // slot samples through detection
    while (!samples_through() || core_cycles < CORE_CYCLES)
      @(posedge clk_ls);
    repeat (HIT_LATENCY + 100)
      @(posedge clk_core_out);
    finish_run();
  end

endmodule
