.. ============================================================================
.. closure_8.rst : metadata macros lifted off the link macros, hold margin
..                 behind long-fed clock leaves
.. ============================================================================

==============================================================================
Run Record: Stacked Macros Apart, Hold Margin behind Split Leaves (run final12)
==============================================================================

1 Causes
========

Router markers at the link macros
    Run final11's router left two markers through every pass, one at each
    link column (x 244.4 and 255.4 um, y 44.2 um, M4): each metadata macro
    stood on a cell-link macro with no gap, its lowest output pin
    (``rd_out[0]``, M4, 24 x 24 nm) lies 48 nm above its south edge, and the
    link macro below is an M4 obstruction up to that edge, where the kit
    asks 72 nm between wide and minimum-width M4. No wire to the pin can
    clear it. The pins of both macros lie on the same M4 track offsets,
    since both stand on multiples of the 48 nm M4 pitch (2.16 and 44.16 um).

Hold misses behind split clock leaves
    All four of final11's hold misses at FF (worst -11.6 ps,
    ``u_pick.pick_dwords[1]`` to ``u_egress.g_entry[0].tail[1]``) capture
    behind a copy that the clock split made of a leaf buffer of an egress
    entry's gated tree. The split feeds each copy from the leaf's own input
    net, so that net (``clknet_2_1_0_u_egress.g_entry[0].entry_clk``) runs
    to seven copies over 190 um of wire, 100 um of it on M5 and 74 um on M6,
    with 12 loads and 61.4 fF; its pins span 139.8 um. At sign-off the
    capturing clock reached ``tail[1]`` 119.8 ps after the launching clock
    reached ``pick_dwords[1]``. Final9's like path read +7.6 ps on the
    global route's estimate against -20.8 ps at sign-off (run record
    Clock Gate Padding and Scan Chain Ends by Port, section 1), while the
    global route's repair keeps 5 ps of hold margin. Across final11's routed block, 14,229 of the
    38,593 hold endpoints at FF were under 20 ps and 1,169 instances were
    left under the plan's limit, so a larger margin for every endpoint was
    not an option. Of the 1,287 registers behind split copies, the four
    misses and the next one (``u_egress.g_entry[0].tail[3]``, +1.9 ps) were
    all egress entry registers behind copies whose feed spans 139.8 to
    141.6 um.

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
b7be5e7      at the start of the tree stage, each metadata macro that stands on
             another macro is moved 96 nm (two M4 pitches) north
             (``flow/macro_stack_gap.tcl``): its M4-M5 vias move with its M4
             stripes and its M5 straps are lengthened by the step, so that they
             still meet the M5-M6 vias under the core's M6 stripes, which stay;
             the script stops if a cell stands in the new outline or any other
             power shape lies over the macro. The global placement is not run
             again: the floorplan and placement stages are unchanged.
b7be5e7,     the global route's hold repair gives each register behind a split
601a958      leaf whose feed spans more than 120 um extra hold uncertainty, a
             quarter of the launch-to-capture clock skew of its worst hold path
             (from 20 ps of skew), and takes it off after the repair
             (``flow/global_route_repair.tcl``). b7be5e7 gave a fixed 20 ps to
             registers with 80 ps of skew or more; 601a958 replaced it before
             any detailed route used it (section 3).
===========  ==========================================================================

3 Trials
========

The macro move ran on a copy of final11's ``3_place.odb`` (the placement
of final9) outside the flow: 605 and 642 M4-M5 vias moved, 13 and 12 M5
straps lengthened, ``check_placement`` clean. A script that places every
M4 via over the two link and two metadata macros against the macros' own
VDD and VSS stripes found the same counts before and after the move
(596, 642, 604 and 642 on a stripe of their own net, none on the other
net; one via over metadata bank 0 lies off every stripe before and
after). The first form of the script stopped on the core's M6-M7 vias
over the macro, which it now leaves in place.

The pin uncertainty was tried in a timer session on final11's
``5_1_grt.odb``: a pin uncertainty on a register's clock pin replaces the
clock's (8 ps) rather than adding to it, and ``unset_clock_uncertainty``
restores the clock's figure. In that session (placement parasitics, not
the stage's) 676 registers sat behind split leaves fed over 120 um and
76 of them had 80 ps of skew or more.

Run final12's first global route (b7be5e7, fixed 20 ps from 80 ps of skew)
found only one register there on the stage's own estimate (largest skew
96.4 ps); its hold repair inserted 424 buffers and ended at setup -8.0 ps,
hold +3.0 ps. It was stopped in its detailed route's first pass, and the
global route was run again from the same tree with 601a958.

4 Run final12
=============

