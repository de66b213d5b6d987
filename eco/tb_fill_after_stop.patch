Fill after STOP: the bench expects every released group to drain after STOP, eight runs check the 1.1 run control, and +test takes a list of runs

diff --git a/tb/rtb_tb.sv b/tb/rtb_tb.sv
index 4c9b9b6..6d36db2 100644
--- a/tb/rtb_tb.sv
+++ b/tb/rtb_tb.sv
@@ -1309,9 +1309,28 @@ module rtb_tb;
 
   // Main
 
-  task automatic finish_run();
+  string scenarios [$];
+  string scenario_name = "";
+  real scenario_start = 0.0;
+
+  // Split the +test value at its commas
+  function automatic void read_scenarios(input string list);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        scenarios.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endfunction
+
+  function automatic void report_counts();
     $display("%0.1f ns: %0d pages accepted, %0d delivered, %0d dropped, %0d write bursts, %0d read bursts",
              $realtime, pages_accepted, expect_delivered, expect_dropped, axi.write_bursts, axi.read_bursts);
+  endfunction
+
+  task automatic finish_run();
+    report_counts();
     if (shortest_core_pulse < 1.0e8)
       $display("shortest axi_aclk pulse %0.3f ns", shortest_core_pulse);
     if (error_count == 0) begin
@@ -1323,12 +1342,108 @@ module rtb_tb;
     $finish;
   endtask
 
+  // Clear the scoreboards, queues, counters and settings that a run leaves
+  function automatic void clear_bench();
+    send_queue.delete();
+    forget_core();
+    receive_flush = 0;
+    receive_beat = 0;
+    sending_page = -1;
+    sending_beat = 0;
+    sending_accepted = 0;
+    send_stall_percent = 0;
+    out_throttle_percent = 0;
+    out_hold = 0;
+    hold_after_page = -1;
+    last_read_page = -1;
+    last_read_time = 0.0;
+    expect_dropped = 0;
+    expect_delivered = 0;
+    expect_errors = 0;
+    last_dropped_page = -1;
+    pages_accepted = 0;
+    spill_words = 0;
+    fill_words = 0;
+    longest_switch = 0.0;
+    twin_checks.delete();
+    for (int group = 0; group < GROUP_COUNT; group++) begin
+      twin_tested[group] = 0;
+      group_wordline[group] = -1;
+      reuse_pending[group] = 0;
+    end
+    for (int die = 0; die < DIE_COUNT; die++) begin
+      program_length[die] = 0;
+      foggy_next[die] = 0;
+      fine_next[die] = 0;
+      die_offset[die] = 0;
+    end
+    program_drain = 1;
+    first_deadline = 16'h0;
+    wordline_step = 64;
+    longest_reuse = 0;
+    reuses = 0;
+    start_commands = 0;
+    hmb_base = '0;
+    axi.base = '0;
+    axi.clear_state();
+  endfunction
+
+  // Put the block and the bench back to their state at time zero before the
+  // next run of a sequence. All three resets are held for 200 ns with every
+  // clock running, so that each synchronizer sees them, and the run's own
+  // power_up releases them.
+  task automatic restart_bench();
+    watch_on = 0;
+    while (watch_busy)
+      @(posedge pclk);
+
+    // stop the sequencer, then drop what the block held
+    send_queue.delete();
+    sequencer_abort = 1;
+    rst_core_n = 0;
+    rst_nfi_n = 0;
+    rst_apb_n = 0;
+    out_hold = 0;
+    #200.0;
+    while (sequencer_busy)
+      @(posedge nfi_clk);
+    clear_bench();
+    $display("%0.1f ns: block and bench reset for the next run", $realtime);
+  endtask
+
+  task automatic run_scenario(input string name);
+    case (name)
+      "workload": test_workload();
+      "mode_switch": test_mode_switch();
+      "format": test_format();
+      "errors": test_errors();
+      "deadline": test_deadline();
+      "reset_core": test_reset_core();
+      "reset_nfi": test_reset_nfi();
+      "reset_apb": test_reset_apb();
+      "reset_min": test_reset_min();
+      "staging_stress": test_staging_stress();
+      "scan_clock": test_scan_clock();
+      "foggy_fine": test_foggy_fine();
+      "stop_drain": test_stop_drain();
+      "stop_fill": test_stop_fill();
+      "stop_release": test_stop_release();
+      "stop_start": test_stop_start();
+      "stop_reset_nfi": test_stop_reset_nfi();
+      "stop_reset_core": test_stop_reset_core();
+      "release_twice": test_release_twice();
+      "release_after_reset": test_release_after_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Run once, from an always process for the same reason as the sequencer
   always begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", sys_period));
     void'($urandom(seed));
