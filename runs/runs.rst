.. ============================================================================
.. runs.rst : table of txarb implementation runs
.. ============================================================================

=========================
txarb Implementation Runs
=========================

1 Runs
======

Every run that decided something is listed below, newest last. Timing is setup
at SS with 5% OCV and hold at FF, at placement with estimated parasitics and
ideal clocks, after the tree with placement parasitics and propagated clocks,
and after global routing with its parasitics (the flow's own mode, both test
pins free). A clock-tree or global-route row gives the figures after that
stage's repair. Area is the synthesized cell area with the 18 macros (16,621 um2).
A dash means the stage did not produce the figure.

==============  =========  ================  =========  ==========  ========  ========  ========  ========  =========
Run             RTL        Stage reached     WNS (ps)   TNS (ns)    Hold      Overflow  DRC       Cells     Area (um2)
==============  =========  ================  =========  ==========  ========  ========  ========  ========  =========
place_trial_1   23:48      detailed place    -685       -2,291      -2.1 ps   1         \-        110,264   29,527
pdn_trials      23:48      trial route       \-         \-          \-        1 to 438  \-        110,264   29,527
ci_1            4ac8d35    global place      \-         \-          \-        \-        \-        110,008   30,588
place_2         fc0e06d    detailed place    -14.0      -0.155      +0.3 ps   52        \-        104,986   29,896
ci_4            25aeb3d    global place      \-         \-          \-        \-        \-        105,793   30,114
full1_place     8a15fbd    detailed place    +26.9      0           -2.0 ps   0         \-        106,445   30,114
cts_trunk       fc0e06d    clock tree        -130.4     \-          12,034 b  \-        \-        \-        29,896
full1_cts       7091e61    clock tree        -97.9      \-          -41 ps    \-        \-        \-        30,114
full1_grt       7091e61    global route      -134.5     -123.1      \-        0         \-        \-        30,114
full2_place     e0dcfce    detailed place    -104.1     -0.172      -6.7 ps   0         \-        106,786   30,235
full2_cts       e0dcfce    clock tree        +10.3      0           -51.8 ps  \-        \-        \-        30,235
full2_grt       67ab33f    global route      -277.3     -21.6       -144 ps   0         \-        \-        30,235
full2_route     67ab33f    sign-off          -706.6     -896.4      -194 ps   0         16,781    129,857   30,235
full4_cts       c7a43df    clock tree        met        0           +4.5 ps   \-        \-        \-        30,284
full4_grt       09647b5    global route      \-         \-          \-        15,110    \-        \-        30,284
eco_1           2e09392    routed ECO        \-         \-          \-        GRT-0116  16,781    \-        30,235
full5_place     0904685    detailed place    -32.0      -1.923      -1.3 ps   0         \-        110,323   30,880
full5_cts       0904685    clock tree        -16.5      -0.025      +2.9 ps   \-        \-        122,595   30,880
full5_grt       0904685    global route      \-         \-          \-        0         \-        \-        30,880
full5_route     0904685    sign-off          -327.5     -23.51      -63 ps    0         20        122,595   30,880
full5_alias     92d5df1    sign-off, part    \-         \-          \-        \-        \-        122,595   30,880
full6           92d5df1    sign-off, part    \-         \-          \-        0         20        122,595   30,880
eco_2           92d5df1    ECO global route  -729.3     -11.07      +5.0 ps   0         \-        126,454   30,880
ctsA            e8aaf33    clock tree        -0.65      -0.001      +3.4 ps   \-        \-        \-        30,880
ctsA_grt        e8aaf33    global route      \-         \-          \-        22,853    \-        \-        30,880
placeB          e8aaf33    clock tree        -23.1      -0.045      -25.0 ps  \-        \-        \-        30,880
placeB_grt      e8aaf33    global route      \-         \-          \-        25,159    \-        \-        30,880
placeB3_grt     e8aaf33    global route      \-         \-          \-        3,831     \-        \-        30,880
v3              9dd212a    clock tree        -272.1     -114.96     +5.0 ps   \-        \-        \-        30,373
final1_cts      9dd212a    clock tree        -272.1     -114.96     +5.0 ps   \-        \-        \-        30,373
final1_grt      9dd212a    global route      \-         \-          \-        45        \-        \-        30,373
final1_grt2     a2a8fc7    global route      -195.7     -117.77     -24.8 ps  0         \-        \-        30,373
final1_route    a2a8fc7    detailed route    \-         \-          \-        0         48        \-        30,373
final4_cts      7976741    clock tree        -6.1       -0.015      +5.0 ps   \-        \-        119,430   29,988
final4_grt      7976741    global route      -13.6      -0.18       -14.7 ps  0         \-        \-        29,988
final4_route    7976741    sign-off          -58.4      -6.149      -18.1 ps  0         977       120,201   29,988
final7_cts      bc852b3    clock tree        -5.5       -0.005      +5.0 ps   \-        \-        119,707   29,988
final7_grt1     bc852b3    global route      \-         \-          \-        42        \-        \-        29,988
final7_grt      6890629    global route      -7.8       -0.051      -2.3 ps   0         \-        \-        29,988
final7_route    6890629    sign-off          +8.8       0           -12.9 ps  0         730       120,752   29,988
final8_cts      a2df76a    clock tree        -43.6      -0.044      +5.0 ps   \-        \-        120,433   29,988
final8_grt      a2df76a    global route      -9.4       -0.097      -6.9 ps   0         \-        \-        29,988
final8_route    26f452f    sign-off          +9.5       0           -6.6 ps   0         619       121,996   29,988
final9_place    ab37d50    detailed place    \-         \-          \-        \-        \-        109,919   29,988
final9_cts      9c302c6    clock tree        -27.8      -0.166      +5.0 ps   \-        \-        120,950   29,988
final9_grt      9c302c6    global route      -10.5      -0.195      +1.9 ps   0         \-        \-        29,988
final9_route    9c302c6    sign-off          +11.0      0           -20.8 ps  0         153       122,199   29,988
final10_cts     72c98c1    clock tree        -137.4     -0.362      +5.0 ps   \-        \-        \-        29,988
final10_grt     72c98c1    global route      -9.0       -0.140      +2.0 ps   0         \-        \-        29,988
final10_route   72c98c1    sign-off          +9.6       0           -3.2 ps   0         103       122,002   29,988
fp_gap          (trial)    detailed place    -121.0     -15.991     \-        \-        \-        110,139   29,988
final11_cts     8190890    clock tree        -137.5     -0.364      +5.0 ps   \-        \-        \-        29,988
final11_grt     8ab0140    global route      -11.6      -0.149      -3.6 ps   0         \-        \-        29,988
final11_route   8ab0140    sign-off          +18.7      0           -11.6 ps  0         2         122,144   29,988
final12_cts     b7be5e7    clock tree        -137.5     -0.364      +5.0 ps   \-        \-        \-        29,988
final12_grt1    b7be5e7    global route      -8.0       -0.078      +3.0 ps   0         \-        \-        29,988
final12_grt     601a958    global route      -8.0       -0.087      +3.0 ps   0         \-        \-        29,988
final12_route   601a958    sign-off          +13.4      0           -0.2 ps   0         0         121,994   29,988
final13_route   67408fb    sign-off          +13.1      0           +0.1 ps   0         0         121,994   29,988
final14_cts     b98060c    clock tree        -70.5      -0.183      +5.0 ps   \-        \-        \-        29,988
final14_grt     b98060c    global route      -26.4      -0.169      +4.0 ps   0         \-        \-        29,988
final14_route   b98060c    sign-off          +20.6      0           +1.2 ps   0         0         122,314   29,988
mend1_cts       7f4f00c    clock tree        -84.7      -0.217      +5.0 ps   \-        \-        \-        30,893
mend1_grt       7f4f00c    global route      -14.3      -0.479      -1.9 ps   0         \-        131,217   30,893
mend1_route     7f4f00c    detailed route    \-         \-          \-        0         1,307     \-        30,893
grt_region      7f4f00c    global route      \-         \-          \-        0         \-        \-        30,893
fix2_cts        7f4f00c    clock tree        -277.4     -0.599      +5.0 ps   \-        \-        \-        30,893
fix2_grt        7f4f00c    global route      \-         \-          \-        0         \-        \-        30,893
fix2b_grt       7f4f00c    global route      -22.4      -0.337      +3.6 ps   0         \-        \-        30,893
fix2c_grt       7f4f00c    global route      \-         \-          \-        0         \-        \-        30,893
full2_synth     8d1f638    synthesis         \-         \-          \-        \-        \-        123,053   31,680
full2_cts       8d1f638    clock tree        -179.3     -0.637      +5.0 ps   \-        \-        \-        31,680
full2_grt2      8d1f638    global route      -29.9      -0.139      +1.6 ps   0         \-        \-        31,680
full2_route2    8d1f638    detailed route    \-         \-          \-        0         23,779    \-        31,680
full3_synth     6190dc5    synthesis         \-         \-          \-        \-        \-        123,467   31,657
mend3_synth     55d93d6    synthesis         \-         \-          \-        \-        \-        128,815   32,333
mend3_place     55d93d6    detailed place    -162.6     -65.6       \-        0         \-        132,459   32,333
mend3_cts       55d93d6    clock tree        -74.9      -0.100      +5.0 ps   \-        \-        \-        32,333
mend3_grt       55d93d6    global route      -8.8       -0.022      +4.4 ps   0         \-        144,951   32,333
mend3_route     55d93d6    sign-off          +3.8       0           -0.7 fs   0         29        144,951   32,333
mend4_synth     f5d0caa    synthesis         \-         \-          \-        \-        \-        130,318   32,546
mend4_place     f5d0caa    detailed place    -121.0     -23.0       \-        0         \-        133,065   32,546
mend4_cts       f5d0caa    clock tree        -78.0      -0.137      +5.0 ps   \-        \-        \-        32,546
mend4_grt       f5d0caa    global route      -28.8      -1.140      -0.6 ps   0         \-        147,918   32,546
mend4_route     f5d0caa    detailed route    \-         \-          \-        \-        144,117   147,918   32,546
mend5_place     f5d0caa    detailed place    -117.6     -23.0       \-        0         \-        133,630   32,546
mend5_cts       f5d0caa    clock tree        -27.4      -0.036      +5.0 ps   \-        \-        \-        32,546
mend5_grt       f5d0caa    global route      \-         \-          \-        0         \-        \-        32,546
==============  =========  ================  =========  ==========  ========  ========  ========  ========  =========

