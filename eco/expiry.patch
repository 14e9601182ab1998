diff -ruN a/rtl/ice_scheduler.sv b/rtl/ice_scheduler.sv
--- a/rtl/ice_scheduler.sv
+++ b/rtl/ice_scheduler.sv
@@ -59,6 +59,7 @@
   // table: state of each entry
   logic [ENTRIES-1:0] busy;
   logic [ENTRIES-1:0] busy_next;
+  logic [ENTRIES-1:0] expired;
   logic [3:0]  started [ENTRIES];
   logic [1:0]  inflight [ENTRIES];
 
@@ -86,6 +87,7 @@
   logic                      judge_busy;
   logic                      judge_eligible;
   logic                      judge_expired;
+  logic                      judge_marked;
   logic [14:0]               judge_lead;
   logic [15:0]               judge_deadline;
   logic [15:0]               judge_window_start;
@@ -294,15 +296,33 @@
     end
   end
 
+  // an expired entry stays expired until a new job takes it. Its differences against the time base
+  // turn positive again once T runs 32,768 chips past them, which an entry held by a full status
+  // queue can reach
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      expired <= '0;
+    end else begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        if (job_add_valid && job_add_entry == JOB_ENTRY_BITS'(e)) begin
+          expired[e] <= 1'b0;
+        end else if (judge_live && judge_expired && judge_entry == JOB_ENTRY_BITS'(e)) begin
+          expired[e] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // sweep, third stage: live state of the entry, best candidate and finished jobs; an
   // entry that was free when it was read waits for the next sweep
   assign judge_live = judge_valid && judge_busy && busy[judge_entry];
   assign judge_taken = take && pass_entry == judge_entry;
   assign judge_started = started[judge_entry] + 4'(judge_taken);
   assign judge_idle = inflight[judge_entry] == 2'd0;
-  assign candidate = judge_live && judge_eligible && judge_started < judge_total;
+  assign judge_marked = judge_expired || expired[judge_entry];
+  assign candidate = judge_live && judge_eligible && !expired[judge_entry] && judge_started < judge_total;
   assign better = candidate && (!best_valid || judge_lead < best_lead);
-  assign finish = judge_live && judge_idle && !judge_taken && (judge_started == judge_total || judge_expired)
+  assign finish = judge_live && judge_idle && !judge_taken && (judge_started == judge_total || judge_marked)
                   && !(report_valid && report_entry == judge_entry);
   assign best_taken = take && best_valid && pass_entry == best_entry;
   assign sweep_end = judge_valid && judge_entry == JOB_ENTRY_BITS'(ENTRIES - 1);
