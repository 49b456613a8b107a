A trial RTL change for C0, not in C0's RTL: the exit's cell_data register is
clocked only when a cell's data is selected and at the edge after it, when it
goes back to zero, so it holds zero while no cell leaves, as before.
It is kept here, outside the eco/c0_*.patch list that builds C0, as the change
of layout trials c0-9 and c0-10 (run record c0). To build it, copy it to
eco/c0_7_exit_gates.patch and run make c0 in a clone of its own.

--- rtl/pfb.sv
+++ rtl/pfb.sv
@@ -386,6 +386,7 @@
   // Exit
   pfb_exit u_exit (
     .clk               (clk),
+    .scan_en           (scan_en),
     .rst_n             (rst_n),
     .slot_count        (slot_count),
     .latency           (latency),
--- rtl/pfb_exit.sv
+++ rtl/pfb_exit.sv
@@ -5,6 +5,7 @@
 
 module pfb_exit (
   input  logic               clk,
+  input  logic               scan_en,
   input  logic               rst_n,
 
   input  logic [8:0]         slot_count,
@@ -114,7 +115,34 @@
 
   always_ff @(posedge clk) begin
     cell_desc <= desc_next;
-    cell_data <= data_next;
+  end
+
+  // cell_data is clocked in eight gates of 64 bits. They open when a cell's
+  // data is selected, and at the edge after, when the register goes back to
+  // zero. The core reset sets data_loaded too, so that the register is
+  // cleared at the reset's second edge.
+  localparam int DATA_GATES = 8;
+  localparam int DATA_BITS = 512 / DATA_GATES;
+
+  logic data_loaded;
+
+  always_ff @(posedge clk) begin
+    data_loaded <= !rst_n || (|data_select);
+  end
+
+  for (genvar g = 0; g < DATA_GATES; g++) begin : g_data
+    logic data_clk;
+
+    pfb_clock_gate u_gate (
+      .clk       (clk),
+      .enable    ((|data_select) || data_loaded),
+      .scan_en   (scan_en),
+      .gated_clk (data_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
+      cell_data[g * DATA_BITS +: DATA_BITS] <= data_next[g * DATA_BITS +: DATA_BITS];
+    end
   end
 
 endmodule
