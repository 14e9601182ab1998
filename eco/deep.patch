diff -ruN a/rtl/ice_finger_port.sv b/rtl/ice_finger_port.sv
--- a/rtl/ice_finger_port.sv
+++ b/rtl/ice_finger_port.sv
@@ -6,20 +6,20 @@
   input  logic        starving,
 
   input  logic        fb_req,
-  input  logic [12:0] fb_addr,
+  input  logic [13:0] fb_addr,
   output logic        fb_ready,
   output logic [63:0] fb_rdata,
   output logic        fb_rvalid,
 
   output logic        request_valid,
   output logic [2:0]  request_bank,
-  output logic [9:0]  request_row,
+  output logic [10:0] request_row,
   output logic [1:0]  east_slot,
   input  logic [63:0] north_data,
   input  logic [63:0] south_data
 );
 
-  logic [12:0] request_addr;
+  logic [13:0] request_addr;
   logic        read_valid;
   logic [2:0]  read_bank;
   logic        east_valid;
@@ -56,7 +56,7 @@
 
   // bank and row of the request
   assign request_bank = request_addr[2:0];
-  assign request_row = {request_addr[11:3], request_addr[12]};
+  assign request_row = {request_addr[12:3], request_addr[13]};
 
   // macro read, east half registers and half select
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/ice_front_end.sv b/rtl/ice_front_end.sv
--- a/rtl/ice_front_end.sv
+++ b/rtl/ice_front_end.sv
@@ -1,4 +1,6 @@
-module ice_front_end (
+module ice_front_end
+  import ice_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_enable,
@@ -13,7 +15,7 @@
   output logic        filled,
 
   output logic        front_valid,
-  output logic [12:0] front_count,
+  output logic [13:0] front_count,
   output logic [63:0] front_data
 );
 
@@ -52,7 +54,7 @@
       front_valid <= 1'b0;
     end else begin
       aligned <= aligned | marker;
-      filled <= filled | chip_count[13];
+      filled <= filled | chip_count[RESIDUAL_BITS];
       front_valid <= take;
     end
   end
@@ -82,7 +84,7 @@
   // antenna word towards its bank, held until the next word
   always_ff @(posedge take_clk) begin
     if (take) begin
-      front_count <= word_count[12:0];
+      front_count <= word_count[RESIDUAL_BITS-1:0];
       front_data <= port_data;
     end
   end
diff -ruN a/rtl/ice_pkg.sv b/rtl/ice_pkg.sv
--- a/rtl/ice_pkg.sv
+++ b/rtl/ice_pkg.sv
@@ -7,7 +7,8 @@
   // time base and residual
   localparam int SLOT_CHIPS = 2560;
   localparam int FRAME_CHIPS = 38400;
-  localparam int RESIDUAL_WORDS = 8192;
+  localparam int RESIDUAL_WORDS = 16384;
+  localparam int RESIDUAL_BITS = $clog2(RESIDUAL_WORDS);
   localparam int OVERWRITE_MARGIN = 64;
 
   // samples from the slot start to the last covered sample, less the first finger delay
diff -ruN a/rtl/ice_residual.sv b/rtl/ice_residual.sv
--- a/rtl/ice_residual.sv
+++ b/rtl/ice_residual.sv
@@ -7,7 +7,7 @@
   input  logic        aligned,
 
   input  logic        front_valid,
-  input  logic [12:0] front_count,
+  input  logic [13:0] front_count,
   input  logic [63:0] front_data,
 
   input  logic        hdr_valid,
@@ -28,7 +28,7 @@
   output logic [4:0]  pass_done_entry,
 
   input  logic        fb_req,
-  input  logic [12:0] fb_addr,
+  input  logic [13:0] fb_addr,
   output logic        fb_ready,
   output logic [63:0] fb_rdata,
   output logic        fb_rvalid
@@ -37,7 +37,7 @@
   // next pass, waiting for the running one
   logic        next_valid;
   logic        next_antenna;
-  logic [11:0] next_first_pair;
+  logic [12:0] next_first_pair;
   logic [10:0] next_words;
   logic [4:0]  next_entry;
 
@@ -45,7 +45,7 @@
   logic        reading;
   logic        pass_antenna;
   logic [4:0]  pass_entry;
-  logic [11:0] issue_pair;
+  logic [12:0] issue_pair;
   logic [10:0] issue_left;
   logic [7:0]  reserved;
   logic        stage_valid;
@@ -55,30 +55,30 @@
   logic        pass_clk;
 
   // read-ahead issue
-  logic [4:0][11:0] ahead_pair;
+  logic [4:0][12:0] ahead_pair;
   logic [4:0][10:0] ahead_left;
   logic [3:0]       ahead_ok;
-  logic [11:0]      issue_pair_next;
+  logic [12:0]      issue_pair_next;
   logic [10:0]      issue_left_next;
   logic [7:0]       issue;
-  logic [7:0][9:0]  issue_row;
+  logic [7:0][10:0] issue_row;
   logic [7:0]       free;
 
   // pop
