-- Ordering, ownership and replay of the trigger book at message level.

-- SIZES
const
  NI: 2;                                  -- instruments
  ND: 1;                                  -- ladders per instrument
  NL: 2;                                  -- levels per ladder
  NR: 3;                                  -- records
  NP: 3;                                  -- prices
  NID: 1;                                 -- client ids (2 with NI 1, see the model notes)
  WQD: 2;                                 -- work queue entries
  GD: 1;                                  -- gate stages and output register
  NDUE: 4;                                -- NR + GD

type
  instr_t: scalarset(NI);
  rec_t: scalarset(NR);
  id_t: 0..NID-1;                         -- id 1 is a LIT, id 0 a MIT
  dir_t: 0..ND-1;                         -- 0 rising, 1 falling
  lvl_t: 0..NL-1;
  nlvl_t: 0..NL;
  nrec_t: 0..NR;
  price_t: 0..NP-1;
  kind_t: enum { MIT, LIT };
  ack_t: enum { ACK_RESTING, ACK_TRIGGERED, ACK_LADDER_FULL, ACK_STORE_FULL,
                ACK_NO_PRINT, ACK_CANCELLED, ACK_UNKNOWN };

  level_t: record
    count: nrec_t;
    price: price_t;
    head: rec_t;
    tail: rec_t;
  end;
  row_t: array [lvl_t] of level_t;

  record_t: record
    alloc: boolean;
    live: boolean;
    next: rec_t;
    prev: rec_t;
    lhead: rec_t;
    instr: instr_t;
    dir: dir_t;
    id: id_t;
    kind: kind_t;
  end;

  wkind_t: enum { WI_ITEM, WI_HALT, WI_RESUME, WI_BAND };
  item_t: record
    kind: wkind_t;
    instr: instr_t;
    dir: dir_t;
    n: nlvl_t;
    heads: array [lvl_t] of rec_t;
    tails: array [lvl_t] of rec_t;
    narrow: boolean;
  end;

  phase_t: enum { SQ_IDLE, SQ_WALK, SQ_REPLAY };
  seq_t: record
    phase: phase_t;
    item: item_t;
    level: lvl_t;
    cur: rec_t;
    last: rec_t;                          -- pending tail during a replay
    instr: instr_t;
    held_valid: boolean;
    held: rec_t;
    narrow: boolean;
  end;

  out_t: record
    idx: rec_t;
    id: id_t;
    instr: instr_t;
    reject: boolean;
  end;

  word1_t: record
    halted: boolean;
    pv: boolean;
    ph: rec_t;
    pt: rec_t;
  end;

  last_t: record
    valid: boolean;
    price: price_t;
  end;

  -- reference book
  gorder_t: record
    price: price_t;
    idx: rec_t;
    id: id_t;
    kind: kind_t;
  end;
  gladder_t: record
    n: nrec_t;
    o: array [0..NR-1] of gorder_t;
  end;
  gdue_t: record
    n: 0..NDUE;
    e: array [0..NDUE-1] of out_t;
  end;

  owners_t: array [rec_t] of 0..1;

var
  lastp: array [instr_t] of last_t;
  rows: array [instr_t] of array [dir_t] of row_t;
  recs: array [rec_t] of record_t;
  wq: array [0..WQD-1] of item_t;
  wqn: 0..WQD;
  sq: seq_t;
  gate: array [0..GD-1] of out_t;
  gn: 0..GD;
  halted: array [instr_t] of boolean;
  word0: array [instr_t] of boolean;      -- narrow band
  word1: array [instr_t] of word1_t;

  gl: array [instr_t] of array [dir_t] of gladder_t;
  ghalt: array [instr_t] of boolean;
  gband: array [instr_t] of boolean;
  gpend: array [instr_t] of gladder_t;
  gdue: gdue_t;

-- HELPERS
function ahead(d: dir_t; a: price_t; b: price_t): boolean;
begin
  if d = 0 then return a < b; else return a > b; endif;
end;

function crossed(d: dir_t; trigger: price_t; p: price_t): boolean;
begin
  if d = 0 then return trigger <= p; else return trigger >= p; endif;
end;

function used(r: row_t): nlvl_t;
var n: nlvl_t;
begin
  n := 0;
  for k: lvl_t do
    if r[k].count > 0 then n := n + 1; endif;
  endfor;
  return n;
