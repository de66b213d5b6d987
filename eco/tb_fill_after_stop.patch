Fill after STOP: the bench expects every released group to drain after STOP

diff --git a/tb/rtb_tb_tests.svh b/tb/rtb_tb_tests.svh
index 8d80ed1..ac467bf 100644
--- a/tb/rtb_tb_tests.svh
+++ b/tb/rtb_tb_tests.svh
@@ -77,8 +77,8 @@
     check_counters((2 * DIE_COUNT + measured_dies) * 16);
   endtask
 
-  // Ten switches each way while pages move in both directions, then STOP and
-  // START in low mode, and a new window at the highest base
+  // Ten switches each way while pages move in both directions, a STOP drain
+  // and START in low mode, and a new window at the highest base
   task automatic test_mode_switch();
     logic [39:0] base;
     logic [31:0] status;
@@ -86,6 +86,7 @@
     longint unsigned spilled;
     int held;
     bit stopped;
+    real stop_time;
     int edge_pages [5];
     time_limit = 250000.0;
     power_up(1);
@@ -98,12 +99,14 @@
     wait_until_receiving(die_group(2, 1), 4, 100, 400);
     wait_until_sending(60, 250);
 
-    // STOP finishes the pages in progress, then both paths rest
+    // STOP drains the released group, and the group still arriving stays
+    // held behind its next header
     apb_write(REG_CTRL, CTRL_STOP);
     apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS while a STOP drains");
     apb_write(REG_CTRL, CTRL_START);
     stopped = 0;
-    for (int poll = 0; poll < 60 && !stopped; poll++) begin
+    stop_time = $realtime;
+    while (!stopped && $realtime - stop_time < 30000.0) begin
       apb_read(REG_STATUS, status);
       stopped = status[STATUS_STOPPED];
     end
@@ -114,11 +117,15 @@
     end
     apb_write(REG_CTRL, CTRL_STOP);
     apb_expect(REG_STATUS, 32'h2, 32'h7, "STATUS after STOP while stopped");
+    wait_quiet(1000.0);
+    if (group_held[die_group(2, 1)] != 0)
+      fail($sformatf("group %0d not drained after STOP, %0d of 16 pages delivered", die_group(2, 1),
+                     group_delivered[die_group(2, 1)]));
     filled = fill_words;
     spilled = spill_words;
     wait_quiet(2000.0);
     if (fill_words != filled)
-      fail("wp_out still delivers after STOPPED");
+      fail("wp_out still delivers after STOPPED with no released group left");
     if (spill_words - spilled > 64 * WORDS_PER_BEAT)
       fail("wp_in still takes pages after STOPPED");
     held = held_pages();
@@ -682,15 +689,18 @@
     if (apb_irq !== 1)
       fail("apb_irq does not return after an APB reset");
 
+    // A new window needs IDLE first. Once every header is sent and every
+    // group released, STOP drains the held pages to IDLE with no START.
     queue_release(arriving);
+    wait_sequencer_idle();
+    apb_write(REG_CTRL, CTRL_STOP);
+    apb_expect_error(1, REG_SPILL_BEATS, 32'd256, "SPILL_BEATS write while the STOP drains");
     wait_delivered(leaving, 40000.0);
     wait_delivered(arriving, 40000.0);
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    $display("%0.1f ns: idle after the STOP drain", $realtime);
     check_irq(7'h20, IRQ_FRAMING, 0);
     expect_errors++;
-
-    // a new window needs STOP to IDLE first
-    apb_write(REG_CTRL, CTRL_STOP);
-    wait_status(STATUS_IDLE, 1, 5000.0);
     base = random_base();
     start_block(base, 256);
     queue_page(die_group(13, 2) * 16, 16'h0a00, $urandom, MIX_WORKLOAD);
