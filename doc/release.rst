.. ============================================================================
.. release.rst : release note of txarb
.. ============================================================================

===================================
txarb Transmit Arbiter: Release 1.0
===================================

1 Release
=========

Release 1.0 of ``txarb`` is the design at commit b98060c, built by run
final14: ``make signoff`` of every stage in a clean clone of that commit, with
an empty build folder and an empty home folder, followed by
``signoff run signoff/txarb.toml --release`` on that run's database in its own
output folder. Run final14's sign-off inside ``make signoff`` ended in
``SIGNOFF PASS`` with 28 checks passed, and the release sign-off, in a clone
of cadd9d6 (b98060c with the run's ``runs/signoff.csv`` and open items),
ended in ``SIGNOFF PASS`` with 29 checks passed, the recorded figures among
them. The commits after b98060c change only the records of
the release (README, ``doc/``, ``runs/``, ``runs/signoff.csv`` and the open
items of ``signoff/pending``) and none of the flow's inputs; the sign-off
reads the last two, and the release sign-off ran on them as committed in
cadd9d6.

The run record is *Run Record: Release 1.0*; the hand-off views are written by
``make handoff`` from the routed database and are not committed (*txarb
Transmit Arbiter: Hand-off Views*, section 1).

2 Changes since the first full pass
===================================

The first full pass was run full5 (commit 0904685): ``make signoff`` from a
clean clone ended in ``SIGNOFF FAIL`` with 16 checks passed, setup -327.5 ps
at SS, hold -83.2 ps at FF, 834 pins over their slew limit, clock skew
229.5 ps and 20 router markers. The changes below took the block from there
to release 1.0; each names its commit, and the run records in ``runs/`` give
the figures before and after.

2.1 RTL
-------

The RTL was frozen after full5 with three changes, each with a reason from a
report:

- ``WINDOW_DEPTH`` 1 at the freeze (32913fd), the depth nearest the planned
  size with every bench limit met.
- One core reset register per unit, one stage behind the synchronizer
  (afc1013), for full5's worst setup path, which ran from the single core
  reset register across the strip to a cloned clock gate's enable.
- An egress output stage whose next beat is chosen from registered state
  only, so that ``tx_ready`` steers only the hold select at each output
  register (1031be9), for the ``tx_ready`` round trip of run final1
  (-226 ps at SS after the tree). The function is unchanged.

2.2 Floorplan and placement
---------------------------

- A fixed 4:1 outline of 493.56 x 123.39 um from 52% of the frozen
  synthesis, no longer recomputed on each synthesis (e8aaf33).
- Output registers moved to their pins after global placement (9dd212a),
  and an input's first gates with them within 120 um of the input pin
  (cf80465, 7976741).
- Regfile columns spread to the row's height with a gap between their two
  macros (a2df76a); rows cut out of the macro row's west corner (e22731c);
  channels between macro columns capped at 25% placement density during
  global placement, their partial blockages removed after it (8d843d0,
  ab37d50).

2.3 Clock tree
--------------

- A tree stage of its own (``flow/clock_tree.tcl``, e8aaf33) in which a clock
  net whose estimated sink slew exceeds its limit has its sinks cut into
  groups of at most 25 um, each fed by a copy of the driver, and a
  clock buffer far from its one compact sink group moves to the group
  (640ce75); the own clock check reports each macro clock pin's latency
  against the register mean (ecd3683).
- Scan chain ends picked by clock arrival, within 15 ps of the functional
  port registers' mean (b4d9713, 9c302c6), and each scan output driven by a
  buffer of its own (ca7eaa7).
- Clock gates moved with their root buffers to free points of a 5 um grid
  and padded by 20 sites (72c98c1, 8190890).
- Each metadata macro lifted 96 nm off the cell-link macro below it at the
  tree stage, with its M4-M5 vias and M5 straps (b7be5e7).

2.4 Routing and repair
----------------------

- A repair stage on the global routes for slew, load and hold at the slow
  and fast corners (a2a8fc7, 913c5a4, fe95d9b), with extra hold margin
  behind split clock leaves fed over more than 120 um, a quarter of the
  worst hold path's launch-to-capture skew (601a958).
- Less reserve on the layers that cross the macros (be25961, 6890629).
- The detailed router runs up to 14 passes with its own stop on convergence
  (8ab0140).
- A routed ECO inside ``make signoff`` that repairs setup, slew and hold by
  threshold-voltage swaps with extracted parasitics before the fill step
  (bc852b3, 3c046d3, 26f452f, 1e624b2), with a hold target of 10 ps
  (0b9f396).

2.5 Verification and CI
-----------------------

- Bench runs written from the specification (turns, older_reads, a
  deterministic reuse, posted_beside, deficit_wait and posted_turns; f371a54,
  f441a97, 4e0ac45), which catch earlier mutant survivors and the reuse
  fault; mutants caught 28 of 30 and 19 of 20 (run final14). Three further
  runs fail on the RTL and are listed (section 3).
- The floorplan check measures each port register's distance to its pin
  against limits from the port budgets (1e2db50, 3e8deb1); the instance
  check takes the planned size of the frozen RTL (c08d6da).
- CI brought from about 30 minutes to 11 to 16 minutes without dropping a
  check (318dc95, 4ac34c0; runs ci19 to ci21).

3 Open items
============

The items below stay open in ``signoff/pending``, outside the sign-off's
checks, each with its figure:

- Three bench runs written from the specification fail on the frozen RTL:
  ``read_before_posted`` (reads held behind a probe of the posted head),
  ``turn_order`` (a function takes two turns in a row when re-appends are
  held back) and ``posted_beside_wide`` (a read turn takes more or fewer
  TLPs than its quantum beside long writes); a further form of
  ``posted_turns`` failed once and is listed too. Each needs an RTL fix or a
  change of the interface document, and none is made in release 1.0.
- The ECO with repair buffers and an incremental route (``make flow-eco``)
  does not finish its detailed route, so ``make signoff`` repairs the route
  by threshold-voltage swaps only (``eco_stage``).
- ``port_timing`` keeps the history of the ``tx_ready`` paths up to run
  final4. In run final14 the worst setup path at SS is again a ``tx_ready``
  path, into the egress skid count (``u_egress.skid_count[1]``), and it meets
  at +20.6 ps.

The margins that are thin on run final14 are hold at FF (+1.2 ps), the
clock-pin slew at TT (52.2 of 60 ps) and the detailed route, which ended
with no marker after pass 13, one before the flow's end. Every figure that
rests on the macros' abstract views or their typical-only timing models is
an estimate.
