diff --git a/tb/ctt_ref_pkg.sv b/tb/ctt_ref_pkg.sv
index 4dfcfef..8fbe871 100644
--- a/tb/ctt_ref_pkg.sv
+++ b/tb/ctt_ref_pkg.sv
@@ -31,6 +31,7 @@ package ctt_ref_pkg;
   localparam bit [15:0] A_EVENT_COUNT = 16'h0020;
   localparam bit [15:0] A_LOST_COUNT = 16'h0030;
   localparam bit [15:0] A_TIMEOUT = 16'h0040;
+  localparam bit [15:0] A_EXPIRY_COUNT = 16'h0080;
   localparam bit [15:0] A_FUNCTION = 16'h1000;
   localparam bit [31:0] ID_VALUE = 32'h4354_0100;
 
@@ -41,12 +42,18 @@ package ctt_ref_pkg;
   localparam int R_FUNCTION = 17;
   localparam int REGS = 273;
 
+  // entries of the top's event log, the one on evt_data included
+  localparam int LOG_DEPTH = 256;
+
   // run-wide state
   longint now_edge = 0;
 
   // clk_half edges at which an event waited at evt_*: the log then drains at its
   // full rate, and the specification lets an expiry come later by that much
   longint event_backlog_edges = 0;
+
+  // events of every host taken at evt_*, never cleared
+  longint events_taken = 0;
   int errors = 0;
   real period_ns = 1.1765;
 
@@ -373,6 +380,15 @@ package ctt_ref_pkg;
     pending_header ph;
   endclass
 
