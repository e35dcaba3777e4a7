diff -ruN a/rtl/beam_rx.sv b/rtl/beam_rx.sv
--- a/rtl/beam_rx.sv
+++ b/rtl/beam_rx.sv
@@ -10,12 +10,16 @@
   input  logic [7:0]  beam_data,
   output logic        push,
   output logic [65:0] push_data,
+  output logic [31:0] frame_crc,
   output logic        restart_toggle
 );
 
   localparam logic [12:0] LAST_PIXEL = 13'd8191;
   localparam logic [12:0] FIRST_PUSH = 13'd14;
 
+  localparam logic [31:0] CRC_INITIAL    = 32'hFFFFFFFF;
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
+
   logic        rx_enabled;
   logic        sync_q;
   logic [7:0]  data_q;
@@ -31,6 +35,10 @@
   logic [63:0] even_next;
   logic [63:0] odd_next;
 
+  logic [31:0] crc_update;
+  logic [31:0] crc_sum;
+  logic [31:0] crc_held;
+
   // --------------------------------------------------------------------------
   // Pad capture
   // --------------------------------------------------------------------------
@@ -100,4 +108,39 @@
   assign push      = accept & (pixel[3:1] == 3'd7);
   assign push_data = {pixel == LAST_PIXEL, pixel == FIRST_PUSH, pixel[0] ? odd_next : even_next};
 
+  // --------------------------------------------------------------------------
+  // Frame CRC
+  // --------------------------------------------------------------------------
+
+  // Reflected byte update
+  function automatic logic [31:0] crc_next(logic [31:0] crc, logic [7:0] data);
+    logic [31:0] value;
+    value = crc ^ 32'(data);
+    for (int i = 0; i < 8; i++) begin
+      value = value[0] ? (value >> 1) ^ CRC_POLYNOMIAL : value >> 1;
+    end
+    return value;
+  endfunction
+
+  assign crc_update = crc_next(start ? CRC_INITIAL : crc_sum, data_q);
+
+  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
+    if (!beam_rst_n) begin
+      crc_sum <= '0;
+    end else if (accept) begin
+      crc_sum <= crc_update;
+    end
+  end
+
+  // The held result is kept out of the receiver reset. The clk side can take
+  // it in the cycle in which a CTRL reset begins, with the frame already
+  // counted, and a reset would then change the CRC that FRAME_CRC takes.
+  always_ff @(posedge beam_clk) begin
+    if (accept & (pixel == LAST_PIXEL)) begin
+      crc_held <= ~crc_update;
+    end
+  end
+
+  assign frame_crc = crc_held;
+
 endmodule
diff -ruN a/rtl/brambling_core.sv b/rtl/brambling_core.sv
--- a/rtl/brambling_core.sv
+++ b/rtl/brambling_core.sv
@@ -78,6 +78,7 @@
   logic [10:0]      duty_emitter;
   logic [9:0]       duty;
   logic             frame_done;
+  logic [31:0]      frame_crc;
   logic             sync_restart;
   logic             conflict_stall;
   logic             list_error;
@@ -189,6 +190,7 @@
     .list_error      (list_error),
     .frame_switch    (frame_switch),
     .frame_ready     (frame_ready),
+    .frame_crc       (frame_crc),
     .memory_access   (memory_access),
     .duty_valid      (duty_valid),
     .emitter_placed  (emitter_placed),
@@ -237,6 +239,7 @@
     .duty_emitter   (duty_emitter),
     .duty           (duty),
     .frame_done     (frame_done),
+    .frame_crc      (frame_crc),
     .sync_restart   (sync_restart),
     .conflict_stall (conflict_stall),
     .list_error     (list_error)
diff -ruN a/rtl/pixel_path.sv b/rtl/pixel_path.sv
--- a/rtl/pixel_path.sv
+++ b/rtl/pixel_path.sv
@@ -40,6 +40,7 @@
   output logic [10:0]       duty_emitter,
   output logic [9:0]        duty,
   output logic              frame_done,
+  output logic [31:0]       frame_crc,
   output logic              sync_restart,
   output logic              conflict_stall,
   output logic              list_error
@@ -90,6 +91,7 @@
     .beam_data      (beam_data),
     .push           (push),
     .push_data      (push_data),
+    .frame_crc      (frame_crc),
     .restart_toggle (restart_toggle)
   );
 
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -44,6 +44,7 @@
   input  logic             list_error,
   input  logic             frame_switch,
   input  logic             frame_ready,
+  input  logic [31:0]      frame_crc,
 
   input  logic [11:0]      memory_access,
   input  logic             duty_valid,
@@ -67,6 +68,7 @@
   localparam logic [5:0] ADDR_TIME       = 6'h09;
   localparam logic [5:0] ADDR_READY_TIME = 6'h0A;
   localparam logic [5:0] ADDR_SWITCHES   = 6'h0B;
+  localparam logic [5:0] ADDR_FRAME_CRC  = 6'h0C;
   localparam logic [5:0] ADDR_ZONE_TEMP  = 6'h10;
   localparam logic [5:0] ADDR_ACTIVITY   = 6'h20;
 
@@ -117,6 +119,7 @@
   logic [2:0]                   playback_reads;
   logic                         ready_time_clk;
   logic [31:0]                  ready_time;
+  logic [31:0]                  crc_value;
 
   // The gates are held open during reset. Gated flops then take their reset
   // values on a clock edge even when a simulation starts with reset low.
@@ -373,6 +376,17 @@
     assign event_count[i] = count;
   end
 
+  // The CRC crosses from beam_clk without a synchronizer. It was held on the
+  // beam_clk edge that pushed the frame's last word, and the frame is counted
+  // only after that word has passed the FIFO's synchronized write pointer.
+  always_ff @(posedge event_clk[0] or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      crc_value <= '0;
+    end else begin
+      crc_value <= frame_crc;
+    end
+  end
+
   for (genvar i = 0; i < ACTIVITY_COUNTERS; i++) begin : g_activity
     logic [31:0] count;
 
@@ -414,6 +428,7 @@
         ADDR_TIME:       register_value = time_now;
         ADDR_READY_TIME: register_value = ready_time;
         ADDR_SWITCHES:   register_value = 32'(event_count[5]);
+        ADDR_FRAME_CRC:  register_value = crc_value;
         default:         register_value = '0;
       endcase
       if (command_address[5:4] == ADDR_ZONE_TEMP[5:4]) begin
