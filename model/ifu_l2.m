const
  MSHRS: 2;
  LINES: 2;
  SETS: 2;
  L2_SLOTS: 2;
  BUFFER_BEATS: 2;

type
  id_t: scalarset(MSHRS);
  line_t: scalarset(LINES);
  set_t: scalarset(SETS);
  slot_t: scalarset(L2_SLOTS);
  beat_t: 0..1;
  count_t: 0..2;

  phase_t: enum { RUN, RESET, RESET_SWEEP, INV_SWEEP };
  mshr_state_t: enum { FREE, REQ, WAIT };
  demand_state_t: enum { IDLE, MISS, WAITING };

  -- queued counts the request's beats in the fill buffer, refused its beats that found
  -- the buffer full, and written the beats in the victim way since the request was sent.
  -- old marks a beat from a request that the L2 took before the last invalidate.
  -- The block holds neither errored nor fresh. errored records every l2_fill_error
  -- taken, and fresh counts the beats in the victim way that came from the last request.
  mshr_t: record
    state: mshr_state_t;
    line: line_t;
    set: set_t;
    got: array [beat_t] of boolean;
    queued: count_t;
    refused: count_t;
    written: count_t;
    failed: boolean;
    cancel: boolean;
    old: boolean;
    errored: boolean;
    fresh: count_t;
  end;

  -- failed, which the block does not hold, marks a line whose own fill came back with an error
  demand_t: record
    state: demand_state_t;
    mshr: id_t;
    failed: boolean;
  end;

  -- flight marks a fill that the L2 has committed to the bus, which a reset no longer
  -- stops, and orphan a request whose miss register was cleared by a reset
  l2_slot_t: record
    live: boolean;
    flight: boolean;
    id: id_t;
    line: line_t;
    sent: array [beat_t] of boolean;
    orphan: boolean;
    old: boolean;
  end;

var
  phase: phase_t;
  mshr: array [id_t] of mshr_t;
  demand: array [line_t] of array [set_t] of demand_t;
  cached: array [line_t] of array [set_t] of boolean;
  presented: id_t;
  l2: array [slot_t] of l2_slot_t;
  resets_left: 0..1;
  invalidates_left: 0..1;

procedure free_mshr(m: id_t);
begin
  mshr[m].state := FREE;
  undefine mshr[m].line;
  undefine mshr[m].set;
  undefine mshr[m].got;
  undefine mshr[m].queued;
  undefine mshr[m].refused;
  undefine mshr[m].written;
  undefine mshr[m].failed;
  undefine mshr[m].cancel;
  undefine mshr[m].old;
  undefine mshr[m].errored;
  undefine mshr[m].fresh;
end;

procedure free_slot(k: slot_t);
begin
  l2[k].live := false;
  undefine l2[k].flight;
  undefine l2[k].id;
  undefine l2[k].line;
  undefine l2[k].sent;
  undefine l2[k].orphan;
  undefine l2[k].old;
end;

procedure set_idle(l: line_t; s: set_t);
begin
  demand[l][s].state := IDLE;
  undefine demand[l][s].mshr;
  undefine demand[l][s].failed;
end;

function owner(l: line_t; s: set_t): id_t;
begin
  for m: id_t do
    if mshr[m].state != FREE & mshr[m].line = l & mshr[m].set = s then
      return m;
    end;
  end;
  error "no owner";
end;

function has_owner(l: line_t; s: set_t): boolean;
begin
  return exists m: id_t do mshr[m].state != FREE & mshr[m].line = l & mshr[m].set = s end;
end;

function has_free(): boolean;
begin
  return exists m: id_t do mshr[m].state = FREE end;
end;

function free_id(): id_t;
begin
  for m: id_t do
    if mshr[m].state = FREE then
      return m;
    end;
  end;
  error "no free miss register";
end;

-- every line of the model lies in one bank, with one fill buffer
function buffered(): 0..4;
var n: 0..4;
begin
  n := 0;
  for m: id_t do
    if mshr[m].state != FREE then
      n := n + mshr[m].queued;
    end;
  end;
  return n;
end;

procedure clear_beats(m: id_t);
begin
  for b: beat_t do
    mshr[m].got[b] := false;
  end;
  mshr[m].queued := 0;
  mshr[m].refused := 0;
  mshr[m].written := 0;
  mshr[m].fresh := 0;
end;

-- a beat left in the buffer would be written into the way after its request is over
procedure retire_beats(m: id_t);
begin
  assert mshr[m].queued = 0 "beat of a finished request left in the fill buffer";
  clear_beats(m);
end;

procedure allocate(m: id_t; l: line_t; s: set_t);
begin
  mshr[m].state := REQ;
  mshr[m].line := l;
  mshr[m].set := s;
  clear_beats(m);
  mshr[m].failed := false;
  mshr[m].cancel := false;
  mshr[m].old := false;
  mshr[m].errored := false;
end;

