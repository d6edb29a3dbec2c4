-- ============================================================================
-- tile.m : tile message path, cycle by cycle
-- ============================================================================

-- Scaled from the design: 16 combining entries, 256 queue places, rx_ready
-- falling at 248 held messages, drain while the queue holds fewer than 4,
-- 10 contexts, 512 vertices, 32-bit values.
const
  SLOTS:        2;
  QUEUE:        4;
  LIMIT:        4;
  DRAIN_BELOW:  2;
  CONTEXTS:     2;
  VERTICES:     2;
  HANDLERS:     2;
  VALUES:       2;
  BUDGET:       4;
  ACCESSES:     1;

  -- Rules of the specification, each of which can be switched off to show
  -- the counterexample that it prevents
  VICTIM_MISS:      true;
  SPARE_HITS:       true;
  OWN_AT_DECISION:  true;
  LINK_WAITS:       true;

  -- Decision that the plan leaves open
  SPARE_VICTIM:     true;

  ARRIVALS:     1 + VERTICES * (1 + HANDLERS) * VALUES;
  ACTIONS:      1 + 2 * CONTEXTS;
  REQUESTS:     3;

type
  vertex_id:   0..VERTICES-1;
  handler_id:  0..HANDLERS-1;
  value_t:     0..VALUES-1;
  slot_id:     0..SLOTS-1;
  context_id:  0..CONTEXTS-1;
  parity:      0..1;

  message_t: record
    vertex:   vertex_id;
    plain:    boolean;
    handler:  handler_id;
    value:    value_t;
    seq:      parity;
  end;

  entry_t: record
    valid:    boolean;
    vertex:   vertex_id;
    handler:  handler_id;
    value:    value_t;
    rank:     slot_id;
  end;

  step_t: enum { Pass, Hit, Allocate, Evict };

  update_t: record
    full:     boolean;
    message:  message_t;
    step:     step_t;
    slot:     slot_id;
  end;

  phase_t: enum { Free, Load1, Load2, Load3, Running, Written };

  context_t: record
    phase:    phase_t;
    vertex:   vertex_id;
    value:    value_t;
    epoch:    parity;
  end;

  write_t: record
    full:     boolean;
    vertex:   vertex_id;
    value:    value_t;
    epoch:    parity;
  end;

  link_t: record
    full:     boolean;
    write:    boolean;
    vertex:   vertex_id;
    value:    value_t;
  end;

  tile_t: record
    -- pipeline registers
    incoming:     record full: boolean; message: message_t; end;
    update:       update_t;
    entries:      array [slot_id] of entry_t;
    queue:        array [0..QUEUE-1] of message_t;
    queued:       0..QUEUE;
    contexts:     array [context_id] of context_t;
    link:         link_t;

    -- vertex-state banks and the accesses that land at the next edge
    state:        array [vertex_id] of value_t;
    pipe_write:   write_t;
    link_write:   write_t;
    link_read:    record full: boolean; vertex: vertex_id; end;

    -- reference values
    expected:     array [vertex_id] of value_t;
    epoch:        array [vertex_id] of parity;
    marked:       boolean;
    arrivals:     0..BUDGET;
    accesses:     0..ACCESSES;
    finished:     boolean;
    linked:       array [vertex_id] of boolean;
    plain_in:     array [vertex_id] of parity;
    plain_out:    array [vertex_id] of parity;
  end;

var
  tile: tile_t;

-- ============================================================================
-- Vertex functions
-- ============================================================================

-- Vertex 0 takes add updates and vertex 1 takes min updates. A plain message
-- runs the same handler function, so the final value is order independent.
function apply(v: vertex_id; old: value_t; x: value_t): value_t;
begin
  if v = 0 then
    return (old + x) % VALUES;
  elsif x < old then
    return x;
  else
    return old;
  endif;
end;

function identity(v: vertex_id): value_t;
begin
  if v = 0 then
    return 0;
  else
    return VALUES - 1;
  endif;
