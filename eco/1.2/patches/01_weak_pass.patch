Weak-pass memory in the refinement unit.

A tracking pass with M below TRACK_MIN ends the lock only when the pass
before it was weak too. A first weak pass issues no estimate, keeps the lock
and stays in tracking. The memory is one register, written and read at the
update and cleared by the load of a locked acquisition.

--- a/rtl/foe_refine.sv
+++ b/rtl/foe_refine.sv
@@ -76,6 +76,8 @@
   logic [1:0]               gain_setting;
   logic [31:0]              track_min_setting;
   logic                     magnitude_ok;
+  logic                     weak_pass;
+  logic                     lock_kept;
 
   assign first_sample  = sample_index == 4'd0;
   assign first_segment = segment == 4'd0;
@@ -261,7 +263,24 @@
   assign correction_shifted = correction >>> gain_setting;
   assign magnitude_ok       = magnitude >= track_min_setting;
 
+  // Weak-pass memory
+  // A weak pass (M below TRACK_MIN) ends the lock only when the pass before
+  // it was weak too. The memory is written and read at the update, so a weak
+  // pass never sees its own mark. Tracking is entered only by a locked
+  // acquisition, whose load clears it, so it needs no reset.
+  assign lock_kept = magnitude_ok || !weak_pass;
+
+  always_ff @(posedge clk) begin
+    if (acq_load) begin
+      weak_pass <= 1'b0;
+    end else if (step == UPDATE && !lock_clear) begin
+      weak_pass <= !magnitude_ok;
+    end
+  end
+
   // Tracking result
+  // track_ok tells the sequencer to stay in tracking: after a good pass, and
+  // after a first weak one.
   always_ff @(posedge clk) begin
     if (rst) begin
       track_done <= 1'b0;
@@ -270,7 +289,7 @@
     end else begin
       track_done <= step == UPDATE && !lock_clear;
       if (step == UPDATE && !lock_clear) begin
-        track_ok <= magnitude_ok;
+        track_ok <= lock_kept;
         track_magnitude <= magnitude;
       end
     end
@@ -294,7 +313,8 @@
         if (magnitude_ok) begin
           est_valid <= 1'b1;
           est_offset <= pass_frequency + correction_shifted;
-        end else begin
+        end
+        if (!lock_kept) begin
           est_lock <= 1'b0;
         end
       end
