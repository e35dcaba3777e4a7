diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -79,6 +79,10 @@
   localparam int EVENT_COUNTERS    = 6;
   localparam int ACTIVITY_COUNTERS = 16;
 
+  // From release 1.2 the restart and list-error counters saturate
+  // (Brambling interface, section 9.1); the others wrap.
+  localparam logic [5:0] EVENT_SATURATES = 6'b01_0010;
+
   localparam logic [31:0] ID_VALUE  = {16'h4252, 16'(EMITTERS)};
   localparam logic [7:0]  CAP_LOW   = 8'(CAP_MIN);
   localparam logic [7:0]  CAP_HIGH  = 8'(CAP_MAX);
@@ -357,10 +361,14 @@
 
   for (genvar i = 0; i < EVENT_COUNTERS; i++) begin : g_event
     logic [15:0] count;
+    logic        count_held;
+
+    // A saturating counter's gate stays closed once the count is all ones.
+    assign count_held = EVENT_SATURATES[i] & (&count);
 
     clock_gate u_event_gate (
       .clk         (clk),
-      .enable      (event_strobe[i]),
+      .enable      (event_strobe[i] & ~count_held),
       .test_enable (gate_open),
       .gated_clk   (event_clk[i])
     );