-  logic [11:0] head_pair;
-  logic [11:0] second_pair;
+  logic [12:0] head_pair;
+  logic [12:0] second_pair;
   logic        two_words;
   logic [7:0]  ready;
   logic        pop;
   logic [7:0]  pop_bank;
 
   // lanes
-  logic [11:1]       north_pair;
-  logic [11:1]       south_pair;
+  logic [12:1]       north_pair;
+  logic [12:1]       south_pair;
   logic [63:0]       north_regenerated;
   logic [63:0]       south_regenerated;
   logic [1:0][3:0]   lane_write_valid;
-  logic [1:0][9:0]   lane_write_row;
+  logic [1:0][10:0]  lane_write_row;
   logic [1:0][63:0]  lane_write_data;
   logic [1:0][3:0][63:0] lane_ahead_data;
 
@@ -92,7 +92,7 @@
   // finger port
   logic        request_valid;
   logic [2:0]  request_bank;
-  logic [9:0]  request_row;
+  logic [10:0] request_row;
   logic [1:0]  east_slot;
 
   // a pass starts once every word of the previous one is in a write register
@@ -139,7 +139,7 @@
   always_ff @(posedge pass_clk) begin
     if (hdr_valid) begin
       next_antenna <= hdr_antenna;
-      next_first_pair <= hdr_first_pair[11:0];
+      next_first_pair <= hdr_first_pair[12:0];
       next_words <= hdr_words;
       next_entry <= hdr_entry;
     end
@@ -157,7 +157,7 @@
   assign free = ~reserved | pop_bank;
 
   for (genvar j = 0; j < 5; j++) begin : g_count
-    assign ahead_pair[j] = issue_pair + 12'(j);
+    assign ahead_pair[j] = issue_pair + 13'(j);
     assign ahead_left[j] = issue_left - 11'(j);
   end
 
@@ -199,12 +199,12 @@
 
     assign offset = 2'(3'(b) - issue_pair[2:0]);
     assign issue[b] = |here;
-    assign issue_row[b] = {ahead_pair[offset][11:3], pass_antenna};
+    assign issue_row[b] = {ahead_pair[offset][12:3], pass_antenna};
   end
 
   // pop when both words are read ahead and their write registers are empty
-  assign head_pair = fifo_first_pair[11:0];
-  assign second_pair = head_pair + 12'd1;
+  assign head_pair = fifo_first_pair[12:0];
+  assign second_pair = head_pair + 13'd1;
   assign two_words = fifo_count == 2'd2;
   assign ready = ahead_full & ~write_full;
   assign pop = fifo_valid & reading & ready[head_pair[2:0]] & (~two_words | ready[second_pair[2:0]]);
@@ -212,8 +212,8 @@
   assign fifo_pop = pop;
 
   // even pairs to the north lane, odd pairs to the south lane
-  assign north_pair = head_pair[0] ? second_pair[11:1] : head_pair[11:1];
-  assign south_pair = head_pair[0] ? head_pair[11:1] : second_pair[11:1];
+  assign north_pair = head_pair[0] ? second_pair[12:1] : head_pair[12:1];
+  assign south_pair = head_pair[0] ? head_pair[12:1] : second_pair[12:1];
   assign north_regenerated = head_pair[0] ? fifo_y1 : fifo_y0;
   assign south_regenerated = head_pair[0] ? fifo_y0 : fifo_y1;
 
@@ -227,7 +227,7 @@
     .test_enable(test_enable),
     .load(pop & (~head_pair[0] | two_words)),
     .bank(north_pair[2:1]),
-    .row({north_pair[11:3], pass_antenna}),
+    .row({north_pair[12:3], pass_antenna}),
     .regenerated(north_regenerated),
     .ahead_data(lane_ahead_data[0]),
     .write_valid(lane_write_valid[0]),
@@ -241,7 +241,7 @@
     .test_enable(test_enable),
     .load(pop & (head_pair[0] | two_words)),
     .bank(south_pair[2:1]),
-    .row({south_pair[11:3], pass_antenna}),
+    .row({south_pair[12:3], pass_antenna}),
     .regenerated(south_regenerated),
     .ahead_data(lane_ahead_data[1]),
     .write_valid(lane_write_valid[1]),
@@ -272,7 +272,7 @@
       .write_full(write_full[b]),
       .front_valid(front_valid),
       .front_bank(front_count[3:1]),
-      .front_row({front_count[12:4], front_count[0]}),
+      .front_row({front_count[13:4], front_count[0]}),
       .front_data(front_data),
       .finger_data(finger_data[b]),
       .starving(bank_starving[b])
diff -ruN a/rtl/ice_residual_bank.sv b/rtl/ice_residual_bank.sv
--- a/rtl/ice_residual_bank.sv
+++ b/rtl/ice_residual_bank.sv
@@ -8,22 +8,22 @@
 
   input  logic        finger_valid,
   input  logic [2:0]  finger_bank,
-  input  logic [9:0]  finger_row,
+  input  logic [10:0] finger_row,
 
   input  logic        ahead_issue,
