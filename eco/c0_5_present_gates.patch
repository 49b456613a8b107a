RTL change 5 of C0: present joins the slot table's group clock gates. The
gates take the core reset an edge late, and every reader of present sees the
table empty in that edge, so no output changes in any cycle (specification,
C0).

--- rtl/pfb_slots.sv
+++ rtl/pfb_slots.sv
@@ -113,29 +113,33 @@
     end
   end
 
-  // present keeps the free-running clock, because its reset would put the
-  // late core reset input on the gates, which are clocked early.
+  // Core reset of present
+  // The group gates below take the reset an edge late, from present_stale,
+  // because the reset input arrives too late for gates that are clocked early.
+  // So present may keep its bits for one edge after the reset's first edge,
+  // and every reader sees it as empty while present_stale is high, as it is
+  // without the gates.
+  logic present_stale;
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      present <= '0;
-    end else begin
-      present <= (present & ~clear_hit) | take_hit;
-    end
+    present_stale <= !rst_n;
   end
 
   // Clock gates
-  // lap, requested and filled are clocked by groups of eight slots (32
-  // registers a gate). A group's gate opens when a take, fill or acceptance
-  // falls in it, which are all the cases in which one of these registers
-  // loads a new value. Each group decode reads the upper six bits of the same
-  // slot numbers as the masks above.
+  // The table is clocked by groups of eight slots (40 registers a gate). A
+  // group's gate opens when a take, clear, fill or acceptance falls in it,
+  // and while present_stale is high, which are all the cases in which one of
+  // its registers loads a new value. Each group decode reads the upper six
+  // bits of the same slot numbers as the masks above.
   localparam int GROUP_SLOTS = 8;
   localparam int GROUPS = 512 / GROUP_SLOTS;
 
   logic [GROUPS-1:0] group_enable;
 
   always_comb begin
-    group_enable = {GROUPS{take}} & (GROUPS'(1) << take_slot[8:3]);
+    group_enable = {GROUPS{present_stale}};
+    group_enable = group_enable | ({GROUPS{take}} & (GROUPS'(1) << take_slot[8:3]));
+    group_enable = group_enable | (GROUPS'(1) << clear_slot[8:3]);
     group_enable = group_enable | ({GROUPS{fill_valid}} & (GROUPS'(1) << fill_slot[8:3]));
     for (int k = 0; k < 4; k++) begin
       group_enable = group_enable | ({GROUPS{accept_ok[k]}} & (GROUPS'(1) << accept_tag[k][8:3]));
@@ -145,6 +149,7 @@
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
     localparam int LOW = g * GROUP_SLOTS;
     logic                        group_clk;
+    logic [GROUP_SLOTS-1:0]      group_present;
     logic [GROUP_SLOTS-1:0][1:0] group_lap;
     logic [GROUP_SLOTS-1:0]      group_requested;
     logic [GROUP_SLOTS-1:0]      group_filled;
@@ -157,6 +162,14 @@
     );
 
     always_ff @(posedge group_clk) begin
+      if (!rst_n || present_stale) begin
+        group_present <= take_hit[LOW +: GROUP_SLOTS] & {GROUP_SLOTS{rst_n}};
+      end else begin
+        group_present <= (group_present & ~clear_hit[LOW +: GROUP_SLOTS]) | take_hit[LOW +: GROUP_SLOTS];
+      end
+    end
+
+    always_ff @(posedge group_clk) begin
       group_requested <= (group_requested | request_hit[LOW +: GROUP_SLOTS]) & ~take_hit[LOW +: GROUP_SLOTS];
       group_filled    <= (group_filled | fill_hit[LOW +: GROUP_SLOTS]) & ~take_hit[LOW +: GROUP_SLOTS];
       for (int s = 0; s < GROUP_SLOTS; s++) begin
@@ -166,6 +179,7 @@
       end
     end
 
+    assign present[LOW +: GROUP_SLOTS]   = group_present;
     assign lap[LOW +: GROUP_SLOTS]       = group_lap;
     assign requested[LOW +: GROUP_SLOTS] = group_requested;
     assign filled[LOW +: GROUP_SLOTS]    = group_filled;
@@ -178,7 +192,7 @@
 
   assign exit_fill = fill_valid && (fill_slot == exit_lookup_slot);
 
-  assign exit_lookup_present = present[exit_lookup_slot];
+  assign exit_lookup_present = present[exit_lookup_slot] && !present_stale;
   assign exit_lookup_filled  = exit_fill || filled[exit_lookup_slot];
 
   // Return lookup
@@ -198,7 +212,7 @@
     end
   end
 
-  assign return_lookup_present   = return_take || (!return_clear && present[return_lookup_slot]);
+  assign return_lookup_present   = return_take || (!return_clear && !present_stale && present[return_lookup_slot]);
   assign return_lookup_lap       = return_take ? take_lap : lap[return_lookup_slot];
   assign return_lookup_requested = !return_take && (return_request || requested[return_lookup_slot]);
   assign return_lookup_filled    = !return_take && (return_fill || filled[return_lookup_slot]);
@@ -209,7 +223,7 @@
     if (!rst_n) begin
       slots_empty <= 1'b1;
     end else begin
-      slots_empty <= !(|present) && !take;
+      slots_empty <= (present_stale || !(|present)) && !take;
     end
   end
 
