-- ----------------------------------------------------------------------------
-- ordering_messages.m  Message model of counter ordering and coalescing
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CONTEXTS:     2;
  WAYS:         2;
  BEATS:        4;
  RETIRE_DEPTH: 2;
  BANK_DEPTH:   2;
  EMIT_DEPTH:   2;
  VALUES:       4;

type
  context_t:     scalarset(CONTEXTS);
  way_t:         scalarset(WAYS);
  beat_t:        0..BEATS-1;
  beat_count_t:  0..BEATS;
  value_t:       0..VALUES-1;
  retire_count_t: 0..RETIRE_DEPTH;
  bank_count_t:  0..BANK_DEPTH;
  emit_count_t:  0..EMIT_DEPTH;

  opcode_t: enum { op_add, op_xor };
  kind_t:   enum { kind_event, kind_config };
  status_t: enum { st_arrived, st_merged, st_retired, st_responded };
  state_t:  enum { way_free, way_open, way_closed };
  item_t:   enum { item_base, item_ack };
  test_t:   enum { test_idle, test_running, test_ended };

  log_record_t: record
    beat:   beat_t;
    prefix: value_t;
  end;

  log_t: record
    count:  beat_count_t;
    entry:  array [beat_t] of log_record_t;
  end;

  way_entry_t: record
    state:   state_t;
    context: context_t;
    opcode:  opcode_t;
    slot:    value_t;
    pending: 0..1;
    log:     log_t;
  end;

  retire_entry_t: record
    opcode: opcode_t;
    slot:   value_t;
    log:    log_t;
  end;

  inflight_t: record
    opcode: opcode_t;
    base:   value_t;
    result: value_t;
    log:    log_t;
  end;

  emit_entry_t: record
    item:   item_t;
    opcode: opcode_t;
    base:   value_t;
    log:    log_t;
  end;

  write_t: record
    valid: boolean;
    way:   way_t;
    beat:  beat_t;
    alloc: boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- ingress head and beat history
  arrived:        beat_count_t;
  head_valid:     boolean;
  head:           beat_t;
  beat_kind:      array [beat_t] of kind_t;
  beat_context:   array [beat_t] of context_t;
  beat_opcode:    array [beat_t] of opcode_t;
  beat_operand:   array [beat_t] of value_t;
  beat_status:    array [beat_t] of status_t;
  beat_expected:  array [beat_t] of value_t;
  beat_sequence:  array [beat_t] of beat_t;

  -- in-flight table and combiner
  way:            array [way_t] of way_entry_t;
  close_order:    array [way_t] of 0..WAYS;
  barrier:        boolean;
  write:          write_t;

  -- counter store
  retire_count:   retire_count_t;
  retire_queue:   array [0..RETIRE_DEPTH-1] of retire_entry_t;
  bank_count:     bank_count_t;
  bank_pipe:      array [0..BANK_DEPTH-1] of inflight_t;
  counter:        value_t;

  -- response builder
  emit_count:     emit_count_t;
  emit_queue:     array [0..EMIT_DEPTH-1] of emit_entry_t;
  builder_busy:   boolean;
  builder:        emit_entry_t;
  builder_index:  beat_count_t;
  stage_full:     boolean;
  stage_beat:     beat_t;
  stage_value:    value_t;
  log_records:    beat_count_t;

  -- memory test
  mbist_request:  boolean;
  may_withdraw:   boolean;
  test_state:     test_t;

  -- reference
  reference:      value_t;
  retired:        beat_count_t;
  responded:      beat_count_t;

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

function closed_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if way[w].state = way_closed then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A close needs a retire-queue slot held for it, because the closed entry
-- cannot go back to taking hits while it waits.
function can_close(): boolean;
begin
  return closed_ways() + retire_count < RETIRE_DEPTH;
end;

procedure close_way(w: way_t);
begin
  assert way[w].state = way_open "close of an entry that is not open";
  way[w].state := way_closed;
  close_order[w] := closed_ways();
end;

