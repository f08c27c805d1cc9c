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

  -- At most this many TLPs enter after reset. The liveness properties are
  -- checked at a smaller count than the safety properties, because their
  -- proof takes about five times as long as the search.
  ENQUEUES:    5;
  LIVE_CHECKS: false;

  -- Class codes
  P:           0;
  NP:          1;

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
    loads:        0..3;
    done:         boolean;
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
    activate: boolean;
  end;

  item_t: record
    valid:      boolean;
    ctx:        ctx_t;
    cls:        class_t;
    slot:       slot_t;
    generation: boolean;
    lt_data:    slot_t;
    next_valid: boolean;
    next:       slot_t;
    older_p:    boolean;
    nonempty_p: boolean;
  end;

  link_write_t: record
    valid: boolean;
    tail:  slot_t;
    slot:  slot_t;
    func:  func_t;
    cls:   class_t;
  end;

  returned_t: record
    valid: boolean;
    slot:  slot_t;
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
    -- Slots and their metadata
    meta:        array [slot_t] of meta_t;
    free:        array [slot_t] of boolean;
    returned:    array [1..3] of returned_t;

    -- Queue manager
    tt:          array [func_t] of array [class_t] of slot_t;
    lt:          array [slot_t] of slot_t;
    nonempty:    array [func_t] of array [class_t] of boolean;
    multiple:    array [func_t] of array [class_t] of boolean;
    has_next:    array [slot_t] of boolean;
    e1:          link_write_t;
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
    a1:          item_t;
    a2:          item_t;

    -- Class buffers, pick and credit gate
    buffer:      array [class_t] of buffer_t;
    picks:       array [class_t] of array [1..4] of boolean;
    draining:    array [class_t] of boolean;
    last_pick:   class_t;
    fc:          update_t;
    seen:        boolean;
    available:   credit_t;
    consumed:    credit_t;
    pending:     boolean;
  end;

var
  d:          design_t;

  -- Controller
  held:       0..RX_CREDITS;
  allocated:  credit_t;
  advertised: boolean;
  frozen:     boolean;

  -- Checker state, not part of the design
  entered:    0..ENQUEUES;
  owner:      array [slot_t] of owner_t;
  written:    array [slot_t] of meta_t;
  before:     array [slot_t] of array [slot_t] of boolean;
  queue:      array [func_t] of array [class_t] of record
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

function Sat(x: 0..DEFICIT_MAX + QUANTUM): deficit_t;
begin
  if x > DEFICIT_MAX then
    return DEFICIT_MAX;
  end;
  return x;
end;

-- Credit test on the available count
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

function Outstanding(v: design_t; c: class_t): 0..C + 3;
var n: 0..C + 3;
begin
  n := v.buffer[c].count;
  if v.l.valid & v.l.cls = c then
    n := n + 1;
  end;
  if v.a1.valid & v.a1.cls = c then
    n := n + 1;
  end;
  if v.a2.valid & v.a2.cls = c then
    n := n + 1;
  end;
  return n;
end;

