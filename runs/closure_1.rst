.. ============================================================================
.. closure_1.rst : closure trials and make signoff after RTL freeze
.. ============================================================================

=========================================================
Run Record: Closure Pass after RTL Freeze (run final1)
=========================================================

1 Run
=====

Run final1 is ``make signoff FLOW_THREADS=10`` in a clean clone of commit
9dd212a, the frozen RTL (``WINDOW_DEPTH`` 1, one core reset register per
unit) with the fixed outline and the closure flow. Its global route ended
with 45 overflows after 30 passes and a second round in which the router
dropped the non-default rule of one clock net, and stopped the flow with
``GRT-0116``. Commit c7783c4 lets the global route hand its overflow to the
detailed router, and the same clone, brought to that commit (and to the
later bench commits, which change no file that the flow reads), resumed
``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=8`` from the global route. The
stages before the global route are those of the clean clone of 9dd212a.

The run did not reach sign-off in the session. Its detailed route was
stopped in pass 12, with 48 markers left after pass 11 and the passes taking
three minutes each, so that the work could land. No sign-off check, own check or hand-off
view of the frozen block exists yet, and the sign-off figures below stay
those of run full5.

The stage figures of final1 are listed below against full5. Placement
figures use ideal clocks, tree figures placement parasitics with propagated
clocks, global-route figures the global routes' parasitics, and every figure
is at SS for setup and at FF for hold, in the flow's own mode.

=====================================  =====================  ==========================
Figure                                 full5                  final1
=====================================  =====================  ==========================
Synthesized instances                  111,115                107,325
Die (um)                               501.1 x 124.8          493.56 x 123.39 (fixed)
Global placement                       22 min                 17 min
Cells moved to their output pins       \-                     3,373, mean 5.6 um away
Clock nets split (copies)              \-                     128 (285)
Setup WNS after the tree's repair      -16.5 ps               -272.1 ps (1,723 endpoints)
Setup TNS after the tree's repair      -0.025 ns              -114.96 ns
Hold WNS after the tree's repair       +2.9 ps                +5.0 ps
Hold buffers from the tree             7,612                  6,121
Global route overflow                  0 after 27 passes      0 after 11 passes (15%)
Global route wire length               1,576,048 um           1,442,289 um
Slew misses at global route, SS        not measured           225 before, 1 after
Load misses at global route, SS        not measured           4 before, 0 after
Clock pins over 40 ps at SS, estimate  not measured           20 before, 9 after
Setup WNS at global route              not measured           -171.5 ps before,
                                                              -195.7 ps after
Hold WNS at global route               not measured           -24.8 ps after
Detailed-route markers by pass         75,895, 16,925,        103,405, 17,475, 14,730,
                                       14,632, 1,224, 186,    1,181, 360, 190, 123, 101,
                                       41, 23, 21, 20         80, 70, 50, 48 (stopped)
=====================================  =====================  ==========================

The flow stopped three times in its global-route stage, each time after the
route itself. First, with the platform's 25% reserve on each layer, the
global route ended with 45 overflows (30 on M6) after 30 passes and a second
round of 30 in which it dropped the non-default rule of one clock net, and
raised ``GRT-0116``; the router printed ``Try reduce the layer adjustment
from 25% to 0%``. Letting the overflow through then stopped at the stock
stage's last incremental route after power recovery, which takes no such
option. With 15% reserved, the route ended with no overflow after 11 passes
in 11.6 minutes. Second, the new repair stage asked the timer for a fanout
count by a mistyped name, and the fanout count crashes the timer when the
constraints set no fanout limit (checked on the tree's database with the
routing commands stubbed). Third, its setup repair inside the incremental
route stopped with ``GRT-0228`` (a horizontal edge usage of 65,535) after
moving the worst slack from -195.7 to -174.9 ps, and that part was dropped.


2 Trials before the pass
========================

