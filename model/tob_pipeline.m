-- Event pipeline, order-store queues and release walk of the trigger book, cycle by cycle.

-- SIZES
const
  NROW: 2;                                -- ladder rows (rising ladders of two instruments)
  NL: 2;                                  -- levels per row
  NR: 4;                                  -- records
  NM: 2;                                  -- store macros, macro = index mod NM
  NP: 3;                                  -- prices
  EMAX: 4;                                -- events offered in one run
  PRELOAD: false;                         -- start with level {0, 1, 2, 3} at price 1 on row 0
  WQD: 3;                                 -- work queue entries
  NONE: NR;                               -- pointer with no target

type
  row_t: 0..NROW-1;
  lvl_t: 0..NL-1;
  nlvl_t: 0..NL;
  rec_t: 0..NR-1;
  ptr_t: 0..NR;
  nrec_t: 0..NR;
  mac_t: 0..NM-1;
  price_t: 0..NP-1;
  op_t: enum { EV_NONE, EV_ENTRY, EV_TOUCHED, EV_CANCEL, EV_PRINT };
  env_t: enum { E_IDLE, E_ENTRY, E_CANCEL, E_PRINT };

  level_t: record
    count: nrec_t;
    price: price_t;
    head: rec_t;
    tail: rec_t;
  end;
  rowdata_t: array [lvl_t] of level_t;

  word_t: record                          -- record fields the protocol uses
    next: ptr_t;
    prev: ptr_t;
    lhead: rec_t;
    row: row_t;
  end;

  qent_t: record                          -- one operation-queue entry, at most one per record
    used: boolean;
    full: boolean;
    word: word_t;                         -- full write data, or the word read by the RMW
    rd: boolean;                          -- RMW read done
    set_next: boolean;
    next: ptr_t;
    set_prev: boolean;
    prev: ptr_t;
    age: 0..NR;
  end;

  res_t: record
    accepted: boolean;
    reject_full: boolean;
    reject_store: boolean;
    new_idx: rec_t;
    appended: boolean;
    old_tail: rec_t;
    level_head: rec_t;
    cancel_done: boolean;
    cancel_deleted: boolean;
    cancel_was_tail: boolean;
    cancel_head: rec_t;
    cross_count: nlvl_t;
    cross_head: array [lvl_t] of rec_t;
    cross_tail: array [lvl_t] of rec_t;
  end;

  ev_t: record
    valid: boolean;
    kind: env_t;
    op: op_t;
    row: row_t;
    price: price_t;
    idx: rec_t;                           -- cancel
    copy: word_t;                         -- cancel record copy
    ok: boolean;
    rowdata: rowdata_t;                   -- read-row register
    res: res_t;
  end;

  item_t: record
    row: row_t;
    n: nlvl_t;
    heads: array [lvl_t] of rec_t;
    tails: array [lvl_t] of rec_t;
  end;

  walk_t: record
    active: boolean;
    item: item_t;
    level: lvl_t;
    cur: rec_t;
    pending: boolean;                     -- read granted last cycle
    raw: word_t;
    held_valid: boolean;
    held: rec_t;
  end;

  wb_t: record
    used: boolean;
    row: row_t;
    data: rowdata_t;
  end;

  gorder_t: record
    price: price_t;
    idx: rec_t;
  end;
  gladder_t: record
    n: nrec_t;
    o: array [0..NR-1] of gorder_t;
  end;

  owners_t: array [rec_t] of 0..1;

var
  phase: 0..1;                            -- slot cycle when 0
  events: 0..EMAX;
  stage: array [0..5] of ev_t;
  ladder: array [row_t] of rowdata_t;     -- ladder macros
  wb: wb_t;                               -- write-back register
  lastp: array [row_t] of price_t;
  store: array [rec_t] of word_t;         -- store macros
  queue: array [rec_t] of qent_t;         -- per-macro queues, indexed by record
  alloc: array [rec_t] of boolean;
  live: array [rec_t] of boolean;
  wq: array [0..WQD-1] of item_t;
  wqn: 0..WQD;
  walk: walk_t;

  gl: array [row_t] of gladder_t;
  due: array [0..NR-1] of rec_t;
  duen: nrec_t;
  prev_new: ptr_t;                        -- index that the previous slot's entry took

-- HELPERS
function mac(x: rec_t): mac_t;
begin
  return x % NM;
end;

