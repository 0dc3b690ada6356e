-- Pointer pipeline of the queue manager, cycle by cycle within each four-cycle slot.

-- SIZES
const
  NCELL: 3;                -- single-cell packets, so a cell names its packet
  NPORT: 2;                -- VOQ v is drained by output v
  L0_SLOTS: 2;
  L1_SLOTS: 3;
  MAX_LEAD: 2;
  MAX_LAG: 2;               -- ticks that the expiry walk may fall behind
  CASCADE_LAG: 0;          -- ticks that the cascade may fall behind, 1 reaches its reload

-- RULES SWITCHED OFF BY THE MUTANT RUNS
  FORWARD_VOQ_T1: true;    -- VOQ write of the op two ahead reaches t1 (F1a)
  FORWARD_VOQ_T5: true;    -- VOQ write of the op ahead reaches t5 (F1b)
  FORWARD_ENTRY_T4: true;  -- table writes of the op two ahead reach t4 (F2a)
  FORWARD_ENTRY_T5: true;  -- table writes of the op ahead reach t5 (F2b)
  FORWARD_SECOND: true;    -- table writes of the op ahead reach the second reads at t7 (F3)
  CANCEL_DEQUEUE: true;    -- a dequeue of the head that the expiry ahead takes is a bubble
  CURSOR_FIXUP: true;
  RELOAD_BUBBLE: true;     -- an expiry or cascade right behind a live load of its cursor is a bubble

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
  links_pair_t: array[0..1] of links_write_t;

  -- Write registers of the old op, loaded at its t8 and held until the next op's t8.
  writes_t: record
    pl: links_pair_t;
    tl: links_pair_t;
    pi: info_write_t;
    st0: slot_write_t;
    st1: slot_write_t;
  end;

  op_t: record
    kind: kind_t;
    live: boolean;
    read: boolean;                             -- t2 read a packet's entries
    v: port_t;
    p: cell_t;
    dl: tick_t;
    dl1: tick_t;                               -- deadline before a cascade raised it
    level: level_t;
    due: boolean;
    headhit: boolean;
    fixwalk: boolean;
    fixcas: boolean;
    vq: voq_t;
    pl: links_t; pi: info_t; tl: links_t;      -- raw at t2, forwarded at t4 and t5
    sa: slot_t; sb: slot_t;                    -- second reads, raw at t5, forwarded at t7
    ta: links_t; tb: links_t;
    pa: links_t; pb: links_t;
    sa_a: slotnum_t; sb_a: slotnum_t;          -- second read addresses
    ta_a: cell_t; tb_a: cell_t; pa_a: cell_t; pb_a: cell_t;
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
  mid: op_t;               -- op at t4 to t7
  old: op_t;               -- op at t8 to t11
  w: writes_t;
  wvt: voq_write_t;        -- VOQ write, loaded at t7 and done at t8
  owner: array[cell_t] of owner_t;
  ghost: array[port_t] of ghost_t;

-- TIME
-- Ticks and slot numbers are kept relative to the current tick, and the slot
-- tables rotate when it advances.
function slot_of(dl: tick_t; level: level_t): slotnum_t;
begin
  if level = 0 then return (dl + 8) % L0_SLOTS; else return (dl + 9) % L1_SLOTS; endif;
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
  o.read := false;
  o.fixwalk := false;
  o.fixcas := false;
end;

procedure clear_writes();
begin
  undefine w;
  w.pl[0].en := false;
  w.pl[1].en := false;
  w.tl[0].en := false;
  w.tl[1].en := false;
  w.pi.en := false;
  w.st0.en := false;
  w.st1.en := false;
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

-- FORWARDING
procedure forward_entries(var o: op_t);
begin
  for i := 0 to 1 do
    if w.pl[i].en & w.pl[i].a = o.p then o.pl := w.pl[i].d; endif;
    if w.tl[i].en & w.tl[i].a = o.p then o.tl := w.tl[i].d; endif;
  end;
  if w.pi.en & w.pi.a = o.p then o.pi := w.pi.d; endif;
