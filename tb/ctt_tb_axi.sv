// AXI4-Lite master and monitor for the register block
module ctt_tb_axi (
  input  logic        clk_root,
  input  logic        half_phase,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [15:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  import ctt_ref_pkg::*;
  import ctt_tb_pkg::*;

  rng r;

  // handshakes at the last edge, valid right after it
  bit edge_half;
  bit aw_hs;
  bit w_hs;
  bit b_hs;
  bit ar_hs;
  bit r_hs;
  bit [1:0] b_resp;
  bit [31:0] r_data;
  bit [1:0] r_resp;

  // write and read in progress
  bit aw_seen;
  bit w_seen;
  bit [15:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int writes_open;
  int reads_open;
  bit [15:0] read_address;
  longint write_accept_edge;
  longint read_accept_edge;
  longint first_ready_edge;
  bit read_waiting;
  int accesses;

  // exact expectations that a test sets while the event path is quiet
  bit exact_counts;
  int exact_log_count;

  // last sampled outputs
  bit previous_half;
  bit [39:0] last_outputs;
  bit b_held;
  bit [1:0] b_held_resp;
  bit r_held;
  bit [33:0] r_held_value;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    edge_half = 1'b0;
    aw_hs = 1'b0;
    w_hs = 1'b0;
    b_hs = 1'b0;
    ar_hs = 1'b0;
    r_hs = 1'b0;
    clear_state();
    first_ready_edge = -1;
    accesses = 0;
    exact_counts = 1'b0;
    exact_log_count = -1;
    previous_half = 1'b0;
    last_outputs = '0;
  end

  function automatic void clear_state();
    aw_seen = 1'b0;
    w_seen = 1'b0;
    writes_open = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    write_accept_edge = -1;
    read_accept_edge = -1;
    read_waiting = 1'b0;
  endfunction

  function automatic bit legal_write(bit [15:0] address, bit [3:0] strobe);
    return strobe == 4'hF && mapped(address);
  endfunction

  function automatic bit is_table(bit [15:0] address);
    return address >= A_FUNCTION && address < A_FUNCTION + 16'h0400;
  endfunction

  // write accepted: both address and data taken
  function automatic void write_accepted(longint e);
    int index;
    write_accept_edge = e;
    writes_open++;
    accesses++;
    if (writes_open > 1) fail("AXI: a second write accepted before the first one's response");
    index = regs.index_of(write_address);
    if ($test$plusargs("debug_axi"))
      $display("axi write %0d: %04h = %08h strobes %b index %0d", e, write_address, write_data, write_strobe, index);
    if (legal_write(write_address, write_strobe) && !read_only(write_address) && index >= 0)
      regs.write_start(index, write_data, e);
    if (is_table(write_address))
      for (int h = 0; h < HOSTS; h++) hosts[h].table_access(e);
    if (is_table(write_address) || (write_address >= A_TIMEOUT && write_address < A_TIMEOUT + 16'h003C))
      relook(e);
  endfunction

  // a table or timeout write may reach lookups still in flight: widen their windows
  function automatic void relook(longint e);
    host_model m;
    timeout_info_t ti;
    for (int h = 0; h < HOSTS; h++) begin
      m = hosts[h];
      for (int i = 0; i < TAGS; i++) begin
        if ((m.state[i] == S_PENDING || m.state[i] == S_OUT) && !m.expired[i] && e <= m.out_edge[i] + 4) begin
          ti = regs.lookup(int'(m.func[i]), m.issue_edge[i], m.out_edge[i] - m.issue_edge[i]);
          m.set_bounds(i, m.issue_edge[i], ti);
        end
      end
    end
  endfunction

  function automatic void write_response(longint e, bit [1:0] resp);
    bit [1:0] want;
    bit [31:0] value;
    want = legal_write(write_address, write_strobe) ? 2'b00 : 2'b10;
    if (writes_open == 0) fail("AXI: write response with no write in progress");
    writes_open = 0;
    if (resp !== want)
      fail($sformatf("AXI: write of %08h to %04h (strobes %b) answered %b, expected %b",
                     write_data, write_address, write_strobe, resp, want));
    regs.write_done(e, 16);
    if (legal_write(write_address, write_strobe)) begin
      value = regs.value[regs.index_of(write_address)];
      if (write_address == A_TICK_DIVIDER)
        for (int h = 0; h < HOSTS; h++) hosts[h].ticks.set_divider(int'(value));
      if (write_address == A_QUARANTINE)
        for (int h = 0; h < HOSTS; h++) begin
          hosts[h].q_min = int'(min2(hosts[h].q_min, value));
          hosts[h].q_max = int'(max2(hosts[h].q_max, value));
        end
    end
  endfunction

  function automatic void read_accepted(longint e);
    read_accept_edge = e;
    read_waiting = mapped(read_address);
    reads_open++;
    accesses++;
    if (reads_open > 1) fail("AXI: a second read accepted before the first one's data");
    if (writes_open > 0) fail("AXI: read accepted while a write awaits its response");
    if (is_table(read_address))
      for (int h = 0; h < HOSTS; h++) hosts[h].table_access(e);
  endfunction

  function automatic void read_data(longint e, bit [31:0] data, bit [1:0] resp);
    string where;
    int n;
    int idle;
    longint diff;
    if (reads_open == 0) fail("AXI: read data with no read in progress");
    reads_open = 0;
    where = $sformatf("AXI: read of %04h", read_address);
    if (!mapped(read_address)) begin
      if (resp !== 2'b10 || data !== 32'h0)
        fail($sformatf("%s (unmapped or unaligned) answered %b with %08h, expected SLVERR and 0",
                       where, resp, data));
      return;
    end
    if (resp !== 2'b00) fail($sformatf("%s answered %b, expected OKAY", where, resp));
    if (read_address == A_ID) begin
      if (data !== ID_VALUE) fail($sformatf("%s: ID %08h, expected %08h", where, data, ID_VALUE));
    end else if (read_address == A_STATUS) begin
      if (data[31:9] != 0 || data[7:4] != 0) fail($sformatf("%s: STATUS %08h has unused bits set", where, data));
      if (!data[8]) fail($sformatf("%s: STATUS[8] is 0 although the registers answer", where));
      for (int h = 0; h < HOSTS; h++) begin
        idle = hosts[h].idle_bit(e);
        if (idle >= 0 && data[h] != idle[0])
          fail($sformatf("%s: STATUS[%0d] is %0d, expected %0d (host %0d has %0d tags in use)",
                         where, h, data[h], idle, h, hosts[h].busy));
      end
    end else if (read_address == A_LOG_COUNT) begin
      if (data[31:9] != 0 || data[8:0] > 256) fail($sformatf("%s: LOG_COUNT %08h out of range", where, data));
      if (exact_log_count >= 0 && data != exact_log_count)
        fail($sformatf("%s: LOG_COUNT %0d, expected %0d", where, data, exact_log_count));
    end else if (read_address >= A_EVENT_COUNT && read_address < A_LOST_COUNT) begin
      n = (read_address - A_EVENT_COUNT) / 4;
      diff = longint'($signed(data - 32'(hosts[n].events_seen)));
      if (exact_counts && diff != 0)
        fail($sformatf("%s: EVENT_COUNT_%0d %0d, expected %0d", where, n, data, hosts[n].events_seen));
      else if (diff < -8 || diff > 300)
        fail($sformatf("%s: EVENT_COUNT_%0d %0d, but %0d events of host %0d were taken",
                       where, n, data, hosts[n].events_seen, n));
    end else if (read_address >= A_LOST_COUNT && read_address < A_TIMEOUT) begin
      n = (read_address - A_LOST_COUNT) / 4;
      if (data[31:16] != 0) fail($sformatf("%s: LOST_COUNT_%0d %08h has unused bits set", where, n, data));
      if (exact_counts && data != ((hosts[n].lost > 65535) ? 65535 : hosts[n].lost))
        fail($sformatf("%s: LOST_COUNT_%0d %0d, expected %0d", where, n, data, hosts[n].lost));
    end else begin
      if (data !== regs.value[regs.index_of(read_address)])
        fail($sformatf("%s: %08h, expected %08h", where, data, regs.value[regs.index_of(read_address)]));
    end
  endfunction

  // monitor
  initial begin
    longint e;
    bit [39:0] outputs;
    wait (started);
    forever begin
      @(negedge clk_root);
      e = now_edge;
      edge_half = half_phase;
      aw_hs = half_phase && s_axi_awvalid && s_axi_awready;
      w_hs = half_phase && s_axi_wvalid && s_axi_wready;
      b_hs = half_phase && s_axi_bvalid && s_axi_bready;
      ar_hs = half_phase && s_axi_arvalid && s_axi_arready;
      r_hs = half_phase && s_axi_rvalid && s_axi_rready;
      b_resp = s_axi_bresp;
      r_data = s_axi_rdata;
      r_resp = s_axi_rresp;
      outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                 s_axi_rvalid, s_axi_rresp, s_axi_rdata};

      if (checks_on && !block_in_reset) begin
        if (!previous_half && outputs !== last_outputs)
          fail("AXI: a slave output changed at an edge that is not a clk_half edge");
        if (first_ready_edge < 0 && (s_axi_awready || s_axi_wready || s_axi_arready)) first_ready_edge = e;
        if (half_phase) begin
          if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_held_resp))
            fail("AXI: bvalid or bresp changed before the response was taken");
          if (r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held_value))
            fail("AXI: rvalid, rresp or rdata changed before the data was taken");
          b_held = s_axi_bvalid && !s_axi_bready;
          b_held_resp = s_axi_bresp;
          r_held = s_axi_rvalid && !s_axi_rready;
          r_held_value = {s_axi_rresp, s_axi_rdata};
          if (aw_hs != w_hs) fail("AXI: awready and wready did not rise together");
          if (s_axi_rvalid && read_waiting) begin
            read_waiting = 1'b0;
            if (e - read_accept_edge != (is_table(read_address) ? 4 : 2))
              fail($sformatf("AXI: read of %04h answered %0d clk_half cycles after its handshake, expected %0d",
                             read_address, (e - read_accept_edge) / 2, is_table(read_address) ? 2 : 1));
          end
          if (s_axi_bvalid && writes_open == 0) fail("AXI: bvalid with no write accepted");
          if (s_axi_rvalid && reads_open == 0) fail("AXI: rvalid with no read accepted");
          if (b_hs) write_response(e, s_axi_bresp);
          if (r_hs) read_data(e, s_axi_rdata, s_axi_rresp);

          if (aw_hs) begin
            aw_seen = 1'b1;
            write_address = s_axi_awaddr;
          end
          if (w_hs) begin
            w_seen = 1'b1;
            write_data = s_axi_wdata;
            write_strobe = s_axi_wstrb;
          end
          if (aw_seen && w_seen && (aw_hs || w_hs)) begin
            aw_seen = 1'b0;
            w_seen = 1'b0;
            write_accepted(e);
          end
          if (ar_hs) begin
            read_address = s_axi_araddr;
            read_accepted(e);
          end
        end
      end else if (checks_on && e >= block_quiet_until) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI: a ready or valid output is high during the block reset");
        clear_state();
      end

      last_outputs = outputs;
      previous_half = half_phase;
    end
  end

  initial begin
    wait (started);
    r = new(64'(seed) * 4099 + 5);
  end

  // to the first moment after the next clk_half edge
  task automatic step();
    do begin
      @(posedge clk_root);
      #0.1;
    end while (!edge_half);
  endtask

  task automatic response_wait(input bit is_write, output bit [1:0] resp, output bit [31:0] data);
    int wait_left;
    int guard;
    wait_left = (axi_resp_delay_max > 0) ? r.range(0, axi_resp_delay_max) : 0;
    if (is_write) s_axi_bready = (wait_left == 0);
    else s_axi_rready = (wait_left == 0);
    guard = 0;
    forever begin
      step();
      if (is_write && s_axi_bready && b_hs) begin
        resp = b_resp;
        s_axi_bready = 1'b0;
        return;
      end
      if (!is_write && s_axi_rready && r_hs) begin
        resp = r_resp;
        data = r_data;
        s_axi_rready = 1'b0;
        return;
      end
      if (wait_left > 0) wait_left--;
      if (wait_left == 0) begin
        if (is_write) s_axi_bready = 1'b1;
        else s_axi_rready = 1'b1;
      end
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AXI: no %s response", is_write ? "write" : "read"));
        return;
      end
    end
  endtask

  // order: 0 address and data together, 1 address first, 2 data first, by lag clk_half cycles
  task automatic write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       input int order, input int lag, output bit [1:0] resp);
    int aw_wait;
    int w_wait;
    bit aw_left;
    bit w_left;
    int guard;
    bit [31:0] unused;
    step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    aw_wait = (order == 2) ? lag : 0;
    w_wait = (order == 1) ? lag : 0;
    aw_left = 1'b1;
    w_left = 1'b1;
    s_axi_awvalid = (aw_wait == 0);
    s_axi_wvalid = (w_wait == 0);
    guard = 0;
    while (aw_left || w_left) begin
      step();
      if (s_axi_awvalid && aw_hs) begin
        s_axi_awvalid = 1'b0;
        aw_left = 1'b0;
      end
      if (s_axi_wvalid && w_hs) begin
        s_axi_wvalid = 1'b0;
        w_left = 1'b0;
      end
      if (aw_left && !s_axi_awvalid) begin
        if (aw_wait > 0) aw_wait--;
        if (aw_wait == 0) s_axi_awvalid = 1'b1;
      end
      if (w_left && !s_axi_wvalid) begin
        if (w_wait > 0) w_wait--;
        if (w_wait == 0) s_axi_wvalid = 1'b1;
      end
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AXI: write to %04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        resp = 2'b11;
        return;
      end
    end
    response_wait(1'b1, resp, unused);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    int guard;
    step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    guard = 0;
    forever begin
      step();
      if (ar_hs) break;
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AXI: read of %04h not accepted", address));
        s_axi_arvalid = 1'b0;
        data = '0;
        resp = 2'b11;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    response_wait(1'b0, resp, data);
  endtask

  // a write and a read offered at the same edge; the write must be taken first
  task automatic write_and_read(input bit [15:0] write_to, input bit [31:0] data, input bit [15:0] read_from,
                                output bit [31:0] read_value);
    bit aw_left;
    bit w_left;
    bit ar_left;
    bit b_left;
    bit r_left;
    longint ar_edge;
    int guard;
    step();
    s_axi_awaddr = write_to;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_from;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_left = 1'b1;
    w_left = 1'b1;
    ar_left = 1'b1;
    b_left = 1'b1;
    r_left = 1'b1;
    guard = 0;
    while (aw_left || w_left || ar_left || b_left || r_left) begin
      step();
      if (s_axi_awvalid && aw_hs) begin
        s_axi_awvalid = 1'b0;
        aw_left = 1'b0;
      end
      if (s_axi_wvalid && w_hs) begin
        s_axi_wvalid = 1'b0;
        w_left = 1'b0;
      end
      if (s_axi_arvalid && ar_hs) begin
        s_axi_arvalid = 1'b0;
        ar_left = 1'b0;
        if (aw_left || w_left)
          fail($sformatf("AXI: read of %04h taken before the write to %04h offered with it", read_from, write_to));
      end
      if (s_axi_bready && b_hs) begin
        s_axi_bready = 1'b0;
        b_left = 1'b0;
      end
      if (s_axi_rready && r_hs) begin
        s_axi_rready = 1'b0;
        r_left = 1'b0;
        read_value = r_data;
      end
      guard++;
      if (guard > 4000) begin
        fail("AXI: write and read offered together did not finish");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

endmodule