end;

function nofree(): boolean;
begin
  return forall r: rec_t do recs[r].alloc endforall;
end;

function outcome(k: kind_t; narrow: boolean): boolean;
begin
  return k = LIT & narrow;
end;

procedure clear_level(var l: level_t);
begin
  l.count := 0;
  undefine l.price;
  undefine l.head;
  undefine l.tail;
end;

procedure free_rec(r: rec_t);
begin
  assert recs[r].alloc "free of a free record";
  undefine recs[r];
  recs[r].alloc := false;
  recs[r].live := false;
end;

procedure push_due(o: out_t);
begin
  assert gdue.n < NDUE "reference list overflow";
  gdue.e[gdue.n] := o;
  gdue.n := gdue.n + 1;
end;

procedure due_or_park(i: instr_t; o: gorder_t);
var e: out_t;
begin
  if ghalt[i] then
    assert gpend[i].n < NR "reference pending overflow";
    gpend[i].o[gpend[i].n] := o;
    gpend[i].n := gpend[i].n + 1;
  else
    e.idx := o.idx;
    e.id := o.id;
    e.instr := i;
    e.reject := outcome(o.kind, gband[i]);
    push_due(e);
  endif;
end;

procedure push_wq(w: item_t);
begin
  assert wqn < WQD "work queue overflow";
  wq[wqn] := w;
  wqn := wqn + 1;
end;

procedure push_marker(k: wkind_t; i: instr_t; narrow: boolean);
var w: item_t;
begin
  undefine w;
  w.kind := k;
  w.instr := i;
  if k = WI_BAND then w.narrow := narrow; endif;
  push_wq(w);
end;

procedure pop_wq();
begin
  for q := 0 to WQD-2 do
    wq[q] := wq[q+1];
  endfor;
  undefine wq[WQD-1];
  wqn := wqn - 1;
end;

procedure seq_idle();
begin
  undefine sq;
  sq.phase := SQ_IDLE;
end;

-- OWNERSHIP AND REFERENCE CHECKS
procedure own(var c: owners_t; r: rec_t);
begin
  assert recs[r].alloc "structure holds a free record";
  assert c[r] = 0 "record has two owners";
  c[r] := 1;
end;

-- A chain from h to t; every record must name head as its level head.
procedure own_level(var c: owners_t; h: rec_t; t: rec_t; head: rec_t; i: instr_t; d: dir_t);
var r: rec_t; steps: 0..NR; done: boolean;
begin
  r := h;
  steps := 0;
  done := false;
  while !done do
    own(c, r);
    assert recs[r].lhead = head "record outside its level";
    assert recs[r].instr = i & recs[r].dir = d "record on the wrong ladder";
    if r = t then
      done := true;
    else
      assert steps < NR - 1 "chain does not reach its tail";
      steps := steps + 1;
      r := recs[r].next;
    endif;
  endwhile;
end;

procedure check_ladder(var c: owners_t; i: instr_t; d: dir_t);
var r: rec_t; steps: 0..NR; done: boolean; live: nrec_t; dead: nrec_t; g: 0..NR;
begin
  g := 0;
  for k: lvl_t do
    alias l: rows[i][d][k] do
      if l.count = 0 then
        assert k = NL-1 | rows[i][d][k+1].count = 0 "levels not packed";
      else
        if k > 0 then
          assert ahead(d, rows[i][d][k-1].price, l.price) "levels out of order";
        endif;
        if lastp[i].valid then
          assert ahead(d, lastp[i].price, l.price) "level on the wrong side of the last print";
        endif;
        own_level(c, l.head, l.tail, l.head, i, d);
        r := l.head;
        live := 0;
        dead := 0;
        done := false;
        while !done do
          if recs[r].live then
            live := live + 1;
            assert g < gl[i][d].n "ladder holds an order the reference does not";
            assert gl[i][d].o[g].idx = r & gl[i][d].o[g].price = l.price "ladder differs from the reference";
            assert gl[i][d].o[g].id = recs[r].id & gl[i][d].o[g].kind = recs[r].kind "record data differs";
            g := g + 1;
          else
            assert r = l.head "dead record that is not a head";
            dead := dead + 1;
          endif;
          if r = l.tail then
            done := true;
          else
            assert recs[recs[r].next].prev = r "previous pointer broken";
            r := recs[r].next;
          endif;
        endwhile;
        assert live = l.count "level count differs from its live records";
      endif;
    endalias;
  endfor;
  assert g = gl[i][d].n "reference holds an order the ladder does not";
