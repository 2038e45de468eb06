-- Message-level model of one host's tags, lookups and completions

const
  TAGS: 2;
  CREDITS: 2;
  DESCRIPTORS: 2;
  ANSWER_SLOTS: 2;
  EVENT_SLOTS: 2;
  HOST_RESETS: 1;
  MAX_BYTES: 2;
  READS: 4;

type
  tag_index: 0 .. TAGS - 1;
  header_tag: 0 .. TAGS;
  tag_state: enum { FREE, PENDING, OUTSTANDING, QUARANTINED };
  generation_count: 0 .. 3;
  epoch_count: 0 .. 3;
  read_id: 0 .. READS - 1;
  byte_count: 1 .. MAX_BYTES;
  remaining_count: 0 .. MAX_BYTES;

  tag_record: record
    read: read_id;
    length: byte_count;
    remaining: byte_count;
    untimed: boolean;
  end;

  descriptor: record
    index: tag_index;
    read: read_id;
    length: byte_count;
  end;

  lookup: record
    epoch: epoch_count;
    index: tag_index;
    read: read_id;
  end;

  answer: record
    epoch: epoch_count;
    index: tag_index;
    read: read_id;
    untimed: boolean;
  end;

var
  state: array [tag_index] of tag_state;
  generation: array [tag_index] of generation_count;
  records: array [tag_index] of tag_record;
  free_order: array [0 .. TAGS - 1] of tag_index;
  free_count: 0 .. TAGS;

  epoch: epoch_count;
  credits: 0 .. CREDITS;
  held: array [0 .. DESCRIPTORS - 1] of descriptor;
  held_count: 0 .. DESCRIPTORS;

  -- top side of the lookup
  buffer: array [0 .. CREDITS - 1] of lookup;
  buffer_count: 0 .. CREDITS;
  credits_returning: 0 .. CREDITS;
  answers: array [0 .. ANSWER_SLOTS - 1] of answer;
  answer_count: 0 .. ANSWER_SLOTS;

  events_queued: 0 .. EVENT_SLOTS;
  resets_left: 0 .. HOST_RESETS;
  next_read: read_id;

  -- reference: what the host knows about each tag
  owner: array [tag_index] of read_id;
  owner_generation: array [tag_index] of generation_count;
  live: array [tag_index] of boolean;

-- functions and procedures

procedure retire(t: tag_index);
begin
  assert live[t] "tag retired twice";
  live[t] := false;
end;

procedure free_push(t: tag_index);
begin
  assert free_count < TAGS "free order overflow";
  free_order[free_count] := t;
  free_count := free_count + 1;
end;

procedure raise_event(must_keep: boolean);
begin
  if events_queued < EVENT_SLOTS then
    events_queued := events_queued + 1;
  else
    assert !must_keep "expiry event lost";
  end;
end;

procedure deliver(t: tag_index; bytes: byte_count; payload: remaining_count; last: boolean);
begin
  assert state[t] = OUTSTANDING "context for a tag that is not outstanding";
  assert live[t] "context for a retired tag";
  assert records[t].read = owner[t] "context carries another read's record";
  assert generation[t] = owner_generation[t] "context carries a stale generation";
  assert !last | payload = 0 | bytes <= records[t].length "offset below zero";
  assert payload <= bytes "payload beyond the byte count";
end;

procedure clear_record(t: tag_index);
begin
  undefine records[t];
  undefine owner[t];
  undefine owner_generation[t];
end;

procedure host_reset_state();
begin
  for t: tag_index do
    state[t] := FREE;
    generation[t] := 0;
    live[t] := false;
    clear_record(t);
    free_order[t] := t;
  end;
  free_count := TAGS;
  undefine held;
  held_count := 0;
  events_queued := 0;
end;

startstate
begin
  host_reset_state();
  epoch := 0;
  credits := CREDITS;
  undefine buffer;
  buffer_count := 0;
  credits_returning := 0;
  undefine answers;
  answer_count := 0;
  resets_left := HOST_RESETS;
  next_read := 0;
end;

-- tag request and hand-out

ruleset length: byte_count do
  rule "hand out"
    free_count > 0 & credits > 0 & held_count < DESCRIPTORS
  ==>
  var t: tag_index;
  begin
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

    generation[t] := (generation[t] + 1) % 4;
    state[t] := PENDING;
    owner[t] := next_read;
    owner_generation[t] := generation[t];
    live[t] := true;

    assert buffer_count < CREDITS "lookup buffer overflow";
    credits := credits - 1;
    buffer[buffer_count].epoch := epoch;
    buffer[buffer_count].index := t;
    buffer[buffer_count].read := next_read;
    buffer_count := buffer_count + 1;

    held[held_count].index := t;
    held[held_count].read := next_read;
    held[held_count].length := length;
    held_count := held_count + 1;

    next_read := (next_read + 1) % READS;
  end;
endruleset;

