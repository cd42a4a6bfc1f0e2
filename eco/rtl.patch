diff -ruN a/rtl/peq_regs.sv b/rtl/peq_regs.sv
--- a/rtl/peq_regs.sv
+++ b/rtl/peq_regs.sv
@@ -75,7 +75,7 @@
   localparam logic [11:0] ADDR_STORE_SEL  = 12'h010;
   localparam logic [11:0] ADDR_STORE_DATA = 12'h011;
 
-  localparam logic [31:0] ID_VALUE        = {24'h504551, 4'd2, 4'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE        = {24'h504551, 4'd3, 4'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Register clock domain
@@ -519,15 +519,16 @@
         sets_q <= sets_q + 16'd1;
       end
 
-      if (drop_tag) begin
+      // Drop counters stop at 0xFFFF
+      if (drop_tag && drops_tag_q != 16'hFFFF) begin
         drops_tag_q <= drops_tag_q + 16'd1;
       end
 
-      if (drop_busy) begin
+      if (drop_busy && drops_busy_q != 16'hFFFF) begin
         drops_busy_q <= drops_busy_q + 16'd1;
       end
 
-      if (drop_cut) begin
+      if (drop_cut && drops_cut_q != 16'hFFFF) begin
         drops_cut_q <= drops_cut_q + 16'd1;
       end
 
