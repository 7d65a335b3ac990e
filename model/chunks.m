const
  PARTS: 2;
  SLOTS: 2;                              -- per partition
  CHUNKS: 4;
  RESERVE: 2;                            -- one per engine
  LOOKUP_DEPTH: 1;                       -- lookups between slot read and spill answer
  CHANNEL_DEPTH: 2;

type
  part_t: scalarset(PARTS);
  slot_t: scalarset(SLOTS);
  chunk_t: scalarset(CHUNKS);
  count_t: 0..CHUNKS;

  op_e: enum {UPDATE, INSTALL, EVICT};
  outcome_e: enum {NOFIT, INLINE, SPILLED};
  spill_op_e: enum {LREAD, EREAD, ALLOC, WRITE, FREE};
  engine_e: enum {IDLE, EREAD_WAIT, ENCODE, ALLOC_WAIT, WRITE_LOW, WRITE_HIGH, SLOT_WRITE, FREE_SEND};
  lookup_e: enum {DECODE, QUEUED, ISSUED};

  slot_r: record
    valid: boolean;
    spill: boolean;
    chunk: chunk_t;
  end;

  chunk_r: record
    used: boolean;                       -- free bitmap
    part: part_t;                        -- allocated to
    written: boolean;                    -- both beats written
    slot: slot_t;                        -- owner named in the contents
  end;

  message_r: record
    op: spill_op_e;
    chunk: chunk_t;
    beat: 0..1;
    slot: slot_t;                        -- WRITE contents
    reserve: boolean;
  end;

  channel_r: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of message_r;
  end;

  lookup_r: record
    state: lookup_e;
    slot: slot_t;
    chunk: chunk_t;
    before_write: boolean;               -- read a slot whose old chunk waits to be freed
  end;

  side_r: record
    count: 0..LOOKUP_DEPTH;
    entry: array [0..LOOKUP_DEPTH-1] of lookup_r;
  end;

  engine_r: record
    state: engine_e;
    op: op_e;
    slot: slot_t;
    old_spill: boolean;
    old_chunk: chunk_t;
    new_valid: boolean;
    new_spill: boolean;
    new_chunk: chunk_t;
  end;

  hold_r: record
    valid: boolean;
    chunk: chunk_t;
  end;

  low_r: record
    valid: boolean;
    chunk: chunk_t;
    slot: slot_t;
  end;

var
  slots: array [part_t] of array [slot_t] of slot_r;
  chunks: array [chunk_t] of chunk_r;
  engine: array [part_t] of engine_r;
  side: array [part_t] of side_r;
  channel: array [part_t] of channel_r;
  hold: array [part_t] of hold_r;        -- FREE held by the spill client
  low: array [part_t] of low_r;          -- first WRITE beat held by the spill area

-- HELPERS

function free_chunks(): count_t;
var n: count_t;
begin
  n := 0;
  for c: chunk_t do
    if !chunks[c].used then n := n + 1; endif;
  endfor;
  return n;
end;

function channel_room(p: part_t): boolean;
begin
  return channel[p].count < CHANNEL_DEPTH;
end;

procedure push(p: part_t; m: message_r);
begin
  channel[p].entry[channel[p].count] := m;
  channel[p].count := channel[p].count + 1;
end;

procedure pop(p: part_t);
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then channel[p].entry[i] := channel[p].entry[i+1]; endif;
  endfor;
  undefine channel[p].entry[CHANNEL_DEPTH-1];
  channel[p].count := channel[p].count - 1;
end;

procedure send(p: part_t; op: spill_op_e; c: chunk_t);
var m: message_r;
begin
  undefine m;
  m.op := op;
  m.chunk := c;
  push(p, m);
end;

procedure send_write(p: part_t; beat: 0..1);
var m: message_r;
begin
  undefine m;
  m.op := WRITE;
  m.chunk := engine[p].new_chunk;
  m.beat := beat;
  m.slot := engine[p].slot;
  push(p, m);
end;

procedure send_alloc(p: part_t; reserve: boolean);
var m: message_r;
begin
  undefine m;
  m.op := ALLOC;
  m.reserve := reserve;
  push(p, m);