Run final12 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of b7be5e7, started at 15:36
from the tree stage: the clone was given final11's copies of final9's
results of synthesis, floorplan and placement (their inputs are unchanged
since ab37d50 but for comments) and the placed chain listing walked from
``3_place.odb``. Its first global route was stopped (section 3); the clone
was brought to 601a958, which changes only ``flow/global_route_repair.tcl``,
the global route's outputs were removed and ``make signoff`` went on from
the global route at 16:08, on the same tree. Before its sign-off the clone
was brought to c2d99e1, which changes the open items only. It is therefore
not a run of every stage from a clean checkout.

=================================  =====================  =====================
Figure                             final11                final12
=================================  =====================  =====================
Metadata macros                    abut the link macros   96 nm above them
Tree stage: setup, hold            -137.5 ps, +5.0 ps     -137.5 ps, +5.0 ps
Hold buffers of the tree stage     7,853                  7,838
Global route: extra passes         2 (0 overflow)         2 (0 overflow)
Global route wire length           1,439,967 um           1,440,164 um
Slew repair on the global routes   29 misses, 426 long    4 misses, 421 long
                                   wires                  wires (487 buffers)
Registers given more hold margin   none                   94 of 676 (mean
                                                          9.5 ps, largest
                                                          24.1 ps)
Hold repair on the global routes   782 buffers            615 buffers
After the global-route repair      setup -11.6, hold      setup -8.0, hold
                                   -3.6 ps                +3.0 ps
Detailed route, markers by pass    105,860, 20,036,       102,739, 19,466,
                                   17,048, 1,650, 402,    17,005, 1,721, 334,
                                   97, 25, 25, 3, 2, 2,   154, 46, 26, 26, 0;
                                   2                      passes 10 to 14
                                                          skipped by the
                                                          router
Detailed route time                118 minutes (peak      71 minutes (peak
                                   23.0 GB)               23.9 GB)
=================================  =====================  =====================

