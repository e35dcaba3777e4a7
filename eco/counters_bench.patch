diff -ruN a/tb/brambling_tb.sv b/tb/brambling_tb.sv
--- a/tb/brambling_tb.sv
+++ b/tb/brambling_tb.sv
@@ -828,11 +828,11 @@
     reg_read(REG_CONFLICT_STALLS, stalls);
     reg_read(REG_DARK, dark);
     reg_read(REG_LIST_ERRORS, list_errors);
-    expect_equal({"FRAMES ", when}, frames, 64'(frames_completed % 65536));
+    expect_equal({"FRAMES ", when}, frames, 64'(counter_read(frames_completed, 0)));
     if (counters_exact) begin
-      expect_equal({"CONFLICT_STALLS ", when}, stalls, 64'(stalls_expected % 65536));
-      expect_equal({"DARK ", when}, dark, 64'(dark_expected % 65536));
-      expect_equal({"LIST_ERRORS ", when}, list_errors, 64'(list_errors_expected % 65536));
+      expect_equal({"CONFLICT_STALLS ", when}, stalls, 64'(counter_read(stalls_expected, 0)));
+      expect_equal({"DARK ", when}, dark, 64'(counter_read(dark_expected, 0)));
+      expect_equal({"LIST_ERRORS ", when}, list_errors, 64'(counter_read(list_errors_expected, 1)));
     end else begin
       stalls_expected      = longint'(stalls);
       dark_expected        = longint'(dark);
@@ -3208,6 +3208,281 @@
   endtask
 
   // ==========================================================================
+  // Test: counters
+  // ==========================================================================
+
+  localparam int  PARTIAL_PIXELS   = 100;
+  localparam int  ANCHOR_PIXEL     = 200;
+  localparam int  OPEN_CYCLES      = 1000;
+
+  // in command, address, dummy byte and both data words
+  localparam int  COUNTER_CUTS [5] = '{5, 20, 28, 60, 130};
+
+  // The error walks run with clk at 40 ns. The counts do not depend on the
+  // clock rate, a frame then costs a quarter of the cycles, and a register
+  // read is still served within the dummy byte.
+  localparam real WALK_CLK_NS = 40.0;
+
+  longint restarts_sent;
+
+  // Every word reads four rows of bank 0, three stall cycles. An error word
+  // sets the end bits of one to three lanes, a different set in each group.
+  function automatic bit [63:0] error_word(int group, bit error);
+    bit [63:0] word;
+    bit [3:0]  ends;
+
+    ends = error ? 4'(1 + group % 14) : 4'hF;
+    for (int lane = 0; lane < 4; lane++) begin
+      word[16*lane +: 16] = {ends[lane], 7'(32 + 8 * lane), 4'(2 * lane), 4'h0};
+    end
+    return word;
+  endfunction
+
+  // one word a group, errors first
+  task automatic load_error_table(int errors);
+    bit [63:0] wanted [GROUPS + 1];
+    int        first;
+    int        last;
+
+    first = -1;
+    last  = -1;
+    for (int address = 0; address <= GROUPS; address++) begin
+      wanted[address] = (address < GROUPS) ? error_word(address, address < errors) : GUARD_WORD;
+      if (!list_written[address] || lists_copy[address] != wanted[address]) begin
+        first = (first < 0) ? address : first;
+        last  = address;
+      end
+    end
+    if (first < 0) begin
+      return;
+    end
+
+    for (int i = 0; i <= last - first; i++) begin
+      stage[i] = wanted[first + i];
+    end
+    load_clock(1);
+    block_write(SPACE_LIST, first, last - first + 1);
+    load_clock(0);
+    note($sformatf("error table: %0d of %0d groups in error, words %0d to %0d written", errors, GROUPS, first,
+                   last));
+  endtask
+
+  // beam_clk restarts on the new clk edge grid
+  task automatic walk_clock(real period);
+    beam_running  = 1'b0;
+    clk_period_ns = period;
+    wait_cycles(2);
+
+    beam_running = 1'b1;
+    wait_cycles(2);
+  endtask
+
+  task automatic error_walks(int count, string label);
+    walk_clock(WALK_CLK_NS);
+    for (int i = 0; i < count; i++) begin
+      beam_post((walks.size() + i) % 2, (count == 1) ? label : $sformatf("%s %0d", label, i));
+    end
+    beam_follow(beam_posted);
+    beam_idle(16);
+    wait_resolved(walks.size() - 1);
+    walk_clock(run_clk_ns);
+  endtask
+
+  // saturating counters against the model
+  task automatic check_saturating(string when);
+    bit [63:0] restarts;
+    bit [63:0] list_errors;
+
+    reg_read(REG_SYNC_RESTARTS, restarts);
+    reg_read(REG_LIST_ERRORS, list_errors);
+    expect_equal($sformatf("SYNC_RESTARTS %s (%0d restarts)", when, restarts_sent), restarts,
+                 64'(counter_read(restarts_sent, 1)));
+    expect_equal($sformatf("LIST_ERRORS %s (%0d errors)", when, list_errors_expected), list_errors,
+                 64'(counter_read(list_errors_expected, 1)));
+  endtask
+
+  // A restart after pixels without sync, with SYNC_RESTARTS performed
+  // `offset` cycles after the clk edge that samples the restarting sync
+  task automatic aimed_restart(int offset, output bit [63:0] value);
+    longint restart;
+
+    beam_post(2, "pixels ahead of an aimed restart", ANCHOR_PIXEL + AIM_LEAD, 0, 0, 0);
+    beam_post(2, "aimed restart", PARTIAL_PIXELS, 0);
+    wait_pixel_edge(ANCHOR_PIXEL);
+    #1ns;
+    restart = core_time + longint'(real'(AIM_LEAD) * beam_period_ns / clk_period_ns);
+    spi_acquire();
+    wait_time_edge(restart + offset - aim_lag);
+    spi_transfer(1, SPACE_REGS, REG_SYNC_RESTARTS, 1, -1, 1);
+    value = spi_data[0];
+    spi_release();
+    beam_follow(beam_posted);
+  endtask
+
+  task automatic test_counters();
+    bit [63:0] value;
+    int        number;
+    int        opened;
+    int        low;
+    int        high;
+    int        probe;
+    int        tries;
+
+    gains_basic(15);
+    pulse_rst_n();
+    load_gains(gain_stage);
+    load_error_table(GROUPS);
+    image_random(images[0], 121, 0, 255);
+    image_random(images[1], 122, 0, 255);
+    image_random(images[2], 123, 0, 255);
+    reg_write(REG_CTRL, CTRL_RX_EN);
+    beam_idle(16);
+    restarts_sent = 0;
+
+    // count delay of a restart
+    measure_aim_lag();
+    beam_send(2, "frame for aimed restarts", PARTIAL_PIXELS, 0);
+    low   = -1;
+    high  = COUNT_SPAN;
+    probe = AIM_GUESS;
+    tries = 0;
+    while (high - low > 1 && tries < AIM_LIMIT) begin
+      aimed_restart(probe, value);
+      restarts_sent++;
+      if (value == 64'(restarts_sent - 1)) begin
+        low = probe;
+      end else if (value == 64'(restarts_sent)) begin
+        high = probe;
+      end else begin
+        fail($sformatf("SYNC_RESTARTS read %0d cycles after a restart is %0d, expected %0d or %0d", probe, value,
+                       restarts_sent - 1, restarts_sent));
+      end
+      tries++;
+      probe = (tries == 1) ? ((probe == low) ? probe + 1 : probe - 1) : (low + high) / 2;
+    end
+    if (high - low != 1 || high == COUNT_SPAN || low < 0) begin
+      fail($sformatf("SYNC_RESTARTS does not count a restart within %0d cycles of its sync (%0d to %0d)",
+                     COUNT_SPAN, low, high));
+      low = 0;
+    end
+    note($sformatf("SYNC_RESTARTS counts a restart on the edge that ends cycle %0d after its sync", low));
+
+    // restart train to 65,534
+    beam_send(2, "restart train", PARTIAL_PIXELS, 0, 0, 1, COUNT_TOP - 1 - int'(restarts_sent));
+    restarts_sent = COUNT_TOP - 1;
+    check_saturating("one below the top");
+
+    // restart to 65,535, read as it counts
+    aimed_restart(low, value);
+    restarts_sent++;
+    expect_equal($sformatf("SYNC_RESTARTS performed %0d cycles after the restart to the top", low), value,
+                 64'(COUNT_TOP - 1));
+    check_saturating("at the top");
+
+    // restarts past the top
+    beam_send(2, "restarts past the top", PARTIAL_PIXELS, 0, 0, 1, 4);
+    restarts_sent += 4;
+    check_saturating("four restarts past the top");
+
+    // Full error walks, past the CONFLICT_STALLS wrap. The first walk
+    // restarts the frame left open above.
+    number = walks.size();
+    restarts_sent++;
+    error_walks((COUNT_TOP - 1) / GROUPS, "error walk");
+    if (walks[number].model.list_errors != GROUPS || walks[number].model.stalls != 3 * GROUPS) begin
+      fail($sformatf("bench: the error table gives %0d errors and %0d stall cycles a walk",
+                     walks[number].model.list_errors, walks[number].model.stalls));
+    end
+    if (stalls_expected <= longint'(COUNT_TOP)) begin
+      fail($sformatf("bench: the walks stall for %0d cycles, short of the CONFLICT_STALLS wrap", stalls_expected));
+    end
+    check_counters("after the full error walks");
+    check_saturating("after the full error walks");
+
+    // fewer errors to 65,534, then 65,535
+    load_error_table((COUNT_TOP - 1) % GROUPS);
+    error_walks(1, "error walk to one below the top");
+    if (list_errors_expected != longint'(COUNT_TOP - 1)) begin
+      fail($sformatf("bench: the error walks reach %0d errors, not %0d", list_errors_expected, COUNT_TOP - 1));
+    end
+    check_counters("one below the top");
+    load_error_table(1);
+    error_walks(1, "error walk to the top");
+    check_counters("at the top");
+
+    // CTRL resets with saturated counts
+    load_error_table(4);
+    for (int kind = 0; kind < 2; kind++) begin
+      bit [63:0] bits;
+      string     name;
+
+      bits          = (kind == 0) ? CTRL_RX_RESET : CTRL_CORE_RESET;
+      name          = (kind == 0) ? "RX_RESET" : "CORE_RESET";
+      number        = walks.size();
+      crc_hold_from = number;
+      beam_post(number % 2, {"error walk before ", name});
+      beam_post(2, {"cut by ", name}, PIXELS, 0);
+      wait_walks(number + 1);
+      wait_until_cycle(walks[number].last_pixel_cycle + 200);
+      if (kind == 1) begin
+        abort_walk(number);
+      end
+      pulse_ctrl(bits);
+      check_crc_after_reset({name, " with saturated counts"});
+      crc_hold_from = NO_HOLD;
+      beam_cut();
+      check_saturating({"after ", name});
+      wait_resolved(number);
+      check_counters({"after ", name});
+    end
+    error_walks(1, "error walk after the CTRL resets");
+    check_counters("after the CTRL resets");
+    check_saturating("after the CTRL resets");
+
+    // cut transfers and ignored writes
+    foreach (COUNTER_CUTS[i]) begin
+      spi_acquire();
+      spi_transfer(1, SPACE_REGS, REG_SYNC_RESTARTS, 4, COUNTER_CUTS[i]);
+      spi_release();
+      spi_cut_write(REG_SYNC_RESTARTS, 64'h0, COUNTER_CUTS[i]);
+      spi_cut_write(REG_LIST_ERRORS, 64'h0, COUNTER_CUTS[i]);
+    end
+    spi_cut_write(REG_SYNC_RESTARTS, 64'h0, -1);
+    spi_cut_write(REG_LIST_ERRORS, 64'h0, -1);
+    check_saturating("after transfers cut by spi_cs_n and writes");
+
+    // Test mode opens the counter gates, so every counter takes each clk edge
+    // and a saturated count wraps. FRAMES gives the number of edges.
+    spi_acquire();
+    set_test_mode(1);
+    wait_cycles(OPEN_CYCLES);
+    set_test_mode(0);
+    spi_release();
+    block_read(SPACE_REGS, REG_FRAMES, REG_LIST_ERRORS - REG_FRAMES + 1);
+    opened = int'(16'(stage[0] - 64'(counter_read(frames_completed, 0))));
+    if (opened < OPEN_CYCLES) begin
+      fail($sformatf("FRAMES took %0d clk edges in %0d cycles of test mode", opened, OPEN_CYCLES));
+    end
+    expect_equal("SYNC_RESTARTS after test mode", stage[REG_SYNC_RESTARTS - REG_FRAMES],
+                 64'(counter_read(longint'(COUNT_TOP) + opened, 0)));
+    expect_equal("LIST_ERRORS after test mode", stage[REG_LIST_ERRORS - REG_FRAMES],
+                 64'(counter_read(longint'(COUNT_TOP) + opened, 0)));
+
+    // rst_n, then counting from 0
+    pulse_rst_n();
+    restarts_sent = 0;
+    check_reset_values("after saturated counts");
+    reg_write(REG_CTRL, CTRL_RX_EN);
+    beam_idle(16);
+    beam_send(1, "error walk after rst_n, one restart", PIXELS, 1, 0, 1, 2);
+    restarts_sent++;
+    beam_idle(16);
+    wait_resolved(walks.size() - 1);
+    check_saturating("after rst_n");
+    check_counters("after rst_n");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3223,6 +3498,7 @@
       "sync":         test_sync();
       "switch_sweep": test_switch_sweep();
       "test_mode":    test_test_mode();
+      "counters":     test_counters();
       default:        ;
     endcase
   endtask
@@ -3297,6 +3573,7 @@
       "sync":         beam_period_ns = 20.002;
       "switch_sweep": beam_period_ns = 20.002;
       "test_mode":    beam_period_ns = 19.998;
+      "counters":     beam_period_ns = 20.0;
       default:        known = 1'b0;
     endcase
     if (beam_period_ns == 20.0) begin
