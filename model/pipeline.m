const
  SLOTS: 2;
  ENGINES: 2;
  CHUNKS: 4;
  RESERVE: 2;                            -- one per engine
  QUEUE_DEPTH: 4;
  SIDE_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  SOURCES: 3;                            -- side queue, then one per engine
  CHANGES: 4;                            -- changes offered in one run

type
  slot_t: scalarset(SLOTS);
  engine_t: 0..ENGINES-1;
  chunk_t: 0..CHUNKS-1;
  pointer_t: 0..CHUNKS;                  -- CHUNKS when no chunk is free
  source_t: 0..SOURCES-1;
  count_t: 0..CHUNKS;

  arrival_e: enum {NOTHING, LOOKUP, CHANGE};
  engine_e: enum {IDLE, READ, EREAD_REQ, EREAD_WAIT, ENCODE, ALLOC_REQ, ALLOC_WAIT, WRITE_LOW, WRITE_HIGH,
                  SLOT_WRITE, FREE_REQ, RESPOND};
  spill_op_e: enum {LREAD, EREAD, ALLOC, WRITE, FREE};
  fence_t: array [engine_t] of boolean;

  slot_r: record
    spill: boolean;
    chunk: chunk_t;
  end;

  chunk_r: record
    used: boolean;
    written: boolean;
    slot: slot_t;                        -- owner named in the contents
  end;

  input_r: record
    valid: boolean;
    lookup: boolean;
    slot: slot_t;
  end;

  stage_r: record
    valid: boolean;
    slot: slot_t;
    chunk: chunk_t;                      -- SD only
    fence: fence_t;                      -- SD only, read older than a waiting FREE
  end;

  side_entry_r: record
    slot: slot_t;
    chunk: chunk_t;
    issued: boolean;
    fence: fence_t;
  end;

  side_r: record
    count: 0..SIDE_DEPTH;
    entry: array [0..SIDE_DEPTH-1] of side_entry_r;
  end;

  change_r: record
    slot: slot_t;
    older: 0..QUEUE_DEPTH;               -- earlier changes of this slot still in flight
  end;

  queue_r: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of change_r;
  end;

  engine_r: record
    state: engine_e;
    slot: slot_t;
    old_spill: boolean;
    old_chunk: chunk_t;
    new_chunk: chunk_t;
  end;

  message_r: record
    op: spill_op_e;
    source: source_t;
    chunk: chunk_t;
    beat: 0..1;
    reserve: boolean;
    slot: slot_t;                        -- WRITE contents, or the owner a read expects
  end;

  channel_r: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of message_r;
  end;

  response_r: record
    valid: boolean;
    op: spill_op_e;
    source: source_t;
    granted: boolean;
    chunk: chunk_t;
  end;

  low_r: record
    valid: boolean;
    chunk: chunk_t;
    slot: slot_t;
  end;

var
  changes_left: 0..CHANGES;
  slots: array [slot_t] of slot_r;
  chunks: array [chunk_t] of chunk_r;
  next_free: pointer_t;
  input: input_r;                        -- PI
  sa: stage_r;
  sd: stage_r;
  side: side_r;
  queue: queue_r;
  engine: array [engine_t] of engine_r;
  channel: channel_r;
  response: response_r;
  low: array [engine_t] of low_r;        -- first WRITE beats held by the spill area

-- HELPERS

function lowest_free(): pointer_t;
begin
  for c: chunk_t do
    if !chunks[c].used then return c; endif;
  endfor;
  return CHUNKS;
end;

function free_chunks(): count_t;
var n: count_t;
begin
  n := 0;
  for c: chunk_t do
    if !chunks[c].used then n := n + 1; endif;
  endfor;
  return n;
end;

function holds(s: slot_t): boolean;
begin
  for e: engine_t do
    if engine[e].state != IDLE & engine[e].slot = s then return true; endif;
  endfor;
  return false;
end;

function fence_clear(e: engine_t): boolean;
begin
  if sd.valid & sd.fence[e] then return false; endif;
  for i := 0 to SIDE_DEPTH-1 do
    if i < side.count & side.entry[i].fence[e] then return false; endif;
  endfor;
  return true;
end;

