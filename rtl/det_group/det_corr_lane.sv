// ---------------------------------------------------------------------------
// det_corr_lane.sv : one correlator lane, pattern match and count
// ---------------------------------------------------------------------------
module det_corr_lane (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic          issue_valid,
  input  logic [23:0]   decision,
  input  logic [23:0]   pattern,

  input  logic          count_valid,
  output logic [4:0]    metric
);

  // chip decisions against the pattern
  logic [23:0] agree;
  logic [23:0] agree_q;

  assign agree = decision ~^ pattern;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      agree_q <= '0;
    end else if (issue_valid) begin
      agree_q <= agree;
    end
  end

  // adder tree
  logic [1:0] sum3  [8];
  logic [2:0] sum6  [4];
  logic [3:0] sum12 [2];
  logic [4:0] total;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      sum3[g] = 2'(agree_q[3*g]) + 2'(agree_q[3*g+1]) + 2'(agree_q[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      sum6[g] = 3'(sum3[2*g]) + 3'(sum3[2*g+1]);
    end
    for (int g = 0; g < 2; g++) begin
      sum12[g] = 4'(sum6[2*g]) + 4'(sum6[2*g+1]);
    end
    total = 5'(sum12[0]) + 5'(sum12[1]);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      metric <= '0;
    end else if (count_valid) begin
      metric <= total;
    end
  end

endmodule