end;

procedure forward_links(var d: links_t; a: cell_t; var ws: links_pair_t);
begin
  for i := 0 to 1 do
    if ws[i].en & ws[i].a = a then d := ws[i].d; endif;
  end;
end;

procedure forward_slot(var d: slot_t; a: slotnum_t; level: level_t);
begin
  if level = 0 then
    if w.st0.en & w.st0.a = a then d := w.st0.d; endif;
  else
    if w.st1.en & w.st1.a = a then d := w.st1.d; endif;
  endif;
end;

function read_slot(a: slotnum_t; level: level_t): slot_t;
begin
  if level = 0 then return st0[a % L0_SLOTS]; else return st1[a]; endif;
end;

-- SLOT LIST EDITS
-- Removal of p from slot s, whose timer links are o.tl, with ta and tb the links of
-- its neighbours. Writes go to w.tl and the new slot value is returned.
procedure slot_remove(var o: op_t; var s: slot_t);
var p: cell_t;
begin
  p := o.p;
  if s.head = p & s.tail = p then
    undefine s;
    s.valid := false;
  elsif s.head = p then
    s.head := o.tl.next;
    if s.tail = s.head then undefine s.tailprev; endif;
  elsif s.tail = p then
    s.tail := o.tl.prev;
    if s.tail = s.head then undefine s.tailprev; else copy_cell(s.tailprev, o.ta.prev); endif;
  else
    w.tl[0].en := true;
    w.tl[0].a := o.tl.prev;
    copy_cell(w.tl[0].d.prev, o.ta.prev);
    w.tl[0].d.next := o.tl.next;
    w.tl[1].en := true;
    w.tl[1].a := o.tl.next;
    w.tl[1].d.prev := o.tl.prev;
    copy_cell(w.tl[1].d.next, o.tb.next);
    if s.tailprev = p then s.tailprev := o.tl.prev; endif;
  endif;
end;

-- Append p at the tail of slot s without reading the old tail's links.
procedure slot_append(var s: slot_t; p: cell_t);
begin
  if s.valid then
    w.tl[0].en := true;
    w.tl[0].a := s.tail;
    copy_cell(w.tl[0].d.prev, s.tailprev);
    w.tl[0].d.next := p;
    w.tl[1].en := true;
    w.tl[1].a := p;
    w.tl[1].d.prev := s.tail;
    undefine w.tl[1].d.next;
    s.tailprev := s.tail;
    s.tail := p;
  else
    w.tl[1].en := true;
    w.tl[1].a := p;
    undefine w.tl[1].d;
    s.valid := true;
    s.head := p;
    s.tail := p;
    undefine s.tailprev;
  endif;
end;

-- A cursor ends at t8 when its packet was the slot tail.
procedure cursor_end(var k: cursor_t; var o: op_t);
begin
  if o.sa.tail = o.p then
    k.loaded := false;
    undefine k.cell;
    k.mark := k.mark + 1;
  endif;
end;

-- YOUNG OP, t0 TO t3
procedure t0(var o: op_t);
begin
  if o.kind = K_ENQ | o.kind = K_DEQ then o.vq := vt[o.v]; endif;
  if o.kind = K_ENQ then
    if o.dl < L0_SLOTS then o.level := 0; else o.level := 1; endif;
  endif;
end;

procedure t1(var o: op_t);
begin
  if o.kind = K_ENQ | o.kind = K_DEQ then
    if FORWARD_VOQ_T1 & wvt.en & wvt.a = o.v then o.vq := wvt.d; endif;
  endif;
  if o.kind = K_DEQ & o.vq.count = 0 then o.live := false; endif;
end;