function unissued(): 0..SIDE_DEPTH;
begin
  for i := 0 to SIDE_DEPTH-1 do
    if i < side.count & !side.entry[i].issued then return i; endif;
  endfor;
  return SIDE_DEPTH;
end;

function wants(source: source_t): boolean;
var e: engine_t;
begin
  if source = 0 then return unissued() < SIDE_DEPTH; endif;
  e := source - 1;
  switch engine[e].state
  case EREAD_REQ, ALLOC_REQ, WRITE_LOW, WRITE_HIGH:
    return true;
  case FREE_REQ:
    return fence_clear(e);
  else
    return false;
  endswitch;
end;

-- The favoured requester matters only when two of them meet.
function contention(): boolean;
var port_requests: 0..ENGINES;
    channel_requests: 0..SOURCES;
begin
  port_requests := 0;
  for e: engine_t do
    if engine[e].state = READ | engine[e].state = SLOT_WRITE then port_requests := port_requests + 1; endif;
  endfor;
  channel_requests := 0;
  for source: source_t do
    if wants(source) then channel_requests := channel_requests + 1; endif;
  endfor;
  return port_requests > 1 | channel_requests > 1;
end;

function awaited(c: chunk_t): boolean;
begin
  if sd.valid & sd.chunk = c then return true; endif;
  for i := 0 to SIDE_DEPTH-1 do
    if i < side.count & side.entry[i].chunk = c then return true; endif;
  endfor;
  for e: engine_t do
    if engine[e].state = EREAD_WAIT & engine[e].old_chunk = c then return true; endif;
  endfor;
  return false;
end;

procedure push(source: source_t; op: spill_op_e; c: chunk_t; beat: 0..1; s: slot_t);
var m: message_r;
begin
  undefine m;
  m.op := op;
  m.source := source;
  m.chunk := c;
  if op = WRITE then m.beat := beat; endif;
  if op != FREE then m.slot := s; endif;
  channel.entry[channel.count] := m;
  channel.count := channel.count + 1;
end;

procedure push_alloc(e: engine_t);
var m: message_r;
begin
  undefine m;
  m.op := ALLOC;
  m.source := e + 1;
  m.reserve := engine[e].old_spill;
  channel.entry[channel.count] := m;
  channel.count := channel.count + 1;
end;

procedure pop_channel();
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then channel.entry[i] := channel.entry[i+1]; endif;
  endfor;
  undefine channel.entry[CHANNEL_DEPTH-1];
  channel.count := channel.count - 1;
end;

procedure pop_side();
begin
  for i := 0 to SIDE_DEPTH-1 do
    if i + 1 < SIDE_DEPTH then side.entry[i] := side.entry[i+1]; endif;
  endfor;
  undefine side.entry[SIDE_DEPTH-1];
  side.count := side.count - 1;
end;

procedure clear_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure no_fence(var fence: fence_t);
begin
  for e: engine_t do fence[e] := false; endfor;
end;

function quiescent(): boolean;
begin
  if input.valid | sa.valid | sd.valid | side.count > 0 | queue.count > 0 | channel.count > 0
     | response.valid then
    return false;
  endif;
  for e: engine_t do
    if engine[e].state != IDLE | low[e].valid then return false; endif;
  endfor;
  return true;
end;

-- SPILL AREA
-- Serves the channel head in a cycle that the four-way arbiter gives to this partition. The answer is seen by the
-- partition in the next cycle.

procedure spill_serve();
var m: message_r;
    e: engine_t;
    free: count_t;
    granted: boolean;
