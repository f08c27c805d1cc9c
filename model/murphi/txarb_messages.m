-- ============================================================================
-- txarb_messages.m : PCIe ordering and credit rules, message level
-- ============================================================================

const
  -- Sizes
  FUNCS:        2;
  PFS:          1;
  SLOTS:        4;
  DEPTH:        2;
  EGRESS_DEPTH: 1;
  MAX_NEED:     1;
  CREDIT_MOD:   4;
  RX_CREDITS:   2;

  -- Class codes
  P:            0;
  NP:           1;
  CPL:          2;

  -- One class has finite credits, and the other two are in infinite mode.
  -- With FREEZE the controller may stop returning its credits for good.
  -- run.sh checks each class in turn.
  FINITE:       P;
  FREEZE:       true;

  -- run.sh sets FAULT to a nonzero value to inject one known fault and show
  -- that a check catches it. The checked model has FAULT = 0.
  FAULT:        0;

type
  func_t:   0..FUNCS-1;
  pf_t:     0..PFS-1;
  class_t:  0..2;
  slot_t:   scalarset(SLOTS);
  need_t:   1..MAX_NEED;
  credit_t: 0..CREDIT_MOD-1;
  owner_t:  enum { FREE, QUEUED, WINDOW, EGRESS };

  tlp_t: record
    func: func_t;
    cls:  class_t;
    ro:   boolean;
    need: need_t;
  end;

  entry_t: record
    slot: slot_t;
    tlp:  tlp_t;
  end;

  queue_t: record
    count: 0..SLOTS;
    slots: array [0..SLOTS-1] of slot_t;
  end;

  window_t: record
    count:   0..DEPTH;
    entries: array [0..DEPTH-1] of entry_t;
  end;

  egress_t: record
    count:   0..EGRESS_DEPTH;
    entries: array [0..EGRESS_DEPTH-1] of entry_t;
  end;

  gate_t: record
    seen:     boolean;
    limit:    credit_t;
    consumed: credit_t;
  end;

  update_t: record
    valid: boolean;
    limit: credit_t;
  end;

  receiver_t: record
    advertised: boolean;
    held:       0..RX_CREDITS;
    allocated:  credit_t;
  end;

var
  -- Block
  memory:   array [slot_t] of tlp_t;
  free:     array [slot_t] of boolean;
  queue:    array [func_t] of array [class_t] of queue_t;
  window:   array [pf_t] of array [class_t] of window_t;
  egress:   egress_t;
  gate:     gate_t;

  -- Controller
  update:   update_t;
  receiver: receiver_t;

  -- Checker state, not part of the design
  owner:    array [slot_t] of owner_t;
  written:  array [slot_t] of tlp_t;
  before:   array [slot_t] of array [slot_t] of boolean;
  frozen:   boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function PfOf(f: func_t): pf_t;
begin
  return f % PFS;
end;