procedure t2(var o: op_t);
begin
  if !o.live then return; endif;
  if o.kind = K_DEQ then
    o.p := o.vq.head;
    o.read := true;
    o.headhit := false;
    if !isundefined(mid.p) then o.headhit := mid.p = o.p; endif;
  elsif o.kind = K_EXP then
    if walk.loaded & !isundefined(walk.cell) then o.p := walk.cell; o.read := true; endif;
  elsif o.kind = K_CAS then
    if cascade.loaded & !isundefined(cascade.cell) then o.p := cascade.cell; o.read := true; endif;
  endif;
  if o.read then
    o.pl := pl[o.p];
    o.pi := pi[o.p];
    o.tl := tl[o.p];
  endif;
end;

procedure t3(var o: op_t);
begin
  if CANCEL_DEQUEUE & o.kind = K_DEQ & o.live & o.headhit & mid.kind = K_EXP & mid.live & mid.due then
    o.live := false;
  endif;
  undefine o.headhit;
end;

-- MIDDLE OP, t4 TO t7
procedure t4(var o: op_t);
begin
  if o.read & FORWARD_ENTRY_T4 then forward_entries(o); endif;
end;

procedure t5(var o: op_t);
begin
  if o.read & FORWARD_ENTRY_T5 then forward_entries(o); endif;
  if (o.kind = K_ENQ | o.kind = K_DEQ) & FORWARD_VOQ_T5 & wvt.en & wvt.a = o.v then o.vq := wvt.d; endif;
  switch o.kind
  case K_EXP:
    if o.live & (!walk.loaded | RELOAD_BUBBLE & old.kind = K_WLOAD) then o.live := false; endif;
    assert !o.live | o.read "walk cursor loaded after the first read";
  case K_CAS:
    if o.live & (!cascade.loaded | RELOAD_BUBBLE & old.kind = K_CLOAD) then o.live := false; endif;
    assert !o.live | o.read "cascade cursor loaded after the first read";
  case K_WLOAD:
    if walk.loaded | walk.mark > -1 then o.live := false; endif;
  case K_CLOAD:
    if cascade.loaded | cascade.mark > 1 then o.live := false; endif;
  endswitch;
  if !o.live then
    undefine o.pl; undefine o.pi; undefine o.tl; o.read := false;
    return;
  endif;
  if o.read then
    assert !isundefined(o.pi.level) "packet info of a packet that is not queued";
    o.level := o.pi.level;
    o.dl := o.pi.dl;
    o.dl1 := o.pi.dl;
    o.v := o.pi.voq;
  endif;
  switch o.kind
  case K_ENQ:
    if o.vq.count > 0 then o.pa_a := o.vq.tail; o.pa := pl[o.pa_a]; endif;
    o.sa_a := slot_of(o.dl, o.level);
    o.sa := read_slot(o.sa_a, o.level);
  case K_DEQ, K_EXP:
    if o.kind = K_EXP then
      assert o.level = 0 & slot_of(o.dl, 0) = slot_of(walk.mark, 0) "walk cursor left its slot";
      o.due := o.dl <= -1;
      if o.due then
        ghost_remove(o.v, o.p);
        owner[o.p] := O_LEAVING;
      endif;
      o.vq := vt[o.v];
      if !isundefined(o.pl.prev) then o.pa_a := o.pl.prev; o.pa := pl[o.pa_a]; endif;
      if !isundefined(o.pl.next) then o.pb_a := o.pl.next; o.pb := pl[o.pb_a]; endif;
    else
      assert ghost[o.v].n > 0 & ghost[o.v].head[0] = o.p "dequeue out of VOQ order";
      ghost_remove(o.v, o.p);
      owner[o.p] := O_LEAVING;
    endif;
    if !isundefined(o.tl.prev) then o.ta_a := o.tl.prev; o.ta := tl[o.ta_a]; endif;
    if !isundefined(o.tl.next) then o.tb_a := o.tl.next; o.tb := tl[o.tb_a]; endif;
    o.sa_a := slot_of(o.dl, o.level);
    o.sa := read_slot(o.sa_a, o.level);
    if o.kind = K_EXP then
      copy_cell(walk.cell, o.tl.next);
    elsif CURSOR_FIXUP then
      if o.level = 0 & walk.loaded & walk.cell = o.p then copy_cell(walk.cell, o.tl.next); o.fixwalk := true; endif;
      if o.level = 1 & cascade.loaded & cascade.cell = o.p then copy_cell(cascade.cell, o.tl.next); o.fixcas := true; endif;
    endif;
  case K_CAS:
    assert o.level = 1 "cascade cursor on a level-0 packet";
    if o.dl < 0 then o.dl := 0; endif;
    o.sa_a := slot_of(o.dl1, 1);
    o.sa := st1[o.sa_a];
    o.sb_a := slot_of(o.dl, 0);
    o.sb := st0[o.sb_a];
    copy_cell(cascade.cell, o.tl.next);
  case K_WLOAD:
    o.sa_a := slot_of(walk.mark, 0);
    o.sa := st0[o.sa_a];
  case K_CLOAD:
    o.sa_a := slot_of(cascade.mark, 1);
    o.sa := st1[o.sa_a];
  endswitch;
