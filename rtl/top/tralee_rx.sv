// ---------------------------------------------------------------------------
// tralee_rx.sv : Wireless M-Bus baseband receiver, 64 slots
// ---------------------------------------------------------------------------
module tralee_rx
  import tralee_pkg::*;
(
  // clocks and control
  input  logic                    clk_hs,
  input  logic                    clk_ls,
  input  logic                    clk_scan,
  input  logic                    mode_nonly,
  input  logic                    rst_core_n,
  input  logic                    rst_ls_n,

  // 868 stream
  input  logic [23:0]             s868_tdata,
  input  logic                    s868_tvalid,
  output logic                    s868_tready,

  // 169 stream
  input  logic [23:0]             s169_tdata,
  input  logic                    s169_tvalid,
  output logic                    s169_tready,

  // frame stream
  output logic [31:0]             m_frame_tdata,
  output logic                    m_frame_tvalid,
  output logic                    m_frame_tlast,
  input  logic                    m_frame_tready,

  // control bus
  input  logic [15:0]             s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [15:0]             s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,

  // forwarded clocks
  output logic                    clk_core_out,
  output logic                    clk_ctl_out,

  // scan
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