begin
  m := channel.entry[0];
  pop_channel();
  undefine response;
  response.valid := false;

  switch m.op
  case LREAD:
    assert chunks[m.chunk].used "lookup reads a freed chunk";
    assert chunks[m.chunk].written & chunks[m.chunk].slot = m.slot "lookup reads data of another segment";
    response.valid := true;
    response.op := LREAD;
    response.source := 0;
    response.chunk := m.chunk;

  case EREAD:
    assert chunks[m.chunk].used & chunks[m.chunk].written & chunks[m.chunk].slot = m.slot
      "engine reads data of another segment";
    response.valid := true;
    response.op := EREAD;
    response.source := m.source;
    response.chunk := m.chunk;

  case ALLOC:
    free := free_chunks();
    granted := next_free < CHUNKS & (free > RESERVE | (m.reserve & free > 0));
    assert granted | !m.reserve "replacing a chunk finds the reserve empty";
    response.valid := true;
    response.op := ALLOC;
    response.source := m.source;
    response.granted := granted;
    if granted then
      assert !chunks[next_free].used "ALLOC grants a chunk in use";
      chunks[next_free].used := true;
      chunks[next_free].written := false;
      response.chunk := next_free;
    endif;

  case WRITE:
    e := m.source - 1;
    if !chunks[m.chunk].used | chunks[m.chunk].written then error "WRITE to a chunk that is not being filled"; endif;
    if m.beat = 0 then
      if low[e].valid then error "second low beat"; endif;
      low[e].valid := true;
      low[e].chunk := m.chunk;
      low[e].slot := m.slot;
    else
      if !low[e].valid | low[e].chunk != m.chunk then error "high beat without its low beat"; endif;
      chunks[m.chunk].written := true;
      chunks[m.chunk].slot := low[e].slot;
      undefine low[e];
      low[e].valid := false;
    endif;

  case FREE:
    if !chunks[m.chunk].used then error "FREE of a free chunk"; endif;
    assert !awaited(m.chunk) "chunk freed while a read of its old data is pending";
    undefine chunks[m.chunk];
    chunks[m.chunk].used := false;
    chunks[m.chunk].written := false;
  endswitch;

  -- next free chunk from the bitmap's next state
  next_free := lowest_free();
end;

-- START

startstate
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].spill := false;
  endfor;
  for c: chunk_t do
    undefine chunks[c];
    chunks[c].used := false;
    chunks[c].written := false;
  endfor;
  next_free := 0;
  changes_left := CHANGES;
  undefine input;
  input.valid := false;
  clear_stage(sa);
  clear_stage(sd);
  undefine side;
  side.count := 0;
  undefine queue;
  queue.count := 0;
  for e: engine_t do
    undefine engine[e];
    engine[e].state := IDLE;
    undefine low[e];
    low[e].valid := false;
  endfor;
  undefine channel;
  channel.count := 0;
  undefine response;
  response.valid := false;
end;

-- CLOCK
-- One rule firing is one clock edge. The inputs are the request offered to the partition, whether the spill
-- arbiter serves this partition, and which requester the slot port and spill client favour. Every slot is valid,
-- and only lookups whose offset lies above the inline exceptions are offered.

