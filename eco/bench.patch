--- a/tb/douala_peq_tb.sv
+++ b/tb/douala_peq_tb.sv
@@ -30,6 +30,8 @@
   localparam int OP_DROP_BUSY   = 3;
   localparam int OP_BURST_ALT   = 4;
   localparam int OP_STRAY       = 5;
+  localparam int OP_CUT         = 6;
+  localparam int OP_OPEN_DROP   = 7;
   localparam int OP_WRITE       = 8;
   localparam int OP_READ        = 9;
   localparam int OP_READ_ALT    = 10;
@@ -48,6 +50,9 @@
   localparam int OP_ORDER       = 23;
   localparam int OP_FIGURE      = 24;
   localparam int OP_REPEAT      = 25;
+  localparam int OP_HOLD        = 26;
+  localparam int OP_PAUSE       = 27;
+  localparam int OP_READY_COST  = 28;
   localparam int OP_END         = 63;
 
   localparam int CALL_CORE_RESET_TRAFFIC = 1;
@@ -60,6 +65,12 @@
   localparam int CALL_READY_IN_BURST     = 8;
   localparam int CALL_READY_ONE_LANE     = 9;
   localparam int CALL_TEST_MODE_PORT     = 10;
+  localparam int CALL_STOP_MAINTENANCE   = 11;
+  localparam int CALL_STALL_DRAIN        = 12;
+  localparam int CALL_FIRST_IN_DRAIN     = 13;
+  localparam int CALL_RELEASE            = 14;
+  localparam int CALL_CUT_CORE_RESET     = 15;
+  localparam int CALL_CUT_REG_RESET      = 16;
 
   localparam int FIGURE_CYCLES = 1;
   localparam int FIGURE_POST   = 2;
@@ -83,6 +94,7 @@
   localparam logic [11:0] ADDR_BIST_FAIL  = 12'h004;
   localparam logic [11:0] ADDR_BURSTS     = 12'h005;
   localparam logic [11:0] ADDR_SETS       = 12'h006;
+  localparam logic [11:0] ADDR_DROPS_CUT  = 12'h00A;
   localparam logic [11:0] ADDR_STORE_SEL  = 12'h010;
   localparam logic [11:0] ADDR_STORE_DATA = 12'h011;
 
@@ -217,6 +229,17 @@
   bit     sym_ready_seen_high = 1'b0;
   bit     sym_ready_before    = 1'b0;
 
+  // stops and pauses that the calls release
+  bit     drive_hold     = 1'b0;
+  longint hold_until     = -1;
+  int     next_pause     = -1;
+  int     drive_pause    = -1;
+  bit     drive_paused   = 1'b0;
+  int     pause_length   = 0;
+  longint pause_until    = -1;
+  int     refused_first  [SCRIPT_WORDS];
+  int     refused_rest   [SCRIPT_WORDS];
+
   // coefficient monitor
   int     ready_mode     = READY_HIGH;
   int     ready_pct      = 100;
@@ -242,6 +265,7 @@
   bit     req_acked      = 1'b0;
   bit     req_before     = 1'b0;
   realtime ack_exact_time  = 0.0;
+  longint ack_exact_cycle = 0;
   int     ack_exact_count = 0;
   bit     low_watch      = 1'b0;
   longint low_run        = 0;
@@ -325,6 +349,11 @@
     return op_of(entry) == OP_BURST || op_of(entry) == OP_BURST_ALT;
   endfunction
 
+  // A cut burst and an open dropped burst end without sym_last
+  function automatic bit is_open(int entry);
+    return op_of(entry) == OP_CUT || op_of(entry) == OP_OPEN_DROP;
+  endfunction
+
   // ==========================================================================
   // Clock step: coef_ready, symbol driver and beat monitor
   // ==========================================================================
@@ -369,20 +398,36 @@
     int entry;
     int sync;
 
-    // a gap entry leaves exactly that many idle cycles before the next burst
-    while (drive_entry < 0 && drive_gap == 0 && drive_queue.size() > 0 && op_of(drive_queue[0]) == OP_GAP) begin
-      drive_gap = int'(script[drive_queue.pop_front()][15:0]);
+    // A gap entry leaves exactly that many idle cycles before the next
+    // burst. A hold stops the driver until a call releases it or its cycle
+    // comes, and a pause stops the next burst after the given number of
+    // symbols.
+    if (drive_hold && hold_until >= 0 && cycle >= hold_until) begin
+      drive_hold = 1'b0;
+      hold_until = -1;
+    end
+    while (drive_entry < 0 && drive_gap == 0 && !drive_hold && drive_queue.size() > 0
+           && (op_of(drive_queue[0]) == OP_GAP || op_of(drive_queue[0]) == OP_HOLD
+               || op_of(drive_queue[0]) == OP_PAUSE)) begin
+      entry = drive_queue.pop_front();
+      case (op_of(entry))
+        OP_GAP:  drive_gap = int'(script[entry][15:0]);
+        OP_HOLD: drive_hold = 1'b1;
+        default: next_pause = int'(script[entry][11:0]);
+      endcase
     end
 
     if (drive_entry < 0 && drive_gap > 0) begin
       drive_gap--;
-    end else if (drive_entry < 0 && drive_queue.size() > 0) begin
+    end else if (drive_entry < 0 && !drive_hold && drive_queue.size() > 0) begin
       entry = drive_queue[0];
       if (!(burst_waits(entry) && burst_tag(entry) < NUM_MODEMS && expect_entry[burst_tag(entry)] >= 0)) begin
         void'(drive_queue.pop_front());
         drive_entry    = entry;
         drive_position = 0;
         drive_present  = 1'b0;
+        drive_pause    = next_pause;
+        next_pause     = -1;
       end
     end
 
@@ -391,6 +436,22 @@
       return;
     end
 
+    // a pause of a given length ends by itself, any other waits for a call
+    if (!drive_present && drive_position == drive_pause) begin
+      if (!drive_paused) begin
+        drive_paused = 1'b1;
+        pause_until  = (pause_length > 0) ? cycle + pause_length : -1;
+      end
+      if (pause_until >= 0 && cycle >= pause_until) begin
+        drive_paused = 1'b0;
+        drive_pause  = -1;
+        pause_until  = -1;
+      end else begin
+        drive_idle();
+        return;
+      end
+    end
+
     entry = drive_entry;
     sync  = burst_sync(entry);
     if (!drive_present) begin
@@ -422,6 +483,9 @@
     if (op_of(entry) == OP_STRAY) begin
       sym_first = 1'b0;
       sym_last  = 1'(drive_position % 3 == 1);
+    end else if (is_open(entry)) begin
+      sym_first = (drive_position == 0);
+      sym_last  = 1'b0;
     end else begin
       sym_first = (drive_position == 0);
       sym_last  = (drive_position == burst_length(entry) - 1);