The routed ECO (hold target 6 ps) took setup at slow from -57.1 ps (1,210
endpoints) to +0.1 ps and hold at fast from -12.6 ps (50 endpoints) to
-5.1 ps (4 endpoints, among them egress entry 2's header registers), with 2,566 swaps
applied; its last hold round found 100 cells on paths under the target and
none it could swap.

5 Sign-off of Run final12
=========================

``signoff run signoff/txarb.toml -j 8 --record`` inside ``make signoff``
ended with ``SIGNOFF OPEN``: 27 checks passed, and ``slack`` failed on one
item of the open-item list.

=============================  ===================================  ===================================
Figure                         final11                              final12
=============================  ===================================  ===================================
Setup, func and shift          +18.7 ps at SS (``tx_ready`` to      +13.4 ps at SS (``tx_ready`` to
                               ``tx_data[3]``); met at TT and FF    ``tx_data[0]``); met at TT and FF
Hold at SS / TT / FF           +11.1 / +7.8 / -11.6 ps (4 of        +9.6 / +8.2 / -0.17 ps (1 of
                               38,051 endpoints at FF)              38,051 endpoints at FF)
Slew over the limit            none                                 none
Port-register skew, core_clk   45.7 ps at SS, 33.3 at TT, 27.1 at   42.4 ps at SS, 29.6 at TT, 23.4 at
                               FF                                   FF
Clock-pin slew at TT           37.8 ps                              39.7 ps
Router markers, sign-off       2 (M4 spacing at the link macros)    none, no short, no open
LVS                            pass                                 pass
DRC, rules stock blocks keep   pass                                 pass, on 130 of 650 windows
Static IR drop VSS / VDD       1.85% / 1.51%                        1.85% / 1.54%
Power, workload at TT          115.8 mW                             115.8 mW
Wire length, sign-off          1,227,523 um                         1,227,663 um
Instances without fill         122,254 (limit 123,423)              122,104 (limit 123,423)
=============================  ===================================  ===================================

The hold miss at FF, in both modes, is one scan link:
``u_drr.active_q[151]`` (the head of chain 5, SDFHx4 LVT) through
``hold36912`` (BUFx2, RVT) to the scan input of
``u_window.g_buffer[2].g_entry[1].entry_header[21]``, -0.17 ps. The
launching clock reaches its flop at 214.1 ps through the ungated tree and
the capturing clock reaches its register at 274.9 ps through the class
buffer entry's gated tree. The egress entry paths of final11's misses all
met. A timer session on final12's ``6_final.odb`` with the routed ECO's own
extraction and the flow's constraints read this path at +7.25 ps at fast,
above the ECO's 6 ps hold target, so its launching flop, with 86.6 ps of
setup slack at its own input and 251.8 ps on its output paths, was never
a candidate; the same session read egress entry 2's
``header[30]`` at -5.07 ps, which sign-off meets.

6 Run final13
=============

A first change for the one miss let the ECO's last rounds swap cells that
its setup guard leaves alone (918d50e). Its cause was wrong (section 5): in
a clone of 918d50e given final12's results up to the detailed route, the
fill stage's extra round found the same 100 cells, swapped 2 and took both
back, and nothing else changed; that run was stopped in its report stage
and 918d50e was reverted (67408fb). 0b9f396 raises the ECO's hold target
from 6 to 10 ps.

Run final13 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in that clone, brought to 67408fb, with the fill
stage's outputs and everything after them removed, started at 18:34 from
the routed ECO on final12's detailed route. Before its sign-off the clone
was brought to a36b3ec, which changes the open items only (the ``slack``
row removed, the flow and ECO rows given final13's figures).

The routed ECO (hold target 10 ps) found 4,067 cells on paths under the
target in its first hold round (final12: 1,594 under 6 ps) and kept 1,677
hold swaps over four rounds (final12: 646), among them
``u_drr.active_q[151]`` to RVT; setup at slow stayed +0.1 ps, hold at slow
went from +10.8 to +13.5 ps, and hold at fast stayed -5.1 ps on 4
endpoints of its own extraction. 3,582 swaps were applied; the own check's SLVT
share of logic cells is 10.46% (final12 10.51%).

7 Sign-off of Run final13
=========================

``signoff run signoff/txarb.toml -j 8 --record`` inside ``make signoff``
ended with ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. It renewed
``runs/signoff.csv``. ``make signoff`` then passed its own checks, the scan
shift simulation (17 chains of 1,089, 1,090 and 553 flops) and the
four-state simulation, and exited 0 after 55 minutes.

=============================  ===================================  ===================================
Figure                         final12                              final13
=============================  ===================================  ===================================
Setup, func and shift          +13.4 ps at SS                       +13.1 ps at SS (``tx_ready`` to
                                                                    ``tx_data[0]``); met at TT and FF
Hold at SS / TT / FF           +9.6 / +8.2 / -0.17 ps (1 of         +12.1 / +10.7 / +0.09 ps; met
                               38,051 endpoints at FF)              everywhere
Worst hold path at FF          the scan link of section 5           ``u_pick.pick_header[30]`` to
                                                                    ``u_egress.g_entry[2].header[30]``
                                                                    (the scan link of section 5:
                                                                    +8.1 ps)
Slew over the limit            none                                 none (worst 299.9 ps at FF against
                                                                    320 ps)
Port-register skew, core_clk   42.4 ps at SS                        42.4 ps at SS, 29.6 at TT, 23.4 at
                                                                    FF
Clock-pin slew at TT           39.7 ps                              39.7 ps
Router markers, sign-off       none                                 none, no short, no open
LVS / DRC                      pass / pass                          pass / pass (130 of 650 windows)
Static IR drop VSS / VDD       1.85% / 1.54%                        1.85% / 1.54%
Power, workload at TT          115.8 mW                             115.8 mW
Wire length, sign-off          1,227,663 um                         1,227,663 um
SLVT share of logic cells      10.51%                               10.46%
Instances without fill         122,104 (limit 123,423)              122,104 (limit 123,423)
Mutants, random / control      28 of 30 / 19 of 20                  28 of 30 / 19 of 20
=============================  ===================================  ===================================

The hold margin at FF is thin: 7 endpoints are under 5 ps at FF. The
threshold-voltage swaps change no wire, so the routes, LVS, DRC and the
wire length are final12's.

``signoff run signoff/txarb.toml --release -j 8`` in the same clone at
a36b3ec, with its own output folder, ended with ``SIGNOFF PASS`` in 25
minutes: 29 checks passed, ``record`` among them (the figures within its
bounds of ``runs/signoff.csv`` as renewed by the run before), and frozen,
antenna, rebuilt, levels and faults had nothing to judge.

``make risk-report`` on the same database gave the known-risk figures of
the plan, section 7, and ``flow/report_model_arcs.py`` and the own clock
check gave the port and clock figures of the integration notes, section 5.
The layout picture ``runs/layout.png`` is final13's ``6_final.def``, drawn
by ``flow/layout_image.py`` with the arguments of ``make flow-picture``.

8 Not Done
==========

Run final13 is not a run of every stage from a clean checkout: it took up
final12's detailed route, and final12 took up final9's synthesis,
floorplan and placement (``signoff/pending``, ``layout_flow``). The
clean-checkout ``make signoff`` of the final commit, from which release 1.0
is to come, takes about five hours here and was not started. The hold margin at FF is 0.09 ps;
the global route's skew-based margin and the ECO's 10 ps target were judged
on this block only. The three bench runs that fail on the frozen RTL and
the ``posted_turns`` form stay listed misses.
