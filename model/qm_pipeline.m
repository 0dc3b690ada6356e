-- Pointer pipeline of the queue manager, cycle by cycle within each four-cycle slot.

-- SIZES
const
  NCELL: 3;                -- single-cell packets, so a cell names its packet
  NPORT: 2;                -- VOQ v is drained by output v
  L0_SLOTS: 2;
  L1_SLOTS: 3;
  MAX_LEAD: 2;
  MAX_LAG: 1;               -- ticks that the expiry walk may fall behind

-- RULES SWITCHED OFF BY THE MUTANT RUNS
  FORWARD_VOQ: true;       -- VOQ entry written at t5 reaches the next op at t1
  FORWARD_ENTRY: true;     -- entries written at t6 reach the next op at t2
  CURSOR_FIXUP: true;

type
  cell_t: scalarset(NCELL);
  ncell_t: 0..NCELL;
  port_t: scalarset(NPORT);
  tick_t: -3..2;           -- relative to the current tick
  lead_t: 0..MAX_LEAD;
  level_t: 0..1;
  s0_t: 0..L0_SLOTS-1;
  s1_t: 0..L1_SLOTS-1;
  slotnum_t: 0..L1_SLOTS-1;
  owner_t: enum { O_FREE, O_QUEUED, O_LEAVING };
  kind_t: enum { K_IDLE, K_ENQ, K_DEQ, K_EXP, K_CAS, K_WLOAD, K_CLOAD };

  links_t: record prev: cell_t; next: cell_t; end;
  info_t: record voq: port_t; dl: tick_t; level: level_t; end;
  voq_t: record head: cell_t; tail: cell_t; count: ncell_t; end;
  slot_t: record valid: boolean; head: cell_t; tail: cell_t; tailprev: cell_t; end;
  cursor_t: record loaded: boolean; mark: tick_t; cell: cell_t; end;
  ghost_t: record n: ncell_t; head: array[0..NCELL-1] of cell_t; end;

  links_write_t: record en: boolean; a: cell_t; d: links_t; end;
  info_write_t: record en: boolean; a: cell_t; d: info_t; end;
  voq_write_t: record en: boolean; a: port_t; d: voq_t; end;
  slot_write_t: record en: boolean; a: slotnum_t; d: slot_t; end;

  op_t: record
    kind: kind_t;
    live: boolean;
    v: port_t;
    p: cell_t;
    dl: tick_t;
    level: level_t;
    slot: slotnum_t;
    due: boolean;
    vq: voq_t;                                 -- VOQ entry, t0 read or t3 read
    raw_pl: links_t; raw_pi: info_t; raw_tl: links_t;
    e_pl: links_t; e_pi: info_t; e_tl: links_t;
    sa: slot_t;                                -- slot read at t3
    sb: slot_t;                                -- level-0 target slot of a cascade
    ta: links_t; tb: links_t;                  -- timer links of the slot neighbours
    pa: links_t; pb: links_t;                  -- packet links of the VOQ neighbours
    w_vt: voq_write_t;
    w_pl: array[0..1] of links_write_t;
    w_tl: array[0..1] of links_write_t;
    w_pi: info_write_t;
    w_st0: slot_write_t;
    w_st1: slot_write_t;
  end;

var
  pl: array[cell_t] of links_t;
  pi: array[cell_t] of info_t;
  tl: array[cell_t] of links_t;
  vt: array[port_t] of voq_t;
  st0: array[s0_t] of slot_t;
  st1: array[s1_t] of slot_t;
  walk: cursor_t;
  cascade: cursor_t;
  old: op_t;               -- op in its second slot, t4 to t7
  owner: array[cell_t] of owner_t;
  ghost: array[port_t] of ghost_t;

-- TIME
-- Ticks and slot numbers are kept relative to the current tick, and the slot
-- tables rotate when it advances.
function slot_of(dl: tick_t; level: level_t): slotnum_t;
begin
  if level = 0 then return (dl + 6) % L0_SLOTS; else return (dl + 6) % L1_SLOTS; endif;
