diff -ruN a/tests/det_group_tb.sv b/tests/det_group_tb.sv
--- a/tests/det_group_tb.sv
+++ b/tests/det_group_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [7:0] OP_WRITE_AT   = 8'h18;
   localparam logic [7:0] OP_REL_AT     = 8'h19;
   localparam logic [7:0] OP_CAPTURE    = 8'h1A;
+  localparam logic [7:0] OP_ABOVE      = 8'h1B;
   localparam logic [7:0] OP_END        = 8'hFF;
 
   localparam int SCRIPT_DEPTH = 32768;
@@ -216,6 +217,7 @@
   int          hit_tail       = 0;
   int          hits_seen      = 0;
   int          latency_max    = 0;
+  logic [15:0] last_metric    [16];
 
   // expected ready events, in order for each slot
   logic [1:0]  rdy_exp  [16][RDY_DEPTH];
@@ -236,8 +238,9 @@
 
   initial begin
     for (int s = 0; s < 16; s++) begin
-      rdy_head[s] = 0;
-      rdy_tail[s] = 0;
+      rdy_head[s]    = 0;
+      rdy_tail[s]    = 0;
+      last_metric[s] = '0;
     end
   end
 
@@ -317,6 +320,8 @@
                      hit_slot, hit_index, hit_metric, $signed(hit_offset), hit_rssi, hit_replay,
                      hit_exp_slot[hit_head % HIT_DEPTH][3:0], hit_exp_index[hit_head % HIT_DEPTH],
                      record[31:16], $signed(record[15:8]), record[7:0], hit_exp_slot[hit_head % HIT_DEPTH][4]));
+    if (!hit_replay)
+      last_metric[hit_slot] = hit_metric;
     if (record[63:32] != 32'hFFFF_FFFF) begin
       number = int'(record[63:32]);
       latency = cycle - smp_cycle[number % SMP_DEPTH];
@@ -826,6 +831,12 @@
         end
         OP_CAPTURE:
           capture_pair(f2, data);
+        OP_ABOVE: begin
+          checks++;
+          if (!(last_metric[f1[3:0]] > last_metric[f2[3:0]]))
+            fail($sformatf("slot %0d hit_metric 0x%04h is not above slot %0d hit_metric 0x%04h",
+                           f1[3:0], last_metric[f1[3:0]], f2[3:0], last_metric[f2[3:0]]));
+        end
         OP_END:
           return;
         default: begin
@@ -866,10 +877,19 @@
   // ===========================================================================
   initial begin
     string path;
+    int    fd;
     for (int n = 0; n < SCRIPT_DEPTH; n++)
       script[n] = {OP_END, 88'd0};
     #0;
-    path = {"tests/cases/det_", test, ".hex"};
+
+    // A run whose hits change with the profile rank has a script of its own.
+    path = {"tests/cases/eco1_det_", test, ".hex"};
+    fd = $fopen(path, "r");
+    if (fd == 0)
+      path = {"tests/cases/det_", test, ".hex"};
+    else
+      $fclose(fd);
+    $display("script %s", path);
     $readmemh(path, script);
     if (script[0][95:88] == OP_END) begin
       $display("BENCH FAIL %s: no script in %s", test, path);
diff -ruN a/tests/tralee_rx_tb.sv b/tests/tralee_rx_tb.sv
--- a/tests/tralee_rx_tb.sv
+++ b/tests/tralee_rx_tb.sv
@@ -2069,7 +2069,7 @@
 
   initial begin
     $readmemh("tests/cases/top_cands.hex", cands);
-    $readmemh("tests/cases/top_chan.hex", chan);
+    $readmemh("tests/cases/eco1_top_chan.hex", chan);
     $readmemh("tests/cases/top_maxframe.hex", maxf, 0, MAX_COUNT * MAX_LINES - 1);
     $readmemh("tests/cases/top_frames.hex", maxf, MAX_COUNT * MAX_LINES);
     #1;
