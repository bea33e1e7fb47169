// ---------------------------------------------------------------------------
// det_corr.sv : correlator array for preamble and sync search
// ---------------------------------------------------------------------------
module det_corr #(
  parameter int LANES = 32
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  // window of the searching slot
  input  logic                window_valid,
  input  logic [195:0]        window,
  input  logic                window_narrow,

  // metrics, one issue per cycle
  output logic                metric_valid,
  output logic [1:0]          metric_issue,
  output logic                metric_last,
  output logic [LANES/4-1:0]  metric_group_valid,
  output logic [LANES*5-1:0]  metric
);

  // Lane 4g + tau always tests timing phase tau, so LANES must be a multiple of 4.
  localparam int GROUPS = LANES / 4;
  localparam int ISSUES = (24 + GROUPS - 1) / GROUPS;

  localparam logic [23:0] PATTERN_WIDE   = 24'h547696;
  localparam logic [23:0] PATTERN_NARROW = 24'h55F68D;

  // ===========================================================================
  // Issue sequence
  // ===========================================================================
  logic [1:0] issue_count;
  logic       issue_busy;
  logic [1:0] issue;
  logic       issue_valid;
  logic       issue_last;

  assign issue_valid = window_valid || issue_busy;
  assign issue       = window_valid ? 2'd0 : issue_count;
  assign issue_last  = (issue == 2'(ISSUES - 1));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_count <= '0;
      issue_busy  <= 1'b0;
    end else if (window_valid) begin
      issue_count <= 2'd1;
      issue_busy  <= 1'b1;
    end else if (issue_busy) begin
      issue_count <= issue_count + 2'd1;
      issue_busy  <= !issue_last;
    end
  end

  // ===========================================================================
  // Interpolated chips and their bin thresholds
  // ===========================================================================
  // The window holds two values a chip. Chip k of timing phase tau is x, twice
  // the mean at tau quarters of a chip before strobe k. The decision of bin j,
  // 2x > 2j - 23, is the same as x + 11 >= j, so each chip needs one thermometer
  // code that all lanes share.
  logic [23:0]       above [4][24];
  logic signed [6:0] strobe_value;
  logic signed [6:0] middle_value;
  logic signed [6:0] older_value;
  logic signed [6:0] chip [4];
  logic signed [6:0] rank;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      strobe_value = 7'(signed'(window[8*k +: 4]));
      middle_value = 7'(signed'(window[8*k+4 +: 4]));
      older_value  = 7'(signed'(window[8*k+8 +: 4]));
      chip[0] = strobe_value <<< 1;
      chip[1] = strobe_value + middle_value;
      chip[2] = middle_value <<< 1;
      chip[3] = middle_value + older_value;
      for (int tau = 0; tau < 4; tau++) begin
        rank = chip[tau] + 7'sd11;
        for (int j = 0; j < 24; j++) begin
          above[tau][k][j] = (rank >= signed'(7'(j)));
        end
      end
    end
  end

  logic [23:0] pattern;

  assign pattern = window_narrow ? PATTERN_NARROW : PATTERN_WIDE;

  // bin of each lane group in this issue
  logic [GROUPS-1:0] group_valid;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] = (int'(issue) * GROUPS + g) < 24;
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic              count_valid;
  logic [1:0]        count_issue;
  logic              count_last;
  logic [GROUPS-1:0] count_group_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_valid       <= 1'b0;
      count_issue       <= '0;
      count_last        <= 1'b0;
      count_group_valid <= '0;
    end else begin
      count_valid <= issue_valid;
      if (issue_valid) begin
        count_issue       <= issue;
        count_last        <= issue_last;
        count_group_valid <= group_valid;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] decision;

    // bin (issue * GROUPS + lane / 4) of timing phase lane % 4
    always_comb begin
      decision = '0;
      for (int c = 0; c < ISSUES; c++) begin
        if (int'(issue) == c && c * GROUPS + lane / 4 < 24) begin
          for (int k = 0; k < 24; k++) begin
            decision[k] = above[lane % 4][k][c * GROUPS + lane / 4];
          end
        end
      end
    end

    det_corr_lane u_lane (
      .clk_core    (clk_core),
      .rst_core_n  (rst_core_n),
      .issue_valid (issue_valid),
      .decision    (decision),
      .pattern     (pattern),
      .count_valid (count_valid),
      .metric      (metric[5*lane +: 5])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      metric_valid       <= 1'b0;
      metric_issue       <= '0;
      metric_last        <= 1'b0;
      metric_group_valid <= '0;
    end else begin
      metric_valid <= count_valid;
      if (count_valid) begin
        metric_issue       <= count_issue;
        metric_last        <= count_last;
        metric_group_valid <= count_group_valid;
      end
    end
  end

endmodule
