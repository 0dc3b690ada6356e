-- Message protocol of the queue manager, one table operation at a time.

-- SIZES
const
  NCELL: 3;                -- four cells ran past five minutes
  NPORT: 2;                -- VOQ v is fed by input v and drained by output v
  MAXLEN: 2;               -- cells per frame
  PF_DEPTH: 1;
  CREDITS: 1;
  L0_SLOTS: 2;
  L1_SLOTS: 3;             -- one tick each, cascaded one tick ahead
  MAX_LEAD: 2;
  MAX_LAG: 2;               -- ticks that the expiry walk may fall behind

-- RULES SWITCHED OFF BY THE MUTANT RUNS
  LAST_INVALIDATE: true;   -- a returned chain ends the port chain at its tail
  SCRUB_DROP: true;        -- drop the write-back of an entry written since the read
  CURSOR_FIXUP: true;      -- a dequeue moves a walk cursor off its packet

type
  cell_t: scalarset(NCELL);
  ncell_t: 0..NCELL;
  port_t: scalarset(NPORT);
  len_t: 1..MAXLEN;
  nlen_t: 0..MAXLEN;
  npf_t: 0..PF_DEPTH;
  tick_t: -3..2;           -- relative to the current tick
  lead_t: 0..MAX_LEAD;
  level_t: 0..1;
  s0_t: 0..L0_SLOTS-1;
  s1_t: 0..L1_SLOTS-1;
  owner_t: enum { O_FREE, O_PREFETCH, O_WRITER, O_QUEUED, O_LIST, O_EGRESS };

  links_t: record prev: cell_t; next: cell_t; end;
  info_t: record voq: port_t; dl: tick_t; level: level_t; count: len_t; end;
  voq_t: record head: cell_t; tail: cell_t; count: ncell_t; end;
  slot_t: record valid: boolean; head: cell_t; tail: cell_t; end;
  last_t: record valid: boolean; cell: cell_t; end;
  cursor_t: record loaded: boolean; mark: tick_t; cell: cell_t; end;
  chain_t: record full: boolean; head: cell_t; tail: cell_t; count: len_t; end;
  enq_t: record full: boolean; discard: boolean; head: cell_t; tail: cell_t; count: len_t; dl: tick_t; end;
  entry_t: record cell: cell_t; first: boolean; last: boolean; end;
  list_t: record n: nlen_t; entry: array[0..MAXLEN-1] of entry_t; end;
  prefetch_t: record n: npf_t; cell: array[0..PF_DEPTH-1] of cell_t; end;
  writer_t: record n: nlen_t; cell: array[0..MAXLEN-1] of cell_t; end;
  scrub_t: record busy: boolean; addr: cell_t; value: cell_t; dirty: boolean; end;
  ghost_t: record n: ncell_t; head: array[0..NCELL-1] of cell_t; end;

var
  -- queue manager tables and registers
  link: array[cell_t] of cell_t;
  free_head: cell_t;
  free_count: ncell_t;
  last: array[port_t] of last_t;
  pl: array[cell_t] of links_t;
  pi: array[cell_t] of info_t;
  tl: array[cell_t] of links_t;
  vt: array[port_t] of voq_t;
  st0: array[s0_t] of slot_t;
  st1: array[s1_t] of slot_t;
  walk: cursor_t;          -- mark is the level-0 tick being walked
  cascade: cursor_t;       -- mark is the level-1 tick being cascaded
  scrub: scrub_t;

  -- units around it
  prefetch: array[port_t] of prefetch_t;
  writer: array[port_t] of writer_t;
  enq: array[port_t] of enq_t;
  list: array[port_t] of list_t;
  freeq: array[port_t] of chain_t;
  credit: array[port_t] of 0..CREDITS;
  data: array[cell_t] of cell_t;   -- SRAM contents, tagged with the frame head

  -- reference
  owner: array[cell_t] of owner_t;
  ghost: array[port_t] of ghost_t;

-- CELL LINK TABLE
procedure write_link(a: cell_t; v: cell_t);
begin
  link[a] := v;
  if scrub.busy & scrub.addr = a then scrub.dirty := true; endif;
end;

