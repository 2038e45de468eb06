diff --git a/rtl/ctt_chan.sv b/rtl/ctt_chan.sv
--- a/rtl/ctt_chan.sv
+++ b/rtl/ctt_chan.sv
@@ -107,6 +107,9 @@
 
   // wheel
   logic [20:0] tick;
+  logic        tick_due;
+  logic        qtr_edge;
+  logic        tick_step;
   logic [7:0]  quarantine;
   logic        row_request;
   logic [1:0]  row_group;
@@ -150,6 +153,7 @@
     .clk_core    (clk_core),
     .clk_half    (clk_half),
     .clk_qtr     (clk_qtr),
+    .qtr_edge    (qtr_edge),
     .treq_phase  (treq_phase),
     .half_second (half_second),
     .block_reset (block_reset),
@@ -253,6 +257,7 @@
     .cfg_tick_divider (cfg_tick_divider),
     .cfg_quarantine   (cfg_quarantine),
     .tick             (tick),
+    .tick_due         (tick_due),
     .quarantine       (quarantine),
     .insert_valid     (insert_valid),
     .insert_index     (alloc_index),
@@ -271,10 +276,14 @@
     .busy             (wheel_busy)
   );
 
+  // the tick steps at the end of this clk_core cycle
+  assign tick_step = tick_due & qtr_edge;
+
   ctt_matcher u_matcher (
     .clk               (clk_core),
     .reset             (reset),
-    .tick              (tick[9:0]),
+    .tick              (tick),
+    .tick_step         (tick_step),
     .quarantine        (quarantine),
     .cpl_valid         (cpl_valid),
     .cpl_hdr           (cpl_hdr),
diff --git a/rtl/ctt_clock_ctrl.sv b/rtl/ctt_clock_ctrl.sv
--- a/rtl/ctt_clock_ctrl.sv
+++ b/rtl/ctt_clock_ctrl.sv
@@ -15,6 +15,7 @@
   output logic clk_core,
   output logic clk_half,
   output logic clk_qtr,
+  output logic qtr_edge,
   output logic treq_phase,
   output logic half_second,
   output logic block_reset,
@@ -148,6 +149,9 @@
   );
 
   assign half_second = phase_count[0];
+
+  // the clk_root edge that ends this cycle is a clk_qtr edge
+  assign qtr_edge = qtr_enable_q;
   assign block_reset = block_reset_q;
   assign reset = reset_q;
   assign gates_open = open_q;
diff --git a/rtl/ctt_matcher.sv b/rtl/ctt_matcher.sv
--- a/rtl/ctt_matcher.sv
+++ b/rtl/ctt_matcher.sv
@@ -9,7 +9,8 @@
 (
   input  logic        clk,
   input  logic        reset,
-  input  logic [9:0]  tick,
+  input  logic [20:0] tick,
+  input  logic        tick_step,
   input  logic [7:0]  quarantine,
 
   // completion headers
@@ -103,6 +104,7 @@
   logic        expire;
   logic        release_tag;
   logic [16:0] rotations;
+  logic        slot_behind;
   event_code_t code;
   logic        raise;
 
@@ -209,8 +211,7 @@
 
   // update stage: expiry checks
   // The record pipeline has compared the deadline for both values of the
-  // slot's borrow, and the slot picks one. A quarantine moves the deadline on
-  // by whole rotations, so the tag keeps its slot.
+  // slot's borrow, and the slot picks one.
   assign slot_borrow = update_tick_low < update_slot;
   assign deadline_passed = slot_borrow ? update_passed[1] : update_passed[0];
   assign expire = update_check && outstanding && !update_untimed && deadline_passed;
@@ -231,7 +232,13 @@
   assign writeback_valid = deliver && s2_status_ok && !s2_last;
   assign writeback_record = {update_record[63:46], s2_left, update_record[32:0]};
   assign expire_valid = expire;
-  assign expire_record = {update_record[63], update_record[62:46] + rotations, update_record[45:0]};
+  // The quarantine counts from the tick of the expiry event, however late the
+  // check came. The event takes the tick of the next cycle, which is one on
+  // where the tick steps at this edge. The new deadline keeps the tag's slot,
+  // so it lies QUARANTINE rotations on, and one more where the slot is behind
+  // the event's tick.
+  assign slot_behind = tick_step ? update_slot <= tick[3:0] : update_slot < tick[3:0];
+  assign expire_record = {update_record[63], tick[20:4] + rotations + 17'(slot_behind), update_record[45:0]};
 
   // event of this operation
   always_comb begin
diff --git a/rtl/ctt_wheel.sv b/rtl/ctt_wheel.sv
--- a/rtl/ctt_wheel.sv
+++ b/rtl/ctt_wheel.sv
@@ -14,6 +14,7 @@
   input  logic [15:0] cfg_tick_divider,
   input  logic [7:0]  cfg_quarantine,
   output logic [20:0] tick,
+  output logic        tick_due,
   output logic [7:0]  quarantine,
 
   // insert
@@ -72,11 +73,13 @@
   end
 
   // tick counter
+  assign tick_due = divider_count >= tick_divider;
+
   always_ff @(posedge clk_qtr) begin
     if (reset) begin
       divider_count <= 16'd0;
       tick <= 21'd0;
-    end else if (divider_count >= tick_divider) begin
+    end else if (tick_due) begin
       divider_count <= 16'd0;
       tick <= tick + 21'd1;
     end else begin
