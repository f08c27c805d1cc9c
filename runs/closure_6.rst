.. ============================================================================
.. closure_6.rst : clock gate padding and scan chain ends by port
.. ============================================================================

==============================================================================
Run Record: Clock Gate Padding and Scan Chain Ends by Port (run final10)
==============================================================================

1 Causes
========

Router markers at the clock gates
    149 of run final9's 153 router markers after pass 10, and 132 of the
    134 that its sign-off read, lay in one spot of about 8 x 5 um at x 132
    to 141 um, y 57 to 64 um, on M2 to M4. The tree builder itself put all
    24 clock gates of the class buffer entries there, each with the root
    buffer of its gated tree beside it (run record Channel Caps, Fanout
    Limit and Scan Chain Ends, section 6).

Port-register skew at the first flop of chain 2
    Final9's chain 2 began at ``u_window.g_buffer[10].g_entry[1].entry_header[30]``,
    a flop behind a class buffer entry's clock gate. It was 10.9 ps early
    when the ends were picked, on the tree's placement parasitics, and
    64.3 ps early at SS sign-off (limit 62.5 ps). Final7's worst port
    register was also behind a gate (an egress entry).

Hold at FF from the pick to egress entry 0
    The global route's estimate (a trial global route of final9's tree
    database, three threads, before its repair) gave ``u_pick.pick_dwords[1]`` to
    ``u_egress.g_entry[0].tail[1]`` +7.6 ps at the fast corner, so the hold
    repair on the global routes (5 ps margin) left it. Sign-off read -20.8
    ps on the routed block. Of the 28.4 ps between them, the launching
    clock arrives 10.4 ps earlier at sign-off (216.3 against 226.7 ps), the
    capturing clock 15.0 ps later (344.2 against 329.2 ps), and the data
    path is 2.3 ps faster. The capturing branch ends in a copy made by the
    clock split (``clkbuf_split_4``), fed over about 90 um from its tree's
    level-2 buffer; the routed net of that buffer is 106 um, on M5 and M6
    nearly all, with 33 fF. The repair of the routed block swaps threshold
    voltages only, and every cell of these paths is RVT already.

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
72c98c1      after the tree, each clock gate and the root buffer of its gated tree
             padded by 80 sites on each side for the tree stage's placements
             (``flow/gate_padding.tcl``); scan chain ends picked among the flops
             within 10 ps (was 15 ps) of the port registers' mean, nearest the
             chain's port (was: nearest the old end), a flop behind a clock gate
             counting 100 um further
===========  ==========================================================================

3 Trials
========

All trials ran the tree stage (``scripts/cts.tcl`` of the flow with the
project's hooks) on a copy of final9's ``3_place.odb``, outside
``make signoff``.

=======================================  =====================================================
Trial                                    Result
=======================================  =====================================================
gates padded, chains reordered after     the repair stopped with a segmentation fault in the
the clock split, repair in the same      timer's net lookup for a port (``repair_design``, at
session (three orders, eight and ten     its 63,000th and 70,000th driver), deterministic for
threads)                                 each order
chains reordered after the split, no     ``repair_design`` passed (stopped there)
padding (five threads)
a faulting trial's database,             ``repair_design`` passed
repaired in a new session
chains reordered after the split,        no fault; 8,912 hold buffers on 5,402 endpoints
repair in a new session (12 threads)     (final9's tree stage: 7,827 on 4,486); the split
                                         after the repair stopped on a script error there
gates padded, chains reordered before    the stage ran through: 7,782 hold buffers on 4,653
the split (as committed), ends nearest   endpoints; worst setup -173.3 ps at scan_out[1],
the old end                              whose new last flop stood far from the port
=======================================  =====================================================

The chains are therefore reordered before the split, as before, and the
ends are picked by their distance from the port. The first trials read the
chain listing of final9's tree stage; the later ones, and run final10, a
listing of the placed chains walked from ``3_place.odb`` along the scan
inputs (17 chains, 17,979 flops, each chain's length as placed).

On final9's routed block at the fast corner (its own extraction), 15
endpoints had a hold slack under 0, 34 under 5 ps, 788 under 10 ps and
2,791 under 15 ps. A larger hold margin for the repair on the global routes
would thus take in hundreds to thousands of endpoints, against 1,114
instances left under the plan's limit in final9, and was not tried.

4 Run final10
=============

Run final10 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a clean
clone of 72c98c1, started at 04:36 from the tree stage: the clone was given
final9's results of synthesis, floorplan and placement (their inputs are
unchanged since ab37d50 but for comments in the constraints), with the
stage outputs from the tree on removed and the placed chain listing
walked from ``3_place.odb`` in place of the tree stage's listing (section
3). Every stage from the tree on ran once. It is therefore not a run of
every stage from a clean checkout.