end;

procedure check();
var c: owners_t; r: rec_t; done: boolean; steps: 0..NR; found: boolean;
begin
  for x: rec_t do c[x] := 0; endfor;

  for i: instr_t do
    for d: dir_t do
      check_ladder(c, i, d);
    endfor;
  endfor;

  for q := 0 to WQD-1 do
    if q < wqn & wq[q].kind = WI_ITEM then
      for k: lvl_t do
        if k < wq[q].n then
          own_level(c, wq[q].heads[k], wq[q].tails[k], wq[q].heads[k], wq[q].instr, wq[q].dir);
        endif;
      endfor;
    endif;
  endfor;

  if sq.phase = SQ_WALK then
    if sq.held_valid then own(c, sq.held); endif;
    own_level(c, sq.cur, sq.item.tails[sq.level], sq.item.heads[sq.level], sq.item.instr, sq.item.dir);
    if sq.cur != sq.item.heads[sq.level] then
      assert sq.held_valid & sq.held = sq.item.heads[sq.level] "walked level lost its head";
    endif;
    for k: lvl_t do
      if k > sq.level & k < sq.item.n then
        own_level(c, sq.item.heads[k], sq.item.tails[k], sq.item.heads[k], sq.item.instr, sq.item.dir);
      endif;
    endfor;
  endif;

  -- pending lists, the one being replayed included
  for i: instr_t do
    if word1[i].pv then
      if sq.phase = SQ_REPLAY & sq.instr = i then
        if sq.held_valid then own(c, sq.held); endif;
        r := sq.cur;
      else
        assert halted[i] "pending list of a running instrument";
        r := word1[i].ph;
      endif;
      done := false;
      steps := 0;
      while !done do
        own(c, r);
        assert recs[r].instr = i "pending record of another instrument";
        found := sq.phase = SQ_REPLAY & sq.instr = i & sq.held_valid & sq.held = recs[r].lhead;
        found := found | c[recs[r].lhead] = 1;
        assert found "pending record whose level head is gone";
        if r = word1[i].pt then
          done := true;
        else
          assert steps < NR - 1 "pending list does not reach its tail";
          steps := steps + 1;
          r := recs[r].next;
        endif;
      endwhile;
    endif;
  endfor;

  for x: rec_t do
    assert recs[x].alloc -> c[x] = 1 "allocated record without an owner";
  endfor;
end;

