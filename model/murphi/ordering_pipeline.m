-- ----------------------------------------------------------------------------
-- ordering_pipeline.m  Cycle model of S2 to R4 and the emit queue
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  COUNTERS:      3;
  WAYS:          2;
  BEATS:         4;
  RETIRE_DEPTH:  2;
  BANK_STAGES:   4;
  EMIT_DEPTH:    3;
  VALUES:        4;
  STARVE_LIMIT:  2;
  WAIT_BOUND:    2;
  OPERANDS:      1;

type
  counter_t:      0..COUNTERS-1;
  bank_t:         0..1;
  way_t:          0..WAYS-1;
  way_choice_t:   0..WAYS;
  beat_t:         0..BEATS-1;
  beat_count_t:   0..BEATS;
  value_t:        0..VALUES-1;
  retire_index_t: 0..RETIRE_DEPTH-1;
  retire_count_t: 0..RETIRE_DEPTH;
  stage_t:        1..BANK_STAGES;
  emit_count_t:   0..EMIT_DEPTH;

  opcode_t: enum { op_add, op_xor };
  kind_t:   enum { kind_event, kind_config };
  status_t: enum { st_arrived, st_merged, st_retired, st_responded };
  item_t:   enum { item_base, item_ack };

  log_record_t: record
    beat:   beat_t;
    prefix: value_t;
  end;

  log_t: record
    count: beat_count_t;
    entry: array [beat_t] of log_record_t;
  end;

  way_entry_t: record
    valid:   boolean;
    counter: counter_t;
    opcode:  opcode_t;
    slot:    value_t;
    log:     log_t;
  end;

  s3_t: record
    valid:  boolean;
    beat:   beat_t;
    way:    way_t;
    alloc:  boolean;
    bypass: boolean;
    slot:   value_t;
  end;

  retire_entry_t: record
    counter: counter_t;
    opcode:  opcode_t;
    slot:    value_t;
    log:     log_t;
    passed:  0..STARVE_LIMIT;
    wait:    0..WAIT_BOUND;
  end;

  stage_entry_t: record
    valid:   boolean;
    counter: counter_t;
    opcode:  opcode_t;
    base:    value_t;
    result:  value_t;
    log:     log_t;
  end;

  emit_entry_t: record
    item:   item_t;
    opcode: opcode_t;
    base:   value_t;
    log:    log_t;
    beat:   beat_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- beat history
  arrived:         beat_count_t;
  beat_kind:       array [beat_t] of kind_t;
  beat_counter:    array [beat_t] of counter_t;
  beat_opcode:     array [beat_t] of opcode_t;
  beat_operand:    array [beat_t] of value_t;
  beat_status:     array [beat_t] of status_t;
  beat_expected:   array [beat_t] of value_t;
  beat_sequence:   array [beat_t] of beat_t;

  -- S2, S3 and the table
  s2_valid:        boolean;
  s2_beat:         beat_t;
  s3:              s3_t;
  last_result:     value_t;
  way:             array [way_t] of way_entry_t;
  lru:             way_t;

  -- counter store
  retire_count:    retire_count_t;
  retire_queue:    array [retire_index_t] of retire_entry_t;
  stage:           array [stage_t] of stage_entry_t;
  bank:            array [counter_t] of value_t;

  -- emit queue, walked in place by the builder
  emit_count:      emit_count_t;
  emit_queue:      array [0..EMIT_DEPTH-1] of emit_entry_t;
  walk_index:      beat_count_t;

  -- reference
  reference:       array [counter_t] of value_t;
  retired:         array [counter_t] of beat_count_t;
  responded:       array [counter_t] of beat_count_t;

-- ============================================================================
-- Operations
-- ============================================================================

function apply(opcode: opcode_t; a: value_t; b: value_t): value_t;
begin
  if opcode = op_add then
    return (a + b) % VALUES;
  else
    return a ^ b;
  endif;
end;

-- Counters 0 and 1 share bank 0, counter 2 has bank 1 to itself
function bank_of(k: counter_t): bank_t;
begin
  if k = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function in_flight(): 0..BANK_STAGES;
var n: 0..BANK_STAGES;
begin
  n := 0;
  for d: stage_t do
    if stage[d].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function clear_log(): log_t;
var log: log_t;
begin
  undefine log;
  log.count := 0;
  return log;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure reset_all();
