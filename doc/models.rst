.. ============================================================================
.. models.rst : Murphi models of the ordering, credit and scheduler rules
.. ============================================================================

========================================
txarb Transmit Arbiter: Protocol Models
========================================

1 Design
========

The PCIe ordering and credit rules of ``txarb`` are checked by two Murphi
models in ``model/murphi``. The message model (``txarb_messages.m``) holds the
rules of the interface specification, sections 4.4, 6 and 7, as components
that pass TLPs and credit updates to each other. The pipeline model
(``txarb_pipeline.m``) follows the scheduler design (queue manager, DRR engine,
load pipeline, class buffers, pick and credit gate) cycle by cycle, with its
tables and only the stalls and bypasses that the scheduler design states.

Both models are checked with Rumur (Debian package ``rumur``). The generated C
is compiled with ``cc -O2 -mcx16`` and run with 2 threads.
``model/murphi/run.sh`` builds and runs every configuration of section 5 under
``build/murphi`` and fails on an error, a violated property, a build failure
or a run past 300 s. It runs outside CI and takes about 35 minutes.

Each model also has a ``FAULT`` constant. ``run.sh`` sets it to inject one
known fault per run and requires that run to fail with the expected message,
so that every check is seen to catch a fault (section 6).

2 Message Model
===============

2.1 Components
--------------

Ingress admits a whole TLP into a free slot under the class room rule and
appends it to its queue. The DRR engine moves a queue head into the class
window of its PF when the window has room and the order rule allows it. The
pick sends the head of a window whose class has credits to egress, and egress
delivers it to the controller and frees the slot. The controller holds
received TLPs in its buffers, frees them in any order and at any time, and
sends cumulative credit limits. A pick and a credit update of one class may
fall in one cycle (rule "pick and credit update of one class in one cycle").

Every hand-over of a slot names the owner that gives it up, and a hand-over by
any other owner is an error. A load into a full window, a pick from an empty
one, a TLP that reaches the controller before its class was advertised or
beyond the advertised buffers, and a credit update applied when none was sent
are errors of the receiving component.

2.2 Sizes
---------

The sizes below are the smallest at which the class room, the shared windows
and the credit wrap all come into play.

=====================  =======  ===============================================
Item                   Value    Reason
=====================  =======  ===============================================
Functions              2        both in one PF, so they share its windows
Slots                  4        an NP needs 3 free slots under the class room
Window entries         2        ``WINDOW_DEPTH`` 1 plus the read-ahead entry
Egress entries         1
Credit counter width   2 bits   limit, consumed and allocated counts wrap
Controller buffers     2        at most half the counter range
Credits per TLP        1
=====================  =======  ===============================================

2.3 Properties
--------------

The properties are listed below. A liveness property holds when every reached
state can reach a state in which it is true.

==========  ========================================================================
Check       Property
==========  ========================================================================
Ownership   every slot is free, in exactly one queue, window or egress entry, as
            its owner says, and its queue or window matches its function and class
Data        the header that leaves equals the one written at ingress, and the slot
            memory is unchanged while held
Order       a TLP never leaves while an earlier TLP of its queue, or (for an NP or
            a CPL without RO) an earlier P of its function, is still queued or in
            a window
Credits     the controller never receives a TLP beyond its buffers, nor one of a
            class before that class's first update; the gate reads no limit
            before the first update, since the limit is undefined after reset
Deadlock    every TLP leaves, and the gate gets back every credit, while credits
            are returned
Blocking    with the finite class frozen (its credits never returned), every TLP
            that does not wait on it leaves, a posted TLP finds room, and with NP
            frozen a completion finds room
==========  ========================================================================

The stuck-state check of Rumur is off, because a frozen class stops its own
TLPs for good. The liveness properties take its place.

2.4 What the model leaves out
-----------------------------

* One class has finite credits in each run, and the other two are in infinite
  mode. ``run.sh`` checks each class in turn. The header and data types use
  the same arithmetic, so one type with one credit per TLP is checked.
* Cells, cell caches and the payload are not modelled. The class room is
  counted in slots.
* The DRR engine may load any function and class in any order, so every
  schedule of the real engine is covered. Deficits, quanta and PF weights are
  left out.
* The arrival order is exact (a checker relation). The finite arrival numbers
  of the design are in the pipeline model.