end;

procedure pop_lookup(p: part_t);
begin
  for i := 0 to LOOKUP_DEPTH-1 do
    if i + 1 < LOOKUP_DEPTH then side[p].entry[i] := side[p].entry[i+1]; endif;
  endfor;
  undefine side[p].entry[LOOKUP_DEPTH-1];
  side[p].count := side[p].count - 1;
end;

procedure finish(p: part_t);
begin
  undefine engine[p];
  engine[p].state := IDLE;
end;

function quiescent(): boolean;
begin
  for p: part_t do
    if engine[p].state != IDLE | side[p].count > 0 | channel[p].count > 0
       | hold[p].valid | low[p].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function awaited(c: chunk_t): boolean;
begin
  for p: part_t do
    for i := 0 to LOOKUP_DEPTH-1 do
      if i < side[p].count & side[p].entry[i].chunk = c then return true; endif;
    endfor;
    if engine[p].state = EREAD_WAIT & engine[p].old_chunk = c then return true; endif;
  endfor;
  return false;
end;

-- START

startstate
begin
  for p: part_t do
    for s: slot_t do
      undefine slots[p][s];
      slots[p][s].valid := false;
      slots[p][s].spill := false;
    endfor;
    undefine engine[p];
    engine[p].state := IDLE;
    undefine side[p];
    side[p].count := 0;
    undefine channel[p];
    channel[p].count := 0;
    undefine hold[p];
    hold[p].valid := false;
    undefine low[p];
    low[p].valid := false;
  endfor;
  for c: chunk_t do
    undefine chunks[c];
    chunks[c].used := false;
    chunks[c].written := false;
  endfor;
end;

-- REQUESTS

-- Only lookups that must read the chunk are modelled, because the others leave the slot and spill state untouched.
ruleset p: part_t; s: slot_t do
  rule "lookup reads slot"
    slots[p][s].valid & slots[p][s].spill & side[p].count < LOOKUP_DEPTH
  ==>
  begin
    side[p].entry[side[p].count].state := DECODE;
    side[p].entry[side[p].count].slot := s;
    side[p].entry[side[p].count].chunk := slots[p][s].chunk;
    side[p].entry[side[p].count].before_write := false;
    side[p].count := side[p].count + 1;
  end;
end;

-- LOOKUP SIDE QUEUE

ruleset p: part_t do
  rule "lookup enters side queue"
    exists i: 0..LOOKUP_DEPTH-1 do i < side[p].count & side[p].entry[i].state = DECODE end
  ==>
  var done: boolean;
  begin
    done := false;
    for i := 0 to LOOKUP_DEPTH-1 do
      if !done & i < side[p].count & side[p].entry[i].state = DECODE then
        side[p].entry[i].state := QUEUED;
        done := true;
      endif;
    endfor;
  end;

  rule "lookup issues LREAD"
    channel_room(p)
    & exists i: 0..LOOKUP_DEPTH-1 do i < side[p].count & side[p].entry[i].state = QUEUED end
  ==>
  var done: boolean;
  begin
    done := false;
    for i := 0 to LOOKUP_DEPTH-1 do
      if !done & i < side[p].count & side[p].entry[i].state = QUEUED then
        send(p, LREAD, side[p].entry[i].chunk);
        side[p].entry[i].state := ISSUED;
        side[p].entry[i].before_write := false;
        done := true;
      endif;
    endfor;
  end;
end;

-- ENGINE

-- A change that misses leaves everything as it was, so only hits are modelled. The engine takes its next change
-- only after its FREE has entered the channel, because an ALLOC that overtook that FREE could take a second
-- reserve chunk.
ruleset p: part_t; s: slot_t; op: op_e do
  rule "engine takes change and reads slot"
    engine[p].state = IDLE & !hold[p].valid
    & (op = INSTALL | slots[p][s].valid)
    & (op != UPDATE | !slots[p][s].spill | channel_room(p))
  ==>
  begin
    engine[p].op := op;
    engine[p].slot := s;
    engine[p].old_spill := slots[p][s].valid & slots[p][s].spill;
    if engine[p].old_spill then engine[p].old_chunk := slots[p][s].chunk; endif;

    switch op
    case UPDATE:
      if engine[p].old_spill then
        send(p, EREAD, engine[p].old_chunk);
        engine[p].state := EREAD_WAIT;
      else
        engine[p].state := ENCODE;
      endif;
    case INSTALL:
      engine[p].new_valid := true;
      engine[p].new_spill := false;
      engine[p].state := SLOT_WRITE;
    case EVICT:
      engine[p].new_valid := false;
      engine[p].new_spill := false;
      engine[p].state := SLOT_WRITE;
    endswitch;
  end;
