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

  -- Counter steps per quarter of the arrival range, which the aging test
  -- reads from the top two bits
  QUARTER:     ARRIVAL_MOD / 4;

  -- At most this many TLPs enter after reset. The liveness properties are
  -- checked at a smaller count than the safety properties, because their
  -- proof takes about five times as long as the search.
  ENQUEUES:    5;
  LIVE_CHECKS: false;

  -- With OTHERS_POSTED the functions other than 0 send P TLPs only, which
  -- keeps the run with four slots inside the time limit
  OTHERS_POSTED: false;

  -- Class codes
  P:           0;
  NP:          1;

  -- The class with finite credits. The other class is in infinite mode.
  -- With FREEZE the controller may stop returning its credits for good.
  FINITE:      P;
  FREEZE:      true;

  -- With STALL the egress may take no TLP in a cycle, so that loads can
  -- fail for room after their turn has ended and the engine is rewound
  STALL:       false;

  -- With ANY_ORDER the front may load an NP ahead of a loadable P and
  -- ahead of the function's P TLPs in flight, so that the order check at A2
  -- is checked without the help of the load order.
  ANY_ORDER:   false;

  -- run.sh sets FAULT to a nonzero value to inject one known fault and show
  -- that a check catches it. The checked model has FAULT = 0.
  FAULT:       0;

type
  func_t:    0..FUNCS-1;
  class_t:   0..1;
  slot_t:    0..SLOTS-1;
  ctx_t:     0..CONTEXTS-1;
  arrival_t: 0..ARRIVAL_MOD-1;
  phase_t:   0..QUARTER-1;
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
    order:   boolean;
  end;

  walker_t: record
    state: walk_t;
    slot:  slot_t;
  end;

  context_t: record
    valid:        boolean;
    member:       func_t;
    deficit:      deficit_t;
    heads:        heads_t;
    generation:   array [class_t] of boolean;
    loads:        0..3;
    done:         boolean;
    suspended:    boolean;
    append:       boolean;
    order_wait:   boolean;
    p_loaded:     boolean;
    p_last_valid: boolean;
    p_last:       arrival_t;
    p_fail_valid: boolean;
    p_fail:       arrival_t;
    p_head_valid: boolean;
    p_head:       arrival_t;
  end;

  front_t: record
    valid:    boolean;
    ctx:      ctx_t;
    walk:     array [class_t] of walker_t;
    stop:     array [class_t] of boolean;
    activate: boolean;
    order_probe: boolean;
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
    slot_aged:  boolean;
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
    aged:    boolean;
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
    has_next:    array [slot_t] of boolean;
    e1:          link_write_t;
    e2:          link_write_t;
    prev_link:   link_write_t;

    -- DRR engine. The arrival counter itself is not kept (section on
    -- reductions below), only its place within a quarter of the range.
    phase:       phase_t;
    block_start: boolean;
    slot_old:    array [slot_t] of boolean;
    slot_aged:   array [slot_t] of boolean;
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
    second_valid:  boolean;
    second_read:   boolean;
    second_member: func_t;
    second_data:   word_t;
    second_word:   word_t;
    ctx:         array [ctx_t] of context_t;
    front:       front_t;

    -- Turn order of the contexts: ended[k][j] is set when context j ended
    -- its turn before context k
    ended:       array [ctx_t] of array [ctx_t] of boolean;

    -- Rewind of the next cycle
    rewind:      boolean;
    rewind_ctx:  ctx_t;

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

-- older(a, b) of the design, with the top bit of the difference
function Before(a: arrival_t; b: arrival_t): boolean;
begin
  return (a + ARRIVAL_MOD - b) % ARRIVAL_MOD >= ARRIVAL_MOD / 2;
end;

-- aged(counter, number) of the design. The number r is kept relative to the
-- counter, whose place in its quarter is the phase, so the top two bits of
-- counter - number are 2 or 3 exactly when phase + r falls in the middle two
-- quarters of the range.
function Aged(v: design_t; r: arrival_t): boolean;
var x: 0..ARRIVAL_MOD-1;
begin
  x := (v.phase + r) % ARRIVAL_MOD;
  return x >= QUARTER & x < 3 * QUARTER;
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

function InFlightClass(v: design_t; c: class_t): boolean;
begin
  return (v.l.valid & v.l.cls = c) | (v.a1.valid & v.a1.cls = c) | (v.a2.valid & v.a2.cls = c);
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

-- A buffer that is not full, or whose head passed the credit check, is
-- expected to be picked in each of the next three cycles
function Room(v: design_t; c: class_t): boolean;
var picks: 0..4;
begin
  picks := RecentPicks(v, c);
  if (v.buffer[c].count < C | v.draining[c]) & picks < 3 then
    picks := 3;
  end;
  return Outstanding(v, c) < C + picks;
end;