end;

function same_key(e: entry_t; m: message_t): boolean;
begin
  return e.valid & !m.plain & e.vertex = m.vertex & e.handler = m.handler;
end;

function from_entry(e: entry_t): message_t;
var
  m: message_t;
begin
  m.vertex := e.vertex;
  m.plain := false;
  m.handler := e.handler;
  m.value := e.value;
  m.seq := 0;
  return m;
end;

function held(): 0..QUEUE + SLOTS + 2;
var
  total: 0..QUEUE + SLOTS + 2;
begin
  total := tile.queued;
  if tile.incoming.full then total := total + 1; endif;
  if tile.update.full then total := total + 1; endif;
  for j: slot_id do
    if tile.entries[j].valid then total := total + 1; endif;
  endfor;
  return total;
end;

function owned(var contexts: array [context_id] of context_t; v: vertex_id): boolean;
begin
  return exists c: context_id do
      contexts[c].phase != Free
    & contexts[c].vertex = v
    & (OWN_AT_DECISION | contexts[c].phase = Running | contexts[c].phase = Written)
  end;
end;

-- ============================================================================
-- Combining buffer ages
-- ============================================================================

procedure retire(var s: tile_t; j: slot_id);
begin
  for k: slot_id do
    if s.entries[k].valid & s.entries[k].rank > s.entries[j].rank then
      s.entries[k].rank := s.entries[k].rank - 1;
    endif;
  endfor;
  undefine s.entries[j];
  s.entries[j].valid := false;
end;

procedure install(var s: tile_t; j: slot_id; m: message_t);
var
  count: 0..SLOTS;
begin
  count := 0;
  for k: slot_id do
    if s.entries[k].valid & k != j then count := count + 1; endif;
  endfor;
  s.entries[j].valid := true;
  s.entries[j].vertex := m.vertex;
  s.entries[j].handler := m.handler;
  s.entries[j].value := m.value;
  s.entries[j].rank := count;
end;

procedure push(var s: tile_t; m: message_t);
begin
  assert s.queued < QUEUE "message queue overflow";
  s.queue[s.queued] := m;
  s.queued := s.queued + 1;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- arrival: 0 none, then (vertex, kind, value) with kind 0 plain, 1+h handler h
-- action:  0 none, vst of context c, done of context c
-- request: 0 none, 1 read of vertex 0, 2 write of vertex 0
procedure cycle(var s: tile_t; arrival: 0..ARRIVALS-1; action: 0..ACTIONS-1; request: 0..REQUESTS-1);
var
  before:     tile_t;
  message:    message_t;
  decision:   step_t;
  target:     slot_id;
  oldest:     slot_id;
  found:      boolean;
  writes:     0..3;
  drain:      boolean;
  drained:    slot_id;
  pipe_busy:  boolean;
  pipe_bank:  boolean;
  pipe_vertex: vertex_id;
  dispatch:   boolean;
  free:       context_id;
  head:       message_t;
  code:       0..ARRIVALS;
  vertex:     vertex_id;
  kind:       0..HANDLERS;