-- a demand miss joins the live miss register of its line and set, or takes a free one
procedure demand_miss(l: line_t; s: set_t);
var m: id_t;
begin
  if has_owner(l, s) then
    m := owner(l, s);
    demand[l][s].state := WAITING;
    demand[l][s].mshr := m;
  elsif has_free() then
    m := free_id();
    allocate(m, l, s);
    demand[l][s].state := WAITING;
    demand[l][s].mshr := m;
  else
    demand[l][s].state := MISS;
    undefine demand[l][s].mshr;
  end;
end;

-- a beat that finds the buffer full is refused, and is neither written nor dropped
procedure take_beat(k: slot_t; b: beat_t; e: boolean);
var m: id_t;
begin
  m := l2[k].id;
  assert mshr[m].state = WAIT "fill beat for a miss register that expects none";
  assert !mshr[m].got[b] "second beat of one number for a miss register";
  assert !l2[k].orphan "fill of a request cleared by reset completes a new miss register";
  if buffered() = BUFFER_BEATS then
    mshr[m].refused := mshr[m].refused + 1;
  else
    mshr[m].queued := mshr[m].queued + 1;
  end;
  mshr[m].got[b] := true;
  mshr[m].failed := mshr[m].failed | e;
  mshr[m].errored := mshr[m].errored | e;
  mshr[m].old := mshr[m].old | l2[k].old;
end;

-- tag write of a complete fill
procedure tag_write(m: id_t);
var install: boolean;
var l: line_t;
var s: set_t;
begin
  l := mshr[m].line;
  s := mshr[m].set;
  install := !mshr[m].failed & !mshr[m].cancel;
  if install then
    assert !mshr[m].old "line from a request made before the invalidate is installed";
    assert !mshr[m].errored "line with a fill error is installed";
    assert mshr[m].fresh = 2 "line installed from beats of two requests";
    assert !cached[l][s] "line installed twice in one set";
    cached[l][s] := true;
  end;

  -- the waiting line leaves with fault set after an error, hits after an install, or
  -- misses again after a cancelled fill
  for dl: line_t do
    for ds: set_t do
      if demand[dl][ds].state = WAITING then
        if demand[dl][ds].mshr = m then
          demand[dl][ds].failed := mshr[m].errored;
          if install | mshr[m].failed then
            set_idle(dl, ds);
          else
            demand[dl][ds].state := MISS;
            undefine demand[dl][ds].mshr;
          end;
        end;
      end;
    end;
  end;

  retire_beats(m);
  free_mshr(m);
end;

-- Both beats of the last request written start the tag write. After a refused beat the
-- line is requested again once every beat taken is written, and the count starts over.
-- A register that has taken an error goes to the tag write at that point instead,
-- because its line can never be installed.
procedure settle(m: id_t);
begin
  if mshr[m].state = WAIT & mshr[m].got[0] & mshr[m].got[1] then
    if mshr[m].refused > 0 & mshr[m].failed then
      if mshr[m].queued = 0 then
        tag_write(m);
      end;
    elsif mshr[m].refused > 0 then
      if mshr[m].queued = 0 then
        retire_beats(m);
        mshr[m].state := REQ;
      end;
    elsif mshr[m].written = 2 then
      tag_write(m);
    end;
  end;
end;

startstate "after reset sweep"
begin
  phase := RUN;
  for m: id_t do
    free_mshr(m);
  end;
  for l: line_t do
    for s: set_t do
      set_idle(l, s);
      cached[l][s] := false;
    end;
  end;
  undefine presented;
  for k: slot_t do
    free_slot(k);
  end;
  resets_left := 1;
  invalidates_left := 1;
end;

-- fetch side
ruleset l: line_t; s: set_t do

  rule "demand miss"
    phase = RUN & demand[l][s].state = IDLE & !cached[l][s]
  ==>
  begin
    demand[l][s].failed := false;
    demand_miss(l, s);
  end;

  -- a line that found no free miss register is fetched again
  rule "demand refetch"
    phase = RUN & demand[l][s].state = MISS
    & (cached[l][s] | has_owner(l, s) | has_free())
  ==>
  begin
    if cached[l][s] then
      set_idle(l, s);
    else
      demand_miss(l, s);
    end;
  end;

  rule "prefetch miss"
    phase = RUN & !cached[l][s] & !has_owner(l, s) & has_free()
  ==>
  begin
    allocate(free_id(), l, s);
  end;

  rule "line replaced"
    phase = RUN & cached[l][s]
  ==>
  begin
    cached[l][s] := false;
  end;

end;

-- request port
ruleset m: id_t do
  rule "request valid"
    isundefined(presented) & mshr[m].state = REQ
  ==>
  begin
    presented := m;
  end;
end;

