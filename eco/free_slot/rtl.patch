--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -102,6 +102,7 @@
   logic [11:0] useful_index;
   logic [1:0]  incoming_macro;
   logic [1:0]  keep_slot;
+  logic [1:0]  held_slot;
 
   assign taking = port_valid & !flush;
   assign symbol_realign = taking & port_first & open;
@@ -120,6 +121,7 @@
   // a flush keeps the slot that is being burst
   assign keep_slot[0] = (bursting & !burst_slot_q) | (burst_go & !burst_slot);
   assign keep_slot[1] = (bursting & burst_slot_q) | (burst_go & burst_slot);
+  assign held_slot = occupied & keep_slot & ~{2{burst_done}};
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -129,7 +131,11 @@
       occupied <= '0;
     end else if (flush) begin
       open <= 1'b0;
-      occupied <= occupied & keep_slot & ~{2{burst_done}};
+      occupied <= held_slot;
+      // The next symbol takes the slot that no burst holds, or it would be dropped with one slot free.
+      if (held_slot[fill_slot] && !held_slot[!fill_slot]) begin
+        fill_slot <= !fill_slot;
+      end
     end else begin
       if (symbol_open) begin
         open <= 1'b1;
