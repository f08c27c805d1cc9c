.. ============================================================================
.. full_pass_2.rst : make signoff from a clean clone, run full5
.. ============================================================================

=====================================================
Run Record: Full Pass from a Clean Clone (run full5)
=====================================================

1 Run
=====

Run full5 is one ``make signoff FLOW_THREADS=14`` in a clean clone of
commit 0904685 (RTL of e10351b, with both review fixes T1 and T2). It built
the block from the RTL to GDS, wrote the hand-off views and ran the whole
sign-off, the own checks and the two simulations of the routed netlist. The
flow is the committed one: scan reorder by clock leaf, slew and timing repair
after the tree with a 25 ps setup margin, no repair during global routing and
nine detailed-routing passes (0 to 8). Against full2 it changed the placement
density from 0.62 to 0.50, because full2's router markers lay in the packed
west logic (``eco_1.rst`` shows that its worst paths were router detours).

2 Stage Results
===============

The stage figures are listed below against full2. Placement figures use ideal
clocks, tree figures placement parasitics with propagated clocks, and every
figure is at SS for setup and at FF for hold, in the flow's own mode.

=================================  =================  ==========================
Figure                             full2              full5
=================================  =================  ==========================
Synthesized cells                  106,746            111,115
Die (um)                           495.9 x 123.5      501.1 x 124.8
Placement overflow, routability    \-                 491 (1,517 in full4)
Weighted congestion, final         \-                 1.09 (1.68 in full4)
Setup WNS at placement             -104.1 ps          -32.0 ps
Hold WNS at placement              -6.7 ps            -1.3 ps
Trial global route overflow        0                  0
Scan links across clock leaves     \-                 14,232 before, 3,418 after
Hold buffers from the tree         18,814             7,612
Setup WNS after the tree's repair  +10.3 ps           -16.5 ps (9 endpoints)
Hold WNS after the tree's repair   -51.8 ps           +2.9 ps
Cells after the tree               \-                 122,595
Global route overflow              0 after 18 passes  0 after 27 passes
Global route wire length           1,440,745 um       1,576,048 um
=================================  =================  ==========================

The stage times on 14 threads were: synthesis 8 min, floorplan 1 min,
global placement 22 min, detailed placement 2 min, clock tree and repair
10 min, global route 23 min.

Detailed routing converged once the router's fourth pass began to rip up
around its markers. Each pass is listed below with its elapsed time.

========  ==========  ========
Pass      Markers     Time
========  ==========  ========
0         75,895      13.1 min
1         16,925      11.4 min
2         14,632      11.2 min
3         1,224       6.1 min
4         186         2.2 min
5         41          1.1 min
6         23          5 s
7         21          4 s
8         20          3 s
========  ==========  ========

Run full2 had been stopped after pass 2 at 16,781 markers, just before this
drop. The 20 markers left lie in eight places: end-of-line keep-outs and
corner spacings on M2 and M3 in the logic, two M4 spacings between the link
macros' pins and a read-data net, and one short. The last three passes
cleared three of them, so more passes alone are not expected to clear them.

3 Sign-off
==========

``signoff run`` on full5 ended ``SIGNOFF FAIL``, with 16 checks passed. The
checks that failed or stayed open are listed below with their worst items.

.. code-block:: text

   FAIL  equiv        1209 of 19964 registers' next states differ from the
                      synthesised netlist; 138 of 2150 macro inputs differ
   FAIL  rtl          3618 of 19936 registers' next states differ from the RTL
   FAIL  structure    3 nets with drivers that can fight: scan_out[4],
                      scan_out[5], scan_out[6]
   FAIL  gatesim      11 of 24 runs fail on the final netlist
   ERROR power, ir    the workload fails on the final netlist
   FAIL  drc          nothing fails under the pending row txarb:drc
   FAIL  record       die, setup, hold, synthesized cells, endpoints and wire
                      length moved from run full2; power not measured
   OPEN  slack        setup/func/SS -0.32753 ns, u_core_reset.rst_n to
                      clone_1_u_egress.u_out_gate.u_icg/ENA, 684 of 42017
                      endpoints; output_setup/func/SS -0.82505 ns at
                      tx_data[419]; hold/func/FF -0.083163 ns,
                      u_pick.pick_header[81] to u_egress.g_entry[1].header[81]
   OPEN  electrical   slew/func/SS: 834 pins over, worst 1.899 ns
   OPEN  clocks       slew/func/TT: 299.63 ps on 170 of 19964 pins
   OPEN  routing      20 markers
   OPEN  lvs          1 short: _069186_ to net20521

