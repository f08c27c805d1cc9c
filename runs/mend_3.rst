.. ============================================================================
.. mend_3.rst : layout run mend3 of the slot-bank mend
.. ============================================================================

==================================================
Run Record: Layout of the Slot-Bank Mend (mend3)
==================================================

1 Run
=====

Run mend3 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone of 55d93d6, on ten of the
machine's 15 cores. Its RTL, constraints and flow are those of the head of
``main`` at this record. The RTL differs from 5e14e47 in the slot-bank mend
only (runs record Faults Mended after Release 1.0, section 5).

2 Synthesis and Floorplan
=========================

The mend adds a flop per queue to ingress, 768 in all, with their write
decode and a 768-to-1 read of the beat's queue, and the free-count skew
flop of the free lists. The table below compares the synthesis with that of
6190dc5 (run full3), whose RTL equals 5e14e47's.

=======================  ==================  ==================
Figure                   mend3 (55d93d6)     full3 (6190dc5)
=======================  ==================  ==================
Cells                    128,815             123,467
Area with macros (um2)   32,333              31,657
Effective utilization    56.1%               54.9%
=======================  ==================  ==================

The mend costs 5,348 cells and 675 um2. At the fixed outline the
utilization is 4.1 points above the 52% of the plan, which stays listed
(``signoff/pending``, ``utilization``).

3 Placement
===========

The placement ends with 132,459 cells (LVT 28.5%, RVT 58.7%, SLVT 12.7%).
The flow's placement report (``flow/report_place.tcl``, func at SS with
placement parasitics and ideal clocks) gives setup at -162.6 ps and TNS at
-65.6 ns. The worst paths run from ingress's enqueue function register
``u_ingress.enq_func[0]`` to the DRR list flops ``u_drr.list_q[76]`` and
neighbours, through 30 levels, which the tree stage's repair takes up. No
path through the new slot-bank read is among the worst five. The trial
global route of the report ends with no overflow at 1,579,811 um, with the
layer use below.

=====  ==========  ============
Layer  Direction   Usage
=====  ==========  ============
M2     horizontal  48.7%
M3     vertical    48.4%
M4     horizontal  46.2%
M5     vertical    13.7%
M6     horizontal  34.3%
M7     vertical    0.3%
=====  ==========  ============

The picture below shows the placed block, macros in blue.

.. image:: mend3_place.png

4 Clock Tree and Global Route
=============================

The table below gives the tree and the global route of mend3 after each
stage's repair, against run full2 (8d1f638) and run mend1 (7f4f00c). Setup is
at SS and hold at FF in the flow's own mode, with placement parasitics after
the tree and global-route parasitics after the global route.

==============  ===============================  ==============================  ==============================
Stage           mend3                            full2                           mend1
==============  ===============================  ==============================  ==============================
Clock tree      setup -74.9 ps, TNS -0.100 ns;   setup -179.3 ps, TNS -0.637     setup -84.7 ps, TNS -0.217
                hold +5.0 ps with 7,988 hold     ns; hold +5.0 ps with 8,659     ns; hold +5.0 ps with 7,344
                buffers                          hold buffers                    hold buffers
Global route    0 overflow, 1,710,164 um;        0 overflow, 1,701,032 um;       0 overflow, 1,622,554 um;
                setup -8.8 ps, TNS -0.022 ns;    setup -29.9 ps, TNS -0.139      setup -14.3 ps, TNS -0.479
                hold +4.4 ps                     ns; hold +1.6 ps                ns; hold -1.9 ps
==============  ===============================  ==============================  ==============================

The tree moved 97 of the 111 clock gates and first-level buffers (at most
30 um) and split 128 clock nets into 217 copies. The repair after the global
route fixed two slew misses with 773 buffers and 162 hold endpoints, with
the extra hold uncertainty on 45 registers behind long split leaf feeds
(``flow/global_route_repair.tcl``). The global-routed database holds
144,951 instances without tap, fill and decap (144,933 cells and the 18
macros), against the plan's limit of 123,423 (``signoff/pending``,
``instances``).

