-- ============================================================================
-- ring.m : ring flow control with handler sends and resets
-- ============================================================================

-- Scaled from the design: places 4, credit wait 24, neighbour skew 8 plus
-- the synchronizer, patience 8, tile places 272, inject queue 4, bound 240.
const
  STOPS:      3;
  PLACES:     2;
  WAIT:       3;
  SKEW:       1;
  AGE_LIMIT:  4;
  PATIENCE:   2;
  ONE_CREDIT: false;
  CAPACITY:   2;
  INJECT:     1;
  BOUND:      true;
  LIMIT:      2;
  ORDER:      false;
  SENDS:      2;
  HOT:        false;
  RESETS:     0;
  FABRIC:     false;
  STALL:      8;
  OVERDUE:    12;
  TIMELY:     false;
  MASKS:      8;
  MESSAGES:   21;

type
  stop_id:   0..STOPS-1;
  parity:    0..1;

  flit_t: record
    source:  stop_id;
    target:  stop_id;
    seq:     parity;
  end;

  stop_t: record
    active:     boolean;
    age:        1..AGE_LIMIT;
    buffer:     array [0..PLACES-1] of flit_t;
    count:      0..PLACES;
    credits:    0..PLACES;
    owed:       0..PLACES;
    pulse:      boolean;
    waited:     0..PATIENCE;
    overdue:    0..OVERDUE;
    congested:  boolean;
  end;

  tile_t: record
    in_reset:   boolean;
    queue:      0..CAPACITY;
    pending:    0..2;
    targets:    array [1..2] of stop_id;
    inject:     array [0..INJECT-1] of flit_t;
    injects:    0..INJECT;
  end;

var
  stops:        array [stop_id] of stop_t;
  tiles:        array [stop_id] of tile_t;
  in_flight:    array [stop_id] of 0..MESSAGES;
  sent_seq:     array [stop_id] of array [stop_id] of parity;
  seen_seq:     array [stop_id] of array [stop_id] of parity;
  resets_left:  0..RESETS;
  stalled:      0..STALL;
  frozen:       0..STALL;

-- ============================================================================
-- Helpers
-- ============================================================================

function downstream(i: stop_id): stop_id;
begin
  return (i + 1) % STOPS;
end;

function upstream(i: stop_id): stop_id;
begin
  return (i + STOPS - 1) % STOPS;
end;

function chosen(mask: 0..MASKS-1; i: stop_id): boolean;
var
  rest: 0..MASKS-1;
begin
  rest := mask;
  for j: stop_id do
    if j = i then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

-- A stop still in reset must leave it once a neighbour has been out SKEW cycles.
function forced(i: stop_id): boolean;
begin
  return !stops[i].active
       & ((stops[downstream(i)].active & stops[downstream(i)].age >= SKEW)
        | (stops[upstream(i)].active & stops[upstream(i)].age >= SKEW));
end;

function ready(t: stop_id): boolean;
begin
  return !tiles[t].in_reset & tiles[t].queue < CAPACITY;
end;

procedure pop_buffer(var s: stop_t);
begin
  for p: 0..PLACES-1 do
    if p + 1 < s.count then
      s.buffer[p] := s.buffer[p + 1];
    endif;
  endfor;
  undefine s.buffer[s.count - 1];
  s.count := s.count - 1;
end;

procedure pop_inject(var t: tile_t);
begin
  for p: 0..INJECT-1 do
    if p + 1 < t.injects then
      t.inject[p] := t.inject[p + 1];
    endif;
  endfor;
  undefine t.inject[t.injects - 1];
  t.injects := t.injects - 1;
end;

procedure toggle(var bit: parity);
begin
  if ORDER then
    bit := 1 - bit;
  endif;
end;

-- Reservations made at dispatch must keep every tile within the bound.
function fits(t: stop_id; sends: 0..2; first: stop_id; second: stop_id): boolean;
var
  load: 0..MESSAGES;
begin
  for d: stop_id do
    load := in_flight[d];
    if d = t then
      load := load - 1;
    endif;
    if sends >= 1 & first = d then
      load := load + 1;
    endif;
    if sends = 2 & second = d then
      load := load + 1;
    endif;
    if load > LIMIT then
      return false;
    endif;
  endfor;
  return true;
end;

-- A handler or core-reset step that could still fire means no deadlock yet.
function tile_can_move(): boolean;
begin
  return exists t: stop_id do
      tiles[t].in_reset
    | (tiles[t].pending = 0 & tiles[t].queue > 0)
    | (tiles[t].pending > 0 & tiles[t].injects < INJECT)
  end;
end;

function settling(): boolean;
begin
  return exists i: stop_id do !stops[i].active | stops[i].age <= WAIT end;
end;

function drained(): boolean;
begin
  return forall d: stop_id do in_flight[d] = 0 end;
end;

function flits_on_ring(): 0..MESSAGES;
var
  total: 0..MESSAGES;
begin
  total := 0;
  for i: stop_id do
    total := total + stops[i].count;
  endfor;
  return total;
end;

-- ============================================================================
-- Ring clock
-- ============================================================================

