-- Cycle model of one partition's record pipeline, record banks and timing wheel

const
  TAGS: 2;
  SLOTS: 2;
  TICKS: 4;
  QUARANTINE: 1;
  MAX_BYTES: 2;
  QUEUE: 4;

  -- Set so that stages 1 and 2 take the data of a write of their tag granted in their cycle.
  SNOOP_WRITES: false;

  -- Set so that the scan of a row takes the insert written to it at the same edge.
  SCAN_BYPASS: false;

type
  tag_index: 0 .. TAGS - 1;
  slot_index: 0 .. SLOTS - 1;
  tick_count: 0 .. TICKS - 1;
  deadline_high: 0 .. TICKS / SLOTS - 1;
  bank_id: 0 .. 1;
  byte_count: 1 .. MAX_BYTES;
  phase_count: 0 .. 1;
  tag_state: enum { FREE, PENDING, OUTSTANDING, QUARANTINED };
  op_kind: enum { COMPLETION, CHECK };

  -- header: none, or tag t with (byte count, payload) (1, 1), (2, 1) or (2, 2) as 3t + 1 to 3t + 3
  header_choice: 0 .. 3 * TAGS;

  -- answer: none, a timeout of 1 or 2 ticks, or untimed as 3
  answer_choice: 0 .. 3;

  tag_record: record
    remaining: byte_count;
    high: deadline_high;
  end;

  pipe_op: record
    valid: boolean;
    kind: op_kind;
    tag: tag_index;
    bytes: byte_count;
    payload: byte_count;
    bank: bank_id;
    data: tag_record;
    snooped: boolean;
    writes: boolean;
    result: tag_record;
  end;

  write_entry: record
    valid: boolean;
    tag: tag_index;
    bank: bank_id;
    data: tag_record;
  end;

  wheel_insert: record
    valid: boolean;
    tag: tag_index;
    slot: slot_index;
  end;

  allocation: record
    valid: boolean;
    tag: tag_index;
    length: byte_count;
    timeout: 0 .. 2;
  end;

var
  phase: phase_count;
  tick: tick_count;

  -- tag state flops
  state: array [tag_index] of tag_state;
  slot: array [tag_index] of slot_index;
  copy: array [tag_index] of bank_id;
  untimed: array [tag_index] of boolean;
  free_order: array [0 .. TAGS - 1] of tag_index;
  free_count: 0 .. TAGS;
  pending_order: array [0 .. TAGS - 1] of tag_index;
  pending_count: 0 .. TAGS;

  -- record banks and write side
  banks: array [bank_id] of array [tag_index] of tag_record;
  queue: array [0 .. QUEUE - 1] of write_entry;
  queue_count: 0 .. QUEUE;
  write_port: write_entry;
  allocator: allocation;
  expiry_update: write_entry;

  -- pipeline, stage 0 to 5
  header: pipe_op;
  stage1: pipe_op;
  stage2: pipe_op;
  stage3: pipe_op;
  stage4: pipe_op;
  stage5: pipe_op;

  -- wheel
  wheel: array [slot_index] of array [tag_index] of boolean;
  insert: wheel_insert;
  check_request: array [tag_index] of boolean;

  -- reference: the newest record of each live tag
  newest: array [tag_index] of tag_record;
  live: array [tag_index] of boolean;

-- functions and procedures

procedure copy_record(var target: tag_record; source: tag_record);
begin
  if isundefined(source.remaining) then
    undefine target;
  else
    target := source;
  end;
end;

procedure clear_op(var op: pipe_op);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var entry: write_entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure move_op(var target: pipe_op; source: pipe_op);
begin
  if source.valid then
    target.valid := true;
    target.kind := source.kind;
    target.tag := source.tag;
    if isundefined(source.bytes) then
      undefine target.bytes;
      undefine target.payload;
    else
      target.bytes := source.bytes;
      target.payload := source.payload;
    end;
    if isundefined(source.bank) then
      undefine target.bank;
    else
      target.bank := source.bank;
    end;
    copy_record(target.data, source.data);
    if isundefined(source.snooped) then
      undefine target.snooped;
    else
      target.snooped := source.snooped;
    end;
    if isundefined(source.writes) then
      undefine target.writes;
    else
      target.writes := source.writes;
    end;
    copy_record(target.result, source.result);
  else
    clear_op(target);
  end;
