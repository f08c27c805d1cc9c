.. ============================================================================
.. handoff_full6.rst : hand-off views and risk report of run full6
.. ============================================================================

=========================================
Run Record: Hand-off Views of Run full6
=========================================

1 Run
=====

The hand-off views were written from a copy of the results of run full6
(commit 92d5df1 of the flow, routed from full5's placement), with
``make handoff HANDOFF_RESULTS=build/full6/results HANDOFF_THREADS=3``. The
same copy then gave the risk report (``make risk-report``), after a sign-off
run with only the ``power`` and ``ir`` checks on it. From an empty hand-off
folder, ``make handoff`` took 15.7 minutes on 3 threads, of which sign-off's
extraction and its check of the annotation took 7.5.

2 Cause and Fix
===============

The views that run full6 wrote with the earlier scripts were read by the new
checks first. They failed on two counts, as the lines below show: the test
pins had no arc in any model, because the model session held them by case
analysis, and there was no SDC of the shift mode.

.. code-block:: text

   handoff_check: txarb_ss.lib, 1293 pins, 2 ports without an arc, 1490 setup and hold arcs, 542 clock-to-output arcs, slowest 1830.7 ps
   CHECK FAIL model: txarb_ss.lib gives scan_en no arc
   CHECK FAIL model: txarb_ss.lib gives test_mode no arc
   CHECK FAIL sdc: build/try/txarb_shift.sdc is missing
   handoff_check: 7 failures

The model sessions now ignore ``set_driving_cell``, ``set_load`` and the case
analysis of the two test pins, and each mode's SDC is written in a session
of its own. The parasitics are sign-off's own extraction in place of the
flow's. It gives 229.8 pF of net capacitance against the flow's 248.7 pF on
the same wires, and it is what sign-off times. The slowest clock-to-output
arc at SS fell by 94 ps, from the output load that is no longer counted into
the tables and from the lower capacitance together. The run did not separate
the two.

The first read-back of the new views failed in both modes, because
``write_sdc`` wrote the two derates of the 256x128 macro view in another
place on the netlist than on the database. The comparison now takes the lines as sets, and
the read-back passed. The figures before and after are listed below.

=========================================  ==================  ==================
Figure                                     Earlier scripts     New scripts
=========================================  ==================  ==================
Ports without an arc, each model           2                   0
Setup and hold arcs, each model            1,490               1,496
Slowest clock-to-output, SS                1,830.7 ps          1,736.4 ps
Slowest clock-to-output, TT                1,506.3 ps          1,427.3 ps
Slowest clock-to-output, FF                1,316.5 ps          1,246.7 ps
SDC files                                  func                func, shift
SPEF source                                flow's extraction   sign-off's
Net capacitance in the SPEF                248.7 pF            229.8 pF
=========================================  ==================  ==================

3 Checks
========

The checks of the new views printed the lines below. The shift mode leaves
11,801 endpoints behind the open clock gates unconstrained, on the database
and on the netlist alike.

.. code-block:: text

   handoff_check: abstract 501.08 x 124.79 um, 1291 signal pins (north 702, west 589, south 0, east 0, inside 0), 1291 ports in txarb.v
   handoff_check: txarb_func.sdc, 40 commands, 1287 ports with a delay, 0 delays missing
   handoff_check: txarb_shift.sdc, 36 commands, 1287 ports with a delay, 0 delays missing
   check_layers: GDS .../txarb.gds: 0 of 1607078 shapes under txarb above M7 or on unnamed layers, limit 0: PASS
   handoff_reread: txarb_func.sdc on txarb.v, 0 failures
   handoff_reread: shift, check_setup lists 11801 pins on the netlist
   handoff_reread: txarb_shift.sdc on txarb.v, 0 failures

``make handoff-check-fault`` then planted its five faults in copies of these
views. Both checks failed and named each one.

.. code-block:: text

   CHECK FAIL abstract: 1 shape(s) on M8, which the M7 stack lacks
   CHECK FAIL abstract: pin dma_ready is on M8
   CHECK FAIL abstract: pin dma_valid touches {south}, not north
   CHECK FAIL model: txarb_tt.lib gives tx_valid no arc
   CHECK FAIL sdc: txarb_func.sdc names tx_ready_fault, which is no port of txarb.v
   CHECK FAIL sdc: txarb_func.sdc gives a set_input_delay whose delay is not a number: ...
   [WARNING STA-0366] port 'tx_ready_fault' not found.
   handoff_reread: txarb_func.sdc on txarb.v, 2 failures

4 Risk Report
=============

The risk report on the same database gave the figures that the plan's
section Known Risks lists. Its main lines are below.

.. code-block:: text

   loop, any register               slack    12.7 ps, 16 stages,  4 of them buffers or inverters
   read, state macro to registers   slack   -62.9 ps, 16 stages,  3 of them buffers or inverters
   write, registers to state macro  slack   -34.2 ps, 20 stages, 11 of them buffers or inverters
   lane 3 to the egress             slack    41.7 ps,  4 stages,  2 of them buffers or inverters
   lane 0 at x  340.0 um: 1313 tracks, 372 taken by the grid, 167 used by signals, 774 free
   drop/VSS   pass   2.0097 % (at most 2.5), 14.1 mV at _120297_ (233.334, 28.62)
   drop/VDD   pass   1.4016 % (at most 2.5), 9.81 mV at place27118 (320.301, 87.21)

The sign-off run on the copy measured 120.1 mW and the same drop as run
full5_alias, since the wires are the same. A first risk report pointed at the
sign-off report of full5_alias, and failed, because that report's database
digest differs from full6's.

The new models also show that ``scan_en`` needs 5.8 to 6.6 ns of setup at
SS. It reaches the 19,956 scan enables through 56 levels of buffers. Sign-off
holds ``scan_en`` constant in both modes, so no check of the block times that
network.

5 Not Checked
=============

- The models were not compared against sign-off's own timing of the block,
  and no flat timing of a top with two instances was run.
- The read-back ran at the typical corner only, and the GDS was checked for
  its layers only. That it is the database's is sign-off's ``drc`` check.
- The placed stage (``HANDOFF_STAGE=placed``) was not run with these
  scripts.
- The hand-off was run on a copy of full6's results, not inside a
  clean-clone ``make signoff``.
- The DRR state read and write paths miss at SS, which sign-off's ``slack``
  check already counts among its failing endpoints. The ``scan_en`` network
  has no check of its own.
