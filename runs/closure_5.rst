.. ============================================================================
.. closure_5.rst : channel caps, fanout limit and scan chain ends
.. ============================================================================

==============================================================================
Run Record: Channel Caps, Fanout Limit and Scan Chain Ends (run final9)
==============================================================================

1 Causes
========

Router markers over the macro columns
    605 of run final8's 619 markers after pass 10 lay over the register-file
    pair, the link column and their channels, 339 of them on M6. The wires
    on them were mostly two-pin repeater nets from the west logic to cells
    in the channels. Each channel held 1,800 to 2,800 cells, among them
    window, egress and pick logic with no pin on the macros beside it.

Slew at the west edge
    All 78 slew pins of final8 at SS lay on one net of 152 loads, the egress
    output stage's select net after its repair buffer (a BUFx24 SLVT). The
    repair on the global routes left no miss on it, and the detailed route
    grew it past the limit. Neither the Liberty nor the SDC limits fanout,
    so no repair split it.

Port-register skew
    The worst port register of final8 (``u_egress.carry[20]``, 107.3 ps
    early at SS), of final7 (``u_egress.g_entry[3].header[12]``, 65.6 ps
    late) and of final4 (``u_egress.carry[1]``, 101.0 ps early) was each the
    first flop of a scan chain, which meets ``scan_in`` and so counts as a
    port register. The chain order by clock leaf put whichever flop came
    first in serpentine order at the ends.

2 Changes
=========

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
8d843d0      each channel between macro columns capped at 25% placement density
             below its mouth (partial blockage); a fanout limit of 64 in the flow
             mode of the constraints, for the flow's repairs
b4d9713      scan chain ends picked by clock arrival: the flop of each chain, nearest
             the old end, whose clock arrives within 15 ps of the mean of the
             functional port registers of its clock
976b0ae      the hold margin of the repair on the global routes kept at 5 ps (a
             10 ps margin, in 8d843d0, would take in the thousands of endpoints that
             the tree's repair leaves at 5 ps, against 1,317 instances left under
             the plan's limit)
ab37d50      the partial blockages removed after global placement
9c302c6      the end pick's tolerance shared as a global with the procedures
===========  ==========================================================================

3 Trials
========

The chain-end pick ran on final8's tree (``4_1_pre_repair.odb``, placement
parasitics, two threads, outside ``make signoff``): 22 of the 34 ends (both
ends of 10 of the 17 chains) came within 15 ps of the port registers' mean,
and the worst end went from 217.7 ps early to 45.0 ps early. On the same database the macro
clock pins lay within a few ps of the flops of their leaf, except four
payload macros on one 24-pin net (+45 to +64 ps at SS), so feeding the
macro clock buffers one level higher up the tree was not carried on.

4 Run final9
============

Run final9 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a clean
clone. Its first start, of 976b0ae, stopped in detailed placement
(DPL-0036): detailed placement takes a partial blockage as a hard one and
could not place 2,157 cells that the global placer had left in the lower
channels. The second start, a clean clone of ab37d50 at 21:47, stopped
after 30 minutes at the tree stage's end pick on a variable that the
procedures did not share. The same clone was fast-forwarded to 9c302c6,
which changes only ``flow/scan_restitch.tcl``, first read by the tree
stage, and ``make signoff`` was started again at 22:27; it took up the flow
at the tree, and every later stage ran once. It exited after 208 minutes.

The floorplan made 7 channel mouths, 7 channel caps and 2 gaps between
stacked macros. Global placement took 1,138 iterations (19.5 minutes), and
placement held 3,387 cells at their pins. The placement repair found 2
fanout misses besides 518 slew misses. After detailed placement the
channels held 377 to 707 cells each (final8: 1,800 to 2,800), counted with
the same script as in final8.

