-- ============================================================================
-- txarb_pipeline.m : scheduler pipeline, cycle by cycle
-- ============================================================================

const
  -- Sizes
  FUNCS:       2;
  SLOTS:       3;
  CONTEXTS:    2;
  C:           2;
  QUANTUM:     2;
  DEFICIT_MAX: 2;
  ARRIVAL_MOD: 8;
  CREDIT_MOD:  4;
  RX_CREDITS:  1;

  -- Class codes
  P:           0;
  NP:          1;

  -- At most this many TLPs enter after reset
  ENQUEUES:    5;

  -- The class with finite credits. The other class is in infinite mode.
  -- With FREEZE the controller may stop returning its credits for good.
  FINITE:      P;
  FREEZE:      true;

  -- run.sh sets FAULT to a nonzero value to inject one known fault and show
  -- that a check catches it. The checked model has FAULT = 0.
  FAULT:       0;

type
  func_t:    0..FUNCS-1;
  class_t:   0..1;
  slot_t:    0..SLOTS-1;
  ctx_t:     0..CONTEXTS-1;
  arrival_t: 0..ARRIVAL_MOD-1;
  deficit_t: 0..DEFICIT_MAX;
  credit_t:  0..CREDIT_MOD-1;
  count_t:   0..FUNCS;
  walk_t:    enum { NONE, READY, NEXT, WAIT };
  owner_t:   enum { FREE, RETURNING, QUEUED, BUFFERED };

  heads_t: record
    slot:  array [class_t] of slot_t;
    valid: array [class_t] of boolean;
  end;

  -- DRR word without the quantum, which is constant here
  word_t: record
    deficit: deficit_t;
    link:    func_t;
    heads:   heads_t;
  end;

  walker_t: record
    state: walk_t;
    slot:  slot_t;
    more:  boolean;
  end;

  context_t: record
    valid:        boolean;
    member:       func_t;
    deficit:      deficit_t;
    heads:        heads_t;
    generation:   array [class_t] of boolean;
    loads:        0..2;
    done:         boolean;
    renewal:      boolean;
    append:       boolean;
    p_issued:     boolean;
    p_last_valid: boolean;
    p_last:       arrival_t;
    p_fail_valid: boolean;
    p_fail:       arrival_t;
  end;

  front_t: record
    valid:    boolean;
    ctx:      ctx_t;
    walk:     array [class_t] of walker_t;
    stop:     array [class_t] of boolean;
    budget:   deficit_t;
    activate: boolean;
  end;

  item_t: record
    valid:      boolean;
    ctx:        ctx_t;
    cls:        class_t;
    slot:       slot_t;
    generation: boolean;
    renewal:    boolean;
    lt_data:    slot_t;
    next_valid: boolean;
    next:       slot_t;
  end;

  link_write_t: record
    valid: boolean;
    tail:  slot_t;
    slot:  slot_t;
    func:  func_t;
    cls:   class_t;
  end;

  stage_e1_t: record
    valid: boolean;
    func:  func_t;
    cls:   class_t;
    slot:  slot_t;
    tail:  slot_t;
  end;

  update_t: record
    valid: boolean;
    limit: credit_t;
  end;

  drr_write_t: record
    valid:   boolean;
    addr:    func_t;
    whole:   boolean;
    cls:     class_t;
    word:    word_t;
  end;

  entry_t: record
    slot:    slot_t;
    member:  func_t;
    arrival: arrival_t;
  end;

  buffer_t: record
    count:   0..C;
    entries: array [0..C-1] of entry_t;
  end;

  meta_t: record
    func:    func_t;
    cls:     class_t;
    arrival: arrival_t;
  end;

  design_t: record
    -- Storage read by the loads
    meta:        array [slot_t] of meta_t;
    free:        array [slot_t] of boolean;
    returned:    link_write_t;

    -- Queue manager
    tt:          array [func_t] of array [class_t] of slot_t;
    lt:          array [slot_t] of slot_t;
    nonempty:    array [func_t] of array [class_t] of boolean;
    multiple:    array [func_t] of array [class_t] of boolean;
    has_next:    array [slot_t] of boolean;
    e1:          stage_e1_t;
    e2:          link_write_t;
    prev_link:   link_write_t;

    -- DRR engine
    drr:         array [func_t] of word_t;
    drr_prev:    drr_write_t;
    active:      array [func_t] of boolean;
    list_count:  count_t;
    list_head:   func_t;
    list_tail:   func_t;
    tail_word:   word_t;
    head_valid:  boolean;
    head_read:   boolean;
    head_data:   word_t;
    head_word:   word_t;
    ctx:         array [ctx_t] of context_t;
    front:       front_t;

    -- Load pipeline
    l:           item_t;
    a:           item_t;

    -- Class buffers, pick and credit gate
    buffer:      array [class_t] of buffer_t;
    picked_prev: array [class_t] of boolean;
    last_pick:   class_t;
    fc:          update_t;
    seen:        boolean;
    limit:       credit_t;
    available:   credit_t;
  end;

var
  d:        design_t;

  -- Controller
  held:     0..RX_CREDITS;
  allocated: credit_t;
  advertised: boolean;
  frozen:   boolean;

  -- Checker state, not part of the design
  entered:  0..ENQUEUES;
  owner:    array [slot_t] of owner_t;
  written:  array [slot_t] of meta_t;
  before:   array [slot_t] of array [slot_t] of boolean;
  queue:    array [func_t] of array [class_t] of record
              count: 0..SLOTS;
              slots: array [0..SLOTS-1] of slot_t;
            end;

