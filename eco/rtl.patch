diff -ruN a/rtl/douala_peq.sv b/rtl/douala_peq.sv
--- a/rtl/douala_peq.sv
+++ b/rtl/douala_peq.sv
@@ -126,6 +126,7 @@
   logic                        burst_kept;
   logic                        drop_tag;
   logic                        drop_busy;
+  logic                        drop_cut;
   logic [11:0]                 drop_tag_value;
   logic [2:0]                  drop_chan;
 
@@ -182,6 +183,7 @@
     .burst_kept      (burst_kept),
     .drop_tag        (drop_tag),
     .drop_busy       (drop_busy),
+    .drop_cut        (drop_cut),
     .drop_tag_value  (drop_tag_value),
     .drop_chan       (drop_chan),
     .bist_en         (bist_en),
@@ -368,6 +370,7 @@
     .set_sent         (set_sent),
     .drop_tag         (drop_tag),
     .drop_busy        (drop_busy),
+    .drop_cut         (drop_cut),
     .drop_tag_value   (drop_tag_value),
     .drop_chan        (drop_chan),
     .regs_store_req   (regs_store_req),
diff -ruN a/rtl/peq_capture.sv b/rtl/peq_capture.sv
--- a/rtl/peq_capture.sv
+++ b/rtl/peq_capture.sv
@@ -39,6 +39,7 @@
   output logic                        burst_kept,
   output logic                        drop_tag,
   output logic                        drop_busy,
+  output logic                        drop_cut,
   output logic [11:0]                 drop_tag_value,
   output logic [2:0]                  drop_chan,
 
@@ -96,9 +97,12 @@
   // --------------------------------------------------------------------------
 
   // The one symbol accepted after the stream stopped for maintenance waits
-  // here until the stream is released.
+  // here until the stream is released. A first symbol that cuts a kept burst
+  // also waits here for one cycle while the mark takes its write slot, and a
+  // symbol accepted in that cycle follows it through this register.
   logic        stopped_q;
   logic        held_valid_q;
+  logic        held_done_q;
   logic [31:0] held_data_q;
   logic [11:0] held_tag_q;
   logic        held_first_q;
@@ -106,9 +110,14 @@
   logic [2:0]  held_chan_q;
   logic        hold_now;
   logic        held_release;
-
-  assign hold_now     = stopped_q & accepted;
-  assign held_release = held_valid_q & ~stop_stream;
+  logic        held_room;
+  logic        held_next;
+  logic        mark_wait_q;
+  logic        cut_symbol;
+
+  assign hold_now     = accepted & (stopped_q | held_release | cut_symbol);
+  assign held_release = held_valid_q & ~(stop_stream & stopped_q) & ~mark_wait_q & held_room;
+  assign held_next    = hold_now | (held_valid_q & ~(held_release & ~cut_symbol));
 
   always_ff @(posedge clk) begin
     if (hold_now) begin
@@ -123,10 +132,21 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held_valid_q <= 1'b0;
+    end else begin
+      held_valid_q <= held_next;
+    end
+  end
+
+  // A held first symbol is decided later than its transfer, so a coef_last
+  // of its modem transferred after it is recorded here and not taken as a
+  // clear of the busy flag.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_done_q <= 1'b0;
     end else if (hold_now) begin
-      held_valid_q <= 1'b1;
-    end else if (held_release) begin
-      held_valid_q <= 1'b0;
+      held_done_q <= 1'b0;
+    end else if (held_valid_q && !stopped_q && set_done && set_done_tag == held_tag_q[8:0]) begin
+      held_done_q <= 1'b1;
     end
   end
 
@@ -134,6 +154,7 @@
   // Symbol under decision
   // --------------------------------------------------------------------------
 
+  logic        symbol_present;
   logic        symbol_valid;
   logic [31:0] symbol_data;
   logic [11:0] symbol_tag;
@@ -141,12 +162,14 @@
   logic        symbol_last;
   logic [2:0]  symbol_chan;
 
