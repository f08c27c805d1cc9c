.. ============================================================================
.. closure_7.rst : clock gates spread over a grid, longer detailed route
.. ============================================================================

==============================================================================
Run Record: Clock Gates Spread over a Grid (run final11)
==============================================================================

1 Causes
========

Router markers at the DRR context register
    92 of run final10's 98 sign-off router markers, its 5 named LVS shorts
    and its one DRC marker lay within x 128 to 138 um, y 54 to 66 um, among
    the flops of the DRR context register (``u_drr.ctx_q``) and their OA222
    multiplexers. The class buffer entries' 24 clock gates and their root
    buffers stood there too, since each entry's 164 to 186 gated flops lie
    over x 30 to 240 um and the whole height of the die, which gives every
    entry's gate the same centre. Final10 padded each gate and root buffer
    by 80 sites a side where the tree had put them. On its routed block
    (``5_2_route.odb``, before fill) the window had 16.4% of its row length
    free and not next to a padded cell, and 33.0% free beside padded cells;
    windows of like cell density at x 60 to 70 and 170 to 180 um had 42.8%
    and 52.7% free, none of it padding. 58% of the window's 410 cells abutted
    the cell to their west, against 37% and 38% there. So the padding kept
    the gates apart from each other but packed the logic beside them. At the
    tree stage (``4_1_pre_repair.odb``), the share of cells that abut on both
    sides in the 10 x 12 um tiles at x 130 to 140 um, y 48 to 72 um was 31%
    and 33% in final10 against 13% and 15% in final9 (no padding), with 20
    gates and root buffers in each tile (final9: 4 and 40).

Markers at the link macros
    Two markers of final9 and final10 lie at x 244.4 and 255.4 um, y 44.2 um
    on M4: each metadata macro stands on a cell-link macro with no gap, and
    its lowest output pin, ``rd_out[0]`` on M4, lies 48 nm above its south
    edge, so the link macro's wide M4 obstruction is 48 nm from the pin's
    wire, where the kit's M4 spacing table asks 72 nm beside wide metal.
    The router cannot clear it by any pass.

Detailed route stopped early
    Final10's router was stopped after pass 10 while its markers still fell
    (309, 240, 203, 162, 108 and 103 after passes 5 to 10, 4 to 8 minutes
    a pass).

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
8190890      after the tree, each clock gate is moved with its root buffers, in name
             order, to the nearest point of a 5 um grid around its place where no
             earlier gate stands within 5 um in x and in y (not onto a macro); the
             padding is 20 sites a side (was 80) (``flow/gate_padding.tcl``)
8ab0140      the detailed route may go on to pass 14 (was 10)
===========  ==========================================================================

3 Trials
========

The tree stage (``scripts/cts.tcl`` of the flow with the project's hooks)
ran on a copy of final10's ``3_place.odb`` and the placed chain listing,
outside ``make signoff``. The tile figures are from ``4_1_pre_repair.odb``,
written after the gates are placed, the chains reordered and the clocks
split.

=======================================  =====================================================
Trial                                    Result
=======================================  =====================================================
padding 24 sites, gates in place         tiles at x 130-140 um: 18% and 14% of cells abut on
(seven threads)                          both sides; 73 of 85 gates and root buffers within
                                         2 um of another
padding 40 sites, gates in place         20% and 18%; 72 of 85 within 2 um
(seven threads)
gates moved over a 5 um grid, padding    33 of 41 gates moved, largest move 25.0 um; 4 to 8
20 sites (as committed, 12 threads)      gates and root buffers per tile at x 120-140 um
                                         (final10 up to 20); 9% to 13% of cells abut on both
                                         sides (final10 31% and 33%); 7,837 hold buffers
                                         (final10 7,786); worst setup after the stage's
                                         repair -174.1 ps at ``scan_out[1]`` (final10
                                         -137.2 ps)
=======================================  =====================================================

The worst setup path of the tree stage is, in both, the scan output of
chain 1: the tail flop stands 535 um from its port behind one BUFx24 and
an unbuffered wire, timed on placement parasitics. The trials were started
without the flow's list of cells that the repair may not use, so the
platform's list applied and the tail flop kept its x1 size (final10's
repair made it SDFHx4), which accounts for the 37 ps; run final11's own
tree stage read -137.5 ps there. The repair on the global routes buffers
such wires.

A floorplan with one row height (0.27 um) between stacked macros, which
clears the link macros' M4 spacing (section 1), was judged at placement
only: the flow's floorplan and placement stages on final10's synthesis
(three threads), with ``flow/report_place.tcl`` at the slow corner in
func. A control with the committed floorplan, the same threads and the
same inputs came within 3 ps of TNS of final10's own placement (-117.5 ps,
-2,194.3 ps on the same report).

