RTL ECO for four-state simulation. make rtl-eco applies it to a copy of rtl/ in
build/rtl_eco; synthesis and the layout keep reading rtl/, which the patched
copy equals in two-state logic.

--- rtl/pfb_slots.sv
+++ rtl/pfb_slots.sv
@@ -97,14 +97,18 @@
   logic [511:0] fill_hit;
   logic [511:0] request_hit;
 
-  assign take_hit  = {511'd0, take} << take_slot;
-  assign clear_hit = {511'd0, 1'b1} << clear_slot;
-  assign fill_hit  = {511'd0, fill_valid} << fill_slot;
+  // Each mask is the decoded slot gated with its valid. A shift of the valid
+  // would do the same in gates, but in four-state simulation a slot number
+  // that is still unknown (fill_slot before the first buffer write, an
+  // accept_tag before the first request) would make every bit unknown.
+  assign take_hit  = {512{take}} & (512'd1 << take_slot);
+  assign clear_hit = 512'd1 << clear_slot;
+  assign fill_hit  = {512{fill_valid}} & (512'd1 << fill_slot);
 
   always_comb begin
     request_hit = '0;
     for (int k = 0; k < 4; k++) begin
-      request_hit = request_hit | ({511'd0, accept_ok[k]} << accept_tag[k][8:0]);
+      request_hit = request_hit | ({512{accept_ok[k]}} & (512'd1 << accept_tag[k][8:0]));
     end
   end
 
