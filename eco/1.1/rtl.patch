diff --git a/rtl/ctt_event_log.sv b/rtl/ctt_event_log.sv
index b3a996e..348f4c9 100644
--- a/rtl/ctt_event_log.sv
+++ b/rtl/ctt_event_log.sv
@@ -21,7 +21,8 @@ module ctt_event_log (
 
   // registers
   output logic [8:0]       log_count,
-  output logic [3:0]       event_written
+  output logic [3:0]       event_written,
+  output logic [3:0]       expiry_written
 );
 
   logic [3:0]       head_valid;
@@ -126,6 +127,12 @@ module ctt_event_log (
 
   assign event_written = pop;
 
+  // expiry events among those taken
+  assign expiry_written[0] = pop[0] && head_data[0][61:58] == ctt_pkg::EVENT_EXPIRY;
+  assign expiry_written[1] = pop[1] && head_data[1][61:58] == ctt_pkg::EVENT_EXPIRY;
+  assign expiry_written[2] = pop[2] && head_data[2][61:58] == ctt_pkg::EVENT_EXPIRY;
+  assign expiry_written[3] = pop[3] && head_data[3][61:58] == ctt_pkg::EVENT_EXPIRY;
+
   always_ff @(posedge clk_half) begin
     if (half_reset) begin
       last_host <= 2'd3;
diff --git a/rtl/ctt_regs.sv b/rtl/ctt_regs.sv
index 50ea657..f181397 100644
--- a/rtl/ctt_regs.sv
+++ b/rtl/ctt_regs.sv
@@ -39,6 +39,7 @@ module ctt_regs (
   // event log
   input  logic [8:0]        log_count,
   input  logic [3:0]        event_written,
+  input  logic [3:0]        expiry_written,
 
   // partitions
   input  logic [3:0]        sts_idle,
@@ -73,6 +74,7 @@ module ctt_regs (
   logic              is_log_count;
   logic              is_event_count;
   logic              is_lost_count;
+  logic              is_expiry_count;
   logic              is_timeout;
   logic              is_function;
   logic              mapped;
@@ -83,6 +85,7 @@ module ctt_regs (
   logic [3:0]        lost_pulse;
   logic [3:0][31:0]  event_count;
   logic [3:0][15:0]  lost_count;
+  logic [3:0][15:0]  expiry_count;
 
   // handshake
   assign idle = !write_accept && !read_accept && !table_wait && !s_axi_bvalid && !s_axi_rvalid;
@@ -149,10 +152,12 @@ module ctt_regs (
   assign is_event_count = low_page && index[4:2] == 3'b010;
   assign is_lost_count = low_page && index[4:2] == 3'b011;
   assign is_timeout = low_page && index[4] && index != 5'd31;
+  assign is_expiry_count = access_address[15:4] == 12'h008;
   assign is_function = access_address[15:10] == 6'b000100;
 
   assign mapped = aligned && (is_id || is_status || is_tick_divider || is_quarantine || is_log_count
-                              || is_event_count || is_lost_count || is_timeout || is_function);
+                              || is_event_count || is_lost_count || is_timeout || is_expiry_count
+                              || is_function);
 
   assign write_commit = write_accept && mapped && access_strobe_full;
 
@@ -211,12 +216,13 @@ module ctt_regs (
     end
   end
 
-  // event and loss counters
+  // event, loss and expiry counters
   always_ff @(posedge clk_half) begin
     for (int host = 0; host < 4; host++) begin
       if (half_reset) begin
         event_count[host] <= 32'd0;
         lost_count[host] <= 16'd0;
+        expiry_count[host] <= 16'd0;
       end else begin
         if (event_written[host]) begin
           event_count[host] <= event_count[host] + 32'd1;
@@ -224,6 +230,9 @@ module ctt_regs (
         if (lost_pulse[host] && lost_count[host] != 16'hFFFF) begin
           lost_count[host] <= lost_count[host] + 16'd1;
         end
+        if (expiry_written[host] && expiry_count[host] != 16'hFFFF) begin
+          expiry_count[host] <= expiry_count[host] + 16'd1;
+        end
       end
     end
   end
@@ -256,6 +265,9 @@ module ctt_regs (
       if (is_timeout) begin
         read_value = {12'd0, timeout[code_index]};
       end
+      if (is_expiry_count) begin
+        read_value = {16'd0, expiry_count[host_index]};
+      end
     end
   end
 
diff --git a/rtl/ctt_top.sv b/rtl/ctt_top.sv
index 0bfec2b..c2f0219 100644
--- a/rtl/ctt_top.sv
+++ b/rtl/ctt_top.sv
@@ -95,6 +95,7 @@ module ctt_top (
   logic [14:0][19:0] timeout;
   logic [8:0]        log_count;
   logic [3:0]        event_written;
+  logic [3:0]        expiry_written;
 
   logic [3:0]        fn_req_valid;
   logic [3:0][9:0]   fn_req_tag;
@@ -163,6 +164,7 @@ module ctt_top (
     .timeout          (timeout),
     .log_count        (log_count),
     .event_written    (event_written),
+    .expiry_written   (expiry_written),
     .sts_idle         (sts_idle),
     .sts_lost         (sts_lost),
     .cfg_tick_divider (cfg_tick_divider),
@@ -200,8 +202,9 @@ module ctt_top (
     .evt_valid     (evt_valid),
     .evt_data      (evt_data),
     .evt_ready     (evt_ready),
-    .log_count     (log_count),
-    .event_written (event_written)
+    .log_count      (log_count),
+    .event_written  (event_written),
+    .expiry_written (expiry_written)
   );
 
   // host 0