end;

-- t7: second reads with the writes of the op ahead, then the VOQ write.
procedure t7(var o: op_t);
begin
  wvt.en := false;
  undefine wvt.a;
  undefine wvt.d;
  if !o.live then return; endif;
  if FORWARD_SECOND then
    if !isundefined(o.pa_a) then forward_links(o.pa, o.pa_a, w.pl); endif;
    if !isundefined(o.pb_a) then forward_links(o.pb, o.pb_a, w.pl); endif;
    if !isundefined(o.ta_a) then forward_links(o.ta, o.ta_a, w.tl); endif;
    if !isundefined(o.tb_a) then forward_links(o.tb, o.tb_a, w.tl); endif;
    if o.kind = K_CAS then
      forward_slot(o.sa, o.sa_a, 1);
      forward_slot(o.sb, o.sb_a, 0);
    elsif o.kind = K_CLOAD | (o.kind = K_ENQ & o.level = 1) | (o.kind = K_DEQ & o.level = 1) then
      forward_slot(o.sa, o.sa_a, 1);
    else
      forward_slot(o.sa, o.sa_a, 0);
    endif;
  endif;
  undefine o.pa_a; undefine o.pb_a; undefine o.ta_a; undefine o.tb_a;
  undefine o.pa.next; undefine o.pb.prev; undefine o.ta.next; undefine o.tb.prev;
  switch o.kind
  case K_ENQ:
    wvt.en := true;
    wvt.a := o.v;
    if o.vq.count = 0 then wvt.d.head := o.p; else wvt.d.head := o.vq.head; endif;
    wvt.d.tail := o.p;
    wvt.d.count := o.vq.count + 1;
  case K_DEQ, K_EXP:
    if o.kind = K_DEQ | o.due then
      wvt.en := true;
      wvt.a := o.v;
      wvt.d := o.vq;
      if o.vq.count = 1 then
        undefine wvt.d.head;
        undefine wvt.d.tail;
      else
        if o.vq.head = o.p then wvt.d.head := o.pl.next; endif;
        if o.vq.tail = o.p then wvt.d.tail := o.pl.prev; endif;
      endif;
      wvt.d.count := o.vq.count - 1;
    endif;
    if o.kind = K_DEQ then undefine o.vq; endif;
  else
  endswitch;
end;

