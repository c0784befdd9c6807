-- ----------------------------------------------------------------------------
-- egress_reset.m  Egress FIFO reset handshake across both clocks
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  DEPTH:   2;
  POINTS:  4;
  SERIALS: 3;
  PENDING: 3;

type
  pointer_t: 0..POINTS-1;
  sample_t:  0..POINTS;
  slot_t:    0..DEPTH-1;
  serial_t:  0..SERIALS-1;
  index_t:   0..PENDING-1;
  count_t:   0..PENDING;
  pick_t:    0..2;

  write_state_t: enum { write_stop, write_open, write_live };

  -- A word as the checker sees it. dead marks a word that may never be
  -- delivered again.
  word_t: record
    dead:   boolean;
    serial: serial_t;
  end;

  owed_t: record
    serial: serial_t;
    owed:   boolean;
  end;

-- A pointer captured while it jumps to zero may read as any mixture of the
-- two values. It is kept as GARBAGE, which no side may act on.
const
  GARBAGE: POINTS;

-- ============================================================================
-- State
-- ============================================================================

var
  -- pins
  host_pin:        boolean;
  core_pin:        boolean;
  settled:         boolean;
  overlap:         boolean;
  m_axis_tready:   boolean;

  -- write side, core_clk
  core_rst:        boolean;
  copy_stage1:     boolean;
  copy_stage2:     boolean;
  write_state:     write_state_t;
  write_pointer:   pointer_t;
  words:           array [slot_t] of word_t;
  ack_stage1:      boolean;
  ack_stage2:      boolean;
  read_stage1:     sample_t;
  read_stage2:     sample_t;

  -- read side, host_clk
  chain_stage1:    boolean;
  chain_stage2:    boolean;
  host_rst:        boolean;
  open_stage1:     boolean;
  open_stage2:     boolean;
  write_stage1:    sample_t;
  write_stage2:    sample_t;
  read_ack:        boolean;
  read_pointer:    pointer_t;
  parked:          boolean;
  m_axis_tvalid:   boolean;
  output_word:     word_t;
  reset_applied:   boolean;

  -- changes not yet sampled by the other clock
  host_pin_core:   boolean;
  host_pin_host:   boolean;
  open_fresh:      boolean;
  write_fresh:     boolean;
  write_jump:      boolean;
  ack_fresh:       boolean;
  read_fresh:      boolean;
  read_jump:       boolean;

  -- checker: written words not yet delivered, in write order
  next_serial:     serial_t;
  pending_count:   count_t;
  pending:         array [index_t] of owed_t;

-- ============================================================================
-- Checker
-- ============================================================================

-- A reset pin falling releases every word written so far
procedure release_owed();
begin
  for i: index_t do
    if i < pending_count then
      pending[i].owed := false;
    endif;
  endfor;
end;

procedure drop_front(count: count_t);
begin
  for i: index_t do
    if i + count < PENDING & i + count < pending_count then
      pending[i] := pending[i + count];
    endif;
  endfor;
  pending_count := pending_count - count;
  for i: index_t do
    if i >= pending_count then
      undefine pending[i];
    endif;
  endfor;
end;

procedure record_write(serial: serial_t; owed: boolean);
begin
  assert pending_count < PENDING "checker: more words outstanding than modelled";
  pending[pending_count].serial := serial;
  pending[pending_count].owed := owed;
  pending_count := pending_count + 1;
end;

-- The delivered word must be outstanding, and every older outstanding word
-- must have been released by a reset.
procedure record_delivery(serial: serial_t);
var
  position: count_t;
begin
  position := PENDING;
  for i: index_t do
    if i < pending_count & position = PENDING then
      if pending[i].serial = serial then
        position := i;
      endif;
    endif;
  endfor;
  if position = PENDING then
    error "response delivered twice, or a discarded word delivered";
  endif;
  for i: index_t do
    if i < position & pending[i].owed then
      error "owed response skipped";
    endif;
  endfor;
  drop_front(position + 1);
  for s: slot_t do
    if !words[s].dead then
      if words[s].serial = serial then
        words[s].dead := true;
        undefine words[s].serial;
      endif;
    endif;
  endfor;