begin
  before := s;
  writes := 0;

  -- Match stage: the message in the receive register against every entry and
  -- against the message in the update stage
  if before.incoming.full then
    message := before.incoming.message;
    found := false;
    if message.plain then
      decision := Pass;
    else
      for j: slot_id do
        if !found & same_key(before.entries[j], message)
           & !(VICTIM_MISS & before.update.full
               & (before.update.step = Evict | before.update.step = Allocate)
               & before.update.slot = j) then
          found := true;
          decision := Hit;
          target := j;
        endif;
      endfor;
      if !found & before.update.full & before.update.step != Pass
         & !before.update.message.plain
         & before.update.message.vertex = message.vertex
         & before.update.message.handler = message.handler then
        found := true;
        decision := Hit;
        target := before.update.slot;
      endif;
      if !found then
        for j: slot_id do
          if !found & !before.entries[j].valid
             & !(before.update.full & before.update.step = Allocate & before.update.slot = j) then
            found := true;
            decision := Allocate;
            target := j;
          endif;
        endfor;
      endif;
      if !found then
        -- Oldest entry that the update stage is not using
        for j: slot_id do
          if before.entries[j].valid
             & !(before.update.full & before.update.step != Pass & before.update.slot = j)
             & (!found | before.entries[j].rank < before.entries[oldest].rank) then
            found := true;
            oldest := j;
          endif;
        endfor;
        assert found "no victim for a full buffer";
        decision := Evict;
        target := oldest;
      endif;
    endif;
  endif;

  -- Update stage, writing back in its own cycle
  if before.update.full then
    message := before.update.message;
    switch before.update.step
    case Pass:
      push(s, message);
      writes := writes + 1;
    case Hit:
      assert same_key(s.entries[before.update.slot], message) "update hit a slot of another key";
      s.entries[before.update.slot].value := apply(message.vertex, s.entries[before.update.slot].value, message.value);
    case Allocate:
      assert !s.entries[before.update.slot].valid "allocation over a live entry";
      install(s, before.update.slot, message);
    case Evict:
      assert s.entries[before.update.slot].valid "eviction of an empty slot";
      push(s, from_entry(s.entries[before.update.slot]));
      writes := writes + 1;
      retire(s, before.update.slot);
      install(s, before.update.slot, message);
    endswitch;
  endif;

  -- Drain into a free write slot of the queue. The candidate is the oldest
  -- entry that the update stage does not hold, and it stays while the match
  -- stage hits it or takes a victim.
  drain := false;
  if writes = 0 & before.queued < DRAIN_BELOW then
    for j: slot_id do
      if before.entries[j].valid
         & !(SPARE_HITS & before.update.full & before.update.step != Pass & before.update.slot = j)
         & (!drain | before.entries[j].rank < before.entries[drained].rank) then
        drain := true;
        drained := j;
      endif;
    endfor;
    if drain & before.incoming.full & !before.incoming.message.plain then
      if SPARE_HITS & decision = Hit & target = drained then
        drain := false;
      endif;
      if SPARE_VICTIM & decision = Evict then
        drain := false;
      endif;
    endif;
    if drain then
      push(s, from_entry(before.entries[drained]));
      writes := writes + 1;
      retire(s, drained);
    endif;
  endif;
  assert writes <= 1 "two queue writes in one cycle";

  -- Pipeline instruction in EX
  pipe_busy := false;
  pipe_bank := false;
  if action >= 1 & action <= CONTEXTS then
    -- vst of the context's own vertex
    pipe_busy := true;
    pipe_bank := true;
    pipe_vertex := s.contexts[action - 1].vertex;
    s.pipe_write.full := true;
    s.pipe_write.vertex := pipe_vertex;
    s.pipe_write.value := before.contexts[action - 1].value;
    s.pipe_write.epoch := before.contexts[action - 1].epoch;
    s.contexts[action - 1].phase := Written;
  else
    undefine s.pipe_write;
    s.pipe_write.full := false;
  endif;
  if action > CONTEXTS then
    undefine s.contexts[action - CONTEXTS - 1];
    s.contexts[action - CONTEXTS - 1].phase := Free;
  endif;

  -- Dispatch decision
  dispatch := false;
  if !pipe_busy & before.queued > 0 then
    head := before.queue[0];
    for c: context_id do
      if !dispatch & before.contexts[c].phase = Free then
        dispatch := true;
        free := c;
      endif;
    endfor;
    if owned(before.contexts, head.vertex) then
      dispatch := false;
    endif;
  endif;

  -- Contexts being loaded
  for c: context_id do
    switch before.contexts[c].phase
    case Load1:
      -- The handler's result replaces a0 once the vertex state is read
      s.contexts[c].value := apply(before.contexts[c].vertex,
                                   before.state[before.contexts[c].vertex],
                                   before.contexts[c].value);
      s.contexts[c].epoch := before.epoch[before.contexts[c].vertex];
      s.contexts[c].phase := Load2;
    case Load2:
      s.contexts[c].phase := Load3;
    case Load3:
      s.contexts[c].phase := Running;
    else
    endswitch;
  endfor;

  if dispatch then
    if head.plain then
      assert head.seq = s.plain_out[head.vertex] "plain messages to one vertex out of order";
      s.plain_out[head.vertex] := 1 - s.plain_out[head.vertex];
    endif;

    s.contexts[free].phase := Load1;
    s.contexts[free].vertex := head.vertex;
    s.contexts[free].value := head.value;
    for p: 0..QUEUE-1 do
      if p + 1 < s.queued then
        s.queue[p] := s.queue[p + 1];
      endif;
    endfor;
    undefine s.queue[s.queued - 1];
    s.queued := s.queued - 1;
  endif;

  -- Link access: last on its bank, and never to an owned vertex
  undefine s.link_write;
  s.link_write.full := false;
  undefine s.link_read;
  s.link_read.full := false;
  if before.link.full
     & !(LINK_WAITS & owned(before.contexts, before.link.vertex))
     & !(LINK_WAITS & dispatch & head.vertex = before.link.vertex)
     & !(pipe_bank & pipe_vertex = before.link.vertex)
     & !(dispatch & head.vertex = before.link.vertex) then
    if before.link.write then
      s.link_write.full := true;
      s.link_write.vertex := before.link.vertex;
      s.link_write.value := before.link.value;
    else
      assert !(before.pipe_write.full & before.pipe_write.vertex = before.link.vertex)
             "link read of a vertex with a handler write in flight";
      s.link_read.full := true;
      s.link_read.vertex := before.link.vertex;
    endif;
    undefine s.link;
    s.link.full := false;
  endif;
  if request != 0 & !before.link.full then
    s.accesses := s.accesses + 1;
    s.link.full := true;
    s.link.vertex := 0;
    if request = 1 then
      s.link.write := false;
    else
      s.link.write := true;
      s.link.value := VALUES - 1;
    endif;
  endif;

  -- Vertex-state banks at the end of the cycle
  if before.pipe_write.full then
    assert before.pipe_write.epoch = before.epoch[before.pipe_write.vertex]
           "vertex written between a handler's read and its vst";
    s.state[before.pipe_write.vertex] := before.pipe_write.value;
  endif;
  if before.link_write.full then
    s.state[before.link_write.vertex] := before.link_write.value;
    s.epoch[before.link_write.vertex] := 1 - before.epoch[before.link_write.vertex];
    s.linked[before.link_write.vertex] := true;
  endif;

  -- Stage registers move on
  if before.incoming.full then
    s.update.full := true;
    s.update.message := before.incoming.message;
    s.update.step := decision;
    if decision = Pass then
      undefine s.update.slot;
    else
      s.update.slot := target;
    endif;
  else
    undefine s.update;
    s.update.full := false;
  endif;

  undefine s.incoming;
  s.incoming.full := false;
  if arrival != 0 then
    code := arrival - 1;
    vertex := code / ((1 + HANDLERS) * VALUES);
    code := code % ((1 + HANDLERS) * VALUES);
    kind := code / VALUES;
    s.incoming.full := true;
    s.incoming.message.vertex := vertex;
    s.incoming.message.plain := kind = 0;
    s.incoming.message.handler := kind = 0 ? 0 : kind - 1;
    s.incoming.message.value := code % VALUES;
    s.incoming.message.seq := 0;
    if kind = 0 then
      s.incoming.message.seq := s.plain_in[vertex];
      s.plain_in[vertex] := 1 - s.plain_in[vertex];
    endif;
    s.expected[vertex] := apply(vertex, s.expected[vertex], code % VALUES);
    s.arrivals := s.arrivals + 1;
    if code % VALUES != identity(vertex) then
      s.marked := true;
    endif;
  endif;