=================================  =============================  ============================
Figure                             control (committed)            0.27 um between macros
=================================  =============================  ============================
Worst setup at placement           -117.5 ps (``scan_out[0]``)    -121.0 ps (``tx_ready`` to
                                                                  ``u_egress.tx_data[442]``)
Total negative slack               -2,196.6 ps                    -15,991.0 ps
tx_ready to tx_data, worst         -48.8 ps                       -121.0 ps
Cells after placement              109,919                        110,139
Floorplan check                    passes                         passes
=================================  =============================  ============================

So the gap moved the global placer's result enough to lose 72 ps on the
``tx_ready`` paths, the block's worst at sign-off, and it was not
committed; section 6 says what is left.

4 Run final11
=============

Run final11 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of 8ab0140, started at 10:17
from the tree stage: the clone was given final10's copies of final9's
results of synthesis, floorplan and placement (their inputs are unchanged
since ab37d50 but for comments in the constraints), with the stage outputs
from the tree on removed and the placed chain listing walked from
``3_place.odb`` in place of the tree stage's listing. Every stage from the
tree on ran once. It is therefore not a run of every stage from a clean
checkout.

=================================  =====================  =====================
Figure                             final10                final11
=================================  =====================  =====================
Gates moved, padding               none, 80 sites         33 of 41 (largest
                                                          25.0 um), 20 sites
Tree stage: setup, hold            -137.4 ps, +5.0 ps     -137.5 ps, +5.0 ps
Hold buffers of the tree stage     7,801                  7,853
Global route: extra passes         2 (0 overflow)         2 (0 overflow)
Global route wire length           1,440,464 um           1,439,967 um
Slew misses on the global routes   7, and 424 long wires  29, and 426 long
                                   (489 buffers)          wires (489 buffers)
Hold repair on the global routes   696 buffers            782 buffers
After the global-route repair      setup -9.0, hold +2.0  setup -11.6, hold
                                                          -3.6
Detailed route, markers by pass    105,972, 20,745,       105,860, 20,036,
                                   17,707, 1,908, 600,    17,048, 1,650, 402,
                                   309, 240, 203, 162,    97, 25, 25, 3, 2,
                                   108, 103               2, 2; passes 12 to
                                                          14 skipped by the
                                                          router
Detailed route time                106 minutes (peak      118 minutes (peak
                                   24.0 GB)               23.0 GB)
=================================  =====================  =====================

Passes 6 and 7 took 15 and 13 minutes on one thread each, on 25 markers;
passes 8 to 11 took under 10 minutes together. The two markers left are the
cell-link macro spacings of section 1, which no pass can clear.

The routed ECO found, with the flow's own extraction:

==================================  ==============================  ==============================
Figure                              final10                         final11
==================================  ==============================  ==============================
Setup at slow before                -54.1 ps, 972 endpoints         -63.3 ps, 867 endpoints
Setup swaps                         1,928 in one round              1,701 in one round
Hold before (slow / fast)           +11.4 / -14.2 ps, 0 and 94      +12.5 / -22.9 ps, 0 and 44
                                    endpoints                       endpoints
Hold swaps                          818 in three rounds             603 in three rounds
After                               setup +0.8 ps, hold +14.6 /     setup +0.8 ps, hold +12.5 /
                                    -5.6 ps (4 endpoints at fast)   -12.5 ps (5 endpoints at fast)
SLVT share                          10.11% to 10.66%                10.10% to 10.63%
Swaps applied                       2,740                           2,271
==================================  ==============================  ==============================

5 Sign-off of Run final11
=========================

``signoff run signoff/txarb.toml -j 8 --record`` inside ``make signoff``
ended with ``SIGNOFF FAIL``: 24 checks passed; ``routing`` and ``slack``
failed on items of the open-item list; ``lvs`` and ``drc`` failed only
since nothing failed under their open-item rows any more (both rows are
now removed). It wrote the run's figures to ``runs/signoff.csv``.

=============================  ===================================  ===================================
Figure                         final10                              final11
=============================  ===================================  ===================================
Setup, func and shift          +9.6 ps at SS (``tx_ready`` to       +18.7 ps at SS (``tx_ready`` to
                               ``tx_data``); met at TT and FF       ``tx_data[3]``); met at TT and FF
