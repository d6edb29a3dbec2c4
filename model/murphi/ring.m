-- ============================================================================
-- ring.m : ring flow control with handler sends and resets
-- ============================================================================

-- Scaled from the design: buffer places 4, credit wait 24, inject queue 4,
-- starvation limit 8, tile places 248 and bound 240.
const
  STOPS:        3;
  PLACES:       2;
  WAIT:         3;
  PATIENCE:     2;
  CAPACITY:     2;
  INJECT:       1;
  LIMIT:        2;
  STALL:        8;

  -- Two runs: the fabric reset release with handlers that send once, and
  -- traffic from a released ring with handlers that send twice
  FABRIC_START: true;
  SENDS:        FABRIC_START ? 1 : 2;
  CORE_RESETS:  FABRIC_START ? 1 : 0;

  -- Rules of the specification, each of which can be switched off to show
  -- the counterexample that it prevents
  BOUND_ON:     true;
  HOLD_ONCE:    true;
  SKEW_OVER:    false;

  SKEW:         SKEW_OVER ? WAIT + 1 : WAIT;
  AGE_LIMIT:    WAIT + 2;
  MASKS:        8;
  MESSAGES:     STOPS * (LIMIT + 2);

type
  stop_id:   0..STOPS-1;
  parity:    0..1;

  -- Order is tracked for the flits from stop 0 to the last stop, numbered
  -- modulo 2, and seq is 0 on every other flit
  flit_t: record
    target:  stop_id;
    seq:     0..2;
  end;

  stop_t: record
    active:     boolean;
    age:        0..AGE_LIMIT;
    buffer:     array [0..PLACES-1] of flit_t;
    count:      0..PLACES;
    credits:    0..PLACES;
    owed:       0..PLACES + 1;
    pulse:      boolean;
    waited:     0..PATIENCE;
    held:       boolean;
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
  sent_seq:     parity;
  seen_seq:     parity;
  resets_left:  0..CORE_RESETS;
  stalled:      0..STALL;

-- ============================================================================
-- Functions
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

-- A stop still in reset is released at most SKEW cycles after a neighbour.
function forced(i: stop_id): boolean;
begin
  return !stops[i].active
       & ((stops[downstream(i)].active & stops[downstream(i)].age + 1 >= SKEW)
        | (stops[upstream(i)].active & stops[upstream(i)].age + 1 >= SKEW));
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
  bit := 1 - bit;
end;

-- Messages for a tile that are not yet dispatched, counted when a handler
-- decides its sends, must stay within the bound.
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

-- A handler or reset step that is still enabled counts as progress.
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
  return exists i: stop_id do !stops[i].active | stops[i].age < AGE_LIMIT end;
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

-- Every stop decides on the state at the start of the cycle, so all decisions
-- read a copy taken first. A credit pulse counts in the cycle it arrives.
ruleset release: 0..MASKS-1 do
  rule "cycle"
    forall i: stop_id do
      (chosen(release, i) -> !stops[i].active)
      & (forced(i) -> chosen(release, i))
    end
  ==>
  var
    before:    array [stop_id] of stop_t;
    sending:   array [stop_id] of boolean;
    outgoing:  array [stop_id] of flit_t;
    freed:     array [stop_id] of boolean;
    head:      flit_t;
    available: 0..PLACES + 1;
    waiting:   boolean;
    starved:   boolean;
    hold:      boolean;
    pass:      boolean;
    forward:   boolean;
    inject:    boolean;
    owed:      0..2 * PLACES + 2;
    progress:  boolean;
  begin
    before := stops;
    progress := tile_can_move() | settling() | drained();

    for i: stop_id do
      sending[i] := false;
      freed[i] := false;

      if before[i].active then
        available := before[i].credits;
        if before[downstream(i)].pulse then
          available := available + 1;
        endif;
        waiting := tiles[i].injects > 0 & !tiles[i].in_reset;
        pass := false;

        -- Eject, drop or pass the head
        if before[i].count > 0 then
          head := before[i].buffer[0];
          if head.target = i & tiles[i].in_reset then
            in_flight[i] := in_flight[i] - 1;
            if head.seq != 0 then
              toggle(seen_seq);
            endif;
            pop_buffer(stops[i]);
            freed[i] := true;
            progress := true;
          elsif head.target = i & ready(i) then
            if head.seq != 0 then
              assert !BOUND_ON | head.seq = seen_seq + 1 "flit overtaken on its way to a tile";
              toggle(seen_seq);
            endif;
            tiles[i].queue := tiles[i].queue + 1;
            pop_buffer(stops[i]);
            freed[i] := true;
            progress := true;
          else
            pass := true;
          endif;
        endif;

        -- Starved injection holds the through flit once with one credit
        starved := waiting & before[i].waited = PATIENCE;
        hold := starved & (available >= 2 | !before[i].held);
        forward := pass & available >= 1 & !hold;
        inject := waiting & available >= 2 & !forward;

        if forward then
          if head.target = i then
            stops[i].congested := true;
          endif;
          sending[i] := true;
          outgoing[i] := head;
          pop_buffer(stops[i]);
          freed[i] := true;
        endif;

        if inject then
          sending[i] := true;
          outgoing[i] := tiles[i].inject[0];
          pop_inject(tiles[i]);
          progress := true;
        endif;

        stops[i].held := HOLD_ONCE & hold & pass & available >= 1 & !inject;
        if !waiting | inject then
          stops[i].waited := 0;
        elsif !starved then
          stops[i].waited := before[i].waited + 1;
        endif;

        stops[i].credits := available - (sending[i] ? 1 : 0);
      else
        assert !before[downstream(i)].pulse "credit returned to a stop in reset";
      endif;
    endfor;

    -- Flits reach the next buffer, credits leave for the previous stop
    for i: stop_id do
      if sending[i] then
        assert before[downstream(i)].active & before[downstream(i)].age >= WAIT
               "flit sent to a stop that has not returned its credits";
        assert stops[downstream(i)].count < PLACES "flit sent without a free place";
        stops[downstream(i)].buffer[stops[downstream(i)].count] := outgoing[i];
        stops[downstream(i)].count := stops[downstream(i)].count + 1;
      endif;

      if before[i].active then
        owed := before[i].owed;
        if freed[i] then
          owed := owed + 1;
        endif;
        if before[i].age = WAIT - 1 then
          owed := owed + PLACES;
        endif;
        stops[i].pulse := owed > 0;
        if owed > 0 then
          owed := owed - 1;
        endif;
        assert owed <= PLACES + 1 "more credits owed than places";
        stops[i].owed := owed;
        if before[i].age < AGE_LIMIT then
          stops[i].age := before[i].age + 1;
        endif;
      endif;
    endfor;

    if progress then
      stalled := 0;
    elsif stalled < STALL then
      stalled := stalled + 1;
    endif;

    -- Fabric reset ends
    for i: stop_id do
      if chosen(release, i) then
        stops[i].active := true;
        stops[i].age := 0;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Handlers and core reset