-- Every stop acts on the state at the start of the cycle, so a copy is taken
-- first and all decisions read the copy.
ruleset release: 0..MASKS-1 do
  rule "cycle"
    forall i: stop_id do
      (chosen(release, i) -> !stops[i].active)
      & (forced(i) -> chosen(release, i))
    end
  ==>
  var
    before:   array [stop_id] of stop_t;
    sending:  array [stop_id] of boolean;
    outgoing: array [stop_id] of flit_t;
    freed:    array [stop_id] of boolean;
    injected: array [stop_id] of boolean;
    head:     flit_t;
    hold:     boolean;
    starved:  boolean;
    moved:    boolean;
    waiting:  boolean;
    owed:     0..PLACES*2+1;
    d:        stop_id;
    moving:   boolean;
  begin
    before := stops;
    moving := tile_can_move() | settling() | drained();
    moved := false;

    -- Eject, forward, inject
    for i: stop_id do
      sending[i] := false;
      freed[i] := false;
      injected[i] := false;
      d := downstream(i);
      waiting := tiles[i].injects > 0 & !tiles[i].in_reset;

      if before[i].active then
        starved := waiting & before[i].waited = PATIENCE;
        if ONE_CREDIT then
          hold := starved & before[i].credits >= 1;
        else
          hold := starved & before[i].credits >= 2;
        endif;

        if before[i].count > 0 then
          head := before[i].buffer[0];

          if head.target = i & tiles[i].in_reset then
            -- Dropped and counted while the core is in reset
            in_flight[i] := in_flight[i] - 1;
            toggle(seen_seq[head.source][i]);
            pop_buffer(stops[i]);
            freed[i] := true;
            moving := true;
            moved := true;

          elsif head.target = i & ready(i) then
            if ORDER then
              assert head.seq = seen_seq[head.source][i] "flit overtaken on its way to a tile";
            endif;
            toggle(seen_seq[head.source][i]);
            tiles[i].queue := tiles[i].queue + 1;
            pop_buffer(stops[i]);
            freed[i] := true;
            moving := true;
            moved := true;

          else
            if head.target = i then
              stops[i].congested := true;
            endif;
            if !hold & before[i].credits >= 1 then
              sending[i] := true;
              outgoing[i] := head;
              pop_buffer(stops[i]);
              freed[i] := true;
              moved := true;
            endif;
          endif;
        endif;

        if waiting & !sending[i]
           & (before[i].credits >= 2 | hold) then
          sending[i] := true;
          injected[i] := true;
          outgoing[i] := tiles[i].inject[0];
          pop_inject(tiles[i]);
          moving := true;
          moved := true;
        endif;

        if waiting & !injected[i] then
          if before[i].waited < PATIENCE then
            stops[i].waited := before[i].waited + 1;
          elsif TIMELY & before[i].overdue < OVERDUE then
            stops[i].overdue := before[i].overdue + 1;
          endif;
        else
          stops[i].waited := 0;
          stops[i].overdue := 0;
        endif;
      endif;
    endfor;

    -- Flits reach the next buffer, credits and pulses settle
    for i: stop_id do
      d := downstream(i);

      if sending[i] then
        assert before[d].active "flit sent to a stop in reset";
        assert stops[d].count < PLACES "flit sent without a free place";
        stops[d].buffer[stops[d].count] := outgoing[i];
        stops[d].count := stops[d].count + 1;
        stops[i].credits := stops[i].credits - 1;
      endif;

      if before[d].pulse then
        assert before[i].active "credit returned to a stop in reset";
        assert stops[i].credits < PLACES "credit beyond the buffer size";
        stops[i].credits := stops[i].credits + 1;
      endif;

      if before[i].active then
        owed := before[i].owed;
        if freed[i] then
          owed := owed + 1;
        endif;
        if before[i].age = WAIT then
          owed := owed + PLACES;
        endif;
        if owed > 0 then
          stops[i].pulse := true;
          stops[i].owed := owed - 1;
        else
          stops[i].pulse := false;
          stops[i].owed := 0;
        endif;
        if before[i].age < AGE_LIMIT then
          stops[i].age := before[i].age + 1;
        endif;
      endif;
    endfor;

    if moving then
      stalled := 0;
    elsif stalled < STALL then
      stalled := stalled + 1;
    endif;

    if moved | flits_on_ring() = 0 then
      frozen := 0;
    elsif frozen < STALL then
      frozen := frozen + 1;
    endif;

    -- Fabric reset release
    for i: stop_id do
      if chosen(release, i) then
        stops[i].active := true;
        stops[i].age := 1;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Handlers and core reset
-- ============================================================================

ruleset t: stop_id; sends: 0..2; first: stop_id; second: stop_id do
  rule "dispatch"
    !tiles[t].in_reset
    & tiles[t].pending = 0
    & tiles[t].queue > 0
    & sends <= SENDS
    & (!HOT | (first = 0 & second = 0))
    & (sends >= 1 | first = 0)
    & (sends = 2 | second = 0)
    & (!BOUND | fits(t, sends, first, second))
  ==>
  begin
    tiles[t].queue := tiles[t].queue - 1;
    in_flight[t] := in_flight[t] - 1;
    tiles[t].pending := sends;
    if sends >= 1 then
      tiles[t].targets[1] := first;
      in_flight[first] := in_flight[first] + 1;
    endif;
    if sends = 2 then
      tiles[t].targets[2] := second;
      in_flight[second] := in_flight[second] + 1;
    endif;
  end;