end;

function passed(deadline: tick_count): boolean;
begin
  return (tick - deadline + TICKS) % TICKS < TICKS / 2;
end;

procedure free_push(t: tag_index);
begin
  assert free_count < TAGS "free list overflow";
  free_order[free_count] := t;
  free_count := free_count + 1;
end;

procedure retire(t: tag_index);
begin
  assert live[t] "tag retired twice";
  live[t] := false;
end;

-- A free tag's rows are dead, so they are dropped from the state.
procedure drop_record(t: tag_index);
begin
  undefine slot[t];
  undefine untimed[t];
  undefine copy[t];
  undefine newest[t];
  for b: bank_id do
    undefine banks[b][t];
  end;
end;

-- newest same-tag record visible to the update stage
procedure forward(var value: tag_record; t: tag_index);
var found: boolean;
begin
  found := false;
  if stage4.valid & stage4.tag = t & stage4.writes then
    value := stage4.result;
    found := true;
  elsif stage5.valid & stage5.tag = t & stage5.writes then
    value := stage5.result;
    found := true;
  else
    for i := QUEUE - 1 to 0 by -1 do
      if !found & i < queue_count & queue[i].tag = t then
        value := queue[i].data;
        found := true;
      end;
    end;
  end;
  if !found then
    copy_record(value, stage3.data);
  end;
end;

-- update stage: state flops are read and written here, so this is where races resolve
procedure update_stage();
var t: tag_index;
var seen: tag_record;
var next: tag_record;
begin
  stage3.writes := false;
  undefine stage3.result;
  if stage3.valid then
    t := stage3.tag;
    forward(seen, t);

    if stage3.kind = COMPLETION & state[t] = OUTSTANDING
       | stage3.kind = CHECK & (state[t] = OUTSTANDING | state[t] = QUARANTINED) then
      assert !isundefined(seen.remaining) "update stage read a stale copy";
      assert seen = newest[t] "update stage missed the newest record";
    end;

    if stage3.kind = COMPLETION then
      if state[t] = OUTSTANDING then
        if stage3.bytes != seen.remaining then
          -- byte count event, record unchanged
        elsif stage3.payload = stage3.bytes then
          retire(t);
          state[t] := FREE;
          drop_record(t);
          free_push(t);
        else
          next := seen;
          next.remaining := stage3.bytes - stage3.payload;
          newest[t] := next;
          stage3.writes := true;
          stage3.result := next;
        end;
      end;
    else
      if state[t] = OUTSTANDING & !untimed[t] then
        if passed(seen.high * SLOTS + slot[t]) then
          assert passed(newest[t].high * SLOTS + slot[t]) "expiry before the deadline";
          retire(t);
          state[t] := QUARANTINED;
          next := seen;
          next.high := (seen.high + QUARANTINE) % (TICKS / SLOTS);
          newest[t] := next;
          stage3.writes := true;
          stage3.result := next;
        end;
      elsif state[t] = QUARANTINED then
        if passed(seen.high * SLOTS + slot[t]) then
          state[t] := FREE;
          drop_record(t);
          free_push(t);
        end;
      end;
    end;
  end;
end;

procedure grant_write(entry: write_entry; read_valid: boolean; read_bank: bank_id);
var b: bank_id;
begin
  if read_valid then
    b := 1 - read_bank;
  elsif isundefined(copy[entry.tag]) then
    b := 0;
  else
    b := 1 - copy[entry.tag];
  end;
  write_port.valid := true;
  write_port.tag := entry.tag;
  write_port.bank := b;
  write_port.data := entry.data;
  copy[entry.tag] := b;