function FreeSlots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if free[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Class room, counted in slots only
function Room(c: class_t): boolean;
begin
  if FAULT = 4 then
    return FreeSlots() >= 1;
  end;
  switch c
  case P:   return FreeSlots() >= 1;
  case CPL: return FreeSlots() >= 2;
  else      return FreeSlots() >= 3;
  end;
end;

-- Credit test with N = 2. The limit is undefined after reset until the
-- first update, so reading it earlier is an error.
function CreditsFit(c: class_t; need: need_t): boolean;
begin
  if c != FINITE then
    return true;
  end;
  if !gate.seen & FAULT != 2 then
    return false;
  end;
  if FAULT = 3 then
    return gate.limit >= gate.consumed + need;
  end;
  return (gate.limit + 2 * CREDIT_MOD - gate.consumed - need) % CREDIT_MOD <= CREDIT_MOD / 2;
end;

function Available(): credit_t;
begin
  return (gate.limit + CREDIT_MOD - gate.consumed) % CREDIT_MOD;
end;

-- ============================================================================
-- Messages
-- ============================================================================

-- Slot hand-over between owners
procedure Move(s: slot_t; old_owner: owner_t; new_owner: owner_t);
begin
  if owner[s] != old_owner then
    error "slot handed over by an owner that does not hold it";
  end;
  owner[s] := new_owner;
end;

procedure QueuePush(f: func_t; c: class_t; s: slot_t);
begin
  alias q: queue[f][c] do
    if q.count = SLOTS then
      error "enqueue into a full queue";
    end;
    q.slots[q.count] := s;
    q.count := q.count + 1;
  end;
end;

procedure QueuePop(f: func_t; c: class_t);
begin
  alias q: queue[f][c] do
    if q.count = 0 then
      error "dequeue from an empty queue";
    end;
    for i: 0..SLOTS-1 do
      if i + 1 < q.count then
        q.slots[i] := q.slots[i + 1];
      end;
    end;
    q.count := q.count - 1;
    undefine q.slots[q.count];
  end;
end;

procedure WindowPush(p: pf_t; c: class_t; e: entry_t);
begin
  alias w: window[p][c] do
    if w.count = DEPTH then
      error "load into a full window";
    end;
    w.entries[w.count] := e;
    w.count := w.count + 1;
  end;
end;

procedure WindowPop(p: pf_t; c: class_t);
begin
  alias w: window[p][c] do
    if w.count = 0 then
      error "pick from an empty window";
    end;
    for i: 0..DEPTH-1 do
      if i + 1 < w.count then
        w.entries[i] := w.entries[i + 1];
      end;
    end;
    w.count := w.count - 1;
    undefine w.entries[w.count];
  end;
end;

procedure EgressPush(e: entry_t);
begin
  if egress.count = EGRESS_DEPTH then
    error "pick into a full egress";
  end;
  egress.entries[egress.count] := e;
  egress.count := egress.count + 1;
end;

procedure EgressPop();
begin
  if egress.count = 0 then
    error "egress sends with nothing picked";
  end;
  for i: 0..EGRESS_DEPTH-1 do
    if i + 1 < egress.count then
      egress.entries[i] := egress.entries[i + 1];
    end;
  end;
  egress.count := egress.count - 1;
  undefine egress.entries[egress.count];
end;

procedure Consume(c: class_t; need: need_t);
begin
  if c = FINITE then
    gate.consumed := (gate.consumed + need) % CREDIT_MOD;
  end;
end;

procedure ApplyUpdate();
begin
  if !update.valid then
    error "credit update applied with none received";
  end;
  gate.limit := update.limit;
  gate.seen := true;
  update.valid := false;
  undefine update.limit;
end;

-- Receiver side of the controller
procedure Receive(t: tlp_t);
begin
  if t.cls = FINITE then
    if !receiver.advertised then
      error "TLP received before the first credit update of its class";
    end;
    if receiver.held + t.need > RX_CREDITS then
      error "credits overrun";
    end;
    receiver.held := receiver.held + t.need;
  end;
end;

-- ============================================================================
-- Order checks
-- ============================================================================

-- Sequence compare of the design, exact at this size
function Older(a: slot_t; b: slot_t): boolean;
begin
  return before[a][b];
end;

-- Load-time rule: no earlier posted TLP of the function is still waiting,
-- in its queue or in the PF's posted window
function LoadAllowed(f: func_t; c: class_t): boolean;
var head: slot_t;
begin
  if c = P then
    return true;
  end;
  head := queue[f][c].slots[0];
  if c = CPL & memory[head].ro then
    return true;
  end;
  for i := 0 to SLOTS - 1 do
    if i < queue[f][P].count then
      if Older(queue[f][P].slots[i], head) then
        return false;
      end;
    end;
  end;
  if FAULT != 1 then
    for i := 0 to DEPTH - 1 do
      if i < window[PfOf(f)][P].count then
        if window[PfOf(f)][P].entries[i].tlp.func = f & Older(window[PfOf(f)][P].entries[i].slot, head) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Checker: nothing earlier of the same queue, and no earlier posted TLP of
-- the function that the TLP may not pass, is still in a queue or window
procedure CheckSendOrder(s: slot_t);
begin
  for t: slot_t do
    if (owner[t] = QUEUED | owner[t] = WINDOW) & before[t][s] & written[t].func = written[s].func then
      if written[t].cls = written[s].cls then
        error "queue order broken";
      end;
      if written[t].cls = P & (written[s].cls = NP | (written[s].cls = CPL & !written[s].ro)) then
        error "TLP passed an earlier posted TLP of its function";
      end;
    end;
  end;
end;

-- A TLP that must wait for the frozen class by its own rule
function WaitsOnFrozen(s: slot_t): boolean;
begin
  if written[s].cls = FINITE then
    return true;
  end;
  if FINITE = P & (written[s].cls = NP | (written[s].cls = CPL & !written[s].ro)) then
    for t: slot_t do
      if (owner[t] = QUEUED | owner[t] = WINDOW) & before[t][s] & written[t].func = written[s].func & written[t].cls = P then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A TLP still in the block that waits neither on the frozen class nor
-- behind an earlier TLP of its queue that does
function Unblocked(s: slot_t): boolean;
begin
  if owner[s] = FREE then
    return false;
  end;
  if !frozen then
    return true;
  end;
  for t: slot_t do
    if (t = s | before[t][s]) & (owner[t] = QUEUED | owner[t] = WINDOW)
       & written[t].func = written[s].func & written[t].cls = written[s].cls
       & WaitsOnFrozen(t) then
      return false;
    end;
  end;
  return true;
end;

-- Checker: one pass over the queues, windows and egress
function OwnersAgree(): boolean;
var seen: array [slot_t] of boolean;
begin
  for s: slot_t do
    seen[s] := false;
  end;

  for f: func_t do
    for c: class_t do
      for i := 0 to SLOTS - 1 do
        if i < queue[f][c].count then
          alias s: queue[f][c].slots[i] do
            if seen[s] | owner[s] != QUEUED | written[s].func != f | written[s].cls != c then
              return false;
            end;
            seen[s] := true;
          end;
        end;
      end;
    end;
  end;

  for p: pf_t do
    for c: class_t do
      for i := 0 to DEPTH - 1 do
        if i < window[p][c].count then
          alias e: window[p][c].entries[i] do
            if seen[e.slot] | owner[e.slot] != WINDOW | e.tlp != written[e.slot] | e.tlp.cls != c | PfOf(e.tlp.func) != p then
              return false;
            end;
            seen[e.slot] := true;
          end;
        end;
      end;
    end;
  end;

  for i := 0 to EGRESS_DEPTH - 1 do
    if i < egress.count then
      alias e: egress.entries[i] do
        if seen[e.slot] | owner[e.slot] != EGRESS | e.tlp != written[e.slot] then
          return false;
        end;
        seen[e.slot] := true;
      end;
    end;
  end;

  for s: slot_t do
    if seen[s] = free[s] | free[s] != (owner[s] = FREE) then
      return false;
    end;
    if !free[s] & memory[s] != written[s] then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Start: core reset of the block and the controller's transmit side
-- ============================================================================

startstate "core reset"
begin
  for s: slot_t do
    undefine memory[s];
    undefine written[s];
    free[s] := true;
    owner[s] := FREE;
    for t: slot_t do
      before[s][t] := false;
    end;
  end;

  for f: func_t do
    for c: class_t do
      queue[f][c].count := 0;
      undefine queue[f][c].slots;
    end;
  end;

  for p: pf_t do
    for c: class_t do
      window[p][c].count := 0;
      undefine window[p][c].entries;
    end;
  end;

  egress.count := 0;
  undefine egress.entries;

  gate.seen := false;
  undefine gate.limit;
  gate.consumed := 0;

  update.valid := false;
  undefine update.limit;

  receiver.advertised := false;
  receiver.held := 0;
  receiver.allocated := RX_CREDITS;

  frozen := false;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- Ingress: a whole TLP is admitted and enqueued
ruleset s: slot_t; f: func_t; c: class_t; ro: boolean; need: need_t do
  rule "ingress enqueues a TLP"
    free[s] & Room(c) & (ro -> c = CPL) & (c != FINITE -> need = 1)
  ==>
  begin
    free[s] := false;
    Move(s, FREE, QUEUED);

    memory[s].func := f;
    memory[s].cls := c;
    memory[s].ro := ro;
    memory[s].need := need;
    written[s] := memory[s];

    for t: slot_t do
      before[t][s] := owner[t] != FREE & t != s;
    end;

    QueuePush(f, c, s);
  end;
end;

-- DRR engine: the order among functions and classes is left free
ruleset f: func_t; c: class_t do
  rule "engine loads a queue head into its window"
    queue[f][c].count > 0 & window[PfOf(f)][c].count < DEPTH & LoadAllowed(f, c)
  ==>
  var e: entry_t;
  begin
    e.slot := queue[f][c].slots[0];
    e.tlp := memory[e.slot];
    QueuePop(f, c);
    Move(e.slot, QUEUED, WINDOW);
    WindowPush(PfOf(f), c, e);
  end;
end;

-- Pick: one window head with credits goes to egress
ruleset p: pf_t; c: class_t do
  rule "pick sends a window head"
    window[p][c].count > 0 & egress.count < EGRESS_DEPTH & CreditsFit(c, window[p][c].entries[0].tlp.need)
  ==>
  var e: entry_t;
  begin
    e := window[p][c].entries[0];
    CheckSendOrder(e.slot);
    WindowPop(p, c);
    Move(e.slot, WINDOW, EGRESS);
    Consume(c, e.tlp.need);
    EgressPush(e);
  end;

  -- The pick is checked against the old limit, and the new limit applies
  -- from the next decision.
  rule "pick and credit update of one class in one cycle"
    c = FINITE & update.valid & window[p][c].count > 0 & egress.count < EGRESS_DEPTH & CreditsFit(c, window[p][c].entries[0].tlp.need)
  ==>
  var e: entry_t;
  begin
    e := window[p][c].entries[0];
    CheckSendOrder(e.slot);
    WindowPop(p, c);
    Move(e.slot, WINDOW, EGRESS);
    if FAULT != 5 then
      Consume(c, e.tlp.need);
    end;
    ApplyUpdate();
    EgressPush(e);
  end;
end;

-- Egress: the oldest picked TLP reaches the controller and frees its slot
rule "egress sends a TLP"
  egress.count > 0
==>
var e: entry_t;
begin
  e := egress.entries[0];
  EgressPop();
  if e.tlp != written[e.slot] | memory[e.slot] != written[e.slot] then
    error "TLP changed between ingress and egress";
  end;
  Receive(e.tlp);

  Move(e.slot, EGRESS, FREE);
  free[e.slot] := true;
  undefine memory[e.slot];
  undefine written[e.slot];
  for t: slot_t do
    before[t][e.slot] := false;
    before[e.slot][t] := false;
  end;
end;

-- Controller: buffers of the finite class drain, limits are advertised
rule "controller frees a credit"
  receiver.held > 0 & !frozen
==>
begin
  receiver.held := receiver.held - 1;
  receiver.allocated := (receiver.allocated + 1) % CREDIT_MOD;
end;

-- A pending update that the gate has not taken is replaced by the newer one,
-- as the gate would apply both in turn. An update that repeats the limit the
-- gate already holds changes nothing and is not sent.
rule "controller sends a credit update"
  !receiver.advertised
  | (update.valid & update.limit != receiver.allocated)
  | (!update.valid & gate.limit != receiver.allocated)
==>
begin
  update.valid := true;
  update.limit := receiver.allocated;
  receiver.advertised := true;
end;

rule "credit gate takes an update"
  update.valid
==>
begin
  ApplyUpdate();
end;

-- From here on the finite class gets no credits back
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
  OwnersAgree();

invariant "receiver never holds more than it advertised"
  receiver.held <= RX_CREDITS;

-- A liveness property holds when every reachable state can reach a state in
-- which it is true. Since a frozen class stays frozen, the last three are
-- checked in the frozen states only, where they apply.
liveness "every TLP leaves"
  frozen | FreeSlots() = SLOTS;

liveness "credits return to the gate"
  frozen | (gate.seen & Available() = RX_CREDITS);

liveness "with one class frozen, every TLP that need not wait on it leaves"
  !frozen | forall s: slot_t do !Unblocked(s) end;

liveness "with one class frozen, a posted TLP finds room"
  !frozen | FINITE = P | FreeSlots() >= 1;

liveness "with one class frozen, a completion finds room"
  !frozen | FINITE != NP | FreeSlots() >= 2;