-- function table: take a lookup, return its credit, answer in order

ruleset untimed: boolean do
  rule "table takes lookup"
    buffer_count > 0 & answer_count < ANSWER_SLOTS
  ==>
  begin
    answers[answer_count].epoch := buffer[0].epoch;
    answers[answer_count].index := buffer[0].index;
    answers[answer_count].read := buffer[0].read;
    answers[answer_count].untimed := untimed;
    answer_count := answer_count + 1;
    buffer_count := buffer_count - 1;
    for i := 0 to CREDITS - 1 do
      if i < buffer_count then
        buffer[i] := buffer[i + 1];
      else
        undefine buffer[i];
      end;
    end;
    credits_returning := credits_returning + 1;
  end;
endruleset;

rule "credit arrives"
  credits_returning > 0
==>
begin
  assert credits < CREDITS "credit beyond the buffer size";
  credits := credits + 1;
  credits_returning := credits_returning - 1;
end;

rule "answer arrives"
  answer_count > 0
==>
var reply: answer;
var t: tag_index;
begin
  reply := answers[0];
  answer_count := answer_count - 1;
  for i := 0 to ANSWER_SLOTS - 1 do
    if i < answer_count then
      answers[i] := answers[i + 1];
    else
      undefine answers[i];
    end;
  end;
  t := reply.index;

  -- dropped: old epoch or tag not pending
  if reply.epoch = epoch & state[t] = PENDING then
    assert held_count > 0 "answer with no descriptor held";
    assert held[0].index = t "answer applied to another tag's descriptor";
    assert reply.read = owner[t] "answer applied to another request";
    assert held[0].read = owner[t] "descriptor of another request";

    records[t].read := held[0].read;
    records[t].length := held[0].length;
    records[t].remaining := held[0].length;
    records[t].untimed := reply.untimed;
    state[t] := OUTSTANDING;

    held_count := held_count - 1;
    for i := 0 to DESCRIPTORS - 1 do
      if i < held_count then
        held[i] := held[i + 1];
      else
        undefine held[i];
      end;
    end;
  end;
end;

-- completion headers, classified in the order of the interface table

ruleset header: header_tag; bytes: byte_count; payload: byte_count; successful: boolean do
  rule "completion"
    payload <= bytes
  ==>
  var t: tag_index;
  begin
    if header = TAGS then
      raise_event(false);
    else
      t := header;
      if state[t] = FREE | state[t] = PENDING then
        raise_event(false);
      elsif state[t] = QUARANTINED then
        raise_event(false);
      elsif !successful then
        deliver(t, bytes, 0, true);
        raise_event(false);
        retire(t);
        state[t] := FREE;
        clear_record(t);
        free_push(t);
      elsif bytes != records[t].remaining then
        raise_event(false);
      elsif payload = bytes then
        deliver(t, bytes, payload, true);
        retire(t);
        state[t] := FREE;
        clear_record(t);
        free_push(t);
      else
        deliver(t, bytes, payload, false);
        records[t].remaining := bytes - payload;
      end;
    end;
  end;
endruleset;

-- expiry and quarantine

ruleset t: tag_index do
  rule "expiry"
    state[t] = OUTSTANDING & !records[t].untimed & events_queued + 2 <= EVENT_SLOTS
  ==>
  begin
    retire(t);
    raise_event(true);
    state[t] := QUARANTINED;
  end;

  rule "quarantine ends"
    state[t] = QUARANTINED
  ==>
  begin
    assert !live[t] "quarantined tag still live";
    state[t] := FREE;
    clear_record(t);
    free_push(t);
  end;
endruleset;

rule "top takes event"
  events_queued > 0
==>
begin
  events_queued := events_queued - 1;
end;

-- host reset: tags, descriptors and queued events dropped, credits kept

rule "host reset"
  resets_left > 0
==>
begin
  host_reset_state();
  epoch := (epoch + 1) % 4;
  resets_left := resets_left - 1;
end;

-- checks

invariant "credits are conserved"
  credits + buffer_count + credits_returning = CREDITS;

invariant "free order holds the free tags"
  forall t: tag_index do
    (state[t] = FREE) = (exists i: 0 .. TAGS - 1 do i < free_count & free_order[i] = t end)
  end;

invariant "pending tags hold a descriptor"
  forall t: tag_index do
    state[t] = PENDING -> exists i: 0 .. DESCRIPTORS - 1 do i < held_count & held[i].index = t end
  end;

invariant "live means pending or outstanding"
  forall t: tag_index do
    live[t] = (state[t] = PENDING | state[t] = OUTSTANDING)
  end;

ruleset t: tag_index do
  liveness "pending tag becomes outstanding"
    state[t] != PENDING;

  liveness "outstanding tag retires"
    state[t] != OUTSTANDING;
endruleset;

liveness "a tag can be handed out"
  free_count > 0 & credits > 0 & held_count < DESCRIPTORS;