-  assign symbol_valid = held_release | (accepted & ~hold_now);
-  assign symbol_data  = held_release ? held_data_q  : data_pin_q;
-  assign symbol_tag   = held_release ? held_tag_q   : tag_pin_q;
-  assign symbol_first = held_release ? held_first_q : first_pin_q;
-  assign symbol_last  = held_release ? held_last_q  : last_pin_q;
-  assign symbol_chan  = held_release ? held_chan_q  : chan_pin_q;
+  // A symbol that cuts a kept burst is not taken in this cycle
+  assign symbol_present = held_release | (accepted & ~stopped_q);
+  assign symbol_valid   = symbol_present & ~cut_symbol;
+  assign symbol_data  = held_valid_q ? held_data_q  : data_pin_q;
+  assign symbol_tag   = held_valid_q ? held_tag_q   : tag_pin_q;
+  assign symbol_first = held_valid_q ? held_first_q : first_pin_q;
+  assign symbol_last  = held_valid_q ? held_last_q  : last_pin_q;
+  assign symbol_chan  = held_valid_q ? held_chan_q  : chan_pin_q;
 
   // --------------------------------------------------------------------------
   // Lane pointers and occupancy
@@ -156,9 +179,12 @@
   logic [NUM_LANES-1:0][8:0] keep_ptr_q;
   logic [NUM_LANES-1:0][8:0] write_ptr_q;
   logic [NUM_LANES-1:0][8:0] unread;
+  logic [NUM_LANES-1:0][8:0] filled;
   logic [NUM_LANES-1:0][8:0] used;
+  logic [NUM_LANES-1:0]      room_word;
   logic [NUM_LANES-1:0]      room_one;
   logic [NUM_LANES-1:0]      room_two;
+  logic [NUM_LANES-1:0]      room_three;
   logic [NUM_LANES-1:0]      stage2_lane_hit;
   logic [NUM_LANES-1:0]      stage3_write_q;
   logic                      stage2_valid_q;
@@ -176,17 +202,22 @@
     end
   end
 