end;

-- A send with a full inject queue is issued again, so it simply waits here.
ruleset t: stop_id do
  rule "send"
    !tiles[t].in_reset
    & tiles[t].pending > 0
    & tiles[t].injects < INJECT
  ==>
  var
    target: stop_id;
  begin
    target := tiles[t].targets[1];
    if ORDER then
      tiles[t].inject[tiles[t].injects].source := t;
    else
      tiles[t].inject[tiles[t].injects].source := 0;
    endif;
    tiles[t].inject[tiles[t].injects].target := target;
    tiles[t].inject[tiles[t].injects].seq := sent_seq[t][target];
    tiles[t].injects := tiles[t].injects + 1;
    toggle(sent_seq[t][target]);

    if tiles[t].pending = 2 then
      tiles[t].targets[1] := tiles[t].targets[2];
    else
      undefine tiles[t].targets[1];
    endif;
    undefine tiles[t].targets[2];
    tiles[t].pending := tiles[t].pending - 1;
  end;
end;

ruleset t: stop_id do
  rule "core reset"
    resets_left > 0 & !tiles[t].in_reset
  ==>
  var
    target: stop_id;
  begin
    in_flight[t] := in_flight[t] - tiles[t].queue;
    for k: 1..2 do
      if k <= tiles[t].pending then
        in_flight[tiles[t].targets[k]] := in_flight[tiles[t].targets[k]] - 1;
      endif;
    endfor;
    for p: 0..INJECT-1 do
      if p < tiles[t].injects then
        target := tiles[t].inject[p].target;
        in_flight[target] := in_flight[target] - 1;
        toggle(sent_seq[t][target]);
      endif;
    endfor;

    undefine tiles[t];
    tiles[t].in_reset := true;
    tiles[t].queue := 0;
    tiles[t].pending := 0;
    tiles[t].injects := 0;
    resets_left := resets_left - 1;
  end;

  rule "core release"
    tiles[t].in_reset
  ==>
  begin
    tiles[t].in_reset := false;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

-- Fabric reset is asserted everywhere, and each tile holds one message.
startstate
begin
  for i: stop_id do
    undefine stops[i];
    stops[i].active := !FABRIC;
    if !FABRIC then
      stops[i].age := AGE_LIMIT;
    endif;
    stops[i].count := 0;
    stops[i].credits := FABRIC ? 0 : PLACES;
    stops[i].owed := 0;
    stops[i].pulse := false;
    stops[i].waited := 0;
    stops[i].overdue := 0;
    stops[i].congested := false;

    undefine tiles[i];
    tiles[i].in_reset := false;
    tiles[i].queue := 1;
    tiles[i].pending := 0;
    tiles[i].injects := 0;

    in_flight[i] := 1;
    for j: stop_id do
      sent_seq[i][j] := 0;
      seen_seq[i][j] := 0;
    endfor;
  endfor;
  resets_left := RESETS;
  stalled := 0;
  frozen := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function flits_for(d: stop_id): 0..MESSAGES;
var
  total: 0..MESSAGES;
begin
  total := tiles[d].queue;
  for i: stop_id do
    for k: 1..2 do
      if k <= tiles[i].pending & tiles[i].targets[k] = d then
        total := total + 1;
      endif;
    endfor;
    for p: 0..INJECT-1 do
      if p < tiles[i].injects & tiles[i].inject[p].target = d then
        total := total + 1;
      endif;
    endfor;
    for p: 0..PLACES-1 do
      if p < stops[i].count & stops[i].buffer[p].target = d then
        total := total + 1;
      endif;
    endfor;
  endfor;
  return total;
end;

invariant "no flit lost or duplicated"
  forall d: stop_id do
    in_flight[d] = flits_for(d)
  end;

-- Credits held upstream, places taken and credits on their way back always
-- add up to the buffer once the initial credits have been issued.
invariant "no credit lost"
  forall i: stop_id do
    (stops[i].active & stops[downstream(i)].active & stops[downstream(i)].age > WAIT)
    -> stops[i].credits + stops[downstream(i)].count + stops[downstream(i)].owed
       + (stops[downstream(i)].pulse ? 1 : 0) = PLACES
  end;

invariant "injection starved beyond the patience"
  forall i: stop_id do stops[i].overdue < OVERDUE end;

invariant "one free place left on the ring"
  flits_on_ring() < STOPS * PLACES;

invariant "ring buffers deadlocked"
  frozen < STALL;

invariant "ejected at the first pass under the bound"
  BOUND -> forall i: stop_id do !stops[i].congested end;

-- Messages are in flight, no handler can move, and no flit has been ejected
-- or injected for STALL cycles: only flits circulating for full tiles remain.
invariant "message deadlock flagged as congestion"
  stalled = STALL -> exists i: stop_id do stops[i].congested end;

invariant "no message deadlock"
  stalled < STALL;
