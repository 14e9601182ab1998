diff -ruN a/rtl/ice_finger_port.sv b/rtl/ice_finger_port.sv
--- a/rtl/ice_finger_port.sv
+++ b/rtl/ice_finger_port.sv
@@ -1,6 +1,7 @@
 module ice_finger_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        aligned,
   input  logic        starving,
 
@@ -27,6 +28,9 @@
   logic [63:0] south_held;
   logic        select_valid;
   logic        select_south;
+  logic        request_clk;
+  logic        held_clk;
+  logic        rdata_clk;
 
   // request at the port
   always_ff @(posedge clk or negedge rst_n) begin
@@ -37,7 +41,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ice_clock_gate u_request_gate (
+    .clk(clk),
+    .enable(fb_req & fb_ready),
+    .test_enable(test_enable),
+    .gated_clk(request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
     if (fb_req && fb_ready) begin
       request_addr <= fb_addr;
     end
@@ -70,14 +81,28 @@
 
   assign east_slot = east_bank[2:1];
 
-  always_ff @(posedge clk) begin
+  ice_clock_gate u_held_gate (
+    .clk(clk),
+    .enable(east_valid),
+    .test_enable(test_enable),
+    .gated_clk(held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
     if (east_valid) begin
       north_held <= north_data;
       south_held <= south_data;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_rdata_gate (
+    .clk(clk),
+    .enable(select_valid | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk or negedge rst_n) begin
     if (!rst_n) begin
       fb_rdata <= '0;
     end else if (select_valid) begin
diff -ruN a/rtl/ice_front_end.sv b/rtl/ice_front_end.sv
--- a/rtl/ice_front_end.sv
+++ b/rtl/ice_front_end.sv
@@ -1,6 +1,7 @@
 module ice_front_end (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_enable,
 
   input  logic        ant_valid,
   input  logic        ant_frame,
@@ -22,6 +23,7 @@
   logic        take;
   logic        marker;
   logic [15:0] word_count;
+  logic        take_clk;
 
   // port registers at the south edge
   always_ff @(posedge clk or negedge rst_n) begin
@@ -46,25 +48,39 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       aligned <= 1'b0;
-      chip_count <= '0;
-      frame_start <= '0;
       filled <= 1'b0;
       front_valid <= 1'b0;
     end else begin
       aligned <= aligned | marker;
+      filled <= filled | chip_count[13];
+      front_valid <= take;
+    end
+  end
+
+  // time base and antenna word, loaded only by a taken word
+  ice_clock_gate u_take_gate (
+    .clk(clk),
+    .enable(take | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(take_clk)
+  );
+
+  always_ff @(posedge take_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chip_count <= '0;
+      frame_start <= '0;
+    end else begin
       if (take) begin
         chip_count <= word_count + 16'd1;
       end
       if (marker) begin
         frame_start <= word_count;
       end
-      filled <= filled | chip_count[13];
-      front_valid <= take;
     end
   end
 
   // antenna word towards its bank, held until the next word
-  always_ff @(posedge clk) begin
+  always_ff @(posedge take_clk) begin
     if (take) begin
       front_count <= word_count[12:0];
       front_data <= port_data;
diff -ruN a/rtl/ice_job_intake.sv b/rtl/ice_job_intake.sv
--- a/rtl/ice_job_intake.sv
+++ b/rtl/ice_job_intake.sv
@@ -3,6 +3,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      test_enable,
 
   // job port
   input  logic                      job_valid,
@@ -106,6 +107,14 @@
   logic [15:0] status_second;
   logic        status_pop;
 
+  // gated clocks
+  logic        sweep_clk;
+  logic        user_port_clk;
+  logic        header_clk;
+  logic        user_row_clk;
+  logic        decision_clk;
+  logic        job_add_clk;
+
   assign accept = job_valid && job_ready;
   assign header = word_index == 4'd0;
   assign message_type = job_data[63:60];
@@ -126,7 +135,14 @@
   end
 
   // user table invalidation after reset
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_sweep_gate (
+    .clk(clk),
+    .enable(~swept | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(sweep_clk)
+  );
+
+  always_ff @(posedge sweep_clk or negedge rst_n) begin
     if (!rst_n) begin
       sweep_row <= 8'd0;
       swept <= 1'b0;
@@ -175,7 +191,16 @@
   end
 
   // user table port: sweep, setup writes and job reads
-  always_ff @(posedge clk or negedge rst_n) begin
+  // each gate here also opens while a strobe of its block is high, so that the strobe
+  // falls in the next cycle
+  ice_clock_gate u_user_port_gate (
+    .clk(clk),
+    .enable(~swept | (accept & header) | user_read_enable | user_write_enable | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(user_port_clk)
+  );
+
+  always_ff @(posedge user_port_clk or negedge rst_n) begin
     if (!rst_n) begin
       user_read_enable <= 1'b0;
       user_write_enable <= 1'b0;
@@ -195,7 +220,14 @@
   end
 
   // job header
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_header_gate (
+    .clk(clk),
+    .enable(accept | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(header_clk)
+  );
+
+  always_ff @(posedge header_clk or negedge rst_n) begin
     if (!rst_n) begin
       entry <= '0;
       user <= 8'd0;
@@ -215,7 +247,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge header_clk or negedge rst_n) begin
     if (!rst_n) begin
       delays <= 32'd0;
     end else if (accept && word_index == 4'd1) begin
@@ -224,7 +256,14 @@
   end
 
   // user row, two cycles after the read
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_user_row_gate (
+    .clk(clk),
+    .enable(user_read_enable | (row_pending != 2'd0) | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(user_row_clk)
+  );
+
+  always_ff @(posedge user_row_clk or negedge rst_n) begin
     if (!rst_n) begin
       row_pending <= 2'd0;
       user_valid <= 1'b0;
@@ -324,7 +363,14 @@
 
   // decision memory writes: low half at once, high half in the following cycle, and the
   // code and slot start words after the last message word
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_decision_gate (
+    .clk(clk),
+    .enable(accept | upper_pending | (tail_pending != 2'd0) | decision_write_enable | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(decision_clk)
+  );
+
+  always_ff @(posedge decision_clk or negedge rst_n) begin
     if (!rst_n) begin
       decision_write_enable <= 1'b0;
       decision_write_address <= 9'd0;
@@ -380,7 +426,14 @@
   end
 
   // job table entry, in the cycle after the last word
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_job_add_gate (
+    .clk(clk),
+    .enable(accept | job_add_valid | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(job_add_clk)
+  );
+
+  always_ff @(posedge job_add_clk or negedge rst_n) begin
     if (!rst_n) begin
       job_add_valid <= 1'b0;
       job_add_entry <= '0;
@@ -436,7 +489,6 @@
       status_count <= 2'd0;
       status_valid <= 1'b0;
       status_word <= 16'd0;
-      status_second <= 16'd0;
     end else begin
       status_count <= status_count_next;
       status_valid <= status_count_next != 2'd0;
@@ -445,6 +497,14 @@
       end else if (status_count == 2'd0) begin
         status_word <= reject_word;
       end
+    end
+  end
+
+  // a rejection needs an accepted word, so the header gate serves the second word
+  always_ff @(posedge header_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_second <= 16'd0;
+    end else begin
       if (reject && status_count == 2'(status_pop) + 2'd1) begin
         status_second <= reject_word;
       end
diff -ruN a/rtl/ice_regen.sv b/rtl/ice_regen.sv
--- a/rtl/ice_regen.sv
+++ b/rtl/ice_regen.sv
@@ -142,6 +142,7 @@
   logic        product_enable;
   logic        sample_enable;
   logic        clk_capture;
+  logic        clk_fields;
   logic        clk_jump;
   logic        clk_state;
   logic        clk_dpdch;
@@ -278,7 +279,14 @@
     beats = 10'((words + 11'd1) >> 1);
   end
 
-  always_ff @(posedge clk) begin
+  ice_clock_gate u_fields_gate (
+    .clk         (clk),
+    .enable      (capture_fresh | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_fields)
+  );
+
+  always_ff @(posedge clk_fields) begin
     if (capture_fresh) begin
       case (capture_tag)
         TAG_CODE: begin
@@ -307,13 +315,19 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hdr_valid <= 1'b0;
+    end else begin
+      hdr_valid <= capture_fresh & (capture_tag == TAG_DELAYS);
+    end
+  end
+
+  always_ff @(posedge clk_fields or negedge rst_n) begin
+    if (!rst_n) begin
       hdr_antenna <= 1'b0;
       hdr_first_pair <= 15'd0;
       hdr_words <= 11'd0;
       hdr_entry <= 5'd0;
       hdr_pass <= 3'd0;
     end else begin
-      hdr_valid <= capture_fresh & (capture_tag == TAG_DELAYS);
       if (capture_fresh & (capture_tag == TAG_DELAYS)) begin
         hdr_antenna <= setup_antenna;
         hdr_first_pair <= first_sample[16:2];
diff -ruN a/rtl/ice_residual.sv b/rtl/ice_residual.sv
--- a/rtl/ice_residual.sv
+++ b/rtl/ice_residual.sv
@@ -52,6 +52,7 @@
   logic        stage_last;
   logic [4:0]  stage_entry;
   logic        start;
+  logic        pass_clk;
 
   // read-ahead issue
   logic [4:0][11:0] ahead_pair;
@@ -128,7 +129,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ice_clock_gate u_pass_gate (
+    .clk(clk),
+    .enable(hdr_valid | start | pop),
+    .test_enable(test_enable),
+    .gated_clk(pass_clk)
+  );
+
+  always_ff @(posedge pass_clk) begin
     if (hdr_valid) begin
       next_antenna <= hdr_antenna;
       next_first_pair <= hdr_first_pair[11:0];
@@ -216,6 +224,7 @@
   ice_residual_lane u_north (
     .clk(clk),
     .rst_n(rst_n),
+    .test_enable(test_enable),
     .load(pop & (~head_pair[0] | two_words)),
     .bank(north_pair[2:1]),
     .row({north_pair[11:3], pass_antenna}),
@@ -229,6 +238,7 @@
   ice_residual_lane u_south (
     .clk(clk),
     .rst_n(rst_n),
+    .test_enable(test_enable),
     .load(pop & (head_pair[0] | two_words)),
     .bank(south_pair[2:1]),
     .row({south_pair[11:3], pass_antenna}),
@@ -273,6 +283,7 @@
   ice_finger_port u_finger_port (
     .clk(clk),
     .rst_n(rst_n),
+    .test_enable(test_enable),
     .aligned(aligned),
     .starving(|bank_starving),
     .fb_req(fb_req),
diff -ruN a/rtl/ice_residual_bank.sv b/rtl/ice_residual_bank.sv
--- a/rtl/ice_residual_bank.sv
+++ b/rtl/ice_residual_bank.sv
@@ -64,6 +64,9 @@
   logic [9:0]  macro_row;
   logic [63:0] macro_data;
   logic        front_arrives;
+  logic        write_clk;
+  logic        wait_enable;
+  logic        wait_clk;
 
   // requests of this cycle
   assign finger_here = finger_valid & (finger_bank == 3'(BANK));
@@ -164,7 +167,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ice_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_valid),
+    .test_enable(test_enable),
+    .gated_clk(write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     if (write_valid) begin
       write_row_held <= write_row;
       write_data_held <= write_data;
@@ -182,8 +192,19 @@
     end
   end
 
+  // a counter moves only while its access waits or until it is back at zero
+  assign wait_enable = ahead_waiting | write_held | front_held | (ahead_wait != '0) | (write_wait != '0)
+                       | (front_wait != '0) | ~rst_n;
+
+  ice_clock_gate u_wait_gate (
+    .clk(clk),
+    .enable(wait_enable),
+    .test_enable(test_enable),
+    .gated_clk(wait_clk)
+  );
+
   // wait counters, held at the limit until the access is served
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge wait_clk or negedge rst_n) begin
     if (!rst_n) begin
       ahead_wait <= '0;
       write_wait <= '0;
diff -ruN a/rtl/ice_residual_lane.sv b/rtl/ice_residual_lane.sv
--- a/rtl/ice_residual_lane.sv
+++ b/rtl/ice_residual_lane.sv
@@ -1,6 +1,7 @@
 module ice_residual_lane (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_enable,
   input  logic             load,
   input  logic [1:0]       bank,
   input  logic [9:0]       row,
@@ -16,6 +17,7 @@
   logic [9:0]  operand_row;
   logic [63:0] operand_regenerated;
   logic [63:0] operand_residual;
+  logic        operand_clk;
 
   // operand registers, loaded by the pop
   always_ff @(posedge clk or negedge rst_n) begin
@@ -26,7 +28,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ice_clock_gate u_operand_gate (
+    .clk(clk),
+    .enable(load),
+    .test_enable(test_enable),
+    .gated_clk(operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
     if (load) begin
       operand_bank <= bank;
       operand_row <= row;
diff -ruN a/rtl/ice_scheduler.sv b/rtl/ice_scheduler.sv
--- a/rtl/ice_scheduler.sv
+++ b/rtl/ice_scheduler.sv
@@ -134,6 +134,15 @@
   logic [JOB_ENTRY_BITS-1:0] report_entry;
   logic                      report_accept;
 
+  // gated clocks
+  logic                      busy_clock;
+  logic                      started_clock;
+  logic                      inflight_clock;
+  logic                      best_clock;
+  logic                      offer_clock;
+  logic                      sweep_clock;
+  logic                      report_clock;
+
   function automatic logic positive(input logic [15:0] difference);
     return difference != 16'd0 && !difference[15];
   endfunction
@@ -179,23 +188,63 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_busy_gate (
+    .clk(clk),
+    .enable(job_add_valid | report_accept | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(busy_clock)
+  );
+
+  ice_clock_gate u_started_gate (
+    .clk(clk),
+    .enable(job_add_valid | take | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(started_clock)
+  );
+
+  ice_clock_gate u_inflight_gate (
+    .clk(clk),
+    .enable(job_add_valid | take | pass_done | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(inflight_clock)
+  );
+
+  always_ff @(posedge busy_clock or negedge rst_n) begin
     if (!rst_n) begin
       busy <= '0;
+    end else begin
+      busy <= busy_next;
+    end
+  end
+
+  always_ff @(posedge started_clock or negedge rst_n) begin
+    if (!rst_n) begin
       for (int e = 0; e < ENTRIES; e++) begin
         started[e] <= 4'd0;
-        inflight[e] <= 2'd0;
       end
     end else begin
-      busy <= busy_next;
       for (int e = 0; e < ENTRIES; e++) begin
         if (job_add_valid && job_add_entry == JOB_ENTRY_BITS'(e)) begin
           started[e] <= 4'd0;
-          inflight[e] <= 2'd0;
         end else begin
           if (take && pass_entry == JOB_ENTRY_BITS'(e)) begin
             started[e] <= started[e] + 4'd1;
           end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge inflight_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        inflight[e] <= 2'd0;
+      end
+    end else begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        if (job_add_valid && job_add_entry == JOB_ENTRY_BITS'(e)) begin
+          inflight[e] <= 2'd0;
+        end else begin
           case ({take && pass_entry == JOB_ENTRY_BITS'(e), pass_done && pass_done_entry == JOB_ENTRY_BITS'(e)})
             2'b10: inflight[e] <= inflight[e] + 2'd1;
             2'b01: inflight[e] <= inflight[e] - 2'd1;
@@ -227,10 +276,26 @@
   // sweep, first stage: read one entry
   assign read_fields = entry_fields[sweep_index];
 
+  ice_clock_gate u_sweep_gate (
+    .clk(clk),
+    .enable((sweep_index == '0) | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(sweep_clock)
+  );
+
+  always_ff @(posedge sweep_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      sweep_time <= 16'd0;
+    end else begin
+      if (sweep_index == '0) begin
+        sweep_time <= chip_count;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sweep_index <= '0;
-      sweep_time <= 16'd0;
       read_valid <= 1'b0;
       read_entry <= '0;
       read_busy <= 1'b0;
@@ -242,9 +307,6 @@
       read_total <= 4'd0;
     end else begin
       sweep_index <= sweep_index + 1'b1;
-      if (sweep_index == '0) begin
-        sweep_time <= chip_count;
-      end
       read_valid <= 1'b1;
       read_entry <= sweep_index;
       read_busy <= busy[sweep_index];
@@ -307,9 +369,18 @@
   assign best_taken = take && best_valid && pass_entry == best_entry;
   assign sweep_end = judge_valid && judge_entry == JOB_ENTRY_BITS'(ENTRIES - 1);
 
+  // a better candidate is always busy and eligible, so these two registers open the
+  // gate instead of the comparison, which settles late
+  ice_clock_gate u_best_gate (
+    .clk(clk),
+    .enable(sweep_end | take | (judge_busy & judge_eligible) | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(best_clock)
+  );
+
   // a sweep whose best job runs its last pass meanwhile has passed over the others, so
   // its result is dropped and the next sweep decides
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge best_clock or negedge rst_n) begin
     if (!rst_n) begin
       best_valid <= 1'b0;
       best_entry <= '0;
@@ -341,7 +412,14 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_offer_gate (
+    .clk(clk),
+    .enable(sweep_end | take | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(offer_clock)
+  );
+
+  always_ff @(posedge offer_clock or negedge rst_n) begin
     if (!rst_n) begin
       offer_valid <= 1'b0;
       offer_entry <= '0;
@@ -393,7 +471,15 @@
   end
 
   // status words
-  always_ff @(posedge clk or negedge rst_n) begin
+  // a finished entry is always busy, so the judged entry's own register opens the gate
+  ice_clock_gate u_report_gate (
+    .clk(clk),
+    .enable(report_accept | (~report_valid & judge_busy) | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(report_clock)
+  );
+
+  always_ff @(posedge report_clock or negedge rst_n) begin
     if (!rst_n) begin
       report_valid <= 1'b0;
       report_entry <= '0;
diff -ruN a/rtl/ice_status_queue.sv b/rtl/ice_status_queue.sv
--- a/rtl/ice_status_queue.sv
+++ b/rtl/ice_status_queue.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        intake_valid,
   input  logic [15:0] intake_word,
   output logic        intake_ready,
@@ -26,6 +27,7 @@
   logic [COUNT_BITS-1:0] second;
   logic [COUNT_BITS-1:0] count_next;
   logic [COUNT_BITS-1:0] free_next;
+  logic                  entry_clk;
 
   assign pop = stat_valid && stat_ready;
   assign push_intake = intake_valid && intake_ready;
@@ -36,7 +38,14 @@
   assign free_next = COUNT_BITS'(STATUS_DEPTH) - count_next;
 
   // word store, head first
-  always_ff @(posedge clk or negedge rst_n) begin
+  ice_clock_gate u_entry_gate (
+    .clk(clk),
+    .enable(push_intake | push_scheduler | pop | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(entry_clk)
+  );
+
+  always_ff @(posedge entry_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int i = 0; i < STATUS_DEPTH; i++) begin
         entry[i] <= '0;
diff -ruN a/rtl/ice_top.sv b/rtl/ice_top.sv
--- a/rtl/ice_top.sv
+++ b/rtl/ice_top.sv
@@ -128,6 +128,7 @@
   ice_front_end u_front_end (
     .clk(clk),
     .rst_n(rst_n_sync),
+    .test_enable(scan_en),
     .ant_valid(ant_valid),
     .ant_frame(ant_frame),
     .ant_data(ant_data),
@@ -143,6 +144,7 @@
   ice_job_intake u_job_intake (
     .clk(clk),
     .rst_n(rst_n_sync),
+    .test_enable(scan_en),
     .job_valid(job_valid),
     .job_data(job_data),
     .job_ready(job_ready),
@@ -225,6 +227,7 @@
   ice_status_queue u_status_queue (
     .clk(clk),
     .rst_n(rst_n_sync),
+    .test_enable(scan_en),
     .intake_valid(intake_status_valid),
     .intake_word(intake_status_word),
     .intake_ready(intake_status_ready),