+    read_scenarios(test_name);
 
     // assert every reset with an edge, so asynchronous reset flops see it
     rst_core_n = 0;
@@ -1352,29 +1467,33 @@ module rtb_tb;
       fork
         run_clock(4, scan_period);
       join_none
+
+    // Each run sets its time limit from its own start
     fork
       begin
-        while ($realtime < time_limit)
+        while ($realtime - scenario_start < time_limit)
           #1000.0;
-        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, time_limit));
+        fail($sformatf("watchdog: test %s still running after %0.0f ns", scenario_name, time_limit));
         finish_run();
       end
     join_none
-    case (test_name)
-      "workload": test_workload();
-      "mode_switch": test_mode_switch();
-      "format": test_format();
-      "errors": test_errors();
-      "deadline": test_deadline();
-      "reset_core": test_reset_core();
-      "reset_nfi": test_reset_nfi();
-      "reset_apb": test_reset_apb();
-      "reset_min": test_reset_min();
-      "staging_stress": test_staging_stress();
-      "scan_clock": test_scan_clock();
-      "foggy_fine": test_foggy_fine();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // The scan run changes the clocks of the whole bench, so it runs alone
+    if (scenarios.size() > 1)
+      foreach (scenarios[index])
+        if (scenarios[index] == "scan_clock")
+          fail("scan_clock cannot be part of a sequence");
+    foreach (scenarios[index]) begin
+      scenario_name = scenarios[index];
+      scenario_start = $realtime;
+      if (index > 0) begin
+        report_counts();
+        restart_bench();
+      end
+      if (scenarios.size() > 1)
+        $display("%0.1f ns: test %s, %0d of %0d", $realtime, scenario_name, index + 1, scenarios.size());
+      run_scenario(scenario_name);
+    end
     finish_run();
   end
 
diff --git a/tb/rtb_tb_axi.sv b/tb/rtb_tb_axi.sv
index 41b2b84..528fa0e 100644
--- a/tb/rtb_tb_axi.sv
+++ b/tb/rtb_tb_axi.sv
@@ -96,7 +96,8 @@ module rtb_tb_axi
   burst_t read_queue [$];
   logic [256:0] data_queue [$];
 
-  initial begin
+  // Forget every page, as at time zero
+  function automatic void clear_state();
     for (int slot = 0; slot < CHUNK_SLOTS; slot++) begin
       bresp_error_burst[slot] = -1;
       rresp_error_last[slot] = 0;
@@ -113,7 +114,18 @@ module rtb_tb_axi
       spilled_time[page] = -1.0;
       first_read_time[page] = -1.0;
     end
-  end
+    spill_order.delete();
+    address_owner.delete();
+    write_bursts = 0;
+    read_bursts = 0;
+    read_beats = 0;
+    aw_stall_percent = 0;
+    w_stall_percent = 0;
+    ar_stall_percent = 0;
+  endfunction
+
+  initial
+    clear_state();
 
   // Record what a newly accepted page must store
   function automatic void expect_page(input int page, input page_words_t words, input bit loose);
