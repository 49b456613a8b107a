RTL change 1 of C0: the reset opens the bank timers' clock gate, as B0's netlist ECO did.
make rtl-c0 applies the C0 changes in order to the patched RTL (build/rtl_eco)
and writes C0's RTL into build/rtl_c0; synthesis of C0 reads it.

--- rtl/pfb_bank_timers.sv
+++ rtl/pfb_bank_timers.sv
@@ -115,8 +115,10 @@ module pfb_bank_timers #(
   assign rrd_s_next = accept_valid ? rrd_s_reload : rrd_s_count - 4'(rrd_s_count != 4'd0);
   assign rrd_s_zero_next = accept_valid ? (rrd_s_reload == 4'd0) : (rrd_s_count <= 4'd1);
 
-  // The timers stop their clock once all of them have run out. The reset needs
-  // no clock there, because a stopped timer already holds zero.
+  // The timers stop their clock once all of them have run out. A stopped
+  // timer already holds zero, but the reset opens the gate too, so that the
+  // counters load zero from any state at power-up (four-state simulation
+  // starts them unknown, and their own OR would then hold the gate unknown).
   logic timers_active;
   logic timer_clk;
 
@@ -124,7 +126,7 @@ module pfb_bank_timers #(
 
   pfb_clock_gate u_timer_gate (
     .clk       (clk),
-    .enable    (timers_active | accept_valid),
+    .enable    (timers_active | accept_valid | !rst_n),
     .scan_en   (scan_en),
     .gated_clk (timer_clk)
   );