* Resets are not modelled beyond the start state, whose credit limits are
  undefined, as after a core reset.

3 Pipeline Model
================

3.1 Scope
---------

One rule is one ``core_clk`` cycle. Its inputs are an enqueue into E0 (slot,
function, class), a registered credit update and, in the any-order runs, the
class order of the front. The next state is computed from the state at the
start of the cycle, and the updates are applied in the order of the
scheduler design, so every same-cycle case is taken as written there. The
model contains:

* the tail table TT and the TLP-link table LT (one-cycle read, old data on a
  same-cycle write), ``nonempty`` and ``has_next``, and the enqueue stages E0
  to E2 with the previous link write;
* the DRR words in memory, with their order held bit, the previous-cycle
  write merge, the active list (count, head, tail), the tail word, the head
  word and the second word with their reads, a pop and an append in one
  cycle, and the DRR write port with E0 ahead of a re-append;
* contexts with their P-loaded flag and the P order fields ``p_last``,
  ``p_fail`` and ``p_head``;
* the age of the P numbers: ``aged(counter, number)`` from the top two bits
  of the counter difference, the registered block start, the old and aged
  marks of every slot, the aged mark of every P buffer entry, the drop of an
  aged ``p_last`` (with the P-loaded flag), ``p_fail`` or ``p_head``, and the
  commit of an aged P, which leaves ``p_last`` invalid;
* the front with walks, stop flags, the order probe flag and the activation
  quantum, the pop with its first load in the same cycle, renewal of a
  function alone on its PF and its new turn in place, idle, finalization,
  resume, and re-append in the order in which the turns ended;
* the load stages I, L, A1 and A2 with the P probe first, the hold on NP
  loads behind a P of the function and the order held and probe flags that
  end it, the deficit test over live loads, generations, kills, commits and
  fails, the successor order of section 5.2, the order check of section 5.3,
  and the rewind of section 5.5 with suspended contexts and their wake;
* the class buffers with the room rule over the expected picks,
  ``draining``, the class round robin of the pick, and the credit gate with
  its available, consumed and pending counts;
* slots returned to the free list three cycles after their pick, and taken
  lowest first.

The environment does not limit the wait of a P TLP. A P can stay in its
queue or in the P buffer while every later TLP of the run arrives, which at
2-bit arrival numbers is more than the whole range, so the order check holds
only with the aged marks of the scheduler design, section 5.3.

3.2 Sizes
---------

The sizes of the checked configurations are listed below.

=====================  =======  ===============================================
Item                   Value    Reason
=====================  =======  ===============================================
PFs, engines           1
Functions              2        two functions contend for the list and contexts;
                                3 in ``pipeline_three`` and fault 5
Classes                2        P and NP
Slots                  3        4 in ``pipeline_queue_wait`` and fault 8, so
                                that a P can wait in its queue while the
                                other TLPs pass
Class buffer entries   2        ``WINDOW_DEPTH`` 1
Contexts               2        at most one per function
Quantum, deficit       2, 2     every TLP costs one beat
Arrival numbers        3 bits   more than twice the slot count, as 8192 is for
                                512; 2 bits in the any-order, aged and
                                queue-wait runs, since at 3 bits a number
                                wraps out of the compare only five arrivals
                                after it, which takes six TLPs
Credits                2 bits   one finite class, 1 controller buffer
TLPs after reset       5        4 for the liveness runs, three functions and
                                fault 6
Classes of function 1  P, NP    P only in ``pipeline_queue_wait`` and fault 8
Egress                 ready    may stall in any cycle in ``pipeline_stall``,
                                the only run in which loads fail for room after
                                their turn has ended
=====================  =======  ===============================================

The quantum writes of the configuration path are not modelled, since the
quanta are constant, and the PF is never spent. With two or three functions
the list never holds three members while the front is busy, so the second
word is only read for the list tail, whose state it does not carry.

3.3 Properties
--------------

The model checks the order, data and credit properties of section 2.3 at the
pick, and the ones below.

===================  ======================================================================
Check                Property
===================  ======================================================================
Commit               a commit takes the oldest TLP of its queue, of the load's own function
                     and class
