diff -ruN a/rtl/det_group/det_pick.sv b/rtl/det_group/det_pick.sv
--- a/rtl/det_group/det_pick.sv
+++ b/rtl/det_group/det_pick.sv
@@ -86,6 +86,60 @@
     end
   end
 
+  // ===========================================================================
+  // Bin profile: the best metric of each bin over its timing phases
+  // ===========================================================================
+  // The mass of one issue is registered, and the last issue's mass is added
+  // to the sum of the others in the decide cycle, so the hit leaves in the
+  // same cycle as before.
+  localparam int MASS_BITS = $clog2(LANES / 4 * 24 + 1);
+
+  logic [4:0]           phase_low  [LANES/4];
+  logic [4:0]           phase_high [LANES/4];
+  logic [4:0]           bin_best   [LANES/4];
+  logic [MASS_BITS-1:0] issue_mass;
+
+  // best of phases 0 and 1, of 2 and 3, then of both pairs
+  always_comb begin
+    issue_mass = '0;
+    for (int g = 0; g < LANES / 4; g++) begin
+      phase_low[g]  = (metric[5*(4*g+1) +: 5] > metric[5*(4*g) +: 5])
+                    ? metric[5*(4*g+1) +: 5] : metric[5*(4*g) +: 5];
+      phase_high[g] = (metric[5*(4*g+3) +: 5] > metric[5*(4*g+2) +: 5])
+                    ? metric[5*(4*g+3) +: 5] : metric[5*(4*g+2) +: 5];
+      bin_best[g]   = (phase_high[g] > phase_low[g]) ? phase_high[g] : phase_low[g];
+      if (metric_group_valid[g]) begin
+        issue_mass = issue_mass + MASS_BITS'(bin_best[g]);
+      end
+    end
+  end
+
+  logic [MASS_BITS-1:0] mass_issue;
+  logic                 mass_valid;
+  logic                 mass_first;
+  logic [9:0]           mass_sum;
+  logic [9:0]           best_mass;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      mass_issue <= '0;
+      mass_valid <= 1'b0;
+      mass_first <= 1'b0;
+      mass_sum   <= '0;
+    end else begin
+      mass_valid <= metric_valid;
+      if (metric_valid) begin
+        mass_issue <= issue_mass;
+        mass_first <= (metric_issue == 2'd0);
+      end
+      if (mass_valid) begin
+        mass_sum <= best_mass;
+      end
+    end
+  end
+
+  assign best_mass = (mass_first ? 10'd0 : mass_sum) + 10'(mass_issue);
+
   // hypothesis numbers
   logic [6:0] issue_first;
   logic [4:0] issue_last_bin;
@@ -132,6 +186,8 @@
   logic signed [7:0] offset_bins;
   logic [7:0]        offset;
   logic [6:0]        offset_size;
+  logic [9:0]        mass_above;
+  logic [6:0]        rank;
   logic [15:0]       merge_metric;
 
   always_comb begin
@@ -149,13 +205,22 @@
 
     // Of two hits with equal M the one nearer its sub-band centre compares
     // larger, so the scheduler's merge keeps the sub-band that holds the
-    // whole signal.
+    // whole signal. R2 offsets are drawn toward 0 near the sub-band edge, so
+    // R2 hits are ranked by the mass of the bin profile above chance.
     if (offset[7]) begin
       offset_size = 7'(-offset);
     end else begin
       offset_size = 7'(offset);
     end
-    merge_metric = {3'd0, best_metric, 1'b0, 7'd127 - offset_size};
+    mass_above = (best_mass > 10'd288) ? best_mass - 10'd288 : 10'd0;
+    if (window_narrow) begin
+      rank = 7'd127 - offset_size;
+    end else if (mass_above[9:1] > 9'd127) begin
+      rank = 7'd127;
+    end else begin
+      rank = mass_above[7:1];
+    end
+    merge_metric = {3'd0, best_metric, 1'b0, rank};
   end
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
