diff -ruN a/tb/brambling_tb.sv b/tb/brambling_tb.sv
--- a/tb/brambling_tb.sv	2026-12-27 13:18:15.000000000 +0000
+++ b/tb/brambling_tb.sv	2026-12-27 13:29:53.453453030 +0000
@@ -24,6 +24,7 @@
   localparam int REG_TIME            = 'h09;
   localparam int REG_READY_TIME      = 'h0A;
   localparam int REG_SWITCHES        = 'h0B;
+  localparam int REG_FRAME_CRC       = 'h0C;
   localparam int REG_ZONE_TEMP       = 'h10;
   localparam int REG_ACCESS          = 'h20;
   localparam int REG_BUSY_LANES      = 'h2C;
@@ -55,12 +56,25 @@
   localparam int     HELD_RESETS     = 4;
   localparam int     SYNC_FILL       = 8;
   localparam longint DUTY_STEP       = 64'd1 << 26;
+  localparam int     RX_EN_PIXEL     = 4000;
+  localparam int     RESTART_PIXELS  = 1000;
+  localparam int     DISABLED_PIXELS = 300;
+  localparam int     AIM_LEAD        = 800;
+  localparam int     AIM_GUESS       = 8;
+  localparam int     AIM_LIMIT       = 10;
+  localparam int     RESET_AIM_FIRST = -6;
+  localparam int     RESET_AIM_LAST  = 10;
 
   localparam int  ERRORS_SHOWN    = 25;
   localparam int  READ_CYCLES     = 32;
   localparam int  CTRL_SWEEP      = 5;
   localparam real CTRL_SWEEP_STEP = 20.0;
 
+  localparam int        CRC_LEAD   = 64;
+  localparam int        COUNT_SPAN = 16;
+  localparam int        NO_HOLD    = 32'h7FFF_FFFF;
+  localparam bit [31:0] CRC_CHECK  = 32'hCBF4_3926;
+
   // ==========================================================================
   // Chip under test
   // ==========================================================================
@@ -393,7 +407,7 @@
     if (address >= REG_ZONE_TEMP && address < REG_ZONE_TEMP + ZONES) begin
       return 64'(temps_copy[address - REG_ZONE_TEMP][7:0]);
     end
