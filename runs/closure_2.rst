.. ============================================================================
.. closure_2.rst : egress output stage and make signoff of the frozen block
.. ============================================================================

=====================================================================
Run Record: Egress Output Stage and Sign-off Pass (runs final3, final4)
=====================================================================

1 Cause
=======

After the output registers were moved to their pins (run record
*Closure Pass after RTL Freeze*, run final1), the worst setup path after the
tree ran from ``tx_ready``. The path of ``u_egress.tx_data[412]`` in
final1's tree database, at SS in the flow's mode with placement parasitics,
is summed up below (read by a timing script outside the repository on
``4_cts.odb``).

===========================  =======================  ==========
Point                        Place (x, y um)          Arrival
===========================  =======================  ==========
``tx_ready`` (input delay)   west pin                 1,044.0 ps
port buffer                  (2.2, 98.3)              1,075.7 ps
OR2 (``head_free``)          (235.2, 87.2)            1,239.9 ps
OA211 (data select)          (425.7, 39.2)            1,528.1 ps
AO21 at the D pin            (2.7, 88.0)              1,827.1 ps
===========================  =======================  ==========

Synthesis had merged the hold select into the data select of each bit, so
``tx_ready`` ran east to a gate beside the payload macros and back west to
the output register, about 850 um, and missed by 226.1 ps on that endpoint
(272.1 ps on the worst, 1,723 endpoints, in the tree's repair of trial v3).

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
d1388e8      detailed routing stopped after pass 20 (final1's passes 9 to 12 took
             about three minutes each and cleared 0 to 20 markers)
1031be9      RTL, egress: the next beat is chosen from registered state only (skid
             count and read pointer) and kept apart from the hold select by a keep
             attribute, so each output register's D input is one AO21 of the next
             beat bit, the hold select and a hold term; function unchanged
cf80465      port placement: gates within three levels of an input follow their loads
             when most of them were moved to pins
7976741      the same, found through the buffers that timing-driven placement put
             behind them, which are removed when the gate moves
===========  ==========================================================================

The RTL change has the path of section 1 as its reason. On 1031be9 the
function checks (``make check-function``) passed with the figures and
mutant survivors of the frozen RTL: bench 16 of 16 items, coverage 3 of 3,
mutants 2 of 2 with survivors 1, 6, 9, 29 and 93. ``make test`` on a clean
clone of cf80465 passed in 840 s with three jobs (run ci3).

Run final3 was ``make signoff`` in a clean clone of cf80465. Its placement
moved only one gate of an input: the NOR2 that makes the hold select sat
behind a port buffer and drove a buffer tree, so it stayed at x = 176.6 um.
Run final3 was stopped in its tree stage. The rule was extended (7976741);
on final3's placement it then moved 530 gates, the NOR2 to x = 2.2 um, and
removed 52 buffers.

3 Run final4
============

Run final4 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a clean
clone of commit 7976741, started at 02:55. Its detailed route, with up to
20 passes, converged slowly and was stopped in pass 15 (605 markers after
the fifteenth count), with the passes from the tenth on taking 8 to 21
minutes each, growing. Commit 1837df2 stops the router after
``DETAILED_ROUTE_END_ITERATION = 6``, which runs passes 0 to 6, and the same
clone, brought to 1837df2, resumed ``make signoff FLOW_THREADS=14
SIGNOFF_JOBS=10`` from the detailed route at 06:19. The stages before it are
those of the clean clone of 7976741; the commits between change the router's
pass count, documents and run records only. The router's counts in the
resumed stage were the same as in the first, pass by pass.

Stage figures are at SS for setup and FF for hold in the flow's own mode
(both test pins free), with placement parasitics after the tree and the
global routes' parasitics after the global route.

======================================  ==========================  ==========================
Figure                                  final1                      final4
======================================  ==========================  ==========================
Synthesized instances                   107,325                     107,943
Global placement                        17 min                      17.8 min
Cells moved to output pins              3,373, mean 5.6 um          3,399, mean 5.0 um
Gates of inputs moved with their loads  \-                          527, 52 buffers removed
Clock nets split (copies)               128 (285)                   151 (350)
Setup WNS after the tree's repair       -272.1 ps (1,723 endpoints) -6.1 ps
Setup endpoints at the repair's start   not recorded                1,452, worst -320.8 ps
Hold WNS after the tree's repair        +5.0 ps                     +5.0 ps
Hold buffers from the tree              6,121                       7,176
Global route overflow                   0 after 11 passes           0 after 13 passes
Global route wire length                1,442,289 um                1,417,618 um
Slew misses at global route, SS         225 before, 1 after         183 before, 4 after
Load misses at global route, SS         4 before, 0 after           1 before, 0 after
Clock pins over 40 ps at SS, estimate   20 before, 9 after (42.0)   129 before and after (54.9)
Setup WNS at global route               -171.5 ps before,           -23.1 ps before,
                                        -195.7 ps after             -13.6 ps after
Setup TNS at global route, after        -117.8 ns                   -0.18 ns
Hold WNS at global route, after         -24.8 ps                    -14.7 ps
Detailed-route markers by pass          103,405, 17,475, 14,730,    107,517, 20,925, 17,262,
                                        1,181, 360, 190, 123, 101,  2,833, 1,484, 1,003, 977,
                                        80, 70, 50, 48 (stopped)    872, 851, 800, 764, 657,
                                                                    624, 605 (stopped); resumed:
                                                                    the same to 1,003, then 977
                                                                    after pass 6
======================================  ==========================  ==========================

In the sign-off mode (``func``, both test pins held) with placement
parasitics after the tree, 15 endpoints of final4 miss setup at SS (a timing
script outside the repository on ``4_cts.odb``, against 1,774 in final1's):
7 by up to 47.2 ps on
``tx_ready`` to the seven ``tx_cells`` registers of the egress and 8 by up
to 11.6 ps on ``u_drr.write_pf`` to the enables of the window clock gates.
The ``tx_cells`` registers hold the cell count of the beat in the output
register for the pool's release; they are not outputs, so they stay beside
the payload macros (x = 261 um), and the hold select reaches them there.
The path to the window gate enables runs 15 gate levels from the DRR's
write port through the window's load logic.

The detailed route converged more slowly than final1's: 2,833 markers
after pass 3 against 1,181. Of the 977 markers left after pass 6, 961 lie
in one place, x 200 to 225 um and y 60 to 80 um: the north-west corner of
the first macro column (the tail and link table register files, shorter than
the column east of it), where the register files' pin wires leave north
into the densest logic of the strip (the routed congestion map). By type
they are 355 end-of-line keep-outs, 221 shorts, 119 corner spacings, 99
metal spacings, 81 end-of-line spacings, 61 cut spacings, 31 rechecks and
10 cut shorts, on M2 to M6. The passes from the tenth on spent their time
there. The fix belongs to the floorplan (room or a placement blockage at
that corner, or the register-file pins' exit), and it is not made.

4 Sign-off of run final4
========================

``signoff run signoff/txarb.toml -j 10`` inside ``make signoff`` ended with
``SIGNOFF FAIL``: 22 checks passed; ``drc`` failed; ``routing``, ``lvs``,
``slack``, ``clocks``, ``electrical`` and ``record`` were open (each on the
pending list of the run's commit, whose texts were still full5's); ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
The figures by class, against run full5's sign-off, are listed below.

=============================  ===================================  ===================================
Figure                         full5 (before RTL freeze)            final4
=============================  ===================================  ===================================
Setup at SS, func              -327.5 ps, 684 of 42,017 endpoints   -58.4 ps, 386 of 38,051 endpoints,
                                                                    -6.149 ns in all
Worst setup path               core reset to a cloned gate enable   ``u_ingress.enq_func[1]`` to
                                                                    ``u_drr.ctx_q[1608]``
Outputs (``tx_data``)          -825 ps, 219 of 542                  not among the failing paths
Hold at SS / TT / FF           -63.2 / not given / -83.2 ps         -4.7 / -7.6 / -18.1 ps (4, 25 and
                                                                    400 endpoints)
Slew over the limit at SS      834 pins, worst 1.90 ns              2 pins, worst 399.9 ps
Load over the limit            6                                    0
Port buffers                   pass                                 ``scan_out[14]`` and ``[15]`` join a
                                                                    flop's output net that drives logic
Clock-pin slew at TT           299.6 ps, 170 pins                   64.3 ps, 19 of 17,987 pins
Port-register skew, core_clk   53.2 ps                              101.0 ps at SS on one register
                                                                    (``u_egress.carry[1]``)
Router markers                 20                                   977 after pass 6 (sign-off reads 930)
LVS shorts                     1                                    49
DRC, rules stock blocks keep   pass                                 116 markers in 9 rules, all at
                                                                    x 203 to 207 um, y 68 to 75 um
Static IR drop, VSS / VDD      2.01% / 1.40% (full5_alias)          2.03% / 1.11%
Power, workload at TT          120.1 mW (full5_alias)               116.2 mW, 82.8 mW in the macros
                                                                    (estimate)
Wire length (sign-off)         not given                            1,192,200 um
Timed endpoints                not given                            77,202
=============================  ===================================  ===================================

The function checks (lock, design, bench, coverage, mutants), equivalence,
gate-level simulation, structure, crossings, placement, grid, macros,
parasitics, corners, power, IR, exceptions, constraints, SDC and goals
passed. The mutants check kept the survivors 1, 6, 9, 29 and 93.

The own checks of ``make signoff`` on the same database: SLVT 10.29% of
120,201 logic cells (limit 32%), nothing above M7 in the DEF, LEF and GDS,
outline 493.56 x 123.39 um and 52.04% at the floorplan, 120,219 instances
without fill, decap and tap (limit 123,423). The own clock check at SS gave
core_clk insertion delays of 317.4 to 405.1 ps at the 1,938 port registers
(skew 87.8 ps) and 234.3 to 468.4 ps at all 17,448 registers; at TT
231.7 to 305.8 ps and 171.2 to 355.1 ps, at FF 184.6 to 253.2 ps and 137.1
to 297.1 ps. The scan shift simulation passed on all 17 chains (17,979 scan
flops), and the four-state simulation found every control output known
after reset (``dma_ready`` rose in core cycle 261, ``cfg_pkt_ready`` in
cfg_clk cycle 7). ``make signoff`` exited non-zero on the sign-off verdict
alone, after 125 minutes from the resumed detailed route.

The sign-off record, ``runs/signoff.csv``, was renewed from final4 by
``signoff run signoff/txarb.toml --record -j 6`` in the same clone after
``make signoff``, on the same database (17 figures written). That run gave
the same verdict and figures, and its record check failed only because the
open-item list still named ``record``; that row is removed with the new
file.

5 Not Done
==========

The router's unfinished corner (section 3) needs a floorplan fix, and the
markers, shorts and DRC follow from it. The setup misses inside the DRR
context logic, hold at FF after the global-route repair, the two scan-out
port joins, the clock-pin slew on 19 pins and the early clock of
``u_egress.carry[1]`` are not fixed. The routed ECO stage was not run on
final4. The three bench runs that fail on the RTL and the release stay open.