begin
  arrived := 0;
  undefine beat_kind;
  undefine beat_counter;
  undefine beat_opcode;
  undefine beat_operand;
  undefine beat_status;
  undefine beat_expected;
  undefine beat_sequence;

  s2_valid := false;
  undefine s2_beat;
  undefine s3;
  s3.valid := false;
  undefine last_result;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  endfor;
  lru := 0;

  retire_count := 0;
  undefine retire_queue;
  for d: stage_t do
    undefine stage[d];
    stage[d].valid := false;
  endfor;

  emit_count := 0;
  undefine emit_queue;
  walk_index := 0;

  for k: counter_t do
    bank[k] := 0;
    reference[k] := 0;
    retired[k] := 0;
    responded[k] := 0;
  endfor;
end;

startstate "reset"
begin
  reset_all();
end;

-- ============================================================================
-- Checks at retirement and at egress
-- ============================================================================

procedure check_retire(e: retire_entry_t; base: value_t);
var
  k: counter_t;
  b: beat_t;
begin
  k := e.counter;
  assert base = reference[k] "base is not the counter before this update";
  for i: beat_t do
    if i < e.log.count then
      b := e.log.entry[i].beat;
      assert beat_status[b] = st_merged "retire of an event not merged";
      assert beat_counter[b] = k & beat_opcode[b] = e.opcode "record tag differs from entry";
      for x: beat_t do
        if x < b & beat_kind[x] = kind_event & beat_counter[x] = k then
          assert beat_status[x] = st_retired | beat_status[x] = st_responded
            "updates of one counter retire out of arrival order";
        endif;
      endfor;
      beat_expected[b] := reference[k];
      beat_sequence[b] := retired[k];
      beat_status[b] := st_retired;
      reference[k] := apply(e.opcode, reference[k], beat_operand[b]);
      retired[k] := retired[k] + 1;
    endif;
  endfor;
  assert apply(e.opcode, base, e.slot) = reference[k] "slot total differs from its records";
end;

procedure respond(b: beat_t; value: value_t);
var
  k: counter_t;
begin
  switch beat_status[b]
  case st_retired:
  case st_responded:
    error "second response for one beat";
  else
    error "response for a beat that has not retired";
  endswitch;

  if beat_kind[b] = kind_event then
    k := beat_counter[b];
    assert value = beat_expected[b] "response value is not the counter before the event";
    assert beat_sequence[b] = responded[k] "responses of one counter leave out of retirement order";
    responded[k] := responded[k] + 1;
  endif;

  for x: beat_t do
    if x < b & beat_kind[x] = kind_config then
      assert beat_status[x] = st_responded "response overtakes an earlier acknowledgement";
    endif;
    if beat_kind[b] = kind_config & x < arrived & x != b then
      if x < b then
        assert beat_status[x] = st_responded "acknowledgement overtakes an earlier response";
      else
        assert beat_status[x] != st_responded "acknowledgement behind a later response";
      endif;
    endif;
  endfor;

  beat_status[b] := st_responded;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

-- Every stage works from the state at the start of the cycle. The order of
-- the steps below only matters where one stage hands a value to the next in
-- the same cycle (the S3 write ahead of a close, a pop ahead of a push).
procedure clock(take: boolean; kind: kind_t; k: counter_t; o: opcode_t;
                v: value_t; drain: boolean; age: way_choice_t);
var
  -- S2 decision
  stall:        boolean;
  close:        way_choice_t;
  target:       way_t;
  next_s3:      s3_t;
  hit:          way_choice_t;
  free:         way_choice_t;
  e:            beat_t;
  s2_done:      boolean;
  ack:          boolean;
  -- counter store
  rq_start:     retire_count_t;
  credit:       boolean;
  written:      array [bank_t] of boolean;
  cancel:       boolean;
  issue:        0..RETIRE_DEPTH;
  forward:      boolean;
  base:         value_t;
  blocked_bank: bank_t;
  blocking:     boolean;
  forwardable:  boolean;
  chosen:       retire_entry_t;
  leaving:      stage_entry_t;
  n:            beat_count_t;
  closed:       retire_entry_t;
