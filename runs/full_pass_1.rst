.. ============================================================================
.. full_pass_1.rst : first full passes from placement to sign-off
.. ============================================================================

=======================================
Run Record: First Full Passes to Layout
=======================================

1 Runs
======

Four runs took the block past placement, each from a clean clone. The
figures below are from their logs, at SS for setup and in the flow's own
mode, where both test pins are free. Placement figures use ideal clocks,
clock-tree figures placement parasitics with propagated clocks, and
global-route figures the global route's parasitics.

=======  ========  ==========================================================
Run      Commit    What changed
=======  ========  ==========================================================
full1    8a15fbd   register-file and link channels widened to 13 and 11 um
                   (RTL of 0a92d2a); tree hooks of 7091e61 pulled in at the
                   tree
full2    e0dcfce   egress hold multiplexer and LVT clock gates (RTL
                   2e09392), 4:1 die, 5 ps hold margin, scan flops sizable
full3    ded08ca   egress fence; stopped in global placement when review
                   finding T1 called for an RTL change
full4    c7a43df   RTL with T1 fixed, egress fence, scan reorder by clock
                   leaf, 25 ps setup margin, no placement optimizer, no
                   repair during global routing, M2 and M3 capacity kept
=======  ========  ==========================================================

2 Results
=========

The stage figures of the runs are listed below.

=================================  ===========  ===========  ===========
Figure                             full1        full2        full4
=================================  ===========  ===========  ===========
Synthesized cells                  \-           106,746      106,929
Die (um)                           \-           495.9 x      496.3 x
                                                123.5        123.6
Setup WNS at placement             +26.9 ps     -104.1 ps    -58.7 ps
Trial global route overflow        0            0            not run
Endpoints failing after the tree   161          425          2,295
(before repair)
Setup WNS after the tree's repair  -97.9 ps     met          met
Hold buffers from the tree         16,354       18,814       1,483
Hold WNS after the tree's repair   -41 ps       -51.8 ps     +4.5 ps
Global route overflow              0            0            15,110 after
                                                             15 passes
Setup WNS at global route          -134.5 ps    -277.3 ps    \-
Detailed routing markers           not run      16,781       not run
(three passes)
=================================  ===========  ===========  ===========

3 Diagnosis
===========

In full1 the worst paths after the tree were clock gate enables fed by the
late ``tx_ready``, which the hold multiplexer of 2e09392 removed. In full2 the
tree's repair met setup on placement parasitics, but the global route showed
4,378 failing endpoints, worst the ``tx_data`` outputs at -277 ps: the output
register sat a median 335 um from its west pins, beside the payload macros.
The 18,814 hold buffers came mostly from scan links between clock leaves. The
repair with the global route's parasitics ran 25 minutes for 420 of its 3,810
hold endpoints and was stopped, and the detailed router, at 22 GB and 15
minutes a pass, still had 16,781 markers after three passes, most of them
end-of-line keep-outs on M2 and corner spacing on M3. It was stopped too.

full4 holds the egress output register and skid entries in a fence at the
west pins, reorders every scan chain by clock leaf after the tree (cross-leaf
links 13,761 to 3,048) and leaves more of M2 and M3 to the detailed router.
The tree's repair then met setup and hold with 1,483 hold buffers. Its first
placement stopped in the detailed placement optimizer, which moved 142 fenced
cells out of the fence (DPL-0033), so the optimizer is off.

The global route of full4 did not converge. With M2 and M3 held back (0.50
and 0.35 of their capacity) it kept 20,740 overflows on about 10,000 edges
after 15 extra passes, and with the stock 0.25 on every layer 27,404 after
5, 17,234 after 10 and 15,110 after 15, where full2 had 1,739, 408 and 70.
The overflow lies in the fence and west of it (x below 50 um, about 1,900
edges) and over the register-file, link and header channels (x from 200 to
325 um, about 7,000 edges). The placement of full4 holds 112,257 cells
against 106,786 in full2, and its routability-driven global placement ended
short of its congestion target, so the fence, as drawn, costs more routing
than the west end has. Both routes were stopped.

The detailed route of full2 was rerun from its global route without repair,
with 14 threads and three passes set for that run, so that the session could
reach the sign-off run: 76,246 markers after the first pass, 18,625 after the
second and 16,781 after the third, at 22 GB and 12 to 15 minutes a pass. The
finish stage, the GDS and the whole sign-off then ran on it.

4 Sign-off of full2
===================

The sign-off run of the routed full2 gave the results below, in both modes at
SS, TT and FF.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.70659 ns, u_drr.load_valid to u_ingress.enq_slot[7];
                      5152 of 39941 endpoints miss
                      output_setup/func/SS: -0.63536 ns, u_egress.tx_data[189] to tx_data[189]
                      hold/func/FF: -0.18584 ns, u_window.g_buffer[7].g_entry[0].entry_header[40]
                      to u_egress.g_entry[0].header[74]/SI; 2944 of 39941 endpoints miss
   FAIL  electrical   slew/func/SS: 1186 pins over; worst u_egress.carry[119]/D 1.532 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.085393 ns (at most 0.0625)
                      slew/func/TT: 91.34 ps (at most 60), 35 of 18926 pins over
   FAIL  lvs          822 shorts
   PASS  equiv, crossings, grid, power, ir, gatesim, sdc, constrained, exceptions,
         placement, structure, macros, corners, parasitics, design, bench, coverage

The slew misses and most setup misses are nets that no repair saw after the
tree: the repair during global routing was skipped and detailed routing was
cut short. The hold misses are scan links between clock leaves, which full2
stitched before the tree. The own checks on the same database: SLVT 12.01%,
outline 4.014 and 52.09%, nothing above M7 in the GDS, the abstract and the
DEF, 17 scan chains shifted, and ``tx_sop`` and ``tx_eop`` unknown after reset
(review finding T1, fixed later in the RTL). Clock insertion at SS is 326 to
636 ps on ``core_clk`` (skew 311 ps over all registers) and 96 to 120 ps on
``cfg_clk``.

5 Left Open
===========

The committed flow, which adds the scan reorder by clock leaf, the repair of
slew and load after the tree and 25 detailed-routing passes to full2's flow,
has not been run end to end: full4 ran it to the tree, with the fence, and its
global route did not converge. The output register's distance from its pins,
the skew of the gated branches and the detailed router's speed at this size
are the next work.
