// DMA engine of one host: tag requests, completion headers, and their monitor
module ctt_tb_host #(
  parameter int HOST = 0
) (
  input  logic         clk_root,
  output logic         cpl_valid,
  output logic [127:0] cpl_hdr,
  input  logic         ctx_valid,
  input  logic [95:0]  ctx_data,
  output logic         treq_valid,
  output logic [63:0]  treq_desc,
  input  logic         treq_ready,
  input  logic [9:0]   treq_tag,
  input  logic         treq_phase
);

  import ctt_ref_pkg::*;
  import ctt_tb_pkg::*;

  rng r;
  bit half_edge;
  bit taken;
  bit presented_data;
  bit presented_directed;
  longint sent_edge;
  bit last_ready;
  bit last_valid;
  bit [9:0] last_tag;
  bit first_ready_armed;
  bit [127:0] first_ready_header;
  bit previous_half;
  longint probe_edge;
  int contexts;
  longint handout_history [TAGS][$];

  initial begin
    cpl_valid = 1'b0;
    cpl_hdr = '0;
    treq_valid = 1'b0;
    treq_desc = '0;
    half_edge = 1'b0;
    taken = 1'b0;
    presented_data = 1'b1;
    presented_directed = 1'b0;
    sent_edge = -100;
    last_ready = 1'b0;
    last_valid = 1'b0;
    last_tag = '0;
    first_ready_armed = 1'b0;
    previous_half = 1'b0;
    probe_edge = 0;
    contexts = 0;
  end

  // arm a header to be driven in the first cycle in which treq_ready is seen high
  function automatic void arm_first_ready(bit [127:0] header);
    first_ready_header = header;
    first_ready_armed = 1'b1;
    stim[HOST].first_ready_edge = -1;
  endfunction

  function automatic bit live(longint e);
    return checks_on && !block_in_reset && !host_in_reset[HOST];
  endfunction

  // +trace_host=N prints the ports of host N from edge +trace_from=E on
  int trace_host = -1;
  longint trace_from = 0;
  longint trace_to = 1 << 40;
  initial begin
    void'($value$plusargs("trace_host=%d", trace_host));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // monitor: values just before the coming edge
  initial begin
    longint e;
    wait (started);
    forever begin
      @(negedge clk_root);
      e = now_edge;
      if (trace_host == HOST && e >= trace_from && e <= trace_to)
        $display("trace %0d host %0d: phase %b treq %b/%b tag %03h cpl %b %032h ctx %b %024h",
                 e, HOST, treq_phase, treq_valid, treq_ready, treq_tag, cpl_valid, cpl_hdr, ctx_valid, ctx_data);
      half_edge = treq_phase;
      taken = treq_phase && treq_valid && treq_ready;
      if (treq_valid && !last_valid) stim[HOST].valid_rise_edge = e;
      last_valid = treq_valid;

      if (live(e)) begin
        if (!half_edge_was(e) && (treq_ready !== last_ready || (treq_ready && treq_tag !== last_tag)))
          fail($sformatf("host %0d: treq_ready or treq_tag changed at an edge that is not a clk_half edge", HOST));

        if (treq_ready && stim[HOST].first_ready_edge < 0) begin
          stim[HOST].first_ready_edge = e;
          if (first_ready_armed) begin
            first_ready_armed = 1'b0;
            cpl_valid = 1'b1;
            cpl_hdr = first_ready_header;
            sent_edge = e;
          end
        end

        hosts[HOST].check_context(e, ctx_valid, ctx_data);
        if (ctx_valid) contexts++;

        if (cpl_valid) begin
          // before treq_ready first rises after a reset, a header may be ignored
          hosts[HOST].header(e, cpl_hdr, stim[HOST].last_header_edge == e - 1, stim[HOST].first_ready_edge < 0);
          stim[HOST].last_header_edge = e;
          stim[HOST].headers_sent++;
        end

        if (taken) handout(e);
      end else if (checks_on && (block_in_reset ? e >= block_quiet_until : e >= reset_quiet_until[HOST])) begin
        if (ctx_valid) fail($sformatf("host %0d: ctx_valid high during a reset", HOST));
        if (treq_ready) fail($sformatf("host %0d: treq_ready high during a reset", HOST));
      end

      last_ready = treq_ready;
      last_tag = treq_tag;
      previous_half = treq_phase;
    end
  end

  // the edge before e was a clk_half edge when the phase was high before it
  function automatic bit half_edge_was(longint e);
    return previous_half;
  endfunction

  function automatic void handout(longint e);
    read_t rd;
    timeout_info_t ti;
    int idx;
    ti = regs.lookup(int'(treq_desc[10:0]), e);
    hosts[HOST].handout(e, treq_tag, treq_desc, ti);
    if ($test$plusargs("debug_handout"))
      $display("handout %0d host %0d tag %03h func %0d t %0d..%0d timed %b untimed %b lookup %0d ticks valid %b l %0d exp %0d..%0d",
               e, HOST, treq_tag, treq_desc[10:0], ti.t_min, ti.t_max, ti.can_timed, ti.can_untimed, ti.lookup_max,
               hosts[HOST].ticks.valid, hosts[HOST].ticks.l, hosts[HOST].exp_lo[treq_tag[7:0]], hosts[HOST].exp_hi[treq_tag[7:0]]);
    idx = treq_tag[7:0];
    rd = new;
    rd.index = idx;
    rd.gen = hosts[HOST].gen[idx];
    rd.handout_edge = e;
    rd.ready_edge = e + r.range(stim[HOST].delay_min, stim[HOST].delay_max);
    rd.length = int'(treq_desc[32:20]);
    rd.withhold = r.chance(stim[HOST].withhold_percent) || back_in_slot(idx, e);
    handout_history[idx].push_back(e);
    if (handout_history[idx].size() > 8) void'(handout_history[idx].pop_front());
    rd.data_read = presented_data;
    if (stim[HOST].track_reads) stim[HOST].reads.push_back(rd);
    stim[HOST].handed_out++;
    stim[HOST].last_handout_edge = e;
    if (stim[HOST].request_budget > 0) stim[HOST].request_budget--;
  endfunction

  // With rotation_cycles set, a read is withheld when its tag was handed out
  // a whole number of wheel rotations ago, give or take a sixteenth, so that
  // its timeout of one rotation puts it back in the slot of that earlier use.
  function automatic bit back_in_slot(int idx, longint e);
    longint span;
    longint rotation;
    rotation = stim[HOST].rotation_cycles;
    if (rotation <= 0) return 1'b0;
    foreach (handout_history[idx][k]) begin
      span = e - handout_history[idx][k];
      if (span >= rotation - rotation / 16 && (span + rotation / 16) % rotation <= rotation / 8) return 1'b1;
    end
    return 1'b0;
  endfunction

  // next descriptor
  function automatic bit [63:0] next_descriptor();
    host_stim s;
    int length;
    int func;
    s = stim[HOST];
    if (s.directed.size() > 0) begin
      presented_data = 1'b1;
      return s.directed.pop_front();
    end
    if (s.length_pattern == 1) begin
      presented_data = (s.handed_out % 2) == 0;
      length = presented_data ? 4096 : 16;
    end else if (r.chance(50)) begin
      presented_data = 1'b1;
      length = r.range(s.length_min, (s.length_max < 128) ? s.length_max : 128);
    end else begin
      presented_data = 1'b1;
      length = r.range(s.length_min, s.length_max);
    end
    func = s.functions[r.range(0, s.functions.size() - 1)];
    return descriptor(func, r.range(0, 511), length, 31'(r.next()));
  endfunction

  function automatic bit want_request();
    host_stim s;
    s = stim[HOST];
    if (s.directed.size() > 0) return 1'b1;
    if (!s.requests_on || s.request_budget == 0) return 1'b0;
    return r.chance(s.request_percent);
  endfunction

  // a read to complete now, or null; dead reads are dropped on the way
  function automatic read_t pick(longint e, output bit late);
    host_stim s;
    host_model m;
    read_t rd;
    int seen;
    int chosen[$];
    int i;
    s = stim[HOST];
    m = hosts[HOST];
    late = 1'b0;
    i = 0;
    seen = 0;
    while (i < s.reads.size() && seen < 24) begin
      rd = s.reads[i];
      if (m.gen[rd.index] != rd.gen || m.state[rd.index] == S_FREE) begin
        s.reads.delete(i);
        continue;
      end
      if ((rd.withhold || (s.data_only && !rd.data_read)) && m.state[rd.index] != S_QUAR) begin
        i++;
        continue;
      end
      seen++;
      if (m.state[rd.index] == S_QUAR) begin
        if (m.unresolved[rd.index] == null && s.late_percent > 0 && r.chance(s.late_percent)) begin
          s.reads.delete(i);
          late = 1'b1;
          return rd;
        end
        if (m.unresolved[rd.index] == null && e > m.expired_edge[rd.index] + 64) begin
          s.reads.delete(i);
          continue;
        end
      end else if (m.can_expire[rd.index] && e + 8 >= m.exp_lo[rd.index]
                   && (m.must_expire[rd.index] || e <= m.exp_hi[rd.index] + m.expiry_margin)) begin
        // It may expire any moment: leave it to the race run and to late
        // completions. A tag whose lookup may have found code 1111 and that has
        // not expired by the end of its window is untimed, so it is completed.
        i++;
        continue;
      end else if (m.unresolved[rd.index] == null && !rd.withhold && !(s.data_only && !rd.data_read)
                   && rd.ready_edge <= e) begin
        chosen.push_back(i);
        if (s.in_order || chosen.size() >= 6) break;
      end else if (s.in_order && !rd.withhold && !(s.data_only && !rd.data_read) && rd.ready_edge > e) begin
        break;
      end
      i++;
    end
    if (chosen.size() == 0) return null;
    return s.reads[chosen[r.range(0, chosen.size() - 1)]];
  endfunction

  function automatic bit [2:0] error_status();
    case (r.range(0, 2))
      0: return 3'b001;
      1: return 3'b010;
      default: return 3'b100;
    endcase
  endfunction

  // header for a read that is outstanding (or expired, for a late one)
  function automatic bit [127:0] read_header(read_t rd, bit late);
    host_stim s;
    host_model m;
    int remaining;
    int payload;
    int count;
    bit [9:0] tag;
    s = stim[HOST];
    m = hosts[HOST];
    tag = 10'h100 + rd.index;
    remaining = m.remaining[rd.index];
    if (remaining < 1) remaining = 1;
    if (late) return completion_header(r, tag, remaining, remaining, 3'b000, r.chance(s.poison_percent));
    if (r.chance(s.error_percent))
      return completion_header(r, tag, r.chance(70) ? remaining : r.range(1, 4096), remaining,
                               error_status(), r.chance(s.poison_percent));
    if (r.chance(s.mismatch_percent)) begin
      count = remaining + r.range(1, 64) * (r.chance(50) ? 1 : -1);
      if (count < 1 || count > 4096) count = (remaining == 4096) ? 4095 : remaining + 1;
      return completion_header(r, tag, count, r.range(1, count), 3'b000, r.chance(s.poison_percent));
    end
    if (s.chunk > 0) payload = (remaining > s.chunk) ? s.chunk : remaining;
    else if (remaining > 1 && r.chance(s.split_percent)) payload = r.range(1, remaining - 1);
    else payload = remaining;
    return completion_header(r, tag, remaining, payload, 3'b000, r.chance(s.poison_percent));
  endfunction

  // a tag that this host does not own at the moment, or one outside 0x100 to 0x1FF
  function automatic bit [9:0] stray_tag();
    int idx;
    if (r.chance(50)) return r.chance(50) ? 10'(r.next() & 32'h0FF) : 10'(r.next() | 32'h200);
    for (int k = 0; k < 8; k++) begin
      idx = r.range(0, TAGS - 1);
      if (hosts[HOST].state[idx] == S_FREE && hosts[HOST].unresolved[idx] == null) return 10'h100 + idx;
    end
    return 10'(r.next() & 32'h0FF);
  endfunction

  function automatic bit [127:0] choose_header(longint e, output bit found);
    host_stim s;
    read_t rd;
    bit late;
    s = stim[HOST];
    found = 1'b0;
    if (r.chance(s.unexpected_percent)) begin
      found = 1'b1;
      return stray_header(r, stray_tag(), r.range(1, 4096));
    end
    if (s.pending_percent > 0 && s.reads.size() > 0 && r.chance(s.pending_percent)) begin
      rd = s.reads[s.reads.size() - 1];
      if (e - rd.handout_edge <= 6 && hosts[HOST].gen[rd.index] == rd.gen
          && hosts[HOST].unresolved[rd.index] == null) begin
        found = 1'b1;
        return completion_header(r, 10'h100 + rd.index, rd.length, rd.length, 3'b000, 1'b0);
      end
    end
    rd = pick(e, late);
    if (rd == null) return '0;
    found = 1'b1;
    return read_header(rd, late);
  endfunction

  // driver: new values a little after each edge
  initial begin
    longint e;
    bit found;
    bit [127:0] h;
    wait (started);
    r = new(64'(seed) * 131 + 64'(HOST) * 7919 + 1);
    forever begin
      @(posedge clk_root);
      #0.1;
      e = now_edge;

      // tag requests change only after a clk_half edge
      if (half_edge) begin
        if (taken) treq_valid = 1'b0;
        if (treq_valid && !presented_directed && !stim[HOST].requests_on) treq_valid = 1'b0;
        if (!treq_valid && checks_on && want_request()) begin
          presented_directed = stim[HOST].directed.size() > 0;
          treq_desc = next_descriptor();
          treq_valid = 1'b1;
        end
      end

      // completion headers
      cpl_valid = 1'b0;
      if (!checks_on || block_in_reset || host_in_reset[HOST]) begin
        if (host_in_reset[HOST] && stim[HOST].headers.size() > 0 && stim[HOST].header_edges[0] <= e) begin
          // a header during the reset, which must be ignored
          cpl_hdr = stim[HOST].headers.pop_front();
          void'(stim[HOST].header_edges.pop_front());
          cpl_valid = 1'b1;
          sent_edge = e;
        end
        continue;
      end
      if (stim[HOST].probe_period > 0 && e - probe_edge >= stim[HOST].probe_period && e - sent_edge >= 2
          && (stim[HOST].headers.size() == 0 || stim[HOST].header_edges[0] > e + 2)) begin
        // unexpected header whose event carries a sample of the tick count
        cpl_hdr = stray_header(r, 10'(r.next() & 32'h0FF), r.range(1, 4096));
        cpl_valid = 1'b1;
        sent_edge = e;
        probe_edge = e;
        continue;
      end
      if (stim[HOST].headers.size() > 0 && stim[HOST].header_edges[0] <= e + 2) begin
        if (stim[HOST].header_edges[0] <= e && (stim[HOST].raw_headers || e - sent_edge >= 2)) begin
          cpl_hdr = stim[HOST].headers.pop_front();
          void'(stim[HOST].header_edges.pop_front());
          cpl_valid = 1'b1;
          sent_edge = e;
        end
        continue;
      end
      if (stim[HOST].completions_on && e - sent_edge >= stim[HOST].gap_min
          && r.chance(stim[HOST].header_percent)) begin
        h = choose_header(e, found);
        if (found) begin
          cpl_hdr = h;
          cpl_valid = 1'b1;
          sent_edge = e;
        end
      end
    end
  end

endmodule
