RTL change 1 of C0: the core reset opens the bank timers' clock gate, as B0's netlist ECO does, but an edge late.
make rtl-c0 applies the C0 changes in order to the patched RTL (build/rtl_eco)
and writes C0's RTL into build/rtl_c0; synthesis of C0 reads it.

--- rtl/pfb_bank_timers.sv
+++ rtl/pfb_bank_timers.sv
@@ -115,16 +115,25 @@
   assign rrd_s_next = accept_valid ? rrd_s_reload : rrd_s_count - 4'(rrd_s_count != 4'd0);
   assign rrd_s_zero_next = accept_valid ? (rrd_s_reload == 4'd0) : (rrd_s_count <= 4'd1);
 
-  // The timers stop their clock once all of them have run out. The reset needs
-  // no clock there, because a stopped timer already holds zero.
+  // The timers stop their clock once all of them have run out. A stopped
+  // timer already holds zero, but a core reset opens the gate too, so that the
+  // counters load zero from any state at power-up (four-state simulation
+  // starts them unknown, and their own OR would then hold the gate unknown).
+  // The reset reaches the gate an edge late, to keep the port's budget off the
+  // gate's enable, so the counters clear from the second edge of a reset.
   logic timers_active;
   logic timer_clk;
+  logic reset_seen;
 
   assign timers_active = (|rc_count) | (|rrd_l_count) | (|rrd_s_count) | (|faw_count);
 
+  always_ff @(posedge clk) begin
+    reset_seen <= !rst_n;
+  end
+
   pfb_clock_gate u_timer_gate (
     .clk       (clk),
-    .enable    (timers_active | accept_valid),
+    .enable    (timers_active | accept_valid | reset_seen),
     .scan_en   (scan_en),
     .gated_clk (timer_clk)
   );
