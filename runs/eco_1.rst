.. ============================================================================
.. eco_1.rst : routed-block ECO trial and parasitics correlation on full2
.. ============================================================================

==============================================
Run eco_1: routed-block ECO trial on run full2
==============================================

1. Purpose
==========

The sign-off run of full2 missed hold by 194.5 ps and setup by 706.6 ps on
the routed block, and the flow has no repair after detailed routing. This
trial tested whether the routed database can be repaired in a session of its
own: extraction, hold repair, legalization, incremental global route and an
incremental detailed route. It ran on the routed database of full2 (RTL of
2e09392, 16,781 router markers left), in the flow's two-corner session, on
6 threads.

2. ECO steps
============

The steps and the tool's own lines are listed below.

====================================  ==========================================================================
Step                                  Result
====================================  ==========================================================================
``extract_parasitics``                ``Extract 130725 nets, 1402519 rsegs, 1402519 caps, 2205619 ccs``, 60 s
``report_worst_slack``                setup +166.4 ps, hold -80.2 ps (not trusted, see section 3)
``repair_timing -hold``               ``Found 1956 endpoints with hold violations``; 127 cells resized, no
                                      buffer, hold -72.8 ps, 222 s
``global_route -end_incremental``     ``[ERROR GRT-0116] Global routing finished with congestion``
same with ``-allow_congestion``       segmentation fault
``detailed_route`` (first trial)      ``[ERROR DRT-0352] Input route guides are congested`` after 8 min 40 s of
                                      pin access
====================================  ==========================================================================

The global route of full2 itself ended with no overflow. The incremental
global route of a new session on the routed database reports congestion that
the stage did not, and the cause was not found. The same result came with
and without the platform's layer settings sourced first.

3. Parasitics correlation
=========================

The ECO session reported +166.4 ps of setup slack where sign-off reported
-706.6 ps on the same layout, so the worst sign-off path was timed three
ways on sign-off's final database at SS in the functional mode.

=====================================================  ===========  ===============================
Parasitics                                              Setup WNS    Net ``_022308_`` load
=====================================================  ===========  ===============================
sign-off's SPEF, committed SDC                          -706.6 ps    62.8 fF
sign-off's SPEF, the flow's written SDC after routing   -706.6 ps    62.8 fF
``extract_parasitics`` in the timing session itself     +170.6 ps    0.53 fF
=====================================================  ===========  ===============================

The 0.53 fF is the rise capacitance of the flop's D pin alone. Extraction
inside these timing sessions left the timing corner without wire parasitics,
so the ECO session's figures lack the wires. The stock final report writes
its SPEF and reads it back for this reason, and the project's own scripts
read a SPEF too. Sign-off's figure is the real one. Net ``_022308_`` joins
two cells 14.5 um apart (``_167047_`` to ``u_ingress.enq_slot[7]``) with
1,182 wire segments, a detour left by the unfinished detailed route in the
packed west logic. The worst setup paths of full2 come from such detours,
not from the logic depth.

4. Decisions
============

- The flow's placement density went from 0.62 to 0.50 for the next full pass,
  so that the detailed route converges and leaves no detours.
- An ECO stage on the routed block must time on a SPEF written by a separate
  extraction and read back, as sign-off does, and must reach an incremental
  route that this tool version accepts. No ECO stage is in the flow yet.
