// Stimulus settings and state shared by the testbench modules
package ctt_tb_pkg;

  import ctt_ref_pkg::*;

  // one read of a host's DMA engine, from its hand-out on
  class read_t;
    int index;
    bit [1:0] gen;
    longint handout_edge;
    longint ready_edge;
    int length;
    bit withhold;
    bit data_read;
  endclass

  // What one host's DMA engine does. Tests change these while the agents run.
  class host_stim;
    // tag requests
    bit requests_on;
    int request_percent;
    int request_budget;
    int functions[$];
    int length_min;
    int length_max;
    int length_pattern;
    bit [63:0] directed[$];

    // completions
    bit completions_on;
    int gap_min;
    int header_percent;
    int delay_min;
    int delay_max;
    int split_percent;
    int chunk;
    bit in_order;
    bit data_only;
    int error_percent;
    int mismatch_percent;
    int poison_percent;
    int unexpected_percent;
    int pending_percent;
    int late_percent;
    int withhold_percent;
    int rotation_cycles;
    int probe_period;
    bit raw_headers;
    bit track_reads;
    longint valid_rise_edge;

    // directed headers, each sent at its edge or as soon after as the gap allows
    bit [127:0] headers[$];
    longint header_edges[$];

    read_t reads[$];
    int handed_out;
    int headers_sent;
    longint last_header_edge;
    longint last_handout_edge;
    longint first_ready_edge;

    function new();
      requests_on = 0;
      request_percent = 100;
      request_budget = -1;
      functions.delete();
      functions.push_back(0);
      length_min = 1;
      length_max = 4096;
      length_pattern = 0;
      completions_on = 0;
      gap_min = 2;
      header_percent = 100;
      delay_min = 64;
      delay_max = 64;
      split_percent = 0;
      chunk = 0;
      in_order = 1;
      data_only = 0;
      error_percent = 0;
      mismatch_percent = 0;
      poison_percent = 0;
      unexpected_percent = 0;
      pending_percent = 0;
      late_percent = 0;
      withhold_percent = 0;
      rotation_cycles = 0;
      probe_period = 0;
      raw_headers = 0;
      track_reads = 1;
      valid_rise_edge = -1;
      handed_out = 0;
      headers_sent = 0;
      last_header_edge = -100;
      last_handout_edge = -100;
      first_ready_edge = -1;
    endfunction

    function void quiet();
      requests_on = 0;
      completions_on = 0;
      probe_period = 0;
      directed.delete();
      headers.delete();
      header_edges.delete();
    endfunction

    function void forget_reads();
      reads.delete();
    endfunction
  endclass

  // shared state
  host_model hosts[HOSTS];
  host_stim stim[HOSTS];
  reg_model regs;
  rng test_rng;
  int seed = 1;
  bit started = 0;

  // set by ctt_tb around resets
  bit checks_on = 0;
  bit block_in_reset = 1;
  bit host_in_reset[HOSTS];
  longint reset_quiet_until[HOSTS];
  longint block_quiet_until = 0;

  // evt_ready: 0 always high, 1 held low, 2 random with ready_percent
  int evt_mode = 0;
  int evt_ready_percent = 100;

  // bready and rready delays in clk_half cycles
  int axi_resp_delay_max = 0;

  function automatic void init_all(int s);
    seed = s;
    test_rng = new(64'(s) * 977 + 13);
    regs = new();
    for (int h = 0; h < HOSTS; h++) begin
      hosts[h] = new(h);
      stim[h] = new();
      host_in_reset[h] = 0;
      reset_quiet_until[h] = 0;
    end
    started = 1;
  endfunction

  function automatic bit [63:0] descriptor(int func, int queue, int length, bit [30:0] address);
    bit [63:0] d;
    d = '0;
    d[10:0] = func[10:0];
    d[19:11] = queue[8:0];
    d[32:20] = length[12:0];
    d[63:33] = address;
    return d;
  endfunction

  // Header of a successful or error completion of tag 0x100 + index carrying
  // payload bytes out of byte_count. Lower Address and Length are chosen so that
  // min(Byte Count, Length x 4 - LA[1:0]) is the payload.
  function automatic bit [127:0] completion_header(rng r, bit [9:0] tag, int byte_count, int payload,
                                                   bit [2:0] status, bit poisoned);
    header_t f;
    int low;
    int dwords;
    f.tag = tag;
    f.byte_count = byte_count;
    f.status = status;
    f.poisoned = poisoned;
    f.completer = 16'(r.next());
    if (payload >= byte_count) begin
      low = r.range(0, 3);
      dwords = (byte_count + low + 3) / 4;
      if (r.chance(20)) dwords = dwords + r.range(0, 3);
      if (dwords > 1024) begin
        low = 0;
        dwords = 1024;
      end
    end else begin
      low = (4 - payload % 4) % 4;
      dwords = (payload + low) / 4;
    end
    f.length_dw = dwords;
    f.length_field = (dwords >= 1024) ? 10'd0 : dwords[9:0];
    f.lower = {5'(r.next()), low[1:0]};
    return encode_header(f, {r.next64(), r.next64()});
  endfunction

  // Put a directed header in edge order, at least two edges from its neighbours.
  function automatic void schedule_header(int h, longint at, bit [127:0] header);
    host_stim s;
    int pos;
    s = stim[h];
    forever begin
      pos = 0;
      while (pos < s.header_edges.size() && s.header_edges[pos] < at) pos++;
      if (pos > 0 && s.header_edges[pos - 1] > at - 2) begin
        at = s.header_edges[pos - 1] + 2;
        continue;
      end
      if (pos < s.header_edges.size() && s.header_edges[pos] < at + 2) begin
        at = s.header_edges[pos] + 2;
        continue;
      end
      break;
    end
    s.header_edges.insert(pos, at);
    s.headers.insert(pos, header);
  endfunction

  // header with a given tag that no tag of the host owns (unexpected), for probes
  function automatic bit [127:0] stray_header(rng r, bit [9:0] tag, int byte_count);
    return completion_header(r, tag, byte_count, byte_count, 3'b000, 1'b0);
  endfunction

endpackage