Each fix was judged at the tree or the global route on trial runs before
the pass, each in a copy of the working tree that reused the results of an
earlier stage. The trials are listed below.

==========  =============================  ==================================================
Trial       Start                          What it showed
==========  =============================  ==================================================
ctsA        placement of full6             tree with 12-sink leaves within 25 um, levels
                                           balanced, split leaves and an own buffer at each
                                           macro pin: setup -0.65 ps, hold +3.4 ps, 7,499
                                           hold buffers after the tree's repair (full5:
                                           -16.5 ps, +2.9 ps, 7,612); global route with the
                                           clock nets on M5 to M7 at double width: 22,853
                                           overflows after 10 passes, stopped
placeB      floorplan of full6             output registers held at their pins through
                                           global placement (``tx_data`` within 5.0 um);
                                           global route with double-width clock wires on M6
                                           and M7: 59,051, 33,054 and 25,159 overflows after
                                           5, 10 and 15 passes, stopped
placeB2     tree of placeB                 the same without the resistance-aware mode:
                                           59,051 after 5 passes, the same figure
placeB3     tree of placeB                 without the clock non-default rule: 6,788, 4,666
                                           and 3,831 after 5, 10 and 15 passes, stopped; the
                                           skid entries had moved from a mean x of 296.6 um
                                           to 206.0 um, and the payload bus crossed the
                                           macro row at its west end
fp          frozen RTL, fixed outline      107,325 synthesized instances; floorplan and
                                           global placement with the registers held:
                                           ``tx_data`` within 5.0 um, ``tx_valid`` 176.9 um
                                           (its register feeds more than four cells)
v3          global placement of fp         registers moved after global placement:
                                           ``tx_data`` within 19.9 um, ``tx_valid`` 10.0 um;
                                           128 clock nets split into 285 copies; after the
                                           tree's repair setup -272.1 ps (1,723 endpoints,
                                           the ``tx_ready`` round trip), hold +5.0 ps, 6,121
                                           hold buffers; global route 1,640 overflows after
                                           5 passes (full5: 1,196)
==========  =============================  ==================================================

The clock layer range of ctsA and placeB left the overflow unchanged in
placeB, so the router read the range as no constraint. The non-default rule
alone raised the overflow ninefold, and it was dropped. The clock split with
its 50 um reach stands in for both. The held registers of placeB and fp drew
the egress skid entries west, and the payload bus then crossed the macro
row, so the registers are moved after global placement instead (v3), which
left the global route as congested as full5's. The pass runs the flow of v3.

3 Violations by Class
=====================

Each class is listed with its figure in run full5, the fix and its figure in
run final1. Figures of final1 are sign-off's unless a stage is named.

3.1 Slew, load and long routes
------------------------------

Nothing repaired the design after the tree, and the tree's repair saw
placement parasitics with one average layer. A new stage after global routing
(``global_route_repair.tcl``) repairs slew and load on the global routes,
layer by layer, with a wire-length cap of 120 um derived from the M2 RC, and
routes the changed nets incrementally. The resistance-aware mode of the global
router is on. Its setup part was dropped after it stopped final1 with
``GRT-0228`` (section 4).

The repair found 125 slew and 11 load misses with its margins and inserted
646 buffers in 520 nets. Measured by the timer on the global routes at SS,
the slew misses fell from 225 to 1 and the load misses from 4 to 0. The
repair lengthened paths at the ports: the worst setup slack moved from
-171.5 to -195.7 ps, and hold at FF went to -24.8 ps, which nothing repairs
after this stage. Sign-off did not run on final1, so the electrical check's
figure stays full5's (834 slew pins, worst 1.90 ns).

3.2 Output budgets
------------------

The output register of every output, the gates between it and the pin and
the gate in front of its D pin are moved to free sites at the pin after
global placement (``port_registers.tcl``), and the floorplan check holds every
port's register to a reach derived in the plan (outputs 30 um, inputs
420 um). The check fails on full6's placement (505 ``tx_data`` registers
beyond 30 um, up to 479.9 um) and passes on trial v3 (``tx_data`` within
19.9 um). With the registers at their pins the worst path became the
``tx_ready`` round trip to the skid control beside the payload macros and
back (plan, section Port Registers), which needs an RTL change of the egress
output stage.