end;

-- Zeroing the write pointer discards every word in the FIFO. Only the word
-- still offered in the output register survives it.
procedure record_flush();
var
  kept:   boolean;
  serial: serial_t;
  owed:   boolean;
begin
  kept := false;
  if m_axis_tvalid then
    for i: index_t do
      if i < pending_count then
        if pending[i].serial = output_word.serial then
          kept := true;
          serial := pending[i].serial;
          owed := pending[i].owed;
        endif;
      endif;
    endfor;
  endif;
  for i: index_t do
    if i < pending_count then
      if pending[i].owed then
        if !kept then
          error "owed response discarded";
        elsif pending[i].serial != serial then
          error "owed response discarded";
        endif;
      endif;
    endif;
  endfor;
  drop_front(pending_count);
  if kept then
    record_write(serial, owed);
  endif;
  for s: slot_t do
    words[s].dead := true;
    undefine words[s].serial;
  endfor;
end;

-- ============================================================================
-- Crossings
-- ============================================================================

-- A synchronizer's first stage takes the new value, or keeps its old one for
-- one more edge while the input has changed since its last edge.
function capture(fresh: boolean; held: boolean; input: boolean; keep: boolean): boolean;
begin
  if fresh & keep then
    return held;
  else
    return input;
  endif;
end;

function capture_pointer(fresh: boolean; jump: boolean; held: sample_t;
                         input: pointer_t; pick: pick_t): sample_t;
begin
  if fresh & pick = 1 then
    return held;
  elsif fresh & jump & pick = 2 then
    return GARBAGE;
  else
    return input;
  endif;
end;

function pick_allowed(fresh: boolean; jump: boolean; pick: pick_t): boolean;
begin
  return pick = 0 | (pick = 1 & fresh) | (pick = 2 & fresh & jump);
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Power-up: both resets asserted, handshake flags at either value
ruleset state: write_state_t; ack: boolean do
  startstate "power-up"
  begin
    host_pin := false;
    core_pin := false;
    settled := false;
    overlap := true;
    m_axis_tready := false;

    core_rst := true;
    copy_stage1 := false;
    copy_stage2 := false;
    write_state := state;
    write_pointer := 0;
    for s: slot_t do
      words[s].dead := true;
      undefine words[s].serial;
    endfor;
    ack_stage1 := ack;
    ack_stage2 := ack;
    read_stage1 := 0;
    read_stage2 := 0;

    chain_stage1 := true;
    chain_stage2 := true;
    host_rst := true;
    open_stage1 := state != write_stop;
    open_stage2 := state != write_stop;
    write_stage1 := 0;
    write_stage2 := 0;
    read_ack := ack;
    read_pointer := 0;
    parked := false;
    m_axis_tvalid := false;
    undefine output_word;
    reset_applied := false;

    host_pin_core := false;
    host_pin_host := false;
    open_fresh := false;
    write_fresh := false;
    write_jump := false;
    ack_fresh := false;
    read_fresh := false;
    read_jump := false;

    next_serial := 0;
    pending_count := 0;
    undefine pending;
  end;
end;

-- ============================================================================
-- Pins
-- ============================================================================

-- A reset that starts while the other is asserted, or within the time that
-- the core takes to see the other's release, is held with both clocks
-- running, as at power-up (Katun-AOE Interface and Programming Model,
-- section 8). That is taken here as: neither pin rises before the write side
-- has stopped and the host has answered the stop.
function overlap_done(): boolean;
begin
  return write_state = write_stop & !open_stage1 & !open_stage2 & !open_fresh
         & !read_ack & !ack_stage1 & !ack_stage2 & !ack_fresh;
end;

