diff -ruN a/model/brambling_model.sv b/model/brambling_model.sv
--- a/model/brambling_model.sv
+++ b/model/brambling_model.sv
@@ -25,6 +25,7 @@
   localparam int FACTOR_ONE    = 4096;
   localparam int FACTOR_MAX    = 8191;
   localparam int SWITCH_LEAD   = SLOT_WORDS + 8;
+  localparam int COUNT_TOP     = 65535;
 
   // CRC-32 of IEEE 802.3, reflected
   localparam bit [31:0] CRC_POLY  = 32'hEDB8_8320;
@@ -130,6 +131,18 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Event counters
+  // --------------------------------------------------------------------------
+
+  // host read of a 16-bit event counter after `events` events since rst_n
+  function automatic int counter_read(longint events, bit saturates);
+    if (saturates && events > longint'(COUNT_TOP)) begin
+      return COUNT_TOP;
+    end
+    return int'(events % (longint'(COUNT_TOP) + 1));
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Frame CRC
   // --------------------------------------------------------------------------
 
