const
  SETS: 1;
  WAYS: 2;
  PAGES: 2;
  MSHRS: 2;
  FTQ_DEPTH: 2;
  LINES: PAGES * SETS;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  page_t: 0..PAGES-1;
  id_t: 0..MSHRS-1;
  beat_t: 0..1;
  pos_t: 0..FTQ_DEPTH-1;
  count_t: 0..FTQ_DEPTH;

  phase_t: enum { RUN, RESET, RESET_SWEEP };
  kind_t: enum { NONE, DEMAND, REPLAY, PROBE };
  mshr_state_t: enum { FREE, FILL, ABANDON, RMW_READY, RMW_READ, RMW_WRITE, RETIRE };

  -- the itlb maps each page to a frame of the same number, so a tag is a page
  addr_t: record
    page: page_t;
    set: set_t;
  end;

  -- match and data_ok are what F0 read from the tag row and the data macros
  op_t: record
    kind: kind_t;
    pos: pos_t;
    addr: addr_t;
    first: boolean;
    way: way_t;
    match: array [way_t] of boolean;
    data_ok: boolean;
  end;

  beat_rec_t: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    failed: boolean;
  end;

  mshr_t: record
    state: mshr_state_t;
    addr: addr_t;
    victim: way_t;
    sent: array [beat_t] of boolean;
    refused: array [beat_t] of boolean;
    written: array [beat_t] of boolean;
    failed: boolean;
  end;

  tag_t: record
    valid: boolean;
    page: page_t;
  end;

  entry_t: record
    addr: addr_t;
    first: boolean;
  end;

var
  phase: phase_t;
  sweep_row: set_t;

  tag: array [set_t] of array [way_t] of tag_t;
  -- the line that both halves of a way hold; undefined when they hold no whole line
  data: array [set_t] of array [way_t] of page_t;
  way_pred: array [set_t] of way_t;

  ftq: array [pos_t] of entry_t;
  ftq_count: count_t;
  fetch: count_t;
  wait_id: id_t;

  g_line: op_t;
  replay: op_t;
  f1: op_t;
  f2: op_t;

  fill_buf: array [beat_t] of beat_rec_t;
  mshr: array [id_t] of mshr_t;


procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := NONE;
end;

