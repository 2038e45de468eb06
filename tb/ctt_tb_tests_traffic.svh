// Traffic runs: workload, idle, random, one_parity; included in ctt_tb

localparam int FUNC_IDLE_UNTIMED = 1900;

bit background_on = 1'b0;
bit background_busy = 1'b0;

// default traffic of one host: single completions in hand-out order
function automatic void traffic(int h, int request_percent, int delay_min, int delay_max);
  host_stim s;
  s = stim[h];
  s.requests_on = 1'b1;
  s.request_percent = request_percent;
  s.completions_on = 1'b1;
  s.delay_min = delay_min;
  s.delay_max = delay_max;
  s.gap_min = 2;
  s.header_percent = 100;
  s.in_order = 1'b1;
endfunction

// stop new tags and wait until every read that is not withheld has completed
task automatic complete_all(int limit);
  int left;
  longint backlog_start;
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].requests_on = 1'b0;
    stim[h].directed.delete();
  end
  // Reads that may expire wait for their expiry, which can trail its tick by
  // the time that the event log spends draining at its full rate.
  backlog_start = event_backlog_edges;
  for (int n = 0; n < limit + 2 * (event_backlog_edges - backlog_start); n += 16) begin
    cycles(16);
    left = 0;
    for (int h = 0; h < HOSTS; h++) begin
      foreach (stim[h].reads[i]) begin
        if (!stim[h].reads[i].withhold && hosts[h].gen[stim[h].reads[i].index] == stim[h].reads[i].gen
            && (hosts[h].state[stim[h].reads[i].index] == S_OUT || hosts[h].state[stim[h].reads[i].index] == S_PENDING))
          left++;
      end
    end
    if (left == 0) break;
  end
  if (left != 0) fail($sformatf("%0d reads still not completed after %0d cycles", left, limit));
endtask