-- ============================================================================

-- A handler takes one queued message and decides up to two sends. Without
-- the bound every send goes to tile 0, which keeps the search short.
ruleset t: stop_id; sends: 0..2; first: stop_id; second: stop_id do
  rule "dispatch"
    !tiles[t].in_reset
    & tiles[t].pending = 0
    & tiles[t].queue > 0
    & sends <= SENDS
    & (sends >= 1 | first = 0)
    & (sends = 2 | second = 0)
    & (BOUND_ON ? fits(t, sends, first, second) : first = 0 & second = 0)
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

-- A send that finds the inject queue full is issued again, so it waits here.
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
    tiles[t].inject[tiles[t].injects].target := target;
    if t = 0 & target = STOPS - 1 then
      tiles[t].inject[tiles[t].injects].seq := sent_seq + 1;
      toggle(sent_seq);
    else
      tiles[t].inject[tiles[t].injects].seq := 0;
    endif;
    tiles[t].injects := tiles[t].injects + 1;

    if tiles[t].pending = 2 then
      tiles[t].targets[1] := tiles[t].targets[2];
    else
      undefine tiles[t].targets[1];
    endif;
    undefine tiles[t].targets[2];
    tiles[t].pending := tiles[t].pending - 1;
  end;
end;

-- Core reset loses the tile's queue, its handlers and its inject queue.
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
        if t = 0 & target = STOPS - 1 then
          toggle(sent_seq);
        endif;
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

-- Every tile holds one message. The stops are either in fabric reset or
-- released with their credits returned.
startstate
begin
  for i: stop_id do
    undefine stops[i];
    stops[i].active := !FABRIC_START;
    if !FABRIC_START then
      stops[i].age := AGE_LIMIT;
    endif;
    stops[i].count := 0;
    stops[i].credits := FABRIC_START ? 0 : PLACES;
    stops[i].owed := 0;
    stops[i].pulse := false;
    stops[i].waited := 0;
    stops[i].held := false;
    stops[i].congested := false;

    undefine tiles[i];
    tiles[i].in_reset := false;
    tiles[i].queue := 1;
    tiles[i].pending := 0;
    tiles[i].injects := 0;

    in_flight[i] := 1;
  endfor;
  sent_seq := 0;
  seen_seq := 0;
  resets_left := CORE_RESETS;
  stalled := 0;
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

-- Credits held upstream, places taken and credits on their way back add up
-- to the buffer once the initial credits have left.
invariant "no credit lost"
  forall i: stop_id do
    (stops[i].active & stops[downstream(i)].active & stops[downstream(i)].age >= WAIT)
    -> stops[i].credits + stops[downstream(i)].count + stops[downstream(i)].owed
       + (stops[downstream(i)].pulse ? 1 : 0) = PLACES
  end;

invariant "one free place left on the ring"
  flits_on_ring() < STOPS * PLACES;

invariant "ejected at the first pass under the bound"
  BOUND_ON -> forall i: stop_id do !stops[i].congested end;

-- Messages remain, no handler or reset can move, and nothing has been
-- ejected, dropped or injected for STALL cycles.
invariant "message deadlock flagged as congestion"
  stalled = STALL -> exists i: stop_id do stops[i].congested end;

invariant "no message deadlock"
  stalled < STALL;