procedure clear_beat(var r: beat_rec_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_mshr(m: id_t);
begin
  undefine mshr[m];
  mshr[m].state := FREE;
end;

function is_line(o: op_t): boolean;
begin
  return o.kind = DEMAND | o.kind = REPLAY;
end;

function live(m: id_t): boolean;
begin
  return mshr[m].state != FREE;
end;

-- victim way of a fill that has written a beat
function victim_marked(s: set_t; w: way_t): boolean;
begin
  return exists m: id_t do
    live(m) & mshr[m].addr.set = s & mshr[m].victim = w
    & (mshr[m].written[0] | mshr[m].written[1])
  end;
end;

function has_owner(a: addr_t): boolean;
begin
  return exists m: id_t do live(m) & mshr[m].addr = a end;
end;

function owner(a: addr_t): id_t;
begin
  for m: id_t do
    if live(m) & mshr[m].addr = a then
      return m;
    end;
  end;
  error "no owner";
end;

function has_free(): boolean;
begin
  return exists m: id_t do !live(m) end;
end;

function free_id(): id_t;
begin
  for m: id_t do
    if !live(m) then
      return m;
    end;
  end;
  error "no free miss register";
end;

-- a way already held as victim by another live miss of the set is never chosen
function way_taken(s: set_t; w: way_t): boolean;
begin
  return exists m: id_t do live(m) & mshr[m].addr.set = s & mshr[m].victim = w end;
end;

function rmw_busy(): boolean;
begin
  return exists m: id_t do
    mshr[m].state = RMW_READ | mshr[m].state = RMW_WRITE
  end;
end;

procedure read_row(var o: op_t);
var s: set_t;
begin
  s := o.addr.set;
  for w: way_t do
    o.match[w] := tag[s][w].valid & tag[s][w].page = o.addr.page;
  end;
  o.data_ok := false;
  if o.match[o.way] & !isundefined(data[s][o.way]) then
    o.data_ok := data[s][o.way] = o.addr.page;
  end;
end;

-- head entry leaves; every younger line moves up one position
procedure retire_head();
begin
  for p: pos_t do
    if p < FTQ_DEPTH - 1 then
      ftq[p] := ftq[p + 1];
    end;
  end;
  undefine ftq[FTQ_DEPTH - 1];
  ftq_count := ftq_count - 1;
  fetch := fetch - 1;
  if is_line(g_line) then
    assert g_line.pos > 0 "line delivered twice";
    g_line.pos := g_line.pos - 1;
  end;
  if is_line(f1) then
    assert f1.pos > 0 "line delivered twice";
    f1.pos := f1.pos - 1;
  end;
  if is_line(replay) then
    assert replay.pos > 0 "line delivered twice";
    replay.pos := replay.pos - 1;
  end;
end;

procedure allocate(m: id_t; a: addr_t; v: way_t);
begin
  mshr[m].state := FILL;
  mshr[m].addr := a;
  mshr[m].victim := v;
  for b: beat_t do
    mshr[m].sent[b] := false;
    mshr[m].refused[b] := false;
    mshr[m].written[b] := false;
  end;
  mshr[m].failed := false;
end;

-- returns true when a miss register of the line is live afterwards
function miss(a: addr_t; pick: way_t): boolean;
var v: way_t;
begin
  if has_owner(a) then
    return true;
  end;
  if !has_free() then
    return false;
  end;
  v := pick;
  if way_taken(a.set, v) then
    v := WAYS - 1 - pick;
    if way_taken(a.set, v) then
      return false;
    end;
  end;
  allocate(free_id(), a, v);
  return true;
end;

function marker(s: set_t; w: way_t): id_t;
begin
  for m: id_t do
    if live(m) & mshr[m].addr.set = s & mshr[m].victim = w
       & (mshr[m].written[0] | mshr[m].written[1]) then
      return m;
    end;
  end;
  error "no fill marks the way";
end;

-- a failed fill leaves its victim way invalid, because its beats may have overwritten the data
procedure tag_write(i: id_t);
var s: set_t;
var v: way_t;
begin
  s := mshr[i].addr.set;
  v := mshr[i].victim;
  if !mshr[i].failed then
    tag[s][v].valid := true;
    tag[s][v].page := mshr[i].addr.page;
    way_pred[s] := v;
  else
    tag[s][v].valid := false;
    undefine tag[s][v].page;
    undefine data[s][v];
  end;
  mshr[i].state := RETIRE;
  undefine mshr[i].sent;
  undefine mshr[i].refused;
  undefine mshr[i].failed;
end;

procedure sweep_step();
begin
  for w: way_t do
    tag[sweep_row][w].valid := false;
    undefine tag[sweep_row][w].page;
  end;
  if sweep_row = SETS - 1 then
    phase := RUN;
    undefine sweep_row;
  else
    sweep_row := sweep_row + 1;
  end;
end;

procedure reset_state();
begin
  phase := RESET;
  undefine sweep_row;
  for s: set_t do
    way_pred[s] := 0;
  end;
  undefine ftq;
  ftq_count := 0;
  fetch := 0;
  undefine wait_id;
  clear_op(g_line);
  clear_op(replay);
  clear_op(f1);
  clear_op(f2);
  for b: beat_t do
    clear_beat(fill_buf[b]);
  end;
  for m: id_t do
    free_mshr(m);
  end;
end;

startstate "rst_n asserted"
begin
  undefine tag;
  for s: set_t do
    for w: way_t do
      tag[s][w].valid := false;
    end;
  end;
  undefine data;
  reset_state();
end;

-- reset release
rule "rst_n released"
  phase = RESET
==>
begin
  phase := RESET_SWEEP;
  sweep_row := 0;
end;

-- one clock cycle of the bank with this cycle's inputs
-- front: 0 nothing, else an enqueue or a redirect with its enqueue, of a line
-- probe: 0 nothing, else a prefetch probe of a line, which takes F0 only when it is idle
-- fill: 0 nothing, else a beat of a miss register, with or without an error
ruleset front: 0..2*LINES; probe: 0..LINES; fill: 0..4*MSHRS; pick: way_t do
  rule "clock"
    phase != RESET
    & (front > 0 -> phase = RUN)
    & (front > 0 & front <= LINES -> ftq_count < FTQ_DEPTH)
    & (probe > 0 -> phase = RUN)
    & (fill > 0 -> (mshr[(fill - 1) / 4].state = FILL
                    & !mshr[(fill - 1) / 4].sent[((fill - 1) / 2) % 2]
                    & !mshr[(fill - 1) / 4].refused[((fill - 1) / 2) % 2]))
    & (pick = 1 -> (f2.kind != NONE & has_free()))
  ==>
  var o: op_t;
  var old_replay: op_t;
  var squash_lines: boolean;
  var squash_probes: boolean;
  var hits: 0..WAYS;
  var shadowed: boolean;
  var h: way_t;
  var s: set_t;
  var m: id_t;
  var b: beat_t;
  var served: boolean;
  var first_served: boolean;
  var start_state: array [id_t] of mshr_state_t;
  var line: 0..LINES-1;
  begin
    for i: id_t do
      start_state[i] := mshr[i].state;
    end;
    old_replay := replay;
    squash_lines := false;
    squash_probes := false;

    -- F2 tag compare
    if f2.kind != NONE then
      s := f2.addr.set;
      hits := 0;
      shadowed := false;
      for w: way_t do
        if f2.match[w] then
          if victim_marked(s, w) then
            shadowed := true;
            m := marker(s, w);
          else
            hits := hits + 1;
            h := w;
          end;
        end;
      end;
      assert hits <= 1 "two ways hit";

      if is_line(f2) then
        if hits = 1 & h = f2.way then
          assert f2.pos = 0 "line delivered out of order";
          assert !isundefined(f2.data_ok) "line delivered with data of another line";
          retire_head();
        elsif hits = 1 then
          assert old_replay.kind = NONE "second replay while one waits";
          replay := f2;
          replay.kind := REPLAY;
          replay.way := h;
          undefine replay.match;
          undefine replay.data_ok;
          undefine replay.first;
          way_pred[s] := h;
          fetch := f2.pos + 1;
          squash_lines := true;
          squash_probes := true;
        else
          -- a line whose way is being refilled waits for that fill
          if shadowed then
            wait_id := m;
          elsif miss(f2.addr, pick) then
            wait_id := owner(f2.addr);
          else
            undefine wait_id;
          end;
          fetch := f2.pos;
          squash_lines := true;
        end;
      elsif hits = 0 & !shadowed & !has_owner(f2.addr) then
        served := miss(f2.addr, pick);
      end;
      clear_op(f2);
    end;

    if squash_lines then
      clear_op(g_line);
    end;

    -- F0 select
    clear_op(o);
    served := false;
    first_served := false;
    if g_line.kind = DEMAND & g_line.first then
      o := g_line;
      clear_op(g_line);
      first_served := true;
    elsif fill_buf[1].valid then
      served := true;
    elsif old_replay.kind = REPLAY then
      o := old_replay;
      clear_op(replay);
    elsif fill_buf[0].valid then
      served := true;
    elsif exists i: id_t do mshr[i].state = RMW_WRITE end then
      for i: id_t do
        if mshr[i].state = RMW_WRITE then
          tag_write(i);
        end;
      end;
    elsif phase = RESET_SWEEP then
      sweep_step();
    elsif exists i: id_t do mshr[i].state = RMW_READY end & !rmw_busy() then
      for i: id_t do
        if mshr[i].state = RMW_READY & !served then
          mshr[i].state := RMW_READ;
          served := true;
        end;
      end;
      served := false;
    elsif g_line.kind = DEMAND then
      o := g_line;
      clear_op(g_line);
    elsif probe > 0 then
      o.kind := PROBE;
      o.addr.page := (probe - 1) / SETS;
      o.addr.set := (probe - 1) % SETS;
    end;

    -- F0 fill beat write
    if served then
      m := fill_buf[0].id;
      b := fill_buf[0].beat;
      s := mshr[m].addr.set;
      for n: id_t do
        assert !(n != m & live(n) & mshr[n].addr.set = s & mshr[n].victim = mshr[m].victim)
          "two fills write one victim way";
      end;
      mshr[m].written[b] := true;
      mshr[m].failed := mshr[m].failed | fill_buf[0].failed;
      if mshr[m].written[0] & mshr[m].written[1] then
        mshr[m].state := RMW_READY;
      end;
      if mshr[m].written[0] & mshr[m].written[1] & !mshr[m].failed then
        data[s][mshr[m].victim] := mshr[m].addr.page;
      else
        undefine data[s][mshr[m].victim];
      end;
      fill_buf[0] := fill_buf[1];
      clear_beat(fill_buf[1]);
    end;

    -- F0 tag and data read
    if o.kind = DEMAND then
      o.way := way_pred[o.addr.set];
    elsif o.kind = PROBE then
      o.way := 0;
    end;
    if o.kind != NONE then
      read_row(o);
      undefine o.first;
      if o.kind = PROBE then
        undefine o.way;
      end;
      if !o.data_ok then
        undefine o.data_ok;
      end;
    end;

    -- F1 to F2, F0 to F1
    if (is_line(f1) & squash_lines) | (f1.kind = PROBE & squash_probes) then
      clear_op(f1);
    end;
    f2 := f1;
    f1 := o;

    -- read-modify-write progress and miss register release
    for i: id_t do
      if start_state[i] = RETIRE then
        free_mshr(i);
      elsif start_state[i] = RMW_READ then
        mshr[i].state := RMW_WRITE;
      elsif start_state[i] = ABANDON then
        mshr[i].state := RMW_READY;
      end;
    end;
    if !isundefined(wait_id) then
      if !live(wait_id) then
        undefine wait_id;
      end;
    end;

    -- fill port into the fill buffer
    if fill > 0 then
      m := (fill - 1) / 4;
      if phase = RUN & fill_buf[1].valid then
        -- a refused beat keeps its error bit
        assert first_served "beat refused while the fill buffer drains";
        mshr[m].refused[((fill - 1) / 2) % 2] := true;
        mshr[m].failed := mshr[m].failed | ((fill - 1) % 2 = 1);
      else
        mshr[m].sent[((fill - 1) / 2) % 2] := true;
        if phase = RUN then
          if fill_buf[0].valid then
            b := 1;
          else
            b := 0;
          end;
          fill_buf[b].valid := true;
          fill_buf[b].id := m;
          fill_buf[b].beat := ((fill - 1) / 2) % 2;
          fill_buf[b].failed := (fill - 1) % 2 = 1;
        end;
      end;
    end;

    -- fill with a refused beat
    -- Once every beat taken is written, the refused beats of a register that took no error
    -- may come again, which stands for the second request. A register that took an error
    -- spends the next cycle in ABANDON, the cycle in which the block sets written to both beats.
    for i: id_t do
      if mshr[i].state = FILL & (mshr[i].refused[0] | mshr[i].refused[1])
         & forall c: beat_t do mshr[i].written[c] | mshr[i].refused[c] end then
        if mshr[i].failed then
          mshr[i].state := ABANDON;
        else
          for c: beat_t do
            mshr[i].refused[c] := false;
          end;
        end;
      end;
    end;

    -- redirect kills G to F2 at the clock edge
    if front > LINES then
      undefine ftq;
      ftq_count := 0;
      fetch := 0;
      undefine wait_id;
      clear_op(g_line);
          clear_op(replay);
      clear_op(f1);
      clear_op(f2);
    end;
    if front != 0 then
      line := (front - 1) % LINES;
      ftq[ftq_count].addr.page := line / SETS;
      ftq[ftq_count].addr.set := line % SETS;
      ftq[ftq_count].first := front > LINES;
      ftq_count := ftq_count + 1;
    end;

    -- line generation
    if g_line.kind = NONE & phase = RUN & fetch < ftq_count & isundefined(wait_id) then
      g_line.kind := DEMAND;
      g_line.pos := fetch;
      g_line.addr := ftq[fetch].addr;
      g_line.first := ftq[fetch].first;
      ftq[fetch].first := false;
      fetch := fetch + 1;
    end;
  end;
end;

invariant "no two valid ways of a set hold one tag"
  forall s: set_t do
    !(tag[s][0].valid & tag[s][1].valid & tag[s][0].page = tag[s][1].page)
  end;

invariant "one miss register per line and set"
  forall m: id_t do forall n: id_t do
    (m != n & live(m) & live(n)) -> mshr[m].addr != mshr[n].addr
  end end;

liveness "every line is delivered and every miss completes"
  ftq_count = 0 & forall m: id_t do !live(m) end;
