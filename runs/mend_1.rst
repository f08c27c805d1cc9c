.. ============================================================================
.. mend_1.rst : first layout of the mended RTL, run mend1
.. ============================================================================

==================================================
Run Record: First Layout of the Mended RTL (mend1)
==================================================

1 Run
=====

Run mend1 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of 7f4f00c, with empty build and
home folders, on the RTL after release 1.0 (README, section *RTL after
release 1.0*). The machine also ran CI twice (runs ci32 and ci33) and bench
builds beside it for part of the time, so its stage times are longer than
those of run final14. The run was stopped in the fifth pass of its detailed
route, 5 hours 29 minutes after its start, for lack of time. No routed
database, sign-off, hand-off view or own check on the routed block came of
it, so no figure here is a sign-off figure.

2 Stages
========

The table below gives each stage that ended, with its time and figures.
Setup is at SS with 5% OCV and hold at FF, in the flow's own mode, after the
stage's repair; the figures of run final14 on release 1.0 stand beside them.

==================  ========  ==========================================  ==========================================
Stage               Time      mend1                                       final14
==================  ========  ==========================================  ==========================================
Synthesis                     116,452 cells, 30,893 um2 with the macros   107,943 cells, 29,988 um2
Floorplan                     utilization 53.6% of the fixed core         52.04%
Global placement    46 min    timing-driven, +6.47% area in its repair    18 min
Clock tree          39 min    setup -293.7 ps on 4,109 endpoints before   setup -70.5 ps, TNS -0.183 ns,
                              repair, -84.7 ps and TNS -0.217 ns on 70    hold +5.0 ps
                              after (worst at ``scan_out[1]``); hold
                              +5.0 ps with 7,344 hold buffers
Global route        57 min    0 overflow after 5 extra passes,            0 overflow after 2 extra passes,
                              1,622,554 um; setup -14.3 ps, TNS           setup -26.4 ps, TNS -0.169 ns,
                              -0.479 ns, hold -1.9 ps (151 hold buffers)  hold +4.0 ps
Detailed route      stopped   markers after passes 0 to 4: 124,308,       no marker after pass 13
                              26,454, 23,554, 4,149, 2,158; 22 GB
==================  ========  ==========================================  ==========================================

At the global route 1,008 registers stood behind 23 split clock leaves fed
over more than 120 um, and 50 of them got extra hold uncertainty in the
repair, up to 20.7 ps.

3 Size
======

The instance check of the project, run on the global-routed database
(``5_1_grt.odb``), counted 131,217 instances without fill, decap and tap,
131,199 logic cells and 18 macros, against the plan's limit of 123,423
(*txarb Implementation Plan*, section 6): 12.7% more than the synthesized
116,452. The routed ECO only swaps threshold voltages, and the detailed route
adds no cell, so the routed block would hold about as many. The miss is an
open item (``instances``).

4 Not run
=========

The detailed route did not finish, so the routed ECO, the fill, the
hand-off views, sign-off (timing at every corner in ``func`` and ``shift``,
slew, clocks, IR, power, DRC, LVS, equivalence, gate-level simulation), the
own checks on the routed block, the scan shift and the four-state
simulation were not run on the mended RTL. The shift timing of ``scan_en``
and ``test_mode`` is still unmeasured, and no layout picture of the mended
RTL was made.
