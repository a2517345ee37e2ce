Model, testbench and cases for the weak-pass rule of release 1.2.

The model keeps the mark of a weak pass, which a locked acquisition clears.
A first weak pass issues no estimate, raises no event and keeps the lock,
and a second one in a row ends it. The case writer rewrites lock_loss and
setting_writes for the rule and writes every case into tests/cases/1.2. The
testbench reads its cases from there and waits out a weak pass that keeps
the lock, during which its estimate checker flags any strobe or fall of
est_lock. design.json names the 1.2 case folder.

--- a/model/foe_model.py
+++ b/model/foe_model.py
@@ -336,7 +336,8 @@
 
 def settings_at_update(before, written, strobe_offset):
     """strobe_offset: core cycles from the write's BVALID to the update's strobe,
-    or to the fall of est_lock at a lost lock."""
+    to the fall of est_lock at a lost lock, or to the cycle in which the strobe
+    of a weak pass that keeps the lock would have come."""
     return written if strobe_offset >= SETTING_WRITE_CYCLES else before
 
 
@@ -361,6 +362,7 @@
     def __init__(self, replica):
         self.replica = replica
         self.reset_core()
+        self.weak_pass = False
 
     def reset_core(self):
         self.locked = False
@@ -394,6 +396,7 @@
         events = []
         if result["locked"]:
             self.locked = True
+            self.weak_pass = False
             self.estimate = result["estimate"]
             events = [EVENT_ESTIMATE, EVENT_LOCK_GAINED]
         else:
@@ -406,13 +409,20 @@
         assert self.locked
         result = track(strip_block(beats, self.replica, settings["sequence"]), self.estimate, settings)
         self.track_magnitude = result["magnitude"]
+
+        # A weak pass ends the lock only right after another weak pass. The
+        # first one issues no estimate and raises no event.
         if result["ok"]:
             self.estimate = result["new_estimate"]
             result["events"] = [EVENT_ESTIMATE]
-        else:
+        elif self.weak_pass:
             self.locked = False
             result["events"] = [EVENT_LOCK_LOST]
+        else:
+            result["events"] = []
+        self.weak_pass = not result["ok"]
         result["strobe"] = result["ok"]
+        result["lock_kept"] = self.locked
         return result
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,7 +10,7 @@
 
 import foe_model as model
 
-COMMAND = "python3 model/make_cases.py"
+COMMAND = "make eco12-cases"
 RECORD_WORDS = 16
 RECORD_MAGIC = 0xE5E5_0000
 NO_IMAGE = 0xFFFF_FFFF
@@ -42,6 +42,12 @@
 # Case writer
 # ==============================================================================
 
+def track_outcome(result):
+    if result["ok"]:
+        return "ok"
+    return "weak" if result["lock_kept"] else "lost"
+
+
 class Case:
 
     def __init__(self, name, seed):
@@ -133,7 +139,15 @@
         elif role == "acquire":
             result = self.engine.acquire(self.blocks[pool]["beats"], settings)
         elif role == "track":
+            before = self.engine.registers()
             result = self.engine.track(self.blocks[pool]["beats"], settings)
+
+            # A weak pass that keeps the lock shows only in TRACK_MAGNITUDE.
+            # Its unused estimate must differ from the held one, so that an
+            # estimate issued by mistake is seen.
+            if track_outcome(result) == "weak":
+                assert result["magnitude"] != before["track_magnitude"]
+                assert result["new_estimate"] != before["estimate"]
         if write is not None:
             result["used"] = "new" if settings is self.settings[written] else "old"
         if result:
@@ -183,7 +197,7 @@
         elif role == "track":
             text += "  F %8d  N %9d  C %7d  M %9d  %s  estimate %8d" % (
                 result["frequency"], result["slope"], result["correction"], result["magnitude"],
-                "ok" if result["ok"] else "lost", result["new_estimate"])
+                track_outcome(result), result["new_estimate"])
         text += "  true %8d" % self.blocks[record[1]]["offset"]
         if "used" in result:
             text += "  write setting %d at strobe %+d, %s value" % (
@@ -398,19 +412,31 @@
     ]
     setup = case.setting(gain=0, track_min=6_000_000)
 
+    def track(pool, outcome):
+        result = case.send(pool, "track", setup)
+        assert track_outcome(result) == outcome
+        return result
+
     result = case.send(case.block(offset, noise=2, tones=two_tones), "acquire", setup)
     assert not result["locked"]
     result = case.send(case.block(offset), "acquire", setup)
     assert result["locked"]
-    result = case.send(case.block(offset + 30), "track", setup)
-    assert result["ok"]
-    result = case.send(case.block(offset + JUMP), "track", setup)
-    assert not result["ok"]
+
+    # Faded blocks (M about 4.8 million) between good ones keep the lock.
+    for drift in (30, 70):
+        track(case.block(offset + drift, amplitude=8), "weak")
+        track(case.block(offset + drift + 20), "ok")
+
+    # The jump turns every segment by three quarters, which unwraps as a
+    # quarter back. The second jumped block ends the lock.
+    track(case.block(offset + JUMP), "weak")
+    result = track(case.block(offset + JUMP + 15), "lost")
     assert abs(result["new_estimate"] - (offset + JUMP)) > abs(result["frequency"] - (offset + JUMP))
-    result = case.send(case.block(offset + JUMP), "acquire", setup)
+
+    # Re-acquisition at the new offset clears the mark of the last weak pass.
+    result = case.send(case.block(offset + JUMP + 30), "acquire", setup)
     assert result["locked"]
-    result = case.send(case.block(offset + JUMP + 40), "track", setup)
-    assert result["ok"]
+    track(case.block(offset + JUMP + 50, amplitude=8), "weak")
     return case
 
 
@@ -459,7 +485,9 @@
 
     # Drift, setting held, setting written and the strobe offset of the write.
     # Even and odd offsets need the two AXI phases of the strobe. TRACK_MIN is
-    # raised and lowered in turn, so that only the last write ends the lock.
+    # raised and lowered in turn. Only the last raise reaches its pass, which
+    # is weak and keeps the lock. The lowering write after it comes too late
+    # for the next pass, which is weak too and ends the lock.
     schedule = [
         (-200, gains[0], gains[2], 0),
         (260, gains[2], gains[1], 2),
@@ -471,10 +499,13 @@
         (220, gains[2], raised, 1),
         (-160, raised, gains[2], 3),
         (280, gains[2], raised, 2),
+        (-220, raised, gains[2], 1),
     ]
+    outcomes = []
     for drift, before, written, strobe_offset in schedule:
-        case.send(case.block(offset + drift), "track", before, write=(written, strobe_offset))
-    assert not case.engine.locked
+        result = case.send(case.block(offset + drift), "track", before, write=(written, strobe_offset))
+        outcomes.append(track_outcome(result))
+    assert outcomes == ["ok"] * (len(schedule) - 2) + ["weak", "lost"]
     return case
 
 
@@ -486,7 +517,7 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
-    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
+    parser.add_argument("--out", default=os.path.join("tests", "cases", "1.2"))
     parser.add_argument("--quiet", action="store_true")
     arguments = parser.parse_args()
     for make in CASES:
--- a/tb/falcon_foe_tb.sv
+++ b/tb/falcon_foe_tb.sv
@@ -318,7 +318,7 @@
   endfunction
 
   task automatic load_case(input string name);
-    case_folder = {"tests/cases/", name};
+    case_folder = {"tests/cases/1.2/", name};
     foreach (record_words[i]) record_words[i] = 32'h0;
     foreach (setup_words[i]) setup_words[i] = 32'h0;
     foreach (metric_words[i]) metric_words[i] = 32'h0;
@@ -807,11 +807,26 @@
       end
   endtask
 
+  // A weak pass that keeps the lock shows no strobe and no event. The
+  // estimate checker flags any strobe or fall of est_lock, and the pass is
+  // taken as done once a spaced block's estimate would be due at the latest.
+  function automatic bit record_weak(input int record);
+    return record_role(record) == ROLE_TRACK && !record_strobe(record) && record_lock(record);
+  endfunction
+
+  task automatic wait_weak_pass(input int record);
+    while (core_cycle < last_edge[record] + TRACKING_LIMIT)
+      @(posedge core_clk);
+    $display("record %0d: weak pass, est_lock %b at %0d cycles after the last beat", record, est_lock, TRACKING_LIMIT);
+  endtask
+
   task automatic wait_outcome(input int record);
     int limit = record_role(record) == ROLE_ACQUIRE ? ACQUISITION_WAIT : TRACKING_WAIT;
     stage = $sformatf("outcome of record %0d", record);
     if (record_strobe(record))
       wait_strobe(record, limit);
+    else if (record_weak(record))
+      wait_weak_pass(record);
     else
       wait_irq(record, limit);
     add_events(record_events(record));
@@ -1767,31 +1782,41 @@
   // Run: lock_loss
   // ===========================================================================
 
+  // The case must follow the weak-pass rule: a pass below TRACK_MIN ends the
+  // lock only when the pass before it was weak too.
+  task automatic check_weak_rule(input int record, input bit previous_weak);
+    bit below = record_word(record, WORD_MAGNITUDE) < setup_words[record_setup(record) * SETUP_WORDS + 5];
+    logic [4:0] events = below ? (previous_weak ? 5'(1 << EVENT_LOCK_LOST) : 5'h0) : 5'(1 << EVENT_ESTIMATE);
+    if (record_strobe(record) !== !below || record_lock(record) !== !(below && previous_weak) ||
+        record_events(record) !== events)
+      fail($sformatf("record %0d: flags %h against the weak-pass rule", record, record_word(record, WORD_FLAGS)));
+  endtask
+
   task automatic run_lock_loss();
     logic [31:0] frequency;
     logic [31:0] correction;
+    bit          previous_weak = 1'b0;
 
-    // Two carriers fail the ratio, and the next block is acquired.
-    stage = "failed acquisition";
-    acquire_record(0);
-    acquire_record(1);
-    send_record(2);
-    finish_record(2);
-
-    // The jump turns every segment by three quarters, which unwraps as a quarter back.
-    stage = "carrier jump";
-    send_record(3);
-    finish_record(3);
-    frequency = record_word(3, WORD_FREQUENCY);
-    correction = record_word(3, WORD_CORRECTION);
-    $display("carrier jump: magnitude %0d below TRACK_MIN %0d; the slope alone would have moved the estimate from %0d to %0d, away from %0d",
-             record_word(3, WORD_MAGNITUDE), setup_words[5], $signed(frequency), $signed(frequency) + $signed(correction),
-             $signed(record_word(3, WORD_TRUE)));
-
-    // Re-acquisition at the new offset
-    acquire_record(4);
-    send_record(5);
-    finish_record(5);
+    // Acquisitions and tracking passes in the case's order
+    for (int record = 0; record < record_count; record++) begin
+      if (record_role(record) == ROLE_TRACK)
+        check_weak_rule(record, previous_weak);
+      send_record(record);
+      finish_record(record);
+      previous_weak = record_role(record) == ROLE_TRACK && !record_strobe(record);
+      if (record_role(record) != ROLE_TRACK)
+        continue;
+
+      $display("record %0d: magnitude %0d, TRACK_MIN %0d, the case has strobe %b and est_lock %b", record,
+               record_word(record, WORD_MAGNITUDE), setup_words[record_setup(record) * SETUP_WORDS + 5],
+               record_strobe(record), record_lock(record));
+      if (!record_lock(record)) begin
+        frequency = record_word(record, WORD_FREQUENCY);
+        correction = record_word(record, WORD_CORRECTION);
+        $display("lock lost: the slope alone would have moved the estimate from %0d to %0d, away from %0d",
+                 $signed(frequency), $signed(frequency) + $signed(correction), $signed(record_word(record, WORD_TRUE)));
+      end
+    end
   endtask
 
   // ===========================================================================
@@ -2038,15 +2063,23 @@
     current_setup = written;
 
     wait_outcome(record);
-    update_edge = record_strobe(record) ? strobe_edge[record] : lock_fall_edge;
-    if (update_edge <= last_edge[record])
-      fail($sformatf("record %0d: no update seen", record));
     register = address == CONTROL_ADDRESS ? "GAIN" : "TRACK_MIN";
-    $display("record %0d: %s write, BVALID at edge %0d, update at edge %0d, offset %0d", record, register,
-             response_edge, update_edge, update_edge - response_edge);
-    if (update_edge - response_edge != longint'(strobe_offset))
-      fail($sformatf("record %0d: update %0d cycles after BVALID, the case needs %0d", record,
-                     update_edge - response_edge, strobe_offset));
+
+    // A weak pass is placed as the others, so a strobe at the case's offset
+    // would mean that the write was taken late.
+    if (record_weak(record)) begin
+      $display("record %0d: %s write, BVALID at edge %0d, weak pass at offset %0d, est_lock %b", record, register,
+               response_edge, strobe_offset, est_lock);
+    end else begin
+      update_edge = record_strobe(record) ? strobe_edge[record] : lock_fall_edge;
+      if (update_edge <= last_edge[record])
+        fail($sformatf("record %0d: no update seen", record));
+      $display("record %0d: %s write, BVALID at edge %0d, update at edge %0d, offset %0d", record, register,
+               response_edge, update_edge, update_edge - response_edge);
+      if (update_edge - response_edge != longint'(strobe_offset))
+        fail($sformatf("record %0d: update %0d cycles after BVALID, the case needs %0d", record,
+                       update_edge - response_edge, strobe_offset));
+    end
     if (record_strobe(record))
       note_latency(record);
     previous_start_edge = start_edge[record];
@@ -2073,7 +2106,7 @@
     for (int record = 2; record < record_count; record++)
       send_written(record);
     if (est_lock !== 1'b0)
-      fail("the last TRACK_MIN write did not end the lock");
+      fail("the second pass below the raised TRACK_MIN did not end the lock");
   endtask
 
   // ===========================================================================
--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/1.2"
     ],
     "seconds": 40,
     "plusargs": [