+  // An EXPIRY_COUNT_N read still to be bounded from above. Every expiry that
+  // it counted had entered the log, which holds at most LOG_DEPTH events, so
+  // the expiries seen at evt_* must reach value once events_taken reaches taken_by.
+  typedef struct {
+    bit [15:0] value;
+    longint answered_edge;
+    longint taken_by;
+  } count_read_t;
+
   // an expiry that may still leave the log after a host reset dropped its tag
   typedef struct {
     bit [63:0] ev;
@@ -414,6 +430,7 @@ package ctt_ref_pkg;
     ctx_expect ctx_q[$];
     event_expect ev_q[$];
     stale_expiry_t stale[$];
+    count_read_t count_reads[$];
 
     // knobs set by the bench
     bit strict_expiry;
@@ -430,6 +447,7 @@ package ctt_ref_pkg;
     int handouts;
     int contexts;
     int events_seen;
+    int expiry_events;
     int expiries;
     int lates;
     int unexpected;
@@ -453,6 +471,7 @@ package ctt_ref_pkg;
       handouts = 0;
       contexts = 0;
       events_seen = 0;
+      expiry_events = 0;
       expiries = 0;
       lates = 0;
       unexpected = 0;
@@ -550,6 +569,8 @@ package ctt_ref_pkg;
       host_reset(e);
       ticks.block_reset();
       events_seen = 0;
+      expiry_events = 0;
+      count_reads.delete();
       lost = 0;
     endfunction
 
@@ -960,9 +981,12 @@ package ctt_ref_pkg;
       int code;
       event_expect x;
       int hit;
+      expiry_reads_due(0);
+      events_taken++;
       events_seen++;
       code = data[61:58];
       if (code == EV_EXPIRY) begin
+        expiry_events++;
         expiry_event(e, data);
         return;
       end
@@ -1083,6 +1107,41 @@ package ctt_ref_pkg;
                      event_text(data), (tag10[9:8] == 2'b01) ? state[idx] : -1, gen[idx]));
     endfunction
 
+    // EXPIRY_COUNT_N: the expiry events taken into the log, saturating
+    function int expiry_register();
+      return (expiry_events > 65535) ? 65535 : expiry_events;
+    endfunction
+
+    // EXPIRY_COUNT_N read answered at edge e; floor is the count seen at evt_*
+    // by its address handshake
+    function void expiry_read(longint e, bit [31:0] data, int floor, bit exact);
+      count_read_t c;
+      if (data[31:16] != 0) fail($sformatf("EXPIRY_COUNT_%0d %08h has unused bits set", host, data));
+      if (exact) begin
+        if (data != expiry_register())
+          fail($sformatf("EXPIRY_COUNT_%0d %0d, expected %0d", host, data, expiry_register()));
+        return;
+      end
+      if (data < ((floor > 65535) ? 65535 : floor))
+        fail($sformatf("EXPIRY_COUNT_%0d %0d, but %0d expiry events of host %0d were taken before the read",
+                       host, data, floor, host));
+      c.value = data[15:0];
+      c.answered_edge = e;
+      c.taken_by = events_taken + LOG_DEPTH;
+      count_reads.push_back(c);
+    endfunction
+
+    // reads whose events have all left the log, or every read once the log is empty
+    function void expiry_reads_due(bit all);
+      count_read_t c;
+      while (count_reads.size() > 0 && (all || count_reads[0].taken_by <= events_taken)) begin
+        c = count_reads.pop_front();
+        if (c.value > expiry_register())
+          fail($sformatf("EXPIRY_COUNT_%0d read %0d at edge %0d, but only %0d expiry events of host %0d came out once the log had passed on what it then held",
+                         host, c.value, c.answered_edge, expiry_register(), host));
+      end
+    endfunction
+
     // expiries that are overdue, checked every few edges
     function void periodic(longint e);
       while (stale.size() > 0 && stale[0].keep_until < e) void'(stale.pop_front());
@@ -1341,12 +1400,14 @@ package ctt_ref_pkg;
     if (a <= 16'h0010) return 1;
     if (a >= 16'h0020 && a <= 16'h003C) return 1;
     if (a >= 16'h0040 && a <= 16'h0078) return 1;
+    if (a >= 16'h0080 && a <= 16'h008C) return 1;
     if (a >= 16'h1000 && a <= 16'h13FC) return 1;
     return 0;
   endfunction
 
   function automatic bit read_only(bit [15:0] a);
-    return a == A_ID || a == A_STATUS || a == A_LOG_COUNT || (a >= 16'h0020 && a <= 16'h003C);
+    return a == A_ID || a == A_STATUS || a == A_LOG_COUNT || (a >= 16'h0020 && a <= 16'h003C)
+           || (a >= 16'h0080 && a <= 16'h008C);
   endfunction
 
 endpackage
diff --git a/tb/ctt_regs_saturation_tb.sv b/tb/ctt_regs_saturation_tb.sv
new file mode 100644
index 0000000..840b99c
--- /dev/null
+++ b/tb/ctt_regs_saturation_tb.sv
@@ -0,0 +1,245 @@
+// Saturation of EXPIRY_COUNT_N, on ctt_regs alone; +limit=N expects another limit
+`timescale 1ns / 1ps
+
+module ctt_regs_saturation_tb;
+
+  localparam logic [15:0] A_EVENT_COUNT = 16'h0020;
+  localparam logic [15:0] A_EXPIRY_COUNT = 16'h0080;
+  localparam logic [1:0] OKAY = 2'b00;
+
+  logic              clk_half;
+  logic              half_reset;
+  logic              s_axi_awvalid;
+  logic              s_axi_awready;
+  logic [15:0]       s_axi_awaddr;
+  logic              s_axi_wvalid;
+  logic              s_axi_wready;
+  logic [31:0]       s_axi_wdata;
+  logic [3:0]        s_axi_wstrb;
+  logic              s_axi_bvalid;
+  logic              s_axi_bready;
+  logic [1:0]        s_axi_bresp;
+  logic              s_axi_arvalid;
+  logic              s_axi_arready;
+  logic [15:0]       s_axi_araddr;
+  logic              s_axi_rvalid;
+  logic              s_axi_rready;
+  logic [31:0]       s_axi_rdata;
+  logic [1:0]        s_axi_rresp;
+  logic              table_write;
+  logic              table_read;
+  logic [7:0]        table_address;
+  logic [31:0]       table_write_data;
+  logic [14:0][19:0] timeout;
+  logic [3:0]        event_written;
+  logic [3:0]        expiry_written;
+  logic [15:0]       cfg_tick_divider;
+  logic [7:0]        cfg_quarantine;
+
+  ctt_regs dut (
+    .clk_half         (clk_half),
+    .half_reset       (half_reset),
+    .s_axi_awvalid    (s_axi_awvalid),
+    .s_axi_awready    (s_axi_awready),
+    .s_axi_awaddr     (s_axi_awaddr),
+    .s_axi_wvalid     (s_axi_wvalid),
+    .s_axi_wready     (s_axi_wready),
+    .s_axi_wdata      (s_axi_wdata),
+    .s_axi_wstrb      (s_axi_wstrb),
+    .s_axi_bvalid     (s_axi_bvalid),
+    .s_axi_bready     (s_axi_bready),
+    .s_axi_bresp      (s_axi_bresp),
+    .s_axi_arvalid    (s_axi_arvalid),
+    .s_axi_arready    (s_axi_arready),
+    .s_axi_araddr     (s_axi_araddr),
+    .s_axi_rvalid     (s_axi_rvalid),
+    .s_axi_rready     (s_axi_rready),
+    .s_axi_rdata      (s_axi_rdata),
+    .s_axi_rresp      (s_axi_rresp),
+    .table_ready      (1'b1),
+    .table_write      (table_write),
+    .table_read       (table_read),
+    .table_address    (table_address),
+    .table_write_data (table_write_data),
+    .table_read_data  (32'd0),
+    .timeout          (timeout),
+    .log_count        (9'd0),
+    .event_written    (event_written),
+    .expiry_written   (expiry_written),
+    .sts_idle         (4'hF),
+    .sts_lost         (4'h0),
+    .cfg_tick_divider (cfg_tick_divider),
+    .cfg_quarantine   (cfg_quarantine)
+  );
+
+  initial begin
+    clk_half = 1'b0;
+    forever #1.1765 clk_half = ~clk_half;
+  end
+
+  int errors = 0;
+  int limit = 65535;
+  longint expiries[4];
+  longint events[4];
+
+  function automatic void fail(string what);
+    errors++;
+    $display("EXPIRY SATURATION FAIL at %0.1f ns: %s", $realtime, what);
+  endfunction
+
+  function automatic longint expected_expiry(int host);
+    return (expiries[host] > limit) ? limit : expiries[host];
+  endfunction
+
+  // Inputs change at falling edges only, so every rising edge sees them settled.
+  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
+    int guard;
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    guard = 0;
+    do begin
+      @(negedge clk_half);
+      guard++;
+    end while (!s_axi_arready && guard < 50);
+    @(negedge clk_half);
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b1;
+    while (!s_axi_rvalid && guard < 100) begin
+      @(negedge clk_half);
+      guard++;
+    end
+    if (guard >= 100) fail($sformatf("no answer to the read of %04h", address));
+    data = s_axi_rdata;
+    resp = s_axi_rresp;
+    @(negedge clk_half);
+    s_axi_rready = 1'b0;
+  endtask
+
+  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
+    int guard;
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    guard = 0;
+    do begin
+      @(negedge clk_half);
+      guard++;
+    end while (!(s_axi_awready && s_axi_wready) && guard < 50);
+    @(negedge clk_half);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    while (!s_axi_bvalid && guard < 100) begin
+      @(negedge clk_half);
+      guard++;
+    end
+    if (guard >= 100) fail($sformatf("no response to the write of %04h", address));
+    resp = s_axi_bresp;
+    @(negedge clk_half);
+    s_axi_bready = 1'b0;
+  endtask
+
+  // one clk_half cycle of event_written, and of expiry_written where asked
+  task automatic pulse(logic [3:0] expiry, logic [3:0] event_only);
+    event_written = expiry | event_only;
+    expiry_written = expiry;
+    @(negedge clk_half);
+    event_written = 4'h0;
+    expiry_written = 4'h0;
+    for (int host = 0; host < 4; host++) begin
+      if (expiry[host]) expiries[host]++;
+      if (expiry[host] || event_only[host]) events[host]++;
+    end
+  endtask
+
+  task automatic check_counts(string when);
+    logic [31:0] data;
+    logic [1:0] resp;
+    for (int host = 0; host < 4; host++) begin
+      read_register(A_EXPIRY_COUNT + 16'(4 * host), data, resp);
+      if (resp !== OKAY || data !== 32'(expected_expiry(host)))
+        fail($sformatf("%s: EXPIRY_COUNT_%0d %08h (%b), expected %08h (OKAY)", when, host, data, resp,
+                       32'(expected_expiry(host))));
+      read_register(A_EVENT_COUNT + 16'(4 * host), data, resp);
+      if (resp !== OKAY || data !== 32'(events[host]))
+        fail($sformatf("%s: EVENT_COUNT_%0d %08h (%b), expected %08h (OKAY)", when, host, data, resp,
+                       32'(events[host])));
+    end
+  endtask
+
+  task automatic block_reset();
+    half_reset = 1'b1;
+    repeat (4) @(negedge clk_half);
+    half_reset = 1'b0;
+    @(negedge clk_half);
+    for (int host = 0; host < 4; host++) begin
+      expiries[host] = 0;
+      events[host] = 0;
+    end
+  endtask
+
+  logic [15:0] start[4] = '{16'hFFFB, 16'hFFFC, 16'hFFFD, 16'hFFFE};
+
+  initial begin
+    logic [1:0] resp;
+    void'($value$plusargs("limit=%d", limit));
+    half_reset = 1'b1;
+    s_axi_awvalid = 1'b0;
+    s_axi_awaddr = '0;
+    s_axi_wvalid = 1'b0;
+    s_axi_wdata = '0;
+    s_axi_wstrb = '0;
+    s_axi_bready = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr = '0;
+    s_axi_rready = 1'b0;
+    event_written = 4'h0;
+    expiry_written = 4'h0;
+    @(negedge clk_half);
+    block_reset();
+    check_counts("after reset");
+
+    // a few events of each kind
+    pulse(4'b1111, 4'b0000);
+    pulse(4'b0101, 4'b1010);
+    pulse(4'b0000, 4'b1111);
+    check_counts("counting");
+
+    // Start each counter a few expiries short of the limit. The deposit is
+    // held over one rising edge, with no expiry on it, and then released.
+    force dut.expiry_count = {start[3], start[2], start[1], start[0]};
+    @(negedge clk_half);
+    release dut.expiry_count;
+    for (int host = 0; host < 4; host++) expiries[host] = start[host];
+    check_counts("deposit");
+
+    // every host past the limit, with events of other codes between
+    for (int k = 0; k < 8; k++) begin
+      pulse(4'b1111, 4'b0000);
+      if (k % 3 == 1) pulse(4'b0000, 4'b1111);
+      check_counts($sformatf("expiry %0d after the deposit", k + 1));
+    end
+
+    // a write to a saturated count is ignored
+    for (int host = 0; host < 4; host++) begin
+      write_register(A_EXPIRY_COUNT + 16'(4 * host), 32'h0000_0000, resp);
+      if (resp !== OKAY) fail($sformatf("write to EXPIRY_COUNT_%0d answered %b, expected OKAY", host, resp));
+    end
+    check_counts("after writes");
+
+    // the block reset clears a saturated count, and counting starts again
+    block_reset();
+    check_counts("after the second reset");
+    pulse(4'b1001, 4'b0110);
+    check_counts("after the second reset and one event");
+
+    if (errors == 0)
+      $display("EXPIRY SATURATION PASS: EXPIRY_COUNT_0 to 3 held at %0d while EVENT_COUNT_N went on", limit);
+    else
+      $fatal(1, "EXPIRY SATURATION FAIL: %0d checks failed", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/ctt_tb_axi.sv b/tb/ctt_tb_axi.sv
index db6db0b..8411d21 100644
--- a/tb/ctt_tb_axi.sv
+++ b/tb/ctt_tb_axi.sv
@@ -52,6 +52,9 @@ module ctt_tb_axi (
   bit read_waiting;
   int accesses;
 
+  // expiry events seen by each read's address handshake
+  int expiry_floor[HOSTS];
+
   // exact expectations that a test sets while the event path is quiet
   bit exact_counts;
   int exact_log_count;
@@ -171,6 +174,7 @@ module ctt_tb_axi (
     accesses++;
     if (reads_open > 1) fail("AXI: a second read accepted before the first one's data");
     if (writes_open > 0) fail("AXI: read accepted while a write awaits its response");
+    for (int h = 0; h < HOSTS; h++) expiry_floor[h] = hosts[h].expiry_events;
     if (is_table(read_address))
       for (int h = 0; h < HOSTS; h++) hosts[h].table_access(e);
   endfunction
@@ -218,6 +222,9 @@ module ctt_tb_axi (
       if (data[31:16] != 0) fail($sformatf("%s: LOST_COUNT_%0d %08h has unused bits set", where, n, data));
       if (exact_counts && data != ((hosts[n].lost > 65535) ? 65535 : hosts[n].lost))
         fail($sformatf("%s: LOST_COUNT_%0d %0d, expected %0d", where, n, data, hosts[n].lost));
+    end else if (read_address >= A_EXPIRY_COUNT && read_address < A_EXPIRY_COUNT + 16'h0010) begin
+      n = (read_address - A_EXPIRY_COUNT) / 4;
+      hosts[n].expiry_read(e, data, expiry_floor[n], exact_counts);
     end else begin
       if (data !== regs.value[regs.index_of(read_address)])
         fail($sformatf("%s: %08h, expected %08h", where, data, regs.value[regs.index_of(read_address)]));
diff --git a/tb/ctt_tb_resets.svh b/tb/ctt_tb_resets.svh
index a273c3a..d765eb7 100644
--- a/tb/ctt_tb_resets.svh
+++ b/tb/ctt_tb_resets.svh
@@ -162,17 +162,19 @@ task automatic finish_run();
     u_axi.exact_log_count = 0;
     reg_check(A_LOG_COUNT);
     for (int h = 0; h < HOSTS; h++) begin
+      hosts[h].expiry_reads_due(1);
       reg_check(A_EVENT_COUNT + 16'(4 * h));
       reg_check(A_LOST_COUNT + 16'(4 * h));
+      reg_check(A_EXPIRY_COUNT + 16'(4 * h));
     end
     u_axi.exact_counts = 1'b0;
     u_axi.exact_log_count = -1;
   end
   for (int h = 0; h < HOSTS; h++) begin
     hosts[h].final_check(now_edge, 512);
-    $display("host %0d: %0d tags handed out, %0d contexts, %0d events (%0d expiries, %0d late, %0d unexpected), races %0d delivered and %0d expired",
+    $display("host %0d: %0d tags handed out, %0d contexts, %0d events (%0d expiries, %0d late, %0d unexpected), races %0d delivered and %0d expired, EXPIRY_COUNT %0d",
              h, hosts[h].handouts, contexts_of(h), hosts[h].events_seen, hosts[h].expiries, hosts[h].lates,
-             hosts[h].unexpected, hosts[h].races_delivered, hosts[h].races_expired);
+             hosts[h].unexpected, hosts[h].races_delivered, hosts[h].races_expired, hosts[h].expiry_register());
   end
   $display("%0d AXI accesses, %0d events taken, run ended at edge %0d", u_axi.accesses, u_events.taken_count, now_edge);
   if (errors == 0) begin
diff --git a/tb/ctt_tb_tests_expiry.svh b/tb/ctt_tb_tests_expiry.svh
index 354b2dc..67683f7 100644
--- a/tb/ctt_tb_tests_expiry.svh
+++ b/tb/ctt_tb_tests_expiry.svh
@@ -14,6 +14,37 @@ task automatic request_one(int h, int func, int length, output read_t rd);
   if (stim[h].reads.size() > 0) rd = stim[h].reads[stim[h].reads.size() - 1];
 endtask
 
+// h + 1 withheld reads on host h that expire, and the expiry counts read
+// exactly once their events have left the log
+task automatic expire_few(int func);
+  read_t rd;
+  int expected[HOSTS];
+  int left;
+  for (int h = 0; h < HOSTS; h++) begin
+    expected[h] = hosts[h].expiries + h + 1;
+    stim[h].withhold_percent = 100;
+    for (int k = 0; k <= h; k++) request_one(h, func, 64, rd);
+  end
+  for (int n = 0; n < 2000; n += 16) begin
+    cycles(16);
+    left = 0;
+    for (int h = 0; h < HOSTS; h++) left += expected[h] - hosts[h].expiries;
+    if (left == 0) break;
+  end
+  settle(1000);
+  u_axi.exact_counts = 1'b1;
+  for (int h = 0; h < HOSTS; h++) begin
+    if (hosts[h].expiries != expected[h])
+      fail($sformatf("host %0d: %0d of %0d expiries seen", h, hosts[h].expiries, expected[h]));
+    reg_check(A_EXPIRY_COUNT + 16'(4 * h));
+  end
+  u_axi.exact_counts = 1'b0;
+  for (int h = 0; h < HOSTS; h++) begin
+    stim[h].forget_reads();
+    stim[h].withhold_percent = 0;
+  end
+endtask
+
 function automatic bit read_expired(int h, read_t rd);
   return hosts[h].gen[rd.index] == rd.gen && hosts[h].expired[rd.index] && hosts[h].state[rd.index] == S_QUAR;
 endfunction
@@ -258,7 +289,121 @@ task automatic expiry_stream_same_slot(int h, int func, int first);
     if (!read_expired(h, s.reads[i])) fail($sformatf("host %0d tag %03h: no expiry seen", h, 10'h100 + s.reads[i].index));
 endtask
 
+// DR-4 in every column of a row. With ticks of 256 cycles, tags 0x100 to
+// 0x13F are handed out together in one tick with a timeout of one rotation,
+// so that their bits fill row 0 of one slot, and are completed. One rotation
+// later 48 tags of row 1 are handed out across the start of that slot's tick,
+// and the 64 tags of row 0 follow them at the full rate, back into the slot of
+// their stale bits. The scan at the start of the tick finds the 64 bits stale
+// and queues a clear of the row, which waits behind the inserts until the
+// stream ends, when all 64 tags are outstanding in the clear's slot. The clear
+// must leave every one of them, so each expires one rotation after its use.
+// The times come from the RTL: the tick count restarts with the host reset,
+// tick k begins ROW_TICK_START + k x ROW_TICK cycles after its release, and at
+// the full rate a tag's insert lands ROW_INSERT_DELAY cycles after its
+// descriptor is queued. Row 0 then goes in from 64 cycles into the tick of the
+// first use and from 56 cycles into that of the second, and either stream may
+// move by 40 cycles without leaving its tick or missing the clear.
+localparam int ROW_TICK = 256;
+localparam int ROW_TICK_START = 11;
+localparam int ROW_INSERT_DELAY = 19;
+localparam int ROW_LEAD = 48;
+
+task automatic expiry_row_clear(int h, int func, longint tick_zero);
+  host_stim s;
+  int count_before;
+  int first_use;
+  int second_use;
+  longint tick_first;
+  longint first_push;
+  longint second_push;
+  longint expiry_end;
+  int left;
+
+  s = stim[h];
+  s.forget_reads();
+  s.withhold_percent = 100;
+  hosts[h].tight_expiry = 1'b1;
+
+  // every tag held, then row 0 freed in order
+  count_before = s.handed_out;
+  for (int k = 0; k < TAGS; k++) s.directed.push_back(descriptor(FUNC_UNTIMED, k, 64, 31'(test_rng.next())));
+  for (int n = 0; n < 1200 && s.handed_out < count_before + TAGS; n++) cycles(1);
+  if (s.reads.size() != TAGS) begin
+    fail($sformatf("host %0d: %0d of %0d tags handed out", h, s.reads.size(), TAGS));
+    return;
+  end
+  for (int k = 0; k < 64; k++) schedule_header(h, now_edge + 4 + 4 * k, full_completion(h, s.reads[k]));
+  for (int n = 0; n < 600 && hosts[h].count_state(S_FREE) < 64; n++) cycles(1);
+
+  // first use
+  tick_first = (now_edge - tick_zero) / ROW_TICK + 1;
+  first_push = tick_zero + tick_first * ROW_TICK + 64 - ROW_INSERT_DELAY;
+  while (now_edge < first_push) cycles(1);
+  first_use = s.reads.size();
+  for (int k = 0; k < 64; k++) s.directed.push_back(descriptor(func, k, 64, 31'(test_rng.next())));
+  for (int n = 0; n < 300 && s.reads.size() < first_use + 64; n++) cycles(1);
+  if (s.reads.size() != first_use + 64) begin
+    fail($sformatf("host %0d: %0d of 64 tags of row 0 handed out", h, s.reads.size() - first_use));
+    return;
+  end
+
+  // row 1 ahead of row 0 in the free order
+  for (int k = 0; k < ROW_LEAD; k++) schedule_header(h, now_edge + 4 + 4 * k, full_completion(h, s.reads[64 + k]));
+  for (int k = 0; k < 64; k++)
+    schedule_header(h, now_edge + 4 + 4 * (ROW_LEAD + k), full_completion(h, s.reads[first_use + k]));
+  for (int n = 0; n < 1200 && hosts[h].count_state(S_FREE) < ROW_LEAD + 64; n++) cycles(1);
+  if (hosts[h].count_state(S_FREE) < ROW_LEAD + 64) fail($sformatf("host %0d: the reads of the first use did not complete", h));
+
+  // second use, one rotation later
+  second_push = tick_zero + (tick_first + 16) * ROW_TICK + 56 - 2 * ROW_LEAD - ROW_INSERT_DELAY;
+  if (now_edge > second_push) begin
+    fail($sformatf("host %0d: setup of the row clear took too long", h));
+    return;
+  end
+  while (now_edge < second_push) cycles(1);
+  second_use = s.reads.size();
+  for (int k = 0; k < ROW_LEAD + 64; k++) s.directed.push_back(descriptor(func, k, 64, 31'(test_rng.next())));
+  for (int n = 0; n < 400 && s.reads.size() < second_use + ROW_LEAD + 64; n++) cycles(1);
+  if (s.reads.size() != second_use + ROW_LEAD + 64) begin
+    fail($sformatf("host %0d: %0d of %0d tags of the second use handed out", h, s.reads.size() - second_use, ROW_LEAD + 64));
+    return;
+  end
+
+  // Both streams must run at one tag per clk_half cycle, and row 0 must
+  // follow row 1 in order, or the clear is not held behind the inserts.
+  if (s.reads[first_use + 63].handout_edge - s.reads[first_use].handout_edge != 2 * 63)
+    fail($sformatf("host %0d: the first use of row 0 took %0d cycles, expected %0d", h,
+                   s.reads[first_use + 63].handout_edge - s.reads[first_use].handout_edge, 2 * 63));
+  if (s.reads[second_use + ROW_LEAD + 63].handout_edge - s.reads[second_use].handout_edge != 2 * (ROW_LEAD + 63))
+    fail($sformatf("host %0d: the second use took %0d cycles, expected %0d", h,
+                   s.reads[second_use + ROW_LEAD + 63].handout_edge - s.reads[second_use].handout_edge,
+                   2 * (ROW_LEAD + 63)));
+  for (int k = 0; k < ROW_LEAD + 64; k++)
+    if (s.reads[second_use + k].index != ((k < ROW_LEAD) ? 64 + k : k - ROW_LEAD))
+      fail($sformatf("host %0d: tag %03h handed out at place %0d of the second use", h,
+                     10'h100 + s.reads[second_use + k].index, k));
+  if ($test$plusargs("debug_row_clear"))
+    $display("row clear host %0d: tick %0d from %0d, first use %0d to %0d, second use %0d to %0d, row 0 from %0d",
+             h, tick_first, tick_zero + tick_first * ROW_TICK,
+             s.reads[first_use].handout_edge, s.reads[first_use + 63].handout_edge,
+             s.reads[second_use].handout_edge, s.reads[second_use + ROW_LEAD + 63].handout_edge,
+             s.reads[second_use + ROW_LEAD].handout_edge);
+
+  // every tag of the second use expires one rotation later
+  expiry_end = tick_zero + (tick_first + 33) * ROW_TICK + 2000;
+  while (now_edge < expiry_end) begin
+    cycles(8);
+    left = 0;
+    for (int i = second_use; i < s.reads.size(); i++) if (!read_expired(h, s.reads[i])) left++;
+    if (left == 0) break;
+  end
+  for (int i = second_use; i < s.reads.size(); i++)
+    if (!read_expired(h, s.reads[i])) fail($sformatf("host %0d tag %03h: no expiry seen", h, 10'h100 + s.reads[i].index));
+endtask
+
 task automatic test_expiry();
+  longint tick_zero;
   start_link(7, 1);
   expiry_setup();
   for (int h = 0; h < HOSTS; h++) begin
@@ -267,6 +412,7 @@ task automatic test_expiry();
     hosts[h].strict_expiry = 1'b1;
     hosts[h].tight_expiry = 1'b1;
   end
+  count_reads_start();
   fork
     expiry_timing(0);
     expiry_never(1);
@@ -290,6 +436,7 @@ task automatic test_expiry();
   join
   cycles(800);
   complete_all(2000);
+  stop_background();
 
   // One-tick timeouts with ticks of four clk_qtr cycles, so that inserts land
   // at every phase of the tick, also at the edge where the scanner reads
@@ -310,9 +457,11 @@ task automatic test_expiry();
   stim[0].withhold_percent = 100;
   hosts[0].expiry_margin = 48;
   stim[0].requests_on = 1'b1;
+  count_reads_start();
   cycles(2000);
   stim[0].requests_on = 1'b0;
   cycles(600);
+  stop_background();
   hosts[0].expiry_margin = 256;
 
   // DR-4 with the clear queued as a stream of inserts starts
@@ -321,12 +470,14 @@ task automatic test_expiry();
   set_timeout(10, 16);
   set_code(74, 10);
   restart_ticks();
+  count_reads_start();
   fork
     expiry_stream_same_slot(0, 74, 48);
     expiry_stream_same_slot(1, 74, 0);
     expiry_stream_same_slot(2, 74, 16);
     expiry_stream_same_slot(3, 74, 32);
   join
+  stop_background();
   restart_ticks();
   for (int h = 0; h < HOSTS; h++) begin
     stim[h].forget_reads();
@@ -343,6 +494,7 @@ task automatic test_expiry();
     stim[h].forget_reads();
     stim[h].probe_period = 150 + 10 * h;
   end
+  count_reads_start();
   fork
     expiry_full_rate(0);
     expiry_full_rate(1);
@@ -351,6 +503,25 @@ task automatic test_expiry();
   join
   cycles(1200);
   complete_all(2000);
+  stop_background();
+
+  // DR-4 in every column of row 0
+  settle(2000);
+  reg_write(A_TICK_DIVIDER, ROW_TICK / 4 - 1);
+  set_timeout(11, 16);
+  set_code(75, 11);
+  restart_ticks();
+  tick_zero = now_edge + ROW_TICK_START;
+  count_reads_start();
+  fork
+    expiry_row_clear(0, 75, tick_zero);
+    expiry_row_clear(1, 75, tick_zero);
+    expiry_row_clear(2, 75, tick_zero);
+    expiry_row_clear(3, 75, tick_zero);
+  join
+  stop_background();
+  restart_ticks();
+  for (int h = 0; h < HOSTS; h++) stim[h].forget_reads();
 endtask
 
 // A completion aimed at the moment its tag expires: either it is delivered, or
@@ -375,6 +546,7 @@ task automatic test_race();
     hosts[h].strict_expiry = 1'b1;
     seen[h] = 0;
   end
+  count_reads_start();
   for (int n = 0; n < 2600; n++) begin
     cycles(1);
     for (int h = 0; h < HOSTS; h++) begin
@@ -389,6 +561,7 @@ task automatic test_race();
   end
   for (int h = 0; h < HOSTS; h++) stim[h].requests_on = 1'b0;
   cycles(1200);
+  stop_background();
   for (int h = 0; h < HOSTS; h++)
     if (hosts[h].races_delivered + hosts[h].races_expired == 0)
       $display("host %0d: no completion met its expiry in the race window", h);
@@ -458,6 +631,7 @@ endtask
 
 // evt_ready held low: the log fills, expiries wait, completion events are lost
 task automatic test_backpressure();
+  bit [31:0] data;
   start_link(7, 1);
   set_timeout(1, 3);
   set_code(90, 1);
@@ -483,6 +657,10 @@ task automatic test_backpressure();
   u_axi.exact_log_count = -1;
   reg_check(A_LOST_COUNT);
 
+  // The expiries are counted as they enter the log, not as they leave it
+  reg_read(A_EXPIRY_COUNT, data);
+  if (data != 24) fail($sformatf("EXPIRY_COUNT_0 %0d with 24 expiries held in the full log, expected 24", data));
+
   // drain in order
   evt_mode = 0;
   drain(3000);
@@ -496,6 +674,7 @@ task automatic test_backpressure();
   for (int h = 0; h < HOSTS; h++) begin
     reg_check(A_EVENT_COUNT + 16'(4 * h));
     reg_check(A_LOST_COUNT + 16'(4 * h));
+    reg_check(A_EXPIRY_COUNT + 16'(4 * h));
   end
   u_axi.exact_counts = 1'b0;
   u_axi.exact_log_count = -1;
@@ -512,7 +691,9 @@ task automatic test_backpressure();
   end
   evt_mode = 2;
   evt_ready_percent = 40;
+  count_reads_start();
   cycles(2000);
+  stop_background();
   evt_mode = 0;
   drain(3000);
   u_axi.exact_counts = 1'b1;
@@ -521,6 +702,7 @@ task automatic test_backpressure();
   for (int h = 0; h < HOSTS; h++) begin
     reg_check(A_EVENT_COUNT + 16'(4 * h));
     reg_check(A_LOST_COUNT + 16'(4 * h));
+    reg_check(A_EXPIRY_COUNT + 16'(4 * h));
   end
   u_axi.exact_counts = 1'b0;
   u_axi.exact_log_count = -1;
diff --git a/tb/ctt_tb_tests_ports.svh b/tb/ctt_tb_tests_ports.svh
index 5f65b3e..5dbd1eb 100644
--- a/tb/ctt_tb_tests_ports.svh
+++ b/tb/ctt_tb_tests_ports.svh
@@ -30,6 +30,10 @@ task automatic test_host_reset();
   set_timeout(2, 60);
   set_code(f_short, 1);
   set_code(f_long, 2);
+
+  // counted expiries, which the host resets below must leave in the counts
+  expire_few(f_short);
+
   for (int h = 0; h < HOSTS; h++) begin
     traffic(h, 80, 40, 200);
     stim[h].split_percent = 30;
@@ -278,6 +282,9 @@ task automatic test_block_reset();
   longint first_handout[HOSTS];
 
   start_link(7, 1);
+  set_timeout(1, 2);
+  set_code(95, 1);
+  expire_few(95);
   for (int h = 0; h < HOSTS; h++) begin
     traffic(h, 70, 40, 200);
     stim[h].split_percent = 30;
@@ -334,8 +341,17 @@ task automatic test_block_reset();
   for (int c = 0; c < 15; c++) reg_check(A_TIMEOUT + 16'(4 * c));
   for (int w = 0; w < 256; w += 37) reg_check(A_FUNCTION + 16'(4 * w));
   for (int h = 0; h < HOSTS; h++) reg_check(A_LOST_COUNT + 16'(4 * h));
+
+  // No function has a timeout shorter than 400 ticks of 21,248 cycles now,
+  // so the expiry counts stay at 0 until the end of this part.
+  u_axi.exact_counts = 1'b1;
+  for (int h = 0; h < HOSTS; h++) reg_check(A_EXPIRY_COUNT + 16'(4 * h));
+  u_axi.exact_counts = 1'b0;
   cycles(1000);
   complete_all(3000);
+  u_axi.exact_counts = 1'b1;
+  for (int h = 0; h < HOSTS; h++) reg_check(A_EXPIRY_COUNT + 16'(4 * h));
+  u_axi.exact_counts = 1'b0;
 
   block_reset_hosts_held();
 endtask
@@ -426,6 +442,7 @@ task automatic test_axi();
   u_axi.exact_log_count = 0;
   for (int a = 0; a <= 16'h0010; a += 4) reg_check(16'(a));
   for (int n = 0; n < 8; n++) reg_check(A_EVENT_COUNT + 16'(4 * n));
+  for (int n = 0; n < 4; n++) reg_check(A_EXPIRY_COUNT + 16'(4 * n));
   for (int c = 0; c < 15; c++) reg_check(A_TIMEOUT + 16'(4 * c));
   for (int w = 0; w < 256; w++) reg_check(A_FUNCTION + 16'(4 * w));
 
@@ -454,11 +471,15 @@ task automatic test_axi();
     reg_check(A_TIMEOUT + 16'(4 * 3));
     u_axi.write(A_FUNCTION + 16'(4 * 9), test_rng.next(), strobes[i], 1, 1, resp);
     reg_check(A_FUNCTION + 16'(4 * 9));
+    u_axi.write(A_EXPIRY_COUNT + 16'(4 * (i % 4)), test_rng.next(), strobes[i], 2, 1, resp);
+    reg_check(A_EXPIRY_COUNT + 16'(4 * (i % 4)));
   end
 
   // unaligned and unmapped addresses
   bad = '{16'h000A, 16'h0009, 16'h0043, 16'h1001, 16'h1003, 16'h0014, 16'h0018, 16'h001C,
-          16'h007C, 16'h0080, 16'h00FC, 16'h0FFC, 16'h1400, 16'h8000, 16'hFFFC};
+          16'h007C, 16'h0081, 16'h0082, 16'h0087, 16'h008D, 16'h0090, 16'h0094, 16'h009C,
+          16'h00A0, 16'h00C0, 16'h00FC, 16'h0180, 16'h0280, 16'h0480, 16'h0880, 16'h0FFC,
+          16'h1400, 16'h2080, 16'h4080, 16'h8080, 16'h8000, 16'hFFFC};
   foreach (bad[i]) begin
     u_axi.write(bad[i], test_rng.next(), 4'hF, i % 3, 1, resp);
     reg_check(bad[i]);
@@ -472,8 +493,10 @@ task automatic test_axi();
   u_axi.write(A_STATUS, 32'hFFFF_FFFF, 4'hF, 1, 1, resp);
   u_axi.write(A_LOG_COUNT, 32'h0000_01FF, 4'hF, 2, 1, resp);
   for (int n = 0; n < 8; n++) u_axi.write(A_EVENT_COUNT + 16'(4 * n), 32'h1234_5678, 4'hF, 0, 0, resp);
+  for (int n = 0; n < 4; n++) u_axi.write(A_EXPIRY_COUNT + 16'(4 * n), 32'h0000_FFFF, 4'hF, n % 3, 1, resp);
   for (int a = 0; a <= 16'h0010; a += 4) reg_check(16'(a));
   for (int n = 0; n < 8; n++) reg_check(A_EVENT_COUNT + 16'(4 * n));
+  for (int n = 0; n < 4; n++) reg_check(A_EXPIRY_COUNT + 16'(4 * n));
 
   // a write and a read offered together: the write goes first
   for (int i = 0; i < 6; i++) begin
@@ -531,6 +554,14 @@ task automatic test_axi();
   reg_check(A_STATUS);
   reg_check(A_LOG_COUNT);
   for (int n = 0; n < 8; n++) reg_check(A_EVENT_COUNT + 16'(4 * n));
+  for (int n = 0; n < 4; n++) reg_check(A_EXPIRY_COUNT + 16'(4 * n));
+
+  // the expiry counts ignore writes once they have counted
+  for (int n = 0; n < 4; n++) begin
+    u_axi.write(A_EXPIRY_COUNT + 16'(4 * n), 32'h0000_0000, 4'hF, n % 3, 1, resp);
+    u_axi.write(A_EXPIRY_COUNT + 16'(4 * n), 32'hFFFF_FFFF, 4'h3, 0, 0, resp);
+    reg_check(A_EXPIRY_COUNT + 16'(4 * n));
+  end
   u_axi.exact_counts = 1'b0;
   u_axi.exact_log_count = -1;
 endtask
diff --git a/tb/ctt_tb_tests_traffic.svh b/tb/ctt_tb_tests_traffic.svh
index e09df70..280d722 100644
--- a/tb/ctt_tb_tests_traffic.svh
+++ b/tb/ctt_tb_tests_traffic.svh
@@ -68,6 +68,30 @@ task automatic stop_background();
   wait (!background_busy);
 endtask
 
+// EXPIRY_COUNT_N read back while expiries are counted. The reads take their
+// own random numbers, so that the stimulus of the run around them is the same
+// with and without them.
+rng count_rng;
+
+task automatic count_reader(int gap_min, int gap_max);
+  int gap;
+  if (count_rng == null) count_rng = new(64'(seed) * 3571 + 11);
+  background_busy = 1'b1;
+  while (background_on) begin
+    reg_check(A_EXPIRY_COUNT + 16'(4 * count_rng.range(0, HOSTS - 1)));
+    gap = count_rng.range(gap_min, gap_max);
+    for (int n = 0; n < gap && background_on; n++) cycles(1);
+  end
+  background_busy = 1'b0;
+endtask
+
+task automatic count_reads_start();
+  background_on = 1'b1;
+  fork
+    count_reader(8, 120);
+  join_none
+endtask
+
 task automatic test_workload();
   int funcs[$];
   int codes[$];
@@ -262,6 +286,11 @@ task automatic test_idle();
   complete_all(3000);
 endtask
 
+// EVENT_COUNT_N and LOST_COUNT_N for 0 to 7, EXPIRY_COUNT_N for 8 to 11
+function automatic bit [15:0] counter_address(int k);
+  return (k < 8) ? A_EVENT_COUNT + 16'(4 * k) : A_EXPIRY_COUNT + 16'(4 * (k - 8));
+endfunction
+
 // random register accesses that leave the codes and timeouts in use alone
 task automatic register_noise();
   bit [15:0] address;
@@ -271,7 +300,7 @@ task automatic register_noise();
   while (background_on) begin
     case (test_rng.range(0, 5))
       0: address = 16'(4 * test_rng.range(0, 20));
-      1: address = A_EVENT_COUNT + 16'(4 * test_rng.range(0, 7));
+      1: address = counter_address(test_rng.range(0, 11));
       2: address = 16'(test_rng.range(0, 16'h1500));
       3: address = A_FUNCTION + 16'(4 * test_rng.range(200, 255));
       default: address = A_STATUS;