end;

ruleset p: part_t; outcome: outcome_e do
  rule "engine encodes"
    engine[p].state = ENCODE & (outcome != SPILLED | channel_room(p))
  ==>
  begin
    switch outcome
    case NOFIT:
      finish(p);
    case INLINE:
      engine[p].new_valid := true;
      engine[p].new_spill := false;
      engine[p].state := SLOT_WRITE;
    case SPILLED:
      send_alloc(p, engine[p].old_spill);
      engine[p].state := ALLOC_WAIT;
    endswitch;
  end;
end;

ruleset p: part_t do
  rule "engine writes low beat"
    engine[p].state = WRITE_LOW & channel_room(p)
  ==>
  begin
    send_write(p, 0);
    engine[p].state := WRITE_HIGH;
  end;

  rule "engine writes high beat"
    engine[p].state = WRITE_HIGH & channel_room(p)
  ==>
  begin
    send_write(p, 1);
    engine[p].state := SLOT_WRITE;
  end;

  rule "engine writes slot"
    engine[p].state = SLOT_WRITE
  ==>
  var s: slot_t;
  begin
    s := engine[p].slot;
    slots[p][s].valid := engine[p].new_valid;
    slots[p][s].spill := engine[p].new_spill;
    if engine[p].new_spill then
      slots[p][s].chunk := engine[p].new_chunk;
    else
      undefine slots[p][s].chunk;
    endif;

    if engine[p].old_spill then
      -- mark lookups older than the write
      for i := 0 to LOOKUP_DEPTH-1 do
        if i < side[p].count & side[p].entry[i].state != ISSUED then
          side[p].entry[i].before_write := true;
        endif;
      endfor;
      engine[p].state := FREE_SEND;
    else
      finish(p);
    endif;
  end;

  rule "engine hands FREE to spill client"
    engine[p].state = FREE_SEND & !hold[p].valid
  ==>
  begin
    hold[p].valid := true;
    hold[p].chunk := engine[p].old_chunk;
    finish(p);
  end;

  rule "spill client releases FREE"
    hold[p].valid & channel_room(p)
    & !exists i: 0..LOOKUP_DEPTH-1 do i < side[p].count & side[p].entry[i].before_write end
  ==>
  begin
    send(p, FREE, hold[p].chunk);
    undefine hold[p];
    hold[p].valid := false;
  end;
end;

-- SPILL AREA

ruleset p: part_t do
  rule "spill area serves"
    channel[p].count > 0 & channel[p].entry[0].op != ALLOC
  ==>
  var m: message_r;
      c: chunk_t;
  begin
    m := channel[p].entry[0];
    c := m.chunk;
    pop(p);
    switch m.op
    case LREAD:
      if side[p].count = 0 | side[p].entry[0].state != ISSUED | side[p].entry[0].chunk != c then
        error "LREAD answer not expected";
      endif;
      assert chunks[c].used "lookup reads a freed chunk";
      assert chunks[c].part = p & chunks[c].written & chunks[c].slot = side[p].entry[0].slot
        "lookup reads data of another segment";
      pop_lookup(p);

    case EREAD:
      if engine[p].state != EREAD_WAIT | engine[p].old_chunk != c then
        error "EREAD answer not expected";
      endif;
      assert chunks[c].used & chunks[c].part = p & chunks[c].written & chunks[c].slot = engine[p].slot
        "engine reads data of another segment";
      engine[p].state := ENCODE;

    case WRITE:
      if !chunks[c].used | chunks[c].part != p | chunks[c].written then
        error "WRITE to a chunk the partition does not hold";
      endif;
      if m.beat = 0 then
        if low[p].valid then error "second low beat"; endif;
        low[p].valid := true;
        low[p].chunk := c;
        low[p].slot := m.slot;
      else
        if !low[p].valid | low[p].chunk != c then error "high beat without its low beat"; endif;
        chunks[c].written := true;
        chunks[c].slot := low[p].slot;
        undefine low[p];
        low[p].valid := false;
      endif;

    case FREE:
      if !chunks[c].used | chunks[c].part != p then error "FREE of a chunk the partition does not hold"; endif;
      assert !awaited(c) "chunk freed while a read of its old data is pending";
      undefine chunks[c];
      chunks[c].used := false;
      chunks[c].written := false;
    endswitch;
  end;

  rule "spill area refuses ALLOC"
    channel[p].count > 0 & channel[p].entry[0].op = ALLOC
    & free_chunks() <= (channel[p].entry[0].reserve ? 0 : RESERVE)
  ==>
  begin
    if engine[p].state != ALLOC_WAIT then error "ALLOC answer not expected"; endif;
    assert !channel[p].entry[0].reserve "replacing a chunk finds the reserve empty";
    pop(p);
    finish(p);
  end;
