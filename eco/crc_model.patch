diff -ruN a/model/brambling_model.sv b/model/brambling_model.sv
--- a/model/brambling_model.sv	2026-12-27 12:45:48.122323473 +0000
+++ b/model/brambling_model.sv	2026-12-27 12:45:48.126568963 +0000
@@ -26,6 +26,11 @@
   localparam int FACTOR_MAX    = 8191;
   localparam int SWITCH_LEAD   = SLOT_WORDS + 8;
 
+  // CRC-32 of IEEE 802.3, reflected
+  localparam bit [31:0] CRC_POLY  = 32'hEDB8_8320;
+  localparam bit [31:0] CRC_INIT  = 32'hFFFF_FFFF;
+  localparam bit [31:0] CRC_FINAL = 32'hFFFF_FFFF;
+
   typedef bit        [7:0]  image_t      [PIXELS];
   typedef bit        [63:0] list_table_t [LIST_WORDS];
   typedef bit        [63:0] gain_table_t [GAIN_WORDS];
@@ -124,6 +129,29 @@
     return (product > longint'(DUTY_MAX)) ? DUTY_MAX : int'(product);
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Frame CRC
+  // --------------------------------------------------------------------------
+
+  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
+    crc ^= 32'(data);
+    for (int i = 0; i < 8; i++) begin
+      crc = crc[0] ? (crc >> 1) ^ CRC_POLY : crc >> 1;
+    end
+    return crc;
+  endfunction
+
+  // pixel 0 first, as the link sends them
+  function automatic bit [31:0] frame_crc(const ref image_t image);
+    bit [31:0] crc;
+
+    crc = CRC_INIT;
+    foreach (image[p]) begin
+      crc = crc_byte(crc, image[p]);
+    end
+    return crc ^ CRC_FINAL;
+  endfunction
+
   // the frame-switch rule applied at a decision point; a frame left by
   // playback is not fresh until a walk has rewritten it
   function automatic bit take_other_frame(bit playing_valid, bit other_ready, bit other_fresh,
@@ -146,6 +174,7 @@
     int          stalls;
     int          list_errors;
     int          words_read;
+    bit   [31:0] crc;
 
     int          cap;
     int          dark;
@@ -396,6 +425,7 @@
     function void compute(const ref image_t image, const ref list_table_t lists,
                           const ref gain_table_t gains, const ref zone_temps_t temps,
                           input int frame_cap);
+      crc = frame_crc(image);
       walk(image, lists);
       apply_gain(gains, temps);
       place(frame_cap);