end;

-- ============================================================================
-- Inputs allowed in a cycle
-- ============================================================================

-- Every message carries the identity of its vertex's function except one,
-- which must change the final value exactly once.
function arrival_value_ok(arrival: 0..ARRIVALS-1): boolean;
var
  code: 0..ARRIVALS;
begin
  if arrival = 0 then
    return true;
  endif;
  code := arrival - 1;
  return code % VALUES = identity(code / ((1 + HANDLERS) * VALUES)) | !tile.marked;
end;

function arrival_allowed(arrival: 0..ARRIVALS-1): boolean;
begin
  return arrival = 0 | (held() < LIMIT & tile.arrivals < BUDGET);
end;

function action_allowed(action: 0..ACTIONS-1): boolean;
begin
  if action = 0 then
    return true;
  elsif action <= CONTEXTS then
    return tile.contexts[action - 1].phase = Running;
  else
    return tile.contexts[action - CONTEXTS - 1].phase = Written;
  endif;
end;

function request_allowed(request: 0..REQUESTS-1): boolean;
begin
  return request = 0
       | (!tile.link.full & tile.accesses < ACCESSES);
end;

ruleset arrival: 0..ARRIVALS-1; action: 0..ACTIONS-1; request: 0..REQUESTS-1 do
  rule "cycle"
    arrival_value_ok(arrival)
    & arrival_allowed(arrival)
    & action_allowed(action)
    & request_allowed(request)
  ==>
  begin
    cycle(tile, arrival, action, request);
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  undefine tile;
  tile.incoming.full := false;
  tile.update.full := false;
  for j: slot_id do
    tile.entries[j].valid := false;
  endfor;
  tile.queued := 0;
  for c: context_id do
    tile.contexts[c].phase := Free;
  endfor;
  tile.link.full := false;
  tile.pipe_write.full := false;
  tile.link_write.full := false;
  tile.link_read.full := false;
  for v: vertex_id do
    tile.state[v] := identity(v);
    tile.expected[v] := identity(v);
    tile.epoch[v] := 0;
    tile.plain_in[v] := 0;
    tile.plain_out[v] := 0;
    tile.linked[v] := false;
  endfor;
  tile.marked := false;
  tile.arrivals := 0;
  tile.accesses := 0;
  tile.finished := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function idle(v: vertex_id): boolean;
