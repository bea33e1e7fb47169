// ---------------------------------------------------------------------------
// clk_ctrl.sv : clock root, divider and reset synchronizers
// ---------------------------------------------------------------------------
module clk_ctrl (
  // pins
  input  logic clk_hs,
  input  logic clk_ls,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic mode_nonly,
  input  logic rst_core_n,
  input  logic rst_ls_n,

  // core clocks
  output logic clk_core,
  output logic clk_ctl,
  output logic ctl_phase,
  output logic core_rst_n,

  // 169 input stage
  output logic clk_ls_int,
  output logic ls_rst_n,
  output logic ls_core_rst_n,

  // status
  output logic hs_selected,

  // forwarded clocks
  output logic clk_core_out,
  output logic clk_ctl_out
);

  logic clk_hs_n;
  logic clk_ls_n;
  logic clk_hs_fall;
  logic clk_ls_fall;
  logic mux_rst_n;
  logic hs_clear_n;
  logic hs_enable;
  logic ls_enable;
  logic hs_grant;
  logic hs_toggle;
  logic hs_stopped;
  logic hs_arm_n;
  logic ls_arm_n;
  logic clk_source;
  logic func_arm_n;
  logic scan_arm_n;
  logic core_sync;
  logic [1:0] core_hold;
  logic core_ready;
  logic ls_sync;
  logic ls_core_sync;
  logic ls_pin_n;
  logic hs_ready;
  logic select_rst_n;
  logic divider_clear_n;
  logic divider;

  // pin resets, inactive in shift
  assign mux_rst_n  = rst_core_n | scan_mode;
  assign ls_pin_n   = rst_ls_n | scan_mode;
  assign hs_clear_n = (rst_core_n & ~hs_stopped) | scan_mode;

  // falling-edge clocks of the mux arms
  clk_inv u_hs_inv (
    .a (clk_hs),
    .y (clk_hs_n)
  );

  clk_mux2 u_hs_fall_mux (
    .a0  (clk_hs_n),
    .a1  (clk_scan),
    .sel (scan_mode),
    .y   (clk_hs_fall)
  );

  clk_inv u_ls_inv (
    .a (clk_ls),
    .y (clk_ls_n)
  );

  clk_mux2 u_ls_fall_mux (
    .a0  (clk_ls_n),
    .a1  (clk_scan),
    .sel (scan_mode),
    .y   (clk_ls_fall)
  );

  // mux arms
  clk_hs_arm u_hs_arm (
    .clk_fall  (clk_hs_fall),
    .rst_pin_n (mux_rst_n),
    .clear_n   (hs_clear_n),
    .scan_mode (scan_mode),
    .grant     (hs_grant),
    .enable    (hs_enable),
    .ready     (hs_ready),
    .toggle    (hs_toggle)
  );

  clk_ls_arm u_ls_arm (
    .clk_fall   (clk_ls_fall),
    .rst_pin_n  (mux_rst_n),
    .scan_mode  (scan_mode),
    .mode_nonly (mode_nonly),
    .hs_enable  (hs_enable),
    .hs_toggle  (hs_toggle),
    .enable     (ls_enable),
    .grant      (hs_grant),
    .hs_stopped (hs_stopped)
  );

  // Glitch-free mux and test mux as four NAND stages. Each clk_hs edge meets
  // two rising and two falling outputs, so the cells' rise and fall delays
  // cancel and the clk_hs duty cycle survives.
  clk_nand2 u_hs_gate (
    .a (clk_hs),
    .b (hs_enable),
    .y (hs_arm_n)
  );

  clk_nand2 u_ls_gate (
    .a (clk_ls),
    .b (ls_enable),
    .y (ls_arm_n)
  );

  clk_nand2 u_source_join (
    .a (hs_arm_n),
    .b (ls_arm_n),
    .y (clk_source)
  );

  clk_nand2b u_test_func (
    .a_n (scan_mode),
    .b   (clk_source),
    .y   (func_arm_n)
  );

  clk_nand2 u_test_scan (
    .a (clk_scan),
    .b (scan_mode),
    .y (scan_arm_n)
  );

  clk_nand2 u_test_join (
    .a (func_arm_n),
    .b (scan_arm_n),
    .y (clk_core)
  );

  // 169 stage clock
  clk_mux2 u_ls_test_mux (
    .a0  (clk_ls),
    .a1  (clk_scan),
    .sel (scan_mode),
    .y   (clk_ls_int)
  );

  // core reset
  sync_2ff u_core_rst (
    .clk   (clk_core),
    .rst_n (mux_rst_n),
    .d     (1'b1),
    .q     (core_sync)
  );

  // The release waits two more clk_core edges and then for a clk_ctl falling
  // edge, so every clk_ctl register is clocked at least twice in reset even
  // when the divider leaves its clear with an unknown value.
  always_ff @(posedge clk_core or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      core_hold  <= 2'b00;
      core_ready <= 1'b0;
    end else begin
      core_hold <= {core_hold[0], core_sync};
      if (!ctl_phase) begin
        core_ready <= core_hold[1];
      end
    end
  end

  assign core_rst_n = core_ready | scan_mode;

  // 169 stage reset
  sync_2ff u_ls_rst (
    .clk   (clk_ls_int),
    .rst_n (ls_pin_n),
    .d     (1'b1),
    .q     (ls_sync)
  );

  assign ls_rst_n = ls_sync | scan_mode;

  // The core reset on clk_ls_int clears the 169 write side's view of the
  // read side at once, so that s169_tready is low for the whole reset.
  sync_2ff u_ls_core_rst (
    .clk   (clk_ls_int),
    .rst_n (mux_rst_n),
    .d     (1'b1),
    .q     (ls_core_sync)
  );

  assign ls_core_rst_n = ls_core_sync | scan_mode;

  // hs_selected is the clk_hs arm's ready on clk_core. A stopped clk_hs
  // clears it while clk_core stands still, so the first clk_ls edge after
  // the switch already sees it low.
  assign select_rst_n = core_rst_n & (~hs_stopped | scan_mode);

  sync_2ff u_ready_sync (
    .clk   (clk_core),
    .rst_n (select_rst_n),
    .d     (hs_ready),
    .q     (hs_selected)
  );

  // Divider clear waits for both arms to close, so that it never cuts a
  // clk_ctl phase while clk_core runs.
  assign divider_clear_n = core_rst_n | hs_enable | ls_enable;

  always_ff @(posedge clk_core or negedge divider_clear_n) begin
    if (!divider_clear_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  always_ff @(posedge clk_core or negedge divider_clear_n) begin
    if (!divider_clear_n) begin
      ctl_phase <= 1'b1;
    end else begin
      ctl_phase <= divider;
    end
  end

  // divider bypass in shift
  clk_mux2 u_ctl_mux (
    .a0  (divider),
    .a1  (clk_core),
    .sel (scan_mode),
    .y   (clk_ctl)
  );

  // forwarded clocks
  clk_buf u_core_out_buf (
    .a (clk_core),
    .y (clk_core_out)
  );

  clk_buf u_ctl_out_buf (
    .a (clk_ctl),
    .y (clk_ctl_out)
  );

endmodule