end;

-- Copies that keep a don't-care field undefined, as the RAM keeps whatever it held.
procedure copy_cell(var d: cell_t; var s: cell_t);
begin
  if isundefined(s) then undefine d; else d := s; endif;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := K_IDLE;
  o.live := false;
  o.w_vt.en := false;
  o.w_pl[0].en := false;
  o.w_pl[1].en := false;
  o.w_tl[0].en := false;
  o.w_tl[1].en := false;
  o.w_pi.en := false;
  o.w_st0.en := false;
  o.w_st1.en := false;
end;

-- GHOST QUEUES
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

-- SLOT LIST EDITS
-- Removal of p from slot s, whose timer links are e, with ta and tb the links of
-- its neighbours. Writes go to o.w_tl and the new slot value is returned.
procedure slot_remove(var o: op_t; var s: slot_t);
var p: cell_t;
begin
  p := o.p;
  if s.head = p & s.tail = p then
    undefine s;
    s.valid := false;
  elsif s.head = p then
    s.head := o.e_tl.next;
    if s.tail = s.head then undefine s.tailprev; endif;
  elsif s.tail = p then
    s.tail := o.e_tl.prev;
    if s.tail = s.head then undefine s.tailprev; else copy_cell(s.tailprev, o.ta.prev); endif;
  else
    o.w_tl[0].en := true;
    o.w_tl[0].a := o.e_tl.prev;
    copy_cell(o.w_tl[0].d.prev, o.ta.prev);
    o.w_tl[0].d.next := o.e_tl.next;
    o.w_tl[1].en := true;
    o.w_tl[1].a := o.e_tl.next;
    o.w_tl[1].d.prev := o.e_tl.prev;
    copy_cell(o.w_tl[1].d.next, o.tb.next);
    if s.tailprev = p then s.tailprev := o.e_tl.prev; endif;
  endif;
end;

-- Append p at the tail of slot s without reading the old tail's links.
procedure slot_append(var o: op_t; var s: slot_t; p: cell_t);
begin
  if s.valid then
    o.w_tl[0].en := true;
    o.w_tl[0].a := s.tail;
    copy_cell(o.w_tl[0].d.prev, s.tailprev);
    o.w_tl[0].d.next := p;
    o.w_tl[1].en := true;
    o.w_tl[1].a := p;
    o.w_tl[1].d.prev := s.tail;
    undefine o.w_tl[1].d.next;
    s.tailprev := s.tail;
    s.tail := p;
  else
    o.w_tl[1].en := true;
    o.w_tl[1].a := p;
    undefine o.w_tl[1].d;
    s.valid := true;
    s.head := p;
    s.tail := p;
    undefine s.tailprev;
  endif;
end;

procedure cursor_step(var k: cursor_t; var o: op_t);
begin
  if o.sa.tail = o.p then
    k.loaded := false;
    undefine k.cell;
    k.mark := k.mark + 1;
  else
    k.cell := o.e_tl.next;
  endif;
end;

-- STAGE ACTIONS
-- t0: ENQ and DEQ read the VOQ table.
procedure t0(var o: op_t);
begin
  if o.kind = K_ENQ | o.kind = K_DEQ then o.vq := vt[o.v]; endif;
  if o.kind = K_ENQ then
    if o.dl < L0_SLOTS then o.level := 0; else o.level := 1; endif;
    o.slot := slot_of(o.dl, o.level);
  endif;
end;