procedure clear_link(a: cell_t);
begin
  undefine link[a];
  if scrub.busy & scrub.addr = a then scrub.dirty := true; endif;
end;

procedure splice(h: cell_t; t: cell_t; n: len_t);
begin
  if free_count > 0 then write_link(t, free_head); else clear_link(t); endif;
  free_head := h;
  free_count := free_count + n;
  if LAST_INVALIDATE then
    for p: port_t do
      if last[p].valid & last[p].cell = t then
        last[p].valid := false;
        undefine last[p].cell;
      endif;
    end;
  endif;
end;

function chain_tail(h: cell_t; n: len_t): cell_t;
var c: cell_t;
begin
  c := h;
  for k := 1 to MAXLEN - 1 do
    if k < n then c := link[c]; endif;
  end;
  return c;
end;

procedure set_owner(h: cell_t; n: len_t; expect: owner_t; o: owner_t);
var c: cell_t;
begin
  c := h;
  for k := 1 to n do
    assert owner[c] = expect "chain cell not held by the sender";
    owner[c] := o;
    if k < n then c := link[c]; endif;
  end;
end;

-- WHEEL LISTS
-- Slot indices are relative too, and the slot tables rotate at each tick.
function slot_of(dl: tick_t; level: level_t): 0..L1_SLOTS-1;
begin
  if level = 0 then return (dl + 6) % L0_SLOTS; else return (dl + 6) % L1_SLOTS; endif;
end;

procedure slot_append(var s: slot_t; p: cell_t);
begin
  if s.valid then
    tl[s.tail].next := p;
    tl[p].prev := s.tail;
    undefine tl[p].next;
    s.tail := p;
  else
    undefine tl[p];
    s.valid := true;
    s.head := p;
    s.tail := p;
  endif;
end;

procedure slot_remove(var s: slot_t; p: cell_t);
begin
  if s.head = p & s.tail = p then
    s.valid := false;
    undefine s.head;
    undefine s.tail;
  elsif s.head = p then
    s.head := tl[p].next;
    undefine tl[s.head].prev;
  elsif s.tail = p then
    s.tail := tl[p].prev;
    undefine tl[s.tail].next;
  else
    tl[tl[p].prev].next := tl[p].next;
    tl[tl[p].next].prev := tl[p].prev;
  endif;
end;

procedure advance_cursor(var k: cursor_t; s: slot_t; p: cell_t);
begin
  if s.tail = p then
    k.loaded := false;
    undefine k.cell;
    k.mark := k.mark + 1;
  else
    k.cell := tl[p].next;
  endif;
end;

procedure wheel_insert(p: cell_t);
begin
  if pi[p].level = 0 then
    slot_append(st0[slot_of(pi[p].dl, 0)], p);
  else
    slot_append(st1[slot_of(pi[p].dl, 1)], p);
  endif;
end;

-- A dequeue or expiry takes packet p off its slot and moves any walk cursor on it.
procedure wheel_remove(p: cell_t);
var s: 0..L1_SLOTS-1;
begin
  s := slot_of(pi[p].dl, pi[p].level);
  if pi[p].level = 0 then
    if CURSOR_FIXUP & walk.loaded & walk.cell = p then advance_cursor(walk, st0[s], p); endif;
    slot_remove(st0[s], p);
  else
    if CURSOR_FIXUP & cascade.loaded & cascade.cell = p then advance_cursor(cascade, st1[s], p); endif;
    slot_remove(st1[s], p);
  endif;
end;

-- VOQ LISTS
procedure voq_remove(p: cell_t);
var v: port_t;
begin
  v := pi[p].voq;
  if vt[v].count = 1 then
    undefine vt[v].head;
    undefine vt[v].tail;
  elsif vt[v].head = p then
    vt[v].head := pl[p].next;
    undefine pl[vt[v].head].prev;
  elsif vt[v].tail = p then
    vt[v].tail := pl[p].prev;
    undefine pl[vt[v].tail].next;
  else
    pl[pl[p].prev].next := pl[p].next;
    pl[pl[p].next].prev := pl[p].prev;
  endif;
  vt[v].count := vt[v].count - 1;
end;