Ownership            every slot is free, returning, in one queue or in one buffer entry
Held state           every active function is in exactly one place (a context, the tail
                     word, or its DRR word while it is on the list and not its tail), and
                     that place's heads equal its queues' oldest TLPs; the head word and
                     the second word equal the DRR words they copy, and the list links
                     lead to the tail
Posted head          a valid ``p_fail`` or ``p_head`` holds the arrival number of the
                     oldest queued P of its function
Buffers              no class buffer holds more than C entries
Pipeline             a walk in NEXT has its load in L, a load arrives for a context that
                     counts it, a listed function has a queued TLP, and a first load in
                     the cycle of a pop comes with that pop
Deadlock             every TLP leaves while credits are returned; with the finite class
                     frozen, every TLP that need not wait on it leaves
===================  ======================================================================

The review cases are covered as follows. R2 and the second review's case 5
are the held-state property, with activations and appends in every cycle of a
pop, a head read and a finalization. R3 is the commit property with slots
reused three cycles after their pick and enqueues in every stage of a last
dequeue. T2 of the third review is the order property at 2-bit arrival
numbers, with a P that waits in the P buffer (``pipeline_aged``) or in its
queue (``pipeline_queue_wait``) until its number has wrapped out of the
compare range.

3.4 Reductions
--------------

Values that the design never reads are undefined or set to fixed values, so
that they do not multiply the states. These are the tails of empty queues,
the has-next bits and links of slots that no queue holds, the DRR words of
functions that are not a listed non-tail member, the head word and head read
data while the list holds fewer than two functions, the second word and its
read data while it holds fewer than three, the turn order between contexts
that have not both ended their turns, the generation of a class
with no load in flight, the order fields without their valid bit, and every
field of a free context, an idle front, an empty item and a walk in NONE. The
checker still compares every word that the design reads with the queues.
Arrival numbers are kept relative to the arrival counter and credit counts
relative to the consumed count, since the design uses only their
differences. The aging test also reads the counter's place within a
quarter of the range, which is kept as a phase (one bit at 3-bit arrival
numbers, none at 2 bits). The NP buffer entries keep no number, as in the
design, and the number of a P buffer entry with its aged mark set is fixed
at 0. The age marks of a slot that is not a queued P, or loaded as one, are
cleared.

3.5 What the model leaves out
-----------------------------

* More than one PF and engine: the load-port round robin over engines (so an
  activation into an idle front always loads in E0), the sharing of a DRR
  memory and its ports by two PFs, and the PF weighted round robin with
  ``pf_spent``.
* Completions and the RO bit. An RO completion skips the order check, which
  is one term of the commit.
* Cost above one beat and the deficit saturation at 2047.
* The per-class counts of the list, which the model takes from the listed DRR
  words instead of counting them.
* Slot banks. A read in L that yields its port to an ingress header write
  and is made again in the next cycle (scheduler design, section 5.1) is not
  modelled, nor are the pending words, the bank claim and the bank choice of
  ingress (storage design, section 2.2).
* Quantum writes from the configuration, egress backpressure
  (``egress_ready`` is always high), resets after the start, and the header
  and data contents beyond function, class and arrival number.
* Liveness of an NP that is still waiting half the arrival range after its
  own arrival, or that arrived before a P of its function whose number has
  aged. The design may hold it behind that P (scheduler design, section 11).
  The liveness runs use P-first loads and 3-bit numbers, where four TLPs do
  not reach these cases.
* NP TLPs of function 1 in the run with four slots. That run stops at five
  TLPs and lets function 1 send P TLPs only, since with both classes it took
  574 s (10.2 million states).
* The drop of an aged ``p_fail`` or ``p_head``. No run tells the design from
  one that keeps them valid. The other parts of the aged marks are each
  needed: without the P buffer marks ``pipeline_aged`` fails, and without
  the slot marks, with an aged P commit that sets ``p_last``, or with a P
  fail that sets an aged ``p_fail``, ``pipeline_queue_wait`` fails.
* The P probe that is armed again when ``p_last`` ages keeps an NP older than
  the P head from being held behind a full P buffer. That case needs an NP
  that has waited more than a quarter of the arrival range, which at the
  model's sizes lies beyond the previous item, so the model does not tell the
  rule with the probe from the rule without it.

4 Decisions
===========

The choices below were needed to write the models, and the specification and
the scheduler design should state them where they do not yet.

