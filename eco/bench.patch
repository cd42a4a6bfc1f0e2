diff -ruN a/tb/douala_peq_tb.sv b/tb/douala_peq_tb.sv
--- a/tb/douala_peq_tb.sv
+++ b/tb/douala_peq_tb.sv
@@ -53,6 +53,8 @@
   localparam int OP_HOLD        = 26;
   localparam int OP_PAUSE       = 27;
   localparam int OP_READY_COST  = 28;
+  localparam int OP_DROP_RUN    = 29;
+  localparam int OP_APPENDED    = 30;
   localparam int OP_END         = 63;
 
   localparam int CALL_CORE_RESET_TRAFFIC = 1;
@@ -98,6 +100,7 @@
   localparam logic [11:0] ADDR_STORE_SEL  = 12'h010;
   localparam logic [11:0] ADDR_STORE_DATA = 12'h011;
 
+  localparam logic [27:0] ID_RELEASE   = 28'h5045513;
   localparam logic [31:0] CONFIG_RESET = 32'h0100_0507;
   localparam logic [31:0] UNITY_TAP    = 32'h2000_0000;
 
@@ -317,7 +320,9 @@
     return int'(script[entry][15:0]);
   endfunction
 
+  // A drop run holds the high bits of its count in the set field
   function automatic int burst_length(int entry);
+    if (op_of(entry) == OP_DROP_RUN) return int'({script[entry][57:47], script[entry][27:16]});
     return int'(script[entry][27:16]);
   endfunction
 
@@ -477,10 +482,13 @@
       return;
     end
     sym_valid = 1'b1;
-    sym_data  = pool[burst_offset(entry) + drive_position];
+    sym_data  = pool[burst_offset(entry) + ((op_of(entry) == OP_DROP_RUN) ? 0 : drive_position)];
     sym_tag   = 12'(burst_tag(entry));
     sym_chan  = 3'(burst_chan(entry));
-    if (op_of(entry) == OP_STRAY) begin
+    if (op_of(entry) == OP_DROP_RUN) begin
+      sym_first = 1'b1;
+      sym_last  = 1'b1;
+    end else if (op_of(entry) == OP_STRAY) begin
       sym_first = 1'b0;
       sym_last  = 1'(drive_position % 3 == 1);
     end else if (is_open(entry)) begin
@@ -500,7 +508,11 @@
     op  = op_of(entry);
     symbols_accepted++;
     if (position == 0) first_accept[entry] = cycle + 1;
-    if (position == 0 && op != OP_STRAY) begin
+    if (op == OP_DROP_RUN && tag < NUM_MODEMS && expect_entry[tag] < 0) begin
+      fail($sformatf("scenario: burst %0d of drop run %0d, modem %0d, was to be dropped as busy, but no set is in flight",
+                     position, entry, tag));
+    end
+    if (position == 0 && op != OP_STRAY && op != OP_DROP_RUN) begin
       if (op == OP_DROP_TAG && tag < NUM_MODEMS) begin
         fail($sformatf("script entry %0d: tag %0d is not a dropped tag", entry, tag));
       end
@@ -525,6 +537,10 @@
     if (position == burst_length(entry) - 1) begin
       burst_sent[entry] = 1'b1;
     end
+    if (op == OP_DROP_RUN && position == burst_length(entry) - 1) begin
+      $display("%s: drop run %0d, %0d bursts of tag %0d accepted from cycle %0d to %0d", test_name, entry,
+               position + 1, tag, first_accept[entry], cycle + 1);
+    end
   endfunction
 
   function automatic void drive_accept();
@@ -1012,6 +1028,23 @@
     end
   endtask
 
+  // The entries after this one follow the run's last transfer of release
+  // 1.4. The line gives the number of rising edges of each clock so far, so
+  // that a port trace can be cut there. The reg_clk edges are counted from
+  // the time, since a process of its own to count them would reseed the
+  // bench's later processes and change their random traffic.
+  task automatic appended_part();
+    longint now_ps;
+    longint half_ps;
+
+    if (drive_queue.size() > 0 || drive_entry >= 0 || expect_count > 0 || beat_index != 0) begin
+      fail("traffic is still in flight where the appended part starts");
+    end
+    now_ps  = longint'($realtime * 1000.0);
+    half_ps = longint'(reg_clk_period * 500.0);
+    $display("APPENDED clk %0d reg_clk %0d", cycle, (now_ps / half_ps + 1) / 2);
+  endtask
+
   task automatic run_script();
     int entry;
     int op;
@@ -1025,9 +1058,12 @@
       op   = int'(word[63:58]);
       case (op)
         OP_BURST, OP_DROP_TAG, OP_DROP_BUSY, OP_BURST_ALT, OP_STRAY, OP_GAP, OP_CUT, OP_OPEN_DROP, OP_HOLD,
-        OP_PAUSE: begin
+        OP_PAUSE, OP_DROP_RUN: begin
           drive_queue.push_back(entry);
         end