Hold at SS / TT / FF           +11.9 / +8.6 / -3.2 ps (3 of 38,051  +11.1 / +7.8 / -11.6 ps (4 of 38,051
                               endpoints at FF, 6.7 ps in all)      endpoints at FF, 22.3 ps in all)
Slew over the limit            none                                 none
Port-register skew, core_clk   50.9 ps at SS, 37.9 at TT, 31.2 at   45.7 ps at SS, 33.3 at TT, 27.1 at
                               FF; none over                        FF; none over
Clock-pin slew at TT           40.7 ps                              37.8 ps
Router markers, sign-off       98, 15 shorts                        2 (M4 spacing at the cell-link
                                                                    macros), no short
LVS                            11 shorts                            pass
DRC, rules stock blocks keep   1 (M3.S.6)                           pass
Static IR drop VSS / VDD       1.85% / 1.52%                        1.85% / 1.51%
Power, workload at TT          115.8 mW                             115.8 mW
Wire length, sign-off          1,228,178 um                         1,227,523 um
SLVT share of logic cells      10.65%                               10.62%
Instances without fill         122,112 (limit 123,423)              122,254 (limit 123,423)
=============================  ===================================  ===================================

The hold misses at FF, in both modes, are ``u_pick.pick_dwords[1]`` to
``u_egress.g_entry[0].tail[1]`` (-11.6 ps), ``u_pick.pick_dwords[3]`` to
``u_egress.g_entry[0].extra`` (-8.2 ps), ``u_drr.slot_old_q[227]`` to
``u_egress.g_entry[3].tail[2]`` (-1.4 ps) and ``u_pick.pick_dwords[0]`` to
``u_egress.g_entry[0].tail[0]`` (-1.2 ps). On the first, the launching
clock reaches its flop at 217.9 ps through the ungated tree, and the
capturing clock reaches ``u_egress.g_entry[0].tail[1]`` at 337.7 ps through
egress entry 0's clock gate, its gated tree and ``clkbuf_split_4``, a copy
that the clock split feeds from the tree's level-2 buffer; that last stage
reads 84.7 ps at FF for a 3.1 fF load, nearly all of it the wire from the
level-2 buffer's net (61.4 fF, 12 loads). The other three capture through
``clkbuf_split_4``, ``clkbuf_split_31`` (egress entry 3) and
``clkbuf_split_3``, whose stages read 84.7, 87.9 and 84.1 ps. Final9 and
final10 missed on the same kind of path, pick to egress entry 0.

``signoff run signoff/txarb.toml --record -j 8`` in the same clone, brought
to 4320ca7 (which changes the open items only: the LVS and DRC rows
removed, the others given final11's figures), renewed ``runs/signoff.csv``
from final11 (setup +18.7 ps, hold -11.6 ps, power 115.83 mW, wire length
1,227,523 um; the same figures as the run inside ``make signoff``) and
ended with ``SIGNOFF OPEN`` in 35 minutes: 26 checks passed, and
``routing`` and ``slack`` failed only on items of the open-item list, with
the figures above. The mutant check caught 28 of 30 random and 19 of 20
control mutants (survivors 6, 9 and 93). ``make signoff`` itself passed its
own checks, the scan shift simulation (17 chains, lengths 1,089, 1,090 and
553) and the four-state simulation, and exited 2 after 246 minutes on the
sign-off verdict.

``make risk-report`` on the same database gave the known-risk figures of
the plan, section 7, and ``flow/report_model_arcs.py`` and the own clock
check gave the port and clock figures of the integration notes, section 5.
The layout picture ``runs/layout.png`` is final11's ``6_final.def``, drawn
by ``flow/layout_image.py`` with the arguments of ``make flow-picture``.

6 Not Done
==========

The two router markers at the cell-link macros stay: only a floorplan
change clears them, and the one tried (a row height between stacked
macros) moved the global placer's result so that the ``tx_ready`` paths,
the block's worst at sign-off, lost 72 ps at placement; it was not carried
through the tree and the routes, so whether the later repairs win that
back is not known. Turning the metadata macros over (their highest pin,
``clk``, lies 0.6 um below their north edge) would clear the spacing as
well and was not tried. The four hold misses at FF are not fixed: all
capture through egress entry clocks whose last stage is a copy made by the
clock split and fed over a long wire, which the global route's estimate
times early; a larger hold margin at the global-route repair for the flops
behind such copies is the next change, and no trial of it was made. Run
final11 took up final9's placement, so the flow was not run from a clean
checkout through every stage with these changes. The three bench runs that
fail on the frozen RTL and the ``posted_turns`` form stay listed misses.
