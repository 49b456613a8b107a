RTL change 7 of C0: the register block's counters clear by a registered copy
of the core reset, an edge late, so that rst_n no longer reaches their clock
gates' enables.

--- rtl/pfb_regs.sv
+++ rtl/pfb_regs.sv
@@ -212,7 +212,16 @@
   end
 
   // Counters, in address order from 0x10
+  // The reset reaches the counters' gates an edge late, so the rst_n port's
+  // budget stays off the gates' enables, which are clocked early. A counter
+  // then clears at the edge after each reset edge, the first edge after the
+  // reset included, before any access can read it.
   logic [COUNTERS-1:0][31:0] counter;
+  logic                      counter_clear;
+
+  always_ff @(posedge clk) begin
+    counter_clear <= !rst_n;
+  end
 
   for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
     logic        counter_clk;
@@ -220,13 +229,13 @@
 
     pfb_clock_gate u_gate (
       .clk       (clk),
-      .enable    ((|increment[k]) | ~rst_n),
+      .enable    ((|increment[k]) | counter_clear),
       .scan_en   (scan_en),
       .gated_clk (counter_clk)
     );
 
     always_ff @(posedge counter_clk) begin
-      if (!rst_n) begin
+      if (counter_clear) begin
         count <= '0;
       end else begin
         count <= count + {28'd0, increment[k]};