// AXI table traffic on the given functions while lookups run: rewrite each
// word with timed codes and read it back
task automatic table_traffic(int funcs[$], int codes[$], int gap_min, int gap_max);
  int f;
  bit [31:0] word;
  background_busy = 1'b1;
  while (background_on) begin
    f = funcs[test_rng.range(0, funcs.size() - 1)];
    word = regs.value[R_FUNCTION + f / 8];
    word[4 * (f % 8) +: 4] = 4'(codes[test_rng.range(0, codes.size() - 1)]);
    reg_write(A_FUNCTION + 16'(4 * (f / 8)), word);
    reg_check(A_FUNCTION + 16'(4 * (f / 8)));
    if (test_rng.chance(30)) reg_check(A_STATUS);
    cycles(test_rng.range(gap_min, gap_max));
  end
  background_busy = 1'b0;
endtask

task automatic stop_background();
  background_on = 1'b0;
  wait (!background_busy);
endtask

task automatic test_workload();
  int funcs[$];
  int codes[$];
  int window;
  longint start_edge;
  longint end_edge;
  int contexts_start[HOSTS];
  int handouts_start[HOSTS];
  real worst;
  real per_host;
  bit [31:0] status;

  window = 10000;
  start_link(5311, 16);

  // Physical functions 0, 512, 1024 and 1536 and their neighbours 8 apart all
  // have function[2:1] = 0, so they would have shared one table bank.
  codes = '{0, 2, 5, 9};
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].functions.delete();
    for (int k = 0; k < 4; k++) begin
      funcs.push_back(512 * h + 8 * k);
      stim[h].functions.push_back(512 * h + 8 * k);
      set_code(512 * h + 8 * k, codes[k]);
    end
  end

  // tags first, so that a backlog of about 100 reads is ready when completions start
  for (int h = 0; h < HOSTS; h++) begin
    traffic(h, 100, 100, 100);
    stim[h].completions_on = 1'b0;
    stim[h].length_min = 1;
    stim[h].length_max = 4096;
  end
  cycles(300);
  for (int h = 0; h < HOSTS; h++) stim[h].completions_on = 1'b1;
  cycles(600);

  start_edge = now_edge;
  for (int h = 0; h < HOSTS; h++) begin
    contexts_start[h] = contexts_of(h);
    handouts_start[h] = stim[h].handed_out;
  end
  background_on = 1'b1;
  fork
    table_traffic(funcs, codes, 250, 450);
  join_none
  cycles(window);
  end_edge = now_edge;
  stop_background();

  worst = 0.0;
  for (int h = 0; h < HOSTS; h++) begin
    per_host = real'(end_edge - start_edge) / real'(contexts_of(h) - contexts_start[h]);
    $display("host %0d: %0d contexts in %0d cycles, %0.4f cycles per completion, %0.3f tags per clk_half cycle",
             h, contexts_of(h) - contexts_start[h], end_edge - start_edge, per_host,
             real'(stim[h].handed_out - handouts_start[h]) * 2.0 / real'(end_edge - start_edge));
    if (per_host > worst) worst = per_host;
  end
  $display("FIGURE cycles_per_completion %0.4f", worst);
  $display("FIGURE workload_start_ns %0.1f", edge_ns(start_edge));
  $display("FIGURE workload_end_ns %0.1f", edge_ns(end_edge));

  // every tag must come back: no lookup lost while the table was busy
  complete_all(3000);
  settle(2000);
  cycles(200);
  reg_read(A_STATUS, status);
  if (status[3:0] != 4'hF) fail($sformatf("STATUS %08h: tags still in use after every read completed", status));
endtask

function automatic bit treq_ready_of(int h);
  case (h)
    0: return h0_treq_ready;
    1: return h1_treq_ready;
    2: return h2_treq_ready;
    default: return h3_treq_ready;
  endcase
endfunction

// A partition with no work stops its clocks, and its treq_ready is then low.
task automatic expect_asleep(int h, int cycles_without_work, int hold, string when);
  cycles(cycles_without_work);
  for (int n = 0; n < hold; n++) begin
    if (treq_ready_of(h)) begin
      fail($sformatf("host %0d: treq_ready high %0d cycles after the last work, %s", h,
                     cycles_without_work + n, when));
      return;
    end
    cycles(1);
  end
endtask

// Hold tags of an untimed function until 2^k are left free, let the partition
// fall idle, and wake it with one request, which must get a tag within 12
// cycles. With every tag held, a request waits until one is freed.
task automatic idle_free_counts(int h, int func);
  host_stim s;
  int levels[$];
  int target;
  int count_before;
  s = stim[h];
  levels = '{128, 192, 224, 240, 248, 252, 254, 255};
  s.functions = '{func};
  s.withhold_percent = 100;
  s.request_percent = 100;
  foreach (levels[i]) begin
    target = s.handed_out + levels[i] - (TAGS - hosts[h].count_state(S_FREE));
    s.request_budget = target - s.handed_out;
    s.requests_on = 1'b1;
    for (int n = 0; n < 800 && s.handed_out < target; n++) cycles(1);
    s.requests_on = 1'b0;
    s.request_budget = -1;
    if (s.handed_out != target) begin
      fail($sformatf("host %0d: %0d of %0d tags handed out", h, s.handed_out - target + levels[i], levels[i]));
      return;
    end
    expect_asleep(h, 64, 16, $sformatf("with %0d untimed tags held", levels[i]));

    count_before = s.handed_out;
    s.directed.push_back(descriptor(func, i, 64, 31'(test_rng.next())));
    for (int n = 0; n < 100 && s.handed_out == count_before; n++) cycles(1);
    if (s.handed_out == count_before) begin
      fail($sformatf("host %0d: no tag handed out with %0d tags free", h, TAGS - levels[i]));
      return;
    end
    if (s.last_handout_edge - s.valid_rise_edge > 12)
      fail($sformatf("host %0d: with %0d tags free the first tag after idle came %0d cycles after the request",
                     h, TAGS - levels[i], s.last_handout_edge - s.valid_rise_edge));
  end

  // all 256 held
  count_before = s.handed_out;
  s.withhold_percent = 0;
  s.directed.push_back(descriptor(func, 9, 64, 31'(test_rng.next())));
  for (int n = 0; n < 200; n++) begin
    if (treq_ready_of(h)) begin
      fail($sformatf("host %0d: treq_ready high with every tag held", h));
      break;
    end
    cycles(1);
  end
  if (s.handed_out != count_before) fail($sformatf("host %0d: a tag handed out while all were held", h));
  foreach (s.reads[i]) s.reads[i].withhold = 1'b0;
  s.completions_on = 1'b1;
  s.in_order = 1'b0;
endtask

task automatic test_idle();
  bit [31:0] status;
  bit [HOSTS-1:0] awake;
  longint start_edge;
  longint end_edge;

  start_link(3, 16);
  for (int h = 0; h < HOSTS; h++) begin
    traffic(h, 100, 40, 80);
    stim[h].request_budget = 8;
  end
  cycles(400);
  complete_all(2000);
  settle(1000);
  cycles(300);
  reg_read(A_STATUS, status);
  if (status[3:0] != 4'hF) fail($sformatf("STATUS %08h before the idle window: a host still holds tags", status));

  // every partition is asleep through the window
  start_edge = now_edge;
  awake = '0;
  for (int n = 0; n < 4250; n++) begin
    for (int h = 0; h < HOSTS; h++) begin
      if (treq_ready_of(h) && !awake[h])
        fail($sformatf("host %0d: treq_ready high in the idle window, %0d cycles in", h, n));
      awake[h] = awake[h] | treq_ready_of(h);
    end
    cycles(1);
  end
  end_edge = now_edge;
  $display("FIGURE idle_start_ns %0.1f", edge_ns(start_edge));
  $display("FIGURE idle_end_ns %0.1f", edge_ns(end_edge));
  reg_read(A_STATUS, status);
  if (status[3:0] != 4'hF) fail($sformatf("STATUS %08h after the idle window", status));

  // free counts around powers of two, on all hosts at once
  set_code(FUNC_IDLE_UNTIMED, 15);
  fork
    idle_free_counts(0, FUNC_IDLE_UNTIMED);
    idle_free_counts(1, FUNC_IDLE_UNTIMED);
    idle_free_counts(2, FUNC_IDLE_UNTIMED);
    idle_free_counts(3, FUNC_IDLE_UNTIMED);
  join
  complete_all(3000);
endtask

// random register accesses that leave the codes and timeouts in use alone
task automatic register_noise();
  bit [15:0] address;
  bit [31:0] data;
  bit [1:0] resp;
  background_busy = 1'b1;
  while (background_on) begin
    case (test_rng.range(0, 5))
      0: address = 16'(4 * test_rng.range(0, 20));
      1: address = A_EVENT_COUNT + 16'(4 * test_rng.range(0, 7));
      2: address = 16'(test_rng.range(0, 16'h1500));
      3: address = A_FUNCTION + 16'(4 * test_rng.range(200, 255));
      default: address = A_STATUS;
    endcase
    if (test_rng.chance(30) && address >= A_FUNCTION + 16'(4 * 200)) begin
      u_axi.write(address, test_rng.next(), test_rng.chance(80) ? 4'hF : 4'(test_rng.next()),
                  test_rng.range(0, 2), test_rng.range(0, 3), resp);
    end else if (test_rng.chance(20)) begin
      u_axi.write(A_TIMEOUT + 16'(4 * test_rng.range(10, 14)), test_rng.next(), 4'hF, 0, 0, resp);
    end else begin
      u_axi.read(address, data, resp);
    end
    cycles(test_rng.range(20, 200));
  end
  background_busy = 1'b0;
endtask

task automatic test_random();
  host_stim s;
  int base;

  start_link(7, 1);
  set_timeout(1, 30);
  set_timeout(3, 60);
  set_timeout(4, 20);
  for (int h = 0; h < HOSTS; h++) begin
    base = 100 + 200 * h + test_rng.range(0, 7) * 16;
    set_code(base, 1);
    set_code(base + 1, 3);
    set_code(base + 2, 0);
    set_code(base + 3, 15);
    set_code(base + 4, 4);
    s = stim[h];
    s.functions = '{base, base + 1, base + 2, base + 3, base + 4, base + 1, base + 2};
    traffic(h, 20, 40, 300);
    s.length_min = 1;
    s.length_max = 4096;
    s.header_percent = 70;
    s.in_order = 1'b0;
    s.split_percent = 50;
    s.error_percent = 2;
    s.mismatch_percent = 2;
    s.poison_percent = 10;
    s.unexpected_percent = 1;
    s.pending_percent = 2;
    s.late_percent = 30;
    s.withhold_percent = 3;
    // events queue up here, and an expiry waits for room in its partition's queue
    hosts[h].strict_expiry = 1'b1;
    hosts[h].expiry_margin = 1000;
  end
  evt_mode = 2;
  evt_ready_percent = 85;
  axi_resp_delay_max = 2;
  background_on = 1'b1;
  fork
    register_noise();
  join_none
  cycles(12000);
  stop_background();
  evt_mode = 0;
  complete_all(4000);
endtask

task automatic test_one_parity();
  int data_reads;
  longint start_edge;
  longint end_edge;
  int contexts_start[HOSTS];
  int left;
  real worst;
  real per_host;
  bit [31:0] status;

  data_reads = 32;
  start_link(5311, 16);
  for (int h = 0; h < HOSTS; h++) begin
    traffic(h, 100, 40, 40);
    stim[h].length_pattern = 1;
    stim[h].request_budget = 2 * data_reads;
    stim[h].data_only = 1'b1;
    stim[h].chunk = 64;
    stim[h].in_order = 1'b0;
  end

  // window: from the first data completion to the last
  for (int h = 0; h < HOSTS; h++) contexts_start[h] = contexts_of(h);
  start_edge = now_edge + 40;
  for (int n = 0; n < 20000; n += 8) begin
    cycles(8);
    left = 0;
    for (int h = 0; h < HOSTS; h++)
      foreach (stim[h].reads[i])
        if (stim[h].reads[i].data_read && hosts[h].gen[stim[h].reads[i].index] == stim[h].reads[i].gen
            && hosts[h].state[stim[h].reads[i].index] != S_FREE) left++;
    if (left == 0 && stim[0].handed_out == 2 * data_reads) break;
  end
  cycles(8);
  end_edge = now_edge;
  if (left != 0) fail($sformatf("%0d data reads not completed", left));

  worst = 0.0;
  for (int h = 0; h < HOSTS; h++) begin
    if (contexts_of(h) - contexts_start[h] != data_reads * 64)
      fail($sformatf("host %0d: %0d contexts for %0d completions of 64 bytes", h,
                     contexts_of(h) - contexts_start[h], data_reads * 64));
    per_host = real'(end_edge - start_edge) / real'(contexts_of(h) - contexts_start[h]);
    if (per_host > worst) worst = per_host;
  end
  $display("FIGURE one_parity_cycles_per_completion %0.4f", worst);

  // then the descriptor reads, on the other parity
  for (int h = 0; h < HOSTS; h++) begin
    stim[h].data_only = 1'b0;
    stim[h].chunk = 0;
  end
  complete_all(3000);
  settle(1000);
  cycles(200);
  reg_read(A_STATUS, status);
  if (status[3:0] != 4'hF) fail($sformatf("STATUS %08h: tags still in use after every read completed", status));
endtask
