// Reference model of the tracker as seen at the ports of ctt_top
package ctt_ref_pkg;

  localparam int HOSTS = 4;
  localparam int TAGS = 256;
  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint WRITE_SLACK = 8;

  // event codes
  localparam int EV_EXPIRY = 1;
  localparam int EV_LATE = 2;
  localparam int EV_UNEXPECTED = 3;
  localparam int EV_BYTE_COUNT = 4;
  localparam int EV_ERROR = 5;
  localparam int EV_OVERRUN = 6;

  // tag states; the last two are only assumptions while a header is unresolved
  localparam int S_FREE = 0;
  localparam int S_PENDING = 1;
  localparam int S_OUT = 2;
  localparam int S_QUAR = 3;
  localparam int S_QUAR_BY_EXPIRY = 4;
  localparam int S_RELEASED = 5;

  // register addresses
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_STATUS = 16'h0004;
  localparam bit [15:0] A_TICK_DIVIDER = 16'h0008;
  localparam bit [15:0] A_QUARANTINE = 16'h000C;
  localparam bit [15:0] A_LOG_COUNT = 16'h0010;
  localparam bit [15:0] A_EVENT_COUNT = 16'h0020;
  localparam bit [15:0] A_LOST_COUNT = 16'h0030;
  localparam bit [15:0] A_TIMEOUT = 16'h0040;
  localparam bit [15:0] A_FUNCTION = 16'h1000;
  localparam bit [31:0] ID_VALUE = 32'h4354_0100;

  // model registers: 0 tick divider, 1 quarantine, 2..16 timeouts, 17..272 function table
  localparam int R_TICK = 0;
  localparam int R_QUAR = 1;
  localparam int R_TIMEOUT = 2;
  localparam int R_FUNCTION = 17;
  localparam int REGS = 273;

  // run-wide state
  longint now_edge = 0;

  // clk_half edges at which an event waited at evt_*: the log then drains at its
  // full rate, and the specification lets an expiry come later by that much
  longint event_backlog_edges = 0;
  int errors = 0;
  real period_ns = 1.1765;

  // The run stops after 20 failures, which also keeps failing mutant runs short.
  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL edge %0d (%0.1f ns): %s", now_edge, (real'(now_edge) - 0.5) * period_ns, what);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q--;
    return q;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // xorshift generator, so that stimulus depends on +seed alone
  class rng;
    bit [63:0] s;

    function new(bit [63:0] seed);
      s = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (s == 0) s = 1;
    endfunction

    function bit [31:0] next();
      s = s ^ (s << 13);
      s = s ^ (s >> 7);
      s = s ^ (s << 17);
      return s[63:32];
    endfunction

    function bit [63:0] next64();
      bit [63:0] v;
      v[63:32] = next();
      v[31:0] = next();
      return v;
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // completion header fields that the tracker uses
  typedef struct {
    bit [9:0] tag;
    int byte_count;
    int length_dw;
    bit [9:0] length_field;
    bit [6:0] lower;
    bit [2:0] status;
    bit poisoned;
    bit [15:0] completer;
  } header_t;

  function automatic header_t decode_header(bit [127:0] h);
    header_t f;
    f.length_field = h[9:0];
    f.length_dw = (h[9:0] == 0) ? 1024 : int'(h[9:0]);
    f.poisoned = h[14];
    f.tag = {h[23], h[19], h[79:72]};
    f.byte_count = (h[43:32] == 0) ? 4096 : int'(h[43:32]);
    f.status = h[47:45];
    f.completer = h[63:48];
    f.lower = h[70:64];
    return f;
  endfunction

  function automatic bit [127:0] encode_header(header_t f, bit [127:0] noise);
    bit [127:0] h;
    h = noise;
    h[9:0] = (f.length_dw >= 1024) ? 10'd0 : f.length_dw[9:0];
    h[14] = f.poisoned;
    h[19] = f.tag[8];
    h[23] = f.tag[9];
    h[43:32] = (f.byte_count >= 4096) ? 12'd0 : f.byte_count[11:0];
    h[47:45] = f.status;
    h[63:48] = f.completer;
    h[70:64] = f.lower;
    h[79:72] = f.tag[7:0];
    return h;
  endfunction

  function automatic int payload_of(header_t f);
    int room;
    room = f.length_dw * 4 - int'(f.lower[1:0]);
    return (f.byte_count < room) ? f.byte_count : room;
  endfunction

  function automatic bit [95:0] make_context(bit [9:0] tag, bit [10:0] func, bit [8:0] queue,
                                             int offset, int payload, bit last, header_t f,
                                             bit [1:0] gen);
    bit [95:0] c;
    c = '0;
    c[9:0] = tag;
    c[20:10] = func;
    c[29:21] = queue;
    c[42:30] = offset[12:0];
    c[55:43] = payload[12:0];
    c[56] = last;
    c[59:57] = f.status;
    c[60] = f.poisoned;
    c[62:61] = gen;
    c[78:63] = f.completer;
    c[85:79] = f.lower;
    c[95:86] = f.length_field;
    return c;
  endfunction

  // event without its tick field
  function automatic bit [63:0] make_event(int host, int code, bit [9:0] tag, bit [1:0] gen,
                                           bit [10:0] func, bit [8:0] queue, int count,
                                           bit [2:0] status);
    bit [63:0] e;
    e = '0;
    e[63:62] = host[1:0];
    e[61:58] = code[3:0];
    e[57:48] = tag;
    e[47:46] = gen;
    e[45:35] = func;
    e[34:26] = queue;
    e[25:13] = count[12:0];
    e[12:10] = status;
    return e;
  endfunction

  function automatic string event_text(bit [63:0] e);
    return $sformatf("host %0d code %0d tag %03h gen %0d func %0d queue %0d count %0d status %0d tick %0d",
                     e[63:62], e[61:58], e[57:48], e[47:46], e[45:35], e[34:26], e[25:13],
                     e[12:10], e[9:0]);
  endfunction

  function automatic string context_text(bit [95:0] c);
    return $sformatf("tag %03h func %0d queue %0d offset %0d payload %0d last %0d status %0d ep %0d gen %0d cid %04h la %02h len %0d",
                     c[9:0], c[20:10], c[29:21], c[42:30], c[55:43], c[56], c[59:57], c[60],
                     c[62:61], c[78:63], c[85:79], c[95:86]);
  endfunction

  // Tick count of one partition. Tick k_ref began at some time in [a, b], and every tick
  // lasts l clk_root cycles. Events give samples of the count that narrow [a, b].
  class tick_model;
    int host;
    bit valid;
    bit settling;
    bit have_first;
    int first_field;
    longint a;
    longint b;
    longint k_ref;
    longint l;
    longint l_min;
    longint l_max;
    longint samples;

    function new(int h);
      host = h;
      l = 4 * 5312;
      l_min = l;
      l_max = l;
      restart();
    endfunction

    // A host reset starts the count again with the tick length in force.
    function void count_cleared();
      l_min = l;
      l_max = l;
      restart();
    endfunction

    // count cleared or tick length changed: wait for two increments before trusting samples
    function void restart();
      valid = 0;
      settling = 1;
      have_first = 0;
      samples = 0;
    endfunction

    function void set_divider(int divider);
      longint new_l;
      new_l = 4 * (longint'(divider) + 1);
      l_min = min2(min2(l_min, new_l), l);
      l_max = max2(max2(l_max, new_l), l);
      l = new_l;
      restart();
    endfunction

    function void block_reset();
      l = 4 * 5312;
      l_min = l;
      l_max = l;
      restart();
    endfunction

    function longint lo_at(longint t);
      return k_ref + floor_div(t - b, l);
    endfunction

    function longint hi_at(longint t);
      return k_ref + floor_div(t - a, l);
    endfunction

    function longint earliest_start(longint k);
      return a + (k - k_ref) * l;
    endfunction

    function longint latest_end(longint k);
      return b + (k + 1 - k_ref) * l;
    endfunction

    // an event raised between edges r_lo and r_hi carried tick[9:0] = field
    function void sample(longint r_lo, longint r_hi, int field, string what);
      longint k;
      longint lo;
      longint hi;
      longint na;
      longint nb;
      if (settling) begin
        if (!have_first) begin
          have_first = 1;
          first_field = field;
          return;
        end
        if (((field - first_field) & 1023) < 2 || ((field - first_field) & 1023) > 512) return;
        settling = 0;
        valid = 0;
      end
      if (!valid) begin
        k_ref = field;
        a = r_lo - l + 1;
        b = r_hi;
        valid = 1;
        l_min = l;
        l_max = l;
        samples = 1;
        return;
      end
      lo = lo_at(r_lo);
      hi = hi_at(r_hi);
      k = lo + ((field - lo) & 1023);
      if (k > hi) begin
        fail($sformatf("host %0d: tick field %0d of %s, expected tick %0d to %0d (mod 1024); raised between edges %0d and %0d, tick %0d began between %0d and %0d, %0d cycles a tick, %0d samples",
                       host, field, what, lo & 1023, hi & 1023, r_lo, r_hi, k_ref, a, b, l, samples));
        valid = 0;
        return;
      end
      na = max2(a, r_lo - (k + 1 - k_ref) * l + 1);
      nb = min2(b, r_hi - (k - k_ref) * l);
      if (na > nb) begin
        fail($sformatf("host %0d: tick field %0d of %s does not fit ticks of %0d cycles",
                       host, field, what, l));
        valid = 0;
        return;
      end
      a = na;
      b = nb;
      samples++;
    endfunction
  endclass

  // possible lookup results for one hand-out
  typedef struct {
    longint t_min;
    longint t_max;
    bit can_timed;
    bit can_untimed;
    longint lookup_max;
  } timeout_info_t;

  // one outcome of a header, under one assumed tag state
  typedef struct {
    int assumed;
    bit has_ctx;
    bit [95:0] ctx;
    int ev_code;
    bit [63:0] ev;
    bit retire;
    int new_remaining;
  } option_t;

  class pending_header;
    int index;
    bit [1:0] gen;
    longint edge_seen;
    option_t opts[$];
  endclass

  localparam int CTX_MUST = 0;
  localparam int CTX_OPTIONAL = 1;
  localparam int CTX_RESOLVE = 2;

  class ctx_expect;
    longint edge_due;
    int kind;
    bit [95:0] data;
    pending_header ph;
  endclass

  class event_expect;
    longint hdr_edge;
    bit [63:0] alt_data[$];
    int alt_opt[$];
    bit optional;
    bit droppable;
    bit voided;
    bit tick_check;
    pending_header ph;
  endclass

  // an expiry that may still leave the log after a host reset dropped its tag
  typedef struct {
    bit [63:0] ev;
    longint keep_until;
  } stale_expiry_t;

  // Tags, records and expected outputs of one host
  class host_model;
    int host;
    tick_model ticks;

    int state[TAGS];
    bit [1:0] gen[TAGS];
    bit [10:0] func[TAGS];
    bit [8:0] queue[TAGS];
    int length[TAGS];
    int remaining[TAGS];
    longint issue_edge[TAGS];
    longint out_edge[TAGS];
    bit can_expire[TAGS];
    bit must_expire[TAGS];
    longint exp_lo[TAGS];
    longint exp_hi[TAGS];
    longint backlog_mark[TAGS];
    bit deadline_known[TAGS];
    longint deadline_lo[TAGS];
    longint deadline_hi[TAGS];
    bit expired[TAGS];
    bit zero_timeout[TAGS];
    longint expired_edge[TAGS];
    longint rel_lo[TAGS];
    longint rel_hi[TAGS];
    longint free_lo[TAGS];
    longint free_hi[TAGS];
    bit free_exact[TAGS];
    pending_header unresolved[TAGS];
    int free_q[$];

    ctx_expect ctx_q[$];
    event_expect ev_q[$];
    stale_expiry_t stale[$];

    // knobs set by the bench
    bit strict_expiry;
    bit tight_expiry;
    longint expiry_margin;
    int drop_mode;
    int drop_after;
    int q_min;
    int q_max;

    // counts
    int busy;
    longint busy_change;
    int handouts;
    int contexts;
    int events_seen;
    int expiries;
    int lates;
    int unexpected;
    int lost;
    int races_delivered;
    int races_expired;

    function new(int h);
      host = h;
      ticks = new(h);
      strict_expiry = 0;
      tight_expiry = 0;
      expiry_margin = 256;
      // A completion event may be dropped once the partition's queue can be full.
      // The log takes one event per clk_half cycle from all four partitions, so
      // with several busy hosts that happens long before the log is full.
      drop_mode = 1;
      drop_after = 8;
      q_min = 16;
      q_max = 16;
      handouts = 0;
      contexts = 0;
      events_seen = 0;
      expiries = 0;
      lates = 0;
      unexpected = 0;
      lost = 0;
      races_delivered = 0;
      races_expired = 0;
      for (int i = 0; i < TAGS; i++) begin
        gen[i] = 0;
        unresolved[i] = null;
      end
      clear_tags(0);
    endfunction

    function void clear_tags(longint e);
      for (int i = 0; i < TAGS; i++) begin
        state[i] = S_FREE;
        gen[i] = 0;
        func[i] = 0;
        queue[i] = 0;
        length[i] = 0;
        remaining[i] = 0;
        issue_edge[i] = 0;
        out_edge[i] = 0;
        can_expire[i] = 0;
        must_expire[i] = 0;
        exp_lo[i] = FOREVER;
        exp_hi[i] = FOREVER;
        backlog_mark[i] = -1;
        deadline_known[i] = 0;
        deadline_lo[i] = 0;
        deadline_hi[i] = 0;
        expired[i] = 0;
        expired_edge[i] = 0;
        rel_lo[i] = FOREVER;
        rel_hi[i] = FOREVER;
        free_lo[i] = -64'sd100000000 + longint'(i) * 1000;
        free_hi[i] = free_lo[i];
        free_exact[i] = 1;
        unresolved[i] = null;
      end
      free_q.delete();
      for (int i = 0; i < TAGS; i++) free_q.push_back(i);
      busy = 0;
      busy_change = e;
    endfunction

    function string tname(int idx);
      return $sformatf("host %0d tag %03h gen %0d", host, 10'h100 + idx, gen[idx]);
    endfunction

    function void set_busy(int delta, longint e);
      busy += delta;
      busy_change = e;
    endfunction

    // host reset seen at the pin: everything in flight may or may not come out
    function void host_reset(longint e);
      ctx_expect c;
      event_expect x;
      option_t o;
      for (int i = 0; i < ctx_q.size(); i++) begin
        c = ctx_q[i];
        if (c.kind == CTX_RESOLVE) begin
          for (int j = 0; j < c.ph.opts.size(); j++) begin
            o = c.ph.opts[j];
            if (j == 0 || o.has_ctx) c.data = o.ctx;
          end
        end
        c.kind = CTX_OPTIONAL;
      end
      // a queued answer must not be applied to the next use of its tag
      foreach (ev_q[i]) begin
        x = ev_q[i];
        x.optional = 1;
        x.droppable = 0;
        x.tick_check = 0;
        x.ph = null;
        foreach (x.alt_opt[j]) x.alt_opt[j] = -1;
      end
      for (int i = 0; i < TAGS; i++) begin
        if (state[i] == S_OUT || state[i] == S_PENDING) begin
          stale_expiry_t s;
          s.ev = make_event(host, EV_EXPIRY, 10'h100 + i, gen[i], func[i], queue[i], remaining[i], 0);
          s.keep_until = e + 20000;
          stale.push_back(s);
        end
      end
      clear_tags(e);
      ticks.count_cleared();
    endfunction

    // Block reset at the pin. Events may still leave keep_until the reset acts, so they
    // stay optional keep_until purge_optional() is called once the reset has ended.
    function void block_reset(longint e);
      host_reset(e);
      ticks.block_reset();
      events_seen = 0;
      lost = 0;
    endfunction

    // events that were allowed to be dropped and never came out
    function void settle_lost();
      event_expect keep[$];
      event_expect x;
      foreach (ev_q[i]) begin
        x = ev_q[i];
        if (x.droppable && !x.optional && !x.voided) begin
          lost++;
          if (x.ph != null && unresolved[x.ph.index] == x.ph) unresolved[x.ph.index] = null;
        end else begin
          keep.push_back(x);
        end
      end
      ev_q = keep;
    endfunction

    function void purge_optional();
      event_expect keep[$];
      foreach (ev_q[i]) if (!ev_q[i].optional && !ev_q[i].voided) keep.push_back(ev_q[i]);
      ev_q = keep;
      stale.delete();
    endfunction

    // tag handed out at edge e
    function void handout(longint e, bit [9:0] tag10, bit [63:0] desc, timeout_info_t ti);
      int idx;
      longint t_lo;
      longint t_hi;
      idx = tag10[7:0];
      if (tag10[9:8] != 2'b01) begin
        fail($sformatf("host %0d: tag %03h handed out, outside 0x100 to 0x1FF", host, tag10));
        return;
      end
      if (state[idx] == S_PENDING || state[idx] == S_OUT) begin
        fail($sformatf("%s handed out again while %s", tname(idx),
                       state[idx] == S_OUT ? "outstanding" : "pending"));
      end else if (state[idx] == S_QUAR) begin
        if (e < rel_lo[idx]) begin
          fail($sformatf("%s handed out during its quarantine (ends at edge %0d or later)",
                         tname(idx), rel_lo[idx]));
        end
        free_lo[idx] = rel_lo[idx];
        free_hi[idx] = e;
        free_exact[idx] = 0;
      end
      order_check(idx, e);
      if (state[idx] == S_FREE) set_busy(1, e);
      else busy_change = e;
      handouts++;
      gen[idx] = gen[idx] + 1;
      state[idx] = S_PENDING;
      unresolved[idx] = null;
      issue_edge[idx] = e;
      out_edge[idx] = e + ti.lookup_max;
      func[idx] = desc[10:0];
      queue[idx] = desc[19:11];
      length[idx] = int'(desc[32:20]);
      remaining[idx] = length[idx];
      expired[idx] = 0;
      rel_lo[idx] = FOREVER;
      rel_hi[idx] = FOREVER;
      set_bounds(idx, e, ti);
    endfunction

    // expiry window of a tag handed out at edge e whose lookup may give ti
    function void set_bounds(int idx, longint e, timeout_info_t ti);
      can_expire[idx] = ti.can_timed;
      zero_timeout[idx] = ti.can_timed && ti.t_min == 0;
      must_expire[idx] = ti.can_timed && !ti.can_untimed;
      deadline_known[idx] = 0;
      exp_lo[idx] = FOREVER;
      exp_hi[idx] = FOREVER;
      backlog_mark[idx] = -1;
      if (ti.can_timed) begin
        if (ticks.valid) begin
          deadline_known[idx] = 1;
          deadline_lo[idx] = ticks.lo_at(e) + ti.t_min;
          // the record write that fixes the deadline may trail the answer by a few cycles
          deadline_hi[idx] = ticks.hi_at(e + ti.lookup_max + WRITE_SLACK) + ti.t_max;
          exp_lo[idx] = max2(e, ticks.earliest_start(deadline_lo[idx]));
          if (ti.t_min == 0) exp_lo[idx] = e;
          exp_hi[idx] = ticks.latest_end(deadline_hi[idx] + ((ti.t_min == 0) ? 16 : 0));
        end else begin
          exp_lo[idx] = (ti.t_min == 0) ? e : e + (ti.t_min - 1) * ticks.l_min + 1;
          exp_hi[idx] = e + ti.lookup_max + WRITE_SLACK + (ti.t_max + 1 + ((ti.t_min == 0) ? 16 : 0)) * ticks.l_max;
        end
      end
    endfunction

    // A tag leaves the free order in the order it entered it. Tags freed at a known
    // edge sit in free_q in that order, so only the tags ahead of x need a look.
    function void order_check(int x, longint e);
      longint ylo;
      longint yhi;
      int y;
      int pos;
      pos = -1;
      foreach (free_q[i]) begin
        if (free_q[i] == x) begin
          pos = i;
          break;
        end
      end
      for (int i = 0; i < ((pos < 0) ? free_q.size() : pos); i++) begin
        y = free_q[i];
        ylo = free_lo[y];
        yhi = free_hi[y];
        if (yhi + ((free_exact[y] && free_exact[x]) ? 0 : 48) < free_lo[x]) begin
          fail($sformatf("host %0d: tag %03h handed out ahead of tag %03h, which became free earlier",
                         host, 10'h100 + x, 10'h100 + y));
          break;
        end
      end
      if (pos >= 0) free_q.delete(pos);
    endfunction

    function void retire(int idx, longint e);
      state[idx] = S_FREE;
      free_lo[idx] = e;
      free_hi[idx] = e;
      free_exact[idx] = 1;
      free_q.push_back(idx);
      set_busy(-1, e);
    endfunction

    function void release_tag(int idx, longint e);
      state[idx] = S_FREE;
      free_lo[idx] = rel_lo[idx];
      free_hi[idx] = min2(e, rel_hi[idx]);
      free_exact[idx] = 0;
      free_q.push_back(idx);
      set_busy(-1, e);
    endfunction

    function option_t outcome(int idx, int assumed, header_t h, longint n);
      option_t o;
      int p;
      o.assumed = assumed;
      o.has_ctx = 0;
      o.ctx = '0;
      o.ev_code = 0;
      o.ev = '0;
      o.retire = 0;
      o.new_remaining = (idx >= 0) ? remaining[idx] : 0;
      case (assumed)
        S_FREE, S_PENDING, S_RELEASED: begin
          o.ev_code = EV_UNEXPECTED;
          o.ev = make_event(host, EV_UNEXPECTED, h.tag, 0, 0, 0, h.byte_count, h.status);
        end
        S_QUAR, S_QUAR_BY_EXPIRY: begin
          o.ev_code = EV_LATE;
          o.ev = make_event(host, EV_LATE, h.tag, gen[idx], func[idx], queue[idx], h.byte_count, h.status);
        end
        default: begin
          if (h.status != 0) begin
            o.has_ctx = 1;
            o.ctx = make_context(h.tag, func[idx], queue[idx], length[idx] - h.byte_count, 0, 1, h, gen[idx]);
            o.ev_code = EV_ERROR;
            o.ev = make_event(host, EV_ERROR, h.tag, gen[idx], func[idx], queue[idx], h.byte_count, h.status);
            o.retire = 1;
          end else if (h.byte_count != remaining[idx]) begin
            o.ev_code = EV_BYTE_COUNT;
            o.ev = make_event(host, EV_BYTE_COUNT, h.tag, gen[idx], func[idx], queue[idx], h.byte_count, h.status);
          end else begin
            p = payload_of(h);
            o.has_ctx = 1;
            o.ctx = make_context(h.tag, func[idx], queue[idx], length[idx] - h.byte_count, p,
                                 p == h.byte_count, h, gen[idx]);
            o.retire = (p == h.byte_count);
            o.new_remaining = h.byte_count - p;
          end
        end
      endcase
      return o;
    endfunction

    function void apply(int idx, option_t o, longint e);
      if (o.assumed == S_RELEASED && state[idx] == S_QUAR) release_tag(idx, e);
      if (o.assumed == S_OUT || o.assumed == S_PENDING) begin
        if (o.assumed == S_OUT && state[idx] == S_PENDING) state[idx] = S_OUT;
        if (o.retire) begin
          if (expired[idx]) fail($sformatf("%s retired by a completion after its expiry", tname(idx)));
          else retire(idx, e);
        end else begin
          remaining[idx] = o.new_remaining;
        end
      end
      if (o.has_ctx) contexts++;
    endfunction

    function void push_event(longint n, option_t o, pending_header ph, int opt_index);
      event_expect x;
      x = new;
      x.hdr_edge = n;
      x.optional = 0;
      x.voided = 0;
      x.tick_check = 1;
      x.ph = ph;
      x.droppable = (drop_mode == 2) || (drop_mode == 1 && waiting() >= drop_after);
      if (ph == null) begin
        x.alt_data.push_back(o.ev);
        x.alt_opt.push_back(-1);
      end else begin
        foreach (ph.opts[i]) begin
          if (ph.opts[i].ev_code != 0) begin
            x.alt_data.push_back(ph.opts[i].ev);
            x.alt_opt.push_back(i);
          end
        end
      end
      ev_q.push_back(x);
    endfunction

    // events of this host not yet seen
    function int waiting();
      int w;
      w = 0;
      foreach (ev_q[i]) if (!ev_q[i].voided) w++;
      for (int i = 0; i < TAGS; i++) if (expired[i] == 0 && state[i] == S_OUT && can_expire[i] && now_edge >= exp_lo[i]) w++;
      return w;
    endfunction

    // header sampled at edge n; overrun when a header was sampled at n - 1
    function void header(longint n, bit [127:0] raw, bit overrun, bit maybe_ignored);
      header_t h;
      option_t o;
      int idx;
      int cands[$];
      pending_header ph;
      h = decode_header(raw);
      if (maybe_ignored && busy == 0) begin
        // every tag is free, so the header changes no tag whether it is taken or not
        o = outcome(-1, S_FREE, h, n);
        if (overrun) begin
          o.ev = make_event(host, EV_OVERRUN, h.tag, 0, 0, 0, h.byte_count, h.status);
          o.ev_code = EV_OVERRUN;
        end
        push_event(n, o, null, -1);
        ev_q[ev_q.size() - 1].optional = 1;
        return;
      end
      if (overrun) begin
        o = outcome(-1, S_FREE, h, n);
        o.ev = make_event(host, EV_OVERRUN, h.tag, 0, 0, 0, h.byte_count, h.status);
        o.ev_code = EV_OVERRUN;
        push_event(n, o, null, -1);
        return;
      end
      if (h.tag[9:8] != 2'b01) begin
        o = outcome(-1, S_FREE, h, n);
        unexpected++;
        push_event(n, o, null, -1);
        return;
      end
      idx = h.tag[7:0];
      if (unresolved[idx] != null) begin
        fail($sformatf("bench: header on %s while an earlier one is unresolved", tname(idx)));
        return;
      end
      if (state[idx] == S_PENDING && n >= out_edge[idx]) state[idx] = S_OUT;
      if (state[idx] == S_QUAR && n > rel_hi[idx]) release_tag(idx, n);
      case (state[idx])
        S_FREE: cands.push_back(S_FREE);
        S_PENDING: begin
          cands.push_back(S_PENDING);
          cands.push_back(S_OUT);
        end
        S_OUT: begin
          cands.push_back(S_OUT);
          if (can_expire[idx] && !expired[idx] && n + 6 >= exp_lo[idx]) cands.push_back(S_QUAR_BY_EXPIRY);
        end
        default: begin
          cands.push_back(S_QUAR);
          if (n >= rel_lo[idx]) cands.push_back(S_RELEASED);
        end
      endcase
      if (cands.size() == 1) begin
        o = outcome(idx, cands[0], h, n);
        if (o.has_ctx) push_context(n + 6, o.ctx);
        if (o.ev_code != 0) push_event(n, o, null, -1);
        if (o.ev_code == EV_LATE) lates++;
        if (o.ev_code == EV_UNEXPECTED) unexpected++;
        apply(idx, o, n);
        return;
      end
      ph = new;
      ph.index = idx;
      ph.gen = gen[idx];
      ph.edge_seen = n;
      foreach (cands[i]) ph.opts.push_back(outcome(idx, cands[i], h, n));
      unresolved[idx] = ph;
      begin
        ctx_expect c;
        c = new;
        c.edge_due = n + 6;
        c.kind = CTX_RESOLVE;
        c.ph = ph;
        ctx_q.push_back(c);
      end
      push_event(n, o, ph, -1);
    endfunction

    function void push_context(longint due, bit [95:0] data);
      ctx_expect c;
      c = new;
      c.edge_due = due;
      c.kind = CTX_MUST;
      c.data = data;
      ctx_q.push_back(c);
    endfunction

    function event_expect event_of(pending_header ph);
      foreach (ev_q[i]) if (ev_q[i].ph == ph) return ev_q[i];
      return null;
    endfunction

    // context port sampled at edge e
    function void check_context(longint e, bit valid, bit [95:0] data);
      ctx_expect c;
      while (ctx_q.size() > 0 && ctx_q[0].edge_due < e) begin
        c = ctx_q.pop_front();
        if (c.kind != CTX_OPTIONAL)
          fail($sformatf("host %0d: context due at edge %0d was never checked", host, c.edge_due));
      end
      if (ctx_q.size() > 0 && ctx_q[0].edge_due == e) begin
        c = ctx_q.pop_front();
        case (c.kind)
          CTX_MUST: begin
            if (!valid) fail($sformatf("host %0d: context missing, expected %s", host, context_text(c.data)));
            else if (data !== c.data)
              fail($sformatf("host %0d: context mismatch\n  expected %s\n  got      %s",
                             host, context_text(c.data), context_text(data)));
          end
          CTX_OPTIONAL: begin
            if (valid && data !== c.data)
              fail($sformatf("host %0d: context mismatch\n  expected %s\n  got      %s",
                             host, context_text(c.data), context_text(data)));
          end
          default: resolve(c.ph, valid, data, e);
        endcase
      end else if (valid) begin
        fail($sformatf("host %0d: context with no header to deliver it: %s", host, context_text(data)));
      end
    endfunction

    function void resolve(pending_header ph, bit valid, bit [95:0] data, longint e);
      event_expect x;
      int idx;
      int keep[$];
      idx = ph.index;
      x = event_of(ph);
      if (valid) begin
        int k;
        k = -1;
        foreach (ph.opts[i]) if (ph.opts[i].has_ctx) k = i;
        if (k < 0) begin
          fail($sformatf("%s: context for a header that could not be delivered: %s", tname(idx), context_text(data)));
          return;
        end
        if (data !== ph.opts[k].ctx) begin
          fail($sformatf("host %0d: context mismatch\n  expected %s\n  got      %s",
                         host, context_text(ph.opts[k].ctx), context_text(data)));
        end
        if (ph.gen == gen[idx]) apply(idx, ph.opts[k], ph.edge_seen);
        if (ph.opts[k].assumed == S_OUT)
          foreach (ph.opts[i]) if (ph.opts[i].assumed == S_QUAR_BY_EXPIRY) races_delivered++;
        unresolved[idx] = null;
        if (x != null) begin
          if (ph.opts[k].ev_code == 0) begin
            x.voided = 1;
          end else begin
            x.alt_data.delete();
            x.alt_opt.delete();
            x.alt_data.push_back(ph.opts[k].ev);
            x.alt_opt.push_back(-1);
            x.ph = null;
          end
        end
      end else begin
        foreach (ph.opts[i]) if (!ph.opts[i].has_ctx) keep.push_back(i);
        if (keep.size() == 0) begin
          fail($sformatf("%s: context missing, expected %s", tname(idx), context_text(ph.opts[0].ctx)));
          unresolved[idx] = null;
          if (x != null) x.voided = 1;
          return;
        end
        if (x != null) begin
          x.alt_data.delete();
          x.alt_opt.delete();
          foreach (keep[i]) begin
            x.alt_data.push_back(ph.opts[keep[i]].ev);
            x.alt_opt.push_back(keep[i]);
          end
        end
        // one outcome left: apply it now, since its event may yet be dropped
        if (keep.size() == 1) begin
          if (ph.gen == gen[idx]) apply(idx, ph.opts[keep[0]], ph.edge_seen);
          unresolved[idx] = null;
        end
      end
    endfunction

    // event of this host taken at edge e
    function void on_event(longint e, bit [63:0] data);
      int code;
      event_expect x;
      int hit;
      events_seen++;
      code = data[61:58];
      if (code == EV_EXPIRY) begin
        expiry_event(e, data);
        return;
      end
      forever begin
        while (ev_q.size() > 0 && ev_q[0].voided) void'(ev_q.pop_front());
        if (ev_q.size() == 0) begin
          fail($sformatf("unexpected event %s", event_text(data)));
          return;
        end
        x = ev_q[0];
        hit = -1;
        foreach (x.alt_data[i]) if ((x.alt_data[i] & ~64'h3FF) == (data & ~64'h3FF)) hit = i;
        if (hit >= 0) begin
          void'(ev_q.pop_front());
          // after a drop, an identical later event may be the one that came out
          if (x.tick_check && !x.droppable) ticks.sample(x.hdr_edge, x.hdr_edge + 16, int'(data[9:0]), event_text(data));
          if (x.ph != null && x.alt_opt[hit] >= 0) begin
            option_t o;
            int idx;
            o = x.ph.opts[x.alt_opt[hit]];
            idx = x.ph.index;
            if (o.assumed == S_QUAR_BY_EXPIRY) begin
              races_expired++;
              if (!(expired[idx] && x.ph.gen == gen[idx]))
                fail($sformatf("%s: late event before the tag's expiry event", tname(idx)));
            end
            if (unresolved[idx] == x.ph) begin
              if (x.ph.gen == gen[idx]) apply(idx, o, x.ph.edge_seen);
              unresolved[idx] = null;
            end
          end
          return;
        end
        if (x.optional || x.droppable) begin
          if (x.droppable && !x.optional) lost++;
          if (x.ph != null && unresolved[x.ph.index] == x.ph) unresolved[x.ph.index] = null;
          void'(ev_q.pop_front());
          continue;
        end
        begin
          string alts;
          alts = "";
          foreach (x.alt_data[i]) alts = {alts, "\n  expected ", event_text(x.alt_data[i])};
          fail($sformatf("event mismatch (header at edge %0d)%s\n  got      %s", x.hdr_edge, alts, event_text(data)));
        end
        void'(ev_q.pop_front());
        return;
      end
    endfunction

    function void expiry_event(longint e, bit [63:0] data);
      int idx;
      bit [9:0] tag10;
      bit [63:0] want;
      bit [63:0] want_alt;
      int field;
      longint k;
      longint top;
      tag10 = data[57:48];
      idx = tag10[7:0];
      field = data[9:0];
      if (tag10[9:8] == 2'b01 && (state[idx] == S_OUT || state[idx] == S_PENDING) && data[47:46] == gen[idx]) begin
        want = make_event(host, EV_EXPIRY, tag10, gen[idx], func[idx], queue[idx], remaining[idx], 0);
        want_alt = want;
        if (unresolved[idx] != null) begin
          foreach (unresolved[idx].opts[i])
            if (unresolved[idx].opts[i].assumed == S_OUT)
              want_alt = make_event(host, EV_EXPIRY, tag10, gen[idx], func[idx], queue[idx],
                                    unresolved[idx].opts[i].new_remaining, 0);
        end
        if ((data & ~64'h3FF) != want && (data & ~64'h3FF) != want_alt) begin
          fail($sformatf("expiry event mismatch\n  expected %s\n  got      %s", event_text(want), event_text(data)));
        end
        if (!can_expire[idx]) begin
          fail($sformatf("%s expired, but its function has no timeout (code 1111)", tname(idx)));
        end else if (e < exp_lo[idx]) begin
          fail($sformatf("%s expired early: seen at edge %0d, handed out at %0d, earliest %0d",
                         tname(idx), e, issue_edge[idx], exp_lo[idx]));
        end
        if (deadline_known[idx] && ticks.valid) begin
          top = ticks.hi_at(e);
          if (top - deadline_lo[idx] < 1024) begin
            if (((longint'(field) - deadline_lo[idx]) & 1023) > top - deadline_lo[idx])
              fail($sformatf("%s: expiry tick field %0d outside %0d to %0d (mod 1024)",
                             tname(idx), field, deadline_lo[idx] & 1023, top & 1023));
          end
          k = deadline_lo[idx] + ((longint'(field) - deadline_lo[idx]) & 1023);
          if (tight_expiry && k > deadline_hi[idx] + (zero_timeout[idx] ? 16 : 0))
            fail($sformatf("%s: expiry raised in tick %0d, after its deadline tick, at most %0d",
                           tname(idx), k & 1023, deadline_hi[idx] & 1023));
        end
        if ($test$plusargs("debug_expiry"))
          $display("expiry %0d: %s handed out %0d, window %0d..%0d, %0d cycles after the latest end",
                   e, tname(idx), issue_edge[idx], exp_lo[idx], exp_hi[idx], e - exp_hi[idx]);
        expiries++;
        expired[idx] = 1;
        expired_edge[idx] = e;
        state[idx] = S_QUAR;
        busy_change = e;
        // quarantine ends QUARANTINE x 16 ticks after the deadline
        if (deadline_known[idx] && ticks.valid) begin
          k = deadline_lo[idx] + ((longint'(field) - deadline_lo[idx]) & 1023);
          rel_lo[idx] = ticks.earliest_start(deadline_lo[idx] + 16 * max2(1, q_min));
          rel_hi[idx] = ticks.latest_end(k + 16 * max2(1, q_max)) + max2(512, expiry_margin);
        end else begin
          rel_lo[idx] = exp_lo[idx] + 16 * max2(1, q_min) * ticks.l_min;
          rel_hi[idx] = FOREVER;
        end
        return;
      end
      foreach (stale[i]) begin
        if ((data & ~64'h3FF) == stale[i].ev) begin
          stale.delete(i);
          return;
        end
      end
      fail($sformatf("expiry event for a tag that is not outstanding: %s (state %0d, gen %0d)",
                     event_text(data), (tag10[9:8] == 2'b01) ? state[idx] : -1, gen[idx]));
    endfunction

    // expiries that are overdue, checked every few edges
    function void periodic(longint e);
      while (stale.size() > 0 && stale[0].keep_until < e) void'(stale.pop_front());
      for (int i = 0; i < TAGS; i++) begin
        if (state[i] == S_PENDING && e >= out_edge[i]) state[i] = S_OUT;
        if (state[i] == S_QUAR && e > rel_hi[i] && unresolved[i] == null) release_tag(i, e);
        if (strict_expiry && state[i] == S_OUT && must_expire[i] && !expired[i] && exp_hi[i] != FOREVER
            && unresolved[i] == null && e > exp_hi[i]) begin
          // Past its window the expiry may still wait behind events that the log
          // sends at its full rate, two clk_root cycles each, and then for the
          // scanner's next pass over its row. The end-of-run check still
          // catches an expiry that never comes.
          if (backlog_mark[i] < 0) backlog_mark[i] = event_backlog_edges;
          if (e > exp_hi[i] + expiry_margin + 2 * (event_backlog_edges - backlog_mark[i])
                  + ((event_backlog_edges > backlog_mark[i]) ? 16 * ticks.l_max : 0)) begin
            fail($sformatf("%s did not expire: handed out at edge %0d, latest expected by %0d, %0d clk_half edges of event backlog since",
                           tname(i), issue_edge[i], exp_hi[i] + expiry_margin, event_backlog_edges - backlog_mark[i]));
            must_expire[i] = 0;
          end
        end
      end
    endfunction

    // an AXI access to the function table at edge e may hold lookups in flight
    function void table_access(longint e);
      for (int i = 0; i < TAGS; i++) begin
        if (state[i] == S_PENDING && out_edge[i] >= e && out_edge[i] < e + 160) begin
          out_edge[i] = e + 160;
          if (exp_hi[i] != FOREVER) exp_hi[i] = exp_hi[i] + 160 + ticks.l_max;
        end
      end
    endfunction

    function void final_check(longint e, longint margin);
      for (int i = 0; i < TAGS; i++) begin
        if (state[i] == S_OUT && must_expire[i] && !expired[i] && exp_hi[i] != FOREVER && e > exp_hi[i] + margin)
          fail($sformatf("%s never expired (latest expected by edge %0d)", tname(i), exp_hi[i]));
        if (unresolved[i] != null) fail($sformatf("%s: header at edge %0d never resolved", tname(i), unresolved[i].edge_seen));
      end
      foreach (ev_q[i]) begin
        if (!ev_q[i].voided && !ev_q[i].optional && !ev_q[i].droppable)
          fail($sformatf("event never seen (header at edge %0d): %s", ev_q[i].hdr_edge, event_text(ev_q[i].alt_data[0])));
      end
    endfunction

    // events that must still come out
    function int owed();
      int w;
      w = 0;
      foreach (ev_q[i]) if (!ev_q[i].voided && !ev_q[i].optional && !ev_q[i].droppable) w++;
      for (int i = 0; i < TAGS; i++) if (unresolved[i] != null) w++;
      return w;
    endfunction

    // expiries due by edge e that were not seen
    function int overdue(longint e);
      int w;
      w = 0;
      for (int i = 0; i < TAGS; i++)
        if (state[i] == S_OUT && must_expire[i] && !expired[i] && exp_hi[i] != FOREVER && e > exp_hi[i]) w++;
      return w;
    endfunction

    // STATUS[host]: 1 when the model knows the host holds no tag, 0 when it knows it does
    function int idle_bit(longint e);
      if (e - busy_change < 96) return -1;
      for (int i = 0; i < TAGS; i++) begin
        if (unresolved[i] != null) return -1;
        if (state[i] == S_QUAR && e + 96 >= rel_lo[i]) return -1;
      end
      return (busy == 0) ? 1 : 0;
    endfunction

    function int count_state(int s);
      int c;
      c = 0;
      for (int i = 0; i < TAGS; i++) if (state[i] == s) c++;
      return c;
    endfunction
  endclass

  // Registers that software writes, with the recent writes kept so that a lookup
  // racing a write may take either value
  typedef struct {
    longint apply_lo;
    longint apply_hi;
    bit [31:0] old_value;
    bit [31:0] after;
  } write_rec_t;

  // Arrays of queues misbehave in our simulator, so each register keeps its own history object.
  class write_history;
    write_rec_t q[$];
  endclass

  class reg_model;
    bit [31:0] value[REGS];
    write_history hist[REGS];
    int open_index;

    function new();
      reset_all();
    endfunction

    function bit [31:0] reset_value(int i);
      if (i == R_TICK) return 32'd5311;
      if (i == R_QUAR) return 32'd16;
      if (i >= R_TIMEOUT && i < R_FUNCTION) begin
        case (i - R_TIMEOUT)
          1: return 32'd3;
          2: return 32'd200;
          5: return 32'd1200;
          6: return 32'd4000;
          9: return 32'd20000;
          10: return 32'd80000;
          13: return 32'd320000;
          14: return 32'd800000;
          default: return 32'd400;
        endcase
      end
      return 32'd0;
    endfunction

    function void reset_all();
      for (int i = 0; i < REGS; i++) begin
        value[i] = reset_value(i);
        hist[i] = new;
      end
      open_index = -1;
    endfunction

    function int index_of(bit [15:0] addr);
      if (addr == A_TICK_DIVIDER) return R_TICK;
      if (addr == A_QUARANTINE) return R_QUAR;
      if (addr >= A_TIMEOUT && addr < A_TIMEOUT + 60) return R_TIMEOUT + (addr - A_TIMEOUT) / 4;
      if (addr >= A_FUNCTION && addr < A_FUNCTION + 1024) return R_FUNCTION + (addr - A_FUNCTION) / 4;
      return -1;
    endfunction

    function bit [31:0] mask_of(int i);
      if (i == R_TICK) return 32'h0000_FFFF;
      if (i == R_QUAR) return 32'h0000_00FF;
      if (i < R_FUNCTION) return 32'h000F_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    // write taken at edge e; it applies somewhere up to its response
    function void write_start(int i, bit [31:0] data, longint e);
      write_rec_t w;
      write_history history;
      w.apply_lo = e;
      w.apply_hi = FOREVER;
      w.old_value = value[i];
      w.after = data & mask_of(i);
      value[i] = w.after;
      history = hist[i];
      history.q.push_back(w);
      if (history.q.size() > 8) void'(history.q.pop_front());
      open_index = i;
    endfunction

    function void write_done(longint e, longint extra);
      write_history history;
      write_rec_t w;
      if (open_index >= 0) begin
        history = hist[open_index];
        if (history.q.size() > 0) begin
          w = history.q[history.q.size() - 1];
          w.apply_hi = e + extra;
          history.q[history.q.size() - 1] = w;
        end
      end
      open_index = -1;
    endfunction

    // values the register may hold for a reader somewhere in [t_lo, t_hi]
    function void possible(int i, longint t_lo, longint t_hi, ref bit [31:0] vals[$]);
      bit [31:0] base;
      int first;
      write_history history;
      write_rec_t w;
      history = hist[i];
      vals.delete();
      base = value[i];
      first = -1;
      for (int j = 0; j < history.q.size(); j++) begin
        w = history.q[j];
        if (w.apply_hi >= t_lo) begin
          first = j;
          break;
        end
      end
      if (first >= 0) begin
        w = history.q[first];
        base = w.old_value;
      end
      vals.push_back(base);
      if (first >= 0) begin
        for (int j = first; j < history.q.size(); j++) begin
          w = history.q[j];
          if (w.apply_lo <= t_hi && w.after != base) vals.push_back(w.after);
        end
      end
    endfunction

    function timeout_info_t lookup(int func, longint e, longint window = 32);
      timeout_info_t ti;
      bit [31:0] words[$];
      bit [31:0] times[$];
      int code;
      ti.lookup_max = window;
      ti.t_min = FOREVER;
      ti.t_max = 0;
      ti.can_timed = 0;
      ti.can_untimed = 0;
      possible(R_FUNCTION + func / 8, e - 4, e + ti.lookup_max, words);
      foreach (words[w]) begin
        code = (words[w] >> (4 * (func % 8))) & 15;
        if (code == 15) begin
          ti.can_untimed = 1;
        end else begin
          ti.can_timed = 1;
          possible(R_TIMEOUT + code, e - 4, e + ti.lookup_max, times);
          foreach (times[t]) begin
            ti.t_min = min2(ti.t_min, longint'(times[t]));
            ti.t_max = max2(ti.t_max, longint'(times[t]));
          end
        end
      end
      if (!ti.can_timed) begin
        ti.t_min = 0;
        ti.t_max = 0;
      end
      return ti;
    endfunction

    function void quarantine_range(longint t_lo, longint t_hi, output int q_lo, output int q_hi);
      bit [31:0] vals[$];
      possible(R_QUAR, t_lo, t_hi, vals);
      q_lo = 256;
      q_hi = 0;
      foreach (vals[i]) begin
        q_lo = int'(min2(q_lo, vals[i]));
        q_hi = int'(max2(q_hi, vals[i]));
      end
    endfunction

    function int code_of(int func);
      return (value[R_FUNCTION + func / 8] >> (4 * (func % 8))) & 15;
    endfunction
  endclass

  // AXI address map
  function automatic bit mapped(bit [15:0] a);
    if (a[1:0] != 0) return 0;
    if (a <= 16'h0010) return 1;
    if (a >= 16'h0020 && a <= 16'h003C) return 1;
    if (a >= 16'h0040 && a <= 16'h0078) return 1;
    if (a >= 16'h1000 && a <= 16'h13FC) return 1;
    return 0;
  endfunction

  function automatic bit read_only(bit [15:0] a);
    return a == A_ID || a == A_STATUS || a == A_LOG_COUNT || (a >= 16'h0020 && a <= 16'h003C);
  endfunction

endpackage