-- t1: forward the VOQ entry, pick the packet and read its entries.
procedure t1(var o: op_t; w: voq_write_t);
begin
  if (o.kind = K_ENQ | o.kind = K_DEQ) & FORWARD_VOQ & w.en & w.a = o.v then o.vq := w.d; endif;
  if o.kind = K_DEQ then
    if o.vq.count = 0 then
      o.live := false;
    else
      o.p := o.vq.head;
      assert ghost[o.v].n > 0 & ghost[o.v].head[0] = o.p "dequeue out of VOQ order";
      ghost_remove(o.v, o.p);
      owner[o.p] := O_LEAVING;
    endif;
  elsif o.kind = K_EXP then
    if walk.loaded then o.p := walk.cell; else o.live := false; endif;
  elsif o.kind = K_CAS then
    if cascade.loaded then o.p := cascade.cell; else o.live := false; endif;
  endif;
  if o.live & (o.kind = K_DEQ | o.kind = K_EXP | o.kind = K_CAS) then
    o.raw_pl := pl[o.p];
    o.raw_pi := pi[o.p];
    o.raw_tl := tl[o.p];
  endif;
end;

-- t2: forward entries written by the op ahead, then decide.
procedure t2(var o: op_t; w: op_t);
begin
  if o.live & (o.kind = K_DEQ | o.kind = K_EXP | o.kind = K_CAS) then
    o.e_pl := o.raw_pl;
    o.e_pi := o.raw_pi;
    o.e_tl := o.raw_tl;
    if FORWARD_ENTRY then
      for i := 0 to 1 do
        if w.w_pl[i].en & w.w_pl[i].a = o.p then o.e_pl := w.w_pl[i].d; endif;
        if w.w_tl[i].en & w.w_tl[i].a = o.p then o.e_tl := w.w_tl[i].d; endif;
      end;
      if w.w_pi.en & w.w_pi.a = o.p then o.e_pi := w.w_pi.d; endif;
    endif;
    undefine o.raw_pl;
    undefine o.raw_pi;
    undefine o.raw_tl;
    assert !isundefined(o.e_pi.level) "packet info of a packet that is not queued";
    o.level := o.e_pi.level;
    o.dl := o.e_pi.dl;
    o.v := o.e_pi.voq;
    if o.kind = K_EXP then
      assert o.level = 0 & slot_of(o.dl, 0) = slot_of(walk.mark, 0) "walk cursor left its slot";
      o.due := o.dl <= -1;
      if o.due then
        ghost_remove(o.v, o.p);
        owner[o.p] := O_LEAVING;
      endif;
    endif;
    if o.kind = K_CAS then
      assert o.level = 1 "cascade cursor on a level-0 packet";
      if o.dl < 0 then o.dl := 0; endif;
    endif;
    o.slot := slot_of(o.e_pi.dl, o.level);
  endif;
end;

-- t3: second reads, addressed by what t2 found.
procedure t3(var o: op_t);
var s: slotnum_t;
begin
  if !o.live then return; endif;
  switch o.kind
  case K_ENQ:
    if o.vq.count > 0 then o.pa := pl[o.vq.tail]; endif;
    if o.level = 0 then o.sa := st0[o.slot]; else o.sa := st1[o.slot]; endif;
  case K_DEQ, K_EXP:
    if o.kind = K_EXP & o.due then
      o.vq := vt[o.v];
      if !isundefined(o.e_pl.prev) then o.pa := pl[o.e_pl.prev]; endif;
      if !isundefined(o.e_pl.next) then o.pb := pl[o.e_pl.next]; endif;
    endif;
    if !isundefined(o.e_tl.prev) then o.ta := tl[o.e_tl.prev]; endif;
    if !isundefined(o.e_tl.next) then o.tb := tl[o.e_tl.next]; endif;
    if o.level = 0 then o.sa := st0[o.slot]; else o.sa := st1[o.slot]; endif;
  case K_CAS:
    o.sa := st1[slot_of(cascade.mark, 1)];
    o.sb := st0[slot_of(o.dl, 0)];
  case K_WLOAD:
    if walk.loaded | walk.mark > -1 then
      o.live := false;
    else
      o.sa := st0[slot_of(walk.mark, 0)];
    endif;
  case K_CLOAD:
    if cascade.loaded | cascade.mark > 1 then
      o.live := false;
    else
      o.sa := st1[slot_of(cascade.mark, 1)];
    endif;
  endswitch;
end;

