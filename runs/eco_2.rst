.. ============================================================================
.. eco_2.rst : scripted ECO stage on the routed database of full6
.. ============================================================================

=================================================
Run eco_2: scripted ECO stage on the routed full6
=================================================

1 Cause
=======

Sign-off of the routed block misses setup, hold and slew, and the flow has no
repair after the clock tree. The ECO stage (``make flow-eco``, script
``flow/eco.tcl``) works on the detailed route's database, before fill. It
keeps that database as ``5_2_route_pre_eco.odb``, extracts it with the
platform's rules, repairs it, routes the changed nets and writes the result
as ``5_2_route.odb``, from which the stock fill and final report continue.
This run took the routed database of full6 (commit 92d5df1, 20 router
markers) and ran the stage on 3 threads.

2 Steps
=======

The extraction is written as a SPEF and read back for the slow and the fast
corner, since timing straight after ``extract_parasitics`` lacked the wires
(run eco_1). Both corners stay loaded through the repair, so that hold is
repaired at the fast corner and setup at the slow one. The margins are the
flow's (25 ps setup, 5 ps hold). Cells that the repair left alone are locked
around ``detailed_placement``, so only new and resized cells move. The wires
of every net whose pins changed or whose cells were added, resized or moved
are destroyed, and the global route is updated between
``global_route -start_incremental`` before the repair and
``-end_incremental`` after the legalization. The nets that keep their wires
then lose their guides, so that the detailed router is given only the
changed nets.

The steps and the tool's own lines are listed below.

===================================  ==========================================================================
Step                                 Result
===================================  ==========================================================================
extraction, SPEF written and read    ``Extract 123320 nets, 1467543 rsegs, 1467543 caps, 2270838 ccs``, 2.5 min
``repair_design``                    ``Found 502 slew violations``, ``Found 5 capacitance violations``,
                                     ``Inserted 228 buffers in 502 nets``, 63 cells resized, 28 s
``repair_timing -setup``             ``Found 3030 endpoints with setup violations``, 4,066 cells resized,
                                     19 cloned, 6 buffers, ``Unable to repair all setup violations``, 630 s
``repair_timing -hold``              ``Found 2299 endpoints with hold violations``,
                                     ``Inserted 3606 hold buffers``, 43 s
``detailed_placement``               5,182 cells placed, none failed, largest move 18.1 um
wires destroyed                      ``9731 nets changed, 5872 wires destroyed``
``global_route -end_incremental``    accepted without GRT-0116
guides cleared                       117,394 nets keep their wires and lose their guides (second session)
``detailed_route``                   pin access 12.0 min; stopped in its first pass, see section 4
===================================  ==========================================================================

The incremental global route that a new session refused on full2 (GRT-0116)
passed here. The layer range and the 0.25 adjustment that the floorplan
step sets are kept in the database, and the new session found them there
(M2 to M7, 0.25 on each), so nothing had to be set again.

3 Figures
=========

The figures before the repair come from this run's extraction, in the flow's
mode, in which both test pins are free, so they count more endpoints than
sign-off's functional mode. Sign-off's timing of the same layout is given beside
them. The figures after the repair are the repair's own, in which the
new and rerouted nets have no wire yet, so they are estimates and not a
result. The repair counts every endpoint within its 25 ps setup margin.

=================================  ===============  =================  ==================
Figure                             Sign-off, full6  Before, extracted  After repair, est.
=================================  ===============  =================  ==================
Setup WNS at slow                  -825.1 ps        -914.2 ps          -729.3 ps
Setup TNS at slow                  -53.8 ns         -124.0 ns          -11.1 ns
Setup endpoints missed             903              3,030              302
Hold WNS at fast                   -83.2 ps         -93.5 ps           +5.0 ps
Hold TNS at fast                   -14.7 ns         -28.7 ns           0
Slew violations, both corners      834 SS, 453 FF   1,023              \-
Load violations, both corners      6 SS             7                  \-
Cells added                        \-               \-                 3,859
=================================  ===============  =================  ==================

The worst setup path stays the output ``tx_data[419]``: the egress output
register lies beside the payload macros, and one placement buffer on the
route to the west pins sees a 1.9 ns input slew. The repair could not move
the register, so the output misses stay.

4 What Failed
=============

The detailed route did not converge, and no run reached its end. Its first
pass swept the whole die at the pace and memory of the full route of full6,
and at 30% of that pass it counted over two million violations, where the
full route of full6 had counted 17,478. Two more sessions were run to find
the cause. In the second, the nets that keep
their wires had their guides cleared, so that only the changed nets had
guides. In the third, the router ran on the untouched routed database of
full6 with no ECO at all.

The sessions on 3 threads are compared below with full6's own route, at 30%
of the first pass or where they stopped.

======================================  ===========  ===================  ==============  ===========
Session                                 Guides       Track assignment     Violations      Memory
======================================  ===========  ===================  ==============  ===========
ECO, all guides kept                    1,436,357    1,088,971 wires      2,174,283       30.1 GB
ECO, guides only on changed nets        178,458      116,497 wires        2,178,490       25.1 GB
full6 untouched, no ECO                 1,394,942    1,060,502 wires      DRT-1231 stop   19.4 GB
full6's own route, 14 threads           1,394,942    1,060,502 wires      17,478          17.4 GB
======================================  ===========  ===================  ==============  ===========

The second session gave the same count with a tenth of the guides, so the
violations do not come from nets routed again over their own old wires. The
third session, with nothing changed, swept the die as well, at 1.8 to 2.5
minutes for each tenth of the pass, and stopped after 20% on a pin of an
untouched register, where the ECO sessions had not stopped.

.. code-block:: text

   [ERROR DRT-1231] Pin u_drr.active_q\[160\]$_SDFF_PN0_/SE does not have access point

This router version therefore does not route only the changed nets of a
routed database. It reruns its first pass over every routing window, which costs
about the full route's time and memory. The tool's lines at the point where
the first session was stopped are these.

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:09:36, memory = 27616.97 (MB).
   Completing 30% with 2174283 violations.
   elapsed time = 00:11:20, memory = 30124.77 (MB).

The first session was stopped at 30 GB, when the machine had 3 GB left. No
routed ECO database, no SPEF after the ECO and no router markers after it
exist, so the after-ECO columns that sign-off needs are missing, and the
stage is not yet part of ``make signoff``. The script as committed, with the
guides cleared in the same session and without the DRT-1231 retry, has not
run from end to end. A pin without access point (DRT-1231) stopped only the
third session, and the retry that destroys such nets' wires is not in the
script, since those nets no longer have guides.