function merged(x: rec_t; w: word_t): word_t;
var r: word_t;
begin
  if !queue[x].used then return w; endif;
  if queue[x].full then return queue[x].word; endif;
  r := w;
  if queue[x].set_next then r.next := queue[x].next; endif;
  if queue[x].set_prev then r.prev := queue[x].prev; endif;
  return r;
end;

function qlen(m: mac_t): nrec_t;
var n: nrec_t;
begin
  n := 0;
  for x: rec_t do
    if mac(x) = m & queue[x].used then n := n + 1; endif;
  endfor;
  return n;
end;

procedure q_full(x: rec_t; w: word_t);
var keep: boolean; age: 0..NR;
begin
  -- a full write replaces any entry of the record, an RMW in flight included
  if queue[x].used then age := queue[x].age; else age := qlen(mac(x)); endif;
  keep := queue[x].used & queue[x].rd;
  undefine queue[x];
  queue[x].used := true;
  queue[x].full := true;
  queue[x].word := w;
  queue[x].rd := keep;
  queue[x].set_next := false;
  queue[x].set_prev := false;
  queue[x].age := age;
end;

procedure q_patch(x: rec_t; is_next: boolean; v: ptr_t);
begin
  if !queue[x].used then
    undefine queue[x];
    queue[x].used := true;
    queue[x].full := false;
    queue[x].rd := false;
    queue[x].set_next := false;
    queue[x].set_prev := false;
    queue[x].age := qlen(mac(x));
  endif;
  if queue[x].full then
    if is_next then queue[x].word.next := v; else queue[x].word.prev := v; endif;
  elsif is_next then
    queue[x].set_next := true;
    queue[x].next := v;
  else
    queue[x].set_prev := true;
    queue[x].prev := v;
  endif;
end;

procedure q_retire(x: rec_t);
begin
  for y: rec_t do
    if mac(y) = mac(x) & queue[y].used & queue[y].age > queue[x].age then
      queue[y].age := queue[y].age - 1;
    endif;
  endfor;
  undefine queue[x];
  queue[x].used := false;
end;

procedure free_rec(x: rec_t);
begin
  assert alloc[x] "free of a free record";
  alloc[x] := false;
  live[x] := false;
end;

procedure clear_level(var l: level_t);
begin
  l.count := 0;
  undefine l.price;
  undefine l.head;
  undefine l.tail;
end;

procedure clear_ev(var e: ev_t);
begin
  undefine e;
  e.valid := false;
end;

-- Ops that the results of the event in C5 create; also used to patch a cancel copy in C3.
procedure patch_copy(var c: word_t; x: rec_t; e: ev_t);
begin
  if e.valid & e.op = EV_ENTRY & e.res.accepted & e.res.appended & e.res.old_tail = x then
    c.next := e.res.new_idx;
  endif;
  if e.valid & e.op = EV_CANCEL & e.res.cancel_done & !e.res.cancel_deleted & e.idx != e.res.cancel_head then
    if e.copy.prev = x then c.next := e.copy.next; endif;
    if !e.res.cancel_was_tail & e.copy.next = x then c.prev := e.copy.prev; endif;
  endif;
end;

procedure due_push(x: rec_t);
begin
  assert duen < NR "reference list overflow";
  due[duen] := x;
  duen := duen + 1;
end;

-- QUIESCENT CHECK
procedure check_quiet();
var c: owners_t; r: rec_t; live_n: nrec_t; g: 0..NR; done: boolean; steps: 0..NR;
begin
  for x: rec_t do c[x] := 0; endfor;
  for w: row_t do
    g := 0;
    for k: lvl_t do
      alias l: ladder[w][k] do
        if l.count = 0 then
          assert k = NL-1 | ladder[w][k+1].count = 0 "levels not packed";
        else
          if k > 0 then assert ladder[w][k-1].price < l.price "levels out of order"; endif;
          assert lastp[w] < l.price "level at or below the last print";
          r := l.head;
          live_n := 0;
          steps := 0;
          done := false;
          while !done do
            assert alloc[r] "ladder holds a free record";
            assert c[r] = 0 "record has two owners";
            c[r] := 1;
            assert store[r].lhead = l.head & store[r].row = w "record outside its level";
            if live[r] then
              live_n := live_n + 1;
              assert g < gl[w].n & gl[w].o[g].idx = r & gl[w].o[g].price = l.price "ladder differs from the reference";
              g := g + 1;
            else
              assert r = l.head "dead record that is not a head";
            endif;
            if r = l.tail then
              done := true;
            else
              assert steps < NR - 1 & store[r].next != NONE "chain does not reach its tail";
              assert store[store[r].next].prev = r "previous pointer broken";
              steps := steps + 1;
              r := store[r].next;
            endif;
          endwhile;
          assert live_n = l.count "level count differs from its live records";
        endif;
      endalias;
    endfor;
    assert g = gl[w].n "reference holds an order the ladder does not";
  endfor;
  for x: rec_t do
    assert alloc[x] = (c[x] = 1) "allocated record without an owner";
  endfor;
  assert duen = 0 "expected release never came";