-- The counter is checked against a fold of every update in retirement
-- order, rebuilt from the beat history and not from the running reference.
function fold_updates(): value_t;
var
  fold: value_t;
begin
  fold := 0;
  for s: beat_t do
    for b: beat_t do
      if b < arrived & beat_kind[b] = kind_event & beat_sequence[b] = s
         & s < retired then
        fold := apply(beat_opcode[b], fold, beat_operand[b]);
      endif;
    endfor;
  endfor;
  return fold;
end;

procedure clear_log(var log: log_t);
begin
  log.count := 0;
  for i: beat_t do
    undefine log.entry[i];
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure reset_all();
begin
  arrived := 0;
  head_valid := false;
  undefine head;
  undefine beat_kind;
  undefine beat_context;
  undefine beat_opcode;
  undefine beat_operand;
  undefine beat_status;
  undefine beat_expected;
  undefine beat_sequence;

  for w: way_t do
    undefine way[w];
    way[w].state := way_free;
    close_order[w] := 0;
  endfor;
  barrier := false;
  undefine write;
  write.valid := false;

  retire_count := 0;
  undefine retire_queue;
  bank_count := 0;
  undefine bank_pipe;
  counter := 0;

  emit_count := 0;
  undefine emit_queue;
  builder_busy := false;
  undefine builder;
  builder_index := 0;
  stage_full := false;
  undefine stage_beat;
  undefine stage_value;
  log_records := 0;

  mbist_request := false;
  undefine may_withdraw;
  test_state := test_idle;

  reference := 0;
  retired := 0;
  responded := 0;
end;

startstate "reset"
begin
  reset_all();
end;

-- ============================================================================
-- Ingress
-- ============================================================================

-- Operands are 1 and 3 only, because 0 is the identity of both opcodes and
-- 2 gives the same result under add and XOR in two bits.
ruleset c: context_t; o: opcode_t; v: 0..1 do
  rule "event arrives"
    arrived < BEATS & !head_valid & !mbist_request
  ==>
  begin
    beat_kind[arrived] := kind_event;
    beat_context[arrived] := c;
    beat_opcode[arrived] := o;
    beat_operand[arrived] := 2 * v + 1;
    beat_status[arrived] := st_arrived;
    head := arrived;
    head_valid := true;
    arrived := arrived + 1;
  end;
end;

rule "configuration arrives"
  arrived < BEATS & !head_valid & !mbist_request
==>
begin
  beat_kind[arrived] := kind_config;
  beat_status[arrived] := st_arrived;
  head := arrived;
  head_valid := true;
  arrived := arrived + 1;
end;

-- ============================================================================
-- In-flight table
-- ============================================================================

-- Hit and opcode change for the event at the head
rule "table takes event"
  head_valid & !write.valid & !barrier & beat_kind[head] = kind_event
  & exists w: way_t do
      way[w].state = way_open & way[w].context = beat_context[head]
    endexists
==>
var
  c: context_t;
  o: opcode_t;
  found: boolean;
  hit: way_t;
begin
  c := beat_context[head];
  o := beat_opcode[head];
  found := false;
  for w: way_t do
    if way[w].state = way_open & way[w].context = c then
      assert !found "two open entries of one context and counter";
      found := true;
      hit := w;
    endif;
  endfor;

  if way[hit].opcode = o then
    way[hit].pending := 1;
    write.valid := true;
    write.way := hit;
    write.beat := head;
    write.alloc := false;
    head_valid := false;
    undefine head;
  elsif can_close() then
    close_way(hit);
  endif;
end;

-- Plain miss into any free way
ruleset w: way_t do
  rule "table allocates"
    head_valid & !write.valid & !barrier & beat_kind[head] = kind_event
    & way[w].state = way_free
    & !exists x: way_t do
        way[x].state = way_open & way[x].context = beat_context[head]
      endexists
  ==>
  begin
    way[w].state := way_open;
    way[w].context := beat_context[head];
    way[w].opcode := beat_opcode[head];
    way[w].pending := 1;
    clear_log(way[w].log);
    write.valid := true;
    write.way := w;
    write.beat := head;
    write.alloc := true;
    head_valid := false;
    undefine head;
  end;