function host_reset_seen(): boolean;
begin
  return !host_pin | host_pin_core | !copy_stage1 | !copy_stage2;
end;

rule "host_rst_n falls"
  host_pin & !settled
==>
begin
  host_pin := false;
  host_pin_core := true;
  host_pin_host := true;
  overlap := overlap | !core_pin | core_rst;
  release_owed();
end;

rule "host_rst_n rises"
  !host_pin & (!overlap | overlap_done())
==>
begin
  host_pin := true;
  host_pin_core := true;
  host_pin_host := true;
  overlap := overlap & !core_pin;
end;

rule "core_rst_n falls"
  core_pin & !settled
==>
begin
  core_pin := false;
  overlap := overlap | host_reset_seen();
  release_owed();
end;

rule "core_rst_n rises"
  !core_pin & (!overlap | overlap_done())
==>
begin
  core_pin := true;
  overlap := overlap & !host_pin;
end;

rule "m_axis_tready changes"
  true
==>
begin
  m_axis_tready := !m_axis_tready;
end;

-- From here on no reset pin falls, for the liveness check
rule "resets end"
  !settled & host_pin & core_pin
==>
begin
  settled := true;
end;

-- ============================================================================
-- Write side, core_clk
-- ============================================================================

ruleset wr_valid: boolean; keep_copy: boolean; keep_ack: boolean; pick: pick_t do
  rule "core_clk edge"
    (!keep_copy | host_pin_core) & (!keep_ack | ack_fresh)
    & pick_allowed(read_fresh, read_jump, pick)
  ==>
  var
    host_in_reset: boolean;
    reset_seen:    boolean;
    occupancy:     pointer_t;
    full:          boolean;
    write:         boolean;
    stopped:       boolean;
    next_state:    write_state_t;
    next_pointer:  pointer_t;
  begin
    host_in_reset := !copy_stage2;
    reset_seen := core_rst | host_in_reset;

    if write_state = write_live then
      assert read_stage2 != GARBAGE "write side used a read pointer captured in change";
      occupancy := (write_pointer + POINTS - read_stage2) % POINTS;
      full := occupancy >= DEPTH;
    else
      full := true;
    endif;
    write := wr_valid & !core_rst & !host_in_reset & write_state = write_live & !full;
    stopped := write_state = write_stop & !ack_stage2;

    -- Handshake state. A request that the host has not answered is
    -- withdrawn only while both resets are seen.
    next_state := write_state;
    if write_state = write_open then
      if ack_stage2 then
        if reset_seen then
          next_state := write_stop;
        else
          next_state := write_live;
        endif;
      elsif core_rst & host_in_reset then
        next_state := write_stop;
      endif;
    elsif write_state = write_live then
      if reset_seen then
        next_state := write_stop;
      endif;
    elsif stopped & !reset_seen then
      next_state := write_open;
    endif;

    -- Write pointer and words
    next_pointer := write_pointer;
    if stopped then
      if write_pointer != 0 then
        write_fresh := true;
        write_jump := true;
      endif;
      next_pointer := 0;
      record_flush();
    elsif write then
      -- A word is owed when both reset pins are high and both stages of
      -- the core's copy show the host out of reset
      words[write_pointer % DEPTH].dead := false;
      words[write_pointer % DEPTH].serial := next_serial;
      record_write(next_serial, host_pin & copy_stage1 & core_pin);
      next_serial := (next_serial + 1) % SERIALS;
      next_pointer := (write_pointer + 1) % POINTS;
      write_fresh := true;
    endif;
    write_pointer := next_pointer;

    if (next_state != write_stop) != (write_state != write_stop) then
      open_fresh := true;
    endif;
    write_state := next_state;

    -- Synchronizers
    copy_stage2 := copy_stage1;
    copy_stage1 := capture(host_pin_core, copy_stage1, host_pin, keep_copy);
    host_pin_core := false;
    ack_stage2 := ack_stage1;
    ack_stage1 := capture(ack_fresh, ack_stage1, read_ack, keep_ack);
    ack_fresh := false;
    read_stage2 := read_stage1;
    read_stage1 := capture_pointer(read_fresh, read_jump, read_stage1, read_pointer, pick);
    read_fresh := false;
    read_jump := false;

    core_rst := !core_pin;
  end;
