RTL change 3 of C0: each segment of eight or more registers of the window's
row matrix gets a clock gate that opens when its entry is inserted or when an
insert clears one of its set bits.

--- rtl/pfb_window.sv
+++ rtl/pfb_window.sv
@@ -146,6 +146,14 @@ module pfb_window #(
                         (channel_member[2] & {N{insert_channel[2]}}) |
                         (channel_member[3] & {N{insert_channel[3]}});
 
+  // Each row segment (its upper and its lower part) of eight registers or
+  // more has a clock gate of its own. It opens when the segment's own entry is
+  // inserted, or when an insert clears one of its bits that is set, which are
+  // the only edges at which the segment loads a new value. The shorter
+  // segments, next to the diagonal's ends, share a gate that opens at every
+  // insert.
+  localparam int GATED_WIDTH = 8;
+
   pfb_clock_gate u_matrix_gate (
     .clk       (clk),
     .enable    (insert_valid),
@@ -158,16 +166,32 @@ module pfb_window #(
 
     if (i == 0) begin : g_first
       logic [N-1:1] upper;
+      logic         upper_clk;
+
+      pfb_clock_gate u_upper_gate (
+        .clk       (clk),
+        .enable    (insert[i] | |(upper & insert[N-1:1])),
+        .scan_en   (scan_en),
+        .gated_clk (upper_clk)
+      );
 
-      always_ff @(posedge matrix_clk) begin
+      always_ff @(posedge upper_clk) begin
         upper <= insert[i] ? same_channel[N-1:1] : upper & ~insert[N-1:1];
       end
 
       assign older = {upper, 1'b0};
     end else if (i == N - 1) begin : g_last
       logic [N-2:0] lower;
+      logic         lower_clk;
 
-      always_ff @(posedge matrix_clk) begin
+      pfb_clock_gate u_lower_gate (
+        .clk       (clk),
+        .enable    (insert[i] | |(lower & insert[N-2:0])),
+        .scan_en   (scan_en),
+        .gated_clk (lower_clk)
+      );
+
+      always_ff @(posedge lower_clk) begin
         lower <= insert[i] ? same_channel[N-2:0] : lower & ~insert[N-2:0];
       end
 
@@ -175,9 +199,36 @@ module pfb_window #(
     end else begin : g_middle
       logic [N-1:i+1] upper;
       logic [i-1:0]   lower;
+      logic           upper_clk;
+      logic           lower_clk;
+
+      if (N - 1 - i >= GATED_WIDTH) begin : g_upper_gate
+        pfb_clock_gate u_upper_gate (
+          .clk       (clk),
+          .enable    (insert[i] | |(upper & insert[N-1:i+1])),
+          .scan_en   (scan_en),
+          .gated_clk (upper_clk)
+        );
+      end else begin : g_upper_shared
+        assign upper_clk = matrix_clk;
+      end
 
-      always_ff @(posedge matrix_clk) begin
+      if (i >= GATED_WIDTH) begin : g_lower_gate
+        pfb_clock_gate u_lower_gate (
+          .clk       (clk),
+          .enable    (insert[i] | |(lower & insert[i-1:0])),
+          .scan_en   (scan_en),
+          .gated_clk (lower_clk)
+        );
+      end else begin : g_lower_shared
+        assign lower_clk = matrix_clk;
+      end
+
+      always_ff @(posedge upper_clk) begin
         upper <= insert[i] ? same_channel[N-1:i+1] : upper & ~insert[N-1:i+1];
+      end
+
+      always_ff @(posedge lower_clk) begin
         lower <= insert[i] ? same_channel[i-1:0] : lower & ~insert[i-1:0];
       end
 