-- ============================================================================
-- Helpers
-- ============================================================================

-- before(a, b) of the design, with the top bit of a 3-bit difference
function Before(a: arrival_t; b: arrival_t): boolean;
begin
  return (a + ARRIVAL_MOD - b) % ARRIVAL_MOD >= ARRIVAL_MOD / 2;
end;

function Sat(x: 0..DEFICIT_MAX * 2 + QUANTUM): deficit_t;
begin
  if x > DEFICIT_MAX then
    return DEFICIT_MAX;
  end;
  return x;
end;

function CreditsFit(v: design_t; c: class_t): boolean;
begin
  if c != FINITE then
    return true;
  end;
  if !v.seen then
    return false;
  end;
  return (v.available + CREDIT_MOD - 1) % CREDIT_MOD <= CREDIT_MOD / 2;
end;

function Outstanding(v: design_t; c: class_t): 0..C + 2;
var n: 0..C + 2;
begin
  n := v.buffer[c].count;
  if v.l.valid & v.l.cls = c then
    n := n + 1;
  end;
  if v.a.valid & v.a.cls = c then
    n := n + 1;
  end;
  return n;
end;

function Room(v: design_t; c: class_t): boolean;
begin
  return Outstanding(v, c) < C | (v.picked_prev[c] & Outstanding(v, c) <= C + 1);
end;

function FreeContext(v: design_t): boolean;
begin
  return exists k: ctx_t do !v.ctx[k].valid end;
end;

function AnyAppend(v: design_t): boolean;
begin
  return exists k: ctx_t do v.ctx[k].valid & v.ctx[k].append end;
end;

function InContext(v: design_t; f: func_t): boolean;
begin
  return exists k: ctx_t do v.ctx[k].valid & v.ctx[k].member = f end;
end;

function Zero(): word_t;
var w: word_t;
begin
  w.deficit := 0;
  w.link := 0;
  for c: class_t do
    w.heads.slot[c] := 0;
    w.heads.valid[c] := false;
  end;
  return w;
end;

-- Apply one DRR write to a word at the same address
function Merge(w: word_t; x: drr_write_t): word_t;
var r: word_t;
begin
  r := w;
  if x.whole then
    r.deficit := x.word.deficit;
    r.link := x.word.link;
    r.heads := x.word.heads;
  else
    r.heads.slot[x.cls] := x.word.heads.slot[x.cls];
    r.heads.valid[x.cls] := x.word.heads.valid[x.cls];
  end;
  return r;
end;

-- Checker: the posted order rule and the queue order at the pick
procedure CheckPick(s: slot_t);
begin
  for t: slot_t do
    if (owner[t] = QUEUED | owner[t] = BUFFERED) & t != s & before[t][s] & written[t].func = written[s].func then
      if written[t].cls = written[s].cls then
        error "queue order broken";
      end;
      if written[t].cls = P & written[s].cls = NP then
        error "NP passed an earlier posted TLP of its function";
      end;
    end;
  end;
end;

-- Checker: the commit takes the oldest TLP of its queue
procedure CheckCommit(f: func_t; c: class_t; s: slot_t);
begin
  if queue[f][c].count = 0 | queue[f][c].slots[0] != s then
    error "commit of a slot that is not the head of its queue";
  end;
  if owner[s] != QUEUED | written[s].func != f | written[s].cls != c then
    error "commit of a slot that the queue does not hold";
  end;
  for i := 0 to SLOTS - 2 do
    if i + 1 < queue[f][c].count then
      queue[f][c].slots[i] := queue[f][c].slots[i + 1];
    end;
  end;
  queue[f][c].count := queue[f][c].count - 1;
  undefine queue[f][c].slots[queue[f][c].count];
  owner[s] := BUFFERED;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- Inputs: an enqueue (es < SLOTS), a credit update and the class order of
-- the front when both classes can load. The next state n is computed from
-- the state v at the start of the cycle. egress_ready is always high.
procedure Cycle(es: 0..SLOTS; ef: func_t; ec: class_t; fc_in: boolean; prefer_np: boolean);
var
  v:          design_t;
  n:          design_t;
  picked:     boolean;
  pc:         class_t;
  e:          entry_t;
  item:       item_t;
  k:          ctx_t;
  x:          slot_t;
  f:          func_t;
  blocked:    boolean;
  commit:     boolean;
  next_valid: boolean;
  next:       slot_t;
  loadable:   array [class_t] of boolean;
  load:       boolean;
  lc:         class_t;
  load_next:  boolean;
  enq:        boolean;
  enq_empty:  boolean;
  activate:   boolean;
  direct:     boolean;
  headset:    boolean;
  drr_used:   boolean;
  e0_append:  boolean;
  pop:        boolean;
  popped:     word_t;
  pop_member: func_t;
  pk:         ctx_t;
  moved:      boolean;
  w:          word_t;
  new_front:  boolean;
  fin_front:  boolean;
  fail:       boolean;
  more_after: boolean;
  leave:      boolean;
  renew:      boolean;
  fail_cls:   class_t;
  fail_slot:  slot_t;