* An NP, or a CPL without RO, is loaded only when no earlier P of its function
  is in its queue or in the PF's posted window. A P in the window counts,
  because the window of another class may be picked first (message fault 1).
* An RO completion behind a non-RO completion of the same queue waits with it,
  because a queue is first in, first out (interface specification, section
  7.1). The first message run reported this as a liveness failure of the RO
  completion, and the property was corrected.
* A credit update that repeats the limit the gate holds changes nothing, and
  a newer update replaces one that the gate has not yet taken.
* A slot is not enqueued again until three cycles after its pick.
* The order check at A2 must hold for any load order. The P probe first and
  the hold on NP loads behind a P of the function only save loads that the
  check would fail, so the any-order runs let the front load an NP ahead of
  them.

5 Runs
======

The configurations that ``run.sh`` checks are listed below with their last
results (4 threads, on a shared machine). The whole script, with the
generation and compilation of every run, took 51 minutes. The largest run (``pipeline_queue_wait``) needed
about 330 MB. Rumur has no memory limit of its own, so none is set.

=====================  ==============================================  ==========  ======
Run                    Settings                                        States      Time
=====================  ==============================================  ==========  ======
messages_p             finite P, credits always returned               1,175,018   54 s
messages_p_held        finite P, may be frozen                         2,350,036   97 s
messages_np_held       finite NP, may be frozen                        2,634,164   150 s
messages_cpl_held      finite CPL, may be frozen                       2,363,452   106 s
pipeline               5 TLPs, safety only                             1,231,433   62 s
pipeline_three         3 functions, 4 TLPs, safety only                920,333     96 s
pipeline_any_order     loads in any order, 2-bit numbers, 5 TLPs       1,388,071   135 s
pipeline_aged          2-bit numbers, 5 TLPs                           1,340,445   77 s
pipeline_queue_wait    2-bit numbers, 4 slots, function 1 sends P      2,499,931   131 s
                       only, 5 TLPs
pipeline_live          4 TLPs, liveness                                323,211     106 s
pipeline_held_p        4 TLPs, P may be frozen                         646,422     82 s
pipeline_held_np       4 TLPs, NP may be frozen                        505,458     69 s
pipeline_stall         egress may stall, 4 TLPs, safety only           736,435     62 s
=====================  ==============================================  ==========  ======

Every fault run of section 6 failed with its expected message. Faults 7 and
8 were found after 193,063 and 553,134 states (9 s and 24 s).

6 Injected Faults
=================

Each fault below is injected by ``FAULT`` and must make its run fail with the
message given.

=====  ========  ==========================================================  ==================================
Model  FAULT     Fault                                                       Caught by
=====  ========  ==========================================================  ==================================
msg    1         the order rule ignores P TLPs in the window                 order check at the pick
msg    2         the gate ignores the first-update flag                      read of the undefined limit
msg    3         the credit test compares without the modulus                "every TLP leaves"
msg    4         no class room for NP (one function)                         "a completion finds room"
msg    5         a pick in the cycle of an update is not debited             controller overrun
pipe   1         as msg 5, in the gate's available count                     controller overrun
pipe   2         no successor from an E0 enqueue meeting the last dequeue    held-state property
pipe   4         the L stage follows LT without ``has_next`` (stale link)    commit property
pipe   5         a pop and an append of one cycle with a list of one append  held-state property
                 behind the popped function (three functions)
pipe   6         ``p_last`` never ages (loads in any order, 2-bit numbers)   order check at the pick
pipe   7         no aged marks: ``p_fail``, ``p_head`` and P buffer          order check at the pick
                 entries never age, and an aged P commit sets ``p_last``
                 (2-bit numbers)
pipe   8         no slot marks (2-bit numbers, 4 slots)                      order check at the pick
=====  ========  ==========================================================  ==================================

A pop and an append of one cycle with a list of one need a third function,
since with two the function that the front holds cannot be activated or
appended, so fault 5 runs with three functions. An append to a list of one
whose head word is at hand without a pop in that cycle needs a front that
stays busy for several cycles, which the model does not reach at these
sizes.

Faults 7 and 8 are the design before the aged marks and the design with
every mark but the slot marks (section 7.4). Fault 8 is not caught with
three slots, where ``pipeline_aged`` passes with it.

7 Counterexamples
=================

7.1 Two fronts in one cycle
---------------------------

