RTL change 4 of C0: the return's arrival data register holds while no return
arrives. Only an entry reads it, and an entry loads only after a valid return,
so no output changes in any cycle (specification, C0).

--- rtl/pfb_return.sv
+++ rtl/pfb_return.sv
@@ -51,12 +51,21 @@
     arrival_valid <= rst_n && mem_ret_valid;
   end
 
-  // The tag and data registers load at every edge. A clock gate enabled by
-  // mem_ret_valid would put the port's 450 ps budget on a gate that is clocked
-  // early, which does not fit the cycle.
+  // The tag register loads at every edge. The data register holds while no
+  // return arrives, so that the bus's idle toggles stop here instead of
+  // reaching the entries' inputs. Only an entry reads it, and an entry loads
+  // only after a valid return. The hold is a multiplexer and not a clock gate:
+  // behind a gate the register's clock came later than the port budgets'
+  // reference, and the 512 data inputs then needed more hold buffers than the
+  // gate saved.
   always_ff @(posedge clk) begin
-    arrival_tag  <= mem_ret_tag;
-    arrival_data <= mem_ret_data;
+    arrival_tag <= mem_ret_tag;
+  end
+
+  always_ff @(posedge clk) begin
+    if (mem_ret_valid) begin
+      arrival_data <= mem_ret_data;
+    end
   end
 
   // Queue state
