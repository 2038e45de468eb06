diff -ruN a/tb/ctt_ref_pkg.sv b/tb/ctt_ref_pkg.sv
--- a/tb/ctt_ref_pkg.sv
+++ b/tb/ctt_ref_pkg.sv
@@ -413,6 +413,7 @@
     longint exp_lo[TAGS];
     longint exp_hi[TAGS];
     longint backlog_mark[TAGS];
+    longint release_mark[TAGS];
     bit deadline_known[TAGS];
     longint deadline_lo[TAGS];
     longint deadline_hi[TAGS];
@@ -699,6 +700,14 @@
       set_busy(-1, e);
     endfunction
 
+    // The release is the scanner's check at the end of the quarantine, so it
+    // waits behind a busy event path as an expiry does
+    function longint release_bound(int idx);
+      if (rel_hi[idx] == FOREVER) return FOREVER;
+      return rel_hi[idx] + 2 * (event_backlog_edges - release_mark[idx])
+             + ((event_backlog_edges > release_mark[idx]) ? 16 * ticks.l_max : 0);
+    endfunction
+
     function void release_tag(int idx, longint e);
       state[idx] = S_FREE;
       free_lo[idx] = rel_lo[idx];
@@ -834,7 +843,10 @@
         return;
       end
       if (state[idx] == S_PENDING && n >= out_edge[idx]) state[idx] = S_OUT;
-      if (state[idx] == S_QUAR && n > rel_hi[idx]) release_tag(idx, n);
+      if (state[idx] == S_QUAR && n > release_bound(idx)) begin
+        rel_hi[idx] = release_bound(idx);
+        release_tag(idx, n);
+      end
       case (state[idx])
         S_FREE: cands.push_back(S_FREE);
         S_PENDING: begin
@@ -1084,6 +1096,7 @@
         expiries++;
         expired[idx] = 1;
         expired_edge[idx] = e;
+        release_mark[idx] = event_backlog_edges;
         state[idx] = S_QUAR;
         busy_change = e;
         // quarantine ends QUARANTINE x 16 ticks after the deadline
@@ -1147,7 +1160,10 @@
       while (stale.size() > 0 && stale[0].keep_until < e) void'(stale.pop_front());
       for (int i = 0; i < TAGS; i++) begin
         if (state[i] == S_PENDING && e >= out_edge[i]) state[i] = S_OUT;
-        if (state[i] == S_QUAR && e > rel_hi[i] && unresolved[i] == null) release_tag(i, e);
+        if (state[i] == S_QUAR && unresolved[i] == null && e > release_bound(i)) begin
+          rel_hi[i] = release_bound(i);
+          release_tag(i, e);
+        end
         if (strict_expiry && state[i] == S_OUT && must_expire[i] && !expired[i] && exp_hi[i] != FOREVER
             && unresolved[i] == null && e > exp_hi[i]) begin
           // Past its window the expiry may still wait behind events that the log
@@ -1196,6 +1212,17 @@
       return w;
     endfunction
 
+    // tags whose expiry may come within 256 edges of e: a read of the log as
+    // empty waits for these to come or to be overdue
+    function int may_expire(longint e);
+      int w;
+      w = 0;
+      for (int i = 0; i < TAGS; i++)
+        if ((state[i] == S_OUT || state[i] == S_PENDING) && can_expire[i] && !expired[i] && exp_hi[i] != FOREVER
+            && exp_lo[i] <= e + 256 && e <= exp_hi[i] + expiry_margin) w++;
+      return w;
+    endfunction
+
     // expiries due by edge e that were not seen
     function int overdue(longint e);
       int w;
@@ -1299,7 +1326,10 @@
       value[i] = w.after;
       history = hist[i];
       history.q.push_back(w);
-      if (history.q.size() > 8) void'(history.q.pop_front());
+      // Every write is kept: a lookup's window can reach back over many writes
+      // to its word, since each access to the function table stretches the
+      // lookups in flight, and a value dropped here would be missing from the
+      // values that the lookup may have read.
       open_index = i;
     endfunction
 
diff -ruN a/tb/ctt_tb_host.sv b/tb/ctt_tb_host.sv
--- a/tb/ctt_tb_host.sv
+++ b/tb/ctt_tb_host.sv
@@ -200,6 +200,7 @@
     s = stim[HOST];
     if (s.directed.size() > 0) return 1'b1;
     if (!s.requests_on || s.request_budget == 0) return 1'b0;
+    if (s.request_spacing > 0 && now_edge < s.last_handout_edge + s.request_spacing) return 1'b0;
     return r.chance(s.request_percent);
   endfunction
 
