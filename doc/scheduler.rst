.. ============================================================================
.. scheduler.rst : queue manager, DRR engines, windows, pick, credit gate
.. ============================================================================

========================================
txarb Scheduler: Design
========================================

1 Design
========

The scheduler of ``txarb`` keeps the 768 queues of waiting TLPs, chooses which
TLP each PF sends next, and hands one TLP per cycle to egress. It has five
units on ``core_clk``, each a module of its own.

==============  ===========================================================================
Module          Job
==============  ===========================================================================
txarb_queue     tail table, TLP-link table, non-empty and has-next bits, enqueue pipeline,
                successor of a dequeued TLP
txarb_drr       four DRR engines (one per PF), active lists and DRR state memories,
                load start and commit
txarb_window    one class buffer per PF and class, ``WINDOW_DEPTH`` + 1 entries each
txarb_credit    available and consumed credits, eligibility of the twelve buffer heads
txarb_pick      PF weighted round robin, class round robin, pick register
==============  ===========================================================================

A TLP enters through the enqueue pipeline, which links it behind the tail of
its queue. The engine of its PF walks the active list of the PF, one function
at a time, and walks that function's queues ahead of the windows. Each step of
a walk is a *load*: the header and metadata of a slot are read from the
storage macros while the TLP-link table gives the next slot of the queue. The
DRR cost of a TLP is known only when its metadata arrives, so every load is
speculative. Two cycles after the load, the TLP is *committed* (taken out of
its queue and written into its class buffer) or *failed* (left at the head of
its queue). A committed TLP waits in its class buffer until the pick sends it.

The terms below are used throughout.

==============  ===========================================================================
Term            Meaning
==============  ===========================================================================
function f      0 to 255. PF ``p = f[1:0]``, member ``f[7:2]``.
queue (f, c)    the TLPs of function f and class c (0 P, 1 NP, 2 CPL) not yet committed
C               entries of a class buffer, ``WINDOW_DEPTH`` + 1
cost            egress beats of a TLP, ``(dwords + 19) >> 4``, 1 to 65
data credits    ``(dwords + 3) >> 2``, 0 to 256
older(a, b)     arrival number a is older than b: bit 12 of ``(a - b) mod 8192`` is 1
==============  ===========================================================================

2 Storage
=========

2.1 Register files
------------------

The scheduler owns four ``fakeregfile_128x64`` macros through ``txarb_rf_1r1w``.
A read presented in cycle *t* returns data during *t* + 1, and a read of a word
written in the same cycle returns the old word. Their words are listed below.

==========  ==================  ==============================================================
Memory      Address             Word
==========  ==================  ==============================================================
TT          ``f[7:1]``          tails of function ``{f[7:1], h}`` at bits ``32h+26`` to
                                ``32h``, class c at ``32h+9c+8`` to ``32h+9c``
LT          ``slot[8:2]``       next slot of slot ``{slot[8:2], k}`` at bits ``16k+8`` to
                                ``16k``
DRR0, DRR1  ``f[7:1]`` in       state of function f, fields below
            memory ``f[0]``
==========  ==================  ==============================================================

PFs 0 and 2 share DRR0, and PFs 1 and 3 share DRR1. The fields of a DRR word
are given in the next table.

=========  ==========  ========================================================================
Bits       Field       Content
=========  ==========  ========================================================================
9:0        quantum     beats added at each turn, 8 after reset
20:10      deficit     beats left, 0 to 2047
26:21      link        member of the next function on the PF's active list
35:27      head P      first uncommitted slot of queue (f, P)
44:36      head NP     first uncommitted slot of queue (f, NP)
53:45      head CPL    first uncommitted slot of queue (f, CPL)
56:54      head valid  bit c set when queue (f, c) is not empty
58:57      order held  bit c - 1 set when a P of f held class c (NP or CPL) back in its last
                       turn (section 5.1)
=========  ==========  ========================================================================

The word of a function is valid in memory only while the function is on its
active list and is not the list tail. At every other time its state is held in
flops (section 2.2), and the memory copy is stale except for the quantum.

2.2 Flops
---------

The scheduler state held in flops is listed below.

=========================  ===========  ==================================================================
Register                   Size         Content
=========================  ===========  ==================================================================
nonempty[f][c]             768          queue (f, c) is not empty
has_next[s]                512          the LT entry of slot s holds its successor
active[f]                  256          f is on its active list or held by its engine
list count, head, tail     per PF       members on the active list, first and last member
class counts               per PF       members on the active list with a non-empty queue, by class
tail word                  per PF       deficit, heads, head valid and order held bits of the list tail
head word                  per PF       DRR word of the list head, with valid and reading flags
second word                per PF       DRR word of the list's second member, with valid and reading flags
context 0 to 5             per engine   function state held by the engine (below)
front                      per engine   walk of the function being served (below)
load items L, A1, A2       3            the loads in flight (section 5)
load data                  1            header and metadata of the load in A2
class buffer (p, c)        12           C entries, count, head index, head cost and credits,
                                        picks of the last four cycles