Found in the scheduler design as first written, sections 4.3 and 5.4, which
both gave the idle front away in one cycle. The front of function A loads A's
first TLP and leaves in that cycle. In the next cycle the load commits, A's
context is finalized with TLPs left and, since the front is idle and the list
empty, resumes as the front. In the same cycle the first TLP of function B of
the same PF enters empty queues and, by section 4.3, becomes a new front as
well. The design now resumes a finalized context only in a cycle without an
activation or enqueue of its PF (sections 4.5 and 5.4), and the model does so.

Test case: in one PF, function A receives three header-only P TLPs back to
back with quantum 1, and function B receives one NP TLP, in separate runs
enqueued 0 to 8 cycles after A's first. Every TLP must leave once, in queue
order, and both functions must be served again afterwards.

Bench run ``fronts`` makes this case in each PF. B's read is enqueued 1 to 8
cycles after A's first TLP, and in place of 0 cycles it is enqueued one cycle
before it, because the ingress carries one TLP per cycle. After each case
both functions send one TLP again, and at the end of each PF both are kept
backlogged and must each take at least half of their quantum share of the
beats.

7.2 Walk woken by a link write of another queue
-----------------------------------------------

Found in the scheduler design as first written, section 5.1, where any walk
in WAIT at slot X became READY on a link write with old tail X. Function A,
alone on its PF, sends a P TLP into slot 0. Its P walk loads slot 0, finds no
successor and waits at 0. Slot 0 commits, is picked and returned. Slot 0 is
reused by an NP TLP of A and slot 1 by a second NP of A. The link write with
old tail 0 then moved the waiting P walk to slot 1, which was loaded as a P
TLP. The design now requires the link write to be of the walk's own queue,
and the model does so. At the sizes of section 3.2 and the leave rules of the
current design the front no longer keeps a waiting walk across the reuse of
its slot, so this fault has no run in ``run.sh``.

Test case: function A is alone on its PF, and its turn is held by a class
whose buffer is full and draining. A sends one P TLP and, three or more cycles
after that P is picked, two TLPs of its other class back to back, so that the
P's slot is reused by the first of them. Every TLP must leave once, with its
own class and header.

Bench run ``reuse`` makes the reuse of the P's slot certain. The interface
does not state which free slot is given out, so the run leaves only one slot
free. After a core reset only P TLPs get credits, and header credits alone.
Function B is in the next PF after A's. Reads of the two other PFs (500),
five P TLPs with payload in B's PF, which fill its P window behind TLPs
without data credits, and six header-only completions of A, whose window is
full and whose walk still has a TLP to load, hold 511 slots. A's header-only P takes the last slot and leaves.
A stays the front with its P walk in WAIT, because its completion class can
neither load nor drain and no other function of its PF is active. The first
P TLP of function B then takes the only free slot, and B's second P TLP is
admitted once one read gets credits and leaves. The second is linked behind
the reused slot, and both stay queued behind B's blocked P window. An NP or
CPL TLP cannot take the last free slot, since the class room keeps two slots
or one slot free for them, so the pair is of another function's P queue and
not of A's other class. Every TLP must leave once, in queue order, and B's TLPs
must not leave before credits for the writes ahead of them. The run makes the
case with A in each PF and 0 or 6 idle cycles before the pair. With the fault
of this section put back into a copy of the RTL, the run fails in every case
(run record *Deterministic Slot Reuse*).

7.3 Stale p_last passes an NP ahead of a waiting P
--------------------------------------------------

Found in the scheduler design as first written, section 5.3, where
``p_last`` stayed valid until the next P commit of its context. Function A's
context commits P1, so ``p_last`` holds P1's arrival number, and keeps A as
its front (A alone on its PF renews in place). P2 is queued behind P1, and at
least 4096 TLPs of any function arrive before an NP of A is loaded ahead of
P2. At A2 ``nonempty[A][P]`` is set and neither ``p_fail`` nor ``p_head`` is
valid, so the NP is checked against ``p_last``. P1 is now half the number
range or more before the NP, so ``p_last`` compares as newer than the NP, the
NP is not blocked, and it is committed ahead of P2 and can be sent first.
This breaks the interface specification, section 7.4. The decision that the
compare is exact only while at most 4096 TLPs arrive during the wait of a P
does not cover it, because the age of ``p_last`` is the time since a commit
and not a wait.

