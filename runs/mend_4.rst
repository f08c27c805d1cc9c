.. ============================================================================
.. mend_4.rst : layout runs mend4 and mend5 of the pending-word mend
.. ============================================================================

=====================================================
Run Record: Layouts of the Pending-Word Mend (mend4)
=====================================================

1 Runs
======

Both runs lay out the RTL of f5d0caa, which gives each slot bank a pending
header word (runs record Faults Mended after Release 1.0, section 6). Run
mend4 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone of f5d0caa, brought to 4af8782
during its synthesis, so that every stage from the floorplan on ran with
the flow of 4af8782 (the router may go on to pass 20, and
``route_repair.tcl`` follows the detailed route). Run mend5 is the same
command in a clean clone of 1e0fbc6, which adds the scan-enable tree after
global placement; it starts from mend4's synthesis and floorplan databases,
whose inputs are the same in both commits. The tree's buffers of 1e0fbc6
are joined to the supplies by the clock-tree stage's ``global_connect``;
b273b2d joins them when they are made, and changes nothing else. The two
runs shared the machine's 15 cores with each other and with CI runs ci42
and ci43, so their stage times are not those of a run alone.

2 Synthesis and Floorplan
=========================

The synthesis gives 130,318 cells and 32,546 um2 with the macros, 1,503
cells and 213 um2 more than that of 55d93d6 (run mend3), most of them the
342 flops of the two pending words with their write and compare logic. At
the fixed outline the floorplan reports an effective utilization of 56.4%
(``signoff/pending``, ``utilization``).

3 Placement and the Scan-Enable Tree
====================================

Run mend4's placement ends with 133,065 cells (LVT 28.4%, RVT 58.7%, SLVT
12.9%). The flow's placement report gives setup at -121.0 ps and TNS at
-23.0 ns in func at SS, with the worst paths in the configuration path
(``u_cfg.fifo_word[31]`` to ``u_cfg.cfg_credit_infinite``). Its trial
global route ends with no overflow at 1,570,363 um.

Timed in shift at SS on the same database, ``scan_en`` reaches its last
scan enable at 9,371 ps, through a chain of some 60 buffers in series that
the repair of the timing-driven global placement built under the fanout
limit of 64, each driving about 50 scan enables and the next buffer. This
is the cause of run mend3's shift setup miss of 210 ps, which added the
clock tree's latency and the routed wires to the same chain. On mend4's
global placement, ``test_pin_tree.tcl`` removes the chain's 473 buffers
and puts the 20,111 pins under a tree of 1,092 buffers in three levels,
with at most 24 loads each. The table below compares the two, both with
ideal clocks and placement parasitics.

======================  ====================  =====================
Shift at SS             Chain (mend4, after   Tree (mend4's global
                        detailed placement)   placement, trial)
======================  ====================  =====================
Buffers on scan_en      473 and their         1,092
                        repair
Last scan enable        9,371 ps              4,135 ps
Worst slack from        +571.2 ps             +5,714.3 ps
scan_en
======================  ====================  =====================

Run mend5's placement, with the tree, ends with 133,630 cells (LVT 28.7%,
RVT 58.4%, SLVT 12.9%), setup at -117.6 ps and TNS at -23.0 ns in func at
SS, and a trial global route with no overflow at 1,578,608 um. In shift at
SS its worst slack from ``scan_en`` is +6,047.1 ps, with the last scan
enable reached at 3,897 ps. The picture below shows mend5's placed block,
macros in blue.

.. image:: mend5_place.png

4 Clock Tree and Global Route
=============================

The table below gives the tree and the global route of both runs after each
stage's repair, against run mend3, in the flow's own mode: setup at SS and
hold at FF, with placement parasitics after the tree and global-route
parasitics after the global route.

==============  ============================  ============================  ============================
Stage           mend4                         mend5                         mend3
==============  ============================  ============================  ============================
Placement       setup -121.0 ps, TNS -23.0    setup -117.6 ps, TNS -23.0    setup -162.6 ps, TNS -65.6
                ns; 133,065 cells             ns; 133,630 cells             ns; 132,459 cells
Clock tree      setup -78.0 ps, TNS -0.137    setup -27.4 ps, TNS -0.036    setup -74.9 ps, TNS -0.100
                ns; hold +5.0 ps with 5,976   ns; hold +5.0 ps with 9,575   ns; hold +5.0 ps with 7,988
                hold buffers                  hold buffers                  hold buffers
Global route    0 overflow, 1,720,209 um;     0 overflow, 1,711,829 um;     0 overflow, 1,710,164 um;
                setup -28.8 ps, TNS -1.140    repair not ended              setup -8.8 ps, TNS -0.022
                ns; hold -0.6 ps; 147,918                                   ns; hold +4.4 ps; 144,951
                instances                                                   instances
==============  ============================  ============================  ============================

Mend4's worst path after the tree ends at the scan output ``scan_out[1]``.
Mend5's global route gives setup at -11.1 ps (TNS -0.117 ns) with its
parasitics before the repair. The repair's slew step added 631 buffers,
and hold stood at -11.1 ps before its hold step, in which the run was
stopped.
Mend5's tree needed 3,599 more hold buffers than mend4's: the scan-enable
tree reaches the scan enables sooner than the chain did, so more of them
fall under the hold margin against the clock tree, which the flow's mode
times with both test pins free. The instance counts are those of the
global-routed database without tap, fill and decap, macros included, against
the plan's limit of 123,423 (``signoff/pending``, ``instances``).

5 Detailed Route
================

Run mend4's detailed route started from its global-routed database on 12
threads. Pass 0 ended with 144,117 markers, against 143,048 in run mend3, and the
run was stopped in pass 1. The route repair of ``route_repair.tcl`` runs
only after the router's last pass, so it has not run on this block.

6 Not Run
=========

Neither run reached its routed ECO, fill, sign-off, hand-off views, own
checks, scan shift simulation or four-state simulation, and ``make
handoff-check-fault`` was not run. Both runs were stopped at the stages
named above, with run mend5 in its repair after the global route, whose
figures are therefore not known. ORFS resumes each run from its last
finished stage in the same build folder.