The own checks on the same database: SLVT 13.10%, outline 4.015 and 52.17%,
nothing above M7 in the GDS, the abstract and the DEF, 122,613 instances
(fail against 50,000), no control output unknown after reset, and 14 of 17
scan chains shifted. Clock insertion at SS is 346.5 to 576.0 ps on
``core_clk`` (skew 229.5 ps over all registers, 164.1 ps over the port
registers) and 98.1 to 122.6 ps on ``cfg_clk``. The macro clock pins arrive
6.5 ps ahead of the register mean to 62.8 ps behind it at SS.

4 Diagnosis
===========

The equivalence, RTL, driver, gate-level, power, IR and scan misses have one
cause. The scan reorder after the tree moves a scan-out port to the new last
flop of its chain. For chains 4, 5 and 6 the port's old net still fed
functional logic, so it stayed, and kept the port's name. The netlist writer
writes nets by name, so the old net and the port became one wire with two
drivers. The database itself was right, so the layout, DRC and LVS were not
touched. Commit 92d5df1 renames the old net when the port moves. A rerun of the tree
stage on full5's placement with the fix, checked after the reorder, left no
net named after a port that it is not on, where full5's left three.

Run full5_alias renamed the three nets in full5's final database, wrote the
netlist again and reran the affected checks with ``signoff run --only`` in a
folder of its own, then the scan shift. All passed, as listed below.

.. code-block:: text

   PASS  structure    6 of 6 items
   PASS  equiv        6 of 6 items
   PASS  gatesim      24 of 24 items
   PASS  power        4 of 4 items, 120.1 mW on the workload at TT
   PASS  ir           2 of 2 items, 2.01% on VSS, 1.40% on VDD
   PASS  rtl          6 of 6 items
   SCAN PASS: 17 chains

Run full6 then ran the flow of commit 92d5df1, with the fix, from full5's
placement on: the tree, both routes, fill and GDS, on 14 threads. The
detailed router gave the same markers as full5 pass by pass, down to the
same 20, so the run repeats exactly apart from the three net names. On its
netlist the driver check, equivalence, the RTL comparison and gate-level
simulation passed (``signoff run --only equiv,structure,rtl,gatesim``). Its
whole sign-off was not run to its end.

The worst setup path runs from the core reset register to the enable of a
clock gate that the tree builder cloned, and the output misses are the known
distance between the egress output register and the west pins. On the worst
output path (``full5_paths.rst``) one buffer drives 85.9 fF of route, and
the next buffer's input sees a 1.90 ns slew, the worst slew pin of the run:
the route is long and resistive, and the repair after the tree, working on
placement parasitics, did not see it. Slew misses
remain on routed nets, since nothing repairs after the tree. The worst
clock-pin slew is at an egress entry register
(``u_egress.g_entry[1].header[72]``). The hold
misses are functional paths from ``u_pick.pick_header`` into the egress
entries, no longer scan links: the reorder cut the scan links that cross
clock leaves from 14,232 to 3,418.

5 Decisions and Open Items
==========================

- The scan reorder renames a moved port's old net (92d5df1).
- Detailed routing converges in this flow. Its bound at pass 8 is kept, since
  the last passes no longer clear markers.
- An ECO stage on the routed block, long nets kept on the upper layers
  (the global router's resistance-aware mode is the first candidate), the
  output stage at the pins, and a sized clock buffer of its own for each
  macro are the next work, in that order of effect on the sign-off.