===============================  =====================  =====================
Figure                           final8                 final9
===============================  =====================  =====================
Tree stage: setup, hold          -43.6 ps, +5.0 ps      -27.8 ps, +5.0 ps
Hold buffers of the tree stage   7,229                  7,839
Cells after the tree             120,433                120,950
Global route: extra passes       28 (15.4 minutes)      2 (3.8 minutes)
Global route wire length         1,432,753 um           1,438,361 um
Slew misses on the global routes 173 (721 buffers)      4, and 427 long wires
                                                        (486 buffers)
Hold repair on the global routes 934 buffers            855 buffers
After the global-route repair    setup -9.4, hold -6.9  setup -10.5, hold +1.9
Signal nets over 64 loads        36 (routed block)      none (routed block)
Detailed route, markers by pass  110,702 ... 619        104,676, 20,357,
                                                        17,023, 1,999, 602,
                                                        369, 304, 259, 247,
                                                        153, 153
Detailed route time              79 minutes             99 minutes (peak
                                                        24.0 GB)
===============================  =====================  =====================

Of the 153 markers after pass 10, 149 lie within x 132 to 141 um, y 57 to
64 um, on M2 to M4 (60 on M2, 40 on M3, 33 on M4, 2 on M6). In that window
of about 8 x 5.4 um stand 23 of the 24 clock gates of the class buffer
entries (ICGx1), the 23 root buffers of their gated trees (BUFx12f) and 8
leaf buffers, at 51% cell area. The macro columns and channels hold 4.
After placement the 24 gates stood at x 50 to 60 um, y 43 to 66 um; the
tree stage put them at x 132 to 141 um, y 60 to 62 um (section 6).

The routed ECO found, with the flow's own extraction:

==================================  ==============================
Figure                              final9 routed ECO
==================================  ==============================
Setup at slow before                -62.2 ps, TNS -16.74 ns, 1,079
                                    endpoints
Setup swaps                         2,063 in one round
Hold before (slow / fast)           -1.2 / -32.0 ps, 1 and 75
                                    endpoints
Slew pins before                    7 over, 2 swaps
Hold swaps                          538 in three rounds; the third
                                    found no cell it could slow
After                               setup +0.6 ps, hold -1.2 /
                                    -21.5 ps (15 endpoints at fast),
                                    1 slew pin at slow
SLVT share                          10.09% to 10.77% of 122,199
Swaps applied                       2,554 in 180 s
==================================  ==============================

5 Sign-off of Run final9
========================

``signoff run signoff/txarb.toml -j 8`` inside ``make signoff`` ended with
``SIGNOFF FAIL``: 22 checks passed, ``routing``, ``lvs``, ``slack`` and
``clocks`` failed on items of the open-item list, and ``electrical``,
``drc`` and ``record`` failed since nothing failed under the open-item rows
of the first two any more (both rows are now removed) and the wire length
differed from the record. ``make signoff`` then passed its own checks, the
scan shift simulation (17 chains, 17,979 scan flops) and the four-state
simulation, and exited 2 on the sign-off verdict. The hand-off read-back
passed.

=============================  ===================================  ===================================
Figure                         final8                               final9
=============================  ===================================  ===================================
Setup, func and shift          +9.5 ps at SS; met at TT and FF      +11.0 ps at SS; met at TT and FF
Hold at SS / TT / FF           +5.8 / +6.5 / -6.6 ps (7 of 38,051   -1.6 / -0.9 / -20.8 ps (1, 1 and 9
                               endpoints at FF)                     of 38,051 endpoints)
Slew over the limit            78 at SS, 89 at FF, one 152-load     none (worst 311.5 ps at SS against
                               net                                  320)
Port-register skew, core_clk   107.3 ps at SS on 3 of 1,953         64.3 ps at SS on 1 of 1,951; 48.0
                                                                    at TT, 38.4 at FF
Clock-pin slew at TT           45.8 ps                              37.6 ps
Router markers, sign-off       547, 161 shorts                      134, 34 shorts
LVS                            48 shorts                            16 shorts
DRC, rules stock blocks keep   1 (V5 spacing)                       none
Static IR drop VSS / VDD       1.90% / 1.05%                        1.85% / 1.57%
Power, workload at TT          116.4 mW                             115.8 mW
Wire length, sign-off          1,199,840 um                         1,226,600 um
SLVT share of logic cells      10.47%                               10.76%
Instances without fill         122,106 (limit 123,423)              122,309 (limit 123,423)
=============================  ===================================  ===================================