-- t4: VOQ entry and walk cursors.
procedure t4(var o: op_t);
begin
  if !o.live then return; endif;
  switch o.kind
  case K_ENQ:
    o.w_vt.en := true;
    o.w_vt.a := o.v;
    if o.vq.count = 0 then o.w_vt.d.head := o.p; else o.w_vt.d.head := o.vq.head; endif;
    o.w_vt.d.tail := o.p;
    o.w_vt.d.count := o.vq.count + 1;
  case K_DEQ, K_EXP:
    if o.kind = K_DEQ | o.due then
      o.w_vt.en := true;
      o.w_vt.a := o.v;
      o.w_vt.d := o.vq;
      if o.vq.count = 1 then
        undefine o.w_vt.d.head;
        undefine o.w_vt.d.tail;
      else
        if o.vq.head = o.p then o.w_vt.d.head := o.e_pl.next; endif;
        if o.vq.tail = o.p then o.w_vt.d.tail := o.e_pl.prev; endif;
      endif;
      o.w_vt.d.count := o.vq.count - 1;
    endif;
    if o.kind = K_EXP then
      cursor_step(walk, o);
    elsif CURSOR_FIXUP then
      if o.level = 0 & walk.loaded & walk.cell = o.p then cursor_step(walk, o); endif;
      if o.level = 1 & cascade.loaded & cascade.cell = o.p then cursor_step(cascade, o); endif;
    endif;
  case K_CAS:
    assert o.sa.head = o.p "cascade cursor is not the slot head";
    cursor_step(cascade, o);
  case K_WLOAD:
    if o.sa.valid then
      walk.loaded := true;
      walk.cell := o.sa.head;
    else
      walk.mark := walk.mark + 1;
    endif;
  case K_CLOAD:
    if o.sa.valid then
      cascade.loaded := true;
      cascade.cell := o.sa.head;
    else
      cascade.mark := cascade.mark + 1;
    endif;
  endswitch;
end;

-- t5: VOQ write, and the RAM writes are worked out.
procedure t5(var o: op_t);
var s: slot_t;
begin
  if o.w_vt.en then vt[o.w_vt.a] := o.w_vt.d; endif;
  if !o.live then return; endif;
  switch o.kind
  case K_ENQ:
    if o.vq.count > 0 then
      o.w_pl[0].en := true;
      o.w_pl[0].a := o.vq.tail;
      copy_cell(o.w_pl[0].d.prev, o.pa.prev);
      o.w_pl[0].d.next := o.p;
      o.w_pl[1].d.prev := o.vq.tail;
    else
      undefine o.w_pl[1].d.prev;
    endif;
    o.w_pl[1].en := true;
    o.w_pl[1].a := o.p;
    undefine o.w_pl[1].d.next;
    o.w_pi.en := true;
    o.w_pi.a := o.p;
    o.w_pi.d.voq := o.v;
    o.w_pi.d.dl := o.dl;
    o.w_pi.d.level := o.level;
    s := o.sa;
    slot_append(o, s, o.p);
    if o.level = 0 then
      o.w_st0.en := true; o.w_st0.a := o.slot; o.w_st0.d := s;
    else
      o.w_st1.en := true; o.w_st1.a := o.slot; o.w_st1.d := s;
    endif;
  case K_DEQ, K_EXP:
    if o.kind = K_EXP & !o.due then return; endif;
    if o.kind = K_EXP & o.vq.count > 1 & o.vq.head != o.p & o.vq.tail != o.p then
      o.w_pl[0].en := true;
      o.w_pl[0].a := o.e_pl.prev;
      copy_cell(o.w_pl[0].d.prev, o.pa.prev);
      o.w_pl[0].d.next := o.e_pl.next;
      o.w_pl[1].en := true;
      o.w_pl[1].a := o.e_pl.next;
      o.w_pl[1].d.prev := o.e_pl.prev;
      copy_cell(o.w_pl[1].d.next, o.pb.next);
    endif;
    s := o.sa;
    slot_remove(o, s);
    if o.level = 0 then
      o.w_st0.en := true; o.w_st0.a := o.slot; o.w_st0.d := s;
    else
      o.w_st1.en := true; o.w_st1.a := o.slot; o.w_st1.d := s;
    endif;
  case K_CAS:
    s := o.sa;
    if s.tail = o.p then
      undefine s;
      s.valid := false;
    else
      s.head := o.e_tl.next;
      if s.tail = s.head then undefine s.tailprev; endif;
    endif;
    o.w_st1.en := true;
    o.w_st1.a := slot_of(o.e_pi.dl, 1);
    o.w_st1.d := s;
    s := o.sb;
    slot_append(o, s, o.p);
    o.w_st0.en := true;
    o.w_st0.a := slot_of(o.dl, 0);
    o.w_st0.d := s;
    o.w_pi.en := true;
    o.w_pi.a := o.p;
    o.w_pi.d.voq := o.v;
    o.w_pi.d.dl := o.dl;
    o.w_pi.d.level := 0;
  else
  endswitch;