procedure ghost_remove(v: port_t; p: cell_t);
var found: boolean;
begin
  found := false;
  for k := 0 to NCELL - 1 do
    if k < ghost[v].n then
      if found then
        ghost[v].head[k - 1] := ghost[v].head[k];
      elsif ghost[v].head[k] = p then
        found := true;
      endif;
    endif;
  end;
  assert found "packet missing from its queue";
  undefine ghost[v].head[ghost[v].n - 1];
  ghost[v].n := ghost[v].n - 1;
end;

procedure forget(p: cell_t);
begin
  undefine pl[p];
  undefine pi[p];
  undefine tl[p];
end;

-- CONSISTENCY
-- Every cell is in exactly one place, and the tables agree with the reference queues.
function walk_chain(var seen: array[cell_t] of boolean; h: cell_t; n: len_t; o: owner_t): cell_t;
var c: cell_t;
begin
  c := h;
  for k := 1 to n do
    assert !seen[c] "cell held twice";
    assert owner[c] = o "cell held by the wrong unit";
    seen[c] := true;
    if k < n then c := link[c]; endif;
  end;
  return c;
end;

function check_slot(var inslot: array[cell_t] of boolean; s: slot_t; level: level_t; index: 0..L1_SLOTS-1): boolean;
var c: cell_t; done: boolean;
begin
  if s.valid then
    c := s.head;
    done := false;
    for k := 1 to NCELL do
      if !done then
        assert !inslot[c] "packet in two slot lists";
        assert !isundefined(pi[c].level) "slot entry is no packet";
        assert pi[c].level = level & slot_of(pi[c].dl, level) = index "packet in the wrong slot";
        inslot[c] := true;
        if c = s.tail then
          done := true;
        else
          assert tl[tl[c].next].prev = c "slot list links disagree";
          c := tl[c].next;
        endif;
      endif;
    end;
    assert done "slot list does not reach its tail";
  endif;
  return true;
end;

function consistent(): boolean;
var seen: array[cell_t] of boolean;
    ishead: array[cell_t] of boolean;
    inslot: array[cell_t] of boolean;
    c: cell_t; t: cell_t; h: cell_t;
    ok: boolean;
begin
  for i: cell_t do seen[i] := false; ishead[i] := false; inslot[i] := false; end;

  -- free list
  if free_count > 0 then
    c := free_head;
    for k := 1 to free_count do
      assert !seen[c] "cell twice in the free list";
      assert owner[c] = O_FREE "free list holds a used cell";
      seen[c] := true;
      if k < free_count then c := link[c]; endif;
    end;
  endif;

  -- prefetch FIFOs and writers
  for p: port_t do
    for k := 0 to PF_DEPTH - 1 do
      if k < prefetch[p].n then
        c := prefetch[p].cell[k];
        assert !seen[c] & owner[c] = O_PREFETCH "prefetched cell held elsewhere";
        seen[c] := true;
      endif;
    end;
    for k := 0 to MAXLEN - 1 do
      if k < writer[p].n then
        c := writer[p].cell[k];
        assert !seen[c] & owner[c] = O_WRITER "writer cell held elsewhere";
        seen[c] := true;
        if k > 0 then assert link[writer[p].cell[k - 1]] = c "frame cells not linked"; endif;
      endif;
    end;
    if enq[p].full then
      t := walk_chain(seen, enq[p].head, enq[p].count, O_WRITER);
      assert t = enq[p].tail "enqueue request tail is not the chain tail";
    endif;
  endfor;

  -- queued packets in VOQ order
  for v: port_t do
    assert vt[v].count = ghost[v].n "VOQ count differs from the reference";
    if vt[v].count > 0 then
      h := vt[v].head;
      for k := 1 to NCELL do
        if k <= vt[v].count then
          assert ghost[v].head[k - 1] = h "VOQ order differs from the reference";
          assert pi[h].voq = v "packet info names the wrong VOQ";
          ishead[h] := true;
          t := walk_chain(seen, h, pi[h].count, O_QUEUED);
          if k < vt[v].count then
            assert pl[pl[h].next].prev = h "packet links disagree";
            h := pl[h].next;
          else
            assert vt[v].tail = h "VOQ tail is not the last packet";
          endif;
        endif;
      end;
    endif;
  end;

  -- every queued packet in exactly one slot
  for s: s0_t do ok := check_slot(inslot, st0[s], 0, s); end;
  for s: s1_t do ok := check_slot(inslot, st1[s], 1, s); end;
  for i: cell_t do assert ishead[i] = inslot[i] "wheel and VOQs hold different packets"; end;

  -- cell lists, egress readers and free requests
  for p: port_t do
    for k := 0 to MAXLEN - 1 do
      if k < list[p].n then
        c := list[p].entry[k].cell;
        assert !seen[c] & owner[c] = O_LIST "listed cell held elsewhere";
        seen[c] := true;
      endif;
    end;
    if freeq[p].full then
      t := walk_chain(seen, freeq[p].head, freeq[p].count, O_EGRESS);
      assert t = freeq[p].tail "free request tail is not the chain tail";
    endif;
  end;

  for i: cell_t do assert seen[i] "cell lost"; end;
  return true;
