// Expiry runs: expiry, race, backpressure; included in ctt_tb

// one tag request with the given function; returns its read once handed out
task automatic request_one(int h, int func, int length, output read_t rd);
  int count_before;
  count_before = stim[h].handed_out;
  stim[h].directed.push_back(descriptor(func, test_rng.range(0, 511), length, 31'(test_rng.next())));
  for (int n = 0; n < 600 && stim[h].handed_out == count_before; n++) cycles(1);
  rd = null;
  if (stim[h].handed_out == count_before) begin
    fail($sformatf("host %0d: tag request not taken within 600 cycles", h));
    return;
  end
  if (stim[h].reads.size() > 0) rd = stim[h].reads[stim[h].reads.size() - 1];
endtask

function automatic bit read_expired(int h, read_t rd);
  return hosts[h].gen[rd.index] == rd.gen && hosts[h].expired[rd.index] && hosts[h].state[rd.index] == S_QUAR;
endfunction

function automatic bit [127:0] full_completion(int h, read_t rd);
  int remaining;
  remaining = hosts[h].remaining[rd.index];
  if (hosts[h].gen[rd.index] != rd.gen || remaining < 1) remaining = rd.length;
  return completion_header(test_rng, 10'h100 + rd.index, remaining, remaining, 3'b000, 1'b0);
endfunction

// Timeouts: codes 1 to 8 are functions 65 to 72, and function 80 has code 1111.
localparam int FUNC_UNTIMED = 80;

task automatic expiry_setup();
  set_timeout(1, 1);
  set_timeout(2, 3);
  set_timeout(3, 17);
  set_timeout(4, 40);
  set_timeout(5, 0);
  set_timeout(6, 20'hFFFFF);
  set_timeout(7, 5);
  set_timeout(8, 16);
  for (int c = 1; c <= 8; c++) set_code(64 + c, c);
  set_code(FUNC_UNTIMED, 15);
endtask

// each timeout at a random phase of the tick, then late completions inside the quarantine
task automatic expiry_timing(int h);
  int codes[$];
  read_t rds[$];
  read_t rd;
  bit late_sent[$];
  codes = '{1, 2, 3, 7, 5, 4, 8, 1, 2, 7, 5, 2};
  foreach (codes[i]) begin
    request_one(h, 64 + codes[i], 64 * (i + 1), rd);
    if (rd != null) begin
      rds.push_back(rd);
      late_sent.push_back(1'b0);
    end
    cycles(test_rng.range(3, 45));
  end
  for (int n = 0; n < 2400; n += 4) begin
    cycles(4);
    foreach (rds[i]) begin
      if (!late_sent[i] && read_expired(h, rds[i])) begin
        late_sent[i] = 1'b1;
        if (test_rng.chance(70))
          schedule_header(h, now_edge + test_rng.range(20, 200), full_completion(h, rds[i]));
      end
    end
  end
  foreach (rds[i])
    if (!late_sent[i]) fail($sformatf("host %0d tag %03h: no expiry seen", h, 10'h100 + rds[i].index));
endtask

// the largest timeout and code 1111: no expiry over many rotations, and still
// outstanding after; short timeouts from the same table words expire meanwhile
task automatic expiry_never(int h);
  read_t rd;
  request_one(h, 66, 300, rd);
  request_one(h, 65, 301, rd);
  for (int i = 0; i < 6; i++) begin
    request_one(h, 70, 100 + i, rd);
    cycles(test_rng.range(5, 60));
    request_one(h, FUNC_UNTIMED, 200 + i, rd);
    cycles(test_rng.range(5, 60));
  end
  cycles(4500);
  foreach (stim[h].reads[i]) begin
    rd = stim[h].reads[i];
    rd.withhold = 1'b0;
  end
  stim[h].completions_on = 1'b1;
endtask

// DR-4: 128 tags are held by an untimed function, and the other 128 cycle with
// a timeout of one wheel rotation (16 ticks) at one request per 4 cycles. Each
// tag then comes back one rotation after its last use, into the slot of its
// stale bit, while the scanner is queueing clears for that slot. The few whose
// completion is withheld must still expire.
task automatic expiry_same_slot(int h);
  host_stim s;
  int held;
  s = stim[h];
  held = s.handed_out + 128;
  s.track_reads = 1'b0;
  s.functions = '{FUNC_UNTIMED};
  s.request_budget = 128;
  s.requests_on = 1'b1;
  for (int n = 0; n < 1200 && s.handed_out < held; n++) cycles(1);
  s.requests_on = 1'b0;
  cycles(4);
  s.track_reads = 1'b1;
  s.request_budget = -1;
  s.withhold_percent = 3;
  s.delay_min = 20;
  s.delay_max = 60;
  s.in_order = 1'b0;
  s.completions_on = 1'b1;
  for (int n = 0; n < 1100; n++) begin
    s.directed.push_back(descriptor(72, n % 512, 64, 31'(test_rng.next())));
    cycles(4);
  end
endtask

// DR-9: a completion inside the quarantine is late; after it, the tag is free
task automatic expiry_quarantine(int h);
  read_t rd;
  longint expired_at;
  for (int rep = 0; rep < 3; rep++) begin
    request_one(h, 66, 256, rd);
    if (rd == null) return;
    for (int n = 0; n < 1500 && !read_expired(h, rd); n++) cycles(1);
    if (!read_expired(h, rd)) begin
      fail($sformatf("host %0d tag %03h did not expire", h, 10'h100 + rd.index));
      return;
    end
    expired_at = now_edge;
    schedule_header(h, now_edge + test_rng.range(20, 150), full_completion(h, rd));
    for (int n = 0; n < 1500 && hosts[h].state[rd.index] != S_FREE; n++) cycles(1);
    cycles(40);
    $display("host %0d tag %03h: quarantine ended within %0d cycles of the expiry event", h,
             10'h100 + rd.index, now_edge - expired_at);
    schedule_header(h, now_edge + 4, full_completion(h, rd));
    cycles(test_rng.range(50, 200));
  end
endtask

// DR-4 at the full request rate. Tags 0x100 to 0x13F cycle with a timeout of
// one rotation while the other 192 are held by an untimed function, so every
// row that the scanner queues for a clear is one that the cycling tags are
// written into. A pause of a few cycles lets the waiting clear go, and the
// next one then waits behind the inserts while tags are written into its row.
// Reads whose tags come back into the slot of an earlier use are withheld and
// must all expire.
task automatic expiry_full_rate(int h);
  host_stim s;
  int base;

  s = stim[h];
  hosts[h].tight_expiry = 1'b0;
  base = s.handed_out;
  s.functions = '{FUNC_UNTIMED};
  s.withhold_percent = 100;
  s.request_budget = TAGS;
  s.request_percent = 100;
  s.requests_on = 1'b1;
  for (int n = 0; n < 1200 && s.handed_out < base + TAGS; n++) cycles(1);
  s.requests_on = 1'b0;
  s.request_budget = -1;
  if (s.handed_out != base + TAGS) begin
    fail($sformatf("host %0d: %0d of %0d tags handed out", h, s.handed_out - base, TAGS));
    return;
  end
  for (int i = s.reads.size() - 1; i >= 0; i--) begin
    if (s.reads[i].index < 64) s.reads[i].withhold = 1'b0;
    else s.reads.delete(i);
  end
  s.delay_min = 0;
  s.delay_max = 0;
  s.in_order = 1'b0;
  s.completions_on = 1'b1;
  for (int n = 0; n < 600 && hosts[h].count_state(S_FREE) < 64; n += 8) cycles(8);

  s.functions = '{73};
  s.length_min = 1;
  s.length_max = 64;
  s.withhold_percent = 0;
  s.delay_min = 30;
  s.delay_max = 60;
  s.requests_on = 1'b1;
  cycles(600);

  // one rotation is 16 ticks of eight clk_qtr cycles
  s.rotation_cycles = 16 * 4 * (7 + 1);
  for (int i = 0; i < 50; i++) begin
    s.requests_on = 1'b0;
    cycles(6);
    s.requests_on = 1'b1;
    cycles(test_rng.range(26, 40));
  end
  s.requests_on = 1'b0;
  s.rotation_cycles = 0;
endtask

// DR-4 with the clear taken at the start of a stream of inserts. Every tag is
// first held by an untimed function, and tags 0x100 to 0x13F are then freed,
// starting at 0x100 + first, so that they are handed out in that order. They
// are used once with a timeout of one rotation and completed, and exactly one
// rotation after the first use they are handed out again at the full rate, so
// each comes back into the slot of its stale bit. The scan at the start of a
// tick queues a clear for that slot's row, which waits behind the inserts of
// the tags that are written into the row meanwhile. All of them are withheld
// and must expire. Ticks are eight clk_qtr cycles, so that the scanner reads a
// slot's rows at the start of its tick, before the inserts.
task automatic expiry_stream_same_slot(int h, int func, int first);
  host_stim s;
  longint first_push;
  int count_before;
  int left;

  s = stim[h];
  s.forget_reads();
  s.withhold_percent = 100;
  count_before = s.handed_out;
  for (int k = 0; k < TAGS; k++) s.directed.push_back(descriptor(FUNC_UNTIMED, k, 64, 31'(test_rng.next())));
  for (int n = 0; n < 1200 && s.handed_out < count_before + TAGS; n++) cycles(1);
  if (s.reads.size() != TAGS) begin
    fail($sformatf("host %0d: %0d of %0d tags handed out", h, s.reads.size(), TAGS));
    return;
  end
  for (int k = 0; k < 64; k++) schedule_header(h, now_edge + 4 + 4 * k, full_completion(h, s.reads[(first + k) % 64]));
  for (int n = 0; n < 600 && hosts[h].count_state(S_FREE) < 64; n++) cycles(1);
  cycles(64);

  // first use, completed in hand-out order
  s.withhold_percent = 0;
  s.delay_min = 40;
  s.delay_max = 40;
  s.in_order = 1'b1;
  s.completions_on = 1'b1;
  first_push = now_edge;
  count_before = s.handed_out;
  for (int k = 0; k < 64; k++) s.directed.push_back(descriptor(func, k, 64, 31'(test_rng.next())));
  for (int n = 0; n < 250 && s.handed_out < count_before + 64; n++) cycles(1);
  for (int n = 0; n < 250 && hosts[h].count_state(S_FREE) < 64; n++) cycles(1);
  if (hosts[h].count_state(S_FREE) < 64) fail($sformatf("host %0d: the first 64 reads did not complete", h));

  // second use, one rotation of 16 ticks later
  s.withhold_percent = 100;
  while (now_edge < first_push + 16 * 32) cycles(1);
  count_before = s.reads.size();
  for (int k = 0; k < 64; k++) s.directed.push_back(descriptor(func, k, 64, 31'(test_rng.next())));
  for (int n = 0; n < 1500; n += 8) begin
    cycles(8);
    left = 0;
    for (int i = count_before; i < s.reads.size(); i++) if (!read_expired(h, s.reads[i])) left++;
    if (s.reads.size() == count_before + 64 && left == 0) break;
  end
  for (int i = count_before; i < s.reads.size(); i++)
    if (!read_expired(h, s.reads[i])) fail($sformatf("host %0d tag %03h: no expiry seen", h, 10'h100 + s.reads[i].index));
endtask

task automatic test_expiry();
  start_link(7, 1);
  expiry_setup();
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].probe_period = 150 + 10 * h;
    stim[h].withhold_percent = 100;
    hosts[h].strict_expiry = 1'b1;
    hosts[h].tight_expiry = 1'b1;
  end
  fork
    expiry_timing(0);
    expiry_never(1);
    expiry_same_slot(2);
    expiry_quarantine(3);
  join
  cycles(600);
  complete_all(2000);

  // the same-slot case on the other hosts as well
  settle(2000);
  for (int h = 0; h < HOSTS; h++) begin
    if (h == 2) continue;
    stim[h].forget_reads();
    stim[h].probe_period = 150 + 10 * h;
  end
  fork
    expiry_same_slot(0);
    expiry_same_slot(1);
    expiry_same_slot(3);
  join
  cycles(800);
  complete_all(2000);

  // One-tick timeouts with ticks of four clk_qtr cycles, so that inserts land
  // at every phase of the tick, also at the edge where the scanner reads
  // their row. Each expiry must come within its tick, not a rotation later.
  settle(2000);
  reg_write(A_TICK_DIVIDER, 3);
  restart_ticks();
  set_timeout(1, 1);
  set_code(91, 1);
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].forget_reads();
    stim[h].probe_period = 0;
  end
  stim[0].functions = '{91};
  stim[0].length_min = 1;
  stim[0].length_max = 64;
  stim[0].request_percent = 25;
  stim[0].withhold_percent = 100;
  hosts[0].expiry_margin = 48;
  stim[0].requests_on = 1'b1;
  cycles(2000);
  stim[0].requests_on = 1'b0;
  cycles(600);
  hosts[0].expiry_margin = 256;

  // DR-4 with the clear queued as a stream of inserts starts
  settle(2000);
  reg_write(A_TICK_DIVIDER, 7);
  set_timeout(10, 16);
  set_code(74, 10);
  restart_ticks();
  fork
    expiry_stream_same_slot(0, 74, 48);
    expiry_stream_same_slot(1, 74, 0);
    expiry_stream_same_slot(2, 74, 16);
    expiry_stream_same_slot(3, 74, 32);
  join
  restart_ticks();
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].forget_reads();
    stim[h].withhold_percent = 0;
  end

  // DR-4 at the full request rate, with ticks of eight clk_qtr cycles
  settle(2000);
  reg_write(A_TICK_DIVIDER, 7);
  set_timeout(9, 16);
  set_code(73, 9);
  restart_ticks();
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].forget_reads();
    stim[h].probe_period = 150 + 10 * h;
  end
  fork
    expiry_full_rate(0);
    expiry_full_rate(1);
    expiry_full_rate(2);
    expiry_full_rate(3);
  join
  cycles(1200);
  complete_all(2000);
endtask

// A completion aimed at the moment its tag expires: either it is delivered, or
// the expiry wins and it is late. The model accepts both and checks that the
// tag retires once.
task automatic test_race();
  int seen[HOSTS];
  read_t rd;
  int payload;
  longint restart;
  start_link(7, 1);
  set_timeout(1, 3);
  set_code(90, 1);
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].functions = '{90};
    stim[h].requests_on = 1'b1;
    stim[h].request_percent = 25;
    stim[h].length_min = 2;
    stim[h].length_max = 4096;
    stim[h].withhold_percent = 100;
    stim[h].probe_period = 120;
    hosts[h].strict_expiry = 1'b1;
    seen[h] = 0;
  end
  for (int n = 0; n < 2600; n++) begin
    cycles(1);
    for (int h = 0; h < HOSTS; h++) begin
      while (seen[h] < stim[h].reads.size()) begin
        rd = stim[h].reads[seen[h]];
        seen[h]++;
        payload = test_rng.chance(70) ? rd.length : test_rng.range(1, rd.length - 1);
        schedule_header(h, rd.handout_edge + test_rng.range(56, 150),
                        completion_header(test_rng, 10'h100 + rd.index, rd.length, payload, 3'b000, 1'b0));
      end
    end
  end
  for (int h = 0; h < HOSTS; h++) stim[h].requests_on = 1'b0;
  cycles(1200);
  for (int h = 0; h < HOSTS; h++)
    if (hosts[h].races_delivered + hosts[h].races_expired == 0)
      $display("host %0d: no completion met its expiry in the race window", h);

  // a check against the allocation of its own tag
  settle(2000);
  set_timeout(2, 320);
  set_code(91, 2);
  set_code(92, 15);
  restart_ticks();
  restart = now_edge;
  for (int h = 0; h < HOSTS; h++) stim[h].probe_period = 0;
  fork
    race_check_allocation(0, 91, 92, restart, 1093);
    race_check_allocation(1, 91, 92, restart, 1093);
    race_check_allocation(2, 91, 92, restart, 1093);
    race_check_allocation(3, 91, 92, restart, 1093);
  join
  restart_ticks();
  for (int h = 0; h < HOSTS; h++) stim[h].forget_reads();
endtask

// A check that meets the allocation of its own tag. Tags 0x10A to 0x115 are
// handed out together, so that they share a wheel slot, with a timeout far
// beyond the run, and every other tag is held by an untimed function. Each
// rotation the scanner hands their row to the record pipeline, which checks
// one bit every three cycles. Once per rotation the highest tag still in the
// row is completed shortly before its check, and the request that waits for a
// free tag takes it again at once with the untimed function. Its allocation
// then lands on the check, give or take three cycles over six rotations. The
// check must see the tag untimed and leave it. The header times come from the
// RTL: a header 1093 cycles after the tick count restarts frees tag 0x115 18
// cycles before its check, and each round's tag is checked 509 cycles after
// the one before, one rotation less one place in the row.
task automatic race_check_allocation(int h, int f_block, int f_untimed, longint restart_edge, int lead);
  host_stim s;
  read_t rd;
  longint due;
  int count_before;

  s = stim[h];
  s.forget_reads();
  s.withhold_percent = 100;
  s.completions_on = 1'b0;
  count_before = s.handed_out;
  for (int k = 0; k < TAGS; k++)
    s.directed.push_back(descriptor((k >= 10 && k < 22) ? f_block : f_untimed, k, 64, 31'(test_rng.next())));
  for (int n = 0; n < 1200 && s.handed_out < count_before + TAGS; n++) cycles(1);
  if (s.reads.size() != TAGS) begin
    fail($sformatf("host %0d: %0d of %0d tags handed out", h, s.reads.size(), TAGS));
    return;
  end
  for (int r = 0; r < 6; r++) begin
    rd = s.reads[21 - r];
    due = restart_edge + lead + 509 * r + (r - 3);
    if (now_edge > due - 40) begin
      fail($sformatf("host %0d: setup of the check race took too long", h));
      return;
    end
    while (now_edge < due - 40) cycles(1);
    s.directed.push_back(descriptor(f_untimed, r, 64, 31'(test_rng.next())));
    while (now_edge < due) cycles(1);
    schedule_header(h, now_edge, full_completion(h, rd));
    cycles(60);
  end
endtask

// evt_ready held low: the log fills, expiries wait, completion events are lost
task automatic test_backpressure();
  start_link(7, 1);
  set_timeout(1, 3);
  set_code(90, 1);
  evt_mode = 1;
  for (int h = 0; h < HOSTS; h++) hosts[h].strict_expiry = 1'b0;
  hosts[0].drop_after = 264;

  // 24 expiries first, then 300 unexpected headers
  stim[0].functions = '{90};
  stim[0].withhold_percent = 100;
  stim[0].request_budget = 24;
  stim[0].requests_on = 1'b1;
  for (int n = 0; n < 400 && stim[0].handed_out < 24; n++) cycles(1);
  cycles(400);
  for (int i = 0; i < 300; i++)
    schedule_header(0, now_edge + 10 + 4 * i, stray_header(test_rng, 10'(test_rng.next() & 32'h0FF),
                                                           test_rng.range(1, 4096)));
  for (int n = 0; n < 2000 && stim[0].headers.size() > 0; n++) cycles(1);
  cycles(200);
  if (u_events.taken_count != 0) fail("an event was taken while evt_ready was low");
  u_axi.exact_log_count = 256;
  reg_check(A_LOG_COUNT);
  u_axi.exact_log_count = -1;
  reg_check(A_LOST_COUNT);

  // drain in order
  evt_mode = 0;
  drain(3000);
  hosts[0].settle_lost();
  if (hosts[0].expiries != 24) fail($sformatf("host 0: %0d of 24 expiries seen after the drain", hosts[0].expiries));
  if (hosts[0].lost == 0) fail("no completion event was lost although 324 events were raised against 264 places");
  $display("host 0: %0d events taken, %0d lost", hosts[0].events_seen, hosts[0].lost);
  u_axi.exact_counts = 1'b1;
  u_axi.exact_log_count = 0;
  reg_check(A_LOG_COUNT);
  for (int h = 0; h < HOSTS; h++) begin
    reg_check(A_EVENT_COUNT + 16'(4 * h));
    reg_check(A_LOST_COUNT + 16'(4 * h));
  end
  u_axi.exact_counts = 1'b0;
  u_axi.exact_log_count = -1;
  hosts[0].drop_after = 8;

  // all four hosts at once with a slow management complex: merged round robin
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].functions = '{90};
    stim[h].withhold_percent = 100;
    stim[h].request_budget = 6;
    stim[h].request_percent = 5;
    stim[h].requests_on = 1'b1;
    stim[h].probe_period = 40;
  end
  evt_mode = 2;
  evt_ready_percent = 40;
  cycles(2000);
  evt_mode = 0;
  drain(3000);
  u_axi.exact_counts = 1'b1;
  u_axi.exact_log_count = 0;
  reg_check(A_LOG_COUNT);
  for (int h = 0; h < HOSTS; h++) begin
    reg_check(A_EVENT_COUNT + 16'(4 * h));
    reg_check(A_LOST_COUNT + 16'(4 * h));
  end
  u_axi.exact_counts = 1'b0;
  u_axi.exact_log_count = -1;
endtask
