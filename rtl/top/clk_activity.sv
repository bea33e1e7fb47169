// ---------------------------------------------------------------------------
// clk_activity.sv : clk_hs activity detector on clk_ls
// ---------------------------------------------------------------------------
module clk_activity (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  input  logic armed,
  output logic stopped
);

  logic       toggle_sync;
  logic       toggle_last;
  logic       change;
  logic [3:0] quiet_count;
  logic       running;

  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  assign change = toggle_sync ^ toggle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  // Quiet cycles, saturating at eight. The limit is four, but eight until
  // clk_hs has been seen running, because the toggle starts late after a
  // reset. A stop is declared only while armed (N-only requested): in wide
  // mode a clk_hs that pauses and comes back inside the synchronizer's
  // delay would otherwise be cleared while running and cut a clk_core phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 4'd0;
      running     <= 1'b0;
      stopped     <= 1'b0;
    end else if (change) begin
      quiet_count <= 4'd0;
      running     <= 1'b1;
      stopped     <= 1'b0;
    end else begin
      if (!quiet_count[3]) begin
        quiet_count <= quiet_count + 4'd1;
      end
      stopped <= armed & ((running & (quiet_count >= 4'd3)) | (quiet_count >= 4'd7));
    end
  end

endmodule