The hold misses at FF are 7 paths from the pick's registers to egress
entry 0 (``u_pick.pick_dwords[0]`` to ``[3]`` to ``u_egress.g_entry[0].tail``
and two header bits), one scan shift link inside a class buffer and the
scan input of chain 13, whose first flop ``u_ingress.cell_write_data[45]``
is also the SS and TT miss (1.6 and 0.9 ps). The port-register skew miss is
the first flop of chain 2, ``u_window.g_buffer[10].g_entry[1].entry_header[30]``,
10.9 ps early on the tree's placement parasitics when the ends were picked,
and 64.3 ps early at sign-off, after the repairs and the route; final8's
three misses, all chain ends, are gone.

``signoff run signoff/txarb.toml --record -j 8`` in the same clone,
brought to 54570c8 (which changes the open items only: the slew and DRC rows
removed, the others given final9's figures), renewed ``runs/signoff.csv``
from final9 (setup +11.0 ps, hold -20.8 ps, power 115.84 mW, wire length
1,226,600 um) and ended with ``SIGNOFF OPEN``: 24 checks passed, and
``routing``, ``lvs``, ``slack`` and ``clocks`` failed only on items of the
open-item list, with the same figures as above. The mutant check caught 28
of 30 random and 19 of 20 control mutants. ``make risk-report`` on the
same database gave the known-risk figures of the plan, section 7.

The layout picture ``runs/layout.png`` is final9's ``6_final.def``, drawn by
``flow/layout_image.py`` with the arguments of ``make flow-picture``.

6 Trial for the Next Run
========================

The tree builder's own step was run on a copy of final9's ``3_place.odb``
(the project's pre-tree hook, ``repair_clock_inverters`` and
``clock_tree_synthesis`` with the stage's arguments, four threads, outside
``make signoff``). Before it the 24 clock gates of the class buffer entries
stood at x 50.2 to 59.7 um, y 42.7 to 65.9 um; after it at x 132.1 to
141.3 um, y 60.4 to 62.1 um, so the tree builder itself moves the gates.
Run final8's gates went the same way in its tree stage, from x 74 to 86 um
to x 173 to 176 um, y 58 to 67 um, where its markers west of the macro row
lay.

Placement padding on the 24 gates and the 24 root buffers of their gated
trees, followed by detailed placement, spread them as listed below (box
round the 48 cells and the share of it taken by cells).

==============================  ==========================  =======  ==========
Padding per side                Box                         Area     Cell share
==============================  ==========================  =======  ==========
none (as in final9)             x 131.9-141.4, y 59.4-62.4  36 um2   73.4%
16 sites (0.86 um)              x 130.9-141.4, y 58.0-64.0  74 um2   53.0%
40 sites (2.16 um)              x 129.2-141.4, y 56.2-65.9  137 um2  44.2%
80 sites (4.32 um)              x 127.6-141.5, y 51.3-69.4  282 um2  46.4%
==============================  ==========================  =======  ==========

The largest move at 80 sites was 9.4 um, with no placement failure. The
trial stops before the repairs and the route, so its effect on the router's
markers and on the gated trees' skew is not measured; padding the gates
and their root buffers after the tree is the change for the next run.

7 Not Done
==========

The clock gates of the class buffer entries are not spread: the tree
builder moves all 24 within about 9 x 2 um and puts their root buffers
beside them, and the router's and LVS's last markers lie there. The pick-to-egress hold
paths at FF, the scan input of chain 13 and the first flop of chain 2 are
not fixed; the chain-end pick reads the clock on placement parasitics
before the repairs, which moved that flop's clock by about 50 ps. No run
after final9 was made, so these stay open with final9's figures.
