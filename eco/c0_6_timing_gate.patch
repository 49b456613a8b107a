RTL change 6 of C0: the bank timers' values derived from the timing registers
are clocked only at the edge after a write or reset of one of those registers,
when their inputs can have changed, so every register keeps its value
(specification, C0).

--- rtl/pfb.sv
+++ rtl/pfb.sv
@@ -87,6 +87,7 @@
   logic             enable_next;
   logic             fetch_hold;
   logic             refresh_restart;
+  logic             timing_load;
   logic [8:0]       latency;
   logic [7:0]       fetch_guard;
   logic [6:0]       t_rc;
@@ -162,6 +163,7 @@
     .enable_next          (enable_next),
     .fetch_hold           (fetch_hold),
     .refresh_restart      (refresh_restart),
+    .timing_load          (timing_load),
     .latency              (latency),
     .fetch_guard          (fetch_guard),
     .t_rc                 (t_rc),
@@ -227,6 +229,7 @@
       .enable_next     (enable_next),
       .fetch_hold      (fetch_hold),
       .refresh_restart (refresh_restart),
+      .timing_load     (timing_load),
       .t_rc            (t_rc),
       .t_rrd_s         (t_rrd_s),
       .t_rrd_l         (t_rrd_l),
--- rtl/pfb_regs.sv
+++ rtl/pfb_regs.sv
@@ -32,6 +32,7 @@
   output logic        enable_next,
   output logic        fetch_hold,
   output logic        refresh_restart,
+  output logic        timing_load,
   output logic [8:0]  latency,
   output logic [7:0]  fetch_guard,
   output logic [6:0]  t_rc,
@@ -166,6 +167,13 @@
     end
   end
 
+  // The bank timers' values derived from the timing registers load at the
+  // edge after one of these registers is written or reset, and hold
+  // otherwise.
+  always_ff @(posedge clk) begin
+    timing_load <= !rst_n | write_t_rc | write_t_rrd_s | write_t_rrd_l | write_t_faw | write_t_refi | write_t_rfc;
+  end
+
   // Fetch hold
   logic [9:0] hold_count;
 
--- rtl/pfb_bank_timers.sv
+++ rtl/pfb_bank_timers.sv
@@ -14,6 +14,7 @@
   input  logic        enable_next,
   input  logic        fetch_hold,
   input  logic        refresh_restart,
+  input  logic        timing_load,
   input  logic [6:0]  t_rc,
   input  logic [3:0]  t_rrd_s,
   input  logic [3:0]  t_rrd_l,
@@ -40,13 +41,26 @@
   // Refresh gaps of the channels are a quarter interval apart, channel 0 first
   localparam int QUARTERS_BEHIND = 3 - CHANNEL;
 
+  // Values derived from the timing registers
+  // They are clocked only at the edge after a write or reset of a timing
+  // register, which is the only edge at which their inputs can have changed
+  // since their last load.
+  logic timing_clk;
+
+  pfb_clock_gate u_timing_gate (
+    .clk       (clk),
+    .enable    (timing_load),
+    .scan_en   (scan_en),
+    .gated_clk (timing_clk)
+  );
+
   // Reload values
   logic [6:0] rc_reload;
   logic [3:0] rrd_s_reload;
   logic [3:0] rrd_l_reload;
   logic [5:0] faw_reload;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge timing_clk) begin
     rc_reload <= (t_rc > 7'(PICK_TO_TRANSFER)) ? t_rc - 7'(PICK_TO_TRANSFER) : 7'd0;
     rrd_s_reload <= (t_rrd_s > 4'(PICK_TO_TRANSFER)) ? t_rrd_s - 4'(PICK_TO_TRANSFER) : 4'd0;
     rrd_l_reload <= (t_rrd_l > 4'(PICK_TO_TRANSFER)) ? t_rrd_l - 4'(PICK_TO_TRANSFER) : 4'd0;
@@ -184,7 +198,7 @@
   logic        start_before_resume;
   logic        start_in_gap;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge timing_clk) begin
     phase_start <= start_value;
     phase_last <= t_refi - 14'd1;
     stop_phase <= stop_value;