end;

-- Any free chunk may be granted, which covers every next-free rule.
ruleset p: part_t; c: chunk_t do
  rule "spill area grants ALLOC"
    channel[p].count > 0 & channel[p].entry[0].op = ALLOC & !chunks[c].used
    & free_chunks() > (channel[p].entry[0].reserve ? 0 : RESERVE)
  ==>
  begin
    if engine[p].state != ALLOC_WAIT then error "ALLOC answer not expected"; endif;
    pop(p);
    chunks[c].used := true;
    chunks[c].part := p;
    chunks[c].written := false;
    engine[p].new_valid := true;
    engine[p].new_spill := true;
    engine[p].new_chunk := c;
    engine[p].state := WRITE_LOW;
  end;
end;

-- PROPERTIES

-- Each used chunk is held by exactly one of: a slot, the engine writing it, a FREE on its way.
function chunks_accounted(): boolean;
var claims: array [chunk_t] of 0..8;
begin
  for c: chunk_t do claims[c] := 0; endfor;
  for p: part_t do
    for s: slot_t do
      if slots[p][s].valid & slots[p][s].spill then
        claims[slots[p][s].chunk] := claims[slots[p][s].chunk] + 1;
      endif;
    endfor;
    if (engine[p].state = WRITE_LOW | engine[p].state = WRITE_HIGH | engine[p].state = SLOT_WRITE)
       & engine[p].new_spill then
      claims[engine[p].new_chunk] := claims[engine[p].new_chunk] + 1;
    endif;
    if engine[p].state = FREE_SEND then
      claims[engine[p].old_chunk] := claims[engine[p].old_chunk] + 1;
    endif;
    if hold[p].valid then
      claims[hold[p].chunk] := claims[hold[p].chunk] + 1;
    endif;
    for i := 0 to CHANNEL_DEPTH-1 do
      if i < channel[p].count & channel[p].entry[i].op = FREE then
        claims[channel[p].entry[i].chunk] := claims[channel[p].entry[i].chunk] + 1;
      endif;
    endfor;
  endfor;
  for c: chunk_t do
    if claims[c] != (chunks[c].used ? 1 : 0) then return false; endif;
  endfor;
  return true;
end;

invariant "every used chunk has exactly one holder and a free chunk none"
  chunks_accounted();

invariant "a slot points at a chunk allocated to its partition"
  forall p: part_t do forall s: slot_t do
    slots[p][s].valid & slots[p][s].spill -> chunks[slots[p][s].chunk].used & chunks[slots[p][s].chunk].part = p
  end end;

invariant "at rest every used chunk is written and owned by the slot it names"
  quiescent() ->
  forall c: chunk_t do
    chunks[c].used -> chunks[c].written
    & slots[chunks[c].part][chunks[c].slot].valid & slots[chunks[c].part][chunks[c].slot].spill
    & slots[chunks[c].part][chunks[c].slot].chunk = c
  end;

liveness "pending work drains" quiescent();