The ``RTL`` column names the commit, or the time of the working copy for runs
made before the top elaborated from a commit. The records of the runs that
decided something are in this folder: the first trial placement
(``place_trial_1.rst``), the strap trials (``pdn_trials.rst``), the
placement of the first bench-passing RTL (``place_2.rst``), the first clock
trees (``cts_1.rst``), the first full passes to layout and sign-off
(``full_pass_1.rst``), the ECO trial on the routed block of full2
(``eco_1.rst``) and the full pass of ``make signoff`` from a clean clone
(``full_pass_2.rst``, worst paths in ``full5_paths.rst``), with the partial
sign-off of its netlist after the scan-port rename (``full5_alias``). The
hand-off views and the risk report of full6 are recorded in
``handoff_full6.rst``, and the ECO stage on the routed database of full6 in
``eco_2.rst``, whose row gives the repair's own figures, in which the new nets
have no wire yet. In the hold column, ``b`` counts hold buffers, and
the ``full2_route`` and ``full5_route`` rows give sign-off's figures: setup
inside the block and its total at SS, hold at SS, router markers and logic
cells. The closure trials and the pass of ``make signoff`` after RTL freeze
(run final1) are recorded in ``closure_1.rst``. The ``ctsA_grt``,
``placeB_grt`` and ``placeB3_grt`` rows give the overflow at the pass where
each trial was stopped (10, 15 and 15), and ``final1_grt`` the overflow
after 30 passes and a second round with the platform's 25% layer reserve,
which stopped the flow. ``final1_grt2`` is the same clone resumed with 15%
reserved and the slew repair on the global routes, and ``final1_route`` its
detailed route, stopped in pass 12 with 48 markers. Their area
is the synthesized area of their own netlist, 30,373 um2 from RTL freeze on. Run
final4, ``make signoff`` in a clean clone of 7976741 with the egress output
stage kept apart in synthesis and an input's gates moved with their loads,
is recorded in ``closure_2.rst``; its area is the synthesis report's
(final1's netlist reads 30,031 um2 on that report), and its cell count after
the tree is the legalizer's. ``final4_route`` gives sign-off's figures of
the routed block (setup at SS, hold at FF) and the router's markers after
pass 6, the detailed route having been resumed at 1837df2 in the same
clone. Run final7, ``make signoff`` in a clean clone of bc852b3 with the
rows cut out of the macro row's west corner, hold repaired on the global
routes and the threshold-voltage ECO before the fill step, is recorded in
``closure_3.rst``: ``final7_grt1`` gives the overflow at which its global
route stopped the flow, and ``final7_grt`` the same clone resumed at
6890629 with less reserve on M4 to M7; ``final7_route`` gives sign-off's
setup at SS and hold at FF, the router's markers after pass 6 (sign-off's
routing check reads 44,350, since the ECO's extraction dropped the patch
wires) and the logic cells counted by the ECO. Run final8, ``make signoff`` in a clean clone of
a2df76a with a gap between the stacked register files, fast-forwarded to
26f452f during placement for the routed ECO's hold and slew rounds, is
recorded in ``closure_4.rst``; ``final8_route`` gives sign-off's setup at SS
and hold at FF, the router's markers after pass 10 and the logic cells
counted by the ECO. Run final9, ``make signoff`` in a clean clone of
ab37d50 with the channels between macro columns capped at 25% placement
density for the global placer, a fanout limit of 64 for the flow's repairs
and the scan chain ends picked by clock arrival, is recorded in
``closure_5.rst``. ``final9_place`` is its placement, which ended before its
tree stage stopped on a script error; the same clone was fast-forwarded to
9c302c6 and resumed from the tree, so ``final9_cts``, ``final9_grt`` and
``final9_route`` name that commit. ``final9_route`` gives sign-off's setup
at SS and hold at FF, the router's markers after pass 10 and the logic cells
counted by the ECO. Run final10, ``make signoff`` in a clean clone of 72c98c1
with the clock gates padded after the tree and the scan chain ends picked
by their distance from the ports, taken up at the tree stage on final9's
synthesis, floorplan and placement results, is recorded in
``closure_6.rst``; its rows name that commit, and ``final10_route`` gives
the same figures as ``final9_route``. Its tree row's setup is at the scan
outputs of two chains on placement parasitics (section 4 of that record).
Run final11, ``make signoff`` in a clean clone of 8ab0140 with the clock
gates moved apart over a 5 um grid before a padding of 20 sites and the
detailed route allowed 14 passes, taken up at the tree stage on the same
synthesis, floorplan and placement results as final10, is recorded in
``closure_7.rst``; its tree row names 8190890, whose tree stage 8ab0140
keeps, and ``final11_route`` gives the same figures as ``final10_route``
(the router's markers after its last pass, 11). ``fp_gap`` is the
placement trial of one row height between stacked macros, on final10's
synthesis with three threads, against a control that came within 3 ps of TNS
of final10's own placement (-117.5 ps, -2.197 ns); its setup is at SS in func at
placement, and the change was not committed. Run final12, ``make signoff`` in a clean clone of
b7be5e7 with the metadata macros lifted 96 nm off the link macros at the
start of the tree stage and more hold margin at the global route behind
split clock leaves fed over long wires, taken up at the tree stage on the
same synthesis, floorplan and placement results as final11, is recorded in
``closure_8.rst``: ``final12_grt1`` is its first global route (a fixed
20 ps margin), stopped in the detailed route, and ``final12_grt`` the same
clone at 601a958 (a margin of a quarter of the skew) run again from the
same tree; ``final12_route`` gives the router's markers after its last
pass, 9. Run final13,
``make signoff`` in a clean clone of 67408fb (the routed ECO's hold target
10 ps) given final12's results up to the detailed route and taken up at
the routed ECO, was the first signed-off block
(``SIGNOFF PASS``); its row repeats final12's router and cell figures,
since the ECO only swaps threshold voltages. Run final14, ``make signoff``
of every stage in a clean clone of b98060c, is release 1.0
(``SIGNOFF PASS``), recorded in ``release_1.rst``. Run mend1, ``make signoff`` in a
clean clone of 7f4f00c, is the first layout of the RTL after release 1.0,
recorded in ``mend_1.rst``; ``mend1_grt`` gives the instance check's count on
the global-routed database, and ``mend1_route`` the router's markers after
pass 9 of the run's second part, which resumed the detailed route and was
stopped in its next pass, since the markers had stopped falling.
``grt_region`` is a global route alone, without timing repair, of mend1's
clock-tree database with less M5 and M6 capacity over the queue macros.
The fix2 runs take mend1's placement through a new tree, with the gated
trees' first-level buffers spread, and a global route: fix2 with less M5
and M6 capacity over the queue macros and fix2c with less on the whole die,
both stopped by the global router in the repair (no figure after it), and
fix2b with the flow's capacities (``mend_2.rst``). Run full2 of 8d1f638, a
``make signoff`` of the mended RTL with six DRR contexts, shares its name
with the earlier run of 67ab33f: its rows are ``full2_synth`` and
``full2_cts`` of 8d1f638, ``full2_grt2`` after the repair that follows the
global route, and ``full2_route2`` with the markers after pass 2 of its
detailed route, which ended in pass 3 when the machine that held its build
folder was replaced. ``full3_synth`` is the synthesis of 6190dc5, whose run
ended in global placement for the same reason. Run mend3 is ``make signoff`` in a clean
clone of 55d93d6, the slot-bank mend (``mend_3.rst``); its placement row
gives the placement report's trial global route, and its global-route row
the instance count of the global-routed database. Runs mend4 and mend5 lay
out the RTL of f5d0caa with the flows of 4af8782 and 1e0fbc6, the second
with the scan-enable tree (``mend_4.rst``). ``mend4_route`` gives the
router's markers after pass 0, and ``mend5_grt`` the global route before
its repair, which had not ended when the run was stopped.