end;

function drained(): boolean;
begin
  for p: port_t do
    if writer[p].n > 0 | enq[p].full | vt[p].count > 0 | list[p].n > 0
       | freeq[p].full then
      return false;
    endif;
  end;
  return true;
end;

-- START
startstate "reset"
var previous: cell_t; first: boolean;
begin
  first := true;
  for c: cell_t do
    undefine link[c];
    if first then free_head := c; else link[previous] := c; endif;
    first := false;
    previous := c;
    undefine pl[c];
    undefine pi[c];
    undefine tl[c];
    owner[c] := O_FREE;
    undefine data[c];
  end;
  free_count := NCELL;
  for p: port_t do
    last[p].valid := false;
    undefine last[p].cell;
    vt[p].count := 0;
    undefine vt[p].head;
    undefine vt[p].tail;
    prefetch[p].n := 0;
    undefine prefetch[p].cell;
    writer[p].n := 0;
    undefine writer[p].cell;
    undefine enq[p];
    enq[p].full := false;
    list[p].n := 0;
    undefine list[p].entry;
    undefine freeq[p];
    freeq[p].full := false;
    credit[p] := CREDITS;
    ghost[p].n := 0;
    undefine ghost[p].head;
  end;
  for s: s0_t do st0[s].valid := false; undefine st0[s].head; undefine st0[s].tail; end;
  for s: s1_t do st1[s].valid := false; undefine st1[s].head; undefine st1[s].tail; end;
  walk.loaded := false;
  walk.mark := 0;
  undefine walk.cell;
  cascade.loaded := false;
  cascade.mark := 1;
  undefine cascade.cell;
  scrub.busy := false;
  undefine scrub.addr;
  undefine scrub.value;
  undefine scrub.dirty;
end;

-- FREE LIST POP
ruleset p: port_t do
  rule "pop to prefetch"
    free_count > 0 & prefetch[p].n < PF_DEPTH
  ==>
  var c: cell_t;
  begin
    c := free_head;
    assert owner[c] = O_FREE "pop of a cell that is not free";
    if free_count > 1 then free_head := link[c]; else undefine free_head; endif;
    free_count := free_count - 1;
    clear_link(c);
    if last[p].valid then write_link(last[p].cell, c); endif;
    last[p].valid := true;
    last[p].cell := c;
    owner[c] := O_PREFETCH;
    prefetch[p].cell[prefetch[p].n] := c;
    prefetch[p].n := prefetch[p].n + 1;
  end;
end;

-- CELL WRITER
ruleset p: port_t do
  rule "writer takes a cell"
    prefetch[p].n > 0 & writer[p].n < MAXLEN
  ==>
  var c: cell_t;
  begin
    c := prefetch[p].cell[0];
    for k := 0 to PF_DEPTH - 1 do
      if k + 1 < prefetch[p].n then prefetch[p].cell[k] := prefetch[p].cell[k + 1]; endif;
    end;
    prefetch[p].n := prefetch[p].n - 1;
    undefine prefetch[p].cell[prefetch[p].n];
    owner[c] := O_WRITER;
    writer[p].cell[writer[p].n] := c;
    writer[p].n := writer[p].n + 1;
    data[c] := writer[p].cell[0];
  end;
