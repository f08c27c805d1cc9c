.. ============================================================================
.. mend_2.rst : clock-tree and routing trials on mend1, and run full2
.. ============================================================================

==========================================================
Run Record: Clock-Tree and Routing Trials, and Run full2
==========================================================

1 Runs
======

The trials below take run mend1's placement (``3_place.odb``, RTL of
7f4f00c with five DRR contexts) through a new clock tree and global route,
to judge the fixes for the two windows of mend1's detailed route
(``mend_1.rst``, section 5) before the next layout run. Each is the stock
flow's stage target in a copy of mend1's clone, with the flow files of the
trial and a pinned thread count. Run full2 is the next layout run of the RTL
at the head of ``main``.

==========  =======  ==================================================  ==============================
Run         Threads  Flow change against mend1                           Stages
==========  =======  ==================================================  ==============================
fix2        8        first-level buffers of the gated trees spread       clock tree, global route
                     (``gate_padding.tcl``); 30% capacity adjustment on  (stopped by the router,
                     M5 and M6 over the two queue macros                 section 3)
fix2b       6        first-level buffers spread; no capacity change      clock tree (fix2's), global
                                                                         route, detailed route
fix2c       4        first-level buffers spread; M5 and M6 reduced by    global route (stopped by
                     30% on the whole die                                the router, section 3)
full2       8        the flow of ``main`` (first-level buffers spread),  from synthesis
                     RTL of 8d1f638, six DRR contexts
==========  =======  ==================================================  ==============================

2 First-Level Buffers of the Gated Trees
========================================

In mend1's tree, the first-level buffer of each of the 24 window-buffer entry
trees stood at x 119 to 127 um and y 56 to 62 um, since each entry's gated
flops span the same area and the tree builder puts the buffer at their
centre. 833 of the router's 1,708 markers after pass 5 lay in the 15 x 10 um
around them (``mend_1.rst``, section 5). ``flow/gate_padding.tcl`` now moves
these buffers, like the gates, to free points of a 5 um grid around their
places and pads them by 20 sites.

In fix2's tree 93 of the 108 gates and first-level buffers moved, by at most
40 um, and 146 cells were padded. The table below gives the tree's figures
against mend1's, at SS with placement parasitics after the tree's repair.

=====================  =============================  =============================
Figure                 mend1                          fix2
=====================  =============================  =============================
Setup after repair     -84.7 ps, TNS -0.217 ns        -277.4 ps, TNS -0.599 ns
Worst endpoint         ``scan_out[1]``                ``scan_out[0]``
Hold buffers           7,269 and 75                   7,241 and 90
=====================  =============================  =============================

Both worst paths end at a scan output 400 to 600 um from its chain's last
flop. The scan chains are reordered by clock leaf after the gates move, and
in fix2 chain 0 was stitched the other way round, so that its tail is the
skid register ``u_egress.g_skid[0].data[18]``, 584 um from ``scan_out[0]``,
driven through one BUFx4 (885 ps of wire). The global route's repair buffers
that wire: fix2b's global route ends at -22.4 ps.

3 Global Route
==============

The table below gives the global routes of the trials, before and after the
global route's repair, against mend1's.

===========  ==========  ============  =============================  =============================
Run          Overflow    Wire (um)     Setup before repair            After repair
===========  ==========  ============  =============================  =============================
mend1        0           1,622,554     \-                             -14.3 ps, TNS -0.479 ns,
                                                                      hold -1.9 ps
fix2         0           1,644,160     -11.1 ps, TNS -0.043 ns        stopped (GRT-0183)
fix2b        0           1,619,912     -43.7 ps, TNS -0.390 ns        -22.4 ps, TNS -0.337 ns,
                                                                      hold +3.6 ps
fix2c        0           1,663,051     -20.1 ps, TNS -0.051 ns        stopped (GRT-0183)
===========  ==========  ============  =============================  =============================

In fix2 and fix2c the repair of ``flow/global_route_repair.tcl`` stopped in
its slew repair with ``GRT-0183 heap underflow during 3D maze routing``, in
the global router's incremental route of a net that the repair had just
buffered (net43354 after 19 buffers in fix2, net43907 in fix2c). A second
run of fix2 stopped on the same net, so the stop repeats. Both runs reduce
the capacity of M5 and M6, over the queue macros or everywhere, and fix2b,
with the flow's capacities, finished its repair. Since the flow depends on
the incremental route in its repairs, neither capacity change is in the
flow, and the crossings over the tail-table macro stay as they are. Over
that macro fix2b's guides hold 1,464 um2 on M6 for 314 nets and 122 um2 on
M5 for 123 nets.

4 Detailed Route of fix2b
=========================

fix2b's detailed route ran on 6 threads beside run full2, to see the window
at the first-level buffers. Its first two passes ended with 125,935 and
25,025 markers (mend1: 124,308 and 26,454).

5 Run full2
===========

Run full2 is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone of 8d1f638, whose RTL, constraints
and flow are those of the head of ``main`` at this record. Its synthesis
holds 123,053 cells and 31,680 um2 with the macros (mend1: 116,452 cells,
30,893 um2), and its floorplan reports an effective utilization of 54.9%.

The table below gives full2's stages that ended while this record was
written, against mend1's, in the same terms as section 2 and 3.

==============  ==========================================  ==========================================
Stage           full2                                       mend1
==============  ==========================================  ==========================================
Clock tree      99 of 108 gates and first-level buffers     setup -84.7 ps, TNS -0.217 ns; hold
                moved (at most 55 um); setup -179.3 ps,     +5.0 ps with 7,344 hold buffers
                TNS -0.637 ns; hold +5.0 ps with 8,659
                hold buffers
Global route    0 overflow, 1,696,142 um; setup -27.9 ps,   0 overflow, 1,622,554 um; setup -14.3 ps
                TNS -0.107 ns before the repair             after the repair
Repair after    setup -29.9 ps, TNS -0.139 ns, hold         setup -14.3 ps, TNS -0.479 ns, hold
global route    +1.6 ps; 1,701,032 um                       -1.9 ps
Detailed route  120,333, 27,301 and 23,779 markers after    124,308, 26,454, 23,554 and 4,149
                passes 0 to 2; 8,064 at 80% of pass 3       markers after passes 0 to 3
==============  ==========================================  ==========================================

The run was resumed from its global-routed database with 14 threads and
ended in pass 3 of its detailed route, when the machine that held its build
folder was replaced. Its router had 8,064 markers at 80% of that pass
against mend1's 4,149 at the end of it, so the spread first-level buffers
did not make the route easier. No later stage of full2 exists, and its RTL
is no longer the head of ``main``.