draining[p][c]             12           the buffer head passed the credit check in the previous cycle
credit counts              per class    available and consumed, header (12 bits) and data (16 bits)
enqueue count              1            arrival number of the TLP in E0 (13 bits)
enqueue in E1              11           valid, function and class of the enqueue in E1 (4.1)
old[s], aged[s]            2 x 512      age marks of the arrival number of the TLP in slot s (5.3)
successor in A2            1            has-next, link and E1 tests of the item in A2 (5.2)
dequeue write              1            non-empty write of the previous cycle's commit (5.2)
round count, spent         per PF       signed beats taken in the current pick round
round weight               per PF       weight in force for the current pick round (8 bits)
turn order                 4 x 36       for each context, the contexts whose turns ended before its own
quantum age, urgent        5            cycles that the quantum write has waited (4.5)
lost requests, urgent      4 x 5        load requests an engine has lost since its last grant, after cycles
                                        without a pick (5.1)
picked                     1            a head was picked in the previous cycle
rewind                     1            engine and context of a rewind in the next cycle (5.5)
candidate history          per PF       the PF had a candidate in each of the last four cycles
=========================  ===========  ==================================================================

A *context* holds a function that the engine has taken off the list. Its
fields are: valid, member, quantum, deficit, heads and head valid (the
committed heads), a generation bit per class, the count of its loads in L, A1
and A2 (0 to 3), a done flag (the front has left it), an emptied flag
(section 5.4), a suspended flag (section 5.5), an append flag, an
order held bit for NP and for CPL (collected in this turn for the next), a
P-loaded flag, and the P order fields ``p_last``, ``p_fail`` and ``p_head``
(13 bits and a valid bit each). Each engine has six contexts.