In final1 3,373 cells were moved, a mean 5.6 um from their pins. After the
tree's repair 1,723 endpoints missed setup by up to 272.1 ps. The worst
endpoint named by the repair was a ``tx_data`` register's D pin throughout,
and the worst path read in trial v3 (``u_egress.tx_data[446]``) runs from
``tx_ready``: 625 ps of input delay, then about 600 um of wire and six
buffers. The other failing endpoints were not read one by one. The output
paths themselves were not timed by sign-off.

3.3 Setup inside the block
--------------------------

The core reset is registered again in each unit, one stage behind the
synchronizer (RTL commit afc1013), so no reset net or clock-gate enable runs
across the strip from the synchronizer. The only gate enable with a reset in
its cone, ``u_out_gate``, takes it from the egress output stage's own reset
register.

The reset-to-gate-enable path of full5 was not among the paths read after
the tree of v3, where the worst paths end at the ``tx_data`` registers. The
next 50 worst paths were not read by class, so whether other classes remain
inside the block is open until the egress change and a routed sign-off.

3.4 Clock tree
--------------

Register leaves hold at most 12 sinks within 25 um with levels balanced, and
every clock net whose sinks span more than 50 um, or whose estimated slew
exceeds 40 ps at SS, is split by copies of its driver at the same depth (128
nets into 285 copies in final1). Each macro clock pin has its own BUFx8 at
the pin, fed beside the nearest register leaf. Clock nets on M5 to M7 or with
a double-width rule overflowed the global route and were dropped (section 2).

After the tree, the estimate with the platform's clock wire model counted
146 clock pins over 60 ps at SS in full5 and 41 in trial ctsA (the first
form of the split). On the global routes of final1, 9 clock pins stayed over
40 ps at SS, the worst at 42.0 ps, against 299.6 ps at TT in full5's sign-off.
Insertion, skew and port-register skew per corner, and the macro clock
latencies, come from the own clock check on the routed block, which did not
run on final1.

3.5 Hold
--------

The tree's repair runs with the slow and the fast corner loaded, and once
more after the second split.

The tree's repair left +5.0 ps with 6,121 hold buffers in final1 (full5:
+2.9 ps with 7,612). The slew repair after global routing then left
-24.8 ps at FF on the global routes. No routed hold figure exists for final1.

3.6 Routing and LVS
-------------------

The global route reserves 15% of each layer instead of the platform's 25%,
which took it from 45 overflows after two rounds to none, and the detailed
router runs its stock passes with its own stop.

The detailed router of final1 went from 103,405 markers to 48 in twelve
passes; the passes after the eighth took two to four minutes each, against
seconds in full5, and the run was stopped in pass 12 so that the work could
land. The pin access at the link macros and the spacing places of full5 were
not changed.

3.7 Routed ECO
--------------

The ECO stage (``flow/eco.tcl``, run record eco_2) extracts, repairs and
routes the changed nets globally, but its detailed route sweeps the whole
die, so it is not part of ``make signoff`` and did not run on final1.

3.8 Records
-----------

Run final1 started from committed files, but it is not a single clean-clone
``make signoff`` of the final commit: the stages up to the tree ran from a
clean clone of 9dd212a, and the global route onward from commits c7783c4 to
a2a8fc7 in the same clone. ``runs/signoff.csv`` still holds the figures of
run full2.

4 Not Done
==========

The sign-off of the frozen block, the own checks, the scan and four-state
simulations, the hand-off views, IR drop, power and scan shift on the final
database (item 12) were not run, since the pass did not finish routing in
the session. The egress output stage, the three bench runs that fail on the
RTL, the routed ECO and the release stay open.