-- INGRESS
ruleset i: instr_t; d: dir_t; p: price_t; id: id_t; x: rec_t do
  rule "entry"
    wqn < WQD & (!recs[x].alloc | nofree())
  ==>
  var ack: ack_t; want: ack_t; m: nlvl_t; pos: 0..NR; w: item_t; o: gorder_t; t: rec_t; found: boolean; k: kind_t;
  begin
    if id = NID - 1 then k := LIT; else k := MIT; endif;
    -- implementation
    m := NL;
    if !lastp[i].valid then
      ack := ACK_NO_PRINT;
    elsif nofree() then
      ack := ACK_STORE_FULL;
    elsif crossed(d, p, lastp[i].price) then
      ack := ACK_TRIGGERED;
    else
      for j: lvl_t do
        if rows[i][d][j].count > 0 & rows[i][d][j].price = p then m := j; endif;
      endfor;
      if m = NL & used(rows[i][d]) = NL then
        ack := ACK_LADDER_FULL;
      else
        ack := ACK_RESTING;
      endif;
    endif;

    if ack = ACK_TRIGGERED | ack = ACK_RESTING then
      undefine recs[x];
      recs[x].alloc := true;
      recs[x].live := true;
      recs[x].instr := i;
      recs[x].dir := d;
      recs[x].id := id;
      recs[x].kind := k;
    endif;

    if ack = ACK_TRIGGERED then
      recs[x].lhead := x;
      undefine w;
      w.kind := WI_ITEM;
      w.instr := i;
      w.dir := d;
      w.n := 1;
      w.heads[0] := x;
      w.tails[0] := x;
      push_wq(w);
    elsif ack = ACK_RESTING & m < NL then
      alias l: rows[i][d][m] do
        t := l.tail;
        recs[x].prev := t;
        recs[x].lhead := l.head;
        recs[t].next := x;
        l.tail := x;
        l.count := l.count + 1;
      endalias;
    elsif ack = ACK_RESTING then
      pos := NL;
      for j: lvl_t do
        if pos = NL & (rows[i][d][j].count = 0 | ahead(d, p, rows[i][d][j].price)) then pos := j; endif;
      endfor;
      for j := NL-1 to 1 by -1 do
        if j > pos then rows[i][d][j] := rows[i][d][j-1]; endif;
      endfor;
      rows[i][d][pos].price := p;
      rows[i][d][pos].head := x;
      rows[i][d][pos].tail := x;
      rows[i][d][pos].count := 1;
      recs[x].lhead := x;
    endif;

    -- reference
    o.price := p;
    o.idx := x;
    o.id := id;
    o.kind := k;
    if !lastp[i].valid then
      want := ACK_NO_PRINT;
    elsif ack = ACK_STORE_FULL then
      want := ACK_STORE_FULL;
    elsif crossed(d, p, lastp[i].price) then
      want := ACK_TRIGGERED;
      due_or_park(i, o);
    else
      m := 0;
      found := false;
      for g := 0 to NR-1 do
        if g < gl[i][d].n then
          if gl[i][d].o[g].price = p then found := true; endif;
          if g = 0 | gl[i][d].o[g].price != gl[i][d].o[g-1].price then m := m + 1; endif;
        endif;
      endfor;
      if !found & m = NL then
        want := ACK_LADDER_FULL;
      else
        want := ACK_RESTING;
        pos := gl[i][d].n;
        for g := NR-1 to 0 by -1 do
          if g < gl[i][d].n & ahead(d, p, gl[i][d].o[g].price) then pos := g; endif;
        endfor;
        for g := NR-1 to 1 by -1 do
          if g > pos & g <= gl[i][d].n then gl[i][d].o[g] := gl[i][d].o[g-1]; endif;
        endfor;
        gl[i][d].o[pos] := o;
        gl[i][d].n := gl[i][d].n + 1;
      endif;
    endif;
    assert ack = want "entry ack differs from the reference";
    check();
  end;
end;

ruleset i: instr_t; d: dir_t; p: price_t; id: id_t; x: rec_t do
  rule "cancel"
    wqn < WQD
  ==>
  var ok: boolean; m: nlvl_t; prev: rec_t; nx: rec_t; h: rec_t; want: boolean; pos: 0..NR;
  begin
    ok := recs[x].alloc & recs[x].live & recs[x].id = id & recs[x].instr = i & recs[x].dir = d;
    m := NL;
    if ok then
      for j: lvl_t do
        if rows[i][d][j].count > 0 & rows[i][d][j].price = p & rows[i][d][j].head = recs[x].lhead then m := j; endif;
      endfor;
    endif;

    if m < NL then
      alias l: rows[i][d][m] do
        h := l.head;
        l.count := l.count - 1;
        recs[x].live := false;
        if l.count = 0 then
          for j: lvl_t do
            if j >= m & j < NL-1 then rows[i][d][j] := rows[i][d][j+1]; endif;
          endfor;
          clear_level(rows[i][d][NL-1]);
          free_rec(x);
          if h != x then free_rec(h); endif;
        elsif x != h then
          prev := recs[x].prev;
          if x = l.tail then
            l.tail := prev;
            undefine recs[prev].next;
          else
            nx := recs[x].next;
            recs[prev].next := nx;
            recs[nx].prev := prev;
          endif;
          free_rec(x);
        endif;
      endalias;
    endif;

    want := false;
    pos := NR;
    for g := 0 to NR-1 do
      if g < gl[i][d].n then
        if gl[i][d].o[g].idx = x & gl[i][d].o[g].price = p & gl[i][d].o[g].id = id then
          want := true;
          pos := g;
        endif;
      endif;
    endfor;
    if want then
      for g := 0 to NR-2 do
        if g >= pos & g < gl[i][d].n - 1 then gl[i][d].o[g] := gl[i][d].o[g+1]; endif;
      endfor;
      undefine gl[i][d].o[gl[i][d].n - 1];
      gl[i][d].n := gl[i][d].n - 1;
    endif;
    assert want = (m < NL) "cancel ack differs from the reference";
    check();
  end;
