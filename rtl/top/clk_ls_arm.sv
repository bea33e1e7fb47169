// ---------------------------------------------------------------------------
// clk_ls_arm.sv : clk_ls arm of the glitch-free clock mux
// ---------------------------------------------------------------------------
module clk_ls_arm (
  input  logic clk_fall,
  input  logic rst_pin_n,
  input  logic scan_mode,
  input  logic mode_nonly,
  input  logic hs_enable,
  input  logic hs_toggle,
  output logic enable,
  output logic grant,
  output logic hs_stopped
);

  // clk_ls cycles from a grant's fall until the clk_hs arm has settled
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic       arm_sync;
  logic       arm_rst_n;
  logic       nonly_sync;
  logic       hs_on;
  logic [2:0] settle;
  logic       mode_known;
  logic       settled;

  // reset release on the falling edge, inactive in shift
  sync_2ff u_arm_rst (
    .clk   (clk_fall),
    .rst_n (rst_pin_n),
    .d     (1'b1),
    .q     (arm_sync)
  );

  assign arm_rst_n = arm_sync | scan_mode;

  // mode and clk_hs arm state
  sync_2ff u_mode_sync (
    .clk   (clk_fall),
    .rst_n (arm_rst_n),
    .d     (mode_nonly),
    .q     (nonly_sync)
  );

  sync_2ff u_peer_sync (
    .clk   (clk_fall),
    .rst_n (arm_rst_n),
    .d     (hs_enable),
    .q     (hs_on)
  );

  clk_activity u_activity (
    .clk     (clk_fall),
    .rst_n   (arm_rst_n),
    .toggle  (hs_toggle),
    .armed   (nonly_sync),
    .stopped (hs_stopped)
  );

  // A grant that has just fallen may still be on its way through the clk_hs
  // arm and open it late. The clk_ls arm waits until any such opening would
  // have shown on hs_on.
  always_ff @(posedge clk_fall or negedge arm_rst_n) begin
    if (!arm_rst_n) begin
      settle <= 3'd0;
    end else if (grant) begin
      settle <= 3'd0;
    end else if (settle != SETTLE_CYCLES) begin
      settle <= settle + 3'd1;
    end
  end

  assign mode_known = (settle >= 3'd2);
  assign settled    = (settle == SETTLE_CYCLES);

  // Only this arm decides. The grant needs the mode wide and the enable the
  // mode nonly, so the two never rise at one edge. A stopped clk_hs clears
  // its arm at once and is not waited for.
  always_ff @(posedge clk_fall or negedge arm_rst_n) begin
    if (!arm_rst_n) begin
      grant  <= 1'b0;
      enable <= 1'b0;
    end else begin
      grant  <= ~nonly_sync & (grant | mode_known);
      enable <= nonly_sync & (enable | (~grant & settled & (~hs_on | hs_stopped)));
    end
  end

endmodule