-    if ((address >= 'h0C && address < REG_ZONE_TEMP) || address > REG_BUSY_PLAYBACK) begin
+    if ((address > REG_FRAME_CRC && address < REG_ZONE_TEMP) || address > REG_BUSY_PLAYBACK) begin
       return '0;
     end
     return 'x;
@@ -701,6 +715,13 @@
   longint list_errors_expected;
   bit     counters_exact;
 
+  // FRAME_CRC after each completion since rst_n, entry 0 being the reset
+  // value. A reset in test mode leaves it unknown, because the open register
+  // gates may load the held result there.
+  logic [31:0] crc_after [$];
+  longint      crc_pixel_time [$];
+  int          crc_walk [$];
+
   function automatic void frame_completed();
     walk_record record;
 
@@ -712,6 +733,9 @@
     record.model.compute(completed_image, lists_copy, gains_copy, temps_copy, cap_copy);
     walks.push_back(record);
     frames_completed++;
+    crc_after.push_back(record.model.crc);
+    crc_pixel_time.push_back(core_time);
+    crc_walk.push_back(record.number);
   endfunction
 
   // READY_TIME is read once the latency limit has passed for each walk in turn
@@ -817,6 +841,175 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Frame CRC
+  // --------------------------------------------------------------------------
+
+  int          crc_seen;
+  int          crc_hold_from;
+  int          crc_pairs;
+  int          crc_repeats;
+  int          crc_frames_read;
+  bit          frames_known;
+
+  function automatic void reset_crc();
+    crc_after.delete();
+    crc_pixel_time.delete();
+    crc_walk.delete();
+    crc_after.push_back(test_mode ? 32'hx : 32'h0);
+    crc_seen     = 0;
+    frames_known = !test_mode;
+  endfunction
+
+  // completions that a read performed between TIME `first` and `last` must
+  // see counted (low) and may see counted (high)
+  function automatic void counted_range(longint first, longint last, output int low, output int high);
+    low  = 0;
+    high = 0;
+    foreach (crc_pixel_time[i]) begin
+      low  += int'(crc_pixel_time[i] + COUNT_SPAN < first);
+      high += int'(crc_pixel_time[i] < last);
+    end
+  endfunction
+
+  function automatic bit crc_within(bit [63:0] value, int low, int high);
+    if (value[63:32] != 0) begin
+      return 1'b0;
+    end
+    for (int k = low; k <= high; k++) begin
+      if ($isunknown(crc_after[k]) || value[31:0] == crc_after[k]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // FRAME_CRC of completion `count` seen by the host
+  function automatic void crc_observed(int count, string when);
+    if (count > crc_seen + 1) begin
+      fail($sformatf("bench timing: FRAME_CRC of completion %0d since rst_n was never read (%s)", crc_seen + 1,
+                     when));
+    end
+    if (count > crc_seen) begin
+      crc_frames_read += count - crc_seen;
+      crc_seen         = count;
+    end
+  endfunction
+
+  // FRAMES, FRAME_CRC and FRAMES again, repeated once when the two counts
+  // differ. Each read must also agree with the completions its TIME allows.
+  task automatic check_frame_crc(string when);
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      bit [63:0] value [3];
+      longint    first [3];
+      longint    last [3];
+      int        low [3];
+      int        high [3];
+      int        epoch;
+      int        count;
+
+      epoch = reset_epoch;
+      spi_acquire();
+      for (int i = 0; i < 3; i++) begin
+        spi_transfer(1, SPACE_REGS, (i == 1) ? REG_FRAME_CRC : REG_FRAMES, 1);
+        value[i] = spi_data[0];
+        first[i] = spi_request_time;
+        last[i]  = spi_data_time;
+      end
+      spi_release();
+      if (epoch != reset_epoch) begin
+        return;
+      end
+
+      for (int i = 0; i < 3; i++) begin
+        counted_range(first[i], last[i], low[i], high[i]);
+      end
+      if (!crc_within(value[1], low[1], high[1])) begin
+        fail($sformatf("FRAME_CRC %s: read 0x%0h at TIME %0d, expected 0x%0h (completion %0d since rst_n)", when,
+                       value[1], first[1], crc_after[high[1]], high[1]));
+      end
+      if (frames_known && (value[0] < 64'(low[0]) || value[0] > 64'(high[0])
+                           || value[2] < 64'(low[2]) || value[2] > 64'(high[2]))) begin
+        fail($sformatf("FRAMES %s: read %0d and %0d, %0d to %0d frames completed", when, value[0], value[2],
+                       low[0], high[2]));
+      end
+
+      // equal counts name the frame of the CRC
+      if (value[0] == value[2]) begin
+        count = frames_known ? int'(value[0]) : (low[1] == high[1]) ? low[1] : -1;
+        if (count >= 0 && count <= frames_completed) begin
+          if (!$isunknown(crc_after[count]) && value[1] != 64'(crc_after[count])) begin
+            fail($sformatf("FRAME_CRC %s: read 0x%0h between FRAMES reads of %0d, frame %0d gives 0x%0h", when,
+                           value[1], value[0], count, crc_after[count]));
+          end
+          crc_observed(count, when);
+        end
+        crc_pairs++;
+        return;
+      end
+      crc_repeats++;
+    end
+    fail($sformatf("FRAMES changed within both FRAME_CRC pairs %s", when));
+  endtask
+
+  // the model's CRC over "123456789" against the check value of the standard
+  function automatic void check_crc_model();
+    string     text;
+    bit [31:0] crc;
+
+    text = "123456789";
+    crc  = CRC_INIT;
+    for (int i = 0; i < text.len(); i++) begin
+      crc = crc_byte(crc, text[i]);
+    end
+    if ((crc ^ CRC_FINAL) != CRC_CHECK) begin
+      fail($sformatf("model: CRC of \"123456789\" is 0x%0h, not 0x%0h", crc ^ CRC_FINAL, CRC_CHECK));
+    end
+  endfunction
+
+  // Each completion is read back once the count has settled, unless a test
+  // holds it to keep the host quiet; the test then reads it itself.
+  function automatic bit crc_due();
+    int last;
+
+    last = frames_completed;
+    if (last <= crc_seen || test_mode || crc_walk[last - 1] >= crc_hold_from) begin
+      return 1'b0;
+    end
+    return core_time >= crc_pixel_time[last - 1] + CRC_LEAD;
+  endfunction
+
+  initial begin
+    forever begin
+      #1us;
+      if (crc_due()) begin
+        check_frame_crc($sformatf("after walk %0d", crc_walk[frames_completed - 1]));
+      end
+    end
+  end
+
+  // FRAME_CRC as soon as the host can read it after a reset ends. An rst_n
+  // read starts as rst_n rises, and a read after a CTRL reset as the write
+  // that cleared the bit ends, because a read cannot share that transfer.
+  task automatic check_crc_after_reset(string name);
+    bit [63:0] value;
+    longint    released;
+    longint    requested;
+    longint    requested_time;
+
+    released = cycle_count;
+    spi_acquire();
+    spi_transfer(1, SPACE_REGS, REG_FRAME_CRC, 1, -1, 1);
+    value          = spi_data[0];
+    requested      = spi_request_cycle;
+    requested_time = spi_request_time;
+    spi_release();
+    expect_equal({"FRAME_CRC first read after ", name}, value, 64'(crc_after[frames_completed]));
+    crc_observed(frames_completed, {"after ", name});
+    note($sformatf("first FRAME_CRC read after %s requested %0d cycles after its release, at TIME %0d", name,
+                   requested - released, requested_time));
+  endtask
+
   // ==========================================================================
   // Driver link
   // ==========================================================================
@@ -1183,8 +1376,12 @@
         fail($sformatf("bench timing: rst_n while walk %0d may be ready but is not resolved", i));
       end
     end
+    if (frames_completed > crc_seen && !test_mode) begin
+      fail("bench timing: rst_n before FRAME_CRC of the last completed frame was read");
+    end
     rst_n = 1'b0;
     reset_epoch++;
+    reset_crc();
     foreach (walks[i]) begin
       if (!walks[i].resolved) begin
         walks[i].aborted     = 1'b1;
@@ -1216,8 +1413,8 @@
   // --------------------------------------------------------------------------
 
   task automatic check_reset_values(string when);
-    block_read(SPACE_REGS, REG_ID, REG_SWITCHES + 1);
-    for (int address = 0; address <= REG_SWITCHES; address++) begin
+    block_read(SPACE_REGS, REG_ID, REG_FRAME_CRC + 1);
+    for (int address = 0; address <= REG_FRAME_CRC; address++) begin
       if (address != REG_TIME) begin
         expect_equal($sformatf("register 0x%0h %s", address, when), stage[address],
                      (address == REG_ID) ? ID_VALUE : (address == REG_CAP) ? 64'(CAP_MIN) : 64'd0);
@@ -1428,6 +1625,19 @@
     end
   end
 
+  // chip-select spans of the host while completions are traced
+  realtime spi_span_from [$];
+  realtime spi_span_to [$];
+
+  always @(spi_cs_n) begin
+    if (completions_on && !spi_cs_n) begin
+      spi_span_from.push_back($realtime);
+      spi_span_to.push_back(0);
+    end else if (completions_on && spi_span_to.size() > 0) begin
+      spi_span_to[spi_span_to.size() - 1] = $realtime;
+    end
+  end
+
   function automatic bit completion_within(longint first, longint last);
     foreach (completion_time[i]) begin
       if (completion_time[i] >= first && completion_time[i] <= last) begin
@@ -1559,6 +1769,9 @@
     int     flips;
     real    best;
 
+    // FRAME_CRC of the walks on either side of the window is read here, after
+    // each burst, so that the host is quiet over the window
+    crc_hold_from = number - 1;
     wait_walks(number);
     wait_resolved(number - 2);
     time_to_cycle = walks[number - 1].last_pixel_cycle - walks[number - 1].last_pixel_time;
@@ -1579,6 +1792,7 @@
     end
     activity_burst(start_before, activity_before, read_before);
     burst_end_before = core_time;
+    check_frame_crc($sformatf("after walk %0d, before the window", number - 1));
 
     // after the window, a whole number of slots later
     wait_walks(number + 1);
@@ -1596,6 +1810,8 @@
     end
     activity_burst(start_after, activity_after, read_after);
     burst_start_after = start_after;
+    check_frame_crc($sformatf("after walk %0d, after the window", number));
+    crc_hold_from = NO_HOLD;
 
     // frame played over both bursts, from the link once it has passed them
     wait_resolved(number);
@@ -1712,6 +1928,12 @@
 
     // clk edge of window_start, plus half a period so that no edge is near
     from_ns = (anchor_ns / 1ns) + (real'(window_start - anchor_time) + 0.5) * clk_period_ns;
+    foreach (spi_span_from[i]) begin
+      if (spi_span_from[i] / 1ns < from_ns + real'(window_end - window_start) * clk_period_ns
+          && (spi_span_to[i] == 0 || spi_span_to[i] / 1ns > from_ns)) begin
+        fail($sformatf("bench timing: an SPI transfer from %0.1f ns runs in the window", spi_span_from[i] / 1ns));
+      end
+    end
     $display("FIGURE frame_latency_cycles %0d", latency_max);
     $display("FIGURE virus_from_ns %0d", longint'(from_ns));
     $display("FIGURE virus_to_ns %0d", longint'(from_ns + real'(window_end - window_start) * clk_period_ns));
@@ -1915,7 +2137,7 @@
     pulse_rst_n();
 
     // registers after reset, one at a time
-    for (int address = 0; address <= REG_SWITCHES; address++) begin
+    for (int address = 0; address <= REG_FRAME_CRC; address++) begin
       if (address != REG_TIME) begin
         reg_read(address, value);
         expect_equal($sformatf("register 0x%0h after reset", address), value,
@@ -1932,10 +2154,12 @@
     check_time_burst(2);
     reg_write(REG_CTRL, CTRL_RX_EN);
     image_random(images[0], 41, 0, 255);
+    crc_hold_from = 0;
     beam_send(0, "spi 1");
     wait_walks(1);
     wait_until_cycle(walks[0].last_pixel_cycle + 100);
     check_status(5'b11100, 5'b10000, "during the first walk");
+    crc_hold_from = NO_HOLD;
     beam_idle(16);
     wait_resolved(0);
     wait_playing(0);
@@ -2007,7 +2231,7 @@
     reg_write(REG_CTRL, CTRL_RX_EN);
 
     // read-only registers ignore writes
-    for (int address = 0; address <= REG_SWITCHES; address++) begin
+    for (int address = 0; address <= REG_FRAME_CRC; address++) begin
       if (address != REG_CTRL && address != REG_CAP) begin
         spi_acquire();
         spi_data[0] = '1;
@@ -2017,6 +2241,7 @@
     end
     reg_check(REG_ID, "ID after a write");
     check_counters("after writes to read-only registers");
+    check_frame_crc("after writes to read-only registers");
     check_time_read();
 
     // undefined addresses read 0 and alias nothing
@@ -2028,7 +2253,8 @@
     spi_cut_write('h102, 64'd100, -1);
     spi_cut_write('h8001, 64'h6, -1);
     spi_cut_write('hFFFF, 64'h5, -1);
-    block_check(SPACE_REGS, 'h0C, 4, "undefined register");
+    block_check(SPACE_REGS, REG_FRAME_CRC + 1, 3, "undefined register");
+    check_frame_crc("after a write to its address");
     block_check(SPACE_REGS, REG_BUSY_PLAYBACK + 1, 4, "undefined register");
     block_check(SPACE_REGS, 'h102, 1, "undefined register");
     block_check(SPACE_REGS, 'hFFFF, 1, "undefined register");
@@ -2187,6 +2413,7 @@
       end else begin
         pulse_rst_n();
       end
+      check_crc_after_reset("rst_n in mid-frame");
 
       // first accesses after the reset
       reg_write(REG_CTRL, CTRL_RX_EN);
@@ -2231,6 +2458,7 @@
         spi_transfer(0, SPACE_REGS, REG_CTRL, 1, -1, 1);
         note_write(SPACE_REGS, REG_CTRL, spi_data[0]);
         spi_release();
+        check_crc_after_reset({name, " in mid-frame"});
         beam_cut();
         frame_after_reset((offset + 1) % 3, $sformatf("after %s sweep %0d", name, offset));
         check_frame_plays($sformatf("%s %0.0f ns around a word edge", name,
@@ -2257,6 +2485,7 @@
       end
       number = walks.size();
       reg_read(REG_READY_TIME, ready_before);
+      crc_hold_from = number;
       beam_post(1 + kind % 2, "walked");
       beam_post(kind % 2, "cut mid-frame", PIXELS, 0);
       wait_walks(number + 1);
@@ -2264,7 +2493,11 @@
       if ((bits & CTRL_CORE_RESET) != 0) begin
         abort_walk(number);
       end
+
+      // FRAME_CRC keeps the walked frame's CRC through the reset
       pulse_ctrl(bits);
+      check_crc_after_reset({name, " in mid-traffic"});
+      crc_hold_from = NO_HOLD;
       beam_cut();
       frame_after_reset(2, $sformatf("after mid-traffic reset %0d", kind));
       if ((bits & CTRL_CORE_RESET) != 0) begin
@@ -2349,6 +2582,7 @@
     wait_resolved(0);
     wait_playing(0);
 
+    crc_hold_from = 1;
     beam_post(1, "late windows dark, cap W");
     wait_walks(2);
     wait_until_cycle(walks[1].last_pixel_cycle + 300);
@@ -2356,6 +2590,7 @@
     if (cycle_count > walks[1].last_pixel_cycle + table_walk_cycles) begin
       fail("bench timing: the cap write did not land inside the walk");
     end
+    crc_hold_from = NO_HOLD;
     wait_resolved(1);
     if (walks[1].model.cap != CAP_MIN) begin
       fail("bench: the walk during the cap write must use the old cap");
@@ -2398,6 +2633,235 @@
   // Test: conflicts
   // ==========================================================================
 
+  // --------------------------------------------------------------------------
+  // Reads aimed at a completion
+  // --------------------------------------------------------------------------
+
+  // With beam_clk at exactly twice the clk period and on its edges, a frame is
+  // counted a fixed number of cycles after the clk edge of its last pixel.
+  int aim_lag;
+  int count_cycle;
+
+  // returns on the clk edge that starts TIME `start`
+  task automatic wait_time_edge(longint start);
+    longint now;
+
+    if (start - core_time > 4) begin
+      wait_cycles(start - core_time - 3);
+    end
+    @(posedge clk);
+    #1ns;
+    now = core_time;
+    if (start <= now) begin
+      fail($sformatf("bench timing: a read aimed from TIME %0d starts late", start));
+      return;
+    end
+    #(real'(start - now) * clk_period_ns * 1ns - 1ns);
+  endtask
+
+  // TIME from the chip select of a read to the cycle that performs it
+  task automatic measure_aim_lag();
+    longint start;
+
+    spi_acquire();
+    start = core_time + 20;
+    wait_time_edge(start);
+    spi_transfer(1, SPACE_REGS, REG_TIME, 1, -1, 1);
+    aim_lag = int'(longint'(spi_data[0][31:0]) - start);
+    spi_release();
+  endtask
+
+  // posts a frame of image `which` and returns AIM_LEAD pixels before its end
+  // with the TIME of its last pixel
+  task automatic post_aimed(int which, string label, output longint last_pixel);
+    beam_post(which, label);
+    wait_pixel_edge(PIXELS - 1 - AIM_LEAD);
+    #1ns;
+    last_pixel = core_time + longint'(real'(AIM_LEAD) * beam_period_ns / clk_period_ns);
+  endtask
+
+  // A frame of image `which` with FRAMES performed `offset` cycles after its
+  // last pixel, or FRAME_CRC performed there between two FRAMES reads
+  task automatic aimed_frame(int which, bit pair, int offset, output bit [63:0] value [3]);
+    longint last_pixel;
+    longint start;
+    int     number;
+
+    number = walks.size();
+    post_aimed(which, $sformatf("aimed at %0d cycles after the last pixel", offset), last_pixel);
+    start = last_pixel + offset - aim_lag;
+    if (pair) begin
+      start -= longint'((96.0 * 100.0 + 150.0) / clk_period_ns);
+    end
+    spi_acquire();
+    wait_time_edge(start);
+    value = '{default: '0};
+    for (int i = 0; i < (pair ? 3 : 1); i++) begin
+      spi_transfer(1, SPACE_REGS, (pair && i == 1) ? REG_FRAME_CRC : REG_FRAMES, 1, -1, 1);
+      value[i] = spi_data[0];
+    end
+    spi_release();
+    wait_walks(number + 1);
+  endtask
+
+  // FRAMES is probed on successive frames until the cycle in which it counts
+  // is known, starting near the count delay of the receiver path. FRAME_CRC
+  // is then read in that cycle and in the next.
+  task automatic check_crc_at_completion();
+    bit [63:0] value [3];
+    int        frames;
+    int        low;
+    int        high;
+    int        probe;
+
+    measure_aim_lag();
+    low    = -1;
+    high   = COUNT_SPAN;
+    probe  = AIM_GUESS;
+    frames = 0;
+    while (high - low > 1 && frames < AIM_LIMIT) begin
+      aimed_frame(frames % 3, 0, probe, value);
+      if (value[0] == 64'(frames_completed - 1)) begin
+        low = probe;
+      end else if (value[0] == 64'(frames_completed)) begin
+        high = probe;
+      end else begin
+        fail($sformatf("FRAMES read %0d cycles after the last pixel is %0d, expected %0d or %0d", probe, value[0],
+                       frames_completed - 1, frames_completed));
+      end
+      frames++;
+      probe = (frames == 1) ? ((probe == low) ? probe + 1 : probe - 1) : (low + high) / 2;
+    end
+    if (high - low != 1 || high == COUNT_SPAN || low < 0) begin
+      fail($sformatf("FRAMES does not count a frame within %0d cycles of its last pixel (%0d to %0d)", COUNT_SPAN,
+                     low, high));
+      low = 0;
+    end
+    note($sformatf("FRAMES counts a frame in the cycle %0d after its last pixel, read lag %0d cycles", low, aim_lag));
+    count_cycle = low;
+
+    // FRAME_CRC in the cycle in which FRAMES counts, then in the next
+    crc_hold_from = walks.size();
+    for (int step = 0; step < 2; step++) begin
+      aimed_frame(frames % 3, 1, low + step, value);
+      expect_equal($sformatf("FRAMES ahead of FRAME_CRC aimed %0d cycles after the last pixel", low + step),
+                   value[0], 64'(frames_completed - 1));
+      expect_equal($sformatf("FRAME_CRC aimed %0d cycles after the last pixel", low + step), value[1],
+                   64'(crc_after[frames_completed - 1 + step]));
+      expect_equal($sformatf("FRAMES after FRAME_CRC aimed %0d cycles after the last pixel", low + step),
+                   value[2], 64'(frames_completed));
+      check_frame_crc("after a pair split by a completion");
+      frames++;
+    end
+    crc_hold_from = NO_HOLD;
+    beam_idle(16);
+    wait_resolved(walks.size() - 1);
+  endtask
+
+  // A frame of image `which` with CTRL `bits` set by a write performed
+  // `offset` cycles after its last pixel and cleared by the next write. A write
+  // is performed 64 data bits later in its transfer than a read.
+  task automatic aimed_reset(int which, bit [63:0] bits, int offset);
+    longint last_pixel;
+    longint start;
+    int     number;
+
+    number = walks.size();
+    post_aimed(which, $sformatf("reset aimed at %0d cycles after the last pixel", offset), last_pixel);
+    start = last_pixel + offset - aim_lag - longint'(64.0 * 100.0 / clk_period_ns);
+    spi_acquire();
+    wait_time_edge(start);
+    spi_data[0] = 64'(ctrl_copy) | bits;
+    spi_transfer(0, SPACE_REGS, REG_CTRL, 1, -1, 1);
+    note_write(SPACE_REGS, REG_CTRL, spi_data[0]);
+    spi_data[0] = 64'(ctrl_copy) & ~bits;
+    spi_transfer(0, SPACE_REGS, REG_CTRL, 1, -1, 1);
+    note_write(SPACE_REGS, REG_CTRL, spi_data[0]);
+    spi_release();
+    wait_walks(number + 1);
+  endtask
+
+  // The sweep runs from late to early writes, so that each counted frame is
+  // also the first frame after the previous reset. A lost frame is followed
+  // by a full frame of its own instead.
+  task automatic check_reset_at_completion();
+    bit [63:0] frames;
+    bit [63:0] crc;
+    int        number;
+    int        kept;
+    int        last_counted;
+    bit        counted;
+
+    for (int kind = 0; kind < 2; kind++) begin
+      bit [63:0] bits;
+      string     name;
+
+      bits = (kind == 0) ? CTRL_RX_RESET : CTRL_CORE_RESET;
+      name = "CORE_RESET";
+      if (kind == 0) begin
+        name = "RX_RESET";
+      end
+      last_counted = RESET_AIM_LAST + 1;
+      for (int offset = RESET_AIM_LAST; offset >= RESET_AIM_FIRST; offset--) begin
+        string when;
+
+        when          = $sformatf("after %s aimed %0d cycles from the count", name, offset);
+        number        = walks.size();
+        crc_hold_from = number;
+        aimed_reset(number % 3, bits, count_cycle + offset);
+        reg_read(REG_FRAMES, frames);
+        reg_read(REG_FRAME_CRC, crc);
+
+        // both registers loaded or neither
+        counted = (frames == 64'(frames_completed % 65536));
+        kept    = counted ? frames_completed : frames_completed - 1;
+        if (!counted && frames != 64'(kept % 65536)) begin
+          fail($sformatf("FRAMES %s: read %0d, expected %0d or %0d", when, frames, kept, frames_completed));
+        end
+        if (crc != 64'(crc_after[kept])) begin
+          fail($sformatf("FRAME_CRC %s: read 0x%0h with FRAMES %0d, expected 0x%0h of the %s frame", when, crc,
+                         frames, crc_after[kept], counted ? "aimed" : "previous"));
+        end
+
+        // a lost frame is neither counted nor walked
+        if (!counted) begin
+          walks[number].lost = 1'b1;
+          frames_completed--;
+          void'(crc_after.pop_back());
+          void'(crc_pixel_time.pop_back());
+          void'(crc_walk.pop_back());
+        end
+        if (!counted || (bits & CTRL_CORE_RESET) != 0) begin
+          abort_walk(number);
+        end
+        crc_observed(frames_completed, when);
+
+        // lost only for early writes
+        if (counted && last_counted != offset + 1) begin
+          fail($sformatf("frame counted %s, but lost at %0d cycles", when, last_counted - 1));
+        end else if (counted) begin
+          last_counted = offset;
+        end else if (offset >= 0) begin
+          fail($sformatf("frame lost %s, after FRAMES counted it", when));
+        end
+
+        // full frame after a sync
+        if (!counted || (kind == 1 && offset == RESET_AIM_FIRST)) begin
+          frame_after_reset((number + 1) % 3, {"after ", name, " aimed at the count"});
+          reg_read(REG_FRAMES, frames);
+          reg_read(REG_FRAME_CRC, crc);
+          expect_equal({"FRAMES of the next frame ", when}, frames, 64'(frames_completed % 65536));
+          expect_equal({"FRAME_CRC of the next frame ", when}, crc, 64'(crc_after[frames_completed]));
+          crc_observed(frames_completed, when);
+        end
+        crc_hold_from = NO_HOLD;
+      end
+      note($sformatf("%s aimed from %0d to %0d cycles around the count finds the frame counted from %0d cycles",
+                     name, RESET_AIM_FIRST, RESET_AIM_LAST, last_counted));
+    end
+    wait_resolved(walks.size() - 1);
+  endtask
+
   task automatic test_conflicts();
     gains_basic(7);
     bring_up("conflicts");
@@ -2432,6 +2896,11 @@
     check_counters("after the format error");
     wait_playing(2);
     wait_playing_windows(8);
+
+    check_crc_at_completion();
+    check_counters("after the aimed frames");
+    check_reset_at_completion();
+    check_counters("after the resets aimed at the count");
   endtask
 
   // ==========================================================================
@@ -2440,6 +2909,8 @@
 
   task automatic test_sync();
     bit [63:0] restarts;
+    bit [63:0] value;
+    int        number;
 
     gains_basic(9);
     pulse_rst_n();
@@ -2488,6 +2959,33 @@
     check_counters("after a sync train");
     wait_playing(2);
     wait_playing_windows(8);
+
+    // Directed frame restarting a frame of another image, with RX_EN cleared
+    // in its middle. It must complete and the frame sent next must not start.
+    // Had that frame started, the sync sent after RX_EN is set again would
+    // count as a restart.
+    image_directed(images[1]);
+    number = walks.size();
+    beam_post(2, "restarted ahead of the directed frame", RESTART_PIXELS, 0);
+    beam_post(1, "directed frame after a restart, RX_EN cleared in it");
+    wait_pixel_edge(RX_EN_PIXEL);
+    reg_write(REG_CTRL, 64'd0);
+    beam_send(3, "receiver disabled", DISABLED_PIXELS, 0);
+    beam_idle(16);
+    if (walks[number].model.crc != DIRECTED_CRC) begin
+      fail($sformatf("model: CRC of the directed frame is 0x%0h, not 0x%0h", walks[number].model.crc, DIRECTED_CRC));
+    end
+    check_frame_crc("after a frame sent with RX_EN cleared");
+    reg_read(REG_FRAME_CRC, value);
+    expect_equal("FRAME_CRC of the directed frame", value, 64'(DIRECTED_CRC));
+
+    reg_write(REG_CTRL, CTRL_RX_EN);
+    beam_send(0, "sync after RX_EN is set again", 16, 0);
+    beam_idle(16);
+    reg_read(REG_SYNC_RESTARTS, restarts);
+    expect_equal("SYNC_RESTARTS after the directed frame", restarts, 64'(4 + SYNC_TRAIN));
+    check_counters("after the directed frame");
+    wait_resolved(number);
   endtask
 
   // ==========================================================================
@@ -2600,6 +3098,11 @@
     spi_mosi     = 1'b0;
     test_mode    = on;
     beam_running = !on;
+
+    // the register gates are open in test mode, so FRAMES counts clk cycles
+    if (on) begin
+      frames_known = 1'b0;
+    end
   endtask
 
   // Shift scrambles every flop of a netlist and drives drv_data from the
@@ -2772,7 +3275,12 @@
     config_write_cycle = -1000;
     first_unresolved   = 0;
     counters_exact     = 1'b1;
+    crc_hold_from      = NO_HOLD;
+    crc_pairs          = 0;
+    crc_repeats        = 0;
+    crc_frames_read    = 0;
     reset_link(0);
+    reset_crc();
 
     known         = 1'b1;
     limit         = 60ms;
@@ -2806,7 +3314,13 @@
     fork
       watchdog(limit);
     join_none
+    check_crc_model();
     run_test();
+    if (frames_completed > crc_seen && !test_mode) begin
+      check_frame_crc("at the end of the run");
+    end
+    note($sformatf("FRAME_CRC read for %0d of %0d completed frames, %0d pairs and %0d repeats",
+                   crc_frames_read, walks.size(), crc_pairs, crc_repeats));
 
     // let the link checker catch up with the last resolved walk
     wait_us(2.0);
diff -ruN a/tb/brambling_tb_pkg.sv b/tb/brambling_tb_pkg.sv
--- a/tb/brambling_tb_pkg.sv	2026-12-27 13:18:15.000000000 +0000
+++ b/tb/brambling_tb_pkg.sv	2026-12-27 13:29:56.453640678 +0000
@@ -51,6 +51,17 @@
     end
   endfunction
 
+  // Directed frame: pixel p holds (7p + p div 256) mod 256. DIRECTED_CRC was
+  // computed once in Python as zlib.crc32 of these 8,192 bytes, pixel 0 first:
+  // zlib.crc32(bytes((7 * p + p // 256) % 256 for p in range(8192))).
+  localparam bit [31:0] DIRECTED_CRC = 32'h6F8A_E152;
+
+  function automatic void image_directed(ref image_t image);
+    foreach (image[p]) begin
+      image[p] = 8'(7 * p + p / 256);
+    end
+  endfunction
+
   // low-beam pattern: hot spot below the cut-off line, falling towards the edges
   function automatic void image_beam(ref image_t image, input int unsigned seed);
     foreach (image[p]) begin
@@ -102,6 +113,7 @@
     longint     ready_time;
     bit         resolved;
     bit         aborted;
+    bit         lost;
     frame_model model;
 
     function new(int index, string name, longint cycle, longint time_stamp);
@@ -113,6 +125,7 @@
       ready_time       = NEVER;
       resolved         = 0;
       aborted          = 0;
+      lost             = 0;
       model            = new();
     endfunction
 
@@ -196,8 +209,11 @@
     function void start_walk();
       int target;
 
-      target          = (playing < 0) ? 0 : 1 - playing;
-      content[target] = next_walk;
+      // a frame lost before its walk writes no event frame
+      target = (playing < 0) ? 0 : 1 - playing;
+      if (!walks[next_walk].lost) begin
+        content[target] = next_walk;
+      end
       next_walk++;
     endfunction
 