ruleset arrival: arrival_e; s: slot_t; grant: boolean; pick: source_t do
  rule "clock"
    (!grant | channel.count > 0) & (pick = 0 | contention())
  ==>
  var was_state: array [engine_t] of engine_e;
      was_response: response_r;
      was_sa_valid: boolean;
      was_sd_valid: boolean;
      was_side_count: 0..SIDE_DEPTH;
      was_queue_count: 0..QUEUE_DEPTH;
      port: 0..ENGINES;                  -- engine that has the slot port, ENGINES for none
      lookup_port: boolean;
      winner: 0..SOURCES;                -- spill client grant, SOURCES for none
      e: engine_t;
      source: source_t;
      i: 0..SIDE_DEPTH;
      pick_queue: 0..QUEUE_DEPTH;
      blocked: boolean;
      change: change_r;
      older: 0..QUEUE_DEPTH;
      input_moves: boolean;
  begin
    for k: engine_t do was_state[k] := engine[k].state; endfor;
    was_response := response;
    was_sa_valid := sa.valid;
    was_sd_valid := sd.valid;
    was_side_count := side.count;
    was_queue_count := queue.count;

    -- slot port, engines first
    port := ENGINES;
    for k := 0 to ENGINES-1 do
      e := (pick + k) % ENGINES;
      if port = ENGINES & (engine[e].state = READ | engine[e].state = SLOT_WRITE) then port := e; endif;
    endfor;
    lookup_port := sa.valid & port = ENGINES;

    -- spill client
    winner := SOURCES;
    if channel.count < CHANNEL_DEPTH then
      for k := 0 to SOURCES-1 do
        source := (pick + k) % SOURCES;
        if winner = SOURCES & wants(source) then winner := source; endif;
      endfor;
    endif;

    -- ANSWERS FROM THE SPILL AREA
    if was_response.valid then
      if was_response.source = 0 then
        if side.count = 0 | !side.entry[0].issued | side.entry[0].chunk != was_response.chunk then
          error "LREAD answer not expected";
        endif;
        pop_side();
      else
        e := was_response.source - 1;
        switch was_response.op
        case EREAD:
          if engine[e].state != EREAD_WAIT then error "EREAD answer not expected"; endif;
          engine[e].state := ENCODE;
        case ALLOC:
          if engine[e].state != ALLOC_WAIT then error "ALLOC answer not expected"; endif;
          if was_response.granted then
            engine[e].new_chunk := was_response.chunk;
            engine[e].state := WRITE_LOW;
          else
            engine[e].state := RESPOND;
          endif;
        else
          error "answer of a kind an engine never asks for";
        endswitch;
      endif;
    endif;

    -- SPILL AREA
    if grant & channel.count > 0 then
      spill_serve();
    else
      undefine response;
      response.valid := false;
    endif;

    -- ENGINES
    for k: engine_t do
      switch was_state[k]
      case READ:
        if port = k then
          engine[k].old_spill := slots[engine[k].slot].spill;
          if engine[k].old_spill then
            engine[k].old_chunk := slots[engine[k].slot].chunk;
            engine[k].state := EREAD_REQ;
          else
            engine[k].state := ENCODE;
          endif;
        endif;

      case EREAD_REQ:
        if winner = k + 1 then
          push(k + 1, EREAD, engine[k].old_chunk, 0, engine[k].slot);
          engine[k].state := EREAD_WAIT;
        endif;

      case ENCODE:
        engine[k].state := ALLOC_REQ;

      case ALLOC_REQ:
        if winner = k + 1 then
          push_alloc(k);
          engine[k].state := ALLOC_WAIT;
        endif;

      case WRITE_LOW:
        if winner = k + 1 then
          push(k + 1, WRITE, engine[k].new_chunk, 0, engine[k].slot);
          engine[k].state := WRITE_HIGH;
        endif;

      case WRITE_HIGH:
        if winner = k + 1 then
          push(k + 1, WRITE, engine[k].new_chunk, 1, engine[k].slot);
          engine[k].state := SLOT_WRITE;
        endif;

      case SLOT_WRITE:
        if port = k then
          slots[engine[k].slot].spill := true;
          slots[engine[k].slot].chunk := engine[k].new_chunk;
          if engine[k].old_spill then
            -- fence the lookups that read the old slot
            if sd.valid then sd.fence[k] := true; endif;
            for j := 0 to SIDE_DEPTH-1 do
              if j < side.count & !side.entry[j].issued then side.entry[j].fence[k] := true; endif;
            endfor;
            engine[k].state := FREE_REQ;
          else
            engine[k].state := RESPOND;
          endif;
        endif;

      case FREE_REQ:
        if winner = k + 1 then
          push(k + 1, FREE, engine[k].old_chunk, 0, engine[k].slot);
          engine[k].state := RESPOND;
        endif;

      case RESPOND:
        for j := 0 to QUEUE_DEPTH-1 do
          if j < queue.count & queue.entry[j].slot = engine[k].slot then
            queue.entry[j].older := queue.entry[j].older - 1;
          endif;
        endfor;
        undefine engine[k];
        engine[k].state := IDLE;
      endswitch;
    endfor;

    -- LOOKUP READ
    if winner = 0 then
      i := unissued();
      push(0, LREAD, side.entry[i].chunk, 0, side.entry[i].slot);
      side.entry[i].issued := true;
      no_fence(side.entry[i].fence);
    endif;

    -- UPDATE QUEUE
    -- The oldest change whose slot no engine holds and that no older queued change names goes to an idle engine.
    e := 0;
    while e < ENGINES - 1 & was_state[e] != IDLE do e := e + 1; endwhile;
    if was_state[e] = IDLE & engine[e].state = IDLE then
      pick_queue := QUEUE_DEPTH;
      for j := 0 to QUEUE_DEPTH-1 do
        if pick_queue = QUEUE_DEPTH & j < queue.count then
          blocked := holds(queue.entry[j].slot);
          for k := 0 to QUEUE_DEPTH-1 do
            if k < j & queue.entry[k].slot = queue.entry[j].slot then blocked := true; endif;
          endfor;
          if !blocked then pick_queue := j; endif;
        endif;
      endfor;
      if pick_queue < QUEUE_DEPTH then
        change := queue.entry[pick_queue];
        assert change.older = 0 "change overtakes an earlier change of its slot";
        for j := 0 to QUEUE_DEPTH-1 do
          if j >= pick_queue & j + 1 < QUEUE_DEPTH then queue.entry[j] := queue.entry[j+1]; endif;
        endfor;
        undefine queue.entry[QUEUE_DEPTH-1];
        queue.count := queue.count - 1;
        engine[e].slot := change.slot;
        engine[e].state := READ;
      endif;
    endif;

    -- LOOKUP PIPELINE
    -- A lookup enters SA only when the side queue has a place for it and for every lookup ahead of it, so the
    -- stages behind SA never stall.
    if sd.valid then
      if side.count >= SIDE_DEPTH then error "side queue overflow"; endif;
      side.entry[side.count].slot := sd.slot;
      side.entry[side.count].chunk := sd.chunk;
      side.entry[side.count].issued := false;
      side.entry[side.count].fence := sd.fence;
      side.count := side.count + 1;
      clear_stage(sd);
    endif;
    if lookup_port then
      if slots[sa.slot].spill then
        sd.valid := true;
        sd.slot := sa.slot;
        sd.chunk := slots[sa.slot].chunk;
        no_fence(sd.fence);
      endif;
      clear_stage(sa);
    endif;

    -- INPUT REGISTER
    input_moves := false;
    if input.valid then
      if input.lookup then
        if (!was_sa_valid | lookup_port)
           & was_side_count + (was_sa_valid ? 1 : 0) + (was_sd_valid ? 1 : 0) < SIDE_DEPTH then
          sa.valid := true;
          sa.slot := input.slot;
          input_moves := true;
        endif;
      elsif was_queue_count < QUEUE_DEPTH then
        older := 0;
        for j := 0 to QUEUE_DEPTH-1 do
          if j < queue.count & queue.entry[j].slot = input.slot then older := older + 1; endif;
        endfor;
        if holds(input.slot) then older := older + 1; endif;
        queue.entry[queue.count].slot := input.slot;
        queue.entry[queue.count].older := older;
        queue.count := queue.count + 1;
        input_moves := true;
      endif;
      if input_moves then
        undefine input;
        input.valid := false;
      endif;
    endif;

    if !input.valid & arrival != NOTHING & (arrival = LOOKUP | changes_left > 0) then
      if arrival != LOOKUP then changes_left := changes_left - 1; endif;
      input.valid := true;
      input.lookup := arrival = LOOKUP;
      input.slot := s;
    endif;
  end;
