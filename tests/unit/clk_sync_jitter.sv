// ---------------------------------------------------------------------------
// clk_sync_jitter.sv : synchronizer model that resolves late at random
// ---------------------------------------------------------------------------
// Stands in for sync_2ff in the unit benches. An input that changed less
// than 0.3 ns before the edge is taken at this edge or the next one, at
// random, as a metastable first stage would settle either way. The
// synchronizers whose path contains +wide_sync=TEXT take 5 ns instead, which
// stands for any clock tree insertion between the two clocks.
`timescale 1ns/1fs

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic  stage1;
  real   changed = -1.0;
  real   aperture = 0.3;
  string wide_text;
  string path;
  bit    show;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("wide_sync=%s", wide_text)) begin
      for (int start = 0; start + wide_text.len() <= path.len(); start++) begin
        if (path.substr(start, start + wide_text.len() - 1) == wide_text) begin
          aperture = 5.0;
        end
      end
    end
    show = $test$plusargs("show_sync");
    if (show) begin
      $display("%s aperture %.1f ns", path, aperture);
    end
  end

  always @(posedge d or negedge d) begin
    changed = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
    end else begin
      if ($realtime - changed >= aperture || $urandom_range(1, 0) == 1) begin
        stage1 <= d;
      end else if (show && d !== stage1) begin
        $display("%t %s late", $realtime, path);
      end
      q <= stage1;
    end
  end

endmodule