end;

ruleset i: instr_t; p: price_t do
  rule "print"
    wqn < WQD
  ==>
  var d: dir_t; n: nlvl_t; w: item_t; g: 0..NR; keep: 0..NR;
  begin
    if lastp[i].valid & (p > lastp[i].price | (p < lastp[i].price & ND = 2)) then
      if p > lastp[i].price then d := 0; else d := ND - 1; endif;

      n := 0;
      for j: lvl_t do
        if rows[i][d][j].count > 0 & crossed(d, rows[i][d][j].price, p) then n := n + 1; endif;
      endfor;
      if n > 0 then
        undefine w;
        w.kind := WI_ITEM;
        w.instr := i;
        w.dir := d;
        w.n := n;
        for j: lvl_t do
          if j < n then
            w.heads[j] := rows[i][d][j].head;
            w.tails[j] := rows[i][d][j].tail;
          endif;
        endfor;
        push_wq(w);
        for j: lvl_t do
          if j + n < NL then
            rows[i][d][j] := rows[i][d][j+n];
          else
            clear_level(rows[i][d][j]);
          endif;
        endfor;
      endif;

      g := 0;
      while g < gl[i][d].n & crossed(d, gl[i][d].o[g].price, p) do
        due_or_park(i, gl[i][d].o[g]);
        g := g + 1;
      endwhile;
      keep := gl[i][d].n - g;
      for j := 0 to NR-1 do
        if j < keep then
          gl[i][d].o[j] := gl[i][d].o[j+g];
        else
          undefine gl[i][d].o[j];
        endif;
      endfor;
      gl[i][d].n := keep;
    endif;
    lastp[i].valid := true;
    lastp[i].price := p;
    check();
  end;
end;

ruleset i: instr_t do
  rule "halt"
    wqn < WQD
  ==>
  begin
    push_marker(WI_HALT, i, false);
    ghalt[i] := true;
    check();
  end;

  rule "resume"
    wqn < WQD
  ==>
  var e: out_t;
  begin
    push_marker(WI_RESUME, i, false);
    if ghalt[i] then
      for g := 0 to NR-1 do
        if g < gpend[i].n then
          e.idx := gpend[i].o[g].idx;
          e.id := gpend[i].o[g].id;
          e.instr := i;
          e.reject := outcome(gpend[i].o[g].kind, gband[i]);
          push_due(e);
        endif;
      endfor;
      undefine gpend[i];
      gpend[i].n := 0;
      ghalt[i] := false;
    endif;
    check();
  end;
end;

ruleset i: instr_t; b: boolean do
  rule "band update"
    wqn < WQD
  ==>
  begin
    push_marker(WI_BAND, i, b);
    gband[i] := b;
    check();
  end;
end;

-- RELEASE SEQUENCER
rule "item start"
  sq.phase = SQ_IDLE & wqn > 0 & wq[0].kind = WI_ITEM
==>
var w: item_t;
begin
  w := wq[0];
  pop_wq();
  if halted[w.instr] then
    -- park the whole item
    for k: lvl_t do
      if k + 1 < w.n then recs[w.tails[k]].next := w.heads[k+1]; endif;
    endfor;
    alias s: word1[w.instr] do
      if s.pv then
        recs[s.pt].next := w.heads[0];
      else
        s.pv := true;
        s.ph := w.heads[0];
      endif;
      s.pt := w.tails[w.n - 1];
    endalias;
  else
    sq.phase := SQ_WALK;
    sq.item := w;
    sq.level := 0;
    sq.cur := w.heads[0];
    sq.held_valid := false;
    sq.narrow := word0[w.instr];
  endif;
  check();
end;

rule "marker"
  sq.phase = SQ_IDLE & wqn > 0 & wq[0].kind != WI_ITEM & gn = 0