diff -ruN a/tb/ctt_tb_pkg.sv b/tb/ctt_tb_pkg.sv
--- a/tb/ctt_tb_pkg.sv
+++ b/tb/ctt_tb_pkg.sv
@@ -20,6 +20,9 @@
     bit requests_on;
     int request_percent;
     int request_budget;
+    // with request_spacing set, no tag request is raised within that many
+    // clk_root cycles of the last hand-out
+    int request_spacing;
     int functions[$];
     int length_min;
     int length_max;
@@ -94,6 +97,7 @@
       headers_sent = 0;
       last_header_edge = -100;
       last_handout_edge = -100;
+      request_spacing = 0;
       first_ready_edge = -1;
     endfunction
 
diff -ruN a/tb/ctt_tb_resets.svh b/tb/ctt_tb_resets.svh
--- a/tb/ctt_tb_resets.svh
+++ b/tb/ctt_tb_resets.svh
@@ -142,6 +142,15 @@
     if (owed == 0) break;
     cycles(16);
   end
+
+  // An expiry still due would come out after the log has been read as empty.
+  // Each such wait ends with the tag's window, so it needs no limit.
+  forever begin
+    owed = 0;
+    for (int h = 0; h < HOSTS; h++) owed += hosts[h].may_expire(now_edge);
+    if (owed == 0) break;
+    cycles(16);
+  end
   cycles(64);
 endtask
 
diff -ruN a/tb/ctt_tb_tests_expiry.svh b/tb/ctt_tb_tests_expiry.svh
--- a/tb/ctt_tb_tests_expiry.svh
+++ b/tb/ctt_tb_tests_expiry.svh
@@ -441,6 +441,14 @@
   // One-tick timeouts with ticks of four clk_qtr cycles, so that inserts land
   // at every phase of the tick, also at the edge where the scanner reads
   // their row. Each expiry must come within its tick, not a rotation later.
+  // That holds only while each tick has no more checks than the scanner can
+  // make in it, one every four clk_core cycles (doc/interface.rst, Expiry and
+  // quarantine): four in a tick of 16 clk_root cycles. Every tag takes a
+  // check in its deadline tick and another one rotation later, at the end of
+  // its quarantine, in the same slot, so hand-outs are kept 20 cycles apart,
+  // at most one a tick. Closer hand-outs let a slot hold more checks than its
+  // tick, and the later expiries came several ticks late, as the
+  // specification allows.
   settle(2000);
   reg_write(A_TICK_DIVIDER, 3);
   restart_ticks();
@@ -455,6 +463,7 @@
   stim[0].length_max = 64;
   stim[0].request_percent = 25;
   stim[0].withhold_percent = 100;
+  stim[0].request_spacing = 20;
   hosts[0].expiry_margin = 48;
   stim[0].requests_on = 1'b1;
   count_reads_start();
@@ -462,6 +471,7 @@
   stim[0].requests_on = 1'b0;
   cycles(600);
   stop_background();
+  stim[0].request_spacing = 0;
   hosts[0].expiry_margin = 256;
 
   // DR-4 with the clear queued as a stream of inserts starts
diff -ruN a/tb/ctt_tb_tests_ports.svh b/tb/ctt_tb_tests_ports.svh
--- a/tb/ctt_tb_tests_ports.svh
+++ b/tb/ctt_tb_tests_ports.svh
@@ -518,6 +518,24 @@
   set_timeout(2, 12);
   set_timeout(5, 25);
   set_timeout(9, 60);
+  // Every word that these functions use first gets the codes of this part,
+  // before any lookup: a word left from the register part above holds codes
+  // whose timeouts of 5,000 ticks and more outlast the run, and a read whose
+  // lookup may find one of them is never completed, since it may expire at
+  // any moment of that window.
+  for (int w = 0; w < 16; w++) begin
+    value = '0;
+    for (int k = 0; k < 8; k++) begin
+      case (test_rng.range(0, 4))
+        0: value[4 * k +: 4] = 4'd0;
+        1: value[4 * k +: 4] = 4'd2;
+        2: value[4 * k +: 4] = 4'd5;
+        3: value[4 * k +: 4] = 4'd9;
+        default: value[4 * k +: 4] = 4'd15;
+      endcase
+    end
+    reg_write(A_FUNCTION + 16'(4 * w), value);
+  end
   restart_ticks();
   for (int f = 0; f < 128; f += 3) funcs.push_back(f);
   for (int h = 0; h < HOSTS; h++) begin