end;

-- The clear arbiter's decision, taken from the flops in the cycle of the write
function may_clear(c: slot_index; i: tag_index): boolean;
begin
  return wheel[c][i]
       & (state[i] = FREE
          | (state[i] = OUTSTANDING | state[i] = QUARANTINED) & (untimed[i] | slot[i] != c));
end;

function scanner_idle(): boolean;
begin
  return !(exists t: tag_index do check_request[t] end)
       & !(stage1.valid & stage1.kind = CHECK)
       & !(stage2.valid & stage2.kind = CHECK)
       & !(stage3.valid & stage3.kind = CHECK)
       & !(stage4.valid & stage4.kind = CHECK)
       & !expiry_update.valid;
end;

startstate
begin
  phase := 0;
  tick := 0;
  for t: tag_index do
    state[t] := FREE;
    undefine slot[t];
    undefine copy[t];
    undefine untimed[t];
    free_order[t] := t;
    undefine pending_order[t];
    check_request[t] := false;
    undefine newest[t];
    live[t] := false;
    for b: bank_id do
      undefine banks[b][t];
    end;
    for s: slot_index do
      wheel[s][t] := false;
    end;
  end;
  free_count := TAGS;
  pending_count := 0;
  for i := 0 to QUEUE - 1 do
    clear_entry(queue[i]);
  end;
  queue_count := 0;
  clear_entry(write_port);
  clear_entry(expiry_update);
  undefine insert;
  insert.valid := false;
  undefine allocator;
  allocator.valid := false;
  clear_op(header);
  clear_op(stage1);
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  clear_op(stage5);
end;

-- Reads of tag 0 are 2 bytes long and those of tag 1 one byte, to fit the run in five minutes.
function read_length(t: tag_index): byte_count;
begin
  return MAX_BYTES - t % MAX_BYTES;
end;