end;

ruleset p: port_t; good: boolean; lead: lead_t do
  rule "writer ends a frame"
    writer[p].n > 0 & !enq[p].full
  ==>
  begin
    enq[p].full := true;
    enq[p].discard := !good;
    enq[p].head := writer[p].cell[0];
    enq[p].tail := writer[p].cell[writer[p].n - 1];
    enq[p].count := writer[p].n;
    if good then enq[p].dl := lead; else undefine enq[p].dl; endif;
    writer[p].n := 0;
    undefine writer[p].cell;
  end;
end;

-- ENQUEUE AND DISCARD
ruleset p: port_t do
  rule "queue manager takes an enqueue request"
    enq[p].full
  ==>
  var h: cell_t;
  begin
    h := enq[p].head;
    set_owner(h, enq[p].count, O_WRITER, O_QUEUED);
    if enq[p].discard then
      set_owner(h, enq[p].count, O_QUEUED, O_FREE);
      splice(h, enq[p].tail, enq[p].count);
    else
      pi[h].voq := p;
      pi[h].count := enq[p].count;
      if enq[p].dl < 0 then pi[h].dl := 0; else pi[h].dl := enq[p].dl; endif;
      if pi[h].dl < L0_SLOTS then pi[h].level := 0; else pi[h].level := 1; endif;
      if vt[p].count = 0 then
        undefine pl[h];
        vt[p].head := h;
      else
        pl[vt[p].tail].next := h;
        pl[h].prev := vt[p].tail;
        undefine pl[h].next;
      endif;
      vt[p].tail := h;
      vt[p].count := vt[p].count + 1;
      wheel_insert(h);
      ghost[p].head[ghost[p].n] := h;
      ghost[p].n := ghost[p].n + 1;
    endif;
    undefine enq[p];
    enq[p].full := false;
  end;
end;

-- DEQUEUE
-- The scheduler needs a credit and room in the cell-list FIFO for the longest frame.
ruleset p: port_t do
  rule "dequeue"
    vt[p].count > 0 & credit[p] > 0 & list[p].n = 0
  ==>
  var h: cell_t; c: cell_t; n: len_t;
  begin
    h := vt[p].head;
    assert ghost[p].n > 0 & ghost[p].head[0] = h "dequeue out of VOQ order";
    n := pi[h].count;
    wheel_remove(h);
    voq_remove(h);
    ghost_remove(p, h);
    c := h;
    for k := 1 to n do
      assert owner[c] = O_QUEUED "dequeued cell not queued";
      owner[c] := O_LIST;
      list[p].entry[k - 1].cell := c;
      list[p].entry[k - 1].first := (k = 1);
      list[p].entry[k - 1].last := (k = n);
      if k < n then c := link[c]; endif;
    end;
    list[p].n := n;
    credit[p] := credit[p] - 1;
    forget(h);
  end;
end;

-- EGRESS READER
-- The reader sends a frame in one step, checking marks, chain order and contents.
ruleset p: port_t do
  rule "egress sends a frame"
    list[p].n > 0 & !freeq[p].full
  ==>
  var e: entry_t; h: cell_t;
  begin
    for k := 0 to MAXLEN - 1 do
      if k < list[p].n then
        e := list[p].entry[k];
        assert e.first = (k = 0) "first mark misplaced";
        assert e.last = (k = list[p].n - 1) "last mark misplaced";
        if k = 0 then h := e.cell; else assert link[list[p].entry[k - 1].cell] = e.cell "cell list out of chain order"; endif;
        assert data[e.cell] = h "cell holds another frame";
        owner[e.cell] := O_EGRESS;
      endif;
    end;
    freeq[p].full := true;
    freeq[p].head := h;
    freeq[p].tail := e.cell;
    freeq[p].count := list[p].n;
    list[p].n := 0;
    undefine list[p].entry;
    credit[p] := credit[p] + 1;
  end;
end;

