RTL change 2 of C0: the slot table's lap, requested and filled are clocked by
groups of eight slots, each behind a clock gate that opens when a take, fill
or acceptance falls in the group. present keeps the free-running clock.

--- rtl/pfb.sv
+++ rtl/pfb.sv
@@ -293,6 +293,7 @@ module pfb #(
   pfb_slots u_slots (
     .clk                     (clk),
     .rst_n                   (rst_n),
+    .scan_en                 (scan_en),
     .take                    (take),
     .take_slot               (take_slot),
     .take_lap                (take_lap),
--- rtl/pfb_slots.sv
+++ rtl/pfb_slots.sv
@@ -7,6 +7,7 @@
 module pfb_slots (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             take,
   input  logic [8:0]       take_slot,
@@ -112,6 +113,8 @@ module pfb_slots (
     end
   end
 
+  // present keeps the free-running clock, because its reset would put the
+  // late core reset input on the gates, which are clocked early.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       present <= '0;
@@ -120,15 +123,52 @@ module pfb_slots (
     end
   end
 
-  always_ff @(posedge clk) begin
-    requested <= (requested | request_hit) & ~take_hit;
-    filled    <= (filled | fill_hit) & ~take_hit;
+  // Clock gates
+  // lap, requested and filled are clocked by groups of eight slots (32
+  // registers a gate). A group's gate opens when a take, fill or acceptance
+  // falls in it, which are all the cases in which one of these registers
+  // loads a new value. Each group decode reads the upper six bits of the same
+  // slot numbers as the masks above.
+  localparam int GROUP_SLOTS = 8;
+  localparam int GROUPS = 512 / GROUP_SLOTS;
+
+  logic [GROUPS-1:0] group_enable;
+
+  always_comb begin
+    group_enable = {GROUPS{take}} & (GROUPS'(1) << take_slot[8:3]);
+    group_enable = group_enable | ({GROUPS{fill_valid}} & (GROUPS'(1) << fill_slot[8:3]));
+    for (int k = 0; k < 4; k++) begin
+      group_enable = group_enable | ({GROUPS{accept_ok[k]}} & (GROUPS'(1) << accept_tag[k][8:3]));
+    end
   end
 
-  always_ff @(posedge clk) begin
-    if (take) begin
-      lap[take_slot] <= take_lap;
+  for (genvar g = 0; g < GROUPS; g++) begin : g_group
+    localparam int LOW = g * GROUP_SLOTS;
+    logic                        group_clk;
+    logic [GROUP_SLOTS-1:0][1:0] group_lap;
+    logic [GROUP_SLOTS-1:0]      group_requested;
+    logic [GROUP_SLOTS-1:0]      group_filled;
+
+    pfb_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (group_enable[g]),
+      .scan_en   (scan_en),
+      .gated_clk (group_clk)
+    );
+
+    always_ff @(posedge group_clk) begin
+      group_requested <= (group_requested | request_hit[LOW +: GROUP_SLOTS]) & ~take_hit[LOW +: GROUP_SLOTS];
+      group_filled    <= (group_filled | fill_hit[LOW +: GROUP_SLOTS]) & ~take_hit[LOW +: GROUP_SLOTS];
+      for (int s = 0; s < GROUP_SLOTS; s++) begin
+        if (take_hit[LOW + s]) begin
+          group_lap[s] <= take_lap;
+        end
+      end
     end
+
+    assign lap[LOW +: GROUP_SLOTS]       = group_lap;
+    assign requested[LOW +: GROUP_SLOTS] = group_requested;
+    assign filled[LOW +: GROUP_SLOTS]    = group_filled;
   end
 
   // Exit lookup