begin
  rq_start := retire_count;
  undefine next_s3;
  next_s3.valid := false;
  close := WAYS;
  stall := false;
  s2_done := false;
  ack := false;

  -- S2 lookup, close and allocate
  if s2_valid & beat_kind[s2_beat] = kind_event then
    e := s2_beat;
    hit := WAYS;
    free := WAYS;
    for w: way_t do
      if way[w].valid & way[w].counter = beat_counter[e] then
        assert hit = WAYS "two open entries of one counter";
        hit := w;
      endif;
      if !way[w].valid & free = WAYS then
        free := w;
      endif;
    endfor;

    if hit != WAYS & way[hit].opcode = beat_opcode[e] & age = hit
       & rq_start < RETIRE_DEPTH then
      -- Aged in the cycle of a hit, so the event allocates in its place
      close := hit;
      target := hit;
      next_s3.alloc := true;
    elsif hit != WAYS & way[hit].opcode = beat_opcode[e] then
      target := hit;
      next_s3.alloc := false;
      next_s3.bypass := s3.valid
                        & beat_counter[s3.beat] = beat_counter[e]
                        & beat_opcode[s3.beat] = beat_opcode[e];
      if next_s3.bypass then
        assert s3.way = hit "bypass names another way";
      else
        next_s3.slot := way[hit].slot;
      endif;
      if age != WAYS & age != hit & rq_start < RETIRE_DEPTH then
        if way[age].valid then
          close := age;
        endif;
      endif;
    elsif hit != WAYS then
      if rq_start < RETIRE_DEPTH then
        close := hit;
        target := hit;
        next_s3.alloc := true;
      else
        stall := true;
      endif;
    elsif free != WAYS then
      target := free;
      next_s3.alloc := true;
      if age != WAYS & rq_start < RETIRE_DEPTH then
        if way[age].valid then
          close := age;
        endif;
      endif;
    else
      if rq_start < RETIRE_DEPTH then
        if age != WAYS then
          close := age;
        else
          close := lru;
        endif;
        target := close;
        next_s3.alloc := true;
      else
        stall := true;
      endif;
    endif;

    if !stall then
      next_s3.valid := true;
      next_s3.beat := e;
      next_s3.way := target;
      if next_s3.alloc then
        next_s3.bypass := false;
        undefine next_s3.slot;
      endif;
      s2_done := true;
    endif;

  elsif s2_valid then
    -- Configuration barrier: close one entry a cycle, then wait for empty
    for w: way_t do
      if close = WAYS & way[w].valid & rq_start < RETIRE_DEPTH then
        close := w;
      endif;
    endfor;
    if close = WAYS
       & forall w: way_t do !way[w].valid endforall
       & !s3.valid & retire_count = 0 & in_flight() = 0
       & emit_count < EMIT_DEPTH then
      ack := true;
      s2_done := true;
    endif;

  else
    -- Age close with S2 empty
    if age != WAYS & rq_start < RETIRE_DEPTH then
      if way[age].valid then
        close := age;
      endif;
    endif;
  endif;

  -- S3 combine, into the slot that S2 read or the bypassed last result
  if s3.valid then
    e := s3.beat;
    assert way[s3.way].valid "slot write to a free way";
    assert way[s3.way].counter = beat_counter[e] & way[s3.way].opcode = beat_opcode[e]
      "slot write to an entry of another tag";
    assert beat_status[e] = st_arrived "event merged twice";
    n := way[s3.way].log.count;
    way[s3.way].log.entry[n].beat := e;
    if s3.alloc then
      way[s3.way].log.entry[n].prefix := 0;
      last_result := beat_operand[e];
    elsif s3.bypass then
      way[s3.way].log.entry[n].prefix := last_result;
      last_result := apply(beat_opcode[e], last_result, beat_operand[e]);
    else
      way[s3.way].log.entry[n].prefix := s3.slot;
      last_result := apply(beat_opcode[e], s3.slot, beat_operand[e]);
    endif;
    way[s3.way].slot := last_result;
    way[s3.way].log.count := n + 1;
    beat_status[e] := st_merged;
  endif;
  if !(next_s3.valid & next_s3.bypass) then
    undefine last_result;
  endif;

  -- Scheduler: oldest entry whose bank is free, or that forwards
  for b: bank_t do
    written[b] := false;
  endfor;
  cancel := false;
  if stage[BANK_STAGES].valid then
    for d: 1..BANK_STAGES-1 do
      if stage[d].valid & stage[d].counter = stage[BANK_STAGES].counter then
        cancel := true;
      endif;
    endfor;
    if !cancel then
      written[bank_of(stage[BANK_STAGES].counter)] := true;
    endif;
  endif;

  credit := emit_count + in_flight() < EMIT_DEPTH;
  blocking := false;
  if retire_count > 0 then
    blocking := retire_queue[0].passed >= STARVE_LIMIT;
    blocked_bank := bank_of(retire_queue[0].counter);
  endif;

  issue := RETIRE_DEPTH;
  if credit then
    for i: retire_index_t do
      if issue = RETIRE_DEPTH & i < retire_count then
        forwardable := exists d: stage_t do
                         stage[d].valid & stage[d].counter = retire_queue[i].counter
                       endexists;
        if (forwardable | !written[bank_of(retire_queue[i].counter)])
           & !(i > 0 & blocking & bank_of(retire_queue[i].counter) = blocked_bank) then
          issue := i;
        endif;
      endif;
    endfor;
  endif;

  -- Waiting and passed-over counts for entries that had a credit
  if credit then
    for i: retire_index_t do
      if i < retire_count & i != issue then
        assert retire_queue[i].wait < WAIT_BOUND "retire-queue entry starved";
        retire_queue[i].wait := retire_queue[i].wait + 1;
      endif;
    endfor;
    if issue != RETIRE_DEPTH & issue > 0 & retire_queue[0].passed < STARVE_LIMIT then
      retire_queue[0].passed := retire_queue[0].passed + 1;
    endif;
  endif;

  -- Write-back and base to the emit queue, then the bank pipeline shifts
  leaving := stage[BANK_STAGES];
  for d := BANK_STAGES to 2 by -1 do
    stage[d] := stage[d-1];
  endfor;
  undefine stage[1];
  stage[1].valid := false;

  -- Issue, with the newest in-flight result forwarded as the base
  if issue != RETIRE_DEPTH then
    chosen := retire_queue[issue];
    forward := false;
    for d: 2..BANK_STAGES do
      if !forward & stage[d].valid & stage[d].counter = chosen.counter then
        forward := true;
        base := stage[d].result;
      endif;
    endfor;
    if !forward & leaving.valid & leaving.counter = chosen.counter then
      forward := true;
      base := leaving.result;
    endif;
    if !forward then
      assert !written[bank_of(chosen.counter)] "bank read in the cycle of its write-back";
      base := bank[chosen.counter];
    endif;

    check_retire(chosen, base);
    stage[1].valid := true;
    stage[1].counter := chosen.counter;
    stage[1].opcode := chosen.opcode;
    stage[1].base := base;
    stage[1].result := apply(chosen.opcode, base, chosen.slot);
    stage[1].log := chosen.log;

    for i: retire_index_t do
      if i >= issue & i < RETIRE_DEPTH-1 then
        retire_queue[i] := retire_queue[i+1];
      endif;
    endfor;
    undefine retire_queue[RETIRE_DEPTH-1];
    retire_count := retire_count - 1;
  endif;

  if leaving.valid & !cancel then
    bank[leaving.counter] := leaving.result;
  endif;

  -- Builder walks one record of the head entry a cycle
  if drain & emit_count > 0 then
    if emit_queue[0].item = item_ack then
      respond(emit_queue[0].beat, 0);
      walk_index := emit_queue[0].log.count;
    else
      respond(emit_queue[0].log.entry[walk_index].beat,
              apply(emit_queue[0].opcode, emit_queue[0].base,
                    emit_queue[0].log.entry[walk_index].prefix));
      walk_index := walk_index + 1;
    endif;
    if walk_index = emit_queue[0].log.count then
      for i: 0..EMIT_DEPTH-2 do
        emit_queue[i] := emit_queue[i+1];
      endfor;
      undefine emit_queue[EMIT_DEPTH-1];
      emit_count := emit_count - 1;
      walk_index := 0;
    endif;
  endif;

  if leaving.valid then
    assert emit_count < EMIT_DEPTH "base without an emit slot";
    undefine emit_queue[emit_count];
    emit_queue[emit_count].item := item_base;
    emit_queue[emit_count].opcode := leaving.opcode;
    emit_queue[emit_count].base := leaving.base;
    emit_queue[emit_count].log := leaving.log;
    emit_count := emit_count + 1;
  endif;

  if ack then
    assert emit_count < EMIT_DEPTH "acknowledgement without an emit slot";
    undefine emit_queue[emit_count];
    emit_queue[emit_count].item := item_ack;
    emit_queue[emit_count].log := clear_log();
    emit_queue[emit_count].beat := s2_beat;
    emit_count := emit_count + 1;
    beat_status[s2_beat] := st_retired;
  endif;

  -- Closed entry enters the retire queue after the S3 write of this cycle
  if close != WAYS then
    assert retire_count < RETIRE_DEPTH "retire queue overrun";
    undefine closed;
    closed.counter := way[close].counter;
    closed.opcode := way[close].opcode;
    closed.slot := way[close].slot;
    closed.log := way[close].log;
    closed.passed := 0;
    closed.wait := 0;
    retire_queue[retire_count] := closed;
    retire_count := retire_count + 1;
    undefine way[close];
    way[close].valid := false;
  endif;

  -- S2 allocation and replacement order
  if next_s3.valid then
    if next_s3.alloc then
      assert !way[next_s3.way].valid "allocation over an open entry";
      way[next_s3.way].valid := true;
      way[next_s3.way].counter := beat_counter[next_s3.beat];
      way[next_s3.way].opcode := beat_opcode[next_s3.beat];
      way[next_s3.way].log := clear_log();
    endif;
    lru := 1 - next_s3.way;
  endif;

  s3 := next_s3;

  -- Ingress into S2
  if s2_done then
    s2_valid := false;
    undefine s2_beat;
  endif;
  if take & !s2_valid & arrived < BEATS then
    beat_kind[arrived] := kind;
    beat_status[arrived] := st_arrived;
    if kind = kind_event then
      beat_counter[arrived] := k;
      beat_opcode[arrived] := o;
      beat_operand[arrived] := v;
    endif;
    s2_valid := true;
    s2_beat := arrived;
    arrived := arrived + 1;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- The emit queue drains or holds each cycle, so the host can stall for any
