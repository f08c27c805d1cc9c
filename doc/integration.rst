.. ============================================================================
.. integration.rst : notes for chip integration of txarb
.. ============================================================================

======================================
txarb Transmit Arbiter: Integration
======================================

1 Design
========

``txarb`` is hardened once and placed twice on the die, one instance for each
x8 endpoint of the bifurcated Gen5 x16 link. Both instances use the same GDS,
abstract, timing models and netlist. The block is a 4:1 strip of 493.56 by
123.39 um on the M1-M7 stack, the outline fixed at RTL freeze. Its long north edge faces the DMA engines and
its short west edge faces the PCIe controller. The south edge borders the
receive path, and neither the south nor the east edge carries a signal.

The figures in this document come from the runs named in each table. Run
full5 is the clean-clone build and sign-off of the block before RTL freeze
(501.08 by 124.79 um, ``WINDOW_DEPTH`` 2), full5_alias is the same database
with its three aliased scan-out nets renamed, and full6 is the fixed flow
rerun from full5's placement to GDS, with the hand-off views written from
it. Run final4 is ``make signoff`` of the frozen RTL with the egress output
stage (commit 7976741, detailed route resumed at 1837df2) on the fixed
outline; its sign-off ended in ``SIGNOFF FAIL`` (run record *Egress Output
Stage and Sign-off Pass*). Run final7 is ``make signoff`` with the rows cut
out of the macro row's west corner, hold repaired on the global routes and
the threshold-voltage ECO on the route (commit bc852b3, resumed from the
global route at 6890629; run record *Macro-Row Corner, Global-Route Hold and
Routed ECO*). Run final8 is ``make signoff`` of commit a2df76a with a gap
between the stacked register files and hold and slew repaired on the route
(the routed ECO of 26f452f; run record *Register-File Gap and Routed Hold
Repair*); its sign-off ended in ``SIGNOFF OPEN``. Run final9 is ``make
signoff`` of commit ab37d50, resumed from the tree at 9c302c6, with the
channels between the macro columns capped for the global placer, a fanout
limit for the flow's repairs and the scan chain ends picked by clock
arrival (run record *Channel Caps, Fanout Limit and Scan Chain Ends*); its
sign-off ended in ``SIGNOFF FAIL``. Run final10 is ``make signoff`` of commit 72c98c1,
taken up at the tree stage on final9's placement, with the clock gates
padded after the tree and the scan chain ends picked by their distance from
the ports (run record *Clock Gate Padding and Scan Chain Ends by Port*);
its sign-off ended in ``SIGNOFF FAIL`` (``drc`` on one marker and
``clocks`` on an open-item row that it had cleared). Run final11 is ``make
signoff`` of commit 8ab0140, taken up at the tree stage on final9's
placement, with the clock gates moved apart over a grid before a smaller
padding and a longer detailed route (run record *Clock Gates Spread over a
Grid*); its sign-off ended in ``SIGNOFF FAIL`` (``lvs`` and ``drc`` on
open-item rows that it had cleared), and ``signoff run --record`` with the
open items brought up to date ended in ``SIGNOFF OPEN`` (``routing`` on the
two cell-link macro spacings and ``slack`` on four hold misses at FF). Run
final13 was the first signed-off block: ``make signoff`` of commit 67408fb, taken
up at the routed ECO on the detailed route of run final12 (commit 601a958,
taken up at the tree stage on final9's placement), with the metadata macros
lifted 96 nm off the cell-link macros before the tree, more hold margin at
the global route for registers behind long-fed split clock leaves, and a
10 ps hold target for the routed ECO (run record *Stacked Macros Apart, Hold
Margin behind Split Leaves*); its sign-off ended in ``SIGNOFF PASS``. Run
final14 is release 1.0: ``make signoff`` of every stage in a clean clone of
commit b98060c, the flow of final13, from synthesis to the hand-off views
(run record *Release 1.0*); its sign-off ended in ``SIGNOFF PASS``, and its
hand-off views give the figures below. Tables that name final4, final7,
final8, final9, final10, final11, final13 or final14 give that run's figures; the
others predate the frozen RTL and stand for the block's order of magnitude. Figures that rest on the macros' abstract views or their
typical-only timing models are estimates and are marked so.

2 Hand-off Views
================

The hand-off consists of the views below, written from the routed database
by ``make handoff`` into ``build/handoff``. The document txarb Transmit
Arbiter: Hand-off Views gives the corners, how each view is made and its
known limits.

================  ==============================================================
View              Content
================  ==============================================================
GDS               the routed block on the M1-M7 stack, with the macros as
                  abstract instances
LEF abstract      outline, pins on the north and west edges, obstructions on
                  M1-M7
Liberty           one timing model per corner (SS, TT, FF), each written in an
                  OpenROAD session with only that corner loaded
Netlist           the final Verilog netlist with scan stitched, without and
                  with supplies
SPEF              sign-off's extraction, one file per corner
SDC               the func and shift constraints, each as one standalone file
Stack-cut script  ``flow/cut_stack.tcl``, which builds the M1-M7 run-time
                  platform from the installed ASAP7 platform
================  ==============================================================

The chip top must run the same stack-cut script on its own platform, so both
levels see the same technology LEF, layer map and extraction rules.

3 Placement
===========

Both instances are placed from the one abstract. The orientations below are
allowed. The kit's gates run in one direction only, so no orientation turns
the block by 90 degrees.

===========  =============================  ====================================
Orientation  Signal edges                   Use
===========  =============================  ====================================
R0           north (DMA), west (PCIe)       controller west of the block
MY           north (DMA), east (PCIe)       controller east of the block
MX           south (DMA), west (PCIe)       DMA engines south of the block
R180         south (DMA), east (PCIe)       both of the above
===========  =============================  ====================================

The north pins lie on M5 and the west pins on M4, each centred on the kit's
tracks of 48 nm pitch and 12 nm offset from the block's origin. The outline
of 493.56 by 123.39 um is a whole number and a half of pitches wide and not a
whole number high, so the origin that keeps the pins on the top's tracks
depends on the orientation. The origins below are those of the placed outline's lower-left
corner, modulo 0.048 um, for a top whose tracks come from the same
``make_tracks.tcl`` with its die origin at 0, 0.

===========  ==================  ==================
Orientation  x origin modulo     y origin modulo
             0.048 um            0.048 um
===========  ==================  ==================
R0           0                   0
MY           0                   0
MX           0                   0.042 um
R180         0                   0.042 um
===========  ==================  ==================

The abstract obstructs M1 to M7 over the whole outline, so no wire of the top
crosses the block. The top must keep a placement halo of 2 um around the
outline. The block's own rows stop 2 um inside its edge, so the halo keeps
the top's cells and rails as far from the edge pins as the block's are and
leaves room for the first via of every pin.

4 Power
=======

The block's power grid ends in M7 straps of 0.544 um on a 1.28 um pitch per
rail, and the chip's bumps feed them directly, since the stack has no M8 or
M9. Every IR figure of the block rests on the bump assumption below. A chip
bump map that differs from it must be analysed again.

- Each rail has 16 um pads on a 50 um pitch in both directions.
- In R0, VDD pads are centred at (25 + 50i, 25 + 50j) um from the block's
  origin, and VSS pads are offset by half a pitch in both directions, at
  (50 + 50i, 50 + 50j) um. That gives 20 pads per rail over the block.
- Each pad feeds every M7 strap of its rail under it.

The static drop at those bumps is listed below. It was measured by sign-off
on the workload's activity at TT, with 2.5 mW for each 256x128 macro and
1.0 mW for each other macro, so both the power and the drop are estimates.

=================================  ===========  ===========  ===================
Figure                             VDD          VSS          Run
=================================  ===========  ===========  ===================
Static drop, % of 0.7 V            1.32%        1.85%        final14
Static drop                        9.2 mV       13.0 mV      final14
Share of the block's 2.5% used     53%          74%          final14
=================================  ===========  ===========  ===================

The specification's limit of 2.5% per rail is the block's share of the chip's
static IR budget. The drops of the levels add, so the chip's budget must
reserve 2.5% per rail for the block, and the drop in the chip's bumps,
package and top grid must fit in the rest.

The workload power at TT is listed below. The macro power is the
specification's assumed figure, so the total is an estimate.

==================================  ============  ===================
Figure                              Power         Run
==================================  ============  ===================
Total, workload at TT               115.9 mW      final14
Macros (assumed)                    82.8 mW       final14
Clock network                       10.0 mW       final14
Leakage                             2.6 mW        final14
==================================  ============  ===================

5 Clocks and Port Timing
========================

``core_clk`` enters at the middle of the north edge and ``cfg_clk`` at the
west edge. The two clocks are asynchronous to each other. The port budgets of
each edge are the specification's, and every one counts from the mean clock
arrival at the block's registers, as listed below.

========  ====================  ========  ===========  ============
Edge      Ports                 Clock     Input delay  Output delay
========  ====================  ========  ===========  ============
North     ``dma_*``             core_clk  500 ps       560 ps
North     scan ports            core_clk  500 ps       560 ps
West      ``tx_*``              core_clk  625 ps       680 ps
West      ``fc_*``              core_clk  625 ps
West      ``cfg_pkt_*``         cfg_clk   1.6 ns       1.6 ns
========  ====================  ========  ===========  ============

``test_mode`` and ``scan_en`` are held constant in func, so no functional
budget of theirs is timed. The shift mode times them against both clocks
(section 8).

The timing models state each port against the clock pin of the block, with
the clock tree inside the block counted in. The ranges over each group of
ports at SS and FF are listed below, with a 10 fF load on the outputs.

================================  ================  ================  ======
Arc                               SS                FF                Run
================================  ================  ================  ======
``dma_*`` inputs, setup           -177 to 255 ps    -137 to 68 ps     final14
``dma_*`` inputs, hold            156 to 253 ps     131 to 175 ps     final14
``dma_ready``, clock to output    535 to 536 ps     319 to 319 ps     final14
``dma_class_room``, clock to out  537 to 540 ps     319 to 321 ps     final14
``tx_*`` outputs, clock to out    444 to 805 ps     269 to 477 ps     final14
``tx_ready``, setup               142 to 143 ps     72 to 99 ps       final14
``tx_ready``, hold                185 to 191 ps     126 to 134 ps     final14
``fc_*`` inputs, setup            -205 to -178 ps   -145 to -135 ps   final14
``fc_*`` inputs, hold             220 to 239 ps     153 to 170 ps     final14
``cfg_pkt_*`` inputs, setup       25 to 491 ps      6 to 244 ps       final14
``cfg_pkt_ready``, clock to out   430 to 437 ps     220 to 226 ps     final14
================================  ================  ================  ======

The output budgets are met at SS in both modes (run final14 sign-off), with
the egress output register at the west pins.

The clock insertion delay inside the block is listed below for each corner.
The chip's clock tree must deliver each clock to the block's pin early
enough to allow for it, and the hold arcs above assume that the launching
registers of the top are clocked with the same latency as the block's.

===================================  ==============  ==============  ==============  ======
Figure                               SS              TT              FF              Run
===================================  ==============  ==============  ==============  ======
``core_clk``, model clock tree path  249 to 470 ps   190 to 362 ps   156 to 301 ps   final14
``core_clk``, all registers          281 to 541 ps   207 to 400 ps   166 to 324 ps   final14
``core_clk``, mean at registers      399 ps          297 ps          241 ps          final14
``core_clk``, port registers         327 to 455 ps   246 to 341 ps   200 to 278 ps   final14
``cfg_clk``, model clock tree path   76 to 90 ps     58 to 67 ps     47 to 55 ps     final14
``cfg_clk``, all registers           92 to 114 ps    67 to 83 ps     53 to 66 ps     final14
``cfg_clk``, mean at registers       103 ps          75 ps           59 ps           final14
===================================  ==============  ==============  ==============  ======

The port registers of ``core_clk`` lie within 62.5 ps (5% of the period) of
the mean arrival at every corner: the worst, ``u_egress.tx_data[135]``, is
45.2 ps early at SS, 32.5 ps at TT and 25.9 ps at FF (run final14
sign-off). The rows above are read from the views of run final14 by
``flow/report_model_arcs.py`` and from its own clock check.

6 Resets
========

Each reset is asserted asynchronously and released inside the block through a
two-flop synchronizer in each clock domain. What each reset alone does is
listed below. The document txarb Transmit Arbiter: Interface, section 3.2
Resets, gives every rule that verification needs.

=================================  ==========================  ==========================
State                              ``core_rst_n`` alone        ``cfg_rst_n`` alone
=================================  ==========================  ==========================
Queued TLPs, pool, free lists      emptied                     kept
Consumed credits, credit limits    cleared, limits unknown     kept
Quanta, PF weights, credit modes   back to defaults            kept
Configuration words in flight      discarded                   discarded
Traffic on ``dma_`` and ``tx_``    stopped                     unaffected
=================================  ==========================  ==========================

``core_rst_n`` must be asserted only together with the controller's
transmit-side reset. The credit limits are cumulative counts that restart
only at that reset, so a core reset of the block alone would let it send
against limits that the controller no longer holds. After a core reset no TLP
of a class is sent until the first credit update of that class has arrived.
``cfg_rst_n`` may be asserted alone at any time. Both resets may be asserted
together, in any order and with any overlap.

The configuration source need not be reset with the core. ``cfg_pkt_ready``
falls with ``cfg_rst_n`` at once, but after ``core_rst_n`` only at a
``cfg_clk`` edge, so the source and the block agree on every word taken
before the reset, and the source continues its packet after it.

Each reset must be held low for at least three ``core_clk`` periods and two
``cfg_clk`` periods, as the Interface document, section 3.2 Resets, states.
The resulting minimum length of either reset in each mode is listed below.

=====  ================  ======
Mode   Clocks            Length
=====  ================  ======
func   800 and 250 MHz   8 ns
shift  100 MHz           30 ns
=====  ================  ======

A credit update before the fourth ``core_clk`` edge after the release of
``core_rst_n`` is lost. The controller sends its first update of each class
from that edge on.

7 DMA Engines
=============

The DMA engines must start a TLP of a class only in a cycle in which
``dma_class_room`` of that class is high, as the Interface document,
section 4.4 Class room, states. This keeps room in the pool for posted writes
and completions behind blocked reads, as PCIe ordering requires. A TLP
started without room is held, not lost, but it then blocks the shared
ingress link until its class has room.

A TLP in progress on ``dma_`` when ``core_rst_n`` is asserted is lost. After
the release the DMA engines start with a new TLP (``dma_sop``).

8 Test
======

``test_mode`` is static and is held low in functional operation. In scan
shift ``test_mode`` and ``scan_en`` are both high, and both clocks run at
100 MHz. The test pins take the east end of the north edge. The scan chains
are listed below.

=======  ========  ===================================  ===============  ======
Chains   Clock     Ports                                Flops per chain  Run
=======  ========  ===================================  ===============  ======
0 to 15  core_clk  ``scan_in[i]`` to ``scan_out[i]``    1,089 or 1,090   final14
16       cfg_clk   ``scan_in[16]`` to ``scan_out[16]``  553              final14
=======  ========  ===================================  ===============  ======

A shift pass therefore takes 1,090 cycles, 10.9 us at 100 MHz. Each scan
flop has only an inverted output, so every chain inverts at each stage. The
shift timing is listed below.

======================================  ================  =======
Figure                                  Value             Run
======================================  ================  =======
Port budget in shift, in and out        3.0 ns            spec
Setup slack in shift at SS              +652 ps           final14
Hold slack in shift at SS and FF        +10 and +1.2 ps   final14
``scan_en`` setup at the pin, SS        5.8 to 6.6 ns     full6
``test_mode`` setup at the pin, SS      398 to 425 ps     full6
All 17 chains shifted in simulation     pass              final14
======================================  ================  =======

The worst hold path at FF is the same in both modes (run final14): the scan
link from ``u_egress.carry[58]`` to the scan input of
``u_drr.write_header[53]``, at +1.2 ps, which the func mode times as well.

The shift mode leaves ``scan_en`` and ``test_mode`` free and times both for
setup and hold at 100 MHz against both clocks, with the 3.0 ns shift budget
at the pins. ``scan_en`` high alone opens every clock gate and selects every
scan input, so shift needs no value of ``test_mode``. Run final14's shift
figures above were taken with both pins held at 1. In the sign-off of run
mend3 (55d93d6), the first layout timed with these constraints, setup from
``scan_en`` misses by 210 ps at SS on 132 scan enables and is met at TT and
FF, and the hold of both pins is met at every corner. The setup figures
above come from the timing model of run full6, in which ``scan_en`` reached
the 19,956 scan enables through 56 levels of buffers and had to settle
6.6 ns before the capture edge at SS. That chain was built by the
placement's repair under its fanout limit. The flow now replaces it after
global placement by a buffer tree of three levels with at most 24 loads per
buffer, which on the global placement of run mend4 reaches the last scan
enable 1.1 ns after the pin at SS, with ideal clocks and placement
parasitics. No sign-off has yet timed the tree.
