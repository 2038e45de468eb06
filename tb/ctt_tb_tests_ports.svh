// Port runs: host_reset, block_reset, axi, contract; included in ctt_tb

task automatic arm_first_ready(int h, bit [127:0] header);
  case (h)
    0: u_host0.arm_first_ready(header);
    1: u_host1.arm_first_ready(header);
    2: u_host2.arm_first_ready(header);
    default: u_host3.arm_first_ready(header);
  endcase
endtask

// Each host reset alone in mid-traffic, just after a hand-out so that its lookup
// is in flight (DR-6). The first tag after the reset uses the other timeout, and
// a header goes in the cycle in which treq_ready first rises.
task automatic test_host_reset();
  read_t rd;
  int f_short;
  int f_long;
  int f_timed;
  int f_untimed;
  bit short_first;
  int count_before;

  f_short = 300;
  f_long = 301;
  f_timed = 302;
  f_untimed = 303;
  start_link(7, 1);
  set_timeout(1, 4);
  set_timeout(2, 60);
  set_code(f_short, 1);
  set_code(f_long, 2);
  for (int h = 0; h < HOSTS; h++) begin
    traffic(h, 80, 40, 200);
    stim[h].split_percent = 30;
    stim[h].in_order = 1'b0;
    stim[h].functions = '{f_long};
    hosts[h].strict_expiry = 1'b1;
  end
  cycles(400);

  for (int h = 0; h < HOSTS; h++) begin
    short_first = (h % 2) == 0;
    stim[h].functions = short_first ? '{f_short} : '{f_long};
    cycles(60);
    for (int n = 0; n < 200 && stim[h].last_handout_edge < now_edge - 2; n++) cycles(1);
    if (stim[h].last_handout_edge < now_edge - 2) fail($sformatf("host %0d: no hand-out before its reset", h));

    // The next request waits through the reset, and a header inside the reset
    // must be ignored.
    stim[h].requests_on = 1'b0;
    stim[h].directed.delete();
    stim[h].headers.delete();
    stim[h].header_edges.delete();
    host_reset_start(h);
    cycles(12);
    stim[h].directed.push_back(descriptor(short_first ? f_long : f_short, 5, 128, 31'h1234));
    stim[h].headers.push_back(stray_header(test_rng, 10'h005, 777));
    stim[h].header_edges.push_back(now_edge + 2);
    count_before = stim[h].handed_out;
    cycles(test_rng.range(8, 28));
    host_reset_end(h);
    arm_first_ready(h, stray_header(test_rng, 10'h006, 555));

    for (int n = 0; n < 200 && stim[h].handed_out == count_before; n++) cycles(1);
    if (stim[h].first_ready_edge < 0) begin
      fail($sformatf("host %0d: treq_ready did not rise after the host reset", h));
    end else begin
      $display("host %0d: treq_ready rose %0d cycles after h%0d_rst_n rose", h,
               stim[h].first_ready_edge - host_release_edge[h], h);
      if (stim[h].first_ready_edge - host_release_edge[h] > 24)
        fail($sformatf("host %0d: treq_ready rose %0d cycles after the host reset, more than 24", h,
                       stim[h].first_ready_edge - host_release_edge[h]));
    end
    if (stim[h].handed_out == count_before) begin
      fail($sformatf("host %0d: no tag handed out after the host reset", h));
    end else begin
      rd = stim[h].reads[stim[h].reads.size() - 1];
      rd.withhold = 1'b1;
      if (stim[h].last_handout_edge - stim[h].first_ready_edge > 1)
        fail($sformatf("host %0d: the waiting request was taken %0d cycles after treq_ready rose", h,
                       stim[h].last_handout_edge - stim[h].first_ready_edge));
      // a long timeout must hold past the short one; a short one must expire on time
      if (short_first) begin
        fork
          begin
            read_t held;
            held = rd;
            cycles(500);
            held.withhold = 1'b0;
          end
        join_none
      end
    end
    stim[h].functions = '{f_long};
    stim[h].requests_on = 1'b1;
    cycles(300);
  end
  cycles(1200);
  complete_all(3000);

  set_timeout(3, 1);
  set_code(f_timed, 3);
  set_code(f_untimed, 15);
  host_reset_held_lookups(f_timed, f_untimed);
  for (int h = 0; h < HOSTS; h++) stim[h].completions_on = 1'b1;
  complete_all(3000);

  background_on = 1'b1;
  fork
    begin
      background_busy = 1'b1;
      while (background_on) reg_write(A_FUNCTION + 16'(4 * (f_timed / 8 + 1)), test_rng.next() | 32'h1111_1111);
      background_busy = 1'b0;
    end
  join_none
  fork
    host_reset_first_tags(0, f_timed, f_untimed);
    host_reset_first_tags(1, f_timed, f_untimed);
    host_reset_first_tags(2, f_timed, f_untimed);
    host_reset_first_tags(3, f_timed, f_untimed);
  join
  stop_background();

  for (int h = 0; h < HOSTS; h++) host_reset_valid_held(h, f_untimed);
endtask

// DR-6 for the tags that come first after a reset. Tags 0x100 to 0x103 are
// used and completed, 0x100 last, so that the whole free order passes before
// they are handed out again, at its end and with a timeout of one tick, while
// table writes hold their lookups. A short host reset follows at once, and the
// first four tags after it are the same ones with an untimed function.
task automatic host_reset_first_tags(int h, int f_timed, int f_untimed);
  host_stim s;
  read_t rd;
  read_t rds[$];
  int count_before;
  s = stim[h];
  s.forget_reads();
  s.withhold_percent = 100;
  host_reset_start(h);
  cycles(4);
  host_reset_end(h);
  for (int k = 0; k < 4; k++) begin
    request_one(h, f_untimed, 64, rd);
    if (rd == null) return;
    rds.push_back(rd);
  end
  cycles(40);
  for (int k = 1; k <= 4; k++) schedule_header(h, now_edge + 4 * k, full_completion(h, rds[k % 4]));
  for (int n = 0; n < 200 && hosts[h].count_state(S_FREE) < TAGS; n++) cycles(1);

  // The reset pin falls before the edge after the last hand-out, the earliest
  // at which that lookup still leaves the partition.
  count_before = s.handed_out;
  for (int k = 0; k < TAGS; k++)
    s.directed.push_back(descriptor((k < TAGS - 4) ? f_untimed : f_timed, k % 512, 64, 31'(test_rng.next())));
  for (int n = 0; n < 2000 && s.handed_out < count_before + TAGS; n++) begin
    @(negedge clk_root);
    #0.2;
  end
  if (s.handed_out < count_before + TAGS) begin
    fail($sformatf("host %0d: %0d of %0d tags handed out", h, s.handed_out - count_before, TAGS));
    return;
  end
  host_reset_start(h);
  cycles(1);
  host_reset_end(h);
  cycles(3);
  for (int k = 0; k < 4; k++) s.directed.push_back(descriptor(f_untimed, k, 64, 31'(test_rng.next())));
  for (int n = 0; n < 200 && s.handed_out < count_before + TAGS + 4; n++) cycles(1);
  cycles(300);

  // drop them all
  s.directed.delete();
  host_reset_start(h);
  cycles(2);
  host_reset_end(h);
  cycles(40);
endtask

// treq_valid held high into five host resets. At the edge where a reset takes
// effect, treq_ready can still be high and a tag is handed out whose lookup is
// never sent, so that hand-out must not take a lookup credit. With every credit
// back, 64 tags then go out at one per clk_half edge, and the partition falls
// asleep once the requests stop.
task automatic host_reset_valid_held(int h, int func);
  host_stim s;
  int count_before;
  longint first_edge;
  longint span;
  s = stim[h];
  s.forget_reads();
  s.withhold_percent = 100;
  s.requests_on = 1'b0;
  for (int k = 0; k < 200; k++) s.directed.push_back(descriptor(func, k, 64, 31'(test_rng.next())));
  for (int pulse = 0; pulse < 5; pulse++) begin
    count_before = s.handed_out;
    for (int n = 0; n < 100 && s.handed_out < count_before + 4; n++) cycles(1);
    host_reset_start(h);
    cycles(test_rng.range(4, 12));
    host_reset_end(h);
  end

  // hand-out rate with the valid still high
  count_before = s.handed_out;
  for (int n = 0; n < 100 && s.handed_out == count_before; n++) cycles(1);
  first_edge = s.last_handout_edge;
  count_before = s.handed_out;
  for (int n = 0; n < 1000 && s.handed_out < count_before + 63; n++) cycles(1);
  span = s.last_handout_edge - first_edge;
  $display("host %0d: 64 tags handed out in %0d cycles after 5 host resets with treq_valid held", h, span + 2);
  if (s.handed_out < count_before + 63)
    fail($sformatf("host %0d: %0d of 64 tags handed out after host resets with treq_valid held", h,
                   s.handed_out - count_before + 1));
  else if (span > 2 * 63 + 8)
    fail($sformatf("host %0d: 64 tags took %0d cycles after 5 host resets with treq_valid held, more than %0d: lookup credits were lost at the resets",
                   h, span + 2, 2 * 64 + 8));

  // drop them all
  s.directed.delete();
  for (int n = 0; n < 40 && treq_ready_of(h); n++) cycles(1);
  host_reset_start(h);
  cycles(4);
  host_reset_end(h);
  expect_asleep(h, 300, 40, "after host resets with treq_valid held");
endtask

// DR-6 with the lookups held up: back-to-back table writes keep the replicas
// busy, so lookups from before a short host reset are still queued in the
// top's buffer while it runs. The tags handed out after it use an untimed
// function and the earlier ones a timeout of one tick, so an answer taken for
// the wrong read makes an untimed tag expire.
task automatic host_reset_held_lookups(int f_timed, int f_untimed);
  int count_before;
  background_on = 1'b1;
  fork
    begin
      background_busy = 1'b1;
      while (background_on) reg_write(A_FUNCTION + 16'(4 * (f_timed / 8 + 1)), test_rng.next() | 32'h1111_1111);
      background_busy = 1'b0;
    end
  join_none
  for (int rep = 0; rep < 16; rep++) begin
    for (int h = 0; h < HOSTS; h++) begin
      stim[h].functions = '{f_timed};
      stim[h].withhold_percent = 100;
      stim[h].request_percent = 100;
      stim[h].requests_on = 1'b1;
    end
    count_before = stim[0].handed_out;
    for (int n = 0; n < 100 && stim[0].handed_out < count_before + 3 + rep % 5; n++) cycles(1);
    for (int h = 0; h < HOSTS; h++) stim[h].requests_on = 1'b0;
    for (int n = 0; n < 40 && {h0_treq_valid, h1_treq_valid, h2_treq_valid, h3_treq_valid} != 4'b0000; n++) cycles(1);
    cycles(1);
    for (int h = 0; h < HOSTS; h++) host_reset_start(h);
    cycles(4);
    for (int h = 0; h < HOSTS; h++) begin
      host_reset_end(h);
      for (int k = 0; k < 4; k++) stim[h].directed.push_back(descriptor(f_untimed, k, 64, 31'(test_rng.next())));
    end
    count_before = stim[0].handed_out;
    for (int n = 0; n < 200 && stim[0].handed_out < count_before + 4; n++) cycles(1);
    cycles(40);
  end
  stop_background();
  cycles(200);
  for (int h = 0; h < HOSTS; h++) begin
    foreach (stim[h].reads[i]) stim[h].reads[i].withhold = 1'b0;
    stim[h].withhold_percent = 0;
  end
endtask

// The block reset in mid-traffic; an AXI write and a tag request wait through it.
task automatic test_block_reset();
  bit [1:0] resp;
  int count_before[HOSTS];
  longint first_handout[HOSTS];

  start_link(7, 1);
  for (int h = 0; h < HOSTS; h++) begin
    traffic(h, 70, 40, 200);
    stim[h].split_percent = 30;
    stim[h].in_order = 1'b0;
    stim[h].unexpected_percent = 2;
  end
  evt_mode = 2;
  evt_ready_percent = 60;
  cycles(1500);

  for (int h = 0; h < HOSTS; h++) begin
    count_before[h] = stim[h].handed_out;
    first_handout[h] = -1;
    stim[h].request_percent = 100;
  end
  fork
    block_reset_pulse(test_rng.range(20, 40));
    begin
      cycles(14);
      u_axi.write(A_QUARANTINE, 32'd5, 4'hF, 0, 0, resp);
    end
    begin
      cycles(14);
      for (int n = 0; n < 800; n++) begin
        cycles(1);
        for (int h = 0; h < HOSTS; h++)
          if (first_handout[h] < 0 && stim[h].handed_out != count_before[h]) first_handout[h] = stim[h].last_handout_edge;
      end
    end
  join
  evt_mode = 0;
  $display("after the block reset: AXI ready after %0d cycles, write taken %0d cycles after ready",
           u_axi.first_ready_edge - release_edge, u_axi.write_accept_edge - u_axi.first_ready_edge);
  if (u_axi.write_accept_edge - u_axi.first_ready_edge > 1)
    fail("the AXI write waiting through the block reset was not taken when ready first rose");
  for (int h = 0; h < HOSTS; h++) begin
    if (stim[h].first_ready_edge < 0 || first_handout[h] < 0) begin
      fail($sformatf("host %0d: no tag handed out after the block reset", h));
    end else begin
      $display("host %0d: treq_ready rose %0d cycles after rst_n rose", h, stim[h].first_ready_edge - release_edge);
      if (stim[h].first_ready_edge - release_edge > 600)
        fail($sformatf("host %0d: treq_ready rose %0d cycles after rst_n, more than 600", h,
                       stim[h].first_ready_edge - release_edge));
      if (first_handout[h] - stim[h].first_ready_edge > 1)
        fail($sformatf("host %0d: the waiting request was taken %0d cycles after treq_ready rose", h,
                       first_handout[h] - stim[h].first_ready_edge));
    end
  end

  // registers are back at their reset values
  reg_check(A_ID);
  reg_check(A_TICK_DIVIDER);
  reg_check(A_QUARANTINE);
  for (int c = 0; c < 15; c++) reg_check(A_TIMEOUT + 16'(4 * c));
  for (int w = 0; w < 256; w += 37) reg_check(A_FUNCTION + 16'(4 * w));
  for (int h = 0; h < HOSTS; h++) reg_check(A_LOST_COUNT + 16'(4 * h));
  cycles(1000);
  complete_all(3000);

  block_reset_hosts_held();
endtask

// Every host pin held low through a block reset and past the clearing of the
// function table. The partitions' wheels are cleared only once their own reset
// ends, and a tag handed out before that would lose its wheel bit, so each
// host's first tags must still expire on time. The wheel clearing takes 64
// clk_half cycles after this reset ends, so hN_treq_ready is held to the
// interface's 600 cycles of a block reset here, not to the 24 of a host reset.
task automatic block_reset_hosts_held();
  longint e;
  int count_before[HOSTS];
  bit done;

  settle(2000);
  for (int h = 0; h < HOSTS; h++) host_reset_start(h);
  cycles(4);
  rst_n = 1'b0;
  e = now_edge;
  block_in_reset = 1'b1;
  block_quiet_until = e + 12;
  regs.reset_all();
  for (int h = 0; h < HOSTS; h++) begin
    hosts[h].block_reset(e);
    stim[h].forget_reads();
    hosts[h].q_min = 16;
    hosts[h].q_max = 16;
  end
  cycles(20);
  rst_n = 1'b1;
  release_edge = now_edge;
  ready_not_before = now_edge + 512;
  block_in_reset = 1'b0;
  u_axi.first_ready_edge = -1;
  for (int h = 0; h < HOSTS; h++) hosts[h].purge_optional();

  // registers once the table is cleared, with the hosts still in reset
  cycles(600);
  reg_write(A_TICK_DIVIDER, 7);
  reg_write(A_QUARANTINE, 1);
  set_quarantine_model(1);
  set_code(90, 1);
  cycles(40);

  // the tick counts start at the release, with ticks of the new length
  for (int h = 0; h < HOSTS; h++) begin
    hosts[h].ticks.count_cleared();
    stim[h].withhold_percent = 100;
    hosts[h].strict_expiry = 1'b1;
    count_before[h] = stim[h].handed_out;
    for (int k = 0; k < 3; k++) stim[h].directed.push_back(descriptor(90, k, 64, 31'(test_rng.next())));
    host_reset_end(h);
  end
  for (int n = 0; n < 700; n++) begin
    done = 1'b1;
    for (int h = 0; h < HOSTS; h++) if (stim[h].handed_out < count_before[h] + 3) done = 1'b0;
    if (n >= 400 && done) break;
    cycles(1);
  end
  for (int h = 0; h < HOSTS; h++) begin
    if (stim[h].handed_out != count_before[h] + 3) begin
      fail($sformatf("host %0d: %0d of 3 tags handed out after its reset", h, stim[h].handed_out - count_before[h]));
    end else begin
      $display("host %0d: treq_ready rose %0d cycles after h%0d_rst_n, which was held through the block reset",
               h, stim[h].first_ready_edge - host_release_edge[h], h);
      if (stim[h].first_ready_edge - host_release_edge[h] > 600)
        fail($sformatf("host %0d: treq_ready rose %0d cycles after h%0d_rst_n, held through the block reset, more than 600",
                       h, stim[h].first_ready_edge - host_release_edge[h], h));
    end
  end
  cycles(600);
endtask

task automatic test_axi();
  bit [31:0] data;
  bit [31:0] value;
  bit [1:0] resp;
  bit [15:0] address;
  bit [15:0] bad[$];
  bit [3:0] strobes[$];
  int funcs[$];

  power_up();

  // reset values, with the event counters exact while nothing happens
  u_axi.exact_counts = 1'b1;
  u_axi.exact_log_count = 0;
  for (int a = 0; a <= 16'h0010; a += 4) reg_check(16'(a));
  for (int n = 0; n < 8; n++) reg_check(A_EVENT_COUNT + 16'(4 * n));
  for (int c = 0; c < 15; c++) reg_check(A_TIMEOUT + 16'(4 * c));
  for (int w = 0; w < 256; w++) reg_check(A_FUNCTION + 16'(4 * w));

  // every read-write register, in every order of address and data
  for (int i = 0; i < 60; i++) begin
    case (test_rng.range(0, 3))
      0: address = A_TICK_DIVIDER;
      1: address = A_QUARANTINE;
      2: address = A_TIMEOUT + 16'(4 * test_rng.range(0, 14));
      default: address = A_FUNCTION + 16'(4 * test_rng.range(0, 255));
    endcase
    axi_resp_delay_max = (i >= 30) ? 4 : 0;
    u_axi.write(address, test_rng.next(), 4'hF, test_rng.range(0, 2), test_rng.range(1, 3), resp);
    reg_check(address);
  end
  for (int c = 0; c < 15; c++) begin
    u_axi.write(A_TIMEOUT + 16'(4 * c), test_rng.next(), 4'hF, c % 3, 2, resp);
    reg_check(A_TIMEOUT + 16'(4 * c));
  end
  axi_resp_delay_max = 0;

  // partial strobes change nothing
  strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE, 4'hC, 4'h5};
  foreach (strobes[i]) begin
    u_axi.write(A_TIMEOUT + 16'(4 * 3), test_rng.next(), strobes[i], 0, 0, resp);
    reg_check(A_TIMEOUT + 16'(4 * 3));
    u_axi.write(A_FUNCTION + 16'(4 * 9), test_rng.next(), strobes[i], 1, 1, resp);
    reg_check(A_FUNCTION + 16'(4 * 9));
  end

  // unaligned and unmapped addresses
  bad = '{16'h000A, 16'h0009, 16'h0043, 16'h1001, 16'h1003, 16'h0014, 16'h0018, 16'h001C,
          16'h007C, 16'h0080, 16'h00FC, 16'h0FFC, 16'h1400, 16'h8000, 16'hFFFC};
  foreach (bad[i]) begin
    u_axi.write(bad[i], test_rng.next(), 4'hF, i % 3, 1, resp);
    reg_check(bad[i]);
  end
  reg_check(A_TICK_DIVIDER);
  reg_check(A_TIMEOUT);
  reg_check(A_FUNCTION);

  // read-only registers ignore writes and answer OKAY
  u_axi.write(A_ID, 32'hFFFF_FFFF, 4'hF, 0, 0, resp);
  u_axi.write(A_STATUS, 32'hFFFF_FFFF, 4'hF, 1, 1, resp);
  u_axi.write(A_LOG_COUNT, 32'h0000_01FF, 4'hF, 2, 1, resp);
  for (int n = 0; n < 8; n++) u_axi.write(A_EVENT_COUNT + 16'(4 * n), 32'h1234_5678, 4'hF, 0, 0, resp);
  for (int a = 0; a <= 16'h0010; a += 4) reg_check(16'(a));
  for (int n = 0; n < 8; n++) reg_check(A_EVENT_COUNT + 16'(4 * n));

  // a write and a read offered together: the write goes first
  for (int i = 0; i < 6; i++) begin
    address = (i % 2 == 0) ? A_FUNCTION + 16'(4 * test_rng.range(0, 255)) : A_TIMEOUT + 16'(4 * test_rng.range(0, 14));
    value = test_rng.next();
    u_axi.write_and_read(address, value, (i < 4) ? address : A_TICK_DIVIDER, data);
  end
  u_axi.exact_counts = 1'b0;
  u_axi.exact_log_count = -1;

  // Table writes and reads while lookups run on the same words. The codes in
  // use have timeouts far apart, and a few reads are left to expire, so that
  // a lookup that gets the wrong word or code expires at the wrong time.
  reg_write(A_TICK_DIVIDER, 7);
  reg_write(A_QUARANTINE, 1);
  set_quarantine_model(1);
  for (int c = 0; c < 15; c++) set_timeout(c, 5000 + 100 * c);
  set_timeout(0, 40);
  set_timeout(2, 12);
  set_timeout(5, 25);
  set_timeout(9, 60);
  restart_ticks();
  for (int f = 0; f < 128; f += 3) funcs.push_back(f);
  for (int h = 0; h < HOSTS; h++) begin
    traffic(h, 90, 40, 200);
    stim[h].functions = funcs;
    stim[h].split_percent = 30;
    stim[h].in_order = 1'b0;
    stim[h].withhold_percent = 5;
    stim[h].probe_period = 200;
    hosts[h].strict_expiry = 1'b1;
  end
  for (int i = 0; i < 120; i++) begin
    address = A_FUNCTION + 16'(4 * test_rng.range(0, 15));
    value = '0;
    for (int k = 0; k < 8; k++) begin
      case (test_rng.range(0, 4))
        0: value[4 * k +: 4] = 4'd0;
        1: value[4 * k +: 4] = 4'd2;
        2: value[4 * k +: 4] = 4'd5;
        3: value[4 * k +: 4] = 4'd9;
        default: value[4 * k +: 4] = 4'd15;
      endcase
    end
    if (test_rng.chance(20)) u_axi.write_and_read(address, value, address, data);
    else u_axi.write(address, value, 4'hF, test_rng.range(0, 2), test_rng.range(1, 2), resp);
    reg_check(A_FUNCTION + 16'(4 * test_rng.range(0, 15)));
    cycles(test_rng.range(0, 12));
  end
  cycles(2500);
  complete_all(3000);
  settle(1000);
  u_axi.exact_counts = 1'b1;
  u_axi.exact_log_count = 0;
  reg_check(A_STATUS);
  reg_check(A_LOG_COUNT);
  for (int n = 0; n < 8; n++) reg_check(A_EVENT_COUNT + 16'(4 * n));
  u_axi.exact_counts = 1'b0;
  u_axi.exact_log_count = -1;
endtask

// headers closer than two cycles, and an idle partition woken by one request
task automatic test_contract();
  read_t rds[$];
  read_t rd;
  longint t;
  int count_before;

  start_link(7, 16);

  // DR-12 on host 0: pairs, a triple and a burst of six
  stim[0].withhold_percent = 100;
  for (int i = 0; i < 6; i++) begin
    request_one(0, 10, 1024, rd);
    rds.push_back(rd);
  end
  cycles(64);
  stim[0].raw_headers = 1'b1;
  t = now_edge + 10;
  stim[0].header_edges = '{t, t + 1, t + 4, t + 10, t + 11, t + 12};
  stim[0].headers = '{
    completion_header(test_rng, 10'h100 + rds[0].index, 1024, 64, 3'b000, 1'b0),
    completion_header(test_rng, 10'h100 + rds[1].index, 1024, 64, 3'b000, 1'b0),
    completion_header(test_rng, 10'h100 + rds[1].index, 1024, 64, 3'b000, 1'b0),
    completion_header(test_rng, 10'h100 + rds[2].index, 1024, 64, 3'b000, 1'b0),
    completion_header(test_rng, 10'h100 + rds[3].index, 1024, 64, 3'b000, 1'b0),
    completion_header(test_rng, 10'h100 + rds[4].index, 1024, 64, 3'b000, 1'b0)};
  cycles(40);
  t = now_edge + 4;
  for (int i = 0; i < 6; i++) begin
    stim[0].header_edges.push_back(t + i);
    stim[0].headers.push_back(completion_header(test_rng, 10'h100 + rds[i].index, hosts[0].remaining[rds[i].index],
                                                32, 3'b000, 1'b0));
  end
  cycles(40);
  stim[0].raw_headers = 1'b0;
  foreach (rds[i]) if (rds[i] != null) rds[i].withhold = 1'b0;
  stim[0].split_percent = 50;
  stim[0].in_order = 1'b0;
  stim[0].completions_on = 1'b1;

  // DR-7 on host 1: a single request wakes the idle partition, each tag once,
  // and its completion comes exactly 32 cycles after the hand-out
  stim[1].withhold_percent = 100;
  for (int rep = 0; rep < 7; rep++) begin
    int wanted;
    wanted = (rep == 3) ? 2 : 1;
    cycles(test_rng.range(80, 300));
    count_before = stim[1].handed_out;
    for (int k = 0; k < wanted; k++) stim[1].directed.push_back(descriptor(10 + k, rep, 64 - 8 * k, 31'(test_rng.next())));
    for (int n = 0; n < 100 && stim[1].handed_out < count_before + wanted; n++) cycles(1);
    if (stim[1].handed_out < count_before + wanted) begin
      fail("host 1: a tag request to the idle partition was not taken");
      continue;
    end
    for (int k = 0; k < wanted; k++) begin
      rd = stim[1].reads[stim[1].reads.size() - wanted + k];
      if (k == 0) begin
        $display("host 1: tag %03h handed out %0d cycles after treq_valid rose", 10'h100 + rd.index,
                 rd.handout_edge - stim[1].valid_rise_edge);
        if (rd.handout_edge - stim[1].valid_rise_edge > 12)
          fail($sformatf("host 1: first tag after idle handed out %0d cycles after the request, more than 12",
                         rd.handout_edge - stim[1].valid_rise_edge));
      end
      schedule_header(1, rd.handout_edge + 32, full_completion(1, rd));
    end
  end
  cycles(200);
  complete_all(2000);
endtask