function RecentPicks(v: design_t; c: class_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for i := 1 to 4 do
    if v.picks[c][i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function Room(v: design_t; c: class_t): boolean;
begin
  return Outstanding(v, c) < C + RecentPicks(v, c);
end;

-- Loads of class c of context k in L, A1 and A2
function InFlight(v: design_t; k: ctx_t; c: class_t): boolean;
begin
  return (v.l.valid & v.l.ctx = k & v.l.cls = c)
       | (v.a1.valid & v.a1.ctx = k & v.a1.cls = c)
       | (v.a2.valid & v.a2.ctx = k & v.a2.cls = c);
end;

function FreeContext(v: design_t): boolean;
begin
  return exists k: ctx_t do !v.ctx[k].valid end;
end;

function AnyAppend(v: design_t): boolean;
begin
  return exists k: ctx_t do v.ctx[k].valid & v.ctx[k].append end;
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

procedure ClearItem(var item: item_t);
begin
  undefine item;
  item.valid := false;
end;

-- Walks of a front that takes a function at its committed heads
procedure StartWalks(var fr: front_t; h: heads_t; f: func_t; m: array [func_t] of array [class_t] of boolean);
begin
  for c: class_t do
    fr.stop[c] := false;
    if h.valid[c] then
      fr.walk[c].state := READY;
      fr.walk[c].slot := h.slot[c];
      fr.walk[c].more := m[f][c];
    else
      fr.walk[c].state := NONE;
      fr.walk[c].slot := 0;
      fr.walk[c].more := false;
    end;
  end;
end;

procedure NewContext(var x: context_t; f: func_t; deficit: deficit_t; h: heads_t);
begin
  x.valid := true;
  x.member := f;
  x.deficit := deficit;
  x.heads := h;
  x.generation[P] := false;
  x.generation[NP] := false;
  x.loads := 0;
  x.done := false;
  x.append := false;
  x.p_issued := false;
  x.p_last_valid := false;
  x.p_last := 0;
  x.p_fail_valid := false;
  x.p_fail := 0;
end;

-- Inputs: an enqueue (es < SLOTS) and a credit update. prefer_np is the
-- class order of the front when both classes can load. The next state n is
-- computed from the state v at the start of the cycle. egress_ready is
-- always high.
procedure Cycle(es: 0..SLOTS; ef: func_t; ec: class_t; fc_in: boolean; prefer_np: boolean);
var
  v:          design_t;
  n:          design_t;
  enq:        boolean;
  eligible:   array [class_t] of boolean;
  picked:     boolean;
  pc:         class_t;
  e:          entry_t;
  item:       item_t;
  k:          ctx_t;
  x:          slot_t;
  f:          func_t;
  own:        arrival_t;
  blocked:    boolean;
  refused:    boolean;
  next_valid: boolean;
  next:       slot_t;
  fail:       boolean;
  fail_cls:   class_t;
  fail_slot:  slot_t;
  fail_stop:  boolean;
  has_next:   array [class_t] of boolean;
  loadable:   array [class_t] of boolean;
  load:       boolean;
  lc:         class_t;
  more_after: boolean;
  waiting:    boolean;
  stuck:      boolean;
  after:      boolean;
  enq_empty:  boolean;
  activate:   boolean;
  direct:     boolean;
  headset:    boolean;
  drr_used:   boolean;
  e0_append:  boolean;
  pop:        boolean;
  popped:     word_t;
  pk:         ctx_t;
  moved:      boolean;
  w:          word_t;
  resumed:    boolean;
begin
  v := d;
  n := d;
  enq := es < SLOTS;
  undefine n.drr_prev;
  n.drr_prev.valid := false;

  -- ==========================================================================
  -- Slot return, three cycles after the pick
  -- ==========================================================================

  if v.returned[3].valid then
    x := v.returned[3].slot;
    n.free[x] := true;
    owner[x] := FREE;
    undefine written[x];
    undefine n.meta[x];
  end;
  n.returned[3] := v.returned[2];
  n.returned[2] := v.returned[1];
  undefine n.returned[1];
  n.returned[1].valid := false;

  -- ==========================================================================
  -- Pick and credit gate
  -- ==========================================================================

  picked := false;
  for c: class_t do
    eligible[c] := v.buffer[c].count > 0 & CreditsFit(v, c);
    n.draining[c] := eligible[c];
  end;
  for i := 1 to 2 do
    if !picked & eligible[(v.last_pick + i) % 2] then
      picked := true;
      pc := (v.last_pick + i) % 2;
    end;
  end;

  for c: class_t do
    for i := 2 to 4 do
      n.picks[c][i] := v.picks[c][i - 1];
    end;
    n.picks[c][1] := picked & pc = c;
  end;

  if picked then
    e := v.buffer[pc].entries[0];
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
    n.returned[1].valid := true;
    n.returned[1].slot := e.slot;
    for t: slot_t do
      before[t][e.slot] := false;
      before[e.slot][t] := false;
    end;
  end;

  -- The pick debits the available count now and the consumed count one
  -- cycle later. An update recomputes the available count from the limit,
  -- less the pending debit and the pick of the same cycle.
  if v.fc.valid then
    n.available := (v.fc.limit + 2 * CREDIT_MOD - v.consumed - (v.pending ? 1 : 0)) % CREDIT_MOD;
    n.seen := true;
  end;
  if picked & pc = FINITE & !(FAULT = 1 & v.fc.valid) then
    n.available := (n.available + CREDIT_MOD - 1) % CREDIT_MOD;
  end;
  if v.pending then
    n.consumed := (v.consumed + 1) % CREDIT_MOD;
  end;
  n.pending := picked & pc = FINITE;
  n.fc.valid := fc_in;
  if fc_in then
    n.fc.limit := allocated;
    advertised := true;
  else
    undefine n.fc.limit;
  end;

  -- ==========================================================================
  -- Load stage A2: kill, commit or fail
  -- ==========================================================================

  fail := false;
  ClearItem(n.a2);
  if v.a2.valid then
    item := v.a2;
    k := item.ctx;
    x := item.slot;
    f := v.ctx[k].member;
    if !v.ctx[k].valid | v.ctx[k].loads = 0 then
      error "load arrives for a context without loads";
    end;
    n.ctx[k].loads := n.ctx[k].loads - 1;

    if item.generation = v.ctx[k].generation[item.cls] then
      if v.meta[x].func != f | v.meta[x].cls != item.cls then
        error "load of a slot from another queue";
      end;
      own := v.meta[x].arrival;

      -- Order check of an NP against the posted TLPs of its function
      blocked := false;
      if item.cls = NP then
        if item.older_p then
          blocked := true;
        elsif item.nonempty_p then
          if v.ctx[k].p_fail_valid then
            blocked := Before(v.ctx[k].p_fail, own);
          else
            blocked := !v.ctx[k].p_last_valid | !Before(own, v.ctx[k].p_last);
          end;
        end;
      end;
      refused := v.ctx[k].deficit < 1 | blocked;

      if !refused & v.buffer[item.cls].count < C then
        CheckCommit(f, item.cls, x);
        n.ctx[k].deficit := v.ctx[k].deficit - 1;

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
            | (v.e2.valid & v.e2.func = f & v.e2.cls = item.cls)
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
          b.entries[b.count].arrival := own;
          b.count := b.count + 1;
        end;

        if item.cls = P then
          n.ctx[k].p_last_valid := true;
          n.ctx[k].p_last := own;
          n.ctx[k].p_fail_valid := false;
          n.ctx[k].p_fail := 0;
        end;
      else
        n.ctx[k].generation[item.cls] := !v.ctx[k].generation[item.cls];
        if item.cls = P & !v.ctx[k].p_fail_valid then
          n.ctx[k].p_fail_valid := true;
          n.ctx[k].p_fail := own;
        end;
        if v.front.valid & v.front.ctx = k then
          fail := true;
          fail_cls := item.cls;
          fail_slot := x;
          fail_stop := refused;
        end;
      end;
    end;
  end;

  -- ==========================================================================
  -- Load stage A1: order inputs registered for A2
  -- ==========================================================================

  if v.a1.valid then
    item := v.a1;
    f := v.ctx[item.ctx].member;
    x := item.slot;
    own := v.meta[x].arrival;
    n.a2 := item;
    n.a2.older_p := false;
    n.a2.nonempty_p := v.nonempty[f][P];
    if item.cls = NP then
      for i := 0 to C - 1 do
        if i < v.buffer[P].count then
          if v.buffer[P].entries[i].member = f & Before(v.buffer[P].entries[i].arrival, own) then
            n.a2.older_p := true;
          end;
        end;
      end;
      if v.a2.valid & v.a2.ctx = item.ctx & v.a2.cls = P then
        if Before(v.meta[v.a2.slot].arrival, own) then
          n.a2.older_p := true;
        end;
      end;
    end;
    if v.e2.valid & v.e2.tail = x then
      n.a2.next_valid := true;
      n.a2.next := v.e2.slot;
    end;
  end;

  -- ==========================================================================
  -- Load stage L: successor of the loaded slot
  -- ==========================================================================

  ClearItem(n.a1);
  if v.l.valid then
    x := v.l.slot;
    n.a1 := v.l;
    n.a1.next_valid := v.has_next[x] | (v.e2.valid & v.e2.tail = x) | FAULT = 4;
    if v.e2.valid & v.e2.tail = x then
      n.a1.next := v.e2.slot;
    elsif v.prev_link.valid & v.prev_link.tail = x then
      n.a1.next := v.prev_link.slot;
    else
      n.a1.next := v.l.lt_data;
    end;
  end;

  -- ==========================================================================
  -- Load stage I: the front issues one load
  -- ==========================================================================

  ClearItem(n.l);
  load := false;
  for c: class_t do
    loadable[c] := false;
    has_next[c] := false;
  end;
  if v.front.valid then
    k := v.front.ctx;
    for c: class_t do
      alias wk: v.front.walk[c] do
        has_next[c] := wk.state = READY
                       | (wk.state = NEXT & v.l.valid & v.l.ctx = k & v.l.cls = c & v.l.slot = wk.slot & n.a1.next_valid);
        loadable[c] := has_next[c]
                       & !v.front.stop[c]
                       & (v.ctx[k].deficit > v.ctx[k].loads | v.front.activate)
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
          if n.a1.next_valid then
            n.front.walk[c].state := READY;
            n.front.walk[c].slot := n.a1.next;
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
        x := n.a1.next;
        more_after := true;
      end;
      n.l.valid := true;
      n.l.ctx := k;
      n.l.cls := lc;
      n.l.slot := x;
      n.l.generation := v.ctx[k].generation[lc];
      n.l.lt_data := v.lt[x];
      n.ctx[k].loads := n.ctx[k].loads + 1;
      if lc = P then
        n.ctx[k].p_issued := true;
      end;
      n.front.walk[lc].state := NEXT;
      n.front.walk[lc].slot := x;
      n.front.walk[lc].more := false;
    end;
  end;

  -- ==========================================================================
  -- Enqueue pipeline
  -- ==========================================================================

  -- E2: link write. Only the walk of the link's own queue follows it, since
  -- a walk of another queue may wait at the same slot from its earlier use.
  n.prev_link := v.e2;
  if v.e2.valid then
    n.lt[v.e2.tail] := v.e2.slot;
    n.has_next[v.e2.tail] := true;
    if v.front.valid & v.ctx[v.front.ctx].member = v.e2.func then
      for c: class_t do
        if c = v.e2.cls & v.front.walk[c].state = WAIT & v.front.walk[c].slot = v.e2.tail then
          n.front.walk[c].state := READY;
          n.front.walk[c].slot := v.e2.slot;
          n.front.walk[c].more := false;
        elsif c = v.e2.cls & v.front.walk[c].state = READY & v.front.walk[c].slot = v.e2.tail then
          n.front.walk[c].more := true;
        end;
      end;
    end;
  end;

  -- E1: old tail registered
  n.e2 := v.e1;

  -- A failed load of the front restarts its walk at the failed slot
  if fail then
    n.front.walk[fail_cls].state := READY;
    n.front.walk[fail_cls].slot := fail_slot;
    n.front.walk[fail_cls].more := true;
    if fail_stop then
      n.front.stop[fail_cls] := true;
    end;
  end;

  -- Quantum of a direct activation arrives
  if v.front.valid & v.front.activate then
    n.front.activate := false;
    n.ctx[v.front.ctx].deficit := Sat(n.ctx[v.front.ctx].deficit + QUANTUM);
  end;

  -- E0: tail table, non-empty and has-next bits
  undefine n.e1;
  n.e1.valid := false;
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
  -- DRR engine: turns, finalization, activation, appends
  -- ==========================================================================

  drr_used := false;
  e0_append := false;
  pop := false;

  -- Word of the list head for a pop
  if v.head_valid then
    popped := v.head_word;
  elsif v.head_read then
    popped := v.head_data;
    if v.drr_prev.valid & v.drr_prev.addr = v.list_head then
      popped := Merge(popped, v.drr_prev);
    end;
  end;
  pop := v.list_count > 0 & (v.head_valid | v.head_read) & FreeContext(v)
         & !(v.list_count = 1 & (enq | AnyAppend(v)));

  if v.front.valid then
    k := v.front.ctx;

    -- A waiting class keeps the turn while the pick empties its buffer
    waiting := exists c: class_t do
                 has_next[c] & !v.front.stop[c] & !Room(v, c)
                 & (v.draining[c] | InFlight(v, k, c))
               end;

    -- After a load, the loaded class counts only with more behind it
    after := exists c: class_t do
               (load & c = lc ? more_after : has_next[c])
               & !v.front.stop[c] & Room(v, c)
               & v.ctx[k].deficit > v.ctx[k].loads + 1
             end;
    stuck := !waiting & (!load | !after);

    if stuck & pop then
      n.ctx[k].done := true;
      n.front.valid := false;
    elsif stuck & v.list_count = 0
          & exists c: class_t do
              has_next[c] & Room(v, c) & (v.front.stop[c] | v.ctx[k].deficit <= v.ctx[k].loads)
            end then
      -- Renewal in place
      n.front.stop[P] := false;
      n.front.stop[NP] := false;
      n.ctx[k].deficit := Sat(n.ctx[k].deficit + QUANTUM);
    elsif stuck & !(exists c: class_t do has_next[c] end) then
      -- Idle
      n.ctx[k].done := true;
      n.front.valid := false;
      pop := false;
    else
      pop := false;
    end;

    -- A function alone on its PF starts its next turn while its deficit is low
    if n.front.valid & v.list_count = 0 & n.ctx[k].deficit = 0 then
      n.ctx[k].deficit := QUANTUM;
    end;
  end;

  -- Pop of the list head into a free context
  if pop then
    if v.list_count = 1 then
      popped.deficit := v.tail_word.deficit;
      popped.heads := v.tail_word.heads;
    end;
    pk := 0;
    while n.ctx[pk].valid do
      pk := pk + 1;
    end;
    NewContext(n.ctx[pk], v.list_head, Sat(popped.deficit + QUANTUM), popped.heads);
    n.front.valid := true;
    n.front.ctx := pk;
    n.front.activate := false;
    StartWalks(n.front, popped.heads, v.list_head, v.multiple);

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

  -- Finalization of done contexts whose loads have arrived. A resume or a
  -- re-append is made only in a cycle without an enqueue.
  resumed := false;
  for j: ctx_t do
    if n.ctx[j].valid & n.ctx[j].done & !n.ctx[j].append & n.ctx[j].loads = 0 then
      if !n.ctx[j].heads.valid[P] & !n.ctx[j].heads.valid[NP]
         & !(enq & ef = n.ctx[j].member) then
        n.active[n.ctx[j].member] := false;
        n.ctx[j].valid := false;
      elsif !n.front.valid & n.list_count = 0 & !enq & !resumed then
        resumed := true;
        n.ctx[j].done := false;
        n.ctx[j].deficit := Sat(n.ctx[j].deficit + QUANTUM);
        n.front.valid := true;
        n.front.ctx := j;
        n.front.activate := false;
        StartWalks(n.front, n.ctx[j].heads, n.ctx[j].member, n.multiple);
      else
        n.ctx[j].append := true;
      end;
    end;
  end;

  -- Activation of an inactive function
  direct := false;
  if activate then
    n.active[ef] := true;
    direct := !n.front.valid & n.list_count = 0 & FreeContext(n) & !AnyAppend(v);
    for c: class_t do
      w.heads.valid[c] := c = ec;
      w.heads.slot[c] := c = ec ? es : 0;
    end;
    w.deficit := 0;
    w.link := 0;
    if direct then
      pk := 0;
      while n.ctx[pk].valid do
        pk := pk + 1;
      end;
      NewContext(n.ctx[pk], ef, 0, w.heads);
      n.front.valid := true;
      n.front.ctx := pk;
      n.front.activate := true;
      for c: class_t do
        n.front.stop[c] := false;
        n.front.walk[c].state := NONE;
        n.front.walk[c].slot := 0;
        n.front.walk[c].more := false;
      end;

      -- With no load of an engine in E0, the activation loads S itself
      if load then
        n.front.walk[ec].state := READY;
        n.front.walk[ec].slot := es;
      else
        n.front.walk[ec].state := NEXT;
        n.front.walk[ec].slot := es;
        n.l.valid := true;
        n.l.ctx := pk;
        n.l.cls := ec;
        n.l.slot := es;
        n.l.generation := false;
        n.l.lt_data := v.lt[es];
        n.ctx[pk].loads := 1;
        n.ctx[pk].p_issued := ec = P;
      end;
    else
      -- Append of the new function with deficit 0 and its single head
      e0_append := true;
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
      drr_used := true;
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

  -- Re-append of a finalized context, in a cycle without an enqueue
  if !enq & !drr_used & !e0_append then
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

  -- Credit counts are kept relative to the consumed count, since the gate
  -- uses only their differences
  if n.consumed != 0 then
    allocated := (allocated + CREDIT_MOD - n.consumed) % CREDIT_MOD;
    if n.fc.valid then
      n.fc.limit := (n.fc.limit + CREDIT_MOD - n.consumed) % CREDIT_MOD;
    end;
    n.consumed := 0;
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
  for i := 1 to 3 do
    d.returned[i].valid := false;
  end;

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
  d.a1.valid := false;
  d.a2.valid := false;

  for c: class_t do
    d.buffer[c].count := 0;
    d.draining[c] := false;
    for i := 1 to 4 do
      d.picks[c][i] := false;
    end;
  end;
  d.last_pick := NP;
  d.fc.valid := false;
  d.seen := false;
  d.available := 0;
  d.consumed := 0;
  d.pending := false;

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
    & (fc_in -> (!advertised | allocated != (d.fc.valid ? d.fc.limit : (d.available + d.consumed + (d.pending ? 1 : 0)) % CREDIT_MOD)))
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
  !LIVE_CHECKS | frozen | forall s: slot_t do owner[s] = FREE end;

liveness "with one class frozen, every TLP that need not wait on it leaves"
  !LIVE_CHECKS | !frozen
  | forall s: slot_t do
      owner[s] = FREE | owner[s] = RETURNING
      | written[s].cls = FINITE
      | (FINITE = P & written[s].cls = NP
         & exists t: slot_t do
             (owner[t] = QUEUED | owner[t] = BUFFERED) & before[t][s]
             & written[t].func = written[s].func & written[t].cls = P
           end)
    end;