end;

-- PROPERTIES

-- Each used chunk is held by exactly one of: a slot, a grant on its way, the engine filling it, a FREE on its way.
function chunks_accounted(): boolean;
var claims: array [chunk_t] of 0..8;
begin
  for c: chunk_t do claims[c] := 0; endfor;
  for s: slot_t do
    if slots[s].spill then claims[slots[s].chunk] := claims[slots[s].chunk] + 1; endif;
  endfor;
  if response.valid & response.op = ALLOC & response.granted then
    claims[response.chunk] := claims[response.chunk] + 1;
  endif;
  for e: engine_t do
    if engine[e].state = WRITE_LOW | engine[e].state = WRITE_HIGH | engine[e].state = SLOT_WRITE then
      claims[engine[e].new_chunk] := claims[engine[e].new_chunk] + 1;
    endif;
    if engine[e].state = FREE_REQ then
      claims[engine[e].old_chunk] := claims[engine[e].old_chunk] + 1;
    endif;
  endfor;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < channel.count & channel.entry[i].op = FREE then
      claims[channel.entry[i].chunk] := claims[channel.entry[i].chunk] + 1;
    endif;
  endfor;
  for c: chunk_t do
    if claims[c] != (chunks[c].used ? 1 : 0) then return false; endif;
  endfor;
  return true;
end;

invariant "every used chunk has exactly one holder and a free chunk none"
  chunks_accounted();

invariant "at rest every used chunk is written and owned by the slot it names"
  quiescent() ->
  forall c: chunk_t do
    chunks[c].used -> chunks[c].written & slots[chunks[c].slot].spill & slots[chunks[c].slot].chunk = c
  end;

liveness "pending work drains" quiescent();
