// ---------------------------------------------------------------------------
// vit_butterfly.sv : two add-compare-select units of one butterfly
// ---------------------------------------------------------------------------
module vit_butterfly (
  input  logic [8:0] metric_even,
  input  logic [8:0] metric_odd,
  input  logic [4:0] bm_same,
  input  logic [4:0] bm_other,
  input  logic [4:0] delta_same,
  input  logic [4:0] delta_other,
  output logic [8:0] metric_low,
  output logic [8:0] metric_high,
  output logic       decision_low,
  output logic       decision_high
);

  // candidates
  logic [8:0] low_even;
  logic [8:0] low_odd;
  logic [8:0] high_even;
  logic [8:0] high_odd;
  assign low_even  = metric_even + {4'd0, bm_same};
  assign low_odd   = metric_odd  + {4'd0, bm_other};
  assign high_even = metric_even + {4'd0, bm_other};
  assign high_odd  = metric_odd  + {4'd0, bm_same};

  // The difference of the two candidates is formed from the metrics and the
  // registered branch difference, so the compare does not wait for the sums.
  // Only its sign is used.
  logic [8:0] metric_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] low_difference;
  logic [8:0] high_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  assign metric_step     = metric_odd - metric_even;
  assign low_difference  = metric_step + {{3{delta_same[4]}}, delta_same, 1'b0};
  assign high_difference = metric_step + {{3{delta_other[4]}}, delta_other, 1'b0};

  // select, modulo 512
  assign decision_low  = low_difference[8];
  assign decision_high = high_difference[8];
  assign metric_low    = decision_low  ? low_odd  : low_even;
  assign metric_high   = decision_high ? high_odd : high_even;

endmodule