end;

-- Victim close when a miss finds no free way
ruleset w: way_t do
  rule "table closes victim"
    head_valid & !write.valid & !barrier & beat_kind[head] = kind_event
    & way[w].state = way_open & way[w].context != beat_context[head]
    & !exists x: way_t do way[x].state = way_free endexists
    & !exists x: way_t do
        way[x].state = way_open & way[x].context = beat_context[head]
      endexists
    & can_close()
  ==>
  begin
    close_way(w);
  end;
end;

-- Age limit, taken at any time
ruleset w: way_t do
  rule "table closes aged entry"
    way[w].state = way_open & can_close()
  ==>
  begin
    close_way(w);
  end;
end;

-- Configuration barrier
rule "table enters barrier"
  head_valid & beat_kind[head] = kind_config & !barrier
==>
begin
  barrier := true;
end;

ruleset w: way_t do
  rule "barrier closes entry"
    barrier & way[w].state = way_open & can_close()
  ==>
  begin
    close_way(w);
  end;
end;

rule "barrier applies"
  barrier
  & forall w: way_t do way[w].state = way_free endforall
  & !write.valid & retire_count = 0 & bank_count = 0
  & emit_count < EMIT_DEPTH
==>
begin
  assert test_state = test_idle "log write during the memory test";
  undefine emit_queue[emit_count];
  emit_queue[emit_count].item := item_ack;
  clear_log(emit_queue[emit_count].log);
  emit_queue[emit_count].log.entry[0].beat := head;
  emit_queue[emit_count].log.entry[0].prefix := 0;
  emit_queue[emit_count].log.count := 1;
  emit_count := emit_count + 1;
  log_records := log_records + 1;
  beat_status[head] := st_retired;
  barrier := false;
  head_valid := false;
  undefine head;
end;

-- ============================================================================
-- Combiner
-- ============================================================================

rule "combiner writes slot"
  write.valid
==>
var
  w: way_t;
  b: beat_t;
  n: beat_count_t;
begin
  w := write.way;
  b := write.beat;
  switch way[w].state
  case way_free:
    error "slot write to a free way";
  else
    assert way[w].pending = 1 "slot write without a pending hit";
  endswitch;
  assert beat_status[b] = st_arrived "event merged twice";
  assert test_state = test_idle "log write during the memory test";

  n := way[w].log.count;
  way[w].log.entry[n].beat := b;
  if write.alloc then
    assert n = 0 "allocation into an entry with records";
    way[w].log.entry[n].prefix := 0;
    way[w].slot := beat_operand[b];
  else
    way[w].log.entry[n].prefix := way[w].slot;
    way[w].slot := apply(way[w].opcode, way[w].slot, beat_operand[b]);
  endif;
  way[w].log.count := n + 1;
  log_records := log_records + 1;
  way[w].pending := 0;
  beat_status[b] := st_merged;

  undefine write;
  write.valid := false;
end;

-- Closed entries leave in closing order, one at a time
ruleset w: way_t do
  rule "closed entry enters retire queue"
    way[w].state = way_closed & way[w].pending = 0 & close_order[w] = 1
  ==>
  begin
    assert retire_count < RETIRE_DEPTH "retire queue overrun";
    undefine retire_queue[retire_count];
    retire_queue[retire_count].opcode := way[w].opcode;
    retire_queue[retire_count].slot := way[w].slot;
    retire_queue[retire_count].log := way[w].log;
    retire_count := retire_count + 1;
    undefine way[w];
    way[w].state := way_free;
    close_order[w] := 0;
    for x: way_t do
      if close_order[x] > 0 then
        close_order[x] := close_order[x] - 1;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Counter store
-- ============================================================================

-- Issue: forward the newest in-flight result or read the bank
rule "retire queue issues"
  retire_count > 0 & bank_count < BANK_DEPTH
  & emit_count + bank_count < EMIT_DEPTH