end;

function quiet(): boolean;
begin
  return (forall c: 0..5 do !stage[c].valid endforall) & wqn = 0 & !walk.active
         & (forall x: rec_t do !queue[x].used endforall);
end;

function inflight(): 0..6;
var n: 0..6;
begin
  n := 0;
  for c := 0 to 5 do
    if stage[c].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- ONE CLOCK CYCLE
-- e, ep, ex, er pick the event offered on a slot cycle; cand picks the free index the store shows.
ruleset e: env_t; ep: price_t; ex: rec_t; er: row_t; cand: rec_t do
  rule "clock"
    (e = E_IDLE | (phase = 0 & events < EMAX))
    & (e = E_IDLE -> (ep = 0 & ex = 0 & er = 0))
    & (e = E_ENTRY -> ex = 0)
    & (e = E_PRINT -> ex = 0)
    & (e = E_CANCEL -> ep > 0)
    & (e = E_ENTRY -> ep > 0)
    & (e != E_IDLE -> wqn + inflight() < WQD)
    & (!alloc[cand] | (forall y: rec_t do alloc[y] endforall & cand = 0))
  ==>
  var nx: ev_t; s4: ev_t; s5: ev_t; busy: array [mac_t] of boolean; rowin: rowdata_t;
      d: word_t; r: rec_t; h: rec_t; nxt: rec_t; done: boolean; m: nlvl_t; pos: nlvl_t;
      oldest: ptr_t; w: item_t; g: 0..NR; found: boolean; keep: 0..NR; wbn: wb_t;
      nowalk: boolean; want: boolean; wqn0: 0..WQD; nofree0: boolean; live0: array [rec_t] of boolean;
  begin
    for q: mac_t do busy[q] := false; endfor;
    s5 := stage[5];
    s4 := stage[4];
    wqn0 := wqn;
    nofree0 := forall y: rec_t do alloc[y] endforall;
    live0 := live;

    -- C1: last print compare; a cancel reads its record
    alias s1: stage[1] do
      if s1.valid then
        switch s1.kind
        case E_ENTRY:
          if s1.price <= lastp[s1.row] then s1.op := EV_TOUCHED; else s1.op := EV_ENTRY; endif;
        case E_PRINT:
          if s1.price > lastp[s1.row] then s1.op := EV_PRINT; else s1.op := EV_NONE; endif;
        case E_CANCEL:
          s1.op := EV_CANCEL;
          s1.copy := store[s1.idx];
          busy[mac(s1.idx)] := true;
        else
          error "unexpected event kind";
        endswitch;
      endif;
    endalias;

    -- walk: data of last cycle's read, then this cycle's request
    nowalk := false;
    if walk.active & walk.pending then
      r := walk.cur;
      assert alloc[r] "walk reads a free record";
      d := merged(r, walk.raw);
      if live0[r] then
        assert duen > 0 & due[0] = r "release out of order";
        for j := 0 to NR-1 do
          if j + 1 < duen then due[j] := due[j+1]; else undefine due[j]; endif;
        endfor;
        duen := duen - 1;
        live[r] := false;
      endif;
      done := false;
      if r = walk.item.tails[walk.level] then
        if walk.level + 1 < walk.item.n then
          walk.level := walk.level + 1;
          nxt := walk.item.heads[walk.level];
        else
          done := true;
        endif;
      else
        assert d.next != NONE "walk follows an empty pointer";
        nxt := d.next;
      endif;
      h := d.lhead;
      if walk.held_valid & walk.held != h then free_rec(walk.held); endif;
      walk.held := h;
      walk.held_valid := true;
      if r != h then free_rec(r); endif;
      walk.pending := false;
      if done then
        free_rec(walk.held);
        undefine walk;
        walk.active := false;
        nowalk := true;
      else
        walk.cur := nxt;
      endif;
    endif;
    if !walk.active & !nowalk & wqn0 > 0 then
      walk.active := true;
      walk.item := wq[0];
      walk.level := 0;
      walk.cur := wq[0].heads[0];
      walk.held_valid := false;
      walk.pending := false;
      for j := 0 to WQD-2 do wq[j] := wq[j+1]; endfor;
      undefine wq[WQD-1];
      wqn := wqn - 1;
      wqn0 := wqn0 - 1;
    endif;
    if walk.active & !walk.pending & !busy[mac(walk.cur)] then
      walk.raw := store[walk.cur];
      walk.pending := true;
      busy[mac(walk.cur)] := true;
    endif;

    -- C2: cancel copy from the macro word merged with the queue; ladder row read
    alias s2: stage[2] do
      if s2.valid then
        if s2.op = EV_CANCEL then s2.copy := merged(s2.idx, s2.copy); endif;
        if s2.op = EV_ENTRY | s2.op = EV_CANCEL | s2.op = EV_PRINT then
          s2.rowdata := ladder[s2.row];
        endif;
        if s2.kind = E_PRINT then lastp[s2.row] := s2.price; endif;
      endif;
    endalias;

    -- operation queues: oldest entry of each macro with a free port
    for q: mac_t do
      if !busy[q] then
        oldest := NONE;
        for x: rec_t do
          if mac(x) = q & queue[x].used & queue[x].age = 0 then oldest := x; endif;
        endfor;
        if oldest != NONE then
          if queue[oldest].full then
            store[oldest] := queue[oldest].word;
            q_retire(oldest);
          elsif !queue[oldest].rd then
            queue[oldest].word := store[oldest];
            queue[oldest].rd := true;
          else
            store[oldest] := merged(oldest, queue[oldest].word);
            q_retire(oldest);
          endif;
        endif;
      endif;
    endfor;

    -- C5: results of the event that left C4 last slot
    if s5.valid then
      switch s5.op
      case EV_ENTRY, EV_TOUCHED:
        if s5.res.accepted then
          d.next := NONE;
          if s5.res.appended then d.prev := s5.res.old_tail; else d.prev := NONE; endif;
          d.lhead := s5.res.level_head;
          d.row := s5.row;
          q_full(s5.res.new_idx, d);
          if s5.res.appended then q_patch(s5.res.old_tail, true, s5.res.new_idx); endif;
          live[s5.res.new_idx] := true;
          if s5.op = EV_TOUCHED then
            w.row := s5.row;
            w.n := 1;
            w.heads[0] := s5.res.new_idx;
            w.tails[0] := s5.res.new_idx;
            undefine w.heads[1];
            undefine w.tails[1];
            assert wqn < WQD "work queue overflow";
            wq[wqn] := w;
            wqn := wqn + 1;
          endif;
        endif;
      case EV_CANCEL:
        if s5.res.cancel_done then
          if s5.res.cancel_deleted then
            free_rec(s5.idx);
            if s5.res.cancel_head != s5.idx then free_rec(s5.res.cancel_head); endif;
          elsif s5.idx != s5.res.cancel_head then
            q_patch(s5.copy.prev, true, s5.copy.next);
            if !s5.res.cancel_was_tail then q_patch(s5.copy.next, false, s5.copy.prev); endif;
            free_rec(s5.idx);
          endif;
        endif;
      case EV_PRINT:
        w.row := s5.row;
        w.n := s5.res.cross_count;
        w.heads := s5.res.cross_head;
        w.tails := s5.res.cross_tail;
        assert wqn < WQD "work queue overflow";
        wq[wqn] := w;
        wqn := wqn + 1;
      case EV_NONE:
      endswitch;

      -- reference, in acceptance order
      if s5.op = EV_CANCEL | (s5.kind = E_CANCEL) then
        want := false;
        for j := 0 to NR-1 do
          if j < gl[s5.row].n then
            if gl[s5.row].o[j].idx = s5.idx & gl[s5.row].o[j].price = s5.price then
              want := true;
              keep := j;
            endif;
          endif;
        endfor;
        -- A cancel in the slot right after the entry that took its index is too early.
        if s5.idx = prev_new then want := false; endif;
        if want then
          for j := 0 to NR-2 do
            if j >= keep & j < gl[s5.row].n - 1 then gl[s5.row].o[j] := gl[s5.row].o[j+1]; endif;
          endfor;
          undefine gl[s5.row].o[gl[s5.row].n - 1];
          gl[s5.row].n := gl[s5.row].n - 1;
        endif;
        assert want = s5.res.cancel_done "cancel result differs from the reference";
      elsif s5.kind = E_ENTRY & !s5.res.reject_store then
        if s5.op = EV_TOUCHED then
          due_push(s5.res.new_idx);
        else
          m := 0;
          found := false;
          for j := 0 to NR-1 do
            if j < gl[s5.row].n then
              if gl[s5.row].o[j].price = s5.price then found := true; endif;
              if j = 0 | gl[s5.row].o[j].price != gl[s5.row].o[j-1].price then m := m + 1; endif;
            endif;
          endfor;
          assert s5.res.reject_full = (!found & m = NL) "ladder full differs from the reference";
          if !s5.res.reject_full then
            keep := gl[s5.row].n;
            for j := NR-1 to 0 by -1 do
              if j < gl[s5.row].n & s5.price < gl[s5.row].o[j].price then keep := j; endif;
            endfor;
            for j := NR-1 to 1 by -1 do
              if j > keep & j <= gl[s5.row].n then gl[s5.row].o[j] := gl[s5.row].o[j-1]; endif;
            endfor;
            gl[s5.row].o[keep].price := s5.price;
            gl[s5.row].o[keep].idx := s5.res.new_idx;
            gl[s5.row].n := gl[s5.row].n + 1;
          endif;
        endif;
      elsif s5.kind = E_PRINT then
        g := 0;
        while g < gl[s5.row].n & gl[s5.row].o[g].price <= s5.price do
          due_push(gl[s5.row].o[g].idx);
          g := g + 1;
        endwhile;
        keep := gl[s5.row].n - g;
        for j := 0 to NR-1 do
          if j < keep then gl[s5.row].o[j] := gl[s5.row].o[j+g]; else undefine gl[s5.row].o[j]; endif;
        endfor;
        gl[s5.row].n := keep;
      endif;

      -- row write in C5, from the write-back register
      if wb.used then ladder[wb.row] := wb.data; endif;
    endif;

    if phase = 1 then
      prev_new := NONE;
      if s5.valid & (s5.op = EV_ENTRY | s5.op = EV_TOUCHED) then
        if s5.res.accepted then prev_new := s5.res.new_idx; endif;
      endif;
    endif;

    -- C4: compare and shift
    -- The model picks the write-back register here. The design picks it when it loads the read-row
    -- register in C3, and the write-back register holds the same row in both cycles.
    if phase = 0 then
      wbn.used := false;
      undefine wbn.row;
      undefine wbn.data;
    else
      wbn := wb;
    endif;
    if s4.valid then
      undefine s4.res;
      if s4.op = EV_ENTRY | s4.op = EV_CANCEL | s4.op = EV_PRINT then
        if wb.used & wb.row = s4.row then rowin := wb.data; else rowin := s4.rowdata; endif;
        switch s4.op
        case EV_ENTRY:
          s4.res.accepted := false;
          s4.res.reject_full := false;
          s4.res.reject_store := nofree0;
          if !s4.res.reject_store then
            m := NL;
            for j: lvl_t do
              if rowin[j].count > 0 & rowin[j].price = s4.price then m := j; endif;
            endfor;
            if m < NL then
              alias l: rowin[m] do
                s4.res.appended := true;
                s4.res.old_tail := l.tail;
                s4.res.level_head := l.head;
                l.tail := cand;
                l.count := l.count + 1;
              endalias;
              s4.res.accepted := true;
            elsif rowin[NL-1].count > 0 then
              s4.res.reject_full := true;
            else
              pos := NL;
              for j: lvl_t do
                if pos = NL & (rowin[j].count = 0 | s4.price < rowin[j].price) then pos := j; endif;
              endfor;
              for j := NL-1 to 1 by -1 do
                if j > pos then rowin[j] := rowin[j-1]; endif;
              endfor;
              rowin[pos].price := s4.price;
              rowin[pos].head := cand;
              rowin[pos].tail := cand;
              rowin[pos].count := 1;
              s4.res.appended := false;
              s4.res.level_head := cand;
              s4.res.accepted := true;
            endif;
            s4.res.new_idx := cand;
            if s4.res.accepted then alloc[cand] := true; endif;
          endif;
        case EV_CANCEL:
          s4.res.cancel_done := false;
          m := NL;
          if s4.ok then
            for j: lvl_t do
              if rowin[j].count > 0 & rowin[j].price = s4.price & rowin[j].head = s4.copy.lhead then m := j; endif;
            endfor;
          endif;
          if m < NL then
            s4.res.cancel_done := true;
            s4.res.cancel_head := rowin[m].head;
            s4.res.cancel_deleted := rowin[m].count = 1;
            s4.res.cancel_was_tail := false;
            live[s4.idx] := false;
            if rowin[m].count = 1 then
              for j: lvl_t do
                if j >= m & j < NL-1 then rowin[j] := rowin[j+1]; endif;
              endfor;
              clear_level(rowin[NL-1]);
            else
              rowin[m].count := rowin[m].count - 1;
              if s4.idx = rowin[m].tail & s4.idx != rowin[m].head then
                assert s4.copy.prev != NONE "tail cancel without a previous record";
                rowin[m].tail := s4.copy.prev;
                s4.res.cancel_was_tail := true;
              endif;
            endif;
          endif;
        case EV_PRINT:
          m := 0;
          for j: lvl_t do
            if rowin[j].count > 0 & rowin[j].price <= s4.price then m := m + 1; endif;
          endfor;
          s4.res.cross_count := m;
          for j: lvl_t do
            if j < m then
              s4.res.cross_head[j] := rowin[j].head;
              s4.res.cross_tail[j] := rowin[j].tail;
            endif;
          endfor;
          for j: lvl_t do
            if j + m < NL then rowin[j] := rowin[j+m]; else clear_level(rowin[j]); endif;
          endfor;
          if m = 0 then s4.op := EV_NONE; endif;
        endswitch;
        wbn.used := true;
        wbn.row := s4.row;
        wbn.data := rowin;
      elsif s4.op = EV_TOUCHED then
        s4.res.reject_store := nofree0;
        s4.res.accepted := !s4.res.reject_store;
        if s4.res.accepted then
          s4.res.new_idx := cand;
          s4.res.level_head := cand;
          s4.res.appended := false;
          alloc[cand] := true;
        endif;
      endif;
      undefine s4.rowdata;
    endif;

    -- C3: cancel copy patched by the ops of the event in C5, checks registered for C4
    alias s3: stage[3] do
      if s3.valid & s3.op = EV_CANCEL then
        patch_copy(s3.copy, s3.idx, s5);
        s3.ok := live0[s3.idx] & s3.copy.row = s3.row;
      endif;
    endalias;


    -- advance the pipeline
    wb := wbn;
    stage[5] := s4;
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    clear_ev(nx);
    if e != E_IDLE then
      nx.valid := true;
      nx.kind := e;
      nx.row := er;
      nx.price := ep;
      if e = E_CANCEL then nx.idx := ex; endif;
      events := events + 1;
    endif;
    stage[1] := nx;                       -- accepted in C0, this cycle
    phase := 1 - phase;

    if quiet() then check_quiet(); endif;
  end;