-  // The symbol under decision counts against every lane
-  assign front_count = 9'(accepted | held_valid_q);
+  // Symbols under decision and a mark not yet in the pipeline count against
+  // every lane
+  logic mark_request;
+
+  assign front_count = 9'(accepted) + 9'(held_valid_q) + 9'(mark_request);
 
   always_comb begin
     for (int l = 0; l < NUM_LANES; l++) begin
       stage2_lane_hit[l] = stage2_valid_q & (32'(stage2_lane_q) == l);
-      unread[l]   = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) - read_ptr_q[l];
-      used[l]     = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) + front_count
-                  - keep_ptr_q[l];
-      room_one[l] = (used[l] <= 9'd255);
-      room_two[l] = (used[l] <= 9'd254);
+      unread[l]     = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) - read_ptr_q[l];
+      filled[l]     = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) - keep_ptr_q[l];
+      used[l]       = filled[l] + front_count;
+      room_word[l]  = (filled[l] <= 9'd255);
+      room_one[l]   = (used[l] <= 9'd255);
+      room_two[l]   = (used[l] <= 9'd254);
+      room_three[l] = (used[l] <= 9'd253);
     end
   end
 
@@ -214,32 +245,87 @@
   logic                 burst_keep_q;
   logic [LANE_BITS-1:0] burst_lane_q;
   logic [8:0]           burst_tag_q;
+  logic [2:0]           burst_chan_q;
   logic                 in_burst_next;
   logic                 burst_keep_next;
   logic [LANE_BITS-1:0] burst_lane_next;
   logic                 tag_out_of_range;
   logic                 modem_busy;
   logic                 first_kept;
+  logic                 burst_cut;
   logic                 write_symbol;
+  logic                 write_mark;
   logic [LANE_BITS-1:0] write_lane;
   logic [8:0]           write_tag;
+  logic                 mark_room;
+  logic                 drain_wait;
+  logic                 idle_end;
+  logic [7:0]           idle_count_q;
 
   assign tag_out_of_range = |symbol_tag[11:9];
 
   // A coef_last beat transferred at the same edge as the first symbol
   // clears the flag only at the next edge, so its pulse is looked at here.
-  assign modem_busy = busy_q[symbol_tag[8:0]] & ~(set_done & (set_done_tag == symbol_tag[8:0]));
+  // For a held symbol that edge has passed, but a cut clear that waits for
+  // the decoder still counts.
+  logic cut_clear_q;
+
+  assign modem_busy = held_valid_q ? ((busy_q[symbol_tag[8:0]] | held_done_q)
+                                      & ~(cut_clear_q & (burst_tag_q == symbol_tag[8:0])))
+                                   : (busy_q[symbol_tag[8:0]] & ~(set_done & (set_done_tag == symbol_tag[8:0])));
+
+  // Cut of a kept burst
+  // The mark of a cut burst must reach its lane ahead of every later word of
+  // that buffer, so the cutting symbol gives its write slot to the mark and
+  // waits in the held register. A mark or held symbol whose buffer has no
+  // free word waits for one.
+  assign cut_symbol   = symbol_present & symbol_first & in_burst_q & burst_keep_q;
+  assign mark_room    = room_word[burst_lane_q];
+  assign held_room    = room_word[burst_lane_q];
+
+  // Counted for sym_ready whether or not the held symbol leaves, to keep the
+  // room compare of the held symbol out of the sym_ready path
+  assign mark_request = mark_wait_q
+                      | ((held_valid_q | accepted) & symbol_first & in_burst_q & burst_keep_q)
+                      | (idle_end & burst_keep_q);
+
+  // Drain idle bound
+  // A drain that waits for an open burst ends it after 256 cycles in a row
+  // with sym_valid low, so a stopped sender cannot hold off maintenance.
+  assign drain_wait = stop_stream & in_burst_q & ~held_valid_q & ~mark_wait_q;
+  assign idle_end   = drain_wait & ~valid_pin_q & (idle_count_q == 8'd255);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_count_q <= 8'd0;
+    end else if (drain_wait && !valid_pin_q) begin
+      idle_count_q <= idle_count_q + 8'd1;
+    end else begin
+      idle_count_q <= 8'd0;
+    end
+  end
 
+  // Burst state
+  // A cut leaves the burst open as a dropped burst for the cycle in which the
+  // cutting symbol waits, so that symbol then starts its burst as usual.
   always_comb begin
     in_burst_next   = in_burst_q;
     burst_keep_next = burst_keep_q;
     burst_lane_next = burst_lane_q;
     first_kept      = 1'b0;
+    burst_cut       = 1'b0;
     write_symbol    = 1'b0;
+    write_mark      = 1'b0;
     write_lane      = burst_lane_q;
     write_tag       = burst_tag_q;
 
-    if (symbol_valid) begin
+    if (mark_wait_q) begin
+      write_mark = mark_room;
+    end else if (cut_symbol) begin
+      burst_keep_next = 1'b0;
+      burst_cut       = 1'b1;
+      write_mark      = mark_room;
+    end else if (symbol_valid) begin
       if (symbol_first) begin
         in_burst_next   = ~symbol_last;
         burst_keep_next = ~tag_out_of_range & ~modem_busy;
@@ -252,6 +338,10 @@
         in_burst_next = ~symbol_last;
         write_symbol  = burst_keep_q;
       end
+    end else if (idle_end) begin
+      in_burst_next = 1'b0;
+      burst_cut     = burst_keep_q;
+      write_mark    = burst_keep_q & mark_room;
     end
   end
 
@@ -261,17 +351,40 @@
       burst_keep_q <= 1'b0;
       burst_lane_q <= '0;
       burst_tag_q  <= 9'd0;
+      burst_chan_q <= 3'd0;
+      mark_wait_q  <= 1'b0;
     end else begin
       in_burst_q   <= in_burst_next;
       burst_keep_q <= burst_keep_next;
       burst_lane_q <= burst_lane_next;
+      mark_wait_q  <= (mark_wait_q | burst_cut) & ~write_mark;
       if (symbol_valid && symbol_first) begin
-        burst_tag_q <= symbol_tag[8:0];
+        burst_tag_q  <= symbol_tag[8:0];
+        burst_chan_q <= symbol_chan;
       end
     end
   end
 
-  // Busy flag per modem, a kept first symbol wins over a clear
+  // Busy flag per modem
+  // A kept first symbol sets the flag, and a coef_last or a cut clears it
+  // through one decoder. A cut that meets a coef_last clears its modem one
+  // cycle later, when the cut burst's tag is still in burst_tag_q, since
+  // coef_last beats of two sets are 12 cycles apart at least. A kept first
+  // symbol wins over a clear.
+  logic       clear_valid;
+  logic [8:0] clear_tag;
+
+  assign clear_valid = set_done | burst_cut | cut_clear_q;
+  assign clear_tag   = set_done ? set_done_tag : burst_tag_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cut_clear_q <= 1'b0;
+    end else begin
+      cut_clear_q <= (burst_cut | cut_clear_q) & set_done;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy_q <= '0;
@@ -279,7 +392,7 @@
       for (int m = 0; m < 512; m++) begin
         if (first_kept && symbol_tag[8:0] == 9'(m)) begin
           busy_q[m] <= 1'b1;
-        end else if (set_done && set_done_tag == 9'(m)) begin
+        end else if (clear_valid && clear_tag == 9'(m)) begin
           busy_q[m] <= 1'b0;
         end
       end
@@ -292,13 +405,18 @@
       burst_kept     <= 1'b0;
       drop_tag       <= 1'b0;
       drop_busy      <= 1'b0;
+      drop_cut       <= 1'b0;
       drop_tag_value <= 12'd0;
       drop_chan      <= 3'd0;
     end else begin
       burst_kept <= first_kept;
       drop_tag   <= symbol_valid & symbol_first & tag_out_of_range;
       drop_busy  <= symbol_valid & symbol_first & ~tag_out_of_range & modem_busy;
-      if (symbol_valid && symbol_first) begin
+      drop_cut   <= burst_cut;
+      if (burst_cut) begin
+        drop_tag_value <= {3'd0, burst_tag_q};
+        drop_chan      <= burst_chan_q;
+      end else if (symbol_valid && symbol_first) begin
         drop_tag_value <= symbol_tag;
         drop_chan      <= symbol_chan;
       end
@@ -313,7 +431,9 @@
   // taken at the coming edge and one more at the edge after. A symbol that
   // starts a burst goes to the chosen lane, which has the fewest unread and
   // so also the fewest used words, and a later choice can only have more.
+  // An open kept burst keeps one more word of its buffer free for its mark.
   logic stop_closed;
+  logic held_block;
   logic ready_next;
   logic room_start_one;
   logic room_start_next;
@@ -322,11 +442,15 @@
   assign room_start_one  = room_one[chosen_lane];
   assign room_start_next = sym_ready ? room_two[chosen_lane] : room_one[chosen_lane];
 
+  // A held symbol may be followed by a symbol two edges on only if none is
+  // taken at the coming edge and the held symbol is sure to find a word then.
+  assign held_block = held_next & (sym_ready | ~room_one[burst_lane_q]);
+
   always_comb begin
-    if (held_valid_q || stop_closed) begin
+    if ((held_valid_q && stopped_q) || held_block || stop_closed) begin
       ready_next = 1'b0;
     end else if (in_burst_next && burst_keep_next) begin
-      ready_next = room_start_one & (sym_ready ? room_two[burst_lane_next] : room_one[burst_lane_next]);
+      ready_next = room_start_one & (sym_ready ? room_three[burst_lane_next] : room_two[burst_lane_next]);
     end else begin
       ready_next = room_start_next;
     end
@@ -348,18 +472,23 @@
 
   logic        stage2_first_q;
   logic        stage2_last_q;
+  logic        stage2_mark_q;
   logic [8:0]  stage2_tag_q;
   logic [31:0] stage2_data_q;
   logic [31:0] stage3_word_q;
   logic [9:0]  lane_i;
   logic [9:0]  lane_q;
 
+  // A mark word has only bit 20 set of its flags, and its symbol is unused
   always_ff @(posedge clk) begin
-    if (write_symbol) begin
-      stage2_first_q <= symbol_first;
-      stage2_last_q  <= symbol_last;
+    if (write_symbol || write_mark) begin
+      stage2_first_q <= symbol_first & ~write_mark;
+      stage2_last_q  <= symbol_last & ~write_mark;
+      stage2_mark_q  <= write_mark;
       stage2_tag_q   <= write_tag;
-      stage2_data_q  <= symbol_data;
+    end
+    if (write_symbol) begin
+      stage2_data_q <= symbol_data;
     end
   end
 
@@ -368,8 +497,8 @@
       stage2_valid_q <= 1'b0;
       stage2_lane_q  <= '0;
     end else begin
-      stage2_valid_q <= write_symbol;
-      if (write_symbol) begin
+      stage2_valid_q <= write_symbol | write_mark;
+      if (write_symbol || write_mark) begin
         stage2_lane_q <= write_lane;
       end
     end
@@ -387,7 +516,7 @@
 
   always_ff @(posedge clk) begin
     if (stage2_valid_q) begin
-      stage3_word_q <= {stage2_first_q, stage2_last_q, stage2_tag_q, 1'b0, lane_i, lane_q};
+      stage3_word_q <= {stage2_first_q, stage2_last_q, stage2_tag_q, stage2_mark_q, lane_i, lane_q};
     end
   end
 
@@ -420,8 +549,8 @@
       capture_stopped <= 1'b0;
       capture_idle    <= 1'b0;
     end else begin
-      capture_stopped <= stopped_q & ~in_burst_q & pipe_empty;
-      capture_idle    <= ~in_burst_q & pipe_empty & ~accepted & ~held_valid_q;
+      capture_stopped <= stopped_q & ~in_burst_q & ~mark_wait_q & pipe_empty;
+      capture_idle    <= ~in_burst_q & ~mark_wait_q & pipe_empty & ~accepted & ~held_valid_q;
     end
   end
 
diff -ruN a/rtl/peq_lane.sv b/rtl/peq_lane.sv
--- a/rtl/peq_lane.sv
+++ b/rtl/peq_lane.sv
@@ -10,9 +10,7 @@
   // Symbol buffer, port B
   output logic        buf_rd_en,
   output logic [7:0]  buf_rd_addr,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0] buf_rd_data,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [8:0]  buf_wr_ptr,
   output logic [8:0]  lane_read_ptr,
   output logic [8:0]  lane_keep_ptr,
@@ -64,6 +62,7 @@
   logic       handoff_active;
   logic       grant_stale;
   logic       last_pulse;
+  logic       mark_pulse;
   logic       last_tap_next;
 
   logic       symbol_ready;
@@ -132,6 +131,8 @@
         pass_last    <= 1'b0;
       end else if (last_pulse) begin
         pass_last <= 1'b1;
+      end else if (mark_pulse) begin
+        pass_kind <= KIND_FLUSH;
       end
     end
   end
@@ -212,6 +213,7 @@
   logic              word_clk;
   logic              word_first;
   logic              word_last;
+  logic              word_mark;
   logic [8:0]        word_tag;
   logic signed [9:0] symbol_i;
   logic signed [9:0] symbol_q;
@@ -223,11 +225,11 @@
     .gated_clk (word_clk)
   );
 
-  // Bit 20 of a buffer word is always 0, so it is not kept
   always_ff @(posedge word_clk) begin
     word_first <= buf_rd_data[31];
     word_last  <= buf_rd_data[30];
     word_tag   <= buf_rd_data[29:21];
+    word_mark  <= buf_rd_data[20];
     symbol_i   <= buf_rd_data[19:10];
     symbol_q   <= buf_rd_data[9:0];
   end
@@ -293,6 +295,7 @@
   assign pass_load   = ring_valid & pass_start;
   assign config_load = pass_load & first_now;
   assign last_pulse  = pass_load & ring_symbol & word_last;
+  assign mark_pulse  = pass_load & ring_symbol & word_mark;
 
   // MAIN_TAP is read straight from the input in cycle 0 of a first pass,
   // before the burst register holds it.
@@ -351,7 +354,7 @@
       previous_reference <= 9'd0;
       previous_tag       <= 9'd0;
     end else begin
-      current_symbol     <= ring_symbol;
+      current_symbol     <= ring_symbol & ~word_mark;
       current_first      <= first_now;
       current_last       <= ring_symbol & word_last;
       current_index      <= index_now;
diff -ruN a/rtl/peq_regs.sv b/rtl/peq_regs.sv
--- a/rtl/peq_regs.sv
+++ b/rtl/peq_regs.sv
@@ -41,6 +41,7 @@
   input  logic                    set_sent,
   input  logic                    drop_tag,
   input  logic                    drop_busy,
+  input  logic                    drop_cut,
   input  logic [11:0]             drop_tag_value,
   input  logic [2:0]              drop_chan,
 
@@ -70,10 +71,11 @@
   localparam logic [11:0] ADDR_DROPS_TAG  = 12'h007;
   localparam logic [11:0] ADDR_DROPS_BUSY = 12'h008;
   localparam logic [11:0] ADDR_DROP_LAST  = 12'h009;
+  localparam logic [11:0] ADDR_DROPS_CUT  = 12'h00A;
   localparam logic [11:0] ADDR_STORE_SEL  = 12'h010;
   localparam logic [11:0] ADDR_STORE_DATA = 12'h011;
 
-  localparam logic [31:0] ID_VALUE        = {24'h504551, 4'd1, 4'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE        = {24'h504551, 4'd2, 4'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Register clock domain
@@ -454,9 +456,11 @@
   logic [15:0] sets_q;
   logic [15:0] drops_tag_q;
   logic [15:0] drops_busy_q;
+  logic [15:0] drops_cut_q;
   logic [11:0] drop_last_tag_q;
   logic [2:0]  drop_last_chan_q;
   logic        drop_last_busy_q;
+  logic        drop_last_cut_q;
   logic        drop_last_valid_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -465,9 +469,11 @@
       sets_q            <= 16'd0;
       drops_tag_q       <= 16'd0;
       drops_busy_q      <= 16'd0;
+      drops_cut_q       <= 16'd0;
       drop_last_tag_q   <= 12'd0;
       drop_last_chan_q  <= 3'd0;
       drop_last_busy_q  <= 1'b0;
+      drop_last_cut_q   <= 1'b0;
       drop_last_valid_q <= 1'b0;
     end else begin
       if (burst_kept) begin
@@ -486,10 +492,16 @@
         drops_busy_q <= drops_busy_q + 16'd1;
       end
 
-      if (drop_tag || drop_busy) begin
+      if (drop_cut) begin
+        drops_cut_q <= drops_cut_q + 16'd1;
+      end
+
+      // Reason in bits 17:16: 0 tag, 1 busy, 2 cut
+      if (drop_tag || drop_busy || drop_cut) begin
         drop_last_tag_q   <= drop_tag_value;
         drop_last_chan_q  <= drop_chan;
         drop_last_busy_q  <= drop_busy;
+        drop_last_cut_q   <= drop_cut;
         drop_last_valid_q <= 1'b1;
       end
     end
@@ -518,8 +530,9 @@
       ADDR_SETS:       read_value = {16'd0, sets_q};
       ADDR_DROPS_TAG:  read_value = {16'd0, drops_tag_q};
       ADDR_DROPS_BUSY: read_value = {16'd0, drops_busy_q};
-      ADDR_DROP_LAST:  read_value = {drop_last_valid_q, 14'd0, drop_last_busy_q, 1'b0,
+      ADDR_DROP_LAST:  read_value = {drop_last_valid_q, 13'd0, drop_last_cut_q, drop_last_busy_q, 1'b0,
                                      drop_last_chan_q, drop_last_tag_q};
+      ADDR_DROPS_CUT:  read_value = {16'd0, drops_cut_q};
       ADDR_STORE_SEL:  read_value = {11'd0, rs_tap, 7'd0, rs_modem};
       default:         read_value = 32'd0;
     endcase
