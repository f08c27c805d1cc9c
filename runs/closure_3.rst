.. ============================================================================
.. closure_3.rst : the router's corner, hold after global route, routed ECO
.. ============================================================================

==============================================================================
Run Record: Macro-Row Corner, Global-Route Hold and Routed ECO (run final7)
==============================================================================

1 Causes
========

The routed database of run final4 (run record *Egress Output Stage and
Sign-off Pass*) was read by scripts outside the repository: the router's
marker report, the cell density and pin count in 5 um bins, the wires of
the final DEF inside one box, the cells inside it and the clock nets of
the failing clock pins.

Router corner
    961 of final4's 977 markers after pass 6 lay within x 200 to 225 um,
    y 60 to 80 um, and most of them within x 202 to 208 um, y 67 to 76 um:
    303 in the 5 um bin at x 205, y 70 alone. The bins there hold 57 to 72%
    cell area and 250 to 320 signal pins, no more than the logic west of
    them. The place is the north-west corner of the first macro column
    (the queue register files, whose top at y = 69.4 um is the lowest of the
    row; macro x 205.7 to 214.1 um). The macros block M1 to M4, so wires
    from the west that run east below the column's top must climb to M6 or
    turn north round the corner. The tree had put 13 BUFx12f clock buffers
    within 8 x 11 um there: the fourth-level branch buffers of six window
    entry clocks (``clkbuf_4_9__f_u_window.g_buffer[*].entry_clk[*]``),
    five split copies and a delay buffer. All 116 DRC markers of sign-off
    lay at x 203 to 207 um, y 68 to 75 um.

Scan-out ports
    Each chain's last flop drives its own function as well, and the chain
    reorder after the tree joined each ``scan_out`` port straight to that
    net. The repair buffered 15 of the 17 for length; ``scan_out[14]`` and
    ``[15]`` stayed joined to logic and failed ``port_buffers``.

Clock-pin slew
    The 19 pins over 60 ps at TT were ``u_egress.g_entry[1..3].header``
    registers. Those of ``u_egress.g_entry[1]`` (x 275, y 93 um) hung on a
    BUFx12f at x 224, y 61 um, about 85 um away. The clock split leaves a
    net alone when its sinks form one group, whatever the distance to its
    driver.

Hold after the global route
    Nothing repaired hold after the tree's repair on placement parasitics:
    final4 left the tree stage at +5.0 ps, the global-route stage at
    -14.7 ps and sign-off at -18.1 ps at FF (400 endpoints).

Setup on the route
    With the flow's own extraction of final4's route, setup at the slow
    corner was -95.8 ps on 1,291 endpoints (sign-off read -58.4 ps on 386
    at SS), the worst from ``u_ingress.enq_func[1]`` through two fanout
    buffers (24 and 62 loads) and 20 gate levels to ``u_drr.ctx_q[1608]``,
    with the launching flop clocked 79 ps after the capturing one.

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
ee5999c      hard placement blockage at the corner, x 197.7 to 213.7 um, y 63.4 to
             77.4 um (replaced by e22731c)
ca7eaa7      each scan output port driven by a buffer of its own after the reorder
640ce75      clock split: a clock buffer more than 25 um from its one compact sink
             group moves to the group
fe95d9b      global-route stage: hold repaired at the slow and fast corners on the
             global routes, inside the incremental route, after the slew repair
48b9fea      generator of the integration notes' port-arc table from the models
e22731c      the rows cut out of the corner before the tap step, instead of the
             blockage
bc852b3      routed ECO before the fill step: setup repaired by threshold-voltage
             swaps on the extracted route (PRE_FILLCELL_TCL)
===========  ==========================================================================

3 Trials on final4's Databases
==============================

Each trial ran a committed or working-copy script on a copy of final4's
stage database, outside ``make signoff``.

=============================  ============================================================
Trial                          Result
=============================  ============================================================
Corner blockage and rows       on ``2_2_floorplan_macro.odb``: 7 soft channel mouths and
                               the corner; with the rows cut, 53 rows cut, no cell inside
                               after the tap step, end taps at x 197.6 and 213.8 um; on
                               ``3_3_place_gp.odb`` with the rows cut, detailed placement
                               moved the 467 cells out of the corner and its check passed
Scan-out buffers               on ``4_cts.odb``: 17 scan outputs buffered, no scan-out net
                               with another load
Clock split                    on ``4_1_pre_repair.odb``: 29 buffers moved to their sinks,
                               the one of ``u_egress.g_entry[1]`` to x 271, y 90 um