end;

-- t6: RAM writes. A packet that left gives its cell back here.
procedure t6(var o: op_t);
begin
  for i := 0 to 1 do
    if o.w_pl[i].en then pl[o.w_pl[i].a] := o.w_pl[i].d; endif;
    if o.w_tl[i].en then tl[o.w_tl[i].a] := o.w_tl[i].d; endif;
  end;
  if o.w_pi.en then pi[o.w_pi.a] := o.w_pi.d; endif;
  if o.w_st0.en then st0[o.w_st0.a] := o.w_st0.d; endif;
  if o.w_st1.en then st1[o.w_st1.a] := o.w_st1.d; endif;
  if o.live & (o.kind = K_DEQ | o.kind = K_EXP & o.due) then
    undefine pl[o.p];
    undefine pi[o.p];
    undefine tl[o.p];
    owner[o.p] := O_FREE;
  endif;
end;

-- One slot: the new op runs t0 to t3 beside the old op's t4 to t7.
procedure run_slot(var young: op_t);
begin
  t4(old);  t0(young);
  t5(old);  t1(young, old.w_vt);
  t6(old);  t2(young, old);
  t3(young);
  old := young;
end;

-- CONSISTENCY WHEN THE PIPELINE IS EMPTY
function check_slot(var inslot: array[cell_t] of boolean; s: slot_t; level: level_t; index: slotnum_t): boolean;
var c: cell_t; done: boolean;
begin
  if s.valid then
    c := s.head;
    done := false;
    for k := 1 to NCELL do
      if !done then
        assert !inslot[c] "packet in two slot lists";
        assert owner[c] = O_QUEUED "slot entry is no packet";
        assert pi[c].level = level & slot_of(pi[c].dl, level) = index "packet in the wrong slot";
        inslot[c] := true;
        if c = s.tail then
          done := true;
        else
          assert tl[tl[c].next].prev = c "slot list links disagree";
          if tl[c].next = s.tail & s.head != s.tail then assert s.tailprev = c "slot tailprev is stale"; endif;
          c := tl[c].next;
        endif;
      endif;
    end;
    assert done "slot list does not reach its tail";
  endif;
  return true;
end;

function consistent(): boolean;
var inslot: array[cell_t] of boolean; inqueue: array[cell_t] of boolean;
    h: cell_t; ok: boolean;
begin
  for c: cell_t do inslot[c] := false; inqueue[c] := false; end;
  for v: port_t do
    assert vt[v].count = ghost[v].n "VOQ count differs from the reference";
    if vt[v].count > 0 then
      h := vt[v].head;
      for k := 1 to NCELL do
        if k <= vt[v].count then
          assert ghost[v].head[k - 1] = h "VOQ order differs from the reference";
          assert owner[h] = O_QUEUED & pi[h].voq = v "VOQ holds a foreign packet";
          assert !inqueue[h] "packet twice in the VOQs";
          inqueue[h] := true;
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
  for s: s0_t do ok := check_slot(inslot, st0[s], 0, s); end;
  for s: s1_t do ok := check_slot(inslot, st1[s], 1, s); end;
  for c: cell_t do
    assert inslot[c] = inqueue[c] "wheel and VOQs hold different packets";
    assert inqueue[c] = (owner[c] = O_QUEUED) "queued cell outside the lists";
  end;
  return true;