=================================  =====================  =====================
Figure                             final9                 final10
=================================  =====================  =====================
Gates and root buffers padded      none                   82 (80 sites a side)
Tree stage: setup, hold            -27.8 ps, +5.0 ps      -137.4 ps, +5.0 ps
Hold buffers of the tree stage     7,839                  7,801
Global route: extra passes         2                      2 (0 overflow)
Global route wire length           1,438,361 um           1,440,464 um
Slew misses on the global routes   4, and 427 long wires  7, and 424 long wires
                                   (486 buffers)          (489 buffers)
Hold repair on the global routes   855 buffers            696 buffers
After the global-route repair      setup -10.5, hold      setup -9.0, hold +2.0
                                   +1.9
Detailed route, markers by pass    104,676, 20,357,       105,972, 20,745,
                                   17,023, 1,999, 602,    17,707, 1,908, 600,
                                   369, 304, 259, 247,    309, 240, 203, 162,
                                   153, 153               108, 103
Detailed route time                99 minutes             106 minutes (peak
                                                          24.0 GB)
=================================  =====================  =====================

The tree stage's worst setup paths were the scan outputs of chains 1 and 2
(-134.8 and -64.9 ps on placement parasitics), whose new last flops stand
535 and 508 um from their ports, against 440 and 424 um for final9's; the
repair on the global routes buffers such wires (424 long wires), and the
global route's estimate read -10.0 ps before it.

Of the 103 markers after pass 10, 96 lie within x 128 to 136 um, y 50 to
68 um, on M2 to M5 (57 on M2 in all), and 4 at x 170 to 180 um. The window
holds 45 flops of the DRR context register (``u_drr.ctx_q``), 46 OA222
multiplexers whose select nets carry 28 to 36 loads each (two of them
driven by one BUFx2 and one BUFx6f), 11 clock buffers and 8 of the 24
clock gates of the class buffer entries; the nets with the most markers are
those select nets and two root nets of the class buffers' gated trees.
The padding spread the gates over that window, and the markers followed
the context register's logic there.

The routed ECO found, with the flow's own extraction:

==================================  ==============================  ==============================
Figure                              final9                          final10
==================================  ==============================  ==============================
Setup at slow before                -62.2 ps, 1,079 endpoints       -54.1 ps, 972 endpoints
Setup swaps                         2,063 in one round              1,928 in one round
Hold before (slow / fast)           -1.2 / -32.0 ps, 1 and 75       +11.4 / -14.2 ps, 0 and 94
                                    endpoints                       endpoints
Hold swaps                          538 in three rounds             818 in three rounds
After                               setup +0.6 ps, hold -1.2 /      setup +0.8 ps, hold +14.6 /
                                    -21.5 ps (15 endpoints at       -5.6 ps (4 endpoints at fast)
                                    fast)
SLVT share                          10.09% to 10.77%                10.11% to 10.66%
Swaps applied                       2,554                           2,740
==================================  ==============================  ==============================

5 Sign-off of Run final10
=========================

``signoff run signoff/txarb.toml -j 8`` inside ``make signoff`` ended with
``SIGNOFF FAIL``: 24 checks passed; ``routing``, ``lvs`` and ``slack``
failed on items of the open-item list; ``drc`` failed on one marker that
no open item named; and ``clocks`` failed only since nothing failed under
its open-item row any more (the row is now removed). The ``record`` check
passed. ``make signoff`` then passed its own checks, the scan shift
simulation (17 chains, 17,979 scan flops, lengths 1,089 and 1,090 and 553)
and the four-state simulation, and exited 2 after 225 minutes on the
sign-off verdict.