begin
  return !(tile.incoming.full & tile.incoming.message.vertex = v)
       & !(tile.update.full & tile.update.message.vertex = v)
       & (forall j: slot_id do !(tile.entries[j].valid & tile.entries[j].vertex = v) end)
       & (forall p: 0..QUEUE-1 do !(p < tile.queued & tile.queue[p].vertex = v) end)
       & (forall c: context_id do !(tile.contexts[c].phase != Free & tile.contexts[c].vertex = v) end)
       & !(tile.pipe_write.full & tile.pipe_write.vertex = v)
       & !(tile.link_write.full & tile.link_write.vertex = v)
       & !(tile.link.full & tile.link.vertex = v);
end;

invariant "two contexts own one vertex"
  forall c: context_id do forall d: context_id do
    (c != d & tile.contexts[c].phase != Free & tile.contexts[d].phase != Free)
    -> tile.contexts[c].vertex != tile.contexts[d].vertex
  end end;

-- Link writes overwrite the vertex, so the sum over messages holds without them.
invariant "final vertex value differs from the updates"
  forall v: vertex_id do
    (idle(v) & !tile.linked[v]) -> tile.state[v] = tile.expected[v]
  end;

function settled(): boolean;
begin
  return forall v: vertex_id do idle(v) end;
end;

-- A run ends once every message has arrived and every vertex has settled.
-- The flag below keeps that end from looking like a stuck state, so the
-- checker's stuck-state search finds only real deadlocks.
rule "run complete"
  tile.arrivals = BUDGET & tile.accesses = ACCESSES & settled()
==>
begin
  tile.finished := !tile.finished;
end;