5 Detailed Route
================

The detailed route started from the global-routed database on 10 threads
and was restarted on 14 once CI had ended, at the start of its pass 0. It
converged further than those of mend1 and full2 after their third pass,
but ended after the flow's last pass (13) with 29 markers, where release
1.0's run final14 had none. The markers after each pass are listed below.

=====  =======  =====  =======  =====  =======
Pass   Markers  Pass   Markers  Pass   Markers
=====  =======  =====  =======  =====  =======
0      143,048  5      825      10     101
1      35,458   6      548      11     87
2      31,663   7      395      12     72
3      4,729    8      305      13     29
4      1,628    9      174
=====  =======  =====  =======  =====  =======

The router's last report (``5_route_drc.rpt``) places all 29 markers in
one window of 7 x 12 um at x 136.8 to 143.8 um, y 62.3 to 74.1 um, on M2
(11), M3 (13), M4 (3) and V2 (2): 9 shorts, 7 corner spacings, 6
end-of-line keep-outs, 4 metal spacings, 2 cut shorts and one end-of-line
spacing. This is the pin-access window of the DRR logic beside the window
buffers' entry clock trees that held 1,059 of mend1's markers. The wire
length is 1,463,887 um.

6 Routed Repair
===============

The routed ECO of ``flow/vt_eco.tcl`` ran before the fill step, on its own
extraction, and applied 6,526 threshold-voltage swaps. It left setup at
-18.6 ps (TNS -97.5 ps on 9 endpoints) at SS, hold at +0.9 ps at FF, 7 pins
over their slew limit at SS and 6 at FF, and 14.09% of the 144,845 logic
cells SLVT.

7 Sign-Off
==========

``signoff run`` of the whole configuration on the routed block ends in
``SIGNOFF FAIL`` with 24 checks passed, 3 failed (routing, lvs, slack) and
7 not applicable (lock, since the clone had no lock folder beside it,
frozen, antenna, rebuilt, levels, faults, record). The failures are listed
below.

========  ==========================================================================
Check     Items that fail
========  ==========================================================================
routing   26 rule markers on M2 to M4 and V2 and 7 shorts, all at x 136.8 to
          143.8 um, y 62.3 to 74.1 um: the router's 29 markers
lvs       4 shorts among the nets of that window
slack     hold at FF by 0.7 fs (func and shift) on one scan link from
          ``u_window.g_buffer[6]`` to ``u_window.g_buffer[0]``; setup in shift
          at SS by 210.4 ps on 132 scan enables from ``scan_en``, 12.81 ns in all
========  ==========================================================================

Setup in func is met at SS, TT and FF, by +3.8 ps at SS (``u_drr.write_pf[1]``
to a window entry's clock-gate enable). In shift, setup is met at TT
(+843.6 ps) and FF (+957.9 ps) and hold at SS and TT; at FF the only hold
miss is the scan link above, so the hold of both test pins is met at every
corner. The routed picture is below.

DRC (130 of 650 windows), IR drop, power, equivalence, gate-level
simulation, crossings, clocks, the bench, coverage and mutants pass.

.. image:: mend3_route.png

The own checks after it give an SLVT share of 14.08% (pass), nothing
above M7 in the GDS, LEF and DEF (pass), a die aspect of 4.000 (pass),
a utilization at the floorplan of 56.06% (fail, listed), and 144,951
instances without fill, decap and tap (open, listed). The scan shift
simulation passes on all 17 chains with 19,770 scan flops, and the
four-state simulation passes (``dma_ready`` known from core cycle 261,
``cfg_pkt_ready`` from ``cfg_clk`` cycle 8). The hand-off views were
written, and ``make handoff-check-fault`` was not run.

The 29 markers stand where the pin-access window of mend1 stood. The next
step is a scripted ECO on the routed database that clears the wires of the
window's nets and routes them again, with the 4 shorts as its measure,
followed by a sign-off of its result.
