diff --git a/tb/ctt_ref_pkg.sv b/tb/ctt_ref_pkg.sv
index b646e24..0cd69f2 100644
--- a/tb/ctt_ref_pkg.sv
+++ b/tb/ctt_ref_pkg.sv
@@ -1099,11 +1099,14 @@ package ctt_ref_pkg;
         release_mark[idx] = event_backlog_edges;
         state[idx] = S_QUAR;
         busy_change = e;
-        // quarantine ends QUARANTINE x 16 ticks after the deadline
-        if (deadline_known[idx] && ticks.valid) begin
-          k = deadline_lo[idx] + ((longint'(field) - deadline_lo[idx]) & 1023);
-          rel_lo[idx] = ticks.earliest_start(deadline_lo[idx] + 16 * max2(1, q_min));
-          rel_hi[idx] = ticks.latest_end(k + 16 * max2(1, q_max)) + max2(512, expiry_margin);
+        // The quarantine ends QUARANTINE x 16 ticks after the tick of the
+        // expiry, however late that came, and the tag returns at the next
+        // check of its slot, up to 15 ticks after that.
+        if (ticks.valid) begin
+          top = ticks.hi_at(e);
+          k = top - ((top - longint'(field)) & 1023);
+          rel_lo[idx] = ticks.earliest_start(k + 16 * max2(1, q_min));
+          rel_hi[idx] = ticks.latest_end(k + 16 * max2(1, q_max) + 15) + max2(512, expiry_margin);
         end else begin
           rel_lo[idx] = exp_lo[idx] + 16 * max2(1, q_min) * ticks.l_min;
           rel_hi[idx] = FOREVER;
diff --git a/tb/ctt_tb.sv b/tb/ctt_tb.sv
index 8b65acd..7c5a137 100644
--- a/tb/ctt_tb.sv
+++ b/tb/ctt_tb.sv
@@ -314,10 +314,13 @@ module ctt_tb;
       "block_reset":  test_block_reset();
       "axi":          test_axi();
       "backpressure": test_backpressure();
+      "quarantine":   test_quarantine();
       "contract":     test_contract();
       "one_parity":   test_one_parity();
       default:        fail($sformatf("unknown test %s", test));
     endcase
+    // +quarantine appends the quarantine run's cases
+    if ($test$plusargs("quarantine") && test != "quarantine") test_quarantine();
     finish_run();
   end
 
diff --git a/tb/ctt_tb_tests_expiry.svh b/tb/ctt_tb_tests_expiry.svh
index b80b669..76528d5 100644
--- a/tb/ctt_tb_tests_expiry.svh
+++ b/tb/ctt_tb_tests_expiry.svh
@@ -1,4 +1,4 @@
-// Expiry runs: expiry, race, backpressure; included in ctt_tb
+// Expiry runs: expiry, race, backpressure, quarantine; included in ctt_tb
 
 // one tag request with the given function; returns its read once handed out
 task automatic request_one(int h, int func, int length, output read_t rd);
@@ -717,3 +717,338 @@ task automatic test_backpressure();
   u_axi.exact_counts = 1'b0;
   u_axi.exact_log_count = -1;
 endtask
+
+// host 0's events and contexts as taken at the ports, for the quarantine run
+bit quarantine_watch = 1'b0;
+bit [63:0] watched_events[$];
+longint watched_event_edges[$];
+bit [95:0] watched_contexts[$];
+longint watched_context_edges[$];
+
+initial begin
+  wait (started);
+  forever begin
+    @(negedge clk_root);
+    if (quarantine_watch) begin
+      if (half_phase && evt_valid && evt_ready && evt_data[63:62] == 2'd0) begin
+        watched_events.push_back(evt_data);
+        watched_event_edges.push_back(now_edge);
+      end
+      if (h0_ctx_valid) begin
+        watched_contexts.push_back(h0_ctx_data);
+        watched_context_edges.push_back(now_edge);
+      end
+    end
+  end
+end
+
+function automatic int watched_event(int code, bit [9:0] tag, bit [1:0] gen);
+  foreach (watched_events[i])
+    if (watched_events[i][61:58] == code && watched_events[i][57:48] == tag && watched_events[i][47:46] == gen)
+      return i;
+  return -1;
+endfunction
+
+localparam int FUNC_HELD = 100;
+localparam int FUNC_HOLDING = 99;
+localparam int QUARANTINE_TICK_CYCLES = 128;
+
+// An expiry held up for 25 ticks by a full event log, with QUARANTINE = q.
+// Every tag but 0x1FF is held by an untimed function, so 0x1FF is the only
+// one that can be handed out. Its first read has a timeout of 3 ticks, and
+// its expiry waits until evt_ready rises. The quarantine counts from the
+// tick of the expiry event, so 0x1FF must not be handed out to the next read
+// before tick k + 16q, and a completion of the first read in tick k + 10 is
+// late: an event and no context.
+task automatic quarantine_held_expiry(int q);
+  host_stim s;
+  tick_model ticks;
+  read_t rd;
+  read_t next;
+  header_t f;
+  int count_before;
+  int found;
+  longint top;
+  longint deadline_hi;
+  longint expiry_tick;
+  longint send_edge;
+  longint end_edge;
+  longint give_up;
+
+  // block reset and settings, with the other hosts idle
+  if (!checks_on) power_up();
+  else block_reset_pulse(24);
+  for (int h = 0; h < HOSTS; h++) stim[h].quiet();
+  reg_write(A_TICK_DIVIDER, QUARANTINE_TICK_CYCLES / 4 - 1);
+  reg_write(A_QUARANTINE, 32'(q));
+  set_quarantine_model(q);
+  set_timeout(0, 3);
+  set_code(FUNC_HOLDING, 15);
+  restart_ticks();
+  s = stim[0];
+  ticks = hosts[0].ticks;
+  s.forget_reads();
+  s.withhold_percent = 100;
+  hosts[0].drop_after = 264;
+  watched_events.delete();
+  watched_event_edges.delete();
+  watched_contexts.delete();
+  watched_context_edges.delete();
+  quarantine_watch = 1'b1;
+
+  // 255 untimed reads, none completed
+  count_before = s.handed_out;
+  for (int k = 0; k < TAGS - 1; k++) s.directed.push_back(descriptor(FUNC_HOLDING, k, 64, 31'(test_rng.next())));
+  for (int n = 0; n < 1500 && s.handed_out < count_before + TAGS - 1; n++) cycles(1);
+  if (s.handed_out != count_before + TAGS - 1) begin
+    fail($sformatf("host 0: %0d of %0d tags handed out", s.handed_out - count_before, TAGS - 1));
+    return;
+  end
+
+  // evt_ready low, and 300 unexpected headers on the free tag or on bad tags
+  evt_mode = 1;
+  for (int i = 0; i < 300; i++)
+    schedule_header(0, now_edge + 10 + 2 * i,
+                    stray_header(test_rng, (i % 4 == 0) ? 10'h1FF : 10'(test_rng.next() & 32'h0FF),
+                                 test_rng.range(1, 4096)));
+  for (int n = 0; n < 1000 && s.headers.size() > 0; n++) cycles(1);
+  cycles(20);
+
+  // 0x1FF for a read with a timeout of 3 ticks
+  request_one(0, FUNC_HELD, 64, rd);
+  if (rd == null) return;
+  if (rd.index != TAGS - 1 || rd.gen != 1)
+    fail($sformatf("host 0: tag %03h gen %0d handed out, expected tag 1ff gen 1", 10'h100 + rd.index, rd.gen));
+
+  // 25 more ticks with evt_ready low
+  cycles(25 * QUARANTINE_TICK_CYCLES);
+  evt_mode = 0;
+  for (int n = 0; n < 3000 && watched_event(EV_EXPIRY, 10'h1FF, 2'd1) < 0; n++) cycles(1);
+  found = watched_event(EV_EXPIRY, 10'h1FF, 2'd1);
+  if (found < 0) begin
+    fail("host 0 tag 1ff gen 1: no expiry event within 3000 cycles of evt_ready rising");
+    return;
+  end
+  if (!ticks.valid) begin
+    fail("bench: host 0 has no tick samples after the log drained");
+    return;
+  end
+
+  // the next read waits for 0x1FF
+  count_before = s.handed_out;
+  s.directed.push_back(descriptor(FUNC_HOLDING, 7, 64, 31'(test_rng.next())));
+
+  // tick of the expiry, the last one up to the event's edge with its low ten bits
+  top = ticks.hi_at(watched_event_edges[found]);
+  expiry_tick = top - ((top - longint'(watched_events[found][9:0])) & 1023);
+  deadline_hi = ticks.hi_at(rd.handout_edge + 40) + 3;
+  $display("host 0 tag 1ff: QUARANTINE %0d, handed out in tick %0d, deadline by tick %0d, expiry event in tick %0d",
+           q, ticks.lo_at(rd.handout_edge), deadline_hi, expiry_tick);
+  if (expiry_tick < deadline_hi + 16)
+    fail($sformatf("host 0 tag 1ff: expiry in tick %0d, less than a rotation after its deadline, so the hold-up is not tested",
+                   expiry_tick));
+
+  // completion of the first read in tick k + 10: Byte Count 64, Length 16, Lower Address 28
+  send_edge = ticks.latest_end(expiry_tick + 9) + 8;
+  while (now_edge < send_edge - 4) cycles(1);
+  f.tag = 10'h1FF;
+  f.byte_count = 64;
+  f.length_dw = 16;
+  f.length_field = 10'd16;
+  f.lower = 7'd28;
+  f.status = 3'b000;
+  f.poisoned = 1'b0;
+  f.completer = 16'(test_rng.next());
+  schedule_header(0, send_edge, encode_header(f, {test_rng.next64(), test_rng.next64()}));
+  while (now_edge <= send_edge + 6) cycles(1);
+  for (int n = 0; n < 400 && watched_event(EV_LATE, 10'h1FF, 2'd1) < 0; n++) cycles(1);
+  foreach (watched_contexts[i])
+    if (watched_context_edges[i] >= send_edge && watched_contexts[i][9:0] == 10'h1FF)
+      fail($sformatf("host 0 tag 1ff: completion in tick %0d, inside the quarantine, delivered at edge %0d as %s",
+                     expiry_tick + 10, watched_context_edges[i], context_text(watched_contexts[i])));
+  found = watched_event(EV_LATE, 10'h1FF, 2'd1);
+  if (found < 0)
+    fail($sformatf("host 0 tag 1ff: no late event for the completion in tick %0d, inside the quarantine",
+                   expiry_tick + 10));
+  else if (watched_events[found][45:35] != FUNC_HELD)
+    fail($sformatf("host 0 tag 1ff: late event of the wrong read: %s", event_text(watched_events[found])));
+
+  // back in the free order at the first check of its slot after the quarantine
+  end_edge = ticks.earliest_start(expiry_tick + 16 * q);
+  give_up = ticks.latest_end(expiry_tick + 16 * q + 15) + 512;
+  while (now_edge < give_up && s.handed_out == count_before) cycles(1);
+  if (s.handed_out == count_before) begin
+    fail($sformatf("host 0 tag 1ff: not handed out again by tick %0d, although its quarantine ended in tick %0d",
+                   ticks.lo_at(now_edge), expiry_tick + 16 * q));
+  end else begin
+    next = s.reads[s.reads.size() - 1];
+    $display("host 0 tag %03h gen %0d: handed out again in tick %0d, %0d ticks after the expiry event's tick",
+             10'h100 + next.index, next.gen, ticks.lo_at(next.handout_edge), ticks.lo_at(next.handout_edge) - expiry_tick);
+    if (next.index != TAGS - 1 || next.gen != 2)
+      fail($sformatf("host 0: tag %03h gen %0d handed out, expected tag 1ff gen 2", 10'h100 + next.index, next.gen));
+    if (next.handout_edge < end_edge)
+      fail($sformatf("host 0 tag 1ff: handed out again in tick %0d, before the end of its quarantine of %0d ticks from its expiry in tick %0d",
+                     ticks.hi_at(next.handout_edge), 16 * q, expiry_tick));
+  end
+
+  // every event accounted for
+  drain(3000);
+  quarantine_watch = 1'b0;
+  hosts[0].settle_lost();
+  if (hosts[0].lost == 0) fail("host 0: no completion event was lost with the log held full");
+  u_axi.exact_counts = 1'b1;
+  u_axi.exact_log_count = 0;
+  reg_check(A_LOG_COUNT);
+  reg_check(A_EVENT_COUNT);
+  reg_check(A_LOST_COUNT);
+  u_axi.exact_counts = 1'b0;
+  u_axi.exact_log_count = -1;
+  hosts[0].drop_after = 8;
+endtask
+
+// An expiry checked in the last clk_core cycle of its slot's tick. The event
+// then carries the next tick (k = d + 1 for deadline d), and the quarantine
+// must still last until tick k + 16q. Tag 0x1FF and the 14 tags ahead of it
+// in its wheel row are handed out in one tick, 0x1FF with a timeout of 3 ticks
+// and the others 16 ticks longer, so all share a slot. In tick d the scanner
+// checks the 14 first, 3 clk_core cycles apart, and 0x1FF comes in the cycle
+// at whose end the tick steps: the row reaches the update stage 26 cycles into
+// the tick, and the tick is 26 + 3 x 14 = 68 cycles long. The 14 then
+// complete, so 0x1FF is checked alone early in its slot's tick when the
+// quarantine ends, and a return a tick early is seen well inside that tick.
+localparam int FUNC_AHEAD = 101;
+localparam int STEP_AHEAD = 14;
+localparam int STEP_TICK_CYCLES = 68;
+
+task automatic quarantine_step_expiry(int q);
+  host_stim s;
+  tick_model ticks;
+  read_t rd;
+  read_t next;
+  int count_before;
+  int first;
+  int found;
+  longint tick_zero;
+  longint push;
+  longint top;
+  longint deadline;
+  longint expiry_tick;
+  longint end_edge;
+  longint give_up;
+
+  // block reset and settings, with the other hosts idle
+  if (!checks_on) power_up();
+  else block_reset_pulse(24);
+  for (int h = 0; h < HOSTS; h++) stim[h].quiet();
+  reg_write(A_TICK_DIVIDER, STEP_TICK_CYCLES / 4 - 1);
+  reg_write(A_QUARANTINE, 32'(q));
+  set_quarantine_model(q);
+  set_timeout(0, 3);
+  set_timeout(1, 3 + 16);
+  set_code(FUNC_HOLDING, 15);
+  set_code(FUNC_AHEAD, 1);
+  restart_ticks();
+  tick_zero = now_edge + ROW_TICK_START;
+  s = stim[0];
+  ticks = hosts[0].ticks;
+  s.forget_reads();
+  s.withhold_percent = 100;
+  watched_events.delete();
+  watched_event_edges.delete();
+  watched_contexts.delete();
+  watched_context_edges.delete();
+  quarantine_watch = 1'b1;
+
+  // tags 100 to 1f0 held by untimed reads, and stray headers for tick samples
+  count_before = s.handed_out;
+  for (int k = 0; k < TAGS - 1 - STEP_AHEAD; k++) s.directed.push_back(descriptor(FUNC_HOLDING, k, 64, 31'(test_rng.next())));
+  for (int i = 0; i < 40; i++)
+    schedule_header(0, now_edge + 10 + 11 * i, stray_header(test_rng, 10'(test_rng.next() & 32'h0FF), test_rng.range(1, 4096)));
+  for (int n = 0; n < 1500 && (s.handed_out < count_before + TAGS - 1 - STEP_AHEAD || s.headers.size() > 0); n++) cycles(1);
+  if (s.handed_out != count_before + TAGS - 1 - STEP_AHEAD) begin
+    fail($sformatf("host 0: %0d of %0d tags handed out", s.handed_out - count_before, TAGS - 1 - STEP_AHEAD));
+    return;
+  end
+
+  // tags 1f1 to 1ff in one tick, from its start; the count restarted with
+  // the host reset, as in the row clear case
+  push = tick_zero + ((now_edge - tick_zero) / STEP_TICK_CYCLES + 1) * STEP_TICK_CYCLES;
+  while (now_edge < push) cycles(1);
+  first = s.reads.size();
+  for (int k = 0; k < STEP_AHEAD; k++) s.directed.push_back(descriptor(FUNC_AHEAD, k, 64, 31'(test_rng.next())));
+  s.directed.push_back(descriptor(FUNC_HELD, 0, 64, 31'(test_rng.next())));
+  for (int n = 0; n < 200 && s.reads.size() < first + STEP_AHEAD + 1; n++) cycles(1);
+  if (s.reads.size() != first + STEP_AHEAD + 1) begin
+    fail($sformatf("host 0: %0d of %0d tags 1f1 to 1ff handed out", s.reads.size() - first, STEP_AHEAD + 1));
+    return;
+  end
+  rd = s.reads[first + STEP_AHEAD];
+  if (rd.index != TAGS - 1 || rd.gen != 1) begin
+    fail($sformatf("host 0: tag %03h gen %0d handed out last, expected tag 1ff gen 1", 10'h100 + rd.index, rd.gen));
+    return;
+  end
+  if (!ticks.valid) begin
+    fail("bench: host 0 has no tick samples before the expiry");
+    return;
+  end
+  deadline = (rd.handout_edge - tick_zero) / STEP_TICK_CYCLES + 3;
+  if (rd.handout_edge - push > STEP_TICK_CYCLES / 2) begin
+    fail($sformatf("host 0: tags 1f1 to 1ff handed out from edge %0d to %0d, more than half a tick after its start at %0d",
+                   s.reads[first].handout_edge, rd.handout_edge, push));
+    return;
+  end
+
+  // the expiry, stamped with the tick after the deadline
+  for (int n = 0; n < 8 * STEP_TICK_CYCLES && watched_event(EV_EXPIRY, 10'h1FF, 2'd1) < 0; n++) cycles(1);
+  found = watched_event(EV_EXPIRY, 10'h1FF, 2'd1);
+  if (found < 0) begin
+    fail($sformatf("host 0 tag 1ff gen 1: no expiry event by tick %0d, its deadline %0d", ticks.lo_at(now_edge), deadline));
+    return;
+  end
+  top = ticks.hi_at(watched_event_edges[found]);
+  expiry_tick = top - ((top - longint'(watched_events[found][9:0])) & 1023);
+  $display("host 0 tag 1ff: QUARANTINE %0d, deadline in tick %0d, expiry event in tick %0d", q, deadline, expiry_tick);
+  if (expiry_tick != deadline + 1)
+    fail($sformatf("host 0 tag 1ff: expiry in tick %0d, not at the end of its deadline tick %0d, so the case is not tested",
+                   expiry_tick, deadline));
+
+  // the 14 complete, their tags are held again, and the next read waits for 0x1FF
+  for (int k = 0; k < STEP_AHEAD; k++) schedule_header(0, now_edge + 4 + 4 * k, full_completion(0, s.reads[first + k]));
+  count_before = s.handed_out;
+  for (int k = 0; k < STEP_AHEAD; k++) s.directed.push_back(descriptor(FUNC_HOLDING, k, 64, 31'(test_rng.next())));
+  for (int n = 0; n < 600 && s.handed_out < count_before + STEP_AHEAD; n++) cycles(1);
+  if (s.handed_out != count_before + STEP_AHEAD) begin
+    fail($sformatf("host 0: %0d of %0d tags 1f1 to 1fe held again", s.handed_out - count_before, STEP_AHEAD));
+    return;
+  end
+  count_before = s.handed_out;
+  s.directed.push_back(descriptor(FUNC_HOLDING, 7, 64, 31'(test_rng.next())));
+
+  // not before tick k + 16q
+  end_edge = ticks.earliest_start(expiry_tick + 16 * q);
+  give_up = ticks.latest_end(expiry_tick + 16 * q + 15) + 512;
+  while (now_edge < give_up && s.handed_out == count_before) cycles(1);
+  if (s.handed_out == count_before) begin
+    fail($sformatf("host 0 tag 1ff: not handed out again by tick %0d, although its quarantine ended in tick %0d",
+                   ticks.lo_at(now_edge), expiry_tick + 16 * q));
+  end else begin
+    next = s.reads[s.reads.size() - 1];
+    $display("host 0 tag %03h gen %0d: handed out again in tick %0d, %0d ticks after the expiry event's tick",
+             10'h100 + next.index, next.gen, ticks.lo_at(next.handout_edge), ticks.lo_at(next.handout_edge) - expiry_tick);
+    if (next.index != TAGS - 1 || next.gen != 2)
+      fail($sformatf("host 0: tag %03h gen %0d handed out, expected tag 1ff gen 2", 10'h100 + next.index, next.gen));
+    if (next.handout_edge < end_edge)
+      fail($sformatf("host 0 tag 1ff: handed out again in tick %0d, before the end of its quarantine of %0d ticks from its expiry in tick %0d",
+                     ticks.hi_at(next.handout_edge), 16 * q, expiry_tick));
+  end
+
+  drain(3000);
+  quarantine_watch = 1'b0;
+endtask
+
+// After another test, the cases start with a block reset.
+task automatic test_quarantine();
+  quarantine_held_expiry(1);
+  quarantine_held_expiry(2);
+  quarantine_step_expiry(1);
+endtask
