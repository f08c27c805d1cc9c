.. ============================================================================
.. closure_4.rst : register-file gap, hold and slew on the route
.. ============================================================================

==============================================================================
Run Record: Register-File Gap and Routed Hold Repair (run final8)
==============================================================================

1 Causes
========

Router markers at the register files
    673 of run final7's 730 markers after pass 6 lay over and beside the
    register-file pair (x 195 to 230 um, y 15 to 80 um), 286 of them on M6.
    The register files block M1 to M4 and carry their pins on the channel
    side over the whole 33.6 um of each macro, so below the 67.2 um top of
    the stacked pair the channel opened only to the north, and a wire bound
    west from it crossed the west column on M6.

Hold after the routed ECO
    On final7's route (flow extraction) every cell between the flops of the
    worst hold paths at the fast corner was an RVT hold buffer or inverter.
    The setup swaps took hold at the fast corner from -7.8 to -10.4 ps,
    since some swapped cells lie on short paths too.

Slew on the route
    The repair on the global routes leaves no slew miss, but the detailed
    routes grow past them. On final7's route the two SS misses sat on the
    net ``u_queue.e1_old_tail[3]``, driven by an RVT NAND2x1 (450 ps), and
    the FF misses on a 12-load net driven by an SLVT BUFx6f.

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
a2df76a      the two register files of each regfile column spread over the row's
             84 um with a 16.8 um gap, kept free of the global placer by a soft
             blockage; the detailed router may run to pass 10
3c046d3      routed ECO: hold rounds slow the logic cells and launching flops of
             paths under 6 ps at the slow and fast corners, outside the setup paths
             within 15 ps, and take back a swap on any path that then fails setup;
             setup swaps leave cells on paths within 4 ps of hold
26f452f      routed ECO: the driver of a net over its slew limit is made one step
             faster unless it lies on a path near hold
===========  ==========================================================================

3 Trials on final7's Route
==========================

``flow/vt_eco.tcl`` ran in its pick mode on final7's ``5_2_route.odb`` with
three threads, outside ``make signoff``.

=================================  ==================================================
Form of the script                 Result (flow extraction)
=================================  ==================================================
Pin slack read for each candidate  segmentation fault: a slack query updates the
                                   timer and frees the paths found before it; the
                                   candidates are now collected first
Hold rounds, logic cells only      setup +3.3 ps; hold at fast -7.8 ps unchanged,
                                   99 to 75 endpoints, 146 swaps
Hold rounds with launching flops   hold at fast -0.3 ps on 1 endpoint, at slow
(target 4 ps)                      +10.7 ps; setup +3.3 ps; 406 hold swaps
Target 6 ps                        the same worst figures, 705 hold swaps, 190 s
Slew step                          2 swaps; ``u_queue.e1_old_tail[3]`` 450 to 330 ps
                                   at SS; 14 SS and 24 FF pins left on SLVT drivers
=================================  ==================================================

The last path under the target at the fast corner runs from
``u_pick.pick_dwords[2]`` through two RVT hold buffers and an RVT XOR2 to
``u_egress.g_entry[3].tail[3]``, with the launching flop already RVT.

4 Run final8
============

Run final8 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a clean
clone of a2df76a, started at 15:30. During its placement (16:00 to 16:35)
the clone was fast-forwarded to 3c046d3 and then 26f452f, which change only
``flow/vt_eco.tcl``; the fill step, which reads it first, began at 18:16.
Every stage ran once, in one ``make`` call, with no resume.

The floorplan made 7 channel mouths and 2 gaps between stacked macros, and
cut 53 rows at the new corner of the first column (x 197.7 to 213.7 um,
y 80.2 to 94.2 um). Placement held 3,653 cells at their pins. The tree
stage ended at setup -43.6 ps and hold +5.0 ps (7,229 hold buffers). The
global route needed 28 extra passes (15.4 minutes, final7 10) to reach no
overflow, the last overflows lying over the east register-file column and
the link column (x 230 to 250 um, y 30 to 60 um), and 1,432,753 um
(final7 1,418,143). Its repair found 173 slew misses (721 buffers) and
hold -21.6 ps after them (934 buffers), and left setup -9.4 ps (TNS
-96.5 ps), hold -6.9 ps and no slew miss.

The detailed route (passes 0 to 10, 79 minutes, peak 23.1 GB) counted
110,702, 19,598, 16,635, 2,213, 1,148, 942, 826, 746, 725, 700 and 619
markers. Of the 619, 316 lie over the queue register files and the
register-file channel (x 200 to 227 um), 266 over the east register-file
column, the link column and the link channel (x 227 to 256 um), and 339
are on M6. The gap moved the crossing but did not remove it. The 222 nets
on the M6 and V5 markers are mostly two-pin repeater nets of BUFx6f from
x 185 to 204 um to x 247 to 283 um at y 24 to 68 um, the window entry
clock branches (BUFx12f at x 204 to 225 um) and logic of the egress and
pick placed in the channels. Each channel between macro columns holds
1,800 to 2,800 cells, of which 245 to 506 in the first three are window
cells and 74 to 385 egress cells, so wires between the channels and the
west logic cross the columns on M6.

The routed ECO found, with the flow's own extraction:

