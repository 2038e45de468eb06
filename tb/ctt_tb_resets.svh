// Resets, configuration and the end of a run; included in ctt_tb

longint host_release_edge[HOSTS];

task automatic set_host_reset(int h, bit value);
  host_rst_n[h] = value;
endtask

// leave the block reset: checks start here, and the ready outputs must stay low
// while the function table is cleared
task automatic release_block();
  rst_n = 1'b1;
  host_rst_n = 4'b1111;
  release_edge = now_edge;
  ready_not_before = now_edge + 512;
  block_in_reset = 1'b0;
  for (int h = 0; h < HOSTS; h++) begin
    host_in_reset[h] = 1'b0;
    hosts[h].purge_optional();
    stim[h].first_ready_edge = -1;
    host_release_edge[h] = now_edge;
  end
  u_axi.first_ready_edge = -1;
endtask

// the reset at the start of every run: outputs are judged from cycle 16 on
task automatic power_up();
  cycles(16);
  block_quiet_until = now_edge;
  checks_on = 1'b1;
  cycles(32);
  release_block();
endtask

task automatic block_reset_pulse(int length);
  longint e;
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
  cycles(length);
  release_block();
endtask

task automatic host_reset_start(int h);
  longint e;
  set_host_reset(h, 1'b0);
  e = now_edge;
  host_in_reset[h] = 1'b1;
  reset_quiet_until[h] = e + 12;
  hosts[h].host_reset(e);
  stim[h].forget_reads();
endtask

task automatic host_reset_end(int h);
  set_host_reset(h, 1'b1);
  host_in_reset[h] = 1'b0;
  stim[h].first_ready_edge = -1;
  host_release_edge[h] = now_edge;
endtask

// registers
task automatic reg_write(bit [15:0] address, bit [31:0] data);
  bit [1:0] resp;
  u_axi.write(address, data, 4'hF, 0, 0, resp);
endtask

task automatic reg_read(bit [15:0] address, output bit [31:0] data);
  bit [1:0] resp;
  u_axi.read(address, data, resp);
endtask

task automatic reg_check(bit [15:0] address);
  bit [31:0] data;
  reg_read(address, data);
endtask

task automatic set_timeout(int code, int ticks);
  reg_write(A_TIMEOUT + 16'(4 * code), 32'(ticks));
endtask

task automatic set_code(int func, int code);
  bit [31:0] word;
  word = regs.value[R_FUNCTION + func / 8];
  word[4 * (func % 8) +: 4] = code[3:0];
  reg_write(A_FUNCTION + 16'(4 * (func / 8)), word);
endtask

function automatic void set_quarantine_model(int q);
  for (int h = 0; h < HOSTS; h++) begin
    hosts[h].q_min = q;
    hosts[h].q_max = q;
  end
endfunction

// A host reset restarts the tick count, so a new TICK_DIVIDER is used from the
// first tick on instead of after the tick in progress, which at the reset value
// lasts 21,248 clk_root cycles.
task automatic restart_ticks();
  for (int h = 0; h < HOSTS; h++) begin
    set_host_reset(h, 1'b0);
    host_in_reset[h] = 1'b1;
    reset_quiet_until[h] = now_edge + 12;
    hosts[h].host_reset(now_edge);
  end
  cycles(12);
  for (int h = 0; h < HOSTS; h++) begin
    set_host_reset(h, 1'b1);
    host_in_reset[h] = 1'b0;
    stim[h].first_ready_edge = -1;
    host_release_edge[h] = now_edge;
  end
endtask

// block reset, then the settings that every run writes
task automatic start_link(int divider, int quarantine);
  longint rise;
  power_up();
  rise = release_edge;
  reg_write(A_TICK_DIVIDER, 32'(divider));
  if (u_axi.first_ready_edge < 0) fail("AXI ready never rose");
  $display("AXI ready %0d cycles after rst_n rose", u_axi.first_ready_edge - rise);
  reg_write(A_QUARANTINE, 32'(quarantine));
  set_quarantine_model(quarantine);
  restart_ticks();
endtask

// wait until every expected event and context has come out
task automatic drain(int limit);
  int owed;
  for (int h = 0; h < HOSTS; h++) stim[h].quiet();
  for (int n = 0; n < limit; n += 16) begin
    owed = 0;
    for (int h = 0; h < HOSTS; h++) owed += hosts[h].owed() + hosts[h].ctx_q.size();
    if (owed == 0) break;
    cycles(16);
  end
  cycles(64);
endtask

// stop the completions of every host and let the rest finish
task automatic settle(int limit);
  drain(limit);
  for (int h = 0; h < HOSTS; h++) hosts[h].periodic(now_edge);
endtask

task automatic finish_run();
  evt_mode = 0;
  settle(4000);

  // with the event path quiet, every event is accounted for: taken or counted as lost
  if (!block_in_reset) begin
    for (int h = 0; h < HOSTS; h++) hosts[h].settle_lost();
    u_axi.exact_counts = 1'b1;
    u_axi.exact_log_count = 0;
    reg_check(A_LOG_COUNT);
    for (int h = 0; h < HOSTS; h++) begin
      reg_check(A_EVENT_COUNT + 16'(4 * h));
      reg_check(A_LOST_COUNT + 16'(4 * h));
    end
    u_axi.exact_counts = 1'b0;
    u_axi.exact_log_count = -1;
  end
  for (int h = 0; h < HOSTS; h++) begin
    hosts[h].final_check(now_edge, 512);
    $display("host %0d: %0d tags handed out, %0d contexts, %0d events (%0d expiries, %0d late, %0d unexpected), races %0d delivered and %0d expired",
             h, hosts[h].handouts, contexts_of(h), hosts[h].events_seen, hosts[h].expiries, hosts[h].lates,
             hosts[h].unexpected, hosts[h].races_delivered, hosts[h].races_expired);
  end
  $display("%0d AXI accesses, %0d events taken, run ended at edge %0d", u_axi.accesses, u_events.taken_count, now_edge);
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d checks failed", errors);
  end
  $finish;
endtask

// periodic model upkeep: quarantine releases, overdue expiries
initial begin
  wait (started);
  forever begin
    cycles(64);
    if (checks_on && !block_in_reset)
      for (int h = 0; h < HOSTS; h++) if (!host_in_reset[h]) hosts[h].periodic(now_edge);
  end
end