end;

-- ============================================================================
-- Read side, host_clk
-- ============================================================================

ruleset keep_chain: boolean; keep_open: boolean; pick: pick_t do
  rule "host_clk edge"
    (!keep_chain | host_pin_host) & (!keep_open | open_fresh)
    & pick_allowed(write_fresh, write_jump, pick)
  ==>
  var
    offer_held:   boolean;
    closing:      boolean;
    raise:        boolean;
    load:         boolean;
    transfer:     boolean;
    next_ack:     boolean;
    next_read:    pointer_t;
    next_parked:  boolean;
  begin
    offer_held := m_axis_tvalid & !m_axis_tready;
    closing := !open_stage2 & !offer_held;
    raise := open_stage2 & !read_ack & write_stage2 = 0;

    if read_ack & open_stage2 & !host_rst & !parked then
      assert write_stage2 != GARBAGE "read side used a write pointer captured in change";
      load := read_pointer != write_stage2 & (!m_axis_tvalid | m_axis_tready);
    else
      load := false;
    endif;
    transfer := m_axis_tvalid & m_axis_tready;

    -- Handshake flag
    next_ack := read_ack;
    if closing then
      next_ack := false;
    elsif raise then
      next_ack := true;
    endif;

    -- Read pointer
    if closing then
      next_read := 0;
    elsif load then
      next_read := (read_pointer + 1) % POINTS;
    else
      next_read := read_pointer;
    endif;

    -- Output register. A word that a host reset takes off the port is
    -- parked and offered again after the reset, unless the round closes.
    if transfer then
      record_delivery(output_word.serial);
    endif;
    if load then
      assert !words[read_pointer % DEPTH].dead "read side loaded a discarded word";
      output_word := words[read_pointer % DEPTH];
    endif;
    if closing then
      next_parked := false;
    elsif host_rst then
      next_parked := parked | offer_held;
    else
      next_parked := false;
    endif;
    if host_rst then
      m_axis_tvalid := false;
    elsif load | (parked & !closing) then
      m_axis_tvalid := true;
    elsif m_axis_tready then
      m_axis_tvalid := false;
    endif;
    parked := next_parked;
    if !m_axis_tvalid & !parked then
      undefine output_word;
    endif;
    reset_applied := host_rst;

    if next_ack != read_ack then
      ack_fresh := true;
    endif;
    read_ack := next_ack;
    if next_read != read_pointer then
      read_fresh := true;
      if next_read != (read_pointer + 1) % POINTS then
        read_jump := true;
      endif;
    endif;
    read_pointer := next_read;

    -- Synchronizers
    host_rst := chain_stage2;
    chain_stage2 := chain_stage1;
    chain_stage1 := !capture(host_pin_host, !chain_stage1, host_pin, keep_chain);
    host_pin_host := false;
    open_stage2 := open_stage1;
    open_stage1 := capture(open_fresh, open_stage1, write_state != write_stop, keep_open);
    open_fresh := false;
    write_stage2 := write_stage1;
    write_stage1 := capture_pointer(write_fresh, write_jump, write_stage1, write_pointer, pick);
    write_fresh := false;
    write_jump := false;
  end;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "m_axis_tvalid low while the host reset is applied"
  reset_applied -> !m_axis_tvalid;

-- Once no reset pin falls, the handshake can always come back live with
-- every owed word delivered
liveness "handshake returns to live"
  !settled
  | (write_state = write_live & read_ack & !host_rst & host_pin & core_pin
     & forall i: index_t do i < pending_count -> !pending[i].owed endforall);