Hold at global route           ``do-5_1_grt`` on ``4_cts.odb`` at commit fe95d9b: slew
                               repair 113 slew and 1 load misses, 771 buffers; then 873
                               endpoints under the 5 ps hold margin (worst -15.1 ps),
                               661 hold buffers in 613 s; after the stage hold -0.1 ps,
                               setup -27.7 ps (-23.1 before), 4 slew misses; stage
                               2,175 s in all (final4's 1,500 s), no router error
Port-register delay            a script that delayed each port register clocked more than
                               25 ps before the mean (placement parasitics) touched 63
                               registers, not ``u_egress.carry[1]`` (outside its three-level
                               cone), and ran over 15 minutes; dropped
Incremental route of repairs   ``flow/eco.tcl`` (make flow-eco) on ``5_2_route.odb``: setup
                               -95.8 to +24.9 ps and hold -18.2 to +5.0 ps before routing,
                               701 cells added, 1,739 wires destroyed; the router's first
                               pass counted 2,172,434 violations at 30%, with and without
                               the kept nets' guides, and was stopped
Repair's own VT swap           ``repair_timing -sequence vt_swap`` on the extracted route:
                               segmentation fault in the global router's callback
Threshold-voltage ECO          ``flow/vt_eco.tcl`` on ``5_2_route.odb``: setup -95.8 ps on
                               1,291 endpoints to +0.2 ps on none, 2,865 swaps in two
                               rounds, SLVT 10.30% to 11.13%, hold at the fast corner
                               unchanged at -18.2 ps, 176 s
=============================  ============================================================

Run final5, ``make signoff`` in a clean clone of fe95d9b (with the hard
blockage), stopped in detailed placement after 31 minutes: the tap step,
which runs after the blockage is made, had put 53 taps inside it, and the
placement check failed (DPL-0033, placed-in-rows). Run final6 (clean clone
of e22731c) was stopped in its floorplan to take the threshold-voltage ECO
into the final run.

4 Run final7
============

Run final7 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a clean
clone of bc852b3, started at 10:51. Its placement cut 53 rows at the corner
and held 3,490 cells at their pins (mean 5.03 um from the pin), with 530
gates of inputs moved with their loads and 46 buffers removed. The tree
stage split 194 clock nets into 451 copies and moved 23 buffers to their
sinks, buffered the 17 scan outputs, and ended at setup -5.5 ps and hold
+5.0 ps in the flow's mode on placement parasitics (7,196 hold buffers). No
clock buffer stands in the corner; the largest group of clock buffers near
it, 12 in a 4 um bin, lies at x 212 to 216 um, y 76 to 80 um, outside the
cut and above the column's top.

Its global route ended with 42 overflows after 30 passes (M6 18, M5 13, M4
9, M2 and M3 1 each), each one track over in a gcell above the macro
columns, where M6 is the only horizontal layer (capacity 6, usage 7, at
x 207 to 214 um, y 21.7 um over the link table and at x 242 um, y 53 um
over the link and metadata column). The stock stage's incremental route
after power recovery then dropped the routes, and the stage stopped with
EST-0005 (75 minutes into the run), before the project's repair. Commit
6890629 keeps the 15% reserve on M2 and M3 and reserves 10% on M4 and 5% on
M5 to M7, and the same clone, brought to 6890629, resumed ``make signoff``
from the global route at 12:08.

The resumed global route ended with no overflow after 10 extra passes
(7.6 minutes; 1,418,143 um; usage 39.5% on M2, 38.5% on M3, 34.6% on M4).
The stage's repair then found, at SS in the flow's mode on the global routes:

==================================  ==============================
Figure                              final7 global-route stage
==================================  ==============================
Setup WNS / TNS before the repair   -7.8 ps / -63.9 ps
Slew and load misses before         144 and 0
Slew repair                         733 buffers in 677 nets
Hold after the slew repair          -23.0 ps (499 endpoints under
                                    the 5 ps margin)
Hold repair                         404 buffers, 392 s
After the stage                     setup -7.8 ps (TNS -50.7 ps),
                                    hold -2.3 ps, 2 slew and 0 load
                                    misses
Clock pins over 40 ps (estimate)    107, worst 54.3 ps
Stage time                          976 s for the repair
==================================  ==============================

The detailed route (passes 0 to 6, 60 minutes, peak 23.1 GB) counted
103,328, 19,121, 16,012, 2,345, 1,144, 884 and 730 markers after each pass
(final4: 107,517 to 977). The corner is clear, but 673 of the 730 markers
now lie over and beside the first macro column and its channel, x 195 to
230 um and y 15 to 80 um, 312 of them on M6 (171 M6 shorts, 75 V5 cut
spacings): with 5% reserved above M4, the global route put more of the
traffic that crosses the register-file column below its top on M6, the only
horizontal layer over the macros, and the detailed router cannot fit it
there. With 15% the global route could not fit it either (final7's first
global route). The horizontal crossing of the first macro column is the
next floorplan item: a horizontal channel between the two register files of
each column, or the register-file pair placed where less logic crosses it.

The threshold-voltage ECO before the fill step found, with the flow's own
extraction at the slow corner, setup -58.1 ps (TNS -10.01 ns) on 612
endpoints, and left +3.3 ps on none after 1,243 and 7 swaps in two rounds
(141 s); SLVT rose from 10.26% to 10.62% of 120,752 logic cells. Hold at
the fast corner moved from -7.8 ps to -10.4 ps.

5 Sign-off of Run final7
========================

``signoff run signoff/txarb.toml -j 8`` inside ``make signoff`` ended with
``SIGNOFF FAIL``: 22 checks passed; ``record`` failed (setup slack +8.8 ps
against the recorded -58.4 ps; the open-item list of the run's commit had no
record row); ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks`` and
``electrical`` were open. Static IR drop was 2.02% on VSS and 1.19% on VDD,
and the workload power at TT 116.3 mW (82.8 mW in the macros, estimate).
The check ran after the
hand-off views (their read-back check passed: 1,293 pins with an arc in each
model, both SDCs read with every port delay).

=============================  ===================================  ===================================
Figure                         final4                               final7
=============================  ===================================  ===================================
Setup, func and shift          -58.4 ps at SS, 386 endpoints        +8.8 ps; met at SS, TT and FF
Hold at SS / TT / FF           -4.7 / -7.6 / -18.1 ps (4, 25 and    -6.7 / -5.5 / -12.9 ps (2, 5 and
                               400 endpoints)                       118 endpoints); worst at FF from
                                                                    ``u_drr.list_q[482]`` to the DRR
                                                                    state macro's write data
Slew over the limit            2 pins at SS (399.9 ps)              2 at SS (424.2 ps, the same
                                                                    ``u_queue.link_old_tail[3]`` net),
                                                                    12 at FF (327.7 ps)
Port buffers                   ``scan_out[14]``, ``[15]`` fail      pass
Clock-pin slew at TT           64.3 ps on 19 pins                   pass
Port-register skew, core_clk   101.0 ps at SS (``u_egress.carry``   65.6 ps at SS on 2 of 1,952
                               ``[1]`` early)                       (``u_egress.g_entry[3]``
                                                                    ``.header[12]`` late); TT, FF pass
LVS                            49 shorts                            74 shorts, and 16 M2 wires of the
                                                                    database missing from the GDS
DRC, rules stock blocks keep   116 markers in 9 rules at one        10 rules: 31,919 V1.M2.EN.2
                               corner                               (V1 enclosure by M2) across the
                                                                    logic, 33 M2 and 33 M3 corner
                                                                    spacings, and spacings at the
                                                                    first macro column and channel
=============================  ===================================  ===================================

Passed in final7's run: lock, design, bench (16 of 16),
coverage, mutants (same survivors 1, 6, 9, 29 and 93), size, structure,
equivalence, rtl, crossings, placement, grid, macros, parasitics, corners,
power, IR, gate-level simulation, exceptions, constraints, SDC and goals. The 31,919 V1 enclosure markers and
the 16 wires missing from the GDS are new against final4. Sign-off's
routing check notes that no wire of final7's database has a patch, which
extraction drops (final4's carries no such note): ``flow/vt_eco.tcl`` runs
``extract_parasitics`` in the fill session, which then writes the database,
so the router's patch wires were lost. The routing check reads 44,350
markers in 35 of its 39 rules and 217 shorts across the logic, against the
router's own 730; the cells under the first markers read were not swapped,
and the three flavours' pin shapes match (AND2x2 compared). final7's final DEF
holds no patch rectangle, final4's 211,593. The ECO now picks its swaps in
a session of its own and the fill session only applies them (the commit
after this record); on final7's route that gave the same 1,249 cells
swapped and kept 212,337 patch rectangles, but no sign-off run has read a
database made so. The own
checks of ``make signoff`` passed: SLVT 10.62% of logic cells, nothing above
M7 in the DEF, LEF and GDS, outline 493.56 x 123.39 um and 52.04% at the
floorplan, 120,862 instances without fill, decap and tap (limit 123,423).
The own clock check gave core_clk insertion delays of 206.6 to 394.1 ps at
all 17,448 registers at TT and 165.1 to 325.2 ps at FF. The scan shift and
four-state simulations had not ended when this record was written.

6 Not Done
==========

A sign-off of the threshold-voltage ECO without extraction in the fill
session (section 5), the
horizontal crossing of the first macro column (the markers of section 4), hold at FF after the global-route repair and the swaps, the two slew
pins on ``u_queue.link_old_tail[3]``, the new V1 enclosure markers and
missing GDS wires, and the port-register skew at SS (65.6 ps on two late
egress header registers) are not fixed. The ECO with buffers and an incremental route does not work on this
block (section 3). ``runs/signoff.csv`` is still final4's. The three bench
runs that fail on the RTL and the release stay open.
