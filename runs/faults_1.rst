.. ============================================================================
.. faults_1.rst : mended RTL after release 1.0, first checks
.. ============================================================================

===========================================================================
Run Record: Mended RTL after Release 1.0 (runs ci30, trial1, synmain, ci31)
===========================================================================

1 Runs
======

The RTL after release 1.0 mends nine faults that bench runs written from the
interface specification showed at the ports (README, section *RTL after
release 1.0*). The runs below checked the mended RTL before any layout. None
of them is a ``make signoff``, so no figure here is a sign-off figure.

==========  =========  ==================================================  ==============================================
Run         Commit     What ran                                            Result
==========  =========  ==================================================  ==============================================
ci30        c0e5eee    ``make -k test`` on a clean clone                   early sign-off failed ``constrained`` (below)
early2      85f0ed1    early sign-off on ci30's placed database            ``constrained`` 19 of 19 passed
trial1      4919288    synthesis of the scheduler mends of faults 1, 3, 4  115,157 cells, 30,761 um2
synmain     85f0ed1    synthesis, configuration, pick and ingress mends    110,048 cells
synmain     31b5eb2    synthesis, every mend but the slot bank claim       117,643 cells, 31,040 um2
cfn2        06c73c4    ``make check-function`` on a clean clone            pass: coverage 99.88% lines, 99.20% branches,
                                                                           mutants 26 of 30 and 18 of 20
ci31        d813a7a    ``.ci/run`` on a clean clone, empty HOME            see section 3
==========  =========  ==================================================  ==============================================

Commit 4919288 of trial1 is a local merge of 291fbca with the first three
scheduler commits, made only for that synthesis.

2 Test pins in scan shift
=========================

The constraints of the first mend held neither test pin in ``shift`` and cut
the paths from the other clock's input delay of each test pin with setup
false paths. The early sign-off of run ci30 failed on them:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 220 s
           fail crossings/shift: core_clk to cfg_clk: no bound on the paths to
           u_cfg.cfg_alive$_DFF_P_/SE, u_cfg.drop_packet$_SDFFE_PN0P_/SE and 553 more;
           cfg_clk to core_clk: no bound on the paths to _189774_/SE,
           cfg_unit_reset_n$_DFF_P_/SE and 17462 more

A false path removes the crossing bound that the check asks for. The paths
are now bounded by ``set_max_delay 10000 -ignore_clock_latency``, the shift
period, since the pins change only between shift bursts. The early sign-off
on the same placed database then passed ``constrained`` with 19 of 19 items
(run early2). Whether the routed block meets the shift budget on these pins
is not yet known.

3 Size
======

Release 1.0 synthesized to 107,943 cells and routed to 122,332 instances
without fill, decap and tap (run final14), against the plan's limit of
123,423 (*txarb Implementation Plan*, section 6). The mends add cells, most
of them in the DRR engines: 5,109 for the turn order, order held bits and
rewind (trial1 against synmain at 85f0ed1) and 2,486 for the second head
word and the urgent quantum write. The 256-flop table of the first ingress
mend was replaced by the slot bank claim after these syntheses. With the
14,389 instances that final14's flow added after synthesis, the mended RTL
would route to about 132,000 instances, above the limit. This was measured
on synthesis only; the global route of run mend1 later counted 131,217
(record ``mend_1.rst``).

4 Not run
=========

None of these runs is a ``make signoff`` of the mended RTL: no placement with timing, clock
tree, route, sign-off timing, gate-level simulation, equivalence or the own
checks. The scan shift and four-state simulations need the routed database
and were not run. The shift timing of ``scan_en`` and ``test_mode`` is
therefore unmeasured.