@@ -443,6 +507,12 @@
       if (op == OP_DROP_BUSY && (tag >= NUM_MODEMS || expect_entry[tag] < 0)) begin
         fail($sformatf("scenario: burst %0d of modem %0d was to be dropped as busy, but no set is in flight", entry, tag));
       end
+      if (op == OP_CUT && (tag >= NUM_MODEMS || expect_entry[tag] >= 0)) begin
+        fail($sformatf("scenario: burst %0d of modem %0d is to be kept and cut, but it would be dropped", entry, tag));
+      end
+      if (op == OP_OPEN_DROP && tag < NUM_MODEMS && expect_entry[tag] < 0) begin
+        fail($sformatf("scenario: open burst %0d of modem %0d was to be dropped, but no set is in flight", entry, tag));
+      end
       if (op == OP_BURST || op == OP_BURST_ALT) begin
         if (expect_entry[tag] >= 0) begin
           fail($sformatf("scenario: burst %0d of modem %0d starts while burst %0d is in flight", entry, tag, expect_entry[tag]));
@@ -458,6 +528,10 @@
   endfunction
 
   function automatic void drive_accept();
+    if (drive_entry >= 0 && drive_present && !sym_ready && rst_n) begin
+      if (drive_position == 0) refused_first[drive_entry]++;
+      else refused_rest[drive_entry]++;
+    end
     if (drive_entry >= 0 && drive_present && sym_ready) begin
       if (drive_entry == watch_entry) watch_cycles.push_back(cycle);
       if (drive_entry == watch_entry + 1) watch_next_cycles.push_back(cycle);
@@ -465,8 +539,10 @@
       drive_position++;
       drive_present = 1'b0;
       if (drive_position >= burst_length(drive_entry)) begin
-        drive_entry = -1;
-        drive_gap   = (gap_max > 0) ? $urandom_range(gap_max, 0) : 0;
+        drive_entry  = -1;
+        drive_gap    = (gap_max > 0) ? $urandom_range(gap_max, 0) : 0;
+        drive_pause  = -1;
+        drive_paused = 1'b0;
       end
     end
   endfunction
@@ -691,7 +767,8 @@
   endtask
 
   always @(posedge reg_ack) begin
-    ack_exact_time = $realtime;
+    ack_exact_time  = $realtime;
+    ack_exact_cycle = cycle;
     ack_exact_count++;
   end
 
@@ -750,6 +827,11 @@
       drive_entry   = -1;
       drive_present = 1'b0;
     end
+    drive_hold   = 1'b0;
+    hold_until   = -1;
+    next_pause   = -1;
+    drive_pause  = -1;
+    drive_paused = 1'b0;
   endfunction
 
   task automatic core_reset(input real length_ns);
@@ -942,7 +1024,8 @@
       word = script[entry];
       op   = int'(word[63:58]);
       case (op)
-        OP_BURST, OP_DROP_TAG, OP_DROP_BUSY, OP_BURST_ALT, OP_STRAY, OP_GAP: begin
+        OP_BURST, OP_DROP_TAG, OP_DROP_BUSY, OP_BURST_ALT, OP_STRAY, OP_GAP, OP_CUT, OP_OPEN_DROP, OP_HOLD,
+        OP_PAUSE: begin
           drive_queue.push_back(entry);
         end
         OP_ORDER: begin
