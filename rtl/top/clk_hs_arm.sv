// ---------------------------------------------------------------------------
// clk_hs_arm.sv : clk_hs arm of the glitch-free clock mux
// ---------------------------------------------------------------------------
module clk_hs_arm (
  input  logic clk_fall,
  input  logic rst_pin_n,
  input  logic clear_n,
  input  logic scan_mode,
  input  logic grant,
  output logic enable,
  output logic ready,
  output logic toggle
);

  logic       pin_sync;
  logic       arm_sync;
  logic       pin_rst_n;
  logic       arm_rst_n;
  logic       arm_clear_n;
  logic       grant_sync;
  logic [4:0] grant_hold;

  // reset release on the falling edge, inactive in shift
  sync_2ff u_pin_rst (
    .clk   (clk_fall),
    .rst_n (rst_pin_n),
    .d     (1'b1),
    .q     (pin_sync)
  );

  sync_2ff u_arm_rst (
    .clk   (clk_fall),
    .rst_n (clear_n),
    .d     (1'b1),
    .q     (arm_sync)
  );

  assign pin_rst_n = pin_sync | scan_mode;
  assign arm_rst_n = arm_sync | scan_mode;

  assign arm_clear_n = arm_rst_n & clear_n;

  // activity toggle, read by the detector on clk_ls
  always_ff @(posedge clk_fall or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // grant from the clk_ls arm
  sync_2ff u_grant_sync (
    .clk   (clk_fall),
    .rst_n (arm_clear_n),
    .d     (grant),
    .q     (grant_sync)
  );

  // The arm opens and closes five cycles after the grant. ready is the
  // first hold stage, so the clk_core synchronizer of hs_selected sees the
  // arm close five cycles ahead and s868_tready falls on a clk_core edge that
  // still comes from clk_hs.
  always_ff @(posedge clk_fall or negedge arm_clear_n) begin
    if (!arm_clear_n) begin
      grant_hold <= 5'b00000;
    end else begin
      grant_hold <= {grant_hold[3:0], grant_sync};
    end
  end

  assign ready = grant_hold[0];

  // The enable is cleared straight from clear_n, with or without clk_hs
  // edges. Its release needs no synchronizer because the cleared hold keeps
  // its input low for seven more edges.
  always_ff @(posedge clk_fall or negedge clear_n) begin
    if (!clear_n) begin
      enable <= 1'b0;
    end else begin
      enable <= grant_hold[4];
    end
  end

endmodule
