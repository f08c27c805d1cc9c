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
those of run final14. The first part was stopped in the fifth pass of its
detailed route, 5 hours 29 minutes after its start, for lack of time.

The second part resumed the same clone at the detailed route: the clone was
brought to 44986bd, whose RTL, constraints and flow settings are those of
7f4f00c (the commits between them change the bench, documents, CI targets
and own checks), and ``make signoff`` was started again with
``FLOW_THREADS=14``. The flow found synthesis to global route up to date and
ran only the detailed route, from the first part's global-routed database.
It was stopped in the eleventh pass, 3 hours 50 minutes after its start,
since the markers had stopped falling (section 5). No routed database,
sign-off, hand-off view or own check on the routed block came of either
part, so no figure here is a sign-off figure.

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
Detailed route      stopped   1,307 markers after pass 9 (section 5);     no marker after pass 13
                              22 to 25 GB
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
and ``test_mode`` is still unmeasured, and there is no picture of a routed
block of the mended RTL.

5 Detailed Route
================

The second part repeated the first part's passes 0 to 4 to the marker, so
the router is repeatable at a fixed start. The table below gives the markers
after each pass and its time.

======  ========  ========
Pass    Markers   Time
======  ========  ========
0       124,308   33.3 min
1       26,454    30.1 min
2       23,554    20.4 min
3       4,149     20.0 min
4       2,158     12.7 min
5       1,708     13.5 min
6       1,471     13.0 min
7       1,376     17.8 min
8       1,344     25.5 min
9       1,307     26.2 min
======  ========  ========

From pass 6 on each pass removed 2 to 14% of the markers, and its time grew
while its processor time stayed at 45 to 56 minutes, since the work was left
in a few windows. Pass 8 ran beside CI, pass 9 alone. Run final14 had 92
markers after pass 5 on release 1.0.

The router's report after pass 5 (1,708 markers) places them in two windows,
shown as black frames on the global-routed placement in
``runs/mend1_markers.png`` (drawn by ``flow/layout_image.py`` with
``-rd markers=`` and the report of pass 5).

* 557 markers lie over the queue's tail-table macro (x 205.7 to 214.1 um,
  y 52.6 to 86.2 um), the westernmost macro of the array, 532 of them
  inside its outline, on M6 (316), M5 (123), V5 (83) and M4 (35). The nets
  are the tail table's write data, read data and mask, the DRR state
  memory's write mask, and the clock nets of the window buffers and egress
  entries, which cross the macro above its M4 obstruction. The global route
  saw no overflow there, so its M5 and M6 capacity over the macro is above
  what the detailed router finds.
* 1,059 markers lie in the logic at x 110 to 145 um and y 40 to 75 um, on
  M2 (427), M3 (322) and M4 (173). The window of 25 by 25 um at x 115 um,
  y 45 um holds 2,085 cells, mostly DRR logic (AO21, OA211, AO221, NAND2)
  and scan flops, at 41.8% of its area: the placement density is met, and
  the misses are at pin access. The nets are the root and first-level clock
  nets of the window buffers' entry clocks (``clknet_0`` and
  ``clknet_1_0_0`` of ``u_window.g_buffer[i].entry_clk``) among the others.

Release 1.0 routed clean with the same floorplan, so both windows come from
the added DRR logic of the mends (8,926 more synthesized cells) in the
logic west of the macros and from the wires that it sends over the tail
table. The fixes for the next layout run follow from the two windows: a
global-route capacity reduction on M5 and M6 over the tail-table macro, so
that the global route spreads its crossings, and more room around the
window buffers' entry clock gates and the DRR logic around them in
placement. Neither has been taken into the flow.

Run grt_region is a trial of the first fix at the global route only: two
global routes of mend1's clock-tree database (``4_cts.odb``) in one script,
with the flow's layer reductions and routing layers and without its timing
repair, one as the flow has it and one with a further 30% reduction on M5
and M6 over both queue macros (x 205.7 to 214.1 um). Both end with no
overflow, in 3.4 and 4.0 minutes. The table below gives the guide area
summed over nets on each layer over the tail-table macro, read from the
guides of each route.

=====  ===================  ===================
Layer  As the flow has it   With the reduction
=====  ===================  ===================
M4     79 um2, 246 nets     89 um2, 244 nets
M5     79 um2, 127 nets     68 um2, 107 nets
M6     956 um2, 207 nets    540 um2, 120 nets
=====  ===================  ===================

The reduction moves 87 of the 207 nets off M6 over the tail table, and
lengthens the wire by 1.0% (1,638,271 to 1,654,410 um). The detailed
route was not run on it, so whether the markers over the macro clear is not
known.

6 Trial of a Sixth DRR Context
==============================

Run ctx6_trial is a build with six contexts per DRR engine (``CONTEXTS``
6 in the DRR engine, nothing else changed) of the RTL of mend1. Bench
run ``posted_read_rate`` sends 993 TLPs per 1,000 cycles in each PF with it
(800 with five), and every sign-off bench run passes with the figures
unchanged (1000, 1000, 7, 11); the trace check of the reference model passes.
Its synthesis holds 122,507 cells and 31,592 um2 with the macros, 6,055
cells and 699 um2 more than the RTL of mend1, of which 488 are flops of the
engine contexts and the turn-order matrix. No layout run was made of it.