ruleset k: slot_t do

  rule "request ready"
    !isundefined(presented) & !l2[k].live
  ==>
  begin
    l2[k].live := true;
    l2[k].flight := false;
    l2[k].id := presented;
    l2[k].line := mshr[presented].line;
    for b: beat_t do
      l2[k].sent[b] := false;
    end;
    l2[k].orphan := false;
    l2[k].old := false;
    mshr[presented].state := WAIT;
    undefine presented;
  end;

  rule "l2 starts fill"
    l2[k].live & !l2[k].flight & phase != RESET
  ==>
  begin
    l2[k].flight := true;
  end;

  -- beats are dropped without a count during the reset and its sweep
  ruleset b: beat_t; e: boolean do
    rule "fill beat"
      l2[k].live & l2[k].flight & !l2[k].sent[b]
    ==>
    var m: id_t;
    var taken: boolean;
    begin
      m := l2[k].id;
      taken := (phase = RUN | phase = INV_SWEEP)
               & mshr[m].state != FREE & mshr[m].line = l2[k].line;
      if taken then
        take_beat(k, b, e);
      end;
      l2[k].sent[b] := true;
      if l2[k].sent[0] & l2[k].sent[1] then
        free_slot(k);
      end;
      if taken then
        settle(m);
      end;
    end;
  end;

end;

-- the bank writes waiting beats one at a time, here in any order
ruleset m: id_t do
  rule "fill beat written"
    mshr[m].state != FREE & mshr[m].queued > 0
  ==>
  begin
    mshr[m].queued := mshr[m].queued - 1;
    mshr[m].written := mshr[m].written + 1;
    mshr[m].fresh := mshr[m].fresh + 1;
    settle(m);
  end;
end;

-- invalidate command
rule "invalidate"
  phase = RUN & invalidates_left > 0
==>
begin
  invalidates_left := invalidates_left - 1;
  phase := INV_SWEEP;
  for l: line_t do
    for s: set_t do
      cached[l][s] := false;
    end;
  end;
  for m: id_t do
    if mshr[m].state != FREE then
      mshr[m].cancel := true;
    end;
  end;
  for k: slot_t do
    if l2[k].live then
      l2[k].old := true;
    end;
  end;
end;

rule "invalidate sweep ends"
  phase = INV_SWEEP
==>
begin
  phase := RUN;
end;

-- core reset
rule "rst_n asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := RESET;
  for m: id_t do
    free_mshr(m);
  end;
  for l: line_t do
    for s: set_t do
      set_idle(l, s);
      cached[l][s] := false;
    end;
  end;
  undefine presented;

  -- the l2 discards what it has not started
  for k: slot_t do
    if l2[k].live then
      if l2[k].flight then
        l2[k].orphan := true;
      else
        free_slot(k);
      end;
    end;
  end;
end;

rule "rst_n released"
  phase = RESET
==>
begin
  phase := RESET_SWEEP;
end;

-- every beat of a discarded request arrives before the sweep ends
rule "reset sweep ends"
  phase = RESET_SWEEP
  & forall k: slot_t do !(l2[k].live & l2[k].orphan) end
==>
begin
  phase := RUN;
end;

invariant "one miss register per line and set"
  forall m: id_t do forall n: id_t do
    (m != n & mshr[m].state != FREE & mshr[n].state != FREE)
    -> !(mshr[m].line = mshr[n].line & mshr[m].set = mshr[n].set)
  end end;

invariant "no live request for a cached line"
  forall m: id_t do
    mshr[m].state != FREE -> !cached[mshr[m].line][mshr[m].set]
  end;

invariant "presented request is waiting"
  !isundefined(presented) -> mshr[presented].state = REQ;

invariant "waiting line has its miss register"
  forall l: line_t do forall s: set_t do
    demand[l][s].state = WAITING ->
      (mshr[demand[l][s].mshr].state != FREE
       & mshr[demand[l][s].mshr].line = l & mshr[demand[l][s].mshr].set = s)
  end end;

invariant "one live request per id at the l2"
  forall j: slot_t do forall k: slot_t do
    (j != k & l2[j].live & l2[k].live & !l2[j].orphan & !l2[k].orphan)
    -> l2[j].id != l2[k].id
  end end;

invariant "fill buffer holds two beats"
  buffered() <= BUFFER_BEATS;

invariant "refused beat waits only for beats of its request"
  forall m: id_t do
    (mshr[m].state = WAIT & mshr[m].refused > 0)
    -> (mshr[m].queued > 0
        | exists k: slot_t do
            l2[k].live & !l2[k].orphan & l2[k].id = m & !(l2[k].sent[0] & l2[k].sent[1])
          end)
  end;

invariant "miss register with an error is not requested again"
  forall m: id_t do
    mshr[m].state = REQ -> !mshr[m].errored
  end;

invariant "line whose fill failed is not fetched again"
  forall l: line_t do forall s: set_t do
    (demand[l][s].state = MISS | demand[l][s].state = WAITING) -> !demand[l][s].failed
  end end;

liveness "every demand miss completes or is fetched again"
  forall l: line_t do forall s: set_t do demand[l][s].state = IDLE end end;