end;

-- START
startstate "reset"
begin
  for c: cell_t do
    undefine pl[c];
    undefine pi[c];
    undefine tl[c];
    owner[c] := O_FREE;
  end;
  for v: port_t do
    vt[v].count := 0;
    undefine vt[v].head;
    undefine vt[v].tail;
    ghost[v].n := 0;
    undefine ghost[v].head;
  end;
  for s: s0_t do undefine st0[s]; st0[s].valid := false; end;
  for s: s1_t do undefine st1[s]; st1[s].valid := false; end;
  walk.loaded := false;
  walk.mark := 0;
  undefine walk.cell;
  cascade.loaded := false;
  cascade.mark := 1;
  undefine cascade.cell;
  clear_op(old);
end;

-- ISSUE
-- Each rule is one slot. The enqueue takes a free cell, and the reference queue is
-- appended at issue because enqueues are never refused.
ruleset c: cell_t; v: port_t; lead: lead_t do
  rule "slot: enqueue"
    owner[c] = O_FREE
  ==>
  var o: op_t;
  begin
    clear_op(o);
    o.kind := K_ENQ;
    o.live := true;
    o.v := v;
    o.p := c;
    o.dl := lead;
    owner[c] := O_QUEUED;
    ghost[v].head[ghost[v].n] := c;
    ghost[v].n := ghost[v].n + 1;
    run_slot(o);
  end;
end;

ruleset v: port_t do
  rule "slot: dequeue"
    true
  ==>
  var o: op_t;
  begin
    clear_op(o);
    o.kind := K_DEQ;
    o.live := true;
    o.v := v;
    run_slot(o);
  end;
end;

ruleset k: kind_t do
  rule "slot: wheel op"
    k = K_EXP | k = K_CAS | k = K_WLOAD | k = K_CLOAD
  ==>
  var o: op_t;
  begin
    clear_op(o);
    o.kind := k;
    o.live := true;
    run_slot(o);
  end;
end;

rule "slot: bubble"
  true
==>
var o: op_t;
begin
  clear_op(o);
  run_slot(o);
end;

-- The wheel keeps up with time, as in the message model. The tick falls between
-- slots, so the op in flight has its ticks moved too.
rule "tick"
  walk.mark > -MAX_LAG & cascade.mark >= 2
==>
var s0: array[s0_t] of slot_t; s1: array[s1_t] of slot_t;
begin
  for c: cell_t do
    if !isundefined(pi[c].dl) then pi[c].dl := pi[c].dl - 1; endif;
  end;
  if !isundefined(old.dl) then old.dl := old.dl - 1; endif;
  if !isundefined(old.e_pi.dl) then old.e_pi.dl := old.e_pi.dl - 1; endif;
  if !isundefined(old.slot) then
    if old.kind = K_ENQ then
      old.slot := slot_of(old.dl, old.level);
    else
      old.slot := slot_of(old.e_pi.dl, old.level);
    endif;
  endif;
  walk.mark := walk.mark - 1;
  cascade.mark := cascade.mark - 1;
  s0 := st0;
  s1 := st1;
  for i: s0_t do st0[i] := s0[(i + 1) % L0_SLOTS]; end;
  for i: s1_t do st1[i] := s1[(i + 1) % L1_SLOTS]; end;
end;

-- PROPERTIES
invariant "tables agree with the reference when the pipeline is empty"
  old.kind != K_IDLE | consistent();

-- Progress is bounded rather than proved live: a tick waits for the walk, and a
-- packet left three ticks past its deadline takes its tick out of range.