-- Loads of context k in flight that a fail has killed
function Dead(v: design_t; k: ctx_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if v.l.valid & v.l.ctx = k & v.l.generation != v.ctx[k].generation[v.l.cls] then
    n := n + 1;
  end;
  if v.a1.valid & v.a1.ctx = k & v.a1.generation != v.ctx[k].generation[v.a1.cls] then
    n := n + 1;
  end;
  if v.a2.valid & v.a2.ctx = k & v.a2.generation != v.ctx[k].generation[v.a2.cls] then
    n := n + 1;
  end;
  return n;
end;

-- Context j has ended its turn and is not suspended
function Ended(v: design_t; j: ctx_t): boolean;
begin
  return v.ctx[j].valid & v.ctx[j].done & !v.ctx[j].suspended;
end;

-- A buffer that is full behind a head that did not pass the credit check in
-- the previous cycle takes nothing
function Shut(v: design_t; c: class_t): boolean;
begin
  return v.buffer[c].count = C & !v.draining[c];
end;

function CanTake(v: design_t; h: heads_t): boolean;
begin
  return exists c: class_t do h.valid[c] & !Shut(v, c) end;
end;

-- Function g is on the list and not its tail, so its DRR word is current.
-- The list is followed from its head through the link fields.
function Body(v: design_t; g: func_t): boolean;
var m: func_t;
begin
  if v.list_count < 2 then
    return false;
  end;
  m := v.list_head;
  for i := 1 to FUNCS - 1 do
    if i < v.list_count then
      if m = g then
        return true;
      end;
      m := v.drr[m].link;
    end;
  end;
  return false;
end;

-- Context k is alone on its PF: no listed function and no other context can
-- take a TLP. The list members are the tail word and the DRR words of the
-- others.
function Solo(v: design_t; k: ctx_t): boolean;
begin
  if v.list_count >= 1 & CanTake(v, v.tail_word.heads) then
    return false;
  end;
  if exists g: func_t do Body(v, g) & CanTake(v, v.drr[g].heads) end then
    return false;
  end;
  return forall j: ctx_t do j = k | !v.ctx[j].valid | !CanTake(v, v.ctx[j].heads) end;
end;

-- A P of context k in flight, or one of its function in a draining P buffer
function PostedOwn(v: design_t; k: ctx_t): boolean;
begin
  if (v.l.valid & v.l.ctx = k & v.l.cls = P)
     | (v.a1.valid & v.a1.ctx = k & v.a1.cls = P)
     | (v.a2.valid & v.a2.ctx = k & v.a2.cls = P) then
    return true;
  end;
  return v.draining[P]
         & exists i: 0..C-1 do i < v.buffer[P].count & v.buffer[P].entries[i].member = v.ctx[k].member end;
end;

-- A P of the list head in a draining P buffer
function PostedNext(v: design_t): boolean;
begin
  return v.draining[P]
         & exists i: 0..C-1 do i < v.buffer[P].count & v.buffer[P].entries[i].member = v.list_head end;
end;

function Zero(): word_t;
var w: word_t;
begin
  w.deficit := 0;
  w.link := 0;
  w.order := false;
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
    r.order := x.word.order;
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
procedure StartWalks(var fr: front_t; h: heads_t);
begin
  fr.order_probe := false;
  for c: class_t do
    fr.stop[c] := false;
    undefine fr.walk[c];
    if h.valid[c] then
      fr.walk[c].state := READY;
      fr.walk[c].slot := h.slot[c];
    else
      fr.walk[c].state := NONE;
    end;
  end;
end;

procedure NewContext(var x: context_t; f: func_t; deficit: deficit_t; h: heads_t);
begin
  undefine x;
  x.valid := true;
  x.member := f;
  x.deficit := deficit;
  x.heads := h;
  x.generation[P] := false;
  x.generation[NP] := false;
  x.loads := 0;
  x.done := false;
  x.suspended := false;
  x.append := false;
  x.order_wait := false;
  x.p_loaded := false;
  x.p_last_valid := false;
  x.p_fail_valid := false;
  x.p_head_valid := false;
end;

-- Inputs: an enqueue (es < SLOTS), a credit update, with ANY_ORDER the
-- class order of the front, and with STALL a cycle without egress_ready
-- (always high otherwise). The next state n is computed from the state v at
-- the start of the cycle, in the order in which the scheduler applies its
-- updates.
procedure Cycle(es: 0..SLOTS; ef: func_t; ec: class_t; fc_in: boolean; np_first: boolean; stall: boolean);
var
  v:               design_t;
  n:               design_t;
  enq:             boolean;
  eligible:        array [class_t] of boolean;
  picked:          boolean;
  pc:              class_t;
  e:               entry_t;
  item:            item_t;
  k:               ctx_t;
  x:               slot_t;
  f:               func_t;
  own:             arrival_t;
  own_aged:        boolean;
  blocked:         boolean;
  deficit_ok:      boolean;
  refused:         boolean;
  next_valid:      boolean;
  next:            slot_t;
  fail:            boolean;
  fail_cls:        class_t;
  fail_slot:       slot_t;
  fail_stop:       boolean;
  lt_next_valid:   boolean;
  lt_next:         slot_t;
  have:            array [class_t] of boolean;
  room:            array [class_t] of boolean;
  probe:           array [class_t] of boolean;
  loadable:        array [class_t] of boolean;
  waiting:         array [class_t] of boolean;
  deficit_left:    boolean;
  posted_own:      boolean;
  alone:           boolean;
  request:         boolean;
  stuck:           boolean;
  lc:              class_t;
  fk:              ctx_t;
  free_exists:     boolean;
  ak:              ctx_t;
  append_exists:   boolean;
  next_heads:      heads_t;
  nc:              class_t;
  next_ready:      boolean;
  pop_ready:       boolean;
  pop:             boolean;
  renew:           boolean;
  idle:            boolean;
  enq_empty:       boolean;
  activate:        boolean;
  headset:         boolean;
  in_ctx:          boolean;
  in_tail:         boolean;
  headset_write:   boolean;
  append_write:    boolean;
  direct:          boolean;
  load_direct:     boolean;
  resume:          boolean;
  reappend_now:    boolean;
  finalize:        array [ctx_t] of boolean;
  finalize_empty:  array [ctx_t] of boolean;
  popped:          word_t;
  w:               word_t;
  body:            array [func_t] of boolean;
  room_fail:       boolean;
  rf_ctx:          ctx_t;
  rf_cls:          class_t;
  np_held:         boolean;
  lone:            boolean;
  wake:            boolean;
  sk:              ctx_t;
  suspended_exists: boolean;
  suspend_now:     array [ctx_t] of boolean;
  second_at_hand:  boolean;
  next_order:      boolean;
  fc_old:          ctx_t;
  written_now:     boolean;
begin
  v := d;
  n := d;
  enq := es < SLOTS;
  written_now := false;
  second_at_hand := d.second_valid | d.second_read;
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
    if !picked & !stall & eligible[(v.last_pick + i) % 2] then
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

  -- The aged mark of a P buffer entry is set once its number ages and stays
  -- set while the entry waits. FAULT 7 is the design before the aged marks,
  -- which kept no age for a waiting P number.
  if FAULT != 7 then
    for i := 0 to C - 1 do
      if i < n.buffer[P].count then
        if Aged(v, n.buffer[P].entries[i].arrival) then
          n.buffer[P].entries[i].aged := true;
        end;
      end;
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
  -- E0 lookups and the last P commit's number
  -- ==========================================================================

  enq_empty := enq & !v.nonempty[ef][ec];
  activate := enq_empty & !v.active[ef];
  headset := enq_empty & v.active[ef];

  -- p_last is dropped once the counter has passed it by a quarter to half of
  -- the range, and the P probe is armed again. FAULT 6 keeps the rule of the
  -- design before this change, in which p_last never aged.
  for j: ctx_t do
    if v.ctx[j].valid & v.ctx[j].p_last_valid & FAULT != 6 then
      if Aged(v, v.ctx[j].p_last) then
        n.ctx[j].p_last_valid := false;
        undefine n.ctx[j].p_last;
        n.ctx[j].p_loaded := false;
      end;
    end;
  end;

  -- An aged P head is dropped and then counts as older, without a probe
  for j: ctx_t do
    if v.ctx[j].valid & FAULT != 7 then
      if v.ctx[j].p_fail_valid & Aged(v, v.ctx[j].p_fail) then
        n.ctx[j].p_fail_valid := false;
        undefine n.ctx[j].p_fail;
      end;
      if v.ctx[j].p_head_valid & Aged(v, v.ctx[j].p_head) then
        n.ctx[j].p_head_valid := false;
        undefine n.ctx[j].p_head;
      end;
    end;
  end;

  -- ==========================================================================
  -- Load stage A2: kill, commit or fail
  -- ==========================================================================

  fail := false;
  room_fail := false;
  ClearItem(n.a2);
  if v.a2.valid & !v.rewind then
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
      own_aged := FAULT != 7 & (item.slot_aged | Aged(v, own));

      -- Order check of an NP against the posted TLPs of its function. The
      -- first valid of p_fail and p_head is the P head; without either, the
      -- P head may be older unless p_last is newer than the NP.
      blocked := false;
      if item.cls = NP then
        if item.older_p then
          blocked := true;
        elsif item.nonempty_p then
          if v.ctx[k].p_fail_valid then
            blocked := Before(v.ctx[k].p_fail, own);
          elsif v.ctx[k].p_head_valid then
            blocked := Before(v.ctx[k].p_head, own);
          else
            blocked := !v.ctx[k].p_last_valid | !Before(own, v.ctx[k].p_last);
          end;
        end;
      end;
      deficit_ok := v.ctx[k].deficit >= 1 | Solo(v, k);
      refused := !deficit_ok | blocked;

      if !refused & v.buffer[item.cls].count < C then
        CheckCommit(f, item.cls, x);
        n.ctx[k].deficit := v.ctx[k].deficit >= 1 ? v.ctx[k].deficit - 1 : 0;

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
        else
          n.ctx[k].heads.slot[item.cls] := 0;
          n.nonempty[f][item.cls] := false;
        end;

        -- Written behind the entries that the pick of this cycle leaves
        alias b: n.buffer[item.cls] do
          b.entries[b.count].slot := x;
          b.entries[b.count].member := f;
          b.entries[b.count].arrival := own;
          b.entries[b.count].aged := own_aged;
          b.count := b.count + 1;
        end;

        -- A P that commits already aged leaves p_last invalid
        if item.cls = P then
          n.ctx[k].p_last_valid := !own_aged;
          n.ctx[k].p_last := own;
          n.ctx[k].p_fail_valid := false;
          undefine n.ctx[k].p_fail;
          n.ctx[k].p_head_valid := false;
          undefine n.ctx[k].p_head;
        end;
      else
        n.ctx[k].generation[item.cls] := !v.ctx[k].generation[item.cls];
        if blocked then
          n.ctx[k].order_wait := true;
        end;
        if !refused then
          room_fail := true;
          rf_ctx := k;
          rf_cls := item.cls;
        end;
        if item.cls = P & !v.ctx[k].p_fail_valid & !own_aged then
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
    n.a2.slot_aged := v.slot_aged[x];
    if item.cls = NP then
      n.a2.older_p := false;
      n.a2.nonempty_p := v.nonempty[f][P];
      for i := 0 to C - 1 do
        if i < v.buffer[P].count then
          if v.buffer[P].entries[i].member = f
             & (v.buffer[P].entries[i].aged | Before(v.buffer[P].entries[i].arrival, own)) then
            n.a2.older_p := true;
          end;
        end;
      end;
      if v.a2.valid & v.a2.ctx = item.ctx & v.a2.cls = P then
        if (FAULT != 7 & (v.a2.slot_aged | Aged(v, v.meta[v.a2.slot].arrival)))
           | Before(v.meta[v.a2.slot].arrival, own) then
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
  lt_next_valid := false;
  if v.l.valid then
    x := v.l.slot;
    n.a1 := v.l;
    undefine n.a1.lt_data;
    n.a1.next_valid := v.has_next[x] | (v.e2.valid & v.e2.tail = x) | FAULT = 4;
    if !n.a1.next_valid then
      undefine n.a1.next;
    elsif v.e2.valid & v.e2.tail = x then
      n.a1.next := v.e2.slot;
    elsif v.prev_link.valid & v.prev_link.tail = x then
      n.a1.next := v.prev_link.slot;
    else
      n.a1.next := v.l.lt_data;
    end;
    lt_next_valid := n.a1.next_valid;
    if lt_next_valid then
      lt_next := n.a1.next;
    end;
  end;

  -- ==========================================================================
  -- Engine decisions, all from the state at the start of the cycle
  -- ==========================================================================

  -- Lowest free context. The finalized context whose turn ended first
  -- among the ended ones is the one appended, and the suspended context
  -- whose turn ended first takes the front again first.
  free_exists := false;
  append_exists := false;
  suspended_exists := false;
  for j: ctx_t do
    if !v.ctx[j].valid & !free_exists then
      free_exists := true;
      fk := j;
    end;
    if v.ctx[j].valid & v.ctx[j].append & !append_exists
       & !exists i: ctx_t do i != j & Ended(v, i) & v.ended[j][i] end then
      append_exists := true;
      ak := j;
    end;
    if v.ctx[j].valid & v.ctx[j].suspended & !suspended_exists
       & !exists i: ctx_t do i != j & v.ctx[i].valid & v.ctx[i].suspended & v.ended[j][i] end then
      suspended_exists := true;
      sk := j;
    end;
  end;

  -- Front: loadable and waiting classes
  request := false;
  stuck := false;
  alone := false;
  for c: class_t do
    room[c] := Room(v, c);
    have[c] := false;
    probe[c] := false;
    loadable[c] := false;
    waiting[c] := false;
  end;
  np_held := false;
  if v.front.valid then
    k := v.front.ctx;
    alone := Solo(v, k);
    deficit_left := v.ctx[k].deficit > v.ctx[k].loads - Dead(v, k) | v.front.activate | alone;
    posted_own := PostedOwn(v, k) & !ANY_ORDER;
    for c: class_t do
      alias wk: v.front.walk[c] do
        if wk.state = NEXT & !(v.l.valid & v.l.ctx = k & v.l.cls = c & v.l.slot = wk.slot) then
          error "walk in NEXT without its load in L";
        end;
        have[c] := wk.state = READY | (wk.state = NEXT & lt_next_valid);
        probe[c] := c = P & !v.ctx[k].p_loaded;
        loadable[c] := have[c] & !v.front.stop[c] & (room[c] | probe[c]) & deficit_left
                       & (c = P | !posted_own | v.front.order_probe) & !v.rewind;
        waiting[c] := have[c] & !v.front.stop[c] & !room[c] & deficit_left
                      & (v.draining[c] | InFlightClass(v, c));
      end;
    end;
    np_held := have[NP] & !v.front.stop[NP] & room[NP] & deficit_left & posted_own & !v.front.order_probe;
    request := loadable[P] | loadable[NP];
    stuck := !request & !waiting[P] & !waiting[NP];
    if np_first & loadable[NP] then
      lc := NP;
    elsif loadable[P] & probe[P] then
      lc := P;
    elsif loadable[NP] & v.front.order_probe then
      lc := NP;
    else
      lc := loadable[P] ? P : NP;
    end;
  end;

  -- Pop and load: the list head's first load from the word in flops
  next_ready := false;
  if v.list_count > 0 & v.head_valid & free_exists & !request & !suspended_exists & !v.rewind
     & !(v.front.valid & (waiting[P] | waiting[NP])) then
    if v.list_count = 1 then
      next_heads := v.tail_word.heads;
      next_order := v.tail_word.order;
    else
      next_heads := v.head_word.heads;
      next_order := v.head_word.order;
    end;
    nc := next_heads.valid[P] ? P : NP;
    if !next_heads.valid[nc] then
      error "a listed function has no queued TLP";
    end;
    next_ready := nc = P | (room[NP] & (!PostedNext(v) | next_order));
  end;

  -- Turn of the front
  pop_ready := v.list_count > 0 & (v.head_valid | v.head_read) & free_exists
               & !suspended_exists & !v.rewind;
  wake := (!v.front.valid | stuck) & suspended_exists & !v.rewind;
  pop := (!v.front.valid | stuck) & pop_ready;
  renew := v.front.valid & stuck & !pop & !wake & !v.rewind & alone
           & exists c: class_t do have[c] & (room[c] | probe[c]) end;
  idle := v.front.valid & stuck & !pop & !wake & !v.rewind & !renew & !have[P] & !have[NP];
  lone := v.front.valid & alone & !stuck & !v.rewind & v.ctx[v.front.ctx].deficit = 0
          & !(v.a2.valid & v.a2.ctx = v.front.ctx);
  if next_ready & !pop then
    error "pop and load without a pop";
  end;

  -- Activation, resume and appends
  direct := activate & !v.front.valid & v.list_count = 0 & free_exists & !suspended_exists & !v.rewind;
  load_direct := direct & !request & !next_ready;
  resume := append_exists & !v.front.valid & v.list_count = 0 & !activate & !suspended_exists & !v.rewind;
  in_ctx := exists j: ctx_t do v.ctx[j].valid & v.ctx[j].member = ef end;
  in_tail := !in_ctx & v.list_count > 0 & v.list_tail = ef;
  headset_write := headset & !in_ctx & !in_tail;
  append_write := activate & !direct & v.list_count > 0;
  reappend_now := append_exists & !resume & !activate
                  & (v.list_count = 0 | !(headset_write | append_write));

  -- Finalization of done contexts whose loads have all arrived
  for j: ctx_t do
    suspend_now[j] := v.rewind & v.ctx[j].valid & !v.ctx[j].append & j != v.rewind_ctx
                      & ((v.front.valid & v.front.ctx = j) | (v.ctx[j].done & v.ended[j][v.rewind_ctx]));
  end;
  for j: ctx_t do
    finalize[j] := v.ctx[j].valid & v.ctx[j].done & !v.ctx[j].append & v.ctx[j].loads = 0
                   & !v.ctx[j].suspended & !suspend_now[j] & !(v.rewind & j = v.rewind_ctx);
    finalize_empty[j] := finalize[j] & !v.ctx[j].heads.valid[P] & !v.ctx[j].heads.valid[NP]
                         & !(enq & ef = v.ctx[j].member);
  end;

  -- ==========================================================================
  -- Front walks, held copies and the load of this cycle
  -- ==========================================================================

  -- Walks in NEXT follow the successor of their load
  if v.front.valid then
    for c: class_t do
      if v.front.walk[c].state = NEXT then
        if lt_next_valid then
          n.front.walk[c].state := READY;
          n.front.walk[c].slot := lt_next;
        else
          n.front.walk[c].state := WAIT;
        end;
      end;
    end;
  end;

  -- E2 link write behind a waiting walk. Only the walk of the link's own
  -- queue follows it, since a walk of another queue may wait at the same
  -- slot from its earlier use.
  if v.e2.valid & v.front.valid then
    if v.ctx[v.front.ctx].member = v.e2.func & v.front.walk[v.e2.cls].state = WAIT
       & v.front.walk[v.e2.cls].slot = v.e2.tail then
      n.front.walk[v.e2.cls].state := READY;
      n.front.walk[v.e2.cls].slot := v.e2.slot;
    end;
  end;

  -- Head word: data of a read presented in the previous cycle, merged with
  -- the write of that cycle. The writes of this cycle follow below.
  if !pop & v.head_read then
    n.head_read := false;
    n.head_valid := true;
    n.head_word := v.head_data;
    if v.drr_prev.valid & v.drr_prev.addr = v.list_head then
      n.head_word := Merge(n.head_word, v.drr_prev);
    end;
  end;

  -- Second word: data of the read of the list's second member
  if !pop & v.second_read then
    n.second_read := false;
    n.second_valid := true;
    n.second_word := v.second_data;
    if v.drr_prev.valid & v.drr_prev.addr = v.second_member then
      n.second_word := Merge(n.second_word, v.drr_prev);
    end;
  end;

  -- Head set of an active function into the place that holds its state
  if headset then
    for j: ctx_t do
      if v.ctx[j].valid & v.ctx[j].member = ef then
        n.ctx[j].heads.valid[ec] := true;
        n.ctx[j].heads.slot[ec] := es;
        if ec = P then
          n.ctx[j].p_head_valid := true;
          n.ctx[j].p_head := 0;
        end;
        if v.front.valid & v.front.ctx = j
           & (v.front.walk[ec].state = NONE | v.front.walk[ec].state = WAIT) then
          n.front.walk[ec].state := READY;
          n.front.walk[ec].slot := es;
        end;
      end;
    end;
    if in_tail then
      n.tail_word.heads.valid[ec] := true;
      n.tail_word.heads.slot[ec] := es;
    end;
    if headset_write then
      n.drr_prev.valid := true;
      n.drr_prev.addr := ef;
      n.drr_prev.whole := false;
      n.drr_prev.cls := ec;
      n.drr_prev.word := v.drr[ef];
      n.drr_prev.word.heads.valid[ec] := true;
      n.drr_prev.word.heads.slot[ec] := es;
      if n.head_valid & v.list_head = ef then
        n.head_word.heads.valid[ec] := true;
        n.head_word.heads.slot[ec] := es;
      end;
      if n.second_valid & v.second_member = ef then
        n.second_word.heads.valid[ec] := true;
        n.second_word.heads.slot[ec] := es;
      end;
    end;
  end;

  -- Load start: the front's own load, else the pop and load, else the slot
  -- of a direct activation
  ClearItem(n.l);
  if request then
    k := v.front.ctx;
    if v.front.walk[lc].state = READY then
      x := v.front.walk[lc].slot;
    else
      x := lt_next;
    end;
    n.l.valid := true;
    n.l.ctx := k;
    n.l.cls := lc;
    n.l.slot := x;
    n.l.generation := v.ctx[k].generation[lc];
    n.l.lt_data := v.lt[x];
    n.ctx[k].loads := n.ctx[k].loads + 1;
    if lc = P then
      n.ctx[k].p_loaded := true;
    else
      n.front.order_probe := false;
    end;
    n.front.walk[lc].state := NEXT;
    n.front.walk[lc].slot := x;
  elsif next_ready then
    n.l.valid := true;
    n.l.ctx := fk;
    n.l.cls := nc;
    n.l.slot := next_heads.slot[nc];
    n.l.generation := false;
    n.l.lt_data := v.lt[next_heads.slot[nc]];
  elsif load_direct then
    n.l.valid := true;
    n.l.ctx := fk;
    n.l.cls := ec;
    n.l.slot := es;
    n.l.generation := false;
    n.l.lt_data := v.lt[es];
  end;

  -- Quantum of a direct activation arrives
  if v.front.valid & v.front.activate then
    n.front.activate := false;
    n.ctx[v.front.ctx].deficit := Sat(v.ctx[v.front.ctx].deficit + QUANTUM);
  end;

  -- A failed load of the front restarts its walk at the failed slot. The
  -- stop flag is set by a refusal and cleared by a fail for room.
  if fail then
    n.front.walk[fail_cls].state := READY;
    n.front.walk[fail_cls].slot := fail_slot;
    n.front.stop[fail_cls] := fail_stop;
  end;

  -- An NP class that only a P of the function holds back is loaded first in
  -- the function's next turn
  if np_held then
    n.ctx[v.front.ctx].order_wait := true;
  end;

  -- Renewal in place of a function alone on its PF, and a new turn in place
  -- of a lone front whose deficit is used up
  if renew then
    n.front.stop[P] := false;
    n.front.stop[NP] := false;
  end;
  if renew | lone then
    n.front.order_probe := n.front.order_probe | n.ctx[v.front.ctx].order_wait;
    n.ctx[v.front.ctx].order_wait := false;
  end;
  if lone then
    n.ctx[v.front.ctx].deficit := QUANTUM;
  end;

  -- ==========================================================================
  -- Enqueue pipeline
  -- ==========================================================================

  -- E2: link write
  n.prev_link := v.e2;
  if v.e2.valid then
    n.lt[v.e2.tail] := v.e2.slot;
    n.has_next[v.e2.tail] := true;
  end;

  -- E1: old tail registered
  n.e2 := v.e1;

  -- Slot age marks. Old is set at the first block start after the enqueue
  -- and aged at the second, one cycle behind the counter, and the enqueue
  -- of the slot clears both. FAULT 8 leaves them out, so a P that waits in
  -- its queue is aged only while aged(counter, number) holds.
  for s: slot_t do
    if enq & s = es then
      n.slot_old[s] := false;
      n.slot_aged[s] := false;
    elsif v.block_start & FAULT != 7 & FAULT != 8 then
      n.slot_old[s] := true;
      n.slot_aged[s] := v.slot_aged[s] | v.slot_old[s];
    end;
  end;
  n.block_start := enq & v.phase = QUARTER - 1;

  -- E0: tail table, non-empty and has-next bits
  undefine n.e1;
  n.e1.valid := false;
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
    if !enq_empty then
      n.e1.valid := true;
      n.e1.func := ef;
      n.e1.cls := ec;
      n.e1.slot := es;
      n.e1.tail := v.tt[ef][ec];
    end;
  end;

  -- ==========================================================================
  -- DRR engine: finalization, turns, activation, appends
  -- ==========================================================================

  -- An empty function is dropped, any other waits for an append or resume
  for j: ctx_t do
    if finalize_empty[j] then
      n.active[v.ctx[j].member] := false;
      n.ctx[j].valid := false;
    elsif finalize[j] then
      n.ctx[j].append := true;
    end;
  end;

  -- End of the old front's turn, after the turns that ended before
  if (pop | idle | wake) & v.front.valid then
    fc_old := v.front.ctx;
    n.ctx[fc_old].done := true;
    n.front.valid := false;
    for j: ctx_t do
      if j != fc_old then
        n.ended[fc_old][j] := v.ctx[j].valid & v.ctx[j].done;
        n.ended[j][fc_old] := false;
      end;
    end;
  end;

  -- Pop of the list head into a free context, with the head set of the cycle
  if pop then
    if v.head_valid then
      popped := v.head_word;
    else
      popped := v.head_data;
      if v.drr_prev.valid & v.drr_prev.addr = v.list_head then
        popped := Merge(popped, v.drr_prev);
      end;
    end;
    if v.list_count = 1 then
      popped.deficit := v.tail_word.deficit;
      popped.heads := v.tail_word.heads;
      popped.order := v.tail_word.order;
    end;
    if headset & ef = v.list_head then
      popped.heads.valid[ec] := true;
      popped.heads.slot[ec] := es;
    end;
    NewContext(n.ctx[fk], v.list_head, Sat(popped.deficit + QUANTUM), popped.heads);
    undefine n.front;
    n.front.valid := true;
    n.front.ctx := fk;
    n.front.activate := false;
    StartWalks(n.front, popped.heads);
    n.front.order_probe := popped.order;

    -- The second word becomes the head word and the member after it is
    -- read, or else the new head is read
    n.list_count := n.list_count - 1;
    n.head_valid := false;
    n.head_read := false;
    n.second_valid := false;
    n.second_read := false;
    if v.list_count >= 2 then
      n.list_head := popped.link;
      if second_at_hand then
        if v.second_valid then
          n.head_word := n.second_word;
        else
          n.head_word := v.second_data;
          if v.drr_prev.valid & v.drr_prev.addr = v.second_member then
            n.head_word := Merge(n.head_word, v.drr_prev);
          end;
          if n.drr_prev.valid & n.drr_prev.addr = v.second_member then
            n.head_word := Merge(n.head_word, n.drr_prev);
          end;
        end;
        n.head_valid := true;
        if v.list_count >= 3 then
          n.second_read := true;
          n.second_member := n.head_word.link;
          n.second_data := v.drr[n.head_word.link];
        end;
      else
        n.head_read := true;
        n.head_data := v.drr[popped.link];
      end;
    end;

    -- Its first load in the cycle of the pop
    if next_ready then
      n.ctx[fk].loads := 1;
      n.ctx[fk].p_loaded := nc = P;
      n.front.walk[nc].state := NEXT;
      if nc = NP then
        n.front.order_probe := false;
      end;
    end;
  end;

  -- A suspended function takes the front again, its turn in progress
  if wake then
    n.ctx[sk].suspended := false;
    n.ctx[sk].done := false;
    undefine n.front;
    n.front.valid := true;
    n.front.ctx := sk;
    n.front.activate := false;
    StartWalks(n.front, n.ctx[sk].heads);
  end;

  -- Activation of an inactive function
  if activate then
    n.active[ef] := true;
    for c: class_t do
      w.heads.valid[c] := c = ec;
      w.heads.slot[c] := c = ec ? es : 0;
    end;
    w.deficit := 0;
    w.link := 0;
    w.order := false;
  end;

  -- Straight into the idle front, whose quantum is read in E0 and arrives
  -- in the next cycle
  if direct then
    NewContext(n.ctx[fk], ef, 0, w.heads);
    if ec = P then
      n.ctx[fk].p_head_valid := true;
      n.ctx[fk].p_head := 0;
    end;
    undefine n.front;
    n.front.valid := true;
    n.front.ctx := fk;
    n.front.activate := true;
    StartWalks(n.front, w.heads);
    if load_direct then
      n.front.walk[ec].state := NEXT;
      n.ctx[fk].loads := 1;
      n.ctx[fk].p_loaded := ec = P;
    end;
  end;

  -- Resume of a finalized function in the idle front
  if resume then
    n.ctx[ak].append := false;
    n.ctx[ak].done := false;
    n.ctx[ak].deficit := Sat(v.ctx[ak].deficit + QUANTUM);
    undefine n.front;
    n.front.valid := true;
    n.front.ctx := ak;
    n.front.activate := false;
    StartWalks(n.front, n.ctx[ak].heads);
    n.front.order_probe := v.ctx[ak].order_wait;
    n.ctx[ak].order_wait := false;
  end;

  -- Append of a new function with deficit 0 and its single head
  -- With a list of one and a pop in the same cycle, the list then holds the
  -- appended function only. The design still writes the popped function's
  -- word, which no one reads. FAULT 5 appends behind the popped function
  -- instead.
  if activate & !direct then
    if v.list_count = 0 | (v.list_count = 1 & pop & FAULT != 5) then
      n.list_head := ef;
      n.list_tail := ef;
      n.tail_word := w;
      n.head_valid := false;
      n.head_read := false;
      n.second_valid := false;
      n.second_read := false;
    else
      n.drr_prev.valid := true;
      n.drr_prev.addr := v.list_tail;
      n.drr_prev.whole := true;
      n.drr_prev.cls := 0;
      n.drr_prev.word := v.tail_word;
      n.drr_prev.word.link := ef;
      written_now := true;
      n.tail_word := w;
      n.list_tail := ef;
    end;
    n.list_count := n.list_count + 1;
  end;

  -- Re-append of a finalized function, with the head set of the cycle
  if reappend_now then
    w.deficit := n.ctx[ak].deficit;
    w.link := 0;
    w.heads := n.ctx[ak].heads;
    w.order := n.ctx[ak].order_wait;
    if v.list_count = 0 | (v.list_count = 1 & pop & FAULT != 5) then
      n.list_head := n.ctx[ak].member;
      n.list_tail := n.ctx[ak].member;
      n.tail_word := w;
      n.head_valid := true;
      n.head_read := false;
      n.head_word := w;
      n.second_valid := false;
      n.second_read := false;
    else
      n.drr_prev.valid := true;
      n.drr_prev.addr := v.list_tail;
      n.drr_prev.whole := true;
      n.drr_prev.cls := 0;
      n.drr_prev.word := n.tail_word;
      n.drr_prev.word.link := n.ctx[ak].member;
      written_now := true;
      n.tail_word := w;
      n.list_tail := n.ctx[ak].member;
    end;
    n.list_count := n.list_count + 1;
    n.ctx[ak].valid := false;
  end;

  -- The old tail's word written at an append goes into the head word when
  -- the old tail is the head or becomes the head by a pop of this cycle, and
  -- into the second word when it is the second member
  if written_now then
    if v.list_count = 1 & !pop & n.head_valid then
      n.head_word := n.drr_prev.word;
    end;
    if v.list_count = 2 & pop & n.head_valid then
      n.head_word := n.drr_prev.word;
    end;
    if v.list_count = 2 & !pop & n.second_valid then
      n.second_word := n.drr_prev.word;
    end;
  end;

  -- DRR memory write of this cycle
  if n.drr_prev.valid then
    n.drr[n.drr_prev.addr] := Merge(v.drr[n.drr_prev.addr], n.drr_prev);
  end;

  -- Head read of a list whose head word is neither held nor arriving, and
  -- the read of the second member once the head word is at hand
  if v.list_count > 0 & !v.head_valid & !v.head_read then
    n.head_read := true;
    n.head_data := v.drr[v.list_head];
  end;
  if !pop & v.list_count >= 2 & (v.head_valid | v.head_read) & !second_at_hand then
    if v.head_valid then
      n.second_member := v.head_word.link;
    else
      w := v.head_data;
      if v.drr_prev.valid & v.drr_prev.addr = v.list_head then
        w := Merge(w, v.drr_prev);
      end;
      n.second_member := w.link;
    end;
    n.second_read := true;
    n.second_data := v.drr[n.second_member];
  end;

  -- ==========================================================================
  -- Rewind
  -- ==========================================================================

  -- A load of a context that left the front fails for room in a buffer that
  -- is draining: in the next cycle the loads in flight are dropped, the
  -- context takes the front again at its committed heads, and the front and
  -- the turns that ended after it are suspended
  if v.rewind then
    k := v.rewind_ctx;
    ClearItem(n.a1);
    ClearItem(n.a2);
    for j: ctx_t do
      if n.ctx[j].valid then
        n.ctx[j].loads := 0;
        if !(n.ctx[j].p_last_valid | n.ctx[j].p_fail_valid | n.ctx[j].p_head_valid) then
          n.ctx[j].p_loaded := false;
        end;
      end;
      if suspend_now[j] then
        n.ctx[j].done := true;
        n.ctx[j].suspended := true;
        if !v.ctx[j].done then
          for i: ctx_t do
            if i != j then
              n.ended[j][i] := v.ctx[i].valid & v.ctx[i].done;
              n.ended[i][j] := false;
            end;
          end;
        end;
      end;
    end;
    n.ctx[k].done := false;
    n.ctx[k].suspended := false;
    undefine n.front;
    n.front.valid := true;
    n.front.ctx := k;
    n.front.activate := false;
    StartWalks(n.front, n.ctx[k].heads);
  end;
  n.rewind := false;
  undefine n.rewind_ctx;
  if room_fail then
    if v.draining[rf_cls] & (!v.front.valid | pop | idle | wake) then
      n.rewind := true;
    elsif v.draining[rf_cls] & v.front.ctx != rf_ctx then
      n.rewind := true;
    end;
    if n.rewind then
      n.rewind_ctx := rf_ctx;
    end;
  end;

  -- ==========================================================================
  -- Reduction of the state, sound because the design never uses these values
  -- ==========================================================================

  -- Freed contexts, an idle front, unused walks and order fields
  for j: ctx_t do
    if !n.ctx[j].valid then
      undefine n.ctx[j];
      n.ctx[j].valid := false;
    else
      if !n.ctx[j].p_last_valid then
        undefine n.ctx[j].p_last;
      end;
      if !n.ctx[j].p_fail_valid then
        undefine n.ctx[j].p_fail;
      end;
      if !n.ctx[j].p_head_valid then
        undefine n.ctx[j].p_head;
      end;

      -- A generation is compared only with the loads of its class in flight
      for c: class_t do
        if !((n.l.valid & n.l.ctx = j & n.l.cls = c)
             | (n.a1.valid & n.a1.ctx = j & n.a1.cls = c)
             | (n.a2.valid & n.a2.ctx = j & n.a2.cls = c)) then
          n.ctx[j].generation[c] := false;
        end;
      end;
    end;
  end;
  if !n.front.valid then
    undefine n.front;
    n.front.valid := false;
  else
    for c: class_t do
      if n.front.walk[c].state = NONE then
        undefine n.front.walk[c].slot;
      end;
    end;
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
  if !n.second_valid then
    undefine n.second_word;
  end;
  if !n.second_read then
    undefine n.second_data;
  end;
  if !n.second_valid & !n.second_read then
    undefine n.second_member;
  end;

  -- The turn order matters only between contexts that have ended their turns
  for i: ctx_t do
    for j: ctx_t do
      if i = j | !n.ctx[i].valid | !n.ctx[i].done | !n.ctx[j].valid | !n.ctx[j].done then
        n.ended[i][j] := false;
      end;
    end;
  end;
  if !n.prev_link.valid then
    undefine n.prev_link;
    n.prev_link.valid := false;
  end;

  -- Only the P buffer keeps numbers, and an entry's number is not read once
  -- its aged mark is set
  for i := 0 to C - 1 do
    if i < n.buffer[NP].count then
      undefine n.buffer[NP].entries[i].arrival;
      undefine n.buffer[NP].entries[i].aged;
    end;
    if i < n.buffer[P].count then
      if n.buffer[P].entries[i].aged then
        n.buffer[P].entries[i].arrival := 0;
      end;
    end;
  end;

  -- A tail of an empty queue is never read
  for g: func_t do
    for c: class_t do
      if !n.nonempty[g][c] then
        undefine n.tt[g][c];
      end;
    end;
  end;

  -- The has-next bit and link of a slot that no queue holds are cleared at
  -- its next enqueue before they are read. FAULT 4 reads a stale link, so
  -- it keeps them.
  if FAULT != 4 then
    for s: slot_t do
      if n.free[s] | owner[s] = RETURNING then
        n.has_next[s] := false;
      end;
      if !n.has_next[s] then
        n.lt[s] := 0;
      end;
    end;
  end;

  -- A DRR word is read for its deficit, link and heads only while its
  -- function is on the list and not its tail, and the head word only while
  -- the list holds two functions or more. The checker compares those words
  -- with the queues, so a use of a stale word is still seen.
  for g: func_t do
    body[g] := Body(n, g);
  end;
  for g: func_t do
    if !body[g] then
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
  if n.list_count < 3 then
    if n.second_valid then
      n.second_word := Zero();
    end;
    if n.second_read then
      n.second_data := Zero();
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
  -- always 0 but for its phase within a quarter of the range, the only part
  -- of it that the aging test of p_last reads beyond the differences
  if enq then
    n.phase := (v.phase + 1) % QUARTER;
    for t: slot_t do
      if !n.free[t] then
        n.meta[t].arrival := (n.meta[t].arrival + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
        written[t].arrival := n.meta[t].arrival;
      end;
    end;
    for i := 0 to C - 1 do
      if i < n.buffer[P].count & !n.buffer[P].entries[i].aged then
        n.buffer[P].entries[i].arrival := (n.buffer[P].entries[i].arrival + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
      end;
    end;
    for j: ctx_t do
      if n.ctx[j].valid & n.ctx[j].p_last_valid then
        n.ctx[j].p_last := (n.ctx[j].p_last + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
      end;
      if n.ctx[j].valid & n.ctx[j].p_fail_valid then
        n.ctx[j].p_fail := (n.ctx[j].p_fail + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
      end;
      if n.ctx[j].valid & n.ctx[j].p_head_valid then
        n.ctx[j].p_head := (n.ctx[j].p_head + ARRIVAL_MOD - 1) % ARRIVAL_MOD;
      end;
    end;
  end;

  -- The age marks of a slot are read only by a load of a queued P
  for s: slot_t do
    if n.free[s] | n.meta[s].cls != P
       | (owner[s] != QUEUED & !(n.l.valid & n.l.slot = s) & !(n.a1.valid & n.a1.slot = s)) then
      n.slot_old[s] := false;
      n.slot_aged[s] := false;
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
var m: func_t;
begin
  -- The links of the list lead from its head to its tail
  if d.list_count >= 2 then
    m := d.list_head;
    for i := 1 to FUNCS - 1 do
      if i < d.list_count then
        m := d.drr[m].link;
      end;
    end;
    if m != d.list_tail then
      return false;
    end;
    if d.head_valid & d.head_word != d.drr[d.list_head] then
      return false;
    end;
  end;
  if d.list_count >= 3 & d.second_valid then
    if !d.head_valid then
      return false;
    end;
    if d.head_word.link != d.second_member | d.second_word != d.drr[d.second_member] then
      return false;
    end;
  end;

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
    if Body(d, f) then
      places := places + 1;
      if !HeadsAgree(f, d.drr[f].heads) then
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

-- p_fail and p_head, when valid, hold the arrival number of the P head
function PostedHeadAgrees(): boolean;
var s: slot_t;
begin
  for k: ctx_t do
    if d.ctx[k].valid & (d.ctx[k].p_fail_valid | d.ctx[k].p_head_valid) then
      if queue[d.ctx[k].member][P].count = 0 then
        return false;
      end;
      s := queue[d.ctx[k].member][P].slots[0];
      if d.ctx[k].p_fail_valid & d.ctx[k].p_fail != written[s].arrival then
        return false;
      end;
      if d.ctx[k].p_head_valid & d.ctx[k].p_head != written[s].arrival then
        return false;
      end;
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

  d.phase := 0;
  d.block_start := false;
  for s: slot_t do
    d.slot_old[s] := false;
    d.slot_aged[s] := false;
  end;
  for f: func_t do
    d.active[f] := false;
    d.drr[f] := Zero();
    for c: class_t do
      d.nonempty[f][c] := false;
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
  d.second_valid := false;
  d.second_read := false;
  d.rewind := false;
  for i: ctx_t do
    for j: ctx_t do
      d.ended[i][j] := false;
    end;
  end;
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

ruleset es: 0..SLOTS; ef: func_t; ec: class_t; fc_in: boolean; np_first: boolean; stall: boolean do
  rule "cycle"
    (es = SLOTS -> (ef = 0 & ec = 0))
    & (np_first -> ANY_ORDER)
    & (stall -> STALL)
    & ((OTHERS_POSTED & es < SLOTS & ef != 0) -> ec = P)
    & (es < SLOTS -> (es = LowestFree() & entered < ENQUEUES))
    & (fc_in -> (!advertised | allocated != (d.fc.valid ? d.fc.limit : (d.available + d.consumed + (d.pending ? 1 : 0)) % CREDIT_MOD)))
  ==>
  begin
    Cycle(es, ef, ec, fc_in, np_first, stall);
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

invariant "p_fail and p_head hold the arrival number of the P head"
  PostedHeadAgrees();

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