The *front* is the one context that an engine is serving. It adds a walk per
class (slot and state), a stop flag per class, an order probe flag for NP and
for CPL (the order held bits of the function's last turn), and a flag that
the quantum of a new activation is still being read. The walk state of a class is one of the
following.

=======  ======================================================================
State    Meaning
=======  ======================================================================
NONE     the queue has nothing that the walk has not loaded
READY    walk slot is the next slot to load
NEXT     the walk loaded walk slot in the previous cycle; the next slot is the
         LT output of this cycle when ``lt_next_valid`` is high
WAIT     walk slot was loaded and had no successor; the walk waits for a link
=======  ======================================================================

3 Enqueue Pipeline
==================

An enqueue of slot S into queue (f, c) passes three stages.

=====  =====  ===================================================================================
Stage  Cycle  Action
=====  =====  ===================================================================================
E0     t      ``enq_valid``. TT is read at ``f[7:1]`` and its tail field of (f, c) is written with
              S. The queue is empty if ``nonempty[f][c]`` is 0. ``nonempty[f][c]`` is set,
              ``has_next[S]`` cleared. An empty queue does a head set (section 4.4), and an
              inactive function is activated (4.3).
E1     t+1    The old tail arrives from TT and is registered (only for a non-empty queue).
E2     t+2    Link write: LT entry of the old tail T is written with S, and ``has_next[T]`` is
              set.
=====  =====  ===================================================================================

The link write of E2 is registered for one cycle as the *previous link write*
for the bypasses of section 5.

4 DRR Engines
=============

4.1 Turns
---------

Each engine serves its PF's active list in order. When it takes a function
(a *pop*), it moves the function's word into a free context, which becomes the
front, and sets the context deficit to ``min(deficit + quantum, 2047)``. Each
walk starts READY at the head of its queue when head valid is set, and NONE
otherwise. The front then loads one slot per cycle when it wins the load port
(section 5.1). Every TLP costs at least one beat, so the front loads only while
the context deficit exceeds the count of its live loads in flight. Loads that
a fail has killed (section 5.3) still count in flight until they reach A2,
but they are not live.

A class of the front is *loadable* when section 5.1 allows a load, and
*waiting* when its walk is READY (or NEXT with a successor), its stop flag is
clear, it has no room, and either ``draining`` is set for its buffer or loads
of it are in flight. A waiting class keeps the turn, because the pick is
emptying its buffer. A class is *linking* when its walk is not READY, the
deficit still allows a load (5.1), and an enqueue of the front's function
and class is in E0, in E1 or in the link write of E2 (section 3). The engine
registers the function and class of every enqueue for its E1 test. A linking
class keeps the turn too, because the next TLP of its queue can be taken once
the walk has it. The front is *stuck* in a cycle in which no class is
loadable, waiting or linking. A front that made its last load is therefore
stuck one cycle later, and the next function loads in that cycle (below), so
the change of function costs no load cycle.

A stuck front acts in this order:

1. *Wake*: when a context of the engine is suspended (5.5), the front leaves
   its function and the suspended context whose turn ended first takes the
   front again, with its walks at its committed heads and its deficit as it
   was. No pop is made while a context is suspended.
2. *Pop*: when the list has a function whose word is available, a context is
   free, and no quantum write of the PF's memory is urgent (4.5), the front
   leaves its function and takes the next one. When the head word (or, with
   list count 1, the tail word) is in flops, the popped function makes its
   first load in the same cycle (*pop and load*): its P head when it has one,
   else its first class in turn. The class needs room, and an NP or CPL class
   also needs no P of the function in a draining P buffer unless its order
   held bit is set in the word. The class and slot come from the flops as they
   are, without the enqueue of the cycle: a head set adds only the head of an
   empty queue, which the pop merges into the context.
3. *Renew*: when the front is alone on its PF (below) and some class would be
   loadable but for its stop flag, the stop flags clear and the order held
   bits become the order probe flags (5.1).
4. *Idle*: when no walk is READY or NEXT with a successor, the front leaves
   its function and the engine has no front.
5. Otherwise the front waits.

A function is *alone* on its PF when every other function of the PF, on the
list or held in another context, can take nothing: each of its non-empty
queues is of a class whose buffer is full (C entries) with a head that did
not pass the credit check in the previous cycle. The list side is known from
the class counts, which count the list members with a non-empty queue per
class, and the contexts from their head valid bits. A front that is alone
loads without regard to its deficit, and a TLP of an engine whose other
functions can take nothing commits whatever its cost, and the deficit then falls
by the cost, or to 0 when the cost exceeds it. This is how section 7.2 of the
interface specification gives a lone function the quanta of several turns at
once. The shares among functions that can take TLPs together are not
changed, since none of them waits while the lone function is served. A lone
front that is not stuck and whose deficit is 0 starts a new turn in place
in a cycle without an arrival of its own at A2. The deficit takes the
quantum, the stop flags clear and the order held bits become the order probe
flags, as at a renewal.

A left context is *done*. It stays with the engine until its loads have
arrived, and is then *finalized* (section 5.4). An idle engine with an empty
list takes its next function from an activation (4.3) or a finalized context
(5.4).

4.2 Active list
---------------

The list of each PF is a linked list through the link fields of the DRR
words, with the tail's word held in the tail word flops. The head word
register holds the DRR word of the list head, and the second word register
the DRR word of the member after it, both read ahead of the pops.

* Reads. A PF requests a DRR read of its list head when its list is not empty
  and the head word is neither valid nor arriving. Once the head word is at
  hand (valid or arriving) and the list holds two members or more, it reads
  the second member, at the head word's link, into the second word.
* Pop. The popped word is the head word, or the DRR read data arriving in this
  cycle. When the head is also the tail (count 1), its deficit, heads and head
  valid come from the tail word and only the quantum from the head word. With
  count 2 or more, the new head is the popped word's link. When the second
  word is at hand it becomes the head word, and the member after it is read
  into the second word in the same cycle (at the second word's link), so a pop
  in every cycle finds its head word in flops and can load. Otherwise the new
  head is read in the same cycle into the head word, at the popped word's
  link. Either read address may come from the macro output of the same cycle.
* Append of function g. With an empty list, g becomes head and tail, the tail
  word takes g's state, and the head word is filled from the context when one
  exists or read otherwise. With a non-empty list, the old tail's word is
  written to memory from the tail word flops with its link set to g (one write,
  mask all fields but quantum), and the tail word takes g's state. When the old
  tail is also the head, or the second member, the head word or second word
  takes the written fields, and so does the head word that a pop of the same
  cycle takes from the second word.
* A pop and an append may meet in one cycle. With count 1, the popped state
  comes from the tail word flops as they were, the list then holds only g,
  and the write of the popped function's old word is harmless, since that
  word is stale but for its quantum, which the write leaves. A head set of the
  popped function in the same cycle is merged into the popped word.

4.3 Activation
--------------

An enqueue in E0 into an empty queue of a function with ``active[f]`` clear
sets ``active[f]`` and gives f deficit 0 and the single head (S, valid). When
the engine's front is idle, its list is empty and a context is free, f goes
straight into a new front context and its DRR word is read in E0 to fetch the
quantum, which arrives in E1 and sets the deficit. When no engine loads in
E0, the activation also loads S in E0 (its walk is then NEXT at S), and
otherwise its walk is READY at S. The front may load before the quantum
arrives. Otherwise f is appended to its list (4.2).

4.4 Held copies
---------------

The state of an active function is in exactly one place: a context, the tail
word, or its DRR word (a copy of which may be in the head word). A write into a
function's state updates the place that holds it in the same cycle.

======================  ===================================================================
Event                   Update
======================  ===================================================================
head set (E0, queue     context: head and head valid of class c, and ``p_head`` for P; if
empty, f active)        it is the front and walk c is NONE or WAIT, walk c becomes READY
                        at S.
                        Tail word: head and valid. Else DRR write of the head field and
                        valid bit; the head word too when it holds f.
quantum write           DRR write of the quantum field; the head word and any context that
                        holds f take the new quantum (it applies at f's next turn).
append of g             the old tail's DRR word is written; the head word takes it when the
                        old tail is the head.
======================  ===================================================================

A state that moves in a cycle takes the head set and quantum write of the
same cycle with it. The moves are: a pop into a context, a resume or append
of a finalized context, and the write of the old tail word to memory at an
append, which would otherwise lose a head set made into the tail word in that
cycle.

A DRR read returns, in the cycle its data arrives, the word merged with the
write of the previous cycle to that word (which the read could not see). A
pop uses this word directly, since a write of the same cycle to the word it
pops is either merged explicitly (head set, quantum) or does not matter (an
append to a list of one writes the popped function's word, whose state the
pop takes from the tail word, and leaves its quantum). A word registered into
the head word or the second word
is merged with the write of the same cycle as well. That merge is formed for
each writer of the port from its own address, and the late write enables
select among the results.

4.5 DRR write port
------------------

Each DRR memory has one write per cycle. E0 has priority when it writes (a
head set of a function on the list but not in the tail word, or an
activation append to a non-empty list), then a re-append (the two engines of
the memory in turn), then a quantum write. A quantum write that has waited
16 cycles is *urgent*. It then goes ahead of the re-appends of its memory,
and the two PFs of the memory make no pop until it is made. E0 writes cannot
wait, since an enqueue is never held back, but without pops they soon stop:
each function of the two PFs then joins its list at most once more (an
activation append), each listed function takes at most two head sets, and at
most 12 functions are dropped by the contexts and activated again. An urgent
quantum write therefore waits at most 2 x (64 + 128) + 12 cycles, and is made
no later than 412 cycles after it reached the port. A re-append or resume of
a PF is not made in a cycle with an activation of that PF, which would take
the same list tail or idle front.
Only an enqueue that writes holds a re-append back: a stream of enqueues to
the functions of a memory would otherwise keep every finalized function of
its PFs off the list and use up the contexts. A re-append that waits keeps
its append flag, and ``cfg_quantum_ready`` is low while the quantum write
waits. The writers exclude each other, so the port is an AND-OR of their
words.

5 Load Pipeline
===============

5.1 Stages
----------

The load port (``load_valid``, ``load_slot``) and the LT read port serve one
load per cycle for all engines. A load of slot X passes the stages below.

=====  =====  ===================================================================================
Stage  Cycle  Action
=====  =====  ===================================================================================
I      s      Each engine with a loadable class, or with a pop and load (4.1), requests. A round
              robin over engines grants one, engines whose PF is not spent in the pick round
              (``pf_spent``, section 6.2) first. An engine that has lost 16 requests since its
              last grant, counting only cycles that follow one without a pick, goes ahead of
              the others until it is granted. The engine's class is P when loadable, else
              the next loadable class in turn. An activation in E0 loads when no engine
              requests (4.3). In a cycle in which the read in L yields, no engine is
              granted and the item in L is loaded again instead. LT is read at X, and the item (engine, context, class, X,
              generation) is registered into L and drives ``load_valid`` and ``load_slot``.
L      s+1    Storage reads header and metadata, unless the read yields (below). The LT
              output is the successor of X:
              ``lt_next_valid = has_next[X]`` or the link write of this cycle targets X;
              ``lt_next`` is that link's slot, else the previous link write's slot when it
              targeted X, else the LT data.
A1     s+2    ``load_header`` and ``load_meta`` arrive and are registered with the cost and
              data credits, the member of the item's context, ``nonempty[f][P]``, the aged
              mark of slot X, and the comparison of its arrival number with the P buffer of
              the PF and with a P of the same context in A2. A link write of this cycle that
              targets X replaces the carried ``lt_next``.
A2     s+3    The item is killed, committed or failed (5.3) from flops. A committed TLP is
              written into its class buffer.
W      s+4    The buffer entry is visible to the pick.
=====  =====  ===================================================================================

A class is loadable at I when its walk is READY, or NEXT with
``lt_next_valid`` high; its stop flag is clear; the context deficit exceeds
the loads in flight, or the quantum of a new activation is still on its way,
or the front is alone (4.1); and it has room. An NP or CPL class is not
loadable while a P of the function is in L, A1 or A2, or in its P buffer
with ``draining`` set, since the order check would fail it if that P is
older. A P buffer whose head lacks credits does not hold the class back, so
that a completion with RO can pass. Only the walk of the load in L can be in
NEXT, so ``lt_next_valid`` belongs to it. Room compares the *outstanding*
count (buffer entries plus items of (p, c) in L, A1 and A2) with C plus the
expected picks: room is outstanding < C + picks. The expected picks are the
picks of the buffer in the last four cycles, raised to 3 while the PF is not
spent and the buffer is not full, or while the PF is not spent, its head
passed the credit check in the previous cycle and a head was picked in
the previous cycle (``picked``). The PF counts as spent here only while ``pf_spent`` is high,
that is while a PF that is not spent had an eligible head in the last four
cycles (section 6.2). A buffer that is picked every cycle so lets one
queue stream at one load per cycle, a turn that starts on a buffer that has
not been picked lately loads at once, and a full buffer whose head lacks
credits, a full buffer while egress stops the picks, or a buffer of a spent
PF that is not picked, takes no more loads than it has entries. A full
buffer under egress backpressure would otherwise be loaded in vain in every
cycle, always from the bank of the same slot, and every TLP entering
meanwhile would take a slot of the other bank, until all free slots lay in
the bank that the scheduler streams next. Loads that find the buffer full fail at A2 and are
loaded again (5.3), and the engine is rewound when their context has left the
front (5.5). The *P probe*: the first P load of a context needs no room.

The P TLPs that hold an NP or CPL class back this way may all be younger than
its head, and a function that keeps sending posted TLPs would then hold it
for ever. A class that is held back in a cycle in which it would otherwise be
loadable, or whose load is refused by the order check at A2, sets its order
held bit in the context. The bits go with the function through the list
(bits 58:57 of its DRR word, or the tail word) and become the order probe
flags of its next turn, which is also the start of a new turn in place for a
front that is alone (4.1). A class with its order probe flag set is loadable
whatever P of the function is in flight or draining, and the flag clears at
its load. The loads of a turn are taken in this order: the P probe, so that
the number of the P head is known before the order check of any NP or CPL,
then a class with its order probe flag set, then P, then the other classes in
turn.

The read in L yields its port to an ingress header write when ingress claimed
the bank of X in the previous cycle, or when X's header is still in the
bank's pending word (storage design, section 2.2). The claim, the pending
word and the item in L are flops, so ``load_yield`` is known early in the
cycle. The item then does not go on to A1. It is registered into L again and
LT is read at X again, while no engine is granted, so the loads keep their
order, no walk moves and no load behind it is lost. A yield costs one load
cycle, and the load made again never yields, since the bank's pending word
is written in the yielding cycle and takes no new header. Claims occur only
while every free slot of the pool lies in the bank that the scheduler loads
and that bank's pending word is full, at most once per TLP that enters. The
slots of each queue alternate between the banks whatever the scheduler
loads, so a streamed queue loads each bank in every other cycle and the
pending words drain between its loads.

The walk of the loaded class becomes NEXT, with walk slot X. In L, a walk in
NEXT that is not loaded again becomes READY at ``lt_next`` when
``lt_next_valid``, and WAIT at X otherwise. A walk loaded again in L follows
``lt_next``. A walk in WAIT at X becomes READY at S when an E2 link write of
its own queue (function and class) has old tail X. The queue must match
because X may have been committed, picked and enqueued into another queue
since the walk reached it.

5.2 Successor at A2
-------------------

The commit of X from queue (f, c) takes the successor of X as the new head, in
this order:

1. ``has_next[X]`` is set: the ``lt_next`` carried from L and A1;
2. the link write of this cycle has old tail X: its slot;
3. an enqueue of (f, c) in E1 that found the queue non-empty: its slot;
4. an enqueue of (f, c) in E0 that finds the queue non-empty: its slot;
5. none: the queue becomes empty.

Cases 2 to 4 make an enqueue that meets the dequeue of the last TLP come first,
so it is not lost. ``nonempty[f][c]`` is cleared only in case 5, and an E0
enqueue in the same cycle sets it again.

Cases 1 to 3 are decided in A1 and registered. In A1 the queue tests
``has_next[X]`` as it will be after the updates of that cycle, the E1 stage
(the link write of A2) and the E0 stage (the E1 enqueue of A2). Only case 4
is compared in A2.

The write of ``nonempty[f][c]`` at a commit is registered and made one cycle
later, because the commit is decided late in A2. In that cycle the E0 lookup
and the A1 lookup of ``nonempty`` take the registered value when it is for
the same queue, and an E0 enqueue of the queue still sets the bit after it.

5.3 Commit
----------

The item at A2 belongs to context k of engine p. In order:

1. The item is *killed* when its generation differs from the context's
   generation of its class. It is dropped with no other effect.
2. It commits when all of the following hold:

   * cost is at most the context deficit, or no other function of the
     engine can take a TLP (4.1, *alone*);
   * order: it is P, a CPL with RO, or it is not blocked (below);
   * room: the buffer (p, c) held fewer than C entries at the start of the cycle.

3. Commit: the deficit falls by the cost (to 0 when the cost exceeds it),
   the committed head of class c takes the successor (5.2) or head valid
   clears, and the TLP is written into the buffer. A P commit sets ``p_last``
   to its arrival number, or leaves it invalid when that number is aged, and
   clears ``p_fail`` and ``p_head``.
4. Fail: the generation of class c in the context toggles, so the loads of
   (f, c) behind it are killed, and the committed head stays at X. When the
   context is the front, walk c becomes READY at X.
   Its stop flag is set only when the cost or the order refused the TLP. A
   fail for room alone leaves the class loadable, so it is loaded again when
   the buffer has room, and rewinds the engine when the context is no longer
   the front (5.5). A P fail sets ``p_fail`` to its arrival number unless
   it is already valid or the number is aged.

An NP, or a CPL without RO, of function f is *blocked* when one of these holds:

* in A1, a valid entry of buffer (p, P) had member f and an arrival number
  that is aged or older than its own, or the item in A2 was a P of the same
  context with such a number;
* ``nonempty[f][P]`` was set in A1, and the P head is or may be older than
  its own number. The first valid of ``p_fail`` and ``p_head`` is taken as
  the P head. When neither is valid, the head may be older unless ``p_last``
  is valid and newer.

``p_head`` is the arrival number of a P that was enqueued into an empty P
queue while the context held the function (a head set, or the activation of
a direct front). Every TLP before it has a lower number, and it is the P head
until it commits. The arrival number of the TLP in E0 is the count of
enqueues since the core reset, kept by the engines, because the ingress
numbers the TLPs in the order of their enqueues. The last rule treats a P
head that has not been loaded as older, which can only delay a TLP. Loading P
first makes that case rare. Reading the buffer and the non-empty bit in A1 is
safe: what changes before A2 can only remove a P (the check then blocks when
it need not) or add a younger one (which does not block).

A compare modulo 8192 is exact only while the two numbers are less than
4,096 arrivals apart. A number is therefore *aged* once two blocks of 2,048
numbers (``counter[12:11]``) have begun since its TLP was enqueued, which is
2,049 to 4,096 arrivals after it, where the counter is the arrival number of
the TLP in E0. The count in E0 is the reference, because every TLP that meets
the check has passed E0 and so has a lower number. The count at the ingress
runs ahead of it by the TLPs in the enqueue pipeline and would age numbers a
few arrivals early. An aged P is older than any TLP that it can still meet,
and every holder of a P number acts on its age as listed below.

========================  ================================================================
Holder                    When the number is aged
========================  ================================================================
P buffer entry            the entry's aged mark is set, and the entry blocks every NP and
                          every CPL without RO of its member
``p_fail``, ``p_head``    the valid bit clears, so the P head counts as older
``p_last``                the valid bit clears, and the P-loaded flag with it (below)
arriving P in A2          a commit leaves ``p_last`` invalid and writes the aged mark into
                          the buffer entry, and a fail leaves ``p_fail`` as it was
========================  ================================================================

A P can wait in its queue for any number of arrivals before its first load,
and its number then comes from the metadata, where it cannot tell a wait of
8,200 arrivals from a wait of 8. Each slot therefore has two age marks in
flops. *Old* is set at the first start of a block after the slot's enqueue
and *aged* at the second, and the enqueue clears both. The item in A1 reads
the aged mark of its slot, and the arriving number in A2 is aged when that
mark is set or when ``aged(counter, number)`` holds, which covers the cycles
by which the mark lags the count. The holders in flops test their own number
with ``aged(counter, number)`` in every cycle. Each of them takes only a
number that is not yet aged (a buffer entry takes an aged one with its mark
set), and the test holds from the first cycle in which it is.

``p_last`` belongs to a TLP that has left its queue, so no wait bounds its
age. Because it is dropped when aged, a valid ``p_last`` is always less than
4,096 arrivals behind any TLP that it is compared with, and the compare is
exact. The P-loaded flag clears in the same cycle, so the next P load of the
context is a probe, which learns the number of the P head even while the P
buffer is full. Without the probe, an NP older than the P head would be held
until the P buffer had room. An aged ``p_fail`` or ``p_head`` makes no probe,
because the probe would learn the same aged number.

5.4 Finalization
----------------

A done context with no loads in L, A1 or A2 is finalized in that cycle, from
its own flops, so that no commit of the cycle reaches the list or the active
bits. The function is empty when no head valid bit is set and no E0 enqueue
of the function is in the cycle. An empty function is dropped and its
context freed. Any other sets the append flag, and the append takes place in
a later cycle by section 4.2, when the DRR write port allows. When the engine
has no front, its list is empty and no activation of the PF is in the cycle,
the context instead becomes the front again (*resume*): the deficit takes
``min(deficit + quantum, 2047)`` and the walks start at the committed heads.

A front that leaves with no walk READY or NEXT with a successor has loaded
every TLP of its queues, so its turn ended on empty queues and its deficit is
cleared at finalization (interface specification, section 7.2). The emptied
flag of the context records this when the front leaves. A load of the context
that fails after that clears the flag, since its TLP is again at the head of
its queue and the deficit is kept. The deficit is cleared even when a TLP has
entered since the turn ended, and the function is then appended with
deficit 0.

Finalized functions rejoin the list in the order in which their turns ended.
Each engine keeps that order in its turn order flops, which record for every
context the contexts whose turns ended before its own (section 5.5 gives the
place of a suspended context). Only the context whose turn ended first among
the done contexts may be appended or resumed, so a context that is finalized
early waits for the last loads of an earlier one, at most three cycles.

5.5 Rewind
----------

A front leaves once its loads in flight cover its deficit, so a load can
still fail for room after its turn has ended. When such a load fails for room
alone in a buffer whose ``draining`` flag is set, the turn should have waited
for the buffer (section 4.1). The engine is then rewound in the next cycle
from the rewind register:

* every load of the engine in L, A1 and A2 is dropped, and the load counts of
  its contexts are cleared. These loads are all younger than the failed one,
  so none of them has committed;
* the failed load's context takes the front again, its done flag clears, and
  its walks start at its committed heads with the deficit that it has left;
* the front and every unfinalized context whose turn ended after the failed
  load's context are suspended, with their deficits and heads as they are.
  They take the front again in the order of their turns (4.1, *wake*);
* the engine makes no load, pop, resume or direct activation in that cycle.

The contexts then commit in the order of their turns, and each turn takes
exactly what its deficit allows. A suspended context is not finalized, and a
context whose P probe was dropped makes it again unless the number of its P
head is known. A load that fails for room in a buffer whose head lacks
credits does not rewind, since its turn ends there by the interface
specification, section 7.2.

A rewind keeps the list order of the interface specification, section 7.2.
A front that leaves, or that a rewind suspends, is placed in the turn order
after the done contexts that are not suspended and ahead of the contexts
that are suspended already, which followed it in the list. The suspended
contexts therefore take the front again, and rejoin the list, in the order
in which they left it.

6 Windows and Pick
==================

6.1 Class buffers
-----------------

Each class buffer holds C entries in arrival order. The oldest
``WINDOW_DEPTH`` entries are the window, and the youngest is the read-ahead
entry. An entry holds the header, slot, first cell and dwords, and in the P
buffers also the member, arrival number and aged mark (5.3). Each entry has
its own clock gate, opened by the commit that writes it. The aged mark is
clocked freely instead, because it is also set while the entry waits. The
commit writes the entry at the tail index, and a pick advances the head
index. The cost and data credits of the
head entry are kept in head registers, loaded in the cycle the head changes
(from the commit, or computed from the next entry's dwords), so the pick reads
them from flops.

6.2 Pick
--------

Every cycle with ``egress_ready`` high, one of the twelve buffer heads whose
class passes the credit check (section 7) is picked. The PFs are chosen by
weighted round robin over beats. Each PF has a signed round count of the beats
picked in the current round, and a budget of 16 times its round weight, which
is loaded from ``cfg_pf_weight`` at the first pick of each round. Its *spent*
flag is registered from the count (count at least budget), so a PF may take
one TLP more after reaching its budget. The current PF is kept while it has an
eligible head and is not spent. Otherwise the first PF after it, in order, with
an eligible head and not spent is taken. When every PF with an eligible head
is spent, the first of them from the current one is taken. The round stays
open while a PF that is not spent had an eligible head in any of the last
four cycles, and the spent PF taken meanwhile adds an excess to its count.
Otherwise a new round starts with that pick: every count falls by the budget
of the round that ends, a negative count is set to minus that budget, the
spent flags clear and the round weights are loaded. A weight written during a
round therefore applies from the next round, and the round in progress ends
on the budgets it started with. A PF passed over without a candidate thus keeps the part of its round
that it did not take, up to one round, and an excess is carried into the
next round. Within the chosen PF, the first eligible class after the PF's
last picked class is taken. The picked head's header, slot, first cell and
dwords are registered and drive ``pick_valid`` in the next cycle.

The round is held open because one load per cycle serves all four engines:
when several PFs stream short TLPs, each window is refilled only every few
cycles and is often empty at the moment of a pick. The spent flags also go
to the engines (``pf_spent``), whose load grant serves the PFs that are not
spent first, so that the loads follow the weights where they, and not the
egress, limit the picks. Engines of other PFs can request in every cycle
without filling a window (P probes behind full windows that lack credits,
loads refused by the order check), and then no pick ends the round. The
grant therefore serves an engine that has lost 16 requests in cycles after
one without a pick ahead of the others (5.1). Requests lost while TLPs are
picked do not count, because the picks then end the round within the
budgets of the PFs that are not spent, and a load granted to a spent PF
would let it take an excess whenever the window of a PF that is not spent
runs empty. An engine is therefore granted within 19 requests made in
cycles after one without a pick, or at the start of the next round. A spent PF is shown as spent
to its engine only while a PF that is not spent had an eligible head in the
last four cycles. Otherwise its next pick starts a new round, and its loads
and room are those of a PF that is not spent.

7 Credit Gate
=============

``fc_valid``, ``fc_class`` and the two limits are registered on input. For each
class and credit type the gate keeps the *available* count
``A = (limit - consumed) mod 2^N`` and the consumed count (N = 12 for header
and 16 for data credits). A head needing n credits passes when
``(A - n) mod 2^N <= 2^(N-1)``, for both types, unless the type is in infinite
mode, and only after the class has received an update since reset. Since n is
at most 256 data credits or 1 header credit, the check is made on ranges of A:
for data credits, A below 512 passes when ``A >= n``, A from 512 to 32767
passes, A from 32768 to 33279 passes when ``A - 32768 <= n``, and a larger A
fails.

A pick debits the available count in the same cycle, and the consumed count
one cycle later from a pending register. In a cycle with a registered update
for class c, the new available count is ``limit - consumed - pending``, less
the credits of a pick of class c in the same cycle, so the pick is checked
against the old limit and both are kept. All candidate values are computed
from flops beside the pick, which only selects among them. An infinite type
is neither checked nor debited.

8 Initialization
================

After reset the scheduler writes every word of DRR0 and DRR1 with quantum 8 and
all other fields 0, one word of each per cycle for 128 cycles, and then raises
``sched_init_done``. TT and LT need no pass, since every field is written
before it is read. All control flops listed in section 2.2 are reset to 0 or
empty.

9 Access per Cycle
==================

Each register file has one read and one write port. The table below states
the users of each port in priority order.

======  =====================================================  =====================================================
Memory  Read port                                              Write port
======  =====================================================  =====================================================
TT      E0 enqueue (tail of the queue)                         E0 enqueue (tail field, masked), same word
LT      I-stage load of the granted engine or of an E0          E2 link write (one 16-bit entry, masked)
        activation
DRR0/1  1. E0 activation read of a direct front                init pass (exclusive)
        2. list reads of the two PFs, in turn: head word,      1. E0 head set or activation append
           second word, or the member after it at a pop
                                                               2. re-append of the two PFs, in turn
                                                               3. quantum write, ahead of 2 once urgent
======  =====================================================  =====================================================

10 Latency and Throughput
=========================

An enqueue into empty queues of an idle PF in cycle *t* goes straight to the
front and loads in *t* (I), arrives in *t* + 2 (A1), commits in *t* + 3 (A2),
is picked in *t* + 4 and drives ``pick_valid`` in *t* + 5. A credit update in
cycle *t* is registered in *t* + 1, changes the available credits at the end of
*t* + 1, allows a pick in *t* + 2, and ``pick_valid`` follows in *t* + 3.

One queue streams at one load per cycle at any depth: the NEXT walk loads the
LT output of the same cycle, and a buffer picked every cycle has room for the
three loads in flight. A turn that starts on a buffer that is not full loads
at once as well, since room then counts on three picks (5.1). A change of
function costs no load cycle: the front leaves in the cycle in which it finds
nothing to load, and the next function loads in that cycle from its word in
flops (pop and load, 4.1). The second word makes the next head word ready in
the cycle after a pop, so a pop can follow in every cycle, and a pop and load
with a list of one is not refused for an enqueue or an append. Functions with
one TLP each are thus served at one per cycle per engine, and the contexts
cover the load pipeline (a context is freed in the cycle after its last
arrival and reused in the next). Two PFs share a DRR memory and its read
port, so two engines that both change function every cycle do so every other
cycle each.

A dropped function holds its context for four cycles, and a function that
is re-appended after its turn holds it for six, or seven when an activation
of its PF takes the DRR write port. Each engine has six contexts so that it
finds a free one in nearly every cycle when its functions are re-appended.
When every function of a PF has a header-only write with a read behind it,
each function takes a turn that ends on the order hold and then one that
drops it. The engine then loads and picks in nearly every cycle, and the
testbench measures 993 picks per 1000 cycles at depth 1 and 995 at
depth 3.

The testbench measures 1000 picks per 1000 cycles with one busy function,
with one read in each of the 256 functions, and with one read in each of the
64 functions of one PF, at depths 1, 2 and 3. The same holds with one read in
each of the 64 functions of one PF sent again as soon as it leaves, and with
two functions of one PF backlogged with header-only TLPs, both of one class
or each in a class of its own (every pair of classes, run class_pair_rate),
at depths 1, 2 and 3. With PF weights 1, 2, 3 and 4
and one-beat TLPs the beat shares match the weights exactly without
backpressure, and with ``tx_ready`` high in 50 to 70 percent of the cycles
they stay within 9 percent of them at every depth. With weights 5, 1, 3
and 162 and one function of each PF backlogged with header-only TLPs, the
PFs take 400, 80, 241 and 11,279 of 12,000 beats at depth 1, and 399, 79,
240 and 11,282 at depth 3, against shares of 350, 70, 210 and 11,368, within
one round of each plus one TLP
(run light_shares, which also checks three random sets of one heavy and
three light weights). With 420 header-only completions of one function
kept queued, or 210 each of two functions of one PF, the block sends 1000
TLPs in every 1000 cycles at depths 1, 2 and 3, and at least 996 with the
two functions at quanta 1023 and 1, while ``dma_ready`` stays high (run
deep_queue_rate). With two functions of one PF at quanta 1023 and 1, 2 or
4, filled in strict turn to 220 header-only completions or posted writes
each and then kept 220 to 228 deep, the block sends 996 to 999 TLPs in
every 1000 cycles at depths 1, 2 and 3, and ``dma_ready`` stays high (run
stream_bank_rate).

11 Decisions
============

The choices below go beyond the plan and the interface specification.

* The window and the read-ahead entry of a PF and class are one buffer of
  ``WINDOW_DEPTH`` + 1 committed entries. A TLP is committed two cycles after
  its data arrives, so the read-ahead entry never holds a TLP that may still
  be refused.
* A full class window whose head passes the credit check does not end a turn.
  Ending the turn there, under egress backpressure, would give every function
  about one TLP per turn whatever its quantum. A full window whose head has no
  credits ends the turn, so a credit-blocked class never holds the engine.
* A function alone on its PF renews its turn in place instead of being
  appended and popped again, and a finalized function goes back to an idle
  front the same way.
* Functions whose queues are all behind full, credit-blocked buffers do not
  count against a lone function (4.1). Their turns would otherwise have to
  pass, one pop per cycle at best, before a 4 KB posted write of quantum 8
  gathers its 65 beats, which delays the posted write behind blocked reads by
  hundreds of cycles.
* The DRR state word also holds a head valid bit per class, so a pop needs no
  lookup of the non-empty bits.
* The TLP order check treats an unloaded P head as older than the TLP being
  checked, so an NP or CPL may wait longer than PCIe requires, never less.
* The arrival numbers are compared modulo 8192. Every P number that the
  order check keeps is dropped or marked once it is aged (5.3), so a P that
  waits for any number of arrivals in its queue or window still blocks the
  NP and CPL TLPs of its function that arrived after it. An aged P also
  blocks those that arrived before it, and an NP or CPL that is still
  waiting 4096 arrivals after its own may be held behind a later P of its
  function. Both delay a TLP until that P is sent but never reorder it.
* The age of a P that waits in its queue is kept per slot, in 1,024 flops,
  since a queue can hold a P for longer than any range of its number.
* A slot is not enqueued anew within three cycles of its pick. The egress
  returns a slot no earlier than that, and the successor bypass of section 5.2
  relies on it.