==================================  ==============================
Figure                              final8 routed ECO
==================================  ==============================
Setup at slow before                -49.4 ps, TNS -7.17 ns, 543
                                    endpoints
Setup swaps                         1,177 and 18 in the first two
                                    rounds, 1,224 in seven
Hold before (slow / fast)           +5.0 / -16.7 ps, 128 endpoints
                                    at fast
Slew pins before                    172 over, 1 swap
Hold swaps                          833 in five rounds
After                               setup +2.7 ps, hold +8.3 /
                                    -5.4 ps (5 endpoints at fast),
                                    78 and 91 slew pins
SLVT share                          10.11% to 10.47% of 121,996
Swaps applied                       2,040 in 189 s
==================================  ==============================

5 Sign-off of Run final8
========================

``signoff run signoff/txarb.toml -j 8`` inside ``make signoff`` ended with
``SIGNOFF OPEN``: 22 checks passed, and ``routing``, ``drc``, ``lvs``,
``slack``, ``clocks``, ``electrical`` and ``record`` failed on items of the
open-item list. ``make signoff`` then passed its own checks, the scan shift
simulation (17 chains, 17,979 scan flops) and the four-state simulation,
and exited 0 after 231 minutes. The hand-off read-back passed (1,291 signal
pins, north 702 and west 589; 1,293 pins with an arc in each model).

=============================  ===================================  ===================================
Figure                         final7                               final8
=============================  ===================================  ===================================
Setup, func and shift          +8.8 ps at SS                        +9.5 ps at SS; met at TT and FF
Hold at SS / TT / FF           -6.7 / -5.5 / -12.9 ps (2, 5 and     +5.8 / +6.5 / -6.6 ps (7 of 38,051
                               118 endpoints)                       endpoints at FF, 14.8 ps in all)
Slew over the limit            2 pins at SS, 12 at FF               78 at SS, 89 at FF, all on one
                                                                    152-load net at the west edge
Port-register skew, core_clk   65.6 ps at SS on 2                   107.3 ps at SS on 3 of 1,953
                                                                    (``u_egress.carry[20]`` early)
Router markers, sign-off       44,350 (patch wires lost)            547, 161 shorts
LVS                            74 shorts, 16 wires missing          48 shorts, none missing
DRC, rules stock blocks keep   31,919 markers in 10 rules           1 (V5 spacing over the link column)
Static IR drop VSS / VDD       2.02% / 1.19%                        1.90% / 1.05%
Power, workload at TT          116.3 mW                             116.4 mW
SLVT share of logic cells      10.62%                               10.47%
Instances without fill         120,862                              122,106 (limit 123,423)
=============================  ===================================  ===================================

Passed: lock, design, bench (16 of 16), coverage, mutants, gatesim, size,
equivalence, rtl, structure, crossings, placement, macros, grid, power, IR,
corners, parasitics, SDC, constraints, exceptions and goals. The patch fix
of the routed ECO holds: the routing check reads 547 markers against the
router's 619, and the V1 enclosure markers are gone. Every remaining
router, LVS and DRC marker lies where wires cross the macro columns on M6
or at x 172 to 175 um, y 62 to 67 um, west of the first column.

``signoff run signoff/txarb.toml --record -j 8`` in the same clone, brought
to 58247db (which changes the bench list, the open items and documents
only), renewed ``runs/signoff.csv`` from final8: setup +9.5 ps against
final4's -58.4 ps, hold -6.6 against -18.1 ps, power 116.35 mW and wire
length 1,199,840 um. Its verdict was ``SIGNOFF FAIL`` on the record check
alone, whose open-item row for the old figures no longer had anything under
it and is now removed; the other checks gave the same items as the run
above, and the mutant check, with the two new bench runs chained into the
design's list, caught 28 of 30 random and 19 of 20 control mutants.

6 Trial for the Next Run
=======================

A partial placement blockage of 25% over each channel between macro
columns (from 1 um off the macros up to the soft blockage at the mouth) was
added to a copy of final8's ``3_2_place_iop.odb`` by a script outside the
repository, and the stock global placement step (``do-3_3_place_gp``, four
threads, the project's hooks) ran on it. The global placer honours the
partial blockage. Cells below the mouths after global placement:

==========================  ====================  ====================
Channel                     final8                trial, 25%
==========================  ====================  ====================
Register files, x 214-227   2,319 (505 window)    641 (no window)
Link, x 244-255             1,722 (323 window)    198
Header, x 281-293           1,372 (245 window)    548
Payload lanes 0 to 2        1,501 to 1,597        544 to 611
Payload lane 3              372                   359
==========================  ====================  ====================

The placement took 1,054 iterations against final8's 733, and its wire
length estimate rose 4.8%. It was not carried on to the tree and the route,
so its effect on the M6 crossings is not measured, and the payload channels,
whose egress logic reads the payload macros, may need a looser limit than
the first three.

7 Not Done
==========

The M6 crossing of the macro columns is not removed: the channels take
logic that does not belong to their macros, and no placement rule keeps it
out (section 4). The 152-load net at the west edge over its slew limit, the
seven hold misses at FF on all-RVT paths, and the early clock of
``u_egress.carry[20]`` are not fixed. The ECO with buffers and an
incremental route does not work on this block, so these need a change
before the route and a new run. The release stays open.