@@ -1000,6 +1083,9 @@
         OP_DELTA: begin
           check_delta(int'(word[15:0]), int'(word[31:16]), int'(word[57:32]));
         end
+        OP_READY_COST: begin
+          ready_cost(int'(word[15:0]), int'(word[31:16]), int'(word[47:32]), int'(word[57:48]));
+        end
         OP_LANES, OP_FILES: begin
         end
         OP_END: begin
@@ -1451,9 +1537,10 @@
   // until the buffer has no room for the next two symbols (free space is
   // 256 words less the 24 kept ones and the unread ones, and the capture
   // pipeline holds up to 8 more), then take one symbol per 24-cycle pass as
-  // each pass frees a word. The dropped burst takes no room: its first
-  // symbol waits for one pass at most and the rest for one more at most.
-  localparam int ROOM_SYMBOLS  = 256 - 24 - 8;
+  // each pass frees a word. The open burst keeps one word for its mark. The
+  // dropped burst takes no room: its first symbol waits for one pass at most
+  // and the rest for one more at most.
+  localparam int ROOM_SYMBOLS  = 256 - 24 - 1 - 8;
   localparam int PASS_CYCLES   = 24;
 
   task automatic ready_one_lane(input int entry);
@@ -1590,6 +1677,215 @@
   end
 
   // ==========================================================================
+  // Cut bursts
+  // ==========================================================================
+
+  task automatic release_driver();
+    drive_hold   = 1'b0;
+    hold_until   = -1;
+    drive_pause  = -1;
+    drive_paused = 1'b0;
+    pause_until  = -1;
+    pause_length = 0;
+  endtask
+
+  // The driver has offered every symbol before the hold
+  task automatic wait_hold(input string context_text);
+    longint start;
+
+    start = cycle;
+    while (!(drive_hold && drive_entry < 0)) begin
+      @(negedge clk);
+      if (cycle - start > 200000) begin
+        fail($sformatf("%s: the driver does not reach its hold", context_text));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_pause(input string context_text);
+    longint start;
+
+    start = cycle;
+    while (!drive_paused) begin
+      @(negedge clk);
+      if (cycle - start > 200000) begin
+        fail($sformatf("%s: the driver does not reach its pause", context_text));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Writes CONTROL and gives the cycle in which reg_req rose, before which
+  // the core cannot have seen the request.
+  task automatic control_request(input logic [31:0] control, output longint raised);
+    fork
+      reg_write_data(ADDR_CONTROL, control);
+      begin
+        wait (reg_req == 1'b1);
+        raised = cycle;
+      end
+    join
+  endtask
+
+  // A burst stopped before its sym_last while a maintenance request and a
+  // STORE_DATA read wait for the drain. The drain's idle bound must end the
+  // burst, so the read must be answered, no sooner than the idle bound and
+  // the sequence allow and no later than the case's limit.
+  task automatic stop_maintenance(input int base);
+    logic [31:0] data;
+    longint raised;
+    longint written;
+    longint from_request;
+    longint from_write;
+    bit ok;
+
+    wait_hold("stopped burst before a maintenance request");
+    control_request(aux[base], raised);
+    written = ack_exact_cycle;
+    reg_access(1'b0, ADDR_STORE_DATA, 32'h0, data, ok);
+    if (!ok) begin
+      fail($sformatf("STORE_DATA read behind CONTROL %0d and a stopped burst did not complete", aux[base]));
+    end else begin
+      from_request = ack_exact_cycle - raised;
+      from_write   = ack_exact_cycle - written;
+      $display("%s: STORE_DATA read answered %0d cycles after the CONTROL %0d request rose, %0d after its acknowledge",
+               test_name, from_request, aux[base], from_write);
+      if (data !== aux[base + 1]) begin
+        fail($sformatf("STORE_DATA reads %08h after CONTROL %0d, expected %08h", data, aux[base], aux[base + 1]));
+      end
+      if (from_request < longint'(aux[base + 2])) begin
+        fail($sformatf("STORE_DATA read answered %0d cycles after the CONTROL request rose, before the idle bound and the sequence could end (%0d)",
+                       from_request, aux[base + 2]));
+      end
+      if (from_write > longint'(aux[base + 3])) begin
+        fail($sformatf("STORE_DATA read answered %0d cycles after CONTROL was acknowledged, more than %0d",
+                       from_write, aux[base + 3]));
+      end
+    end
+    release_driver();
+  endtask
+
+  // A burst pauses while a maintenance request waits for it. Each pause
+  // stays below the idle bound, the first counted from the rise of the
+  // request, so the burst must end normally and give its set.
+  task automatic stall_drain(input int base);
+    longint raised;
+    int     stalls;
+
+    stalls = int'(aux[base + 1]);
+    wait_pause("paused burst before a maintenance request");
+    fork
+      reg_write_data(ADDR_CONTROL, aux[base]);
+      begin
+        wait (reg_req == 1'b1);
+        raised      = cycle;
+        pause_until = raised + longint'(aux[base + 2]);
+        for (int i = 1; i < stalls; i++) begin
+          while (drive_paused) @(negedge clk);
+          pause_length = int'(aux[base + 2 + i]);
+          drive_pause  = drive_position + 1;
+          wait_pause("next pause in the drain");
+        end
+        while (drive_paused) @(negedge clk);
+        pause_length = 0;
+        $display("%s: burst %0d paused %0d times in the drain, %0d cycles after the request rose",
+                 test_name, drive_entry, stalls, cycle - raised);
+      end
+    join
+  endtask
+
+  // A first symbol offered while a maintenance request waits for a stopped
+  // burst: the hold before it ends the given number of cycles after the
+  // request rose.
+  task automatic first_in_drain(input int base);
+    longint raised;
+
+    wait_hold("stopped burst before a first symbol in the drain");
+    fork
+      reg_write_data(ADDR_CONTROL, aux[base]);
+      begin
+        wait (reg_req == 1'b1);
+        raised     = cycle;
+        hold_until = raised + longint'(aux[base + 1]);
+      end
+    join
+  endtask
+
+  task automatic wait_first_symbol(input int entry, input int offset);
+    longint start;
+
+    start = cycle;
+    while (first_accept[entry] < 0 || cycle < first_accept[entry] + offset) begin
+      @(negedge clk);
+      if (cycle - start > 200000) begin
+        fail($sformatf("first symbol of burst %0d is not accepted", entry));
+        finish_run();
+      end
+    end
+  endtask
+
+  // rst_n at its minimum length the given number of cycles after a first
+  // symbol that cuts a kept burst. The rest of the cutting burst is offered
+  // after the reset and must be discarded.
+  task automatic cut_core_reset(input int base);
+    int entry;
+
+    entry = int'(aux[base]);
+    wait_first_symbol(entry, int'(aux[base + 1]));
+    $display("%s: rst_n %0d cycles after the cut by burst %0d, at its symbol %0d", test_name,
+             cycle - first_accept[entry], entry, drive_position);
+    #1.3;
+    core_reset(4.0 * clk_period);
+  endtask
+
+  // reg_rst_n alone in the middle of a read, the given number of cycles
+  // after a first symbol that cuts a kept burst. The core must not notice.
+  task automatic cut_reg_reset(input int base);
+    logic [31:0] data;
+    bit ok;
+    int entry;
+
+    entry = int'(aux[base]);
+    wait_first_symbol(entry, int'(aux[base + 1]));
+    fork
+      begin
+        reg_access(1'b0, ADDR_DROPS_CUT, 32'h0, data, ok);
+        if (ok) fail("a read cut by reg_rst_n was acknowledged");
+      end
+      begin
+        wait (reg_req == 1'b1);
+        repeat (2) @(negedge reg_clk);
+        #3.1;
+        reg_reset(4.0 * reg_clk_period);
+      end
+    join
+  endtask
+
+  // Symbols refused from the first transfer of burst first to the end of
+  // burst last, while the driver offers one symbol every cycle. A case that
+  // must meet a full buffer gives the fewest refusals that show it did.
+  task automatic ready_cost(input int first, input int last, input int most, input int least);
+    int refused;
+
+    wait_until_sent(last);
+    refused = refused_rest[first];
+    for (int e = first + 1; e <= last; e++) begin
+      refused += refused_first[e] + refused_rest[e];
+    end
+    $display("%s: sym_ready refused %0d symbols from the first transfer of burst %0d to the end of burst %0d, %0d to %0d expected",
+             test_name, refused, first, last, least, most);
+    if (refused > most) begin
+      fail($sformatf("sym_ready refused %0d symbols from the first transfer of burst %0d to the end of burst %0d, more than the %0d that its cuts may cost",
+                     refused, first, last, most));
+    end
+    if (refused < least) begin
+      fail($sformatf("sym_ready refused only %0d symbols of burst %0d, so its buffer was never full (%0d expected)",
+                     refused, first, least));
+    end
+  endtask
+
+  // ==========================================================================
   // Calls from the scripts
   // ==========================================================================
 
@@ -1613,6 +1909,12 @@
       CALL_READY_IN_BURST:     ready_in_burst(argument);
       CALL_READY_ONE_LANE:     ready_one_lane(argument);
       CALL_TEST_MODE_PORT:     test_mode_port_reset();
+      CALL_STOP_MAINTENANCE:   stop_maintenance(argument);
+      CALL_STALL_DRAIN:        stall_drain(argument);
+      CALL_FIRST_IN_DRAIN:     first_in_drain(argument);
+      CALL_RELEASE:            release_driver();
+      CALL_CUT_CORE_RESET:     cut_core_reset(argument);
+      CALL_CUT_REG_RESET:      cut_reg_reset(argument);
       default: begin
         fail($sformatf("unknown call %0d", code));
         finish_run();
@@ -1886,6 +2188,7 @@
       "backpressure": return 4_000_000;
       "busy":         return 20_000_000;
       "lanes":        return 10_000_000;
+      "tags":         return 4_000_000;
       default:        return 2_000_000;
     endcase
   endfunction
@@ -1963,6 +2266,8 @@
       set_last_ns[i]    = 0.0;
       set_position[i]   = -1;
       first_accept[i]   = -1;
+      refused_first[i]  = 0;
+      refused_rest[i]   = 0;
     end
     for (int tag = 0; tag < NUM_MODEMS; tag++) begin
       expect_entry[tag] = -1;
@@ -2000,8 +2305,8 @@
 
     // The lane count comes from ID and must be the one the cases were made for
     reg_read(ADDR_ID, id_value);
-    if (id_value !== {28'h5045511, 4'(case_lanes)}) begin
-      fail($sformatf("ID reads %08h, the cases are for %08h", id_value, {28'h5045511, 4'(case_lanes)}));
+    if (id_value !== {28'h5045512, 4'(case_lanes)}) begin
+      fail($sformatf("ID reads %08h, the cases are for %08h", id_value, {28'h5045512, 4'(case_lanes)}));
     end
     num_lanes = int'(id_value[3:0]);
     if (num_lanes < 1 || num_lanes > 3) begin
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -27,6 +27,8 @@
 OP_DROP_BUSY = 3
 OP_BURST_ALT = 4
 OP_STRAY = 5
+OP_CUT = 6
+OP_OPEN_DROP = 7
 OP_WRITE = 8
 OP_READ = 9
 OP_READ_ALT = 10
@@ -45,6 +47,9 @@
 OP_ORDER = 23
 OP_FIGURE = 24
 OP_REPEAT = 25
+OP_HOLD = 26
+OP_PAUSE = 27
+OP_READY_COST = 28
 OP_END = 63
 
 FIGURE_CYCLES = 1
@@ -61,6 +66,12 @@
 CALL_READY_IN_BURST = 8
 CALL_READY_ONE_LANE = 9
 CALL_TEST_MODE_PORT_RESET = 10
+CALL_STOP_MAINTENANCE = 11
+CALL_STALL_DRAIN = 12
+CALL_FIRST_IN_DRAIN = 13
+CALL_RELEASE = 14
+CALL_CUT_CORE_RESET = 15
+CALL_CUT_REG_RESET = 16
 
 READY_HIGH = 0
 READY_RANDOM = 1
@@ -81,6 +92,9 @@
 AUX_WORDS = 8192
 MAX_SETS = 2048
 
+# Release 1.2 of the model: ID version 2, cut bursts and DROPS_CUT
+MODEL_VERSION = 2
+
 HEADER = ("// Generated by tests/cases/gen_cases.py from model/peq_model.py.\n"
           "// Do not edit; run %s instead.\n"
           "// NUM_LANES %d\n")
@@ -194,7 +208,7 @@
         self.pool = pool
         self.lanes = lanes
         self.rng = random.Random(seed)
-        self.model = pm.PeqModel(num_lanes=lanes)
+        self.model = pm.PeqModel(num_lanes=lanes, version=MODEL_VERSION)
         self.ops = [OP_LANES << 58, OP_FILES << 58]
         self.sets = []
         self.aux = []
@@ -327,6 +341,38 @@
         return self._op(OP_STRAY, self._burst_word(OP_STRAY, offset, len(symbols), 0, 0, False,
                                                    False, 0, 0))
 
+    def stopped_burst(self, tag, chan, symbols, expect=None):
+        """A burst whose symbols stop before its sym_last.
+
+        It stays open until the next first symbol or a drain ends it. A kept
+        one is then cut and gives no set."""
+        offset = self.pool.add(symbols)
+        record = self.model.burst(tag, chan, symbols, stopped=True)
+        outcome = "kept" if record.kept else record.reason
+        if expect is not None and expect != outcome:
+            raise AssertionError("%s: stopped burst of modem %d is %s, scenario says %s"
+                                 % (self.name, tag, outcome, expect))
+        op = OP_CUT if record.kept else OP_OPEN_DROP
+        entry = self._op(op, self._burst_word(op, offset, len(symbols), tag, chan, False, False, 0, 0))
+        self.lengths[entry] = len(symbols)
+        return entry
+
+    def hold(self):
+        """The driver stops after the bursts before, until a call releases it."""
+        return self._op(OP_HOLD)
+
+    def pause(self, position):
+        """The next burst stops after position symbols, until a call releases it."""
+        if not 0 < position < 1 << 12:
+            raise ValueError("pause at symbol %d" % position)
+        return self._op(OP_PAUSE, position)
+
+    def ready_cost(self, first_entry, last_entry, most, least=0):
+        """Symbols refused from the first transfer of one burst to the end of another."""
+        if not 0 <= most < 1 << 16 or not 0 <= least < 1 << 10:
+            raise ValueError("refusals %d to %d" % (least, most))
+        return self._op(OP_READY_COST, (least << 48) | (most << 32) | (last_entry << 16) | first_entry)
+
     # ------------------------------------------------------------------------
     # Register port
     # ------------------------------------------------------------------------
@@ -371,7 +417,7 @@
 
     def counters(self):
         for address in (pm.ADDR_BURSTS, pm.ADDR_SETS, pm.ADDR_DROPS_TAG, pm.ADDR_DROPS_BUSY,
-                        pm.ADDR_DROP_LAST):
+                        pm.ADDR_DROP_LAST, pm.ADDR_DROPS_CUT):
             self.read(address)
 
     def poll(self, address, mask, value, within_cycles=0):
@@ -384,6 +430,9 @@
     # ------------------------------------------------------------------------
 
     def drain(self):
+        if self.model.open is not None:
+            raise AssertionError("%s: drain while the burst of modem %d is open"
+                                 % (self.name, self.model.open.tag))
         self.model.drain()
         self.queued = 0
         return self._op(OP_DRAIN)
@@ -407,6 +456,9 @@
         if code == CALL_CORE_RESET_TRAFFIC:
             self.lost += self.queued - argument
             self.queued = 0
+        if code == CALL_CUT_CORE_RESET:
+            self.lost += len(self.model.pending)
+            self.queued = 0
         return self._op(OP_CALL, (argument << 32) | code)
 
     def param(self, sym_pct=100, ready_mode=READY_HIGH, ready_pct=100, stall_max=0, gap_max=0,
@@ -515,7 +567,8 @@
         self.handoff = handoff
 
 
-def finishing_times(stream, lanes, write_cycles=WRITE_CYCLES, seen_cycles=READ_SEEN_CYCLES):
+def finishing_times(stream, lanes, write_cycles=WRITE_CYCLES, seen_cycles=READ_SEEN_CYCLES,
+                    mark_unread=False, mark_flush=True):
     """Lane and end of the last pass of each burst offered from an idle block.
 
     stream lists ("burst", key, length) and ("gap", cycles) as the bench
@@ -525,20 +578,34 @@
     is free, which is certain only for the first hand-off. After a pass that
     may wait, later passes and lane choices are known only from below, so
     their ends are lower bounds and their lanes None.
+
+    A ("cut", key, length) item stops before its sym_last, and the next first
+    symbol writes its mark to its lane. The mark's pass gives the cut key's
+    entry. mark_unread counts the mark against its lane in the lane choice of
+    the cutting symbol, and mark_flush follows the mark's pass with an idle
+    pass as a hand-off pass is.
     """
     symbols = []
     edge = 0
+    open_key = None
     for item in stream:
         if item[0] == "gap":
             edge += item[1]
             continue
-        _, key, length = item
+        kind, key, length = item
+        if open_key is not None:
+            symbols.append({"edge": edge, "key": open_key, "first": False, "last": False,
+                            "mark": True, "issue": None})
+        open_key = key if kind == "cut" else None
         for position in range(length):
             symbols.append({"edge": edge, "key": key, "first": position == 0,
-                            "last": position == length - 1, "issue": None})
+                            "last": kind == "burst" and position == length - 1, "mark": False,
+                            "issue": None})
             edge += 1
 
-    by_edge = {symbol["edge"]: symbol for symbol in symbols}
+    by_edge = {}
+    for symbol in symbols:
+        by_edge.setdefault(symbol["edge"], []).append(symbol)
     queues = [[] for _ in range(lanes)]
     lane_of = {}
     free = [0] * lanes
@@ -546,13 +613,14 @@
     ended = [None] * lanes
     passes = []
     last_pass = {}
+    mark_pass = {}
     horizon = edge + PASS_CYCLES * (len(symbols) + 4) + 100
 
     for time in range(horizon):
-        symbol = by_edge.get(time)
-        if symbol is not None:
+        for symbol in by_edge.get(time, []):
             if symbol["first"]:
-                unread = [sum(1 for queued in queue if queued["edge"] < time
+                unread = [sum(1 for queued in queue
+                              if (queued["edge"] < time or (mark_unread and queued["mark"]))
                               and not (queued["issue"] is not None and queued["issue"] + seen_cycles <= time))
                           for queue in queues]
                 lane_of[symbol["key"]] = unread.index(min(unread))
@@ -566,14 +634,18 @@
             handoff = ended[lane]
             if waiting and waiting[0]["edge"] + write_cycles <= time:
                 waiting[0]["issue"] = time
-                this = LanePass(lane, time, "symbol", handoff)
+                if waiting[0]["mark"]:
+                    this = LanePass(lane, time, "mark", handoff)
+                    mark_pass[waiting[0]["key"]] = this
+                else:
+                    this = LanePass(lane, time, "symbol", handoff)
                 ended[lane] = waiting[0]["key"] if waiting[0]["last"] else None
                 if waiting[0]["last"]:
                     last_pass[waiting[0]["key"]] = this
             elif handoff is not None:
                 this = LanePass(lane, time, "handoff", handoff)
                 ended[lane] = None
-            elif kind[lane] == "handoff":
+            elif kind[lane] == "handoff" or (kind[lane] == "mark" and mark_flush):
                 this = LanePass(lane, time, "flush", None)
             else:
                 continue
@@ -598,27 +670,39 @@
             lane = None
         exact = lane is not None and (one.lane not in waited or one.start < waited[one.lane])
         times[key] = (lane, one.start + PASS_CYCLES, exact)
+    for key, one in mark_pass.items():
+        decided = min(symbol.get("decided", 0) for symbol in symbols if symbol["key"] == key and symbol["first"])
+        lane = one.lane if first_wait is None or decided <= first_wait else None
+        exact = lane is not None and (one.lane not in waited or one.start < waited[one.lane])
+        times[key] = (lane, one.start + PASS_CYCLES, exact)
     return times
 
 
 def finishing_pairs(stream, lanes):
-    """(earlier, later) burst keys that finish in that order in every timing try."""
+    """(earlier, later) burst keys that finish in that order in every timing try.
+
+    A stream with cuts is also tried with and without the mark in the lane
+    choice and with and without an idle pass after the mark's pass."""
+    marks = [(False, True)]
+    if any(item[0] == "cut" for item in stream):
+        marks = [(False, True), (True, True), (False, False), (True, False)]
+    order = [item[1] for item in stream if item[0] == "burst"]
     agreed = None
     for write_cycles in (WRITE_CYCLES - 1, WRITE_CYCLES, WRITE_CYCLES + 1):
         for seen_cycles in (READ_SEEN_CYCLES - 1, READ_SEEN_CYCLES, READ_SEEN_CYCLES + 1):
-            times = finishing_times(stream, lanes, write_cycles, seen_cycles)
-            order = [item[1] for item in stream if item[0] == "burst"]
-            pairs = set()
-            for earlier in order:
-                for later in order:
-                    lane, end, exact = times[earlier]
-                    other_lane, other_end, _ = times[later]
-                    if earlier == later:
-                        continue
-                    same_lane = lane is not None and lane == other_lane and order.index(earlier) < order.index(later)
-                    if same_lane or (exact and other_lane is not None and end + ORDER_MARGIN <= other_end):
-                        pairs.add((earlier, later))
-            agreed = pairs if agreed is None else agreed & pairs
+            for mark_unread, mark_flush in marks:
+                times = finishing_times(stream, lanes, write_cycles, seen_cycles, mark_unread, mark_flush)
+                pairs = set()
+                for earlier in order:
+                    for later in order:
+                        lane, end, exact = times[earlier]
+                        other_lane, other_end, _ = times[later]
+                        if earlier == later:
+                            continue
+                        same_lane = lane is not None and lane == other_lane and order.index(earlier) < order.index(later)
+                        if same_lane or (exact and other_lane is not None and end + ORDER_MARGIN <= other_end):
+                            pairs.add((earlier, later))
+                agreed = pairs if agreed is None else agreed & pairs
     return sorted(agreed)
 
 
@@ -866,15 +950,15 @@
     case.param(sym_pct=100)
 
     # reset values
-    reset = pm.reset_values(case.lanes)
+    reset = pm.reset_values(case.lanes, MODEL_VERSION)
     for name in ("ID", "CONFIG", "CONTROL", "BIST_FAIL", "BURSTS", "SETS", "DROPS_TAG",
-                 "DROPS_BUSY", "DROP_LAST", "STORE_SEL"):
+                 "DROPS_BUSY", "DROP_LAST", "DROPS_CUT", "STORE_SEL"):
         case.read(getattr(pm, "ADDR_" + name), reset[name])
     case.read(pm.ADDR_STATUS, pm.STATUS_IDLE)
     case.read(pm.ADDR_STORE_DATA, case.model.store_read(0, 0))
 
     # unlisted addresses read 0, ignore writes and alias nothing
-    unlisted = [0x00A, 0x00B, 0x00C, 0x00D, 0x00E, 0x00F, 0x012, 0x013, 0x01F, 0x020, 0x021,
+    unlisted = [0x00B, 0x00C, 0x00D, 0x00E, 0x00F, 0x012, 0x013, 0x01F, 0x020, 0x021,
                 0x041, 0x081, 0x101, 0x201, 0x401, 0x801, 0x811, 0xFFF]
     for address in unlisted:
         case.write(address, 0xFFFF_FFFF)
@@ -886,7 +970,7 @@
 
     # read-only registers ignore writes
     for address in (pm.ADDR_ID, pm.ADDR_STATUS, pm.ADDR_BIST_FAIL, pm.ADDR_BURSTS, pm.ADDR_SETS,
-                    pm.ADDR_DROPS_TAG, pm.ADDR_DROPS_BUSY, pm.ADDR_DROP_LAST):
+                    pm.ADDR_DROPS_TAG, pm.ADDR_DROPS_BUSY, pm.ADDR_DROP_LAST, pm.ADDR_DROPS_CUT):
         case.write(address, 0xFFFF_FFFF)
         case.read(address, 0x0000_0001 if address == pm.ADDR_STATUS else None)
 
@@ -1108,9 +1192,367 @@
             last_kept = tag
     case.drain()
     case.counters()
+
+    cut_cases(case, traffic.branch(26))
     return case
 
 
+# ============================================================================
+# Cut bursts
+# ============================================================================
+
+# Drain idle bound, store initialization and BIST run in clk cycles, as the
+# interface specification gives them
+IDLE_BOUND = 256
+INIT_CYCLES = 512
+BIST_CYCLES = 5700
+
+# Cycles that a drain adds after the idle bound has cut its burst: the mark's
+# pass, the lane's idle pass and the register port's crossings
+DRAIN_MARGIN = 200
+
+# Symbols that sym_ready may refuse after a first symbol that cuts a kept
+# burst, with room in every buffer
+CUT_READY_COST = 1
+
+# Refusals that show a stopped burst met a full buffer
+FULL_REFUSALS = 8
+
+
+def stop_maintenance(case, control, modem, tap, wait):
+    """Maintenance requested while the burst before the hold is stopped, with a
+    STORE_DATA read behind it. The idle bound ends the burst.
+
+    The request waits until the lanes have filtered every symbol and sent
+    every set, so the drain ends with the idle bound."""
+    case.wait(wait)
+    case.write(pm.ADDR_STORE_SEL, (tap << 16) | modem)
+    if control & 2:
+        case.model.bist()
+        longest = IDLE_BOUND + BIST_CYCLES + DRAIN_MARGIN
+    else:
+        case.model.init()
+        longest = IDLE_BOUND + INIT_CYCLES + DRAIN_MARGIN
+    base = case._add_aux([control, case.model.store_read(modem, tap), IDLE_BOUND + INIT_CYCLES, longest])
+    case.call(CALL_STOP_MAINTENANCE, base)
+    case.poll(pm.ADDR_CONTROL, 0x3, 0)
+
+
+def same_lane(case, stream, keys):
+    """The bursts of keys share a lane, and no other burst of the stream takes it."""
+    times = finishing_times(stream, case.lanes)
+    lanes = {times[key][0] for key in keys}
+    others = {times[item[1]][0] for item in stream if item[0] != "gap" and item[1] not in keys}
+    if len(lanes) != 1 or None in lanes or lanes & others:
+        raise AssertionError("%s: bursts %s are not alone on one lane: %s" % (case.name, keys, times))
+    return times
+
+
+def offer_cuts(case, traffic, stream, tags):
+    """Queue a stream with cuts from an idle block, drain and check the order of the sets."""
+    entries = {}
+    for item in stream:
+        if item[0] == "gap":
+            if item[1]:
+                case.gap(item[1])
+        elif item[0] == "cut":
+            entries[item[1]] = case.stopped_burst(next(tags), item[1] % 8, traffic.window(item[2]),
+                                                  expect="kept")
+        else:
+            entries[item[1]] = case.burst(next(tags), item[1] % 8, traffic.window(item[2]), expect="kept")
+    case.drain()
+    case.order((entries[earlier], entries[later]) for earlier, later in finishing_pairs(stream, case.lanes))
+    return entries
+
+
+def cut_cases(case, traffic):
+    """Bursts ended by the next first symbol or by a drain's idle bound."""
+    rng = case.rng
+    tags = iter(rng.sample(range(40, 512), 400))
+    case.param(sym_pct=100, junk=True)
+
+    # cut after the first symbol and in mid-burst: no set, counted, reason 2,
+    # and at most CUT_READY_COST symbols refused
+    for length, chan in ((1, 1), (2, 6), (30, 3)):
+        case.stopped_burst(next(tags), chan, traffic.window(length), expect="kept")
+        cutting = case.burst(next(tags), chan + 1, traffic.window(40), expect="kept")
+        case.ready_cost(cutting, cutting, CUT_READY_COST)
+        case.read(pm.ADDR_DROPS_CUT)
+        case.read(pm.ADDR_DROP_LAST)
+        case.drain()
+    case.counters()
+
+    # A cut leaves the modem's stored set alone, and a cutting burst of the
+    # same modem is kept
+    modem = next(tags)
+    case.burst(modem, 0, traffic.window(50), expect="kept")
+    case.drain()
+    case.stopped_burst(modem, 3, traffic.window(20), expect="kept")
+    case.burst(next(tags), 4, traffic.window(30), expect="kept")
+    case.drain()
+    case.store_check(modem)
+    case.stopped_burst(modem, 5, traffic.window(12), expect="kept")
+    again = case.burst(modem, 6, traffic.window(40), expect="kept")
+    case.ready_cost(again, again, CUT_READY_COST)
+    case.drain()
+    case.store_check(modem)
+    case.counters()
+
+    # dropped bursts that stop just end, and a dropped cutting burst counts too
+    case.stopped_burst(0x600 + rng.randrange(0x900), 2, traffic.window(10), expect="tag")
+    entry = case.burst(next(tags), 3, traffic.window(20), expect="kept")
+    case.settle(entry)
+    case.read(pm.ADDR_DROPS_CUT)
+    case.read(pm.ADDR_DROP_LAST)
+    busy_modem = next(tags)
+    case.burst(busy_modem, 0, traffic.window(60), expect="kept")
+    case.stopped_burst(busy_modem, 1, traffic.window(8), expect="busy")
+    entry = case.burst(next(tags), 2, traffic.window(10), expect="kept")
+    case.settle(entry)
+    for address in (pm.ADDR_DROPS_BUSY, pm.ADDR_DROPS_CUT, pm.ADDR_DROP_LAST):
+        case.read(address)
+    case.stopped_burst(next(tags), 4, traffic.window(15), expect="kept")
+    entry = case.burst(0x200 + rng.randrange(0xE00), 5, traffic.window(6), expect="tag")
+    case.settle(entry)
+    for address in (pm.ADDR_DROPS_TAG, pm.ADDR_DROPS_CUT, pm.ADDR_DROP_LAST):
+        case.read(address)
+    case.stopped_burst(next(tags), 7, traffic.window(9), expect="kept")
+    entry = case.burst(busy_modem, 6, traffic.window(5), expect="busy")
+    case.settle(entry)
+    for address in (pm.ADDR_DROPS_BUSY, pm.ADDR_DROPS_CUT, pm.ADDR_DROP_LAST):
+        case.read(address)
+    case.drain()
+    case.counters()
+
+    # Back-to-back cuts of one modem, a tag drop among them, then a one-symbol
+    # burst, which is never open, so the burst after it cuts nothing
+    modem = next(tags)
+    chain = [case.stopped_burst(modem, 0, traffic.window(1), expect="kept"),
+             case.stopped_burst(modem, 1, traffic.window(1), expect="kept"),
+             case.stopped_burst(0xFFF, 2, traffic.window(2), expect="tag"),
+             case.stopped_burst(modem, 3, traffic.window(2), expect="kept"),
+             case.stopped_burst(modem, 4, traffic.window(5), expect="kept")]
+    last = case.burst(modem, 5, traffic.window(30), expect="kept")
+    case.ready_cost(chain[1], last, CUT_READY_COST * 4)
+    case.read(pm.ADDR_DROPS_CUT)
+    case.read(pm.ADDR_DROP_LAST)
+    case.drain()
+    case.stopped_burst(next(tags), 1, traffic.window(7), expect="kept")
+    case.burst(next(tags), 2, traffic.window(1), expect="kept")
+    case.burst(next(tags), 3, traffic.window(20), expect="kept")
+    case.drain()
+    case.counters()
+
+    # Outside a drain a stopped burst stays open, however long the stream idles
+    case.stopped_burst(next(tags), 4, traffic.window(20), expect="kept")
+    case.hold()
+    case.wait(3 * IDLE_BOUND + 600)
+    case.read(pm.ADDR_STATUS)
+    case.read(pm.ADDR_DROPS_CUT)
+    case.burst(next(tags), 5, traffic.window(25), expect="kept")
+    case.call(CALL_RELEASE)
+    case.drain()
+    case.counters()
+    case.read(pm.ADDR_STATUS)
+
+    # The mark takes one pass: the lane sends the set of the burst after the
+    # cut exactly 24 cycles per symbol and one pass for the mark after the set
+    # of the burst before it. Other lanes take longer bursts first.
+    for cut_length in (1, 10):
+        stream = [("burst", "filler%d" % lane, 150) for lane in range(case.lanes - 1)]
+        stream += [("burst", "first", 40), ("cut", "cut", cut_length), ("burst", "second", 40)]
+        same_lane(case, stream, ("first", "cut", "second"))
+        for lane in range(case.lanes - 1):
+            case.burst(next(tags), lane, traffic.window(150), expect="kept")
+        first = case.burst(next(tags), 1, traffic.window(40), expect="kept")
+        case.stopped_burst(next(tags), 2, traffic.window(cut_length), expect="kept")
+        second = case.burst(next(tags), 3, traffic.window(40), expect="kept")
+        case.delta(first, second, PASS_CYCLES * (cut_length + 1 + 40))
+        case.drain()
+
+    # E1: a cut with the cut burst's buffer full. The mark needs the reserved
+    # word, and the earlier burst whose words the keep pointer covers must
+    # still give its set. With more lanes a filler takes the other lanes.
+    case.param(sym_pct=100, junk=False)
+    full_length = 225 if case.lanes > 1 else 215
+    stream = [("burst", "filler%d" % lane, 200) for lane in range(case.lanes - 1)]
+    stream += [("burst", "earlier", 40), ("cut", "full", full_length), ("burst", "cutting", 30)]
+    times = finishing_times(stream, case.lanes)
+    if times["earlier"][0] is None or times["earlier"][0] != times["full"][0]:
+        raise AssertionError("%s: the full buffer's burst is not on the earlier burst's lane" % case.name)
+    for lane in range(case.lanes - 1):
+        case.burst(next(tags), lane, traffic.window(200), expect="kept")
+    case.burst(next(tags), 1, traffic.window(40), expect="kept")
+    full = case.stopped_burst(next(tags), 2, traffic.window(full_length), expect="kept")
+    case.burst(next(tags), 3, traffic.window(30), expect="kept")
+    case.ready_cost(full, full, 1 << 15, least=FULL_REFUSALS)
+    case.drain()
+    case.counters()
+
+    # a cut while the lane holds an earlier burst waiting for its hand-off
+    case.param(sym_pct=100, ready_mode=READY_LOW, junk=False)
+    for index in range(2):
+        case.burst(next(tags), index, traffic.window(4), expect="kept")
+    case.wait(900)
+    waiting = case.burst(next(tags), 2, traffic.window(4), expect="kept")
+    case.wait(300)
+    case.stopped_burst(next(tags), 3, traffic.window(20), expect="kept")
+    cutting = case.burst(next(tags), 4, traffic.window(30), expect="kept")
+    case.wait(PASS_CYCLES * 30 + 300)
+    case.param(sym_pct=100, ready_mode=READY_HIGH, junk=False)
+    case.drain()
+    case.order([(waiting, cutting)])
+    case.counters()
+
+    # a cut whose mark pass meets the end of a burst on the other lane
+    if case.lanes > 1:
+        near = 0
+        for cut_length in range(9, 16):
+            stream = [("burst", 0, 24), ("burst", 1, 36), ("cut", 2, cut_length), ("burst", 3, 10)]
+            times = finishing_times(stream, case.lanes)
+            if times[2][0] == times[1][0]:
+                raise AssertionError("%s: the cut burst shares a lane with the other lane's burst" % case.name)
+            if abs(times[2][1] - times[1][1]) <= 2 * PASS_CYCLES:
+                near += 1
+            offer_cuts(case, traffic, stream, tags)
+        if near < 3:
+            raise AssertionError("%s: only %d marks end near the other lane's last pass" % (case.name, near))
+        case.counters()
+
+    # E2: a stopped burst with INIT and then a STORE_DATA read waiting for the
+    # drain. The idle bound ends it, the read completes, the rest of the
+    # burst is discarded uncounted, and later bursts are kept.
+    case.param(sym_pct=100, junk=True)
+    modem = next(tags)
+    case.burst(modem, 0, traffic.window(40), expect="kept")
+    case.drain()
+    case.stopped_burst(modem, 1, traffic.window(25), expect="kept")
+    case.hold()
+    stop_maintenance(case, 1, modem, case.model.main_tap, PASS_CYCLES * 25 + 100)
+    case.stray(traffic.window(10))
+    case.counters()
+    case.store_check(modem)
+    case.burst(modem, 2, traffic.window(30), expect="kept")
+    case.drain()
+    case.counters()
+
+    # the same with a dropped burst, which ends uncounted, and with BIST
+    case.burst(modem, 3, traffic.window(1), expect="kept")
+    case.stopped_burst(modem, 4, traffic.window(6), expect="busy")
+    case.hold()
+    stop_maintenance(case, 1, modem, 0, 800)
+    case.counters()
+    case.stopped_burst(next(tags), 6, traffic.window(17), expect="kept")
+    case.hold()
+    stop_maintenance(case, 2, modem, case.model.main_tap, PASS_CYCLES * 17 + 100)
+    case.counters()
+    case.read(pm.ADDR_STATUS)
+
+    # E3: pauses shorter than the idle bound during a drain change nothing.
+    # The first pause ends 250 cycles after the request rose and each later
+    # one lasts 255 cycles, one symbol apart.
+    case.burst(next(tags), 0, traffic.window(30), expect="kept")
+    case.pause(10)
+    case.burst(next(tags), 1, traffic.window(60), expect="kept")
+    case.model.init()
+    case.call(CALL_STALL_DRAIN, case._add_aux([1, 3, IDLE_BOUND - 6, IDLE_BOUND - 1, IDLE_BOUND - 1]))
+    case.poll(pm.ADDR_CONTROL, 0x3, 0)
+    case.counters()
+
+    # Symbols refused by a full buffer are offered, so the idle count stays
+    # at 0 however long the drain waits for the burst's end
+    case.burst(next(tags), 2, traffic.window(300), expect="kept")
+    case.wait(400)
+    case.write(pm.ADDR_CONTROL, 1)
+    case.poll(pm.ADDR_CONTROL, 0x3, 0)
+    case.counters()
+
+    # A first symbol during that drain cuts the stopped burst, and the new
+    # burst, of the same modem, is kept and waited for
+    modem = next(tags)
+    case.burst(modem, 2, traffic.window(40), expect="kept")
+    case.drain()
+    case.stopped_burst(modem, 3, traffic.window(15), expect="kept")
+    case.hold()
+    case.burst(modem, 4, traffic.window(30), expect="kept")
+    case.model.init()
+    case.call(CALL_FIRST_IN_DRAIN, case._add_aux([1, 120]))
+    case.poll(pm.ADDR_CONTROL, 0x3, 0)
+    case.counters()
+
+    # the same with a cutting burst that is dropped for its tag, which the
+    # drain then waits for
+    case.stopped_burst(next(tags), 0, traffic.window(11), expect="kept")
+    case.hold()
+    case.burst(0x200 + rng.randrange(0xE00), 1, traffic.window(30), expect="tag")
+    case.model.init()
+    case.call(CALL_FIRST_IN_DRAIN, case._add_aux([1, 60]))
+    case.poll(pm.ADDR_CONTROL, 0x3, 0)
+    case.counters()
+
+    # the new burst stops too, and the idle bound cuts it
+    case.stopped_burst(next(tags), 5, traffic.window(15), expect="kept")
+    case.hold()
+    case.stopped_burst(next(tags), 6, traffic.window(6), expect="kept")
+    case.hold()
+    case.model.init()
+    case.call(CALL_FIRST_IN_DRAIN, case._add_aux([1, 100]))
+    case.poll(pm.ADDR_CONTROL, 0x3, 0, within_cycles=100 + IDLE_BOUND + INIT_CYCLES + DRAIN_MARGIN)
+    case.call(CALL_RELEASE)
+    case.counters()
+
+    # rst_n alone in mid-cut loses everything in flight, and the block then
+    # works from its reset state
+    for offset in (0, 1, 2, 4, 30):
+        case.stopped_burst(next(tags), 1, traffic.window(20), expect="kept")
+        cutting = case.burst(next(tags), 2, traffic.window(60), expect="kept")
+        case.call(CALL_CUT_CORE_RESET, case._add_aux([cutting, offset]))
+        case.model.reset()
+        case.poll(pm.ADDR_STATUS, 0x3, 0x1)
+        case.counters()
+        case.burst(next(tags), 3, traffic.window(20), expect="kept")
+        case.drain()
+    case.counters()
+
+    # reg_rst_n alone in mid-cut leaves the core alone
+    for offset in (0, 3):
+        case.stopped_burst(next(tags), 4, traffic.window(20), expect="kept")
+        cutting = case.burst(next(tags), 5, traffic.window(40), expect="kept")
+        case.call(CALL_CUT_REG_RESET, case._add_aux([cutting, offset]))
+        case.drain()
+        case.counters()
+
+    # cuts in random traffic, with tag and busy drops
+    case.param(sym_pct=80, ready_mode=READY_RANDOM, ready_pct=70, gap_max=3)
+    last_kept = None
+    for index in range(40):
+        choice = rng.random()
+        stopped = index < 39 and rng.random() < 0.3
+        add = case.stopped_burst if stopped else case.burst
+        if choice < 0.12:
+            add(0x200 + rng.randrange(0xE00), index % 8, traffic.window(rng.randint(1, 20)), expect="tag")
+        elif choice < 0.24 and last_kept is not None and last_kept in case.model.pending:
+            add(last_kept, index % 8, traffic.window(rng.randint(1, 8)), expect="busy")
+        else:
+            tag = next(tags)
+            add(tag, index % 8, traffic.window(rng.randint(1, 40)), expect="kept")
+            last_kept = None if stopped else tag
+    case.drain()
+    case.counters()
+    case.read(pm.ADDR_STATUS)
+
+    # A cutting first symbol at the edge of its modem's coef_last beat is
+    # kept, and one edge earlier it is dropped as busy
+    for sync, outcome in ((SYNC_WITH_LAST, "kept"), (SYNC_BEFORE_LAST, "busy")):
+        modem = next(tags)
+        case.param(sym_pct=100, ready_mode=READY_HOLD_LAST, junk=True)
+        case.burst(modem, 1, traffic.window(30), expect="kept")
+        case.stopped_burst(next(tags), 2, traffic.window(12), expect="kept")
+        case.burst(modem, 3, traffic.window(20), sync=sync, expect=outcome)
+        case.drain()
+        case.counters()
+
+
 def store_access(pool, traffic, lanes):
     case = Case("store_access", pool, 16, lanes)
     rng = case.rng
@@ -1462,8 +1904,9 @@
 
 
 # Free words of a lane whose symbols have all started a pass: 256 less the
-# 24 that its keep pointer still covers
-ROOM_READ_LANE = 256 - 24
+# 24 that its keep pointer still covers and the word that an open kept burst
+# keeps for its mark
+ROOM_READ_LANE = 256 - 24 - 1
 
 
 def fill_waiting_lanes(case, rng, tag):
--- a/tests/bist_fault/bist_port_b_tb.sv
+++ b/tests/bist_fault/bist_port_b_tb.sv
@@ -123,7 +123,7 @@
 
     // Every buffer macro has the stuck bit, so each lane's buffer must fail
     reg_access(1'b0, ADDR_ID, '0, id_value);
-    if (id_value[31:4] !== 28'h5045511 || id_value[3:0] < 4'd1 || id_value[3:0] > 4'd3) begin
+    if (id_value[31:4] !== 28'h5045512 || id_value[3:0] < 4'd1 || id_value[3:0] > 4'd3) begin
       finish(1'b0, $sformatf("ID reads %08h", id_value));
     end
     buffer_bits = ((32'h1 << id_value[3:0]) - 32'h1) << BUFFER_FAIL_BIT;