=============================  ===================================  ===================================
Figure                         final9                               final10
=============================  ===================================  ===================================
Setup, func and shift          +11.0 ps at SS; met at TT and FF     +9.6 ps at SS (``tx_ready`` to
                                                                    ``tx_data``); met at TT and FF
Hold at SS / TT / FF           -1.6 / -0.9 / -20.8 ps (1, 1 and 9   +11.9 / +8.6 / -3.2 ps (3 of 38,051
                               of 38,051 endpoints)                 endpoints at FF, 6.7 ps in all)
Slew over the limit            none                                 none
Port-register skew, core_clk   64.3 ps at SS on 1 of 1,951          50.9 ps at SS, 37.9 at TT, 31.2 at
                                                                    FF; none over
Clock-pin slew at TT           37.6 ps                              40.7 ps
Router markers, sign-off       134, 34 shorts                       98, 15 shorts
LVS                            16 shorts                            11 shorts
DRC, rules stock blocks keep   none                                 1 (M3.S.6 corner spacing at
                                                                    x 132.04, y 55.45 um)
Static IR drop VSS / VDD       1.85% / 1.57%                        1.85% / 1.52%
Power, workload at TT          115.8 mW                             115.8 mW
Wire length, sign-off          1,226,600 um                         1,228,178 um
SLVT share of logic cells      10.76%                               10.65%
Instances without fill         122,309 (limit 123,423)              122,112 (limit 123,423)
=============================  ===================================  ===================================

The hold misses at FF are ``u_pick.pick_dwords[3]`` to
``u_egress.g_entry[0].tail[4]`` (-3.2 ps) and two paths between class buffer
entries, ``u_window.g_buffer[0].g_entry[0].entry_header[115]`` to
``u_window.g_buffer[1].g_entry[0].entry_header[118]`` (-1.8 ps) and
``u_window.g_buffer[6].g_entry[0].entry_header[113]`` to
``u_window.g_buffer[1].g_entry[0].entry_slot[3]`` (-1.7 ps), in both modes.
The worst port register is ``u_egress.tx_data[142]``, early. Of the 98
routing markers, 92 lie within x 128 to 138 um, y 54 to 66 um, 4 at x 170.5
um, y 59.8 um, and 2 are final9's M4 spacings at the link macros (x 244.4
and 255.4 um, y 44.2 um); the five LVS shorts that the check names and the
DRC marker lie in the first window.

``signoff run signoff/txarb.toml --record -j 8`` in the same clone, brought
to d2f1410 (which changes the open items only: the clock row removed, a
DRC row added, the others given final10's figures), renewed
``runs/signoff.csv`` from final10 (setup +9.6 ps, hold -3.2 ps, power
115.77 mW, wire length 1,228,178 um) and ended with ``SIGNOFF OPEN``: 24
checks passed, and ``routing``, ``drc``, ``lvs`` and ``slack`` failed only on
items of the open-item list, with the same figures as above. The mutant
check caught 28 of 30 random and 19 of 20 control mutants (survivors 6, 9
and 93).

``make risk-report`` on the same database gave the known-risk figures of
the plan, section 7, and ``flow/report_model_arcs.py`` and the own clock
check gave the port and clock figures of the integration notes, section 5.
The layout picture ``runs/layout.png`` is final10's ``6_final.def``, drawn
by ``flow/layout_image.py`` with the arguments of ``make flow-picture``.

6 Not Done
==========

The markers at the DRR context register are not removed: the padding took
the clock gates out of that logic, and the router's markers stayed with it.
A placement density cap over that logic (as the channels have during global
placement) is the next change, and no trial of it was made. The three hold
misses at FF are not fixed: the repair on the global routes keeps 5 ps,
the routed block moved final9's path by 28.4 ps against the global route's
estimate, and the routed ECO can only swap threshold voltages. The scan
chain ends are picked before the clock split and the repairs, as before,
since reordering after the split failed in the trials of section 3; the
worst port register was 50.9 ps early. Run final10 took up final9's
placement, so the flow was not run from a clean checkout through every stage
with these changes. The three bench runs that fail on the frozen RTL and
the ``posted_turns`` form stay listed misses.