diff --git a/tb/rtb_tb_tests.svh b/tb/rtb_tb_tests.svh
index 8d80ed1..330f41d 100644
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
@@ -963,3 +973,574 @@
     check_irq(7'h00, 0, 0);
     check_counters(7 * 16 + pages);
   endtask
+
+  // Run control after STOP
+
+  bit watch_on = 0;
+  bit watch_busy = 0;
+  int start_commands = 0;
+
+  function automatic string run_state_name(input logic [2:0] state);
+    case (state)
+      3'b001: return "RUNNING";
+      3'b010: return "STOPPED";
+      3'b100: return "IDLE";
+      default: return $sformatf("state bits %b", state);
+    endcase
+  endfunction
+
+  // Poll STATUS in the background. A read that follows STOPPED or IDLE may
+  // show RUNNING only if a START was written between them, so start_again
+  // counts the START writes.
+  task automatic watch_status();
+    logic [31:0] status;
+    logic [31:0] last;
+    bit error;
+    bit first;
+    int settled;
+    watch_busy = 1;
+    first = 1;
+    last = '0;
+    settled = -1;
+    while (watch_on) begin
+      apb_access(0, REG_STATUS, '0, '0, status, error);
+      if (error) begin
+        fail("STATUS read answered with PSLVERR");
+      end else begin
+        if (status[2:0] != 3'b001 && status[2:0] != 3'b010 && status[2:0] != 3'b100)
+          fail($sformatf("STATUS %h shows no single run state", status));
+        if (status[STATUS_IDLE] && status[25:16] != 0)
+          fail($sformatf("STATUS %h shows IDLE with pages held", status));
+        if (status[STATUS_RUNNING] && settled == start_commands)
+          fail($sformatf("STATUS %h shows RUNNING again with no START", status));
+        if (!first && !status[STATUS_RUNNING] && !last[STATUS_RUNNING] && status[25:16] < last[25:16] &&
+            (last[25:16] - status[25:16]) % 16 != 0)
+          fail($sformatf("pages held fell from %0d to %0d, not by whole groups", last[25:16], status[25:16]));
+        if (status[STATUS_STOPPED] || status[STATUS_IDLE])
+          settled = start_commands;
+        if (first || status[2:0] != last[2:0] || status[25:16] != last[25:16])
+          $display("%0.1f ns: STATUS shows %s with %0d pages held", $realtime, run_state_name(status[2:0]),
+                   status[25:16]);
+        first = 0;
+        last = status;
+      end
+      repeat (10) @(posedge pclk);
+    end
+    watch_busy = 0;
+  endtask
+
+  task automatic begin_watch();
+    watch_on = 1;
+    fork
+      watch_status();
+    join_none
+  endtask
+
+  task automatic end_watch();
+    watch_on = 0;
+    while (watch_busy)
+      @(posedge pclk);
+  endtask
+
+  // STOP while a path is busy
+  task automatic stop_busy();
+    apb_write(REG_CTRL, CTRL_STOP);
+    apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS while the STOP drains");
+    $display("%0.1f ns: STOP written with %0d pages held", $realtime, held_pages());
+  endtask
+
+  task automatic start_again();
+    apb_write(REG_CTRL, CTRL_START);
+    start_commands++;
+    wait_status(STATUS_RUNNING, 1, 2000.0);
+    $display("%0.1f ns: START from STOPPED", $realtime);
+  endtask
+
+  // Check configuration writes refused
+  task automatic expect_config_refused(input int spill_beats, input string when);
+    apb_expect_error(1, REG_HMB_BASE_LO, base_low(hmb_base) ^ 32'h0200_0000, {"HMB_BASE_LO write ", when});
+    apb_expect_error(1, REG_HMB_BASE_HI, {24'h0, hmb_base[39:32] ^ 8'h01}, {"HMB_BASE_HI write ", when});
+    apb_expect_error(1, REG_SPILL_BEATS, spill_beats == 320 ? 32'd336 : 32'd320, {"SPILL_BEATS write ", when});
+    apb_expect(REG_HMB_BASE_LO, base_low(hmb_base), '1, {"HMB_BASE_LO after a refused write ", when});
+    apb_expect(REG_HMB_BASE_HI, {24'h0, hmb_base[39:32]}, '1, {"HMB_BASE_HI after a refused write ", when});
+    apb_expect(REG_SPILL_BEATS, 32'(spill_beats), '1, {"SPILL_BEATS after a refused write ", when});
+  endtask
+
+  task automatic expect_group_status(input int group, input logic [31:0] expected, input logic [31:0] mask,
+                                     input string what);
+    apb_write(REG_GROUP_SEL, 32'(group));
+    apb_expect(REG_GROUP_STATUS, expected, mask, $sformatf("GROUP_STATUS of %s group %0d", what, group));
+  endtask
+
+  task automatic wait_spilled(input int group);
+    wait_sequencer_idle();
+    wait_group_present(group, 16'hffff, 30000.0);
+    wait_quiet(500.0);
+  endtask
+
+  // STOP with three released groups held, one of them filling. The drain
+  // goes on in deadline order with a switch to low and back, and the
+  // unreleased group keeps the block STOPPED until its release arrives.
+  task automatic test_stop_drain();
+    int first;
+    int early;
+    int late;
+    int unreleased;
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    first = die_group(3, 0);
+    early = die_group(12, 0);
+    late = die_group(1, 2);
+    unreleased = die_group(7, 1);
+    expected_groups = '{first, early, late, unreleased};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(first, 16'h0100, MIX_WORKLOAD, 1);
+    queue_group(unreleased, 16'h0040, MIX_WORKLOAD, 0);
+    queue_group(late, 16'h0300, MIX_WORKLOAD, 1);
+    queue_group(early, 16'h0200, MIX_WORKLOAD, 1);
+    wait_spilled(early);
+    stop_busy();
+    apb_expect(REG_STATUS, 32'h0040_0001, 32'h03ff_0007, "STATUS with four groups held");
+    expect_config_refused(256, "while the STOP drains");
+    begin_watch();
+    out_hold = 0;
+
+    // check pages held after the first group
+    wait_delivered(first, 30000.0);
+    check_group_freed(first, last_read_time, sys_period);
+
+    // switch to low and back
+    while (!(delivering_group == early && group_delivered[early] >= 2))
+      @(posedge nfi_clk);
+    switch_mode(1);
+    repeat (3) @(posedge axi_aclk);
+    check_core_period(lp_period);
+    $display("%0.1f ns: switched to low during the drain", $realtime);
+    while (!(delivering_group == early && group_delivered[early] >= 6))
+      @(posedge nfi_clk);
+    switch_mode(0);
+    repeat (3) @(posedge axi_aclk);
+    check_core_period(sys_period);
+    $display("%0.1f ns: switched to full during the drain", $realtime);
+    wait_delivered(early, 30000.0);
+    wait_delivered(late, 30000.0);
+
+    // check the unreleased group held
+    wait_status(STATUS_STOPPED, 1, 5000.0);
+    apb_expect(REG_STATUS, 32'h0010_0002, 32'h03ff_0007, "STATUS with an unreleased group held");
+    expect_group_status(unreleased, 32'h4_ffff, 32'h7_ffff, "the unreleased");
+    expect_config_refused(256, "while stopped");
+    apb_write(REG_CTRL, CTRL_STOP);
+    apb_expect(REG_STATUS, 32'h0010_0002, 32'h03ff_0007, "STATUS after STOP while stopped");
+    wait_quiet(1500.0);
+    if (group_delivered[unreleased] != 0 || delivering_group == unreleased)
+      fail($sformatf("group %0d delivered without a release", unreleased));
+
+    // release it and drain to IDLE
+    queue_release(unreleased);
+    wait_delivered(unreleased, 30000.0);
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    end_watch();
+    apb_expect(REG_STATUS, 32'h4, 32'h03ff_0007, "STATUS at the end of the drain");
+    $display("%0.1f ns: idle after the drain, with no START", $realtime);
+    check_counters(64);
+
+    // load a new configuration
+    start_block(random_base(), 192);
+  endtask
+
+  // STOP with a page part way out at wp_out and another part way in at wp_in.
+  // The rest of the group being filled and the other released group leave,
+  // and the partial group keeps STOPPED until START lets its pages in.
+  task automatic test_stop_fill();
+    int first;
+    int second;
+    int partial;
+    int sent;
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    first = die_group(13, 2);
+    second = die_group(0, 1);
+    partial = die_group(6, 1);
+    expected_groups = '{first, second, partial};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(first, 16'h0500, MIX_WORKLOAD, 1);
+    queue_group(second, 16'h0480, MIX_WORKLOAD, 1);
+    for (int index = 0; index < 12; index++)
+      queue_page(partial * 16 + index, 16'h0600, $urandom, MIX_WORKLOAD);
+    while (sending_page != partial * 16 + 2)
+      @(posedge nfi_clk);
+    out_hold = 0;
+
+    // wait for a page part way through each port
+    while (!(delivering_group == first && group_delivered[first] >= 1 && receive_page >= 0 &&
+             receive_beat >= 100 && receive_beat <= 400 && sending_page >= 0 && sending_beat >= 100 &&
+             sending_beat <= 400))
+      @(posedge nfi_clk);
+
+    // Drop the headers still queued. A header sent after STOP waits at the
+    // head of the input FIFO and holds every release beat behind it.
+    send_queue.delete();
+    sent = sending_page % 16 + 1;
+    $display("%0.1f ns: page %0d at beat %0d out, page %0d at beat %0d in", $realtime, receive_page,
+             receive_beat, sending_page, sending_beat);
+    stop_busy();
+    begin_watch();
+
+    // release the partial group early
+    queue_release(partial);
+    expect_config_refused(256, "while the STOP drains");
+    wait_delivered(first, 30000.0);
+    wait_delivered(second, 30000.0);
+    wait_status(STATUS_STOPPED, 1, 5000.0);
+    apb_expect(REG_STATUS, (32'(sent) << 16) | 32'h2, 32'h03ff_0007, "STATUS with a partial group held");
+    expect_group_status(partial, 32'h5_0000 | ((32'h1 << sent) - 32'h1), 32'h7_ffff, "the partial");
+    wait_quiet(1000.0);
+    expect_config_refused(256, "while stopped");
+    $display("%0.1f ns: stopped with %0d pages of group %0d held", $realtime, sent, partial);
+
+    // send the rest after START
+    start_again();
+    for (int index = sent; index < 16; index++)
+      queue_page(partial * 16 + index, 16'h0600, $urandom, MIX_WORKLOAD);
+    wait_delivered(partial, 40000.0);
+    apb_write(REG_CTRL, CTRL_STOP);
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    end_watch();
+    check_counters(48);
+  endtask
+
+  // Release beats taken while the STOP is in progress and while STOPPED
+  task automatic test_stop_release();
+    int filling;
+    int early;
+    int kept;
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    filling = die_group(14, 2);
+    early = die_group(4, 1);
+    kept = die_group(0, 0);
+    expected_groups = '{filling, early, kept};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(filling, 16'h0700, MIX_WORKLOAD, 1);
+    queue_group(early, 16'h0600, MIX_WORKLOAD, 0);
+    queue_group(kept, 16'h0680, MIX_WORKLOAD, 0);
+    wait_spilled(kept);
+    stop_busy();
+    begin_watch();
+
+    // release one group during the STOP
+    queue_release(early);
+    wait_sequencer_idle();
+    wait_quiet(500.0);
+    apb_expect(REG_STATUS, 32'h0030_0001, 32'h03ff_0007, "STATUS after a release during the STOP");
+    expect_group_status(early, 32'h5_ffff, 32'h5_ffff, "the released");
+    out_hold = 0;
+    wait_delivered(filling, 30000.0);
+    wait_delivered(early, 30000.0);
+    wait_status(STATUS_STOPPED, 1, 5000.0);
+    apb_expect(REG_STATUS, 32'h0010_0002, 32'h03ff_0007, "STATUS with an unreleased group held");
+    expect_group_status(kept, 32'h4_ffff, 32'h7_ffff, "the unreleased");
+    wait_quiet(1000.0);
+
+    // release the last group while stopped
+    queue_release(kept);
+    wait_delivered(kept, 30000.0);
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    end_watch();
+    apb_expect(REG_STATUS, 32'h4, 32'h03ff_0007, "STATUS once the last release was drained");
+    check_counters(48);
+  endtask
+
+  // START while RUNNING still shows is ignored. START while STOPPED, with a
+  // group filling, runs again from the active copy, which an APB reset
+  // has made differ from the pclk registers.
+  task automatic test_stop_start();
+    logic [39:0] base;
+    int first;
+    int second;
+    int late;
+    int fresh;
+    time_limit = 150000.0;
+    power_up(0);
+
+    // Set bit 25, because a base of zero would hide a reload of the APB reset's value.
+    base = random_base();
+    base[25] = 1'b1;
+    start_block(base, 208);
+    first = die_group(6, 0);
+    second = die_group(11, 2);
+    late = die_group(3, 1);
+    fresh = die_group(9, 1);
+    expected_groups = '{first, second, late};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(first, 16'h0800, MIX_WORKLOAD, 1);
+    queue_group(second, 16'h0810, MIX_WORKLOAD, 1);
+    queue_group(late, 16'h07f0, MIX_WORKLOAD, 0);
+    wait_spilled(late);
+    stop_busy();
+    begin_watch();
+
+    // write START during the STOP
+    apb_write(REG_CTRL, CTRL_START);
+    apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after START during the STOP");
+    out_hold = 0;
+    wait_delivered(first, 30000.0);
+    wait_delivered(second, 30000.0);
+    wait_status(STATUS_STOPPED, 1, 5000.0);
+    apb_expect(REG_STATUS, 32'h0010_0002, 32'h03ff_0007, "STATUS after the drain");
+    $display("%0.1f ns: START during the drain was ignored", $realtime);
+
+    // release the last group while stopped
+    queue_release(late);
+    while (!(delivering_group == late && group_delivered[late] >= 2))
+      @(posedge nfi_clk);
+    end_watch();
+    apb_expect(REG_STATUS, 32'h0010_0002, 32'h03ff_0007, "STATUS while a group fills in STOPPED");
+    pulse_resets(0, 0, 1, 60.0);
+    apb_expect(REG_HMB_BASE_LO, 32'h0, '1, "HMB_BASE_LO after an APB reset");
+    apb_expect(REG_SPILL_BEATS, 32'd256, '1, "SPILL_BEATS after an APB reset");
+    begin_watch();
+    start_again();
+    apb_expect(REG_ACTIVE_BASE_LO, base_low(base), '1, "ACTIVE_BASE_LO after START from STOPPED");
+    apb_expect(REG_ACTIVE_BASE_HI, {24'h0, base[39:32]}, '1, "ACTIVE_BASE_HI after START from STOPPED");
+    apb_expect(REG_ACTIVE_SPILL_BEATS, 32'd208, '1, "ACTIVE_SPILL_BEATS after START from STOPPED");
+    wait_delivered(late, 30000.0);
+
+    // send a page into the active window
+    queue_page(fresh * 16, 16'h0900, $urandom, MIX_WORKLOAD);
+    wait_group_present(fresh, 16'h0001, 20000.0);
+    apb_write(REG_CTRL, CTRL_STOP);
+    wait_status(STATUS_STOPPED, 1, 5000.0);
+    end_watch();
+    apb_expect(REG_STATUS, 32'h0001_0002, 32'h03ff_0007, "STATUS with one page of an unreleased group");
+    check_counters(49);
+  endtask
+
+  // nfi resets part way through a page of each group in the drain
+  task automatic test_stop_reset_nfi();
+    int first;
+    int second;
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    first = die_group(8, 2);
+    second = die_group(13, 0);
+    expected_groups = '{first, second};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(first, 16'h0a00, MIX_WORKLOAD, 1);
+    queue_group(second, 16'h0a10, MIX_WORKLOAD, 1);
+    wait_spilled(second);
+    out_hold = 0;
+
+    // STOP part way through the first group
+    wait_until_receiving(first, 2, 100, 400);
+    stop_busy();
+    begin_watch();
+
+    // reset part way through a later page
+    wait_until_receiving(first, 5, 100, 400);
+    $display("%0.1f ns: nfi reset at beat %0d of page %0d", $realtime, receive_beat, receive_page);
+    pulse_resets(0, 1, 0, 60.0 + real'($urandom % 40));
+    apb_expect(REG_STATUS, 32'h0020_0000, 32'h03ff_0004, "STATUS after an nfi reset in the drain");
+    wait_until_receiving(second, 3, 100, 400);
+    $display("%0.1f ns: nfi reset at beat %0d of page %0d", $realtime, receive_beat, receive_page);
+    pulse_resets(0, 1, 0, 60.0 + real'($urandom % 40));
+    apb_expect(REG_STATUS, 32'h0010_0000, 32'h03ff_0004, "STATUS after an nfi reset in the drain");
+    wait_delivered(first, 30000.0);
+    wait_delivered(second, 30000.0);
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    end_watch();
+    $display("%0.1f ns: idle after the drain", $realtime);
+    check_irq(7'h00, 0, 0);
+    check_counters(32);
+  endtask
+
+  // Core reset during the drain loses every page, and the block needs a new START
+  task automatic test_stop_reset_core();
+    int first;
+    int second;
+    int fresh;
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    first = die_group(2, 0);
+    second = die_group(10, 2);
+    fresh = die_group(5, 1);
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(first, 16'h0b00, MIX_WORKLOAD, 1);
+    queue_group(second, 16'h0b10, MIX_WORKLOAD, 1);
+    wait_spilled(second);
+    out_hold = 0;
+
+    // STOP part way through the first group
+    wait_until_receiving(first, 2, 100, 400);
+    stop_busy();
+    begin_watch();
+
+    // reset part way through a later page
+    wait_until_receiving(first, 5, 100, 400);
+    end_watch();
+    $display("%0.1f ns: core reset at beat %0d of page %0d", $realtime, receive_beat, receive_page);
+    pulse_resets(1, 0, 0, 100.0 + real'($urandom % 40));
+    expect_delivered = 0;
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    apb_expect(REG_STATUS, 32'h4, 32'h03ff_0007, "STATUS after a core reset in the drain");
+
+    // check that no page survives
+    wait_quiet(2000.0);
+    expect_group_status(first, 32'h0, '1, "the first");
+    expect_group_status(second, 32'h0, '1, "the second");
+    check_counters(0);
+
+    // configure and start again
+    start_block(random_base(), 176);
+    queue_page(fresh * 16, 16'h0c00, $urandom, MIX_WORKLOAD);
+    wait_group_present(fresh, 16'h0001, 20000.0);
+    wait_quiet(500.0);
+    apb_expect(REG_STATUS, 32'h0001_0001, 32'h03ff_0007, "STATUS with one page after the restart");
+    check_counters(1);
+  endtask
+
+  // Release beats sent again for one group: before it is complete, when it
+  // is ready, while it is filled and while its last page waits for wp_out.
+  // None has an effect, and the next wordline in its slot needs its own.
+  task automatic test_release_twice();
+    int filling;
+    int twice;
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    filling = die_group(2, 2);
+    twice = die_group(10, 0);
+    expected_groups = '{filling, twice, twice};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(filling, 16'h0c00, MIX_WORKLOAD, 1);
+    for (int index = 0; index < 8; index++)
+      queue_page(twice * 16 + index, 16'h0c40, $urandom, MIX_WORKLOAD);
+    queue_release(twice);
+    queue_release(twice);
+    wait_sequencer_idle();
+    wait_group_present(twice, 16'h00ff, 30000.0);
+    expect_group_status(twice, 32'h5_00ff, 32'h7_ffff, "the partial");
+    for (int index = 8; index < 16; index++)
+      queue_page(twice * 16 + index, 16'h0c40, $urandom, MIX_WORKLOAD);
+    queue_release(twice);
+    wait_spilled(twice);
+    expect_group_status(twice, 32'h5_ffff, 32'h5_ffff, "the ready");
+    $display("%0.1f ns: group %0d complete after three releases", $realtime, twice);
+    out_hold = 0;
+
+    // release it while it is filled
+    while (!(delivering_group == twice && group_delivered[twice] >= 3))
+      @(posedge nfi_clk);
+    queue_release(twice);
+
+    // release it while its last page waits
+    while (!(receive_page == twice * 16 + 15 && receive_beat >= 470))
+      @(posedge nfi_clk);
+    out_hold = 1;
+    wait_quiet(1500.0);
+    queue_release(twice);
+    wait_sequencer_idle();
+    wait_quiet(500.0);
+    if (group_delivered[twice] != 15)
+      fail($sformatf("group %0d finished while wp_out was held", twice));
+    out_hold = 0;
+    wait_delivered(twice, 20000.0);
+    check_group_freed(twice, last_read_time, sys_period);
+
+    // send the next wordline unreleased
+    queue_group(twice, 16'h0d00, MIX_WORKLOAD, 0);
+    wait_spilled(twice);
+    wait_quiet(1000.0);
+    expect_group_status(twice, 32'h4_ffff, 32'h7_ffff, "the next wordline's");
+    if (group_delivered[twice] != 0 || delivering_group == twice)
+      fail($sformatf("group %0d delivered without a release of its own", twice));
+    queue_release(twice);
+    wait_delivered(twice, 30000.0);
+    wait_quiet(500.0);
+    apb_expect(REG_STATUS, 32'h0, 32'h03ff_0000, "pages held at the end");
+    check_counters(48);
+  endtask
+
+  // A header sent after STOP waits at the head of the input FIFO with a
+  // release behind it, and an nfi reset flushes both. The releases of every
+  // group not yet read out are then sent again.
+  task automatic test_release_after_reset();
+    int filling;
+    int ready;
+    int lost;
+    int waiting;
+    int groups [3];
+    time_limit = 150000.0;
+    power_up(0);
+    start_block(random_base(), 256);
+    filling = die_group(5, 0);
+    ready = die_group(15, 1);
+    lost = die_group(7, 2);
+    waiting = die_group(12, 2);
+    expected_groups = '{filling, lost, ready};
+
+    // hold wp_out while the groups arrive
+    out_hold = 1;
+    queue_group(filling, 16'h0e00, MIX_WORKLOAD, 1);
+    queue_group(ready, 16'h0e40, MIX_WORKLOAD, 1);
+    queue_group(lost, 16'h0e20, MIX_WORKLOAD, 0);
+    wait_spilled(lost);
+    stop_busy();
+    begin_watch();
+
+    // send a header and a release after STOP
+    queue_raw(1, header_beat(0, waiting * 16, 16'h0f00));
+    queue_raw(1, release_beat(lost));
+    wait_sequencer_idle();
+    wait_quiet(1000.0);
+    expect_group_status(lost, 32'h4_ffff, 32'h7_ffff, "the");
+    expect_group_status(waiting, 32'h0, '1, "the waiting header's");
+    $display("%0.1f ns: nfi reset with a header and a release in the input FIFO", $realtime);
+    pulse_resets(0, 1, 0, 60.0 + real'($urandom % 40));
+    wait_quiet(500.0);
+    apb_expect(REG_STATUS, 32'h0030_0000, 32'h03ff_0004, "STATUS after the nfi reset");
+
+    // send every release again
+    queue_release(filling);
+    queue_release(ready);
+    queue_release(lost);
+    wait_sequencer_idle();
+    wait_quiet(500.0);
+    expect_group_status(filling, 32'h5_ffff, 32'h5_ffff, "the filling");
+    expect_group_status(ready, 32'h5_ffff, 32'h5_ffff, "the ready");
+    expect_group_status(lost, 32'h5_ffff, 32'h5_ffff, "the released again");
+    out_hold = 0;
+    wait_delivered(filling, 30000.0);
+    wait_delivered(lost, 30000.0);
+    wait_delivered(ready, 30000.0);
+    wait_status(STATUS_IDLE, 1, 5000.0);
+    end_watch();
+    $display("%0.1f ns: idle after the drain", $realtime);
+
+    // check the freed groups
+    groups = '{filling, ready, lost};
+    foreach (groups[index])
+      expect_group_status(groups[index], 32'h0, '1, "the freed");
+    check_irq(7'h00, 0, 0);
+    check_counters(48);
+  endtask