-- OLD OP, t8 TO t11
-- t8: VOQ write, cursor ends and loads, and the table writes are worked out.
procedure t8(var o: op_t);
var s: slot_t;
begin
  if wvt.en then vt[wvt.a] := wvt.d; endif;
  clear_writes();
  if !o.live then return; endif;
  switch o.kind
  case K_ENQ:
    if o.vq.count > 0 then
      w.pl[0].en := true;
      w.pl[0].a := o.vq.tail;
      copy_cell(w.pl[0].d.prev, o.pa.prev);
      w.pl[0].d.next := o.p;
      w.pl[1].d.prev := o.vq.tail;
    else
      undefine w.pl[1].d.prev;
    endif;
    w.pl[1].en := true;
    w.pl[1].a := o.p;
    undefine w.pl[1].d.next;
    w.pi.en := true;
    w.pi.a := o.p;
    w.pi.d.voq := o.v;
    w.pi.d.dl := o.dl;
    w.pi.d.level := o.level;
    s := o.sa;
    slot_append(s, o.p);
    if o.level = 0 then
      w.st0.en := true; w.st0.a := slot_of(o.dl, 0); w.st0.d := s;
    else
      w.st1.en := true; w.st1.a := slot_of(o.dl, 1); w.st1.d := s;
    endif;
  case K_DEQ, K_EXP:
    if o.kind = K_EXP then cursor_end(walk, o);
    elsif o.fixwalk then cursor_end(walk, o);
    elsif o.fixcas then cursor_end(cascade, o);
    endif;
    if o.kind = K_EXP & !o.due then return; endif;
    if o.kind = K_EXP & o.vq.count > 1 & o.vq.head != o.p & o.vq.tail != o.p then
      w.pl[0].en := true;
      w.pl[0].a := o.pl.prev;
      copy_cell(w.pl[0].d.prev, o.pa.prev);
      w.pl[0].d.next := o.pl.next;
      w.pl[1].en := true;
      w.pl[1].a := o.pl.next;
      w.pl[1].d.prev := o.pl.prev;
      copy_cell(w.pl[1].d.next, o.pb.next);
    endif;
    s := o.sa;
    slot_remove(o, s);
    if o.level = 0 then
      w.st0.en := true; w.st0.a := slot_of(o.dl, 0); w.st0.d := s;
    else
      w.st1.en := true; w.st1.a := slot_of(o.dl, 1); w.st1.d := s;
    endif;
  case K_CAS:
    assert o.sa.head = o.p "cascade cursor is not the slot head";
    cursor_end(cascade, o);
    s := o.sa;
    if s.tail = o.p then
      undefine s;
      s.valid := false;
    else
      s.head := o.tl.next;
      if s.tail = s.head then undefine s.tailprev; endif;
    endif;
    w.st1.en := true;
    w.st1.a := slot_of(o.dl1, 1);
    w.st1.d := s;
    s := o.sb;
    slot_append(s, o.p);
    w.st0.en := true;
    w.st0.a := slot_of(o.dl, 0);
    w.st0.d := s;
    w.pi.en := true;
    w.pi.a := o.p;
    w.pi.d.voq := o.v;
    w.pi.d.dl := o.dl;
    w.pi.d.level := 0;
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

-- t11: RAM writes. A packet that left gives its cell back here.
procedure t11(var o: op_t);
begin
  for i := 0 to 1 do
    if w.pl[i].en then pl[w.pl[i].a] := w.pl[i].d; endif;
    if w.tl[i].en then tl[w.tl[i].a] := w.tl[i].d; endif;
  end;
  if w.pi.en then pi[w.pi.a] := w.pi.d; endif;
  if w.st0.en then st0[w.st0.a] := w.st0.d; endif;
  if w.st1.en then st1[w.st1.a] := w.st1.d; endif;
  -- slot writes are forwarded within their own slot only
  w.st0.en := false; undefine w.st0.a; undefine w.st0.d;
  w.st1.en := false; undefine w.st1.a; undefine w.st1.d;
  if o.live & (o.kind = K_DEQ | o.kind = K_EXP & o.due) then
    undefine pl[o.p];
    undefine pi[o.p];
    undefine tl[o.p];
    owner[o.p] := O_FREE;
  endif;
end;