==>
var
  base: value_t;
  e: retire_entry_t;
  b: beat_t;
begin
  e := retire_queue[0];
  if bank_count > 0 then
    base := bank_pipe[bank_count-1].result;
  else
    assert test_state = test_idle "bank read during the memory test";
    base := counter;
  endif;

  assert base = reference "base is not the counter before this update";
  for i: beat_t do
    if i < e.log.count then
      b := e.log.entry[i].beat;
      assert beat_status[b] = st_merged "retire of an event not merged";
      assert beat_opcode[b] = e.opcode "record opcode differs from entry";
      beat_expected[b] := reference;
      beat_sequence[b] := retired;
      beat_status[b] := st_retired;
      reference := apply(e.opcode, reference, beat_operand[b]);
      retired := retired + 1;
    endif;
  endfor;

  undefine bank_pipe[bank_count];
  bank_pipe[bank_count].opcode := e.opcode;
  bank_pipe[bank_count].base := base;
  bank_pipe[bank_count].result := apply(e.opcode, base, e.slot);
  bank_pipe[bank_count].log := e.log;
  assert bank_pipe[bank_count].result = reference "slot total differs from its records";
  bank_count := bank_count + 1;

  for i: 0..RETIRE_DEPTH-2 do
    retire_queue[i] := retire_queue[i+1];
  endfor;
  undefine retire_queue[RETIRE_DEPTH-1];
  retire_count := retire_count - 1;
end;

rule "bank writes back"
  bank_count > 0
==>
begin
  assert emit_count < EMIT_DEPTH "base without an emit slot";
  assert test_state = test_idle "bank write during the memory test";
  counter := bank_pipe[0].result;

  undefine emit_queue[emit_count];
  emit_queue[emit_count].item := item_base;
  emit_queue[emit_count].opcode := bank_pipe[0].opcode;
  emit_queue[emit_count].base := bank_pipe[0].base;
  emit_queue[emit_count].log := bank_pipe[0].log;
  emit_count := emit_count + 1;

  for i: 0..BANK_DEPTH-2 do
    bank_pipe[i] := bank_pipe[i+1];
  endfor;
  undefine bank_pipe[BANK_DEPTH-1];
  bank_count := bank_count - 1;
end;

-- ============================================================================
-- Response builder and egress checks
-- ============================================================================

procedure respond(b: beat_t; value: value_t);
begin
  switch beat_status[b]
  case st_retired:
  case st_responded:
    error "second response for one beat";
  else
    error "response for a beat that has not retired";
  endswitch;

  if beat_kind[b] = kind_event then
    assert value = beat_expected[b] "response value is not the counter before the event";
    assert beat_sequence[b] = responded "responses leave out of retirement order";
    for x: beat_t do
      if x < b & beat_kind[x] = kind_event
         & beat_context[x] = beat_context[b] then
        assert beat_status[x] = st_responded "responses of one context leave out of arrival order";
      endif;
    endfor;
    responded := responded + 1;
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

-- The record is freed when its read is issued, but the response is formed
-- later from the read data that the macro holds, so the stage still uses
-- the log until the response is written.
procedure read_record();
var
  r: log_record_t;
begin
  assert test_state = test_idle "log read during the memory test";
  r := builder.log.entry[builder_index];
  stage_full := true;
  stage_beat := r.beat;
  if builder.item = item_ack then
    stage_value := 0;
  else
    stage_value := apply(builder.opcode, builder.base, r.prefix);
  endif;
  log_records := log_records - 1;

  builder_index := builder_index + 1;
  if builder_index = builder.log.count then
    builder_busy := false;
    undefine builder;
    builder_index := 0;
  else
    builder_busy := true;
  endif;
end;

rule "builder takes emit entry"
  !builder_busy & emit_count > 0 & !stage_full
==>
begin
  builder := emit_queue[0];
  for i: 0..EMIT_DEPTH-2 do
    emit_queue[i] := emit_queue[i+1];
  endfor;
  undefine emit_queue[EMIT_DEPTH-1];
  emit_count := emit_count - 1;
  builder_index := 0;
  read_record();
