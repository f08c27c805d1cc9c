.. ============================================================================
.. bench_reuse.rst : bench run reuse made deterministic
.. ============================================================================

=========================================
Run Record: Deterministic Slot Reuse
=========================================

1 Cause
=======

Bench run ``reuse`` stands for the counterexample of the protocol models,
section 7.2: a P walk that waits at slot X must not be woken by the link
write of another queue whose old tail is X. Up to 7449bd5 the run held
function A's turn with a draining backlog and sent A's pair 0 to 8 cycles
after A's P TLP left, behind 0 to 3 TLPs of another PF. The interface does
not state which free slot is given out, and many slots were free at the
time, so the run could not make the pair reuse the P's slot. With the fault
put back it still passed.

2 Fix
=====

At a5e2d94 the run holds the rest of the pool with TLPs that have no
credits, so the slot that A's P TLP returns is the only free one. After a
core reset only P TLPs get credits, and header credits alone. Reads of two
PFs (500), five P writes with payload in B's PF, which fill its P window
behind writes without data credits, and six header-only completions of A,
whose window is full, hold 511 slots. A's P TLP takes the last slot and
leaves. A stays the front with its P walk waiting at that slot, since its
completion class can neither load nor drain and nothing else of its PF is
active. B's first P TLP then takes the only free slot, and B's second is
admitted after one read is given a credit and leaves. Its link write has the
reused slot as old tail, while both of B's TLPs wait behind B's blocked P
window.

An NP or CPL TLP cannot take the last free slot, because the class room keeps
two slots or one slot free for it. The pair is therefore of another
function's P queue, not of A's other class as in the model's test case. The
fault wakes any walk waiting at the old tail, so the queue that reuses the
slot does not matter to it. The run makes the case with A in each PF and 0
or 6 idle cycles before the pair, eight cases in all.

3 Check with the Fault
======================

The fault was put into a copy of the RTL in the build folder: the wake-up of
a walk in WAIT in ``txarb_drr`` lost its function and class compare, as in
the scheduler design as first written. The bench of 7449bd5 and that of
8dde414 were built against the copy and against the RTL as committed, and
run with ``+test=reuse`` (``+max_errors=200`` for the new bench). The old
run passed with the fault. The new one failed in every case: B's second TLP
is loaded by A's waiting walk, committed into A's P window and sent ahead of
B's first, as the first lines show.

.. code-block:: text

   ERROR cycle 1131: TLP 514 of function 81 class 0 leaves at queue place 1, expected place 0
   ERROR cycle 1218: slot of function 36's posted TLP reused by function 81 after 0 idle cycles:
                     a posted TLP of function 81 left while its PF's posted window was blocked
   ERROR cycle 1229: TLP 513 of function 81 class 0 leaves at queue place 0, expected place 2
   BENCH FAIL: 32 errors, first: TLP 514 of function 81 class 0 leaves at queue place 1, expected place 0

The results before and after are listed below. The times are Verilator's
processor time of the run alone.

==========================  ================  ====================  ========  =======
Bench                       RTL               Result                Cycles    Time
==========================  ================  ====================  ========  =======
7449bd5, 144 cases          as committed      pass                  70,514    0.90 s
7449bd5, 144 cases          fault put back    pass                  70,514    0.84 s
8dde414, 8 cases            as committed      pass                  12,007    0.15 s
8dde414, 8 cases            fault put back    fail in all 8 cases             0.09 s
==========================  ================  ====================  ========  =======

At ``WINDOW_DEPTH`` 1 the new run fails with the fault in all 8 cases as
well, and run ``sched``, which runs ahead of it in the same chain, already
fails there.

4 Not Checked
=============

The run was checked with the fault at ``WINDOW_DEPTH`` 1 and 2 only, and
passes without it at 1, 2 and 3. The fault was not put back into the Murphi
pipeline model, which does not reach it (protocol models, section 7.2). The
run relies on the class room of the interface specification, section 4.4,
to keep the pool full, and a change of the room table would need new counts.