==>
var w: item_t;
begin
  w := wq[0];
  pop_wq();
  switch w.kind
  case WI_HALT:
    halted[w.instr] := true;
    word1[w.instr].halted := true;
  case WI_BAND:
    word0[w.instr] := w.narrow;
  case WI_RESUME:
    if halted[w.instr] then
      halted[w.instr] := false;
      word1[w.instr].halted := false;
      if word1[w.instr].pv then
        sq.phase := SQ_REPLAY;
        sq.instr := w.instr;
        sq.cur := word1[w.instr].ph;
        sq.last := word1[w.instr].pt;
        sq.held_valid := false;
        sq.narrow := word0[w.instr];
      endif;
    else
      assert !word1[w.instr].pv "pending list on a running instrument";
    endif;
  else
    error "unexpected work queue entry";
  endswitch;
  check();
end;

rule "walk"
  (sq.phase = SQ_WALK | sq.phase = SQ_REPLAY) & (!recs[sq.cur].live | gn < GD)
==>
var r: rec_t; h: rec_t; done: boolean; nx: rec_t; o: out_t; i: instr_t;
begin
  r := sq.cur;
  assert recs[r].alloc "walk reads a free record";
  if sq.phase = SQ_WALK then i := sq.item.instr; else i := sq.instr; endif;

  if recs[r].live then
    o.idx := r;
    o.id := recs[r].id;
    o.instr := recs[r].instr;
    o.reject := outcome(recs[r].kind, sq.narrow);
    gate[gn] := o;
    gn := gn + 1;
    recs[r].live := false;
  endif;

  done := false;
  if sq.phase = SQ_WALK then
    if r = sq.item.tails[sq.level] then
      if sq.level + 1 < sq.item.n then
        sq.level := sq.level + 1;
        nx := sq.item.heads[sq.level];
      else
        done := true;
      endif;
    else
      nx := recs[r].next;
    endif;
  else
    if r = sq.last then
      done := true;
    else
      nx := recs[r].next;
    endif;
  endif;

  h := recs[r].lhead;
  if sq.held_valid & sq.held != h then free_rec(sq.held); endif;
  sq.held := h;
  sq.held_valid := true;
  if r != h then free_rec(r); endif;

  if done then
    free_rec(sq.held);
    if sq.phase = SQ_REPLAY then
      word1[i].pv := false;
      undefine word1[i].ph;
      undefine word1[i].pt;
    endif;
    seq_idle();
  else
    sq.cur := nx;
  endif;
  check();
end;

-- GATE OUTPUT
rule "release out"
  gn > 0
==>
begin
  assert gdue.n > 0 "release that the reference does not expect";
  assert gate[0] = gdue.e[0] "release out of order or with wrong data";
  for q := 0 to NDUE-2 do
    gdue.e[q] := gdue.e[q+1];
  endfor;
  undefine gdue.e[NDUE-1];
  gdue.n := gdue.n - 1;
  for q := 0 to GD-1 do
    if q < GD-1 then gate[q] := gate[q+1]; endif;
  endfor;
  undefine gate[GD-1];
  gn := gn - 1;
  check();
end;

startstate
begin
  undefine lastp;
  undefine rows;
  undefine recs;
  undefine wq;
  undefine gate;
  undefine word1;
  undefine gl;
  undefine gpend;
  undefine gdue;
  for i: instr_t do
    lastp[i].valid := false;
    for d: dir_t do
      for k: lvl_t do clear_level(rows[i][d][k]); endfor;
      gl[i][d].n := 0;
    endfor;
    halted[i] := false;
    word0[i] := false;
    word1[i].halted := false;
    word1[i].pv := false;
    ghalt[i] := false;
    gband[i] := false;
    gpend[i].n := 0;
  endfor;
  for x: rec_t do
    recs[x].alloc := false;
    recs[x].live := false;
  endfor;
  wqn := 0;
  gn := 0;
  gdue.n := 0;
  seq_idle();
end;

-- Internal steps terminate (chains are checked finite), so pending work with no enabled step is a deadlock.
invariant "no deadlock"
  (wqn = 0 & sq.phase = SQ_IDLE & gn = 0)
  | gn > 0
  | (sq.phase != SQ_IDLE & (!recs[sq.cur].live | gn < GD))
  | (sq.phase = SQ_IDLE & wqn > 0 & (wq[0].kind = WI_ITEM | gn = 0));