end;

rule "builder reads record"
  builder_busy & !stage_full
==>
begin
  read_record();
end;

-- The stage and the response register are one step here. A stalled host
-- can hold off the egress FIFO write for any time.
rule "builder writes response"
  stage_full
==>
begin
  assert test_state = test_idle "log read data used during the memory test";
  respond(stage_beat, stage_value);
  stage_full := false;
  undefine stage_beat;
  undefine stage_value;
end;

-- ============================================================================
-- Memory test
-- ============================================================================

-- The core is drained when no beat waits for its record and every record is
-- free, and the builder no longer holds read data.
function core_drained(): boolean;
begin
  return !head_valid & !write.valid & log_records = 0
         & !stage_full;
end;

-- may_withdraw is chosen with the request, so that a request that is never
-- withdrawn can be held to reaching its test by the second liveness property.
ruleset withdraw: boolean do
  rule "memory test requested"
    !mbist_request
  ==>
  begin
    mbist_request := true;
    may_withdraw := withdraw;
  end;
end;

rule "request withdrawn during drain"
  mbist_request & test_state = test_idle & may_withdraw
==>
begin
  mbist_request := false;
  undefine may_withdraw;
end;

rule "memory test starts"
  mbist_request & test_state = test_idle & core_drained()
==>
begin
  assert counter = fold_updates() "counter before the test is not the fold of all updates";
  test_state := test_running;
  undefine may_withdraw;
end;

-- A passing March C- run leaves every counter at zero. Every beat before it
-- has been answered, so the beat history starts again as from reset.
rule "memory test ends"
  test_state = test_running
==>
begin
  reset_all();
  mbist_request := true;
  test_state := test_ended;
end;

rule "request withdrawn after the test"
  test_state = test_ended
==>
begin
  mbist_request := false;
  undefine may_withdraw;
  test_state := test_idle;
end;

-- ============================================================================
-- End of run
-- ============================================================================

rule "all beats answered"
  arrived = BEATS & !head_valid & !mbist_request
  & forall b: beat_t do beat_status[b] = st_responded endforall
==>
begin
  assert forall w: way_t do way[w].state = way_free endforall "table not empty at end";
  assert !write.valid & retire_count = 0 & bank_count = 0 & emit_count = 0
         & !builder_busy & !stage_full & log_records = 0
         "pipeline not empty at end";

  assert counter = fold_updates() "final counter is not the fold of all updates";
  assert responded = retired "events retired and answered differ";

  reset_all();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "one open entry per context and counter"
  forall x: way_t do forall y: way_t do
    (x != y & way[x].state = way_open & way[y].state = way_open)
    -> way[x].context != way[y].context
  endforall endforall;

invariant "closed entries fit in the retire queue"
  closed_ways() + retire_count <= RETIRE_DEPTH;

invariant "emit credit covers bases in flight"
  emit_count + bank_count <= EMIT_DEPTH;

invariant "bank holds the reference when idle"
  bank_count = 0 -> counter = reference;

invariant "memory test only under a request"
  test_state != test_idle -> mbist_request;

invariant "no record held while the test holds the memories"
  test_state != test_idle
  -> (!head_valid & !write.valid
      & forall w: way_t do way[w].state = way_free endforall
      & retire_count = 0 & bank_count = 0 & emit_count = 0 & !builder_busy);

invariant "builder idle while the test holds the memories"
  test_state != test_idle -> !stage_full;

invariant "every accepted beat answered before the test"
  test_state != test_idle
  -> forall b: beat_t do b < arrived -> beat_status[b] = st_responded endforall;

-- From every state, some run answers every beat (no deadlock or livelock)
liveness "every beat can be answered"
  arrived = BEATS & forall b: beat_t do beat_status[b] = st_responded endforall;

-- A request that stays up drains the core and gets its test
liveness "a held request reaches the memory test"
  !mbist_request | test_state != test_idle | may_withdraw;