-- One core cycle. The arguments are the inputs of this cycle: a header at the port,
-- and at a clk_half edge a lookup answer, a tag hand-out and a tick.
procedure core_cycle(arriving: header_choice; answer: answer_choice; hand_out: boolean;
                     tick_now: boolean);
  var read: pipe_op;
  var read_valid: boolean;
  var read_bank: bank_id;
  var granted: write_entry;
  var t: tag_index;
  var s: slot_index;
  var done: boolean;
  begin
    -- stage 1: read grant, completion first, then an expiry check
    -- A check waits while another is in stages 2 to 4, so that its expiry update finds the
    -- register empty.
    move_op(read, stage1);
    if !read.valid & queue_count <= 1 & !expiry_update.valid
       & !(stage2.valid & stage2.kind = CHECK) & !(stage3.valid & stage3.kind = CHECK)
       & !(stage4.valid & stage4.kind = CHECK) then
      done := false;
      for i: tag_index do
        if !done & check_request[i] then
          check_request[i] := false;
          read.valid := true;
          read.kind := CHECK;
          read.tag := i;
          done := true;
        end;
      end;
    end;
    read_valid := read.valid;
    -- a free tag's copy flop is a don't-care
    if read_valid then
      if isundefined(copy[read.tag]) then
        read_bank := 0;
      else
        read_bank := copy[read.tag];
      end;
      read.bank := read_bank;
      read.snooped := false;
    else
      undefine read_bank;
    end;

    -- stage 2: SRAM access, alongside the write granted last cycle
    if stage2.valid & !stage2.snooped then
      copy_record(stage2.data, banks[stage2.bank][stage2.tag]);
    end;

    -- stage 3
    update_stage();

    if write_port.valid then
      banks[write_port.bank][write_port.tag] := write_port.data;
      undefine banks[1 - write_port.bank][write_port.tag];
    end;
    clear_entry(write_port);

    -- write grant: write-back, allocation, expiry update
    clear_entry(granted);
    if queue_count > 0 then
      granted := queue[0];
      queue_count := queue_count - 1;
      for i := 0 to QUEUE - 1 do
        if i < queue_count then
          queue[i] := queue[i + 1];
        else
          clear_entry(queue[i]);
        end;
      end;
      grant_write(granted, read_valid, read_bank);
    elsif allocator.valid then
      t := allocator.tag;
      assert state[t] = PENDING "allocation of a tag that is not pending";
      granted.valid := true;
      granted.tag := t;
      granted.bank := 0;
      granted.data.remaining := allocator.length;
      if allocator.timeout = 0 then
        untimed[t] := true;
        undefine slot[t];
        granted.data.high := 0;
      else
        untimed[t] := false;
        slot[t] := (tick + allocator.timeout) % SLOTS;
        granted.data.high := ((tick + allocator.timeout) % TICKS) / SLOTS;
        assert !insert.valid "wheel insert overrun";
        insert.valid := true;
        insert.tag := t;
        insert.slot := slot[t];
      end;
      state[t] := OUTSTANDING;
      live[t] := true;
      newest[t] := granted.data;
      grant_write(granted, read_valid, read_bank);
      undefine allocator;
      allocator.valid := false;
    elsif expiry_update.valid then
      granted := expiry_update;
      grant_write(granted, read_valid, read_bank);
      clear_entry(expiry_update);
    end;

    -- The write lands in the other bank after the read, so both reads in flight take its data.
    if SNOOP_WRITES & granted.valid then
      if read.valid & read.tag = granted.tag then
        read.data := granted.data;
        read.snooped := true;
      end;
      if stage2.valid & stage2.tag = granted.tag then
        stage2.data := granted.data;
      end;
    end;

    -- stage 4: queue the write-back or hold the expiry update, both after this cycle's grant
    if stage4.valid & stage4.kind = COMPLETION & stage4.writes then
      assert queue_count < QUEUE "write queue overflow";
      queue[queue_count].valid := true;
      queue[queue_count].tag := stage4.tag;
      queue[queue_count].data := stage4.result;
      queue[queue_count].bank := 0;
      queue_count := queue_count + 1;
    end;
    if stage4.valid & stage4.kind = CHECK & stage4.writes then
      assert !expiry_update.valid "expiry update register overrun";
      expiry_update.valid := true;
      expiry_update.tag := stage4.tag;
      expiry_update.bank := 0;
      expiry_update.data := stage4.result;
    end;

    -- advance the pipeline
    move_op(stage5, stage4);
    if stage3.valid & stage3.writes then
      clear_op(stage4);
      stage4.valid := true;
      stage4.kind := stage3.kind;
      stage4.tag := stage3.tag;
      stage4.writes := true;
      stage4.result := stage3.result;
    else
      clear_op(stage4);
    end;
    move_op(stage3, stage2);
    undefine stage3.snooped;
    move_op(stage2, read);
    move_op(stage1, header);
    if arriving != 0 then
      header.valid := true;
      header.kind := COMPLETION;
      header.tag := (arriving - 1) / 3;
      header.bytes := ((arriving - 1) % 3 + 1) / 2 + 1;
      header.payload := ((arriving - 1) % 3) / 2 + 1;
      undefine header.bank;
      undefine header.data;
      undefine header.snooped;
      undefine header.writes;
      undefine header.result;
    else
      clear_op(header);
    end;

    -- tick and scan of the new slot, before this edge's wheel write, which the read does not see
    -- The scan of the old slot is over, so no tag of it may still be behind its deadline.
    if tick_now then
      for i: tag_index do
        if (state[i] = OUTSTANDING | state[i] = QUARANTINED) & !untimed[i] & slot[i] = tick % SLOTS then
          assert !passed(newest[i].high * SLOTS + slot[i]) "tag left behind its deadline";
        end;
      end;
      tick := (tick + 1) % TICKS;
      s := tick % SLOTS;
      for i: tag_index do
        if wheel[s][i] | SCAN_BYPASS & insert.valid & insert.tag = i & insert.slot = s then
          if (state[i] = OUTSTANDING | state[i] = QUARANTINED) & !untimed[i] & slot[i] = s then
            check_request[i] := true;
          end;
        end;
      end;
    end;

    -- clk_half edge: wheel write, hand-out, lookup answer
    if phase = 1 then
      if insert.valid then
        wheel[insert.slot][insert.tag] := true;
        undefine insert;
        insert.valid := false;
      else
        -- clears take every edge without an insert, decided from this cycle's flops
        done := false;
        for c: slot_index do
          for i: tag_index do
            if !done & may_clear(c, i) then
              wheel[c][i] := false;
              done := true;
            end;
          end;
        end;
      end;

      if answer != 0 then
        assert !allocator.valid "lookup answer with the allocation still waiting";
        t := pending_order[0];
        pending_count := pending_count - 1;
        for i := 0 to TAGS - 1 do
          if i < pending_count then
            pending_order[i] := pending_order[i + 1];
          else
            undefine pending_order[i];
          end;
        end;
        allocator.valid := true;
        allocator.tag := t;
        allocator.length := read_length(t);
        allocator.timeout := answer % 3;
      end;

      if hand_out then
        t := free_order[0];
        assert state[t] = FREE "hand-out of a tag that is not free";
        free_count := free_count - 1;
        for i := 0 to TAGS - 1 do
          if i < free_count then
            free_order[i] := free_order[i + 1];
          else
            undefine free_order[i];
          end;
        end;
        state[t] := PENDING;
        pending_order[pending_count] := t;
        pending_count := pending_count + 1;
      end;
    end;

    phase := 1 - phase;
  end;