ruleset p: port_t do
  rule "queue manager takes a free request"
    freeq[p].full
  ==>
  begin
    set_owner(freeq[p].head, freeq[p].count, O_EGRESS, O_FREE);
    for c: cell_t do if owner[c] = O_FREE then undefine data[c]; endif; end;
    splice(freeq[p].head, freeq[p].tail, freeq[p].count);
    undefine freeq[p];
    freeq[p].full := false;
  end;
end;

-- EXPIRY WALK
rule "expiry walk loads a slot"
  !walk.loaded & walk.mark <= -1
==>
var s: s0_t;
begin
  s := slot_of(walk.mark, 0);
  if st0[s].valid then
    walk.loaded := true;
    walk.cell := st0[s].head;
  else
    walk.mark := walk.mark + 1;
  endif;
end;

rule "expiry walk visits a packet"
  walk.loaded
==>
var h: cell_t; s: s0_t; v: port_t; n: len_t;
begin
  h := walk.cell;
  s := slot_of(walk.mark, 0);
  assert pi[h].level = 0 & slot_of(pi[h].dl, 0) = s "walk cursor left its slot";
  if pi[h].dl <= -1 then
    v := pi[h].voq;
    n := pi[h].count;
    advance_cursor(walk, st0[s], h);
    slot_remove(st0[s], h);
    voq_remove(h);
    ghost_remove(v, h);
    set_owner(h, n, O_QUEUED, O_FREE);
    for c: cell_t do if owner[c] = O_FREE then undefine data[c]; endif; end;
    splice(h, chain_tail(h, n), n);
    forget(h);
  else
    advance_cursor(walk, st0[s], h);
  endif;
end;

-- CASCADE
rule "cascade loads a level-1 slot"
  !cascade.loaded & cascade.mark <= 1
==>
var s: s1_t;
begin
  s := slot_of(cascade.mark, 1);
  if st1[s].valid then
    cascade.loaded := true;
    cascade.cell := st1[s].head;
  else
    cascade.mark := cascade.mark + 1;
  endif;
end;

rule "cascade moves a packet"
  cascade.loaded
==>
var h: cell_t; s: s1_t;
begin
  h := cascade.cell;
  s := slot_of(cascade.mark, 1);
  assert st1[s].head = h "cascade cursor is not the slot head";
  advance_cursor(cascade, st1[s], h);
  slot_remove(st1[s], h);
  if pi[h].dl < 0 then pi[h].dl := 0; endif;
  pi[h].level := 0;
  wheel_insert(h);
end;

-- TIME
-- The wheel keeps up with time: the walk lags by at most two ticks and every cascade
-- ends within its tick.
rule "tick"
  walk.mark > -MAX_LAG & cascade.mark >= 2
==>
var s0: array[s0_t] of slot_t; s1: array[s1_t] of slot_t;
begin
  for c: cell_t do
    if !isundefined(pi[c].dl) then pi[c].dl := pi[c].dl - 1; endif;
  end;
  for p: port_t do
    if enq[p].full & !enq[p].discard & enq[p].dl > -3 then enq[p].dl := enq[p].dl - 1; endif;
  end;
  walk.mark := walk.mark - 1;
  cascade.mark := cascade.mark - 1;
  s0 := st0;
  s1 := st1;
  for i: s0_t do st0[i] := s0[(i + 1) % L0_SLOTS]; end;
  for i: s1_t do st1[i] := s1[(i + 1) % L1_SLOTS]; end;
end;

-- SCRUBBER ON THE CELL LINK TABLE
ruleset a: cell_t do
  rule "scrub read"
    !scrub.busy & !isundefined(link[a])
  ==>
  begin
    scrub.busy := true;
    scrub.addr := a;
    scrub.value := link[a];
    scrub.dirty := false;
  end;
end;

rule "scrub write-back"
  scrub.busy
==>
begin
  if !scrub.dirty | !SCRUB_DROP then link[scrub.addr] := scrub.value; endif;
  scrub.busy := false;
  undefine scrub.addr;
  undefine scrub.value;
  undefine scrub.dirty;
end;

-- PROPERTIES
invariant "cell ownership, order and wheel membership"
  consistent();

invariant "free count"
  free_count <= NCELL;

liveness "the buffer can drain"
  drained();