-- Only what later stages read is kept.
procedure trim_mid(var o: op_t);
begin
  if !o.live then clear_op(o); return; endif;
  o.read := false;
  undefine o.pi;
  switch o.kind
  case K_ENQ:
    undefine o.pl; undefine o.tl; undefine o.pb; undefine o.ta; undefine o.tb;
    undefine o.dl1; undefine o.due; undefine o.vq.head;
  case K_DEQ:
    undefine o.pl; undefine o.pa; undefine o.pb; undefine o.dl1; undefine o.due;
  case K_EXP:
    undefine o.dl1;
    if !o.due then
      undefine o.pl; undefine o.pa; undefine o.pb; undefine o.ta; undefine o.tb;
      undefine o.vq; undefine o.v; undefine o.tl;
    endif;
  case K_CAS:
    undefine o.pl; undefine o.pa; undefine o.pb; undefine o.ta; undefine o.tb; undefine o.vq;
    undefine o.tl.prev; undefine o.due;
  case K_WLOAD, K_CLOAD:
    undefine o.pl; undefine o.pa; undefine o.pb; undefine o.ta; undefine o.tb; undefine o.vq;
    undefine o.tl; undefine o.v; undefine o.p; undefine o.dl; undefine o.dl1; undefine o.level;
    undefine o.due;
  endswitch;
end;

-- One slot. Each phase runs the young op at t(phase), the middle op at t(4 + phase)
-- and the old op at t(8 + phase), reads ahead of the writes of the same cycle.
procedure run_slot(var young: op_t);
begin
  t0(young);  t4(mid);  t8(old);
  t1(young);  t5(mid);
  t2(young);
  t3(young);  t7(mid);  t11(old);
  trim_mid(mid);
  old := mid;
  mid := young;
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
  clear_op(mid);
  clear_op(old);
  clear_writes();
  wvt.en := false;
  undefine wvt.a;
  undefine wvt.d;
end;

-- ISSUE
-- Each rule is one slot. The enqueue takes a free cell, and the reference queue is
-- appended at issue because enqueues are never refused. As in the RTL, one dequeue
-- per output is in flight at a time.
function deq_in_flight(v: port_t): boolean;
begin
  return (mid.kind = K_DEQ & mid.v = v) | (old.kind = K_DEQ & old.v = v);
end;

-- Leads of 0 and 2 ticks only, one for each level, to keep the run under five minutes.
ruleset c: cell_t; v: port_t; lead: lead_t do
  rule "slot: enqueue"
    owner[c] = O_FREE & lead != 1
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
    !deq_in_flight(v)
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
    k = K_EXP & walk.loaded | k = K_WLOAD & !walk.loaded |
    k = K_CAS & cascade.loaded | k = K_CLOAD & !cascade.loaded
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
-- slots, so the ops in flight have their ticks moved too.
procedure tick_op(var o: op_t);
begin
  if !isundefined(o.dl) then o.dl := o.dl - 1; endif;
  if !isundefined(o.dl1) then o.dl1 := o.dl1 - 1; endif;
  if !isundefined(o.pi.dl) then o.pi.dl := o.pi.dl - 1; endif;
end;

rule "tick"
  walk.mark > -MAX_LAG & cascade.mark >= 2 - CASCADE_LAG
==>
var s0: array[s0_t] of slot_t; s1: array[s1_t] of slot_t;
begin
  for c: cell_t do
    if !isundefined(pi[c].dl) then pi[c].dl := pi[c].dl - 1; endif;
  end;
  tick_op(mid);
  tick_op(old);
  if !isundefined(w.pi.d.dl) then w.pi.d.dl := w.pi.d.dl - 1; endif;
  walk.mark := walk.mark - 1;
  cascade.mark := cascade.mark - 1;
  s0 := st0;
  s1 := st1;
  for i: s0_t do st0[i] := s0[(i + 1) % L0_SLOTS]; end;
  for i: s1_t do st1[i] := s1[(i + 1) % L1_SLOTS]; end;
end;

-- PROPERTIES
invariant "tables agree with the reference when the pipeline is empty"
  mid.kind != K_IDLE | old.kind != K_IDLE | consistent();

-- Progress is bounded rather than proved live: a tick waits for the walk, and a
-- packet left three ticks past its deadline takes its tick out of range.