-- Headers are sent only to tags in use, and a one-byte read gets only (1, 1), to fit the
-- run in five minutes. A header for a free tag is unexpected whenever it reaches stage 3,
-- since a tag needs more than three cycles to become outstanding.
function header_allowed(arriving: header_choice): boolean;
begin
  return arriving = 0
       | !header.valid & state[(arriving - 1) / 3] != FREE
         & (read_length((arriving - 1) / 3) = 2 | (arriving - 1) % 3 = 0);
end;

ruleset arriving: header_choice do
  rule "core cycle"
    phase = 0 & header_allowed(arriving)
  ==>
  begin
    core_cycle(arriving, 0, false, false);
  end;
endruleset;

-- A tick needs an idle scanner and a tag in use. Ticks are long against a scan, and with
-- every tag free the tick count only shifts all later deadlines.
ruleset arriving: header_choice; answer: answer_choice; hand_out: boolean; tick_now: boolean do
  rule "core cycle with clk_half edge"
    phase = 1 & header_allowed(arriving)
    & (answer != 0 -> pending_count > 0)
    & (hand_out -> free_count > 0 & (pending_count = 0 | answer != 0))
    & (tick_now -> scanner_idle() & exists t: tag_index do state[t] != FREE end)
  ==>
  begin
    core_cycle(arriving, answer, hand_out, tick_now);
  end;
endruleset;

-- checks

invariant "outstanding tag has its wheel bit"
  forall t: tag_index do
    (state[t] = OUTSTANDING | state[t] = QUARANTINED) & !untimed[t]
    & !(insert.valid & insert.tag = t)
    -> wheel[slot[t]][t]
  end;

invariant "current copy holds the newest record"
  forall t: tag_index do
    state[t] = OUTSTANDING | state[t] = QUARANTINED
    -> (write_port.valid & write_port.tag = t)
     | (exists i: 0 .. QUEUE - 1 do i < queue_count & queue[i].tag = t end)
     | (expiry_update.valid & expiry_update.tag = t)
     | (stage4.valid & stage4.tag = t)
     | (stage5.valid & stage5.tag = t & stage5.kind = COMPLETION)
     | !isundefined(banks[copy[t]][t].remaining) & banks[copy[t]][t] = newest[t]
  end;

invariant "live means outstanding"
  forall t: tag_index do
    live[t] = (state[t] = OUTSTANDING)
  end;
