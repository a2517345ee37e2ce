Testbench and model for GAIN and TRACK_MIN writes during tracking.

The model gains the rule that a write reaches a tracking update whose strobe
comes at least two core cycles after the write's BVALID, and the case writer
gains the case setting_writes, which schedules such writes. The testbench
gains the run setting_writes, which places each write against the update of
a tracking pass and checks the estimate, the lock and the registers against
the case. design.json lists the new run.

--- a/tb/falcon_foe_tb.sv
+++ b/tb/falcon_foe_tb.sv
@@ -1905,6 +1905,178 @@
   endtask
 
   // ===========================================================================
+  // Run: setting_writes
+  // ===========================================================================
+
+  localparam logic [31:0] WRITE_FLAG = 32'h8000_0000;
+
+  function automatic bit record_write(input int record);
+    return (record_word(record, WORD_SETUP) & WRITE_FLAG) != 0;
+  endfunction
+
+  function automatic int record_setup(input int record);
+    logic [31:0] setup = record_word(record, WORD_SETUP);
+    return int'(setup[7:0]);
+  endfunction
+
+  function automatic int record_written(input int record);
+    logic [31:0] setup = record_word(record, WORD_SETUP);
+    return int'(setup[15:8]);
+  endfunction
+
+  function automatic int record_strobe_offset(input int record);
+    logic [31:0] setup = record_word(record, WORD_SETUP);
+    return int'($signed(setup[23:16]));
+  endfunction
+
+  // Edges are numbered as core_cycle after them, as in the estimate checker.
+  longint axi_edge = 0;
+  longint bvalid_edge = 0;
+  longint lock_fall_edge = 0;
+  logic   bvalid_sample = 1'b0;
+  logic   lock_sample = 1'b0;
+
+  always @(posedge axi_aclk) axi_edge = core_cycle + 1;
+
+  always @(posedge core_clk) begin
+    if (s_axi_bvalid === 1'b1 && bvalid_sample !== 1'b1)
+      bvalid_edge = core_cycle + 1;
+    if (est_lock === 1'b0 && lock_sample === 1'b1)
+      lock_fall_edge = core_cycle + 1;
+    bvalid_sample = s_axi_bvalid;
+    lock_sample = est_lock;
+  end
+
+  // A register write driven at the pins from a chosen AXI edge. It returns
+  // the core edge at which BVALID is first seen.
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input longint issue_edge,
+                             output longint response_edge);
+    int cycles = 0;
+    axi_quiet();
+    while (core_cycle < issue_edge) begin
+      @(posedge core_clk);
+      drive_delay();
+    end
+    if (core_cycle != issue_edge || axi_edge != issue_edge)
+      fail($sformatf("write to %h meant for AXI edge %0d, driven after core edge %0d", address, issue_edge, core_cycle));
+    s_axi_awaddr  = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata   = data;
+    s_axi_wstrb   = 4'hF;
+    s_axi_wvalid  = 1'b1;
+    s_axi_bready  = 1'b1;
+    do begin
+      @(posedge axi_aclk);
+      cycles++;
+    end while (s_axi_awready !== 1'b1 && cycles < 100);
+    drive_delay();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    do begin
+      @(posedge axi_aclk);
+      cycles++;
+    end while (s_axi_bvalid !== 1'b1 && cycles < 100);
+    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
+      fail($sformatf("write to %h: BVALID %b BRESP %b", address, s_axi_bvalid, s_axi_bresp));
+    response_edge = bvalid_edge;
+    drive_delay();
+    s_axi_bready = 1'b0;
+  endtask
+
+  // The two settings differ in GAIN or in TRACK_MIN alone.
+  task automatic setting_write(input int held, input int written, output logic [11:0] address,
+                               output logic [31:0] data);
+    int differences = 0;
+    int changed = 0;
+    for (int word = 0; word < SETUP_WORDS; word++)
+      if (setup_words[held * SETUP_WORDS + word] !== setup_words[written * SETUP_WORDS + word]) begin
+        differences++;
+        changed = word;
+      end
+    address = changed == 0 ? CONTROL_ADDRESS : TRACK_MIN_ADDRESS;
+    data = changed == 0 ? setup_words[written * SETUP_WORDS] | CONTROL_ENABLE : setup_words[written * SETUP_WORDS + 5];
+    if (differences != 1 || (changed != 0 && changed != 5))
+      fail($sformatf("settings %0d and %0d differ in other than GAIN or TRACK_MIN", held, written));
+  endtask
+
+  int update_latency;
+  int write_cycles;
+  int current_setup;
+
+  // The block is placed so that its update, one latency after the last
+  // beat, falls the record's offset after the write's BVALID.
+  task automatic send_written(input int record);
+    int          held = record_setup(record);
+    int          written = record_written(record);
+    int          strobe_offset = record_strobe_offset(record);
+    longint      issue_edge;
+    longint      response_edge;
+    longint      update_edge;
+    logic [11:0] address;
+    logic [31:0] data;
+    string       register;
+
+    if (!record_write(record) || held != current_setup)
+      fail($sformatf("record %0d: no write, or it starts from setting %0d while the registers hold %0d",
+                     record, held, current_setup));
+    setting_write(held, written, address, data);
+    while (core_cycle < previous_start_edge + TRACKING_SPACING)
+      @(posedge core_clk);
+
+    // One or two idle cycles put the write's issue edge on an AXI edge. The
+    // first beat is taken at the second core edge from here.
+    drive_idle(1);
+    if (((core_cycle + 1 + BEATS + update_latency - strobe_offset - write_cycles - axi_edge) & 1) != 0)
+      drive_idle(1);
+    send_record(record);
+
+    stage = $sformatf("write during record %0d", record);
+    issue_edge = last_edge[record] + update_latency - strobe_offset - write_cycles;
+    timed_write(address, data, issue_edge, response_edge);
+    if (address == CONTROL_ADDRESS)
+      control_value = data;
+    current_setup = written;
+
+    wait_outcome(record);
+    update_edge = record_strobe(record) ? strobe_edge[record] : lock_fall_edge;
+    if (update_edge <= last_edge[record])
+      fail($sformatf("record %0d: no update seen", record));
+    register = address == CONTROL_ADDRESS ? "GAIN" : "TRACK_MIN";
+    $display("record %0d: %s write, BVALID at edge %0d, update at edge %0d, offset %0d", record, register,
+             response_edge, update_edge, update_edge - response_edge);
+    if (update_edge - response_edge != longint'(strobe_offset))
+      fail($sformatf("record %0d: update %0d cycles after BVALID, the case needs %0d", record,
+                     update_edge - response_edge, strobe_offset));
+    if (record_strobe(record))
+      note_latency(record);
+    previous_start_edge = start_edge[record];
+    check_state(record);
+  endtask
+
+  task automatic run_setting_writes();
+    longint issue_edge;
+    longint response_edge;
+
+    acquire_record(0);
+    previous_start_edge = start_edge[0];
+    current_setup = record_setup(0);
+    send_spaced(1);
+    update_latency = latency(1);
+
+    // BVALID timing of a register write on a quiet bus
+    stage = "write timing";
+    issue_edge = axi_edge + 2;
+    timed_write(CONTROL_ADDRESS, control_value, issue_edge, response_edge);
+    write_cycles = int'(response_edge - issue_edge);
+    $display("register write: BVALID %0d core cycles after the AXI edge that raises AWVALID", write_cycles);
+
+    for (int record = 2; record < record_count; record++)
+      send_written(record);
+    if (est_lock !== 1'b0)
+      fail("the last TRACK_MIN write did not end the lock");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1940,7 +2112,7 @@
 
     case (test_name)
       "workload", "track_gaps", "edges", "fullscale", "capture", "core_reset", "axi_reset",
-      "lock_loss", "backlog", "idle":
+      "lock_loss", "backlog", "idle", "setting_writes":
         start_run(test_name);
       "registers":
         start_run(test_name, 1'b0);
@@ -1961,7 +2133,7 @@
     wait (run_go);
     case (test_name)
       "workload", "track_gaps", "edges", "fullscale", "capture", "core_reset", "axi_reset",
-      "registers", "lock_loss", "backlog", "idle": ;
+      "registers", "lock_loss", "backlog", "idle", "setting_writes": ;
       default: run_done = 1'b1;
     endcase
   end
@@ -1977,5 +2149,6 @@
   initial begin wait (run_go); if (test_name == "lock_loss")  begin run_lock_loss();  run_done = 1'b1; end end
   initial begin wait (run_go); if (test_name == "backlog")    begin run_backlog();    run_done = 1'b1; end end
   initial begin wait (run_go); if (test_name == "idle")       begin run_idle();       run_done = 1'b1; end end
+  initial begin wait (run_go); if (test_name == "setting_writes") begin run_setting_writes(); run_done = 1'b1; end end
 
 endmodule
--- a/model/foe_model.py
+++ b/model/foe_model.py
@@ -326,6 +326,21 @@
 
 
 # ==============================================================================
+# Settings written during tracking
+# ==============================================================================
+
+# A write of GAIN or TRACK_MIN counts from the core cycle in which its BVALID
+# is asserted. An update whose strobe comes fewer cycles later uses the old value.
+SETTING_WRITE_CYCLES = 2
+
+
+def settings_at_update(before, written, strobe_offset):
+    """strobe_offset: core cycles from the write's BVALID to the update's strobe,
+    or to the fall of est_lock at a lost lock."""
+    return written if strobe_offset >= SETTING_WRITE_CYCLES else before
+
+
+# ==============================================================================
 # Engine state at block level
 # ==============================================================================
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -30,6 +30,9 @@
     "track": 5,
 }
 
+# Word 4 of a record with a register write during its tracking pass
+WRITE_FLAG = 1 << 31
+
 ZOOM_STEP = 1024
 BIN = 16384
 JUMP = 3 * (1 << model.PHASE_BITS) // 256
@@ -88,6 +91,21 @@
         stripped = model.strip_block(self.blocks[pool]["beats"], self.replica, values["sequence"])
         return model.track(stripped, frequency, values)
 
+    # A write of GAIN or TRACK_MIN during the pass must change the update's
+    # outcome, or the test would not see which value the update took.
+    def written_settings(self, pool, setup, written, strobe_offset):
+        before = self.settings[setup]
+        after = self.settings[written]
+        changed = [key for key in before if before[key] != after[key]]
+        assert len(changed) == 1 and changed[0] in ("gain", "track_min")
+        stripped = model.strip_block(self.blocks[pool]["beats"], self.replica, before["sequence"])
+        outcomes = []
+        for values in (before, after):
+            result = model.track(stripped, self.engine.estimate, values)
+            outcomes.append((result["ok"], result["new_estimate"] if result["ok"] else None))
+        assert outcomes[0] != outcomes[1]
+        return model.settings_at_update(before, after, strobe_offset)
+
     # ---------------------------------------------------------------- controls
 
     def core_reset(self):
@@ -98,8 +116,14 @@
 
     # ------------------------------------------------------------------- sends
 
-    def send(self, pool, role, setup=0, beats=model.BEATS, extra=0, image=False):
+    def send(self, pool, role, setup=0, beats=model.BEATS, extra=0, image=False, write=None):
         settings = self.settings[setup]
+        setup_word = setup
+        if write is not None:
+            assert role == "track"
+            written, strobe_offset = write
+            settings = self.written_settings(pool, setup, written, strobe_offset)
+            setup_word |= written << 8 | (strobe_offset & 0xFF) << 16 | WRITE_FLAG
         events = []
         strobe = False
         result = {}
@@ -110,6 +134,8 @@
             result = self.engine.acquire(self.blocks[pool]["beats"], settings)
         elif role == "track":
             result = self.engine.track(self.blocks[pool]["beats"], settings)
+        if write is not None:
+            result["used"] = "new" if settings is self.settings[written] else "old"
         if result:
             events = result["events"]
             strobe = result["strobe"]
@@ -129,7 +155,7 @@
             pool,
             beats | extra << 16,
             ROLE_CODES[role],
-            setup,
+            setup_word,
             flags,
             registers["estimate"] & 0xFFFF_FFFF,
             registers["peak"],
@@ -159,6 +185,9 @@
                 result["frequency"], result["slope"], result["correction"], result["magnitude"],
                 "ok" if result["ok"] else "lost", result["new_estimate"])
         text += "  true %8d" % self.blocks[record[1]]["offset"]
+        if "used" in result:
+            text += "  write setting %d at strobe %+d, %s value" % (
+                record[4] >> 8 & 0xFF, model.signed(record[4] >> 16, 8), result["used"])
         self.notes.append(text)
 
     # ------------------------------------------------------------------ output
@@ -418,9 +447,40 @@
     return case
 
 
+def case_setting_writes():
+    case = Case("setting_writes", 112)
+    gains = [case.setting(gain=gain) for gain in range(4)]
+
+    # The raised TRACK_MIN lies above every pass magnitude of the case (about 12.1 million).
+    raised = case.setting(gain=2, track_min=13_000_000)
+    offset = 520_000
+    case.send(case.block(offset), "acquire", gains[0])
+    case.send(case.block(offset + 150), "track", gains[0])
+
+    # Drift, setting held, setting written and the strobe offset of the write.
+    # Even and odd offsets need the two AXI phases of the strobe. TRACK_MIN is
+    # raised and lowered in turn, so that only the last write ends the lock.
+    schedule = [
+        (-200, gains[0], gains[2], 0),
+        (260, gains[2], gains[1], 2),
+        (-120, gains[1], gains[3], 1),
+        (330, gains[3], gains[0], 3),
+        (-250, gains[0], gains[2], -1),
+        (180, gains[2], raised, 0),
+        (-300, raised, gains[2], 2),
+        (220, gains[2], raised, 1),
+        (-160, raised, gains[2], 3),
+        (280, gains[2], raised, 2),
+    ]
+    for drift, before, written, strobe_offset in schedule:
+        case.send(case.block(offset + drift), "track", before, write=(written, strobe_offset))
+    assert not case.engine.locked
+    return case
+
+
 CASES = [
     case_workload, case_track_gaps, case_edges, case_fullscale, case_capture, case_core_reset,
-    case_axi_reset, case_registers, case_lock_loss, case_backlog, case_idle,
+    case_axi_reset, case_registers, case_lock_loss, case_backlog, case_idle, case_setting_writes,
 ]
 
 
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=registers",
       "+test=lock_loss",
       "+test=backlog",
-      "+test=idle"
+      "+test=idle",
+      "+test=setting_writes"
     ]
   },
   "spec": "doc/specification.rst",
