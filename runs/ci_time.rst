.. ============================================================================
.. ci_time.rst : run time of make test from a clean clone
.. ============================================================================

==============================================
Run Record: CI Run Time (runs ci_time_1 and 2)
==============================================

1 Runs
======

``make test`` runs the function checks beside the flow through global
placement, then the flow's own checks and the early sign-off on the placed
database. The clean-clone runs at 92a003a and 4840abe took 1,699 s and
1,947 s, against the 20 minutes aimed at, and their logs were not kept. The
steps were therefore timed from the clean-clone run at b80af89 (every target
in sequence, 8 flow threads), from the stage logs of run full5 (14 threads),
and from one global placement of the same floorplan on 4 threads with every
log line timed.

Two clean clones of commit 318dc95 then ran ``.ci/run`` with ``HOME`` empty,
4 function jobs, 2 flow threads and 2 early sign-off jobs, so that each used
about 6 cores. Other runs loaded the 15-core machine at the same time (load
average 6 to 17). Run ci_time_1 is the commit as it stands. Run ci_time_2
adds the CI placement of section 4 to the flow's CI targets, as a change on
top of 318dc95.

2 Where the Time Goes
=====================

The wall time of each step is listed below. The function checks run their
parts side by side, so their time is that of the mutants.

==============================  ======================  ==========  ================
Step                            b80af89, in sequence    full5       ci_time_1
==============================  ======================  ==========  ================
Function checks                 about 520 s (8 jobs)    \-          659 s (4 jobs)
Synthesis                       512 s                   490 s       517 s
Floorplan, four steps           86 s                    78 s        73 s
Pin placement, two steps        30 s                    29 s        23 s
Global placement                1,386 s                 1,328 s     1,114 s
Flow checks, three sessions     72 s                    \-          63 s
Early sign-off                  about 135 s             \-          212 s (2 jobs)
``make test``                   2,744 s                 \-          2,004 s
==============================  ======================  ==========  ================

Synthesis is one ABC run on the flat netlist. It took 340 s of Yosys's 464 s
in full5 on one core, and no thread setting splits one module's ABC run.

Global placement wrote the same database on 2, 4 and 14 threads (sha1
bdf38156 in ci_time_1, the timed placement and full5), so the thread count
does not change what is placed. The timed placement shows where its 1,057 s
went, with the seconds from the start of the step:

.. code-block:: text

       44 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
      821     final |     +4.8% |    1165 |    6692 |          1859 |         0
      880 [INFO GPL-0106] Timing-driven: worst slack -5e-10
      930 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
     1038 [INFO GPL-0106] Timing-driven: worst slack -5e-10
     1046 Took 1030 seconds: global_placement -density 0.5 ...

The placer's first timing repair took 777 s on one thread (6,692 buffers in
1,859 nets), the buffer rework after it 59 s, and the second repair with its
rework 108 s. The placement iterations and the four routability passes took
about 85 s together. The same repair on the finished placement, with the
placer's buffers removed, took 545 s, and 530 s with ``scan_en`` (19,957
sinks) left alone, so no single net causes it.

3 Thread Settings
=================

The flow uses one core for most of its time, and the function checks finish
well before it. The function checks now take ``FUNCTION_JOBS`` (12) and the
early sign-off ``EARLY_JOBS`` (6, one timing session for each mode and
corner), both settable, and the flow keeps its 8 threads. The early sign-off
took 227 s on 2 jobs on the database of the timed placement, 118 s on 4 jobs
on the CI placement of section 4, and about 135 s at b80af89 with the
command's own default. These settings therefore gain little on the flow's
path, which sets the time.

4 CI Placement
==============

The CI targets place without the placer's timing mode
(``GPL_TIMING_DRIVEN=0``), in their own folder ``build/flow-ci``, so that
``make signoff`` never continues from that placement. The early sign-off then
runs beside the flow's checks, which also run side by side. This changes what
CI places. The CI database has no buffers from the placer's timing repair
(the early sign-off counted 100,890 cells on it, against 110,247 with the
timing mode), and its cells are placed elsewhere. The floorplan, the scan chains and the constraints are the same,
and every check holds that database to the same targets. The early sign-off
gave the same figures on both databases:

.. code-block:: text

   figures: timed_endpoints=85126 exceptions=10 excepted_endpoints=352 max_delays_ns=1.25

The routability pass ended at a weighted congestion of 1.101, against 1.093
with the timing mode.

5 Results
=========

The two runs are compared below. Both passed every check.

==============================  ===============  =================
Step                            ci_time_1        ci_time_2
==============================  ===============  =================
Function checks, 4 jobs         659 s            567 s
Synthesis                       517 s            401 s
Floorplan and pin placement     96 s             98 s
Global placement                1,114 s          152 s
Flow checks                     63 s in turn     29 s side by side
Early sign-off, 2 jobs          212 s            203 s
``make test``                   2,004 s          858 s
==============================  ===============  =================

In ci_time_2 the flow's path (synthesis, floorplan, placement, early
sign-off) sets the time, and the function checks end about 5 minutes before
it.

6 Left Open
===========

CI was not timed on its own 15-core machine with 12 function jobs and 6 early
sign-off jobs. From the steps above it should take 13 to 15 minutes there,
which is an estimate. CI no longer runs the placer's timing repair, so a
failure in that repair first shows in ``make signoff``. Synthesis (about 7
to 9 minutes) is now the longest step, and it was not shortened.