+        OP_APPENDED: begin
+          appended_part();
+        end
         OP_ORDER: begin
           check_order(int'(word[15:0]), int'(word[31:16]));
         end
@@ -2305,8 +2341,8 @@
 
     // The lane count comes from ID and must be the one the cases were made for
     reg_read(ADDR_ID, id_value);
-    if (id_value !== {28'h5045512, 4'(case_lanes)}) begin
-      fail($sformatf("ID reads %08h, the cases are for %08h", id_value, {28'h5045512, 4'(case_lanes)}));
+    if (id_value !== {ID_RELEASE, 4'(case_lanes)}) begin
+      fail($sformatf("ID reads %08h, the cases are for %08h", id_value, {ID_RELEASE, 4'(case_lanes)}));
     end
     num_lanes = int'(id_value[3:0]);
     if (num_lanes < 1 || num_lanes > 3) begin
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -52,8 +52,10 @@
 
 ``version`` selects the release. Version 1 is release 1.1, and version 2 is
 release 1.2, which ends cut bursts, reads ``DROPS_CUT`` at 0x00A and reports
-version 2 in ``ID``. The default is version 1, so that release 1.1's cases
-are generated unchanged.
+version 2 in ``ID``. Version 3 is release 1.5, whose ``DROPS_TAG``,
+``DROPS_BUSY`` and ``DROPS_CUT`` stop at 0xFFFF and whose ``ID`` reports
+version 3. The default is version 1, so that release 1.1's cases are
+generated unchanged.
 
 .. table::
 
diff -ruN a/model/peq_model.py b/model/peq_model.py
--- a/model/peq_model.py
+++ b/model/peq_model.py
@@ -58,8 +58,10 @@
 DROP_REASON_CUT = 2
 
 # Version 1 is release 1.1. Version 2 is release 1.2, which defines cut bursts
-# and adds DROPS_CUT.
-VERSIONS = (1, 2)
+# and adds DROPS_CUT. Version 3 is release 1.5, whose drop counters stop at
+# 0xFFFF.
+VERSIONS = (1, 2, 3)
+DROP_COUNT_STOP = 0xFFFF
 
 
 def id_value(num_lanes=2, version=1):
@@ -420,11 +422,11 @@
 
         # tag and busy check
         if tag >= NUM_MODEMS:
-            self.drops_tag = (self.drops_tag + 1) & 0xFFFF
+            self.drops_tag = self._drop_count(self.drops_tag)
             self._record_drop(tag, chan, DROP_REASON_TAG)
             record = BurstRecord(tag, chan, False, "tag", None, config)
         elif tag in self.pending:
-            self.drops_busy = (self.drops_busy + 1) & 0xFFFF
+            self.drops_busy = self._drop_count(self.drops_busy)
             self._record_drop(tag, chan, DROP_REASON_BUSY)
             record = BurstRecord(tag, chan, False, "busy", None, config)
         elif stopped:
@@ -455,10 +457,16 @@
         self.open = None
         if record.kept:
             record.cut = True
-            self.drops_cut = (self.drops_cut + 1) & 0xFFFF
+            self.drops_cut = self._drop_count(self.drops_cut)
             self._record_drop(record.tag, record.chan, DROP_REASON_CUT)
         return record
 
+    def _drop_count(self, value):
+        """A drop counter after one more drop. BURSTS and SETS keep wrapping."""
+        if self.version >= 3:
+            return min(value + 1, DROP_COUNT_STOP)
+        return (value + 1) & 0xFFFF
+
     def _record_drop(self, tag, chan, reason):
         self.drop_last = (1 << 31) | (reason << 16) | (chan << 12) | tag
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -50,6 +50,8 @@
 OP_HOLD = 26
 OP_PAUSE = 27
 OP_READY_COST = 28
+OP_DROP_RUN = 29
+OP_APPENDED = 30
 OP_END = 63
 
 FIGURE_CYCLES = 1
@@ -92,8 +94,8 @@
 AUX_WORDS = 8192
 MAX_SETS = 2048
 
-# Release 1.2 of the model: ID version 2, cut bursts and DROPS_CUT
-MODEL_VERSION = 2
+# Release 1.5 of the model: ID version 3 and drop counters that stop at 0xFFFF
+MODEL_VERSION = 3
 
 HEADER = ("// Generated by tests/cases/gen_cases.py from model/peq_model.py.\n"
           "// Do not edit; run %s instead.\n"
@@ -336,6 +338,30 @@
                 self._count_kept()
         return self._op(OP_REPEAT, (count << 16) | first_entry)
 
+    def drop_run(self, tag, chan, symbol, count, expect):
+        """count one-symbol bursts of one tag, one a cycle, each of them dropped.
+
+        The count's low 12 bits stand in the length field and the rest in the
+        set field, which a dropped burst does not use."""
+        if not 0 < count < 1 << 23 or len(symbol) != 1:
+            raise ValueError("%s: drop run of %d bursts of %d symbols" % (self.name, count, len(symbol)))
+        offset = self.pool.add(symbol)
+        for _ in range(count):
+            record = self.model.burst(tag, chan, symbol)
+            outcome = "kept" if record.kept else record.reason
+            if outcome != expect:
+                raise AssertionError("%s: burst of modem %d in a drop run is %s, scenario says %s"
+                                     % (self.name, tag, outcome, expect))
+        word = (offset | ((count & 0xFFF) << 16) | ((tag & 0xFFF) << 28) | ((chan & 7) << 40)
+                | ((count >> 12) << 47))
+        entry = self._op(OP_DROP_RUN, word)
+        self.lengths[entry] = count
+        return entry
+
+    def appended(self):
+        """Start of the entries that follow release 1.4's last transfer."""
+        return self._op(OP_APPENDED)
+
     def stray(self, symbols):
         offset = self.pool.add(symbols)
         return self._op(OP_STRAY, self._burst_word(OP_STRAY, offset, len(symbols), 0, 0, False,
@@ -1194,10 +1220,69 @@
     case.counters()
 
     cut_cases(case, traffic.branch(26))
+    drop_counter_stops(case, traffic.branch(27))
     return case
 
 
 # ============================================================================
+# Drop counters at their stop
+# ============================================================================
+
+DROP_COUNT_STOP = 0xFFFF
+
+# Modem whose set waits with coef_ready low, so that its bursts are busy
+BUSY_RUN_MODEM = 77
+
+
+def expect_value(case, address, value):
+    if case.model.reg_read(address) != value:
+        raise AssertionError("%s: register %03x is %04x in the model, the scenario says %04x"
+                             % (case.name, address, case.model.reg_read(address), value))
+    case.read(address)
+
+
+def drop_counter_stops(case, traffic):
+    """DROPS_TAG and DROPS_BUSY across 0xFFFF, after the run's last transfer of release 1.4.
+
+    A drop at 0xFFFF leaves the counter there and still writes DROP_LAST, so
+    each later drop run takes another tag or channel."""
+    case.appended()
+    case.param(sym_pct=100, ready_mode=READY_LOW, junk=False)
+
+    # DROPS_TAG
+    count = DROP_COUNT_STOP - 1 - case.model.drops_tag
+    entry = case.drop_run(0x9A5, 3, traffic.window(1), count, expect="tag")
+    case.settle(entry)
+    expect_value(case, pm.ADDR_DROPS_TAG, DROP_COUNT_STOP - 1)
+    for tag, chan, count in ((0x800, 6, 1), (0xFFF, 1, 1), (0x5C3, 4, 300)):
+        entry = case.drop_run(tag, chan, traffic.window(1), count, expect="tag")
+        case.settle(entry)
+        expect_value(case, pm.ADDR_DROPS_TAG, DROP_COUNT_STOP)
+        case.read(pm.ADDR_DROP_LAST)
+
+    # DROPS_BUSY
+    if BUSY_RUN_MODEM in case.model.pending:
+        raise AssertionError("%s: modem %d is already busy" % (case.name, BUSY_RUN_MODEM))
+    held = case.burst(BUSY_RUN_MODEM, 2, traffic.window(20), expect="kept")
+    count = DROP_COUNT_STOP - 1 - case.model.drops_busy
+    entry = case.drop_run(BUSY_RUN_MODEM, 5, traffic.window(1), count, expect="busy")
+    case.settle(entry)
+    expect_value(case, pm.ADDR_DROPS_BUSY, DROP_COUNT_STOP - 1)
+    for chan, count in ((0, 1), (7, 1), (2, 300)):
+        entry = case.drop_run(BUSY_RUN_MODEM, chan, traffic.window(1), count, expect="busy")
+        case.settle(entry)
+        expect_value(case, pm.ADDR_DROPS_BUSY, DROP_COUNT_STOP)
+        case.read(pm.ADDR_DROP_LAST)
+    case.counters()
+
+    # the held set leaves, and the stopped counters stay
+    case.param(sym_pct=100, ready_mode=READY_HIGH, junk=False)
+    case.wait_set(held)
+    case.drain()
+    case.counters()
+
+
+# ============================================================================
 # Cut bursts
 # ============================================================================
 
diff -ruN a/tests/bist_fault/bist_port_b_tb.sv b/tests/bist_fault/bist_port_b_tb.sv
--- a/tests/bist_fault/bist_port_b_tb.sv
+++ b/tests/bist_fault/bist_port_b_tb.sv
@@ -123,7 +123,7 @@
 
     // Every buffer macro has the stuck bit, so each lane's buffer must fail
     reg_access(1'b0, ADDR_ID, '0, id_value);
-    if (id_value[31:4] !== 28'h5045512 || id_value[3:0] < 4'd1 || id_value[3:0] > 4'd3) begin
+    if (id_value[31:4] !== 28'h5045513 || id_value[3:0] < 4'd1 || id_value[3:0] > 4'd3) begin
       finish(1'b0, $sformatf("ID reads %08h", id_value));
     end
     buffer_bits = ((32'h1 << id_value[3:0]) - 32'h1) << BUFFER_FAIL_BIT;