end;

startstate
begin
  phase := 0;
  events := 0;
  for c := 0 to 5 do clear_ev(stage[c]); endfor;
  for w: row_t do
    for k: lvl_t do clear_level(ladder[w][k]); endfor;
    lastp[w] := 0;
    gl[w].n := 0;
    undefine gl[w].o;
  endfor;
  wb.used := false;
  undefine wb.row;
  undefine wb.data;
  for x: rec_t do
    store[x].next := NONE;
    store[x].prev := NONE;
    store[x].lhead := x;
    store[x].row := 0;
  endfor;
  for x: rec_t do
    queue[x].used := false;
    alloc[x] := false;
    live[x] := false;
  endfor;
  undefine wq;
  wqn := 0;
  undefine walk;
  walk.active := false;
  undefine due;
  duen := 0;
  prev_new := NONE;

  -- preloaded level for the neighbour-cancel cases
  if PRELOAD then
    ladder[0][0].count := NR;
    ladder[0][0].price := 1;
    ladder[0][0].head := 0;
    ladder[0][0].tail := NR-1;
    for x: rec_t do
      alloc[x] := true;
      live[x] := true;
      store[x].lhead := 0;
      if x > 0 then store[x].prev := x-1; endif;
      if x < NR-1 then store[x].next := x+1; endif;
      gl[0].o[x].price := 1;
      gl[0].o[x].idx := x;
    endfor;
    gl[0].n := NR;
  endif;
end;
