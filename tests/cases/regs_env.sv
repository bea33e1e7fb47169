// ---------------------------------------------------------------------------
// regs_env.sv : register block with partition answer timing
// ---------------------------------------------------------------------------
// Every partition answers its own cfg_req ACK_DELAY clk_ctl cycles later, with
// any cfg_rdata and cfg_err. An answer one cycle later is the timing of u_cfg
// seen from u_regs; ACK_DELAY = 2 is a partition that answers too late.
module regs_env
  import tralee_pkg::*;
#(
  parameter int ACK_DELAY = 1
)
(
  input  logic                             clk_ctl,
  input  logic                             rst_core_n,

  // control bus
  input  logic [15:0]                      s_axil_awaddr,
  input  logic                             s_axil_awvalid,
  output logic                             s_axil_awready,
  input  logic [31:0]                      s_axil_wdata,
  input  logic [3:0]                       s_axil_wstrb,
  input  logic                             s_axil_wvalid,
  output logic                             s_axil_wready,
  output logic [1:0]                       s_axil_bresp,
  output logic                             s_axil_bvalid,
  input  logic                             s_axil_bready,
  input  logic [15:0]                      s_axil_araddr,
  input  logic                             s_axil_arvalid,
  output logic                             s_axil_arready,
  output logic [31:0]                      s_axil_rdata,
  output logic [1:0]                       s_axil_rresp,
  output logic                             s_axil_rvalid,
  input  logic                             s_axil_rready,

  // partition configuration ports
  output logic [PARTITIONS-1:0]            cfg_req,
  output logic                             cfg_we,
  output logic [7:0]                       cfg_addr,
  output logic [31:0]                      cfg_wdata,
  input  logic [PARTITIONS-1:0][31:0]      cfg_rdata,
  input  logic [PARTITIONS-1:0]            cfg_err,

  // page window
  output logic                             win_req,
  output logic                             win_write,
  output logic [1:0]                       win_part,
  output logic [10:0]                      win_addr,
  output logic [63:0]                      win_wdata,
  input  logic                             win_ack,
  input  logic                             win_err,
  input  logic [63:0]                      win_rdata,

  // scheduler configuration
  output logic                             ctl_hit_enable,
  output logic                             ctl_merge_enable,
  output logic [1:0]                       ctl_vit_enable,
  output logic [7:0]                       ctl_window,
  output logic [15:0]                      ctl_coded,

  // counters and status
  output logic                             cnt_read,
  output logic [2:0]                       cnt_sel,
  input  logic [15:0]                      cnt_value,
  input  logic [3:0]                       sta_busy,
  input  logic [6:0]                       sta_in_use,
  input  logic [6:0]                       sta_wait_first,
  input  logic [6:0]                       sta_wait_full,
  input  logic [6:0]                       sta_wait_copy,
  input  logic [31:0]                      sta_timer,
  input  logic [9:0]                       fifo_words
);

  // =========================================================================
  // Partition answers
  // =========================================================================
  logic [ACK_DELAY-1:0][PARTITIONS-1:0] ack_line;
  logic [PARTITIONS-1:0]                cfg_ack;

  always_ff @(posedge clk_ctl or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_line <= '0;
    end else begin
      ack_line[0] <= cfg_req;
      for (int stage = 1; stage < ACK_DELAY; stage++) begin
        ack_line[stage] <= ack_line[stage-1];
      end
    end
  end

  assign cfg_ack = ack_line[ACK_DELAY-1];

  // =========================================================================
  // Register block
  // =========================================================================
  regs u_regs (.*);

endmodule