-  input  logic [9:0]  ahead_row,
+  input  logic [10:0] ahead_row,
   input  logic        ahead_pop,
   output logic        ahead_full,
   output logic [63:0] ahead_data,
 
   input  logic        write_valid,
-  input  logic [9:0]  write_row,
+  input  logic [10:0] write_row,
   input  logic [63:0] write_data,
   output logic        write_full,
 
   input  logic        front_valid,
   input  logic [2:0]  front_bank,
-  input  logic [9:0]  front_row,
+  input  logic [10:0] front_row,
   input  logic [63:0] front_data,
 
   output logic [63:0] finger_data,
@@ -36,9 +36,9 @@
   localparam logic [1:0] AHEAD_FULL = 2'd3;
 
   logic [1:0]  ahead_state;
-  logic [9:0]  ahead_row_held;
+  logic [10:0] ahead_row_held;
   logic        write_held;
-  logic [9:0]  write_row_held;
+  logic [10:0] write_row_held;
   logic [63:0] write_data_held;
   logic        front_held;
   logic        finger_read;
@@ -57,11 +57,11 @@
   logic        grant_write;
   logic        grant_front;
   logic        read_access;
-  logic [9:0]  read_row;
+  logic [10:0] read_row;
   logic        read_hit;
   logic        write_leaves;
   logic        macro_write;
-  logic [9:0]  macro_row;
+  logic [10:0] macro_row;
   logic [63:0] macro_data;
   logic        front_arrives;
   logic        write_clk;
diff -ruN a/rtl/ice_residual_lane.sv b/rtl/ice_residual_lane.sv
--- a/rtl/ice_residual_lane.sv
+++ b/rtl/ice_residual_lane.sv
@@ -4,17 +4,17 @@
   input  logic             test_enable,
   input  logic             load,
   input  logic [1:0]       bank,
-  input  logic [9:0]       row,
+  input  logic [10:0]      row,
   input  logic [63:0]      regenerated,
   input  logic [3:0][63:0] ahead_data,
   output logic [3:0]       write_valid,
-  output logic [9:0]       write_row,
+  output logic [10:0]      write_row,
   output logic [63:0]      write_data
 );
 
   logic        operand_valid;
   logic [1:0]  operand_bank;
-  logic [9:0]  operand_row;
+  logic [10:0] operand_row;
   logic [63:0] operand_regenerated;
   logic [63:0] operand_residual;
   logic        operand_clk;
diff -ruN a/rtl/ice_sram_bank.sv b/rtl/ice_sram_bank.sv
--- a/rtl/ice_sram_bank.sv
+++ b/rtl/ice_sram_bank.sv
@@ -3,7 +3,7 @@
   input  logic        test_enable,
   input  logic        read_enable,
   input  logic        write_enable,
-  input  logic [9:0]  address,
+  input  logic [10:0] address,
   input  logic [63:0] write_data,
   input  logic        ahead_capture,
   input  logic        finger_capture,
@@ -16,7 +16,7 @@
   logic        finger_clk;
 
   // read and write together is the write-through bypass
-  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
     .A_CLK(clk),
     .A_MEN(read_enable | write_enable),
     .A_WEN(write_enable),
@@ -31,7 +31,7 @@
     .A_BIST_MEN(1'b0),
     .A_BIST_WEN(1'b0),
     .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(10'd0),
+    .A_BIST_ADDR(11'd0),
     .A_BIST_DIN(64'd0),
     .A_BIST_BM(64'd0)
   );
diff -ruN a/rtl/ice_top.sv b/rtl/ice_top.sv
--- a/rtl/ice_top.sv
+++ b/rtl/ice_top.sv
@@ -17,7 +17,7 @@
   input  logic [63:0] ant_data,
 
   input  logic        fb_req,
-  input  logic [12:0] fb_addr,
+  input  logic [13:0] fb_addr,
   output logic        fb_ready,
   output logic [63:0] fb_rdata,
   output logic        fb_rvalid,
@@ -45,7 +45,7 @@
   logic [15:0] frame_start;
   logic        filled;
   logic        front_valid;
-  logic [12:0] front_count;
+  logic [13:0] front_count;
   logic [63:0] front_data;
 
   // job intake
diff -ruN a/tests/xcheck/ice_xcheck_tb.sv b/tests/xcheck/ice_xcheck_tb.sv
--- a/tests/xcheck/ice_xcheck_tb.sv
+++ b/tests/xcheck/ice_xcheck_tb.sv
@@ -34,7 +34,7 @@
   logic ant_frame = 1'b0;
   logic [63:0] ant_data = '0;
   logic fb_req = 1'b0;
-  logic [12:0] fb_addr = '0;
+  logic [13:0] fb_addr = '0;
   logic ring_si = 1'b0;
   logic ring_shift = 1'b0;
   logic ring_update = 1'b0;
@@ -204,7 +204,7 @@
   task automatic finger_read(int count);
     logic ready;
     fb_req <= 1'b1;
-    fb_addr <= {1'(count), 12'(count >> 1)};
+    fb_addr <= {1'(count), 13'(count >> 1)};
     do begin
       ready = fb_ready;
       @(negedge clk);
