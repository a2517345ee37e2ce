Settings copies in the core clock.

GAIN and TRACK_MIN in refinement, LOCK_RATIO and MIN_METRIC in the metric
unit are copied into registers on the unit's clock before the arithmetic
reads them, so that the paths from the AXI registers end at a register and
the crossings tolerate 80 ps of skew between the two clock pins.

--- a/rtl/foe_metric.sv
+++ b/rtl/foe_metric.sv
@@ -43,6 +43,8 @@
 
   logic               clear;
   logic         [3:0] shift_setting;
+  logic         [7:0] ratio_setting;
+  logic        [31:0] min_metric_setting;
   logic               zoom;
   logic         [8:0] hypothesis;
   logic               candidate;
@@ -110,6 +112,8 @@
   // Settings
   always_ff @(posedge gated_clk) begin
     shift_setting <= shift;
+    ratio_setting <= ratio;
+    min_metric_setting <= min_metric;
   end
 
   // Hypothesis count
@@ -358,9 +362,9 @@
 
   always_ff @(posedge gated_clk) begin
     if (zoom_ready && sidelobe_ready && !decision_pending) begin
-      ratio_low_product  <= 36'(ratio[3:0]) * 36'(sidelobe);
-      ratio_high_product <= 36'(ratio[7:4]) * 36'(sidelobe);
-      floor_met          <= (coarse_best >= min_metric);
+      ratio_low_product  <= 36'(ratio_setting[3:0]) * 36'(sidelobe);
+      ratio_high_product <= 36'(ratio_setting[7:4]) * 36'(sidelobe);
+      floor_met          <= (coarse_best >= min_metric_setting);
     end
   end
 
--- a/rtl/foe_refine.sv
+++ b/rtl/foe_refine.sv
@@ -73,6 +73,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic signed [23:0]       correction;
   logic signed [23:0]       correction_shifted;
+  logic [1:0]               gain_setting;
+  logic [31:0]              track_min_setting;
   logic                     magnitude_ok;
 
   assign first_sample  = sample_index == 4'd0;
@@ -246,9 +248,18 @@
     end
   end
 
+  // Settings
+  // GAIN and TRACK_MIN come from the AXI clock. Their copies here keep the
+  // shift and the magnitude compare on core registers, so the crossing
+  // paths stay short.
+  always_ff @(posedge clk) begin
+    gain_setting <= gain_shift;
+    track_min_setting <= track_min;
+  end
+
   assign slope_product      = 42'(slope_triple) + (42'(slope_triple) <<< 8);
-  assign correction_shifted = correction >>> gain_shift;
-  assign magnitude_ok       = magnitude >= track_min;
+  assign correction_shifted = correction >>> gain_setting;
+  assign magnitude_ok       = magnitude >= track_min_setting;
 
   // Tracking result
   always_ff @(posedge clk) begin