begin
  v := d;
  n := d;
  n.drr_prev.valid := false;
  undefine n.drr_prev.addr;
  undefine n.drr_prev.whole;
  undefine n.drr_prev.cls;
  undefine n.drr_prev.word;
  enq := es < SLOTS;
  new_front := false;
  fail := false;

  -- Slot return, one cycle after the pick
  if v.returned.valid then
    n.free[v.returned.slot] := true;
    owner[v.returned.slot] := FREE;
    undefine written[v.returned.slot];
    undefine n.meta[v.returned.slot];
    n.returned.valid := false;
    undefine n.returned.slot;
  end;

  -- ==========================================================================
  -- Pick and credit gate
  -- ==========================================================================

  picked := false;
  if true then
    for i := 1 to 2 do
      if !picked & v.buffer[(v.last_pick + i) % 2].count > 0 & CreditsFit(v, (v.last_pick + i) % 2) then
        picked := true;
        pc := (v.last_pick + i) % 2;
        e := v.buffer[pc].entries[0];
      end;
    end;
  end;

  for c: class_t do
    n.picked_prev[c] := picked & pc = c;
  end;

  if picked then
    CheckPick(e.slot);
    if written[e.slot] != v.meta[e.slot] | e.member != written[e.slot].func then
      error "TLP changed between enqueue and pick";
    end;
    if pc = FINITE then
      if !advertised then
        error "TLP sent before the first credit update of its class";
      end;
      if held = RX_CREDITS then
        error "credits overrun";
      end;
      held := held + 1;
    end;

    for i := 0 to C - 2 do
      if i + 1 < v.buffer[pc].count then
        n.buffer[pc].entries[i] := v.buffer[pc].entries[i + 1];
      end;
    end;
    n.buffer[pc].count := v.buffer[pc].count - 1;
    undefine n.buffer[pc].entries[n.buffer[pc].count];
    n.last_pick := pc;

    owner[e.slot] := RETURNING;
    n.returned.valid := true;
    n.returned.slot := e.slot;
    for t: slot_t do
      before[t][e.slot] := false;
      before[e.slot][t] := false;
    end;
  end;

  -- Available credits: the pick is checked against the old limit and both
  -- the update and the pick are kept
  if v.fc.valid then
    n.available := (v.available + v.fc.limit + CREDIT_MOD - v.limit) % CREDIT_MOD;
    n.limit := v.fc.limit;
    n.seen := true;
    if FAULT = 1 & picked & pc = FINITE then
      n.available := (n.available + 1) % CREDIT_MOD;
    end;
  end;
  if picked & pc = FINITE then
    n.available := (n.available + CREDIT_MOD - 1) % CREDIT_MOD;
  end;
  n.fc.valid := fc_in;
  if fc_in then
    n.fc.limit := allocated;
    advertised := true;
  else
    undefine n.fc.limit;
  end;

  -- ==========================================================================
  -- Load stage A: kill, commit or fail
  -- ==========================================================================

  if v.a.valid then
    item := v.a;
    k := item.ctx;
    x := item.slot;
    f := v.ctx[k].member;
    n.a.valid := false;
    undefine n.a.ctx;
    undefine n.a.cls;
    undefine n.a.slot;
    undefine n.a.generation;
    undefine n.a.renewal;
    undefine n.a.lt_data;
    undefine n.a.next_valid;
    undefine n.a.next;

    if !v.ctx[k].valid | v.ctx[k].loads = 0 then
      error "load arrives for a context without loads";
    end;
    n.ctx[k].loads := v.ctx[k].loads - 1;

    if item.renewal then
      n.ctx[k].deficit := Sat(v.ctx[k].deficit + QUANTUM);
    end;

    if item.generation = v.ctx[k].generation[item.cls] then
      if v.meta[x].func != f | v.meta[x].cls != item.cls then
        error "load of a slot from another queue";
      end;

      -- Order check of an NP against the posted TLPs of its function
      blocked := false;
      if item.cls = NP then
        for i := 0 to C - 1 do
          if i < v.buffer[P].count then
            if v.buffer[P].entries[i].member = f & Before(v.buffer[P].entries[i].arrival, v.meta[x].arrival) then
              blocked := true;
            end;
          end;
        end;
        if v.nonempty[f][P] then
          if v.ctx[k].p_fail_valid then
            if Before(v.ctx[k].p_fail, v.meta[x].arrival) then
              blocked := true;
            end;
          elsif !v.ctx[k].p_last_valid then
            blocked := true;
          elsif !Before(v.meta[x].arrival, v.ctx[k].p_last) then
            blocked := true;
          end;
        end;
      end;

      commit := n.ctx[k].deficit >= 1 & !blocked & v.buffer[item.cls].count < C;

      if commit then
        CheckCommit(f, item.cls, x);
        n.ctx[k].deficit := n.ctx[k].deficit - 1;

        -- Successor of the committed slot
        if v.has_next[x] then
          next_valid := true;
          next := item.next;
        elsif v.e2.valid & v.e2.tail = x then
          next_valid := true;
          next := v.e2.slot;
        elsif v.e1.valid & v.e1.func = f & v.e1.cls = item.cls then
          next_valid := true;
          next := v.e1.slot;
        elsif enq & ef = f & ec = item.cls & v.nonempty[f][item.cls] & FAULT != 2 then
          next_valid := true;
          next := es;
        else
          next_valid := false;
        end;

        n.ctx[k].heads.valid[item.cls] := next_valid;
        if next_valid then
          n.ctx[k].heads.slot[item.cls] := next;
          n.multiple[f][item.cls] := v.has_next[next]
            | (v.e1.valid & v.e1.func = f & v.e1.cls = item.cls)
            | (v.e2.valid & v.e2.tail = next)
            | (enq & ef = f & ec = item.cls);
        else
          n.ctx[k].heads.slot[item.cls] := 0;
          n.nonempty[f][item.cls] := false;
          n.multiple[f][item.cls] := false;
        end;

        -- Written behind the entries that the pick of this cycle leaves
        alias b: n.buffer[item.cls] do
          b.entries[b.count].slot := x;
          b.entries[b.count].member := f;
          b.entries[b.count].arrival := v.meta[x].arrival;
          b.count := b.count + 1;
        end;

        if item.cls = P then
          n.ctx[k].p_last_valid := true;
          n.ctx[k].p_last := v.meta[x].arrival;
          n.ctx[k].p_fail_valid := false;
          n.ctx[k].p_fail := 0;
        end;
      else
        n.ctx[k].generation[item.cls] := !v.ctx[k].generation[item.cls];
        if item.cls = P & !v.ctx[k].p_fail_valid then
          n.ctx[k].p_fail_valid := true;
          n.ctx[k].p_fail := v.meta[x].arrival;
        end;
        if v.front.valid & v.front.ctx = k then
          n.front.budget := Sat(n.front.budget + 1);
          fail := true;
          fail_cls := item.cls;
          fail_slot := x;
        end;
      end;
    else
      commit := false;
      if v.front.valid & v.front.ctx = k then
        n.front.budget := Sat(n.front.budget + 1);
      end;
    end;
  end;

  -- ==========================================================================
  -- Load stage L: successor of the loaded slot
  -- ==========================================================================

  if v.l.valid then
    x := v.l.slot;
    n.a := v.l;
    n.a.next_valid := v.has_next[x] | (v.e2.valid & v.e2.tail = x) | FAULT = 4;
    if v.e2.valid & v.e2.tail = x then
      n.a.next := v.e2.slot;
    elsif v.prev_link.valid & v.prev_link.tail = x then
      n.a.next := v.prev_link.slot;
    else
      n.a.next := v.l.lt_data;
    end;
    n.l.valid := false;
    undefine n.l.ctx;
    undefine n.l.cls;
    undefine n.l.slot;
    undefine n.l.generation;
    undefine n.l.renewal;
    undefine n.l.lt_data;
  end;

  -- ==========================================================================
  -- Load stage I: the front issues one load
  -- ==========================================================================

  load := false;
  for c: class_t do
    loadable[c] := false;
  end;
  if v.front.valid then
    k := v.front.ctx;
    for c: class_t do
      alias wk: v.front.walk[c] do
        load_next := wk.state = NEXT & v.l.valid & v.l.ctx = k & v.l.cls = c & v.l.slot = wk.slot & n.a.next_valid;
        loadable[c] := (wk.state = READY | load_next)
                       & !v.front.stop[c]
                       & (v.front.budget != 0 | v.front.activate)
                       & (Room(v, c) | (c = P & !v.ctx[k].p_issued & wk.state = READY));
      end;
    end;

    -- The P probe first, then either order
    if loadable[P] & !v.ctx[k].p_issued & v.front.walk[P].state = READY then
      load := true;
      lc := P;
    elsif loadable[P] & loadable[NP] then
      load := true;
      lc := prefer_np ? NP : P;
    elsif loadable[P] then
      load := true;
      lc := P;
    elsif loadable[NP] then
      load := true;
      lc := NP;
    end;

    -- Walks in NEXT that are not loaded again
    for c: class_t do
      alias wk: v.front.walk[c] do
        if wk.state = NEXT & v.l.valid & v.l.ctx = k & v.l.cls = c & v.l.slot = wk.slot & !(load & lc = c) then
          if n.a.next_valid then
            n.front.walk[c].state := READY;
            n.front.walk[c].slot := n.a.next;
            n.front.walk[c].more := true;
          else
            n.front.walk[c].state := WAIT;
          end;
        end;
      end;
    end;

    if load then
      if v.front.walk[lc].state = READY then
        x := v.front.walk[lc].slot;
        more_after := v.front.walk[lc].more;
      else
        x := n.a.next;
        more_after := true;
      end;
      n.l.valid := true;
      n.l.ctx := k;
      n.l.cls := lc;
      n.l.slot := x;
      n.l.generation := v.ctx[k].generation[lc];
      n.l.renewal := v.ctx[k].renewal;
      n.l.lt_data := v.lt[x];
      n.ctx[k].renewal := false;
      n.ctx[k].loads := n.ctx[k].loads + 1;
      if lc = P then
        n.ctx[k].p_issued := true;
      end;
      if v.front.budget > 0 then
        n.front.budget := n.front.budget - 1;
      end;
      n.front.walk[lc].state := NEXT;
      n.front.walk[lc].slot := x;
      n.front.walk[lc].more := false;
    end;
  end;

  -- ==========================================================================
  -- Enqueue pipeline
  -- ==========================================================================

  -- E2: link write
  n.prev_link := v.e2;
  if v.e2.valid then
    n.lt[v.e2.tail] := v.e2.slot;
    n.has_next[v.e2.tail] := true;
    -- Only the walk of the link's own queue follows it. A walk of another
    -- queue may wait at the same slot number from the slot's earlier use.
    if v.front.valid & (v.ctx[v.front.ctx].member = v.e2.func | FAULT = 7) then
      for c: class_t do
        if (c = v.e2.cls | FAULT = 7) & v.front.walk[c].state = WAIT & v.front.walk[c].slot = v.e2.tail then
          n.front.walk[c].state := READY;
          n.front.walk[c].slot := v.e2.slot;
          n.front.walk[c].more := false;
        elsif (c = v.e2.cls | FAULT = 7) & v.front.walk[c].state = READY & v.front.walk[c].slot = v.e2.tail then
          n.front.walk[c].more := true;
        end;
      end;
    end;
  end;

  -- E1: old tail registered
  n.e2.valid := v.e1.valid;
  if v.e1.valid then
    n.e2.tail := v.e1.tail;
    n.e2.slot := v.e1.slot;
    n.e2.func := v.e1.func;
    n.e2.cls := v.e1.cls;
  else
    undefine n.e2;
    n.e2.valid := false;
  end;

  -- A failed load of the front restarts its walk at the failed slot
  if fail then
    n.front.walk[fail_cls].state := READY;
    n.front.walk[fail_cls].slot := fail_slot;
    n.front.walk[fail_cls].more := true;
    n.front.stop[fail_cls] := true;
  end;

  -- Quantum of a direct activation arrives
  if v.front.valid & v.front.activate then
    n.front.activate := false;
    n.ctx[v.front.ctx].deficit := Sat(QUANTUM);
    n.front.budget := QUANTUM - (load ? 1 : 0);
  end;

  -- E0: tail table, non-empty and has-next bits
  n.e1.valid := false;
  undefine n.e1.func;
  undefine n.e1.cls;
  undefine n.e1.slot;
  undefine n.e1.tail;
  enq_empty := false;
  activate := false;
  headset := false;
  if enq then
    if !v.free[es] then
      error "enqueue of a slot that is not free";
    end;
    n.free[es] := false;
    owner[es] := QUEUED;
    entered := entered + 1;
    n.meta[es].func := ef;
    n.meta[es].cls := ec;
    n.meta[es].arrival := 0;
    written[es] := n.meta[es];
    for t: slot_t do
      before[t][es] := owner[t] != FREE & owner[t] != RETURNING & t != es;
    end;
    queue[ef][ec].slots[queue[ef][ec].count] := es;
    queue[ef][ec].count := queue[ef][ec].count + 1;

    n.tt[ef][ec] := es;
    n.has_next[es] := false;
    n.nonempty[ef][ec] := true;
    enq_empty := !v.nonempty[ef][ec];
    if !enq_empty then
      n.multiple[ef][ec] := true;
      n.e1.valid := true;
      n.e1.func := ef;
      n.e1.cls := ec;
      n.e1.slot := es;
      n.e1.tail := v.tt[ef][ec];
    end;
    activate := enq_empty & !v.active[ef];
    headset := enq_empty & v.active[ef];
  end;

  -- ==========================================================================
  -- DRR engine: leave, finalization, pop, activation, appends
  -- ==========================================================================

  drr_used := false;
  e0_append := false;

  -- Leave or renewal of the front. After a load the leave is predicted:
  -- no budget left, or no other class (nor the loaded one, if its walk had
  -- more) is READY with a clear stop flag and room.
  leave := false;
  renew := false;
  if v.front.valid then
    if load then
      leave := n.front.budget = 0
               | !exists c: class_t do
                    (c = lc ? more_after : v.front.walk[c].state = READY)
                    & !v.front.stop[c] & Room(v, c)
                  end;
    elsif v.list_count > 0 then
      leave := FreeContext(v);
    elsif forall c: class_t do v.front.walk[c].state = NONE | v.front.walk[c].state = WAIT end then
      leave := true;
    else
      renew := (v.front.budget = 0 & !v.front.activate) | v.front.stop[P] | v.front.stop[NP];
    end;
  end;

  if leave then
    n.ctx[v.front.ctx].done := true;
    n.front.valid := false;
  elsif renew then
    n.front.budget := Sat(n.front.budget + QUANTUM);
    n.front.stop[P] := false;
    n.front.stop[NP] := false;
    n.ctx[v.front.ctx].renewal := true;
  end;

  -- Pop of the list head into a free context
  pop := false;
  if !v.front.valid & v.list_count > 0 & FreeContext(v) & (v.head_valid | v.head_read) then
    if v.head_valid then
      popped := v.head_word;
    else
      popped := v.head_data;
      if v.drr_prev.valid & v.drr_prev.addr = v.list_head then
        popped := Merge(popped, v.drr_prev);
      end;
    end;
    pop := !(v.list_count = 1 & (AnyAppend(v) | activate));
  end;
  if pop then
    pop_member := v.list_head;
    if v.list_count = 1 then
      popped.deficit := v.tail_word.deficit;
      popped.heads := v.tail_word.heads;
    end;
    pk := 0;
    while n.ctx[pk].valid do
      pk := pk + 1;
    end;
    n.ctx[pk].valid := true;
    n.ctx[pk].member := pop_member;
    n.ctx[pk].deficit := Sat(popped.deficit + QUANTUM);
    n.ctx[pk].heads := popped.heads;
    n.ctx[pk].generation[P] := false;
    n.ctx[pk].generation[NP] := false;
    n.ctx[pk].loads := 0;
    n.ctx[pk].done := false;
    n.ctx[pk].renewal := false;
    n.ctx[pk].append := false;
    n.ctx[pk].p_issued := false;
    n.ctx[pk].p_last_valid := false;
    n.ctx[pk].p_last := 0;
    n.ctx[pk].p_fail_valid := false;
    n.ctx[pk].p_fail := 0;
    n.front.valid := true;
    n.front.ctx := pk;
    n.front.budget := n.ctx[pk].deficit;
    n.front.activate := false;
    for c: class_t do
      n.front.stop[c] := false;
      if popped.heads.valid[c] then
        n.front.walk[c].state := READY;
        n.front.walk[c].slot := popped.heads.slot[c];
        n.front.walk[c].more := v.multiple[pop_member][c];
      else
        n.front.walk[c].state := NONE;
        n.front.walk[c].slot := 0;
        n.front.walk[c].more := false;
      end;
    end;
    new_front := true;

    n.list_count := v.list_count - 1;
    n.head_valid := false;
    n.head_read := false;
    if v.list_count >= 2 then
      n.list_head := popped.link;
      n.head_read := true;
      n.head_data := v.drr[popped.link];
    end;
  end;

  -- Head word: data of a read presented in the previous cycle
  if !pop & v.head_read then
    n.head_read := false;
    n.head_valid := true;
    n.head_word := v.head_data;
    if v.drr_prev.valid & v.drr_prev.addr = v.list_head then
      n.head_word := Merge(n.head_word, v.drr_prev);
    end;
  end;

  -- Finalization of done contexts whose loads have arrived
  fin_front := false;
  for j: ctx_t do
    if n.ctx[j].valid & n.ctx[j].done & !n.ctx[j].append & n.ctx[j].loads = 0 then
      if !n.ctx[j].heads.valid[P] & !n.ctx[j].heads.valid[NP]
         & !(enq & ef = n.ctx[j].member) then
        n.active[n.ctx[j].member] := false;
        n.ctx[j].valid := false;
        n.ctx[j].done := false;
      elsif !v.front.valid & !pop & v.list_count = 0 & !fin_front then
        -- Back to the idle front by a renewal
        fin_front := true;
        n.ctx[j].done := false;
        n.ctx[j].renewal := true;
        n.front.valid := true;
        n.front.ctx := j;
        n.front.budget := Sat(n.ctx[j].deficit + QUANTUM);
        n.front.activate := false;
        for c: class_t do
          n.front.stop[c] := false;
          if n.ctx[j].heads.valid[c] then
            n.front.walk[c].state := READY;
            n.front.walk[c].slot := n.ctx[j].heads.slot[c];
            n.front.walk[c].more := true;
          else
            n.front.walk[c].state := NONE;
            n.front.walk[c].slot := 0;
            n.front.walk[c].more := false;
          end;
        end;
        new_front := true;
      else
        n.ctx[j].append := true;
      end;
    end;
  end;

  -- Activation of an inactive function
  direct := false;
  if activate then
    n.active[ef] := true;
    -- A context that is finalized into the idle front in this cycle takes
    -- the front, and the new function is appended instead.
    direct := !v.front.valid & !pop & v.list_count = 0 & FreeContext(v) & !AnyAppend(v)
              & (!fin_front | FAULT = 6);
    if direct then
      if new_front then
        error "two new fronts in one cycle";
      end;
      pk := 0;
      while n.ctx[pk].valid do
        pk := pk + 1;
      end;
      n.ctx[pk].valid := true;
      n.ctx[pk].member := ef;
      n.ctx[pk].deficit := 0;
      for c: class_t do
        n.ctx[pk].heads.valid[c] := c = ec;
        n.ctx[pk].heads.slot[c] := c = ec ? es : 0;
        n.front.stop[c] := false;
        if c = ec then
          n.front.walk[c].state := READY;
          n.front.walk[c].slot := es;
        else
          n.front.walk[c].state := NONE;
          n.front.walk[c].slot := 0;
        end;
        n.front.walk[c].more := false;
      end;
      n.ctx[pk].generation[P] := false;
      n.ctx[pk].generation[NP] := false;
      n.ctx[pk].loads := 0;
      n.ctx[pk].done := false;
      n.ctx[pk].renewal := false;
      n.ctx[pk].append := false;
      n.ctx[pk].p_issued := false;
      n.ctx[pk].p_last_valid := false;
      n.ctx[pk].p_last := 0;
      n.ctx[pk].p_fail_valid := false;
      n.ctx[pk].p_fail := 0;
      n.front.valid := true;
      n.front.ctx := pk;
      n.front.budget := 0;
      n.front.activate := true;
    else
      -- Append of the new function with deficit 0 and its single head
      e0_append := true;
      w.deficit := 0;
      w.link := 0;
      for c: class_t do
        w.heads.valid[c] := c = ec;
        w.heads.slot[c] := c = ec ? es : 0;
      end;
      if n.list_count = 0 then
        n.list_head := ef;
        n.list_tail := ef;
        n.tail_word := w;
        n.head_valid := false;
        n.head_read := false;
      else
        drr_used := true;
        n.drr_prev.valid := true;
        n.drr_prev.addr := n.list_tail;
        n.drr_prev.whole := true;
        n.drr_prev.cls := 0;
        n.drr_prev.word := n.tail_word;
        n.drr_prev.word.link := ef;
        if n.list_count = 1 & n.head_valid & FAULT != 5 then
          n.head_word := n.drr_prev.word;
        end;
        n.tail_word := w;
        n.list_tail := ef;
      end;
      n.list_count := n.list_count + 1;
    end;
  end;

  -- Head set of an active function: the place that holds its state
  if headset then
    moved := false;
    for j: ctx_t do
      if n.ctx[j].valid & n.ctx[j].member = ef then
        moved := true;
        n.ctx[j].heads.valid[ec] := true;
        n.ctx[j].heads.slot[ec] := es;
        if n.front.valid & n.front.ctx = j
           & (n.front.walk[ec].state = NONE | n.front.walk[ec].state = WAIT) then
          n.front.walk[ec].state := READY;
          n.front.walk[ec].slot := es;
          n.front.walk[ec].more := false;
        end;
      end;
    end;
    if !moved & n.list_count > 0 & n.list_tail = ef then
      moved := true;
      n.tail_word.heads.valid[ec] := true;
      n.tail_word.heads.slot[ec] := es;
    end;
    if !moved then
      if FAULT != 3 then
        drr_used := true;
      end;
      n.drr_prev.valid := true;
      n.drr_prev.addr := ef;
      n.drr_prev.whole := false;
      n.drr_prev.cls := ec;
      n.drr_prev.word := v.drr[ef];
      n.drr_prev.word.heads.valid[ec] := true;
      n.drr_prev.word.heads.slot[ec] := es;
      if n.head_valid & n.list_head = ef then
        n.head_word.heads.valid[ec] := true;
        n.head_word.heads.slot[ec] := es;
      end;
    end;
  end;

  -- Re-append of a finalized context, when E0 leaves the write port free
  if !drr_used & !e0_append then
    for j: ctx_t do
      if !drr_used & v.ctx[j].valid & v.ctx[j].append & n.ctx[j].valid & n.ctx[j].append then
        drr_used := true;
        w.deficit := n.ctx[j].deficit;
        w.link := 0;
        w.heads := n.ctx[j].heads;
        if n.list_count = 0 then
          n.list_head := n.ctx[j].member;
          n.list_tail := n.ctx[j].member;
          n.tail_word := w;
          n.head_valid := true;
          n.head_read := false;
          n.head_word := w;
        else
          n.drr_prev.valid := true;
          n.drr_prev.addr := n.list_tail;
          n.drr_prev.whole := true;
          n.drr_prev.cls := 0;
          n.drr_prev.word := n.tail_word;
          n.drr_prev.word.link := n.ctx[j].member;
          if n.list_count = 1 & n.head_valid & FAULT != 5 then
            n.head_word := n.drr_prev.word;
          end;
          n.tail_word := w;
          n.list_tail := n.ctx[j].member;
        end;
        n.list_count := n.list_count + 1;
        n.ctx[j].valid := false;
        n.ctx[j].append := false;
        n.ctx[j].done := false;
      end;
    end;
  end;

  -- DRR memory write of this cycle
  if n.drr_prev.valid then
    n.drr[n.drr_prev.addr] := Merge(v.drr[n.drr_prev.addr], n.drr_prev);
  end;

  -- Head read of a non-empty list
  if n.list_count > 0 & !n.head_valid & !n.head_read & !direct then
    n.head_read := true;
    n.head_data := v.drr[n.list_head];
  end;

  -- Freed contexts and an idle front keep no stale fields
  for j: ctx_t do
    if !n.ctx[j].valid then
      undefine n.ctx[j];
      n.ctx[j].valid := false;
    end;
  end;
  if !n.front.valid then
    undefine n.front;
    n.front.valid := false;
  end;
  if n.list_count = 0 then
    undefine n.list_head;
    undefine n.list_tail;
    undefine n.tail_word;
  end;
  if !n.head_valid then
    undefine n.head_word;
  end;
  if !n.head_read then
    undefine n.head_data;
  end;
  if !n.prev_link.valid then
    undefine n.prev_link;
    n.prev_link.valid := false;
  end;

  -- ==========================================================================
  -- Reduction of the state, sound because the design never uses these values
  -- ==========================================================================

  -- A tail of an empty queue is never read
  for g: func_t do
    for c: class_t do
      if !n.nonempty[g][c] then
        n.tt[g][c] := 0;
      end;
    end;
  end;

  -- A DRR word is read for its deficit, link and heads only while its
  -- function is on the list and not its tail, and the head word only while
  -- the list holds two functions. The checker compares those words with the
  -- queues, so a use of a stale word is still seen.
  for g: func_t do
    if !(n.list_count = 2 & n.list_head = g) then
      n.drr[g] := Zero();
    end;
  end;
  if n.list_count < 2 then
    if n.head_valid then
      n.head_word := Zero();
    end;
    if n.head_read then
      n.head_data := Zero();
    end;
  end;

  -- Credit limits are kept relative to the gate's last limit, since the gate
  -- uses only their differences
  if n.limit != 0 then
    allocated := (allocated + CREDIT_MOD - n.limit) % CREDIT_MOD;
    if n.fc.valid then
      n.fc.limit := (n.fc.limit + CREDIT_MOD - n.limit) % CREDIT_MOD;
    end;
    n.limit := 0;
  end;

  -- Arrival numbers are kept relative to the arrival counter, which is then
  -- always 0. The design compares only differences, so this loses nothing
  -- and keeps the counter out of the state.
  if enq then
    for t: slot_t do
      if !n.free[t] then
        n.meta[t].arrival := (n.meta[t].arrival + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
        written[t].arrival := n.meta[t].arrival;
      end;
    end;
    for c: class_t do
      for i := 0 to C - 1 do
        if i < n.buffer[c].count then
          n.buffer[c].entries[i].arrival := (n.buffer[c].entries[i].arrival + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
        end;
      end;
    end;
    for j: ctx_t do
      if n.ctx[j].valid & n.ctx[j].p_last_valid then
        n.ctx[j].p_last := (n.ctx[j].p_last + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
      end;
      if n.ctx[j].valid & n.ctx[j].p_fail_valid then
        n.ctx[j].p_fail := (n.ctx[j].p_fail + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
      end;
    end;
  end;

  d := n;
end;

-- ============================================================================
-- Checker: the place that holds each function's state agrees with the queues
-- ============================================================================

function HeadsAgree(f: func_t; h: heads_t): boolean;
begin
  for c: class_t do
    if h.valid[c] != (queue[f][c].count > 0) then
      return false;
    end;
    if h.valid[c] & h.slot[c] != queue[f][c].slots[0] then
      return false;
    end;
  end;
  return true;
end;

function StateAgrees(): boolean;
var places: 0..3;
begin
  for f: func_t do
    places := 0;
    for k: ctx_t do
      if d.ctx[k].valid & d.ctx[k].member = f then
        places := places + 1;
        if !HeadsAgree(f, d.ctx[k].heads) then
          return false;
        end;
      end;
    end;
    if d.list_count > 0 & d.list_tail = f then
      places := places + 1;
      if !HeadsAgree(f, d.tail_word.heads) then
        return false;
      end;
    end;
    if d.list_count = 2 & d.list_head = f & d.list_tail != f then
      places := places + 1;
      if !HeadsAgree(f, d.drr[f].heads) then
        return false;
      end;
      if d.head_valid & d.head_word != d.drr[f] then
        return false;
      end;
      if d.drr[f].link != d.list_tail then
        return false;
      end;
    end;
    if places != (d.active[f] ? 1 : 0) then
      return false;
    end;
    if !d.active[f] & (queue[f][P].count > 0 | queue[f][NP].count > 0) then
      return false;
    end;
  end;
  return true;
end;

function SlotsAgree(): boolean;
var n: 0..SLOTS;
begin
  for s: slot_t do
    n := 0;
    for f: func_t do
      for c: class_t do
        for i := 0 to SLOTS - 1 do
          if i < queue[f][c].count & queue[f][c].slots[i] = s then
            n := n + 1;
          end;
        end;
      end;
    end;
    if (n = 1) != (owner[s] = QUEUED) | n > 1 then
      return false;
    end;
    n := 0;
    for c: class_t do
      for i := 0 to C - 1 do
        if i < d.buffer[c].count & d.buffer[c].entries[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
    if (n = 1) != (owner[s] = BUFFERED) | n > 1 then
      return false;
    end;
    if d.free[s] != (owner[s] = FREE) then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Start: end of the initialization pass after a core reset
-- ============================================================================

startstate "core reset"
begin
  undefine d;
  for s: slot_t do
    d.free[s] := true;
    d.has_next[s] := false;
    d.lt[s] := 0;
    owner[s] := FREE;
    undefine written[s];
    for t: slot_t do
      before[s][t] := false;
    end;
  end;
  d.returned.valid := false;

  for f: func_t do
    d.active[f] := false;
    d.drr[f].deficit := 0;
    d.drr[f].link := 0;
    for c: class_t do
      d.tt[f][c] := 0;
      d.nonempty[f][c] := false;
      d.multiple[f][c] := false;
      d.drr[f].heads.slot[c] := 0;
      d.drr[f].heads.valid[c] := false;
      queue[f][c].count := 0;
      undefine queue[f][c].slots;
    end;
  end;

  d.e1.valid := false;
  d.e2.valid := false;
  d.prev_link.valid := false;
  d.drr_prev.valid := false;
  d.list_count := 0;
  d.head_valid := false;
  d.head_read := false;
  for k: ctx_t do
    d.ctx[k].valid := false;
  end;
  d.front.valid := false;
  d.l.valid := false;
  d.a.valid := false;

  for c: class_t do
    d.buffer[c].count := 0;
    d.picked_prev[c] := false;
  end;
  d.last_pick := NP;
  d.fc.valid := false;
  d.seen := false;
  d.limit := 0;
  d.available := 0;

  entered := 0;
  held := 0;
  allocated := RX_CREDITS;
  advertised := false;
  frozen := false;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- The free list hands out the lowest free slot, so a returned slot is
-- reused as early as it can be.
function LowestFree(): 0..SLOTS;
begin
  for s: slot_t do
    if d.free[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

ruleset es: 0..SLOTS; ef: func_t; ec: class_t; fc_in: boolean; prefer_np: boolean do
  rule "cycle"
    (es = SLOTS -> (ef = 0 & ec = 0))
    & (es < SLOTS -> (es = LowestFree() & entered < ENQUEUES))
    & (fc_in -> (!advertised | allocated != (d.fc.valid ? d.fc.limit : d.limit)))
  ==>
  begin
    Cycle(es, ef, ec, fc_in, prefer_np);
  end;
end;

rule "controller frees a credit"
  held > 0 & !frozen
==>
begin
  held := held - 1;
  allocated := (allocated + 1) % CREDIT_MOD;
end;

rule "controller stops returning credits"
  FREEZE & !frozen
==>
begin
  frozen := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every slot is held by exactly its owner"
  SlotsAgree();

invariant "the state of each function is in exactly one place and current"
  StateAgrees();

invariant "no buffer holds more than C entries"
  forall c: class_t do d.buffer[c].count <= C end;

-- Since a frozen class stays frozen, the second property is checked in the
-- frozen states only, where it applies.
liveness "every TLP leaves"
  frozen | forall s: slot_t do owner[s] = FREE end;

liveness "with one class frozen, every TLP that need not wait on it leaves"
  !frozen
  | forall s: slot_t do
      owner[s] = FREE | owner[s] = RETURNING
      | written[s].cls = FINITE
      | (FINITE = P & written[s].cls = NP
         & exists t: slot_t do
             (owner[t] = QUEUED | owner[t] = BUFFERED) & before[t][s]
             & written[t].func = written[s].func & written[t].cls = P
           end)
    end;
