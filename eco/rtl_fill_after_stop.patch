Fill after STOP: the scheduler fills in every run state but IDLE

diff --git a/rtl/rtb.sv b/rtl/rtb.sv
index b5c87be..601d72d 100644
--- a/rtl/rtb.sv
+++ b/rtl/rtb.sv
@@ -190,6 +190,7 @@ module rtb
   logic [31:0]              creg_rdata;
   logic                     creg_error;
   logic                     running;
+  logic                     fill_enable;
   logic                     core_idle;
   logic                     core_irq;
   logic                     sched_idle;
@@ -454,7 +455,7 @@ module rtb
   rtb_scheduler u_scheduler (
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
-    .running             (running),
+    .fill_enable         (fill_enable),
     .nfi_abort           (!core_sees_nfi_running),
     .page_req_valid      (page_req_valid),
     .page_req_page       (page_req_page),
@@ -573,6 +574,7 @@ module rtb
     .cfg_hmb_base        (cfg_hmb_base),
     .cfg_spill_beats     (cfg_spill_beats),
     .running             (running),
+    .fill_enable         (fill_enable),
     .active_hmb_base     (active_hmb_base),
     .active_spill_beats  (active_spill_beats),
     .core_idle           (core_idle),
diff --git a/rtl/rtb_core_regs.sv b/rtl/rtb_core_regs.sv
index 892083b..6bae029 100644
--- a/rtl/rtb_core_regs.sv
+++ b/rtl/rtb_core_regs.sv
@@ -21,6 +21,7 @@ module rtb_core_regs
   input  logic [9:0]               cfg_spill_beats,
 
   output logic                     running,
+  output logic                     fill_enable,
   output logic [39:25]             active_hmb_base,
   output logic [9:0]               active_spill_beats,
   output logic                     core_idle,
@@ -278,6 +279,10 @@ module rtb_core_regs
     end
   end
 
+  // Fill in every state but IDLE, so that held pages of released groups drain after STOP.
+  // IDLE is entered only with no page held, and no page is taken in IDLE.
+  assign fill_enable = (run_state != RUN_IDLE);
+
   // load the shadow configuration on START from idle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/rtb_scheduler.sv b/rtl/rtb_scheduler.sv
index b089882..aac06d0 100644
--- a/rtl/rtb_scheduler.sv
+++ b/rtl/rtb_scheduler.sv
@@ -4,7 +4,7 @@ module rtb_scheduler
 (
   input  logic                     clk,
   input  logic                     rst_n,
-  input  logic                     running,
+  input  logic                     fill_enable,
   input  logic                     nfi_abort,
 
   input  logic                     page_req_valid,
@@ -591,7 +591,7 @@ module rtb_scheduler
   // at most two chosen groups (one still being read out, one being filled).
   assign fill_hold = discard || nfi_abort || clearing;
   assign choose_room = !entry_valid[head] || (entry_issue[head][MEMBER_BITS] && !entry_valid[~head]);
-  assign choose = pick_valid && choose_room && running && !fill_hold;
+  assign choose = pick_valid && choose_room && fill_enable && !fill_hold;
   assign choose_slot = entry_valid[head] ? ~head : head;
 
   always_ff @(posedge clk) begin
@@ -634,7 +634,7 @@ module rtb_scheduler
   assign target_slot = head_wants ? head : ~head;
   assign target_page = {entry_group[target_slot], entry_issue[target_slot][MEMBER_BITS-1:0]};
   assign target_row = {entry_group[target_slot][GROUP_BITS-1:2], entry_issue[target_slot][MEMBER_BITS-1:0]};
-  assign issue_start = (issue_state == ISSUE_IDLE) && (head_wants || tail_wants) && running && !fill_hold && !record_valid && !record_merge && (outstanding != OUTSTANDING_LIMIT);
+  assign issue_start = (issue_state == ISSUE_IDLE) && (head_wants || tail_wants) && fill_enable && !fill_hold && !record_valid && !record_merge && (outstanding != OUTSTANDING_LIMIT);
 
   // read the descriptor of the page's slot, then send its four chunk requests
   always_comb begin