The design now drops ``p_last`` 2,049 to 4,096 arrivals after its TLP took
its number and arms the P probe again (scheduler design, section 5.3), and
the model does the same. With P-first loads and the hold on NP loads behind
a P of the function, the model finds no path to this case at its sizes with
the old rule either. P2 is loaded ahead of the NP whenever it can be, and a P
buffer that is full keeps P1 in it, where the window check blocks the NP.
The new rule is kept because the order check must hold for any load order
(section 4). Run ``pipeline_stale_p_last`` puts the old rule back with the
loads in any order and fails within four TLPs, and ``pipeline_any_order``
passes with the new rule.

Test case: PF 0 holds only function A, and A's NP queue is never empty
after the first read. A sends one P TLP, then 4,100 header-only NP reads while
the other PFs add traffic, then one P TLP and one NP read back to back. The
case is repeated with 0 to 3 idle cycles between the last two, so that in one
of them the NP is loaded before the P. The NP must never leave before the P.

Bench run ``stale_p_last`` makes this case with one short TLP of PF 1, 2 or
3 after every 16 reads, which gives 4,358 arrivals from the first P to the
last read. The last P follows the reads after 0 or 1 idle cycles. The run
fails when the read queue of A runs empty before the last read arrives, or
when the arrivals fall outside 4,097 to 8,191. It passes on the RTL both with
and without the aging of ``p_last``. P2 is enqueued before the read and is
loaded first (the scheduler design, section 5.1), so the read is held back
until P2 is sent and the run does not reach the ``p_last`` compare. The model
reaches the case only with the loads in any order.

7.4 Waiting P wraps out of the compare range
--------------------------------------------

Found by the third design review in the scheduler design with ``p_last``
aging but no other age (section 7.3). Function A's P TLP gets no credits and
waits in the P buffer while 4,096 or more TLPs of other functions arrive.
An NP of A then arrives and is loaded. In A1 the window check compares the
P's number with the NP's, and since the two lie half the number range or
more apart, the P compares as newer. The NP is committed and sent ahead of
the P, which breaks the interface specification, section 7.4. A P that waits
in its queue goes wrong the same way through ``p_fail``, ``p_head`` or the
``p_last`` that its late commit sets.

Run ``pipeline_no_aged_marks`` (fault 7) fails at four TLPs. A's P (number
0) is committed into the P buffer before the first credit update, function B
sends an NP and a P, and A's NP (number 3) enters the slot that B's NP has
left. Modulo 4 the P compares as newer, and the NP is picked while the P
waits. The design now keeps an aged mark per P buffer entry and drops an
aged ``p_fail`` or ``p_head`` (scheduler design, section 5.3), and the model
does the same.

A P that waits in its queue needs the slot marks, because
``aged(counter, number)`` holds only from 2,049 to 4,096 arrivals after its
number until 6,145 to 8,192 after it. Run ``pipeline_no_slot_marks`` (fault
8) keeps every mark but the slot marks and fails at five TLPs, with no
credit update. A's NP, P1 and P2 arrive, then B's P. A's turn passes to B
while P1 waits in its queue, and by the time P1 is committed three later
TLPs have arrived (P2, B's P and a second NP of A), so the counter has gone
round the whole range of 2-bit numbers. P1's number no longer tests as aged,
its buffer entry gets no mark, and ``p_last`` takes a number that reads as
the newest. A's second NP is then committed and picked ahead of P1 and P2.
With the slot marks P1 commits aged, and ``pipeline_queue_wait`` passes.

Test case: one function's P TLP gets no P credits while more than 4,096
TLPs of other functions arrive. In one case it waits in its window. In the
other it waits in its queue behind earlier P TLPs of its own and is
committed more than 6,145 arrivals after it took its number. A read of the
same function follows, and must not leave before the P.

Bench run ``aged_posted`` makes both cases for function 5, with 0 to 3 idle
cycles between the TLPs. In the first a P numbered 100 waits in its window
while 4,100 reads and completions of functions 64 to 255 arrive. In the
second a P numbered 2047 waits behind four earlier P TLPs of function 5, and
credits for exactly those four arrive after 6,200 arrivals, so it is
committed then. The run fails when the read leaves while the P waits.