-- time. An age close can be taken on any open way in any cycle.
ruleset k: counter_t; o: opcode_t; v: 0..OPERANDS-1; drain: boolean; age: way_choice_t do
  rule "cycle with event"
    arrived < BEATS
    & (!drain | emit_count > 0)
    & (age = WAYS | way[age].valid)
  ==>
  begin
    clock(true, kind_event, k, o, 2 * v + 1, drain, age);
  end;
end;

ruleset drain: boolean; age: way_choice_t do
  rule "cycle with configuration"
    arrived < BEATS
    & (!drain | emit_count > 0)
    & (age = WAYS | way[age].valid)
  ==>
  begin
    clock(true, kind_config, 0, op_add, 0, drain, age);
  end;

  rule "idle cycle"
    (!drain | emit_count > 0)
    & (age = WAYS | way[age].valid)
  ==>
  begin
    clock(false, kind_event, 0, op_add, 0, drain, age);
  end;
end;

rule "all beats answered"
  arrived = BEATS & !s2_valid
  & forall b: beat_t do beat_status[b] = st_responded endforall
==>
var
  fold: value_t;
begin
  assert !s3.valid & retire_count = 0 & in_flight() = 0 & emit_count = 0
         & forall w: way_t do !way[w].valid endforall
         "pipeline not empty at end";

  for k: counter_t do
    fold := 0;
    for s: beat_t do
      for b: beat_t do
        if beat_kind[b] = kind_event & beat_counter[b] = k & beat_sequence[b] = s then
          fold := apply(beat_opcode[b], fold, beat_operand[b]);
        endif;
      endfor;
    endfor;
    assert bank[k] = fold "final counter is not the fold of all updates";
    assert responded[k] = retired[k] "events retired and answered differ";
  endfor;

  reset_all();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "one open entry per counter"
  forall x: way_t do forall y: way_t do
    (x != y & way[x].valid & way[y].valid) -> way[x].counter != way[y].counter
  endforall endforall;

invariant "emit credit covers bases in flight"
  emit_count + in_flight() <= EMIT_DEPTH;

invariant "bank holds the reference when no update is in flight"
  forall k: counter_t do
    (!exists d: stage_t do stage[d].valid & stage[d].counter = k endexists)
    -> bank[k] = reference[k]
  endforall;

-- From every state, some run answers every beat (no deadlock or livelock)
liveness "every beat can be answered"
  arrived = BEATS & forall b: beat_t do beat_status[b] = st_responded endforall;
