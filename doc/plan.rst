.. ============================================================================
.. plan.rst : txarb implementation plan, floorplan and clocking
.. ============================================================================

======================================
txarb Transmit Arbiter: Implementation
======================================

1 Design
========

``txarb`` is one flat level in ASAP7 on the M1-M7 stack, clocked at 800 MHz,
with 18 macros. Its external behaviour is the interface specification. The
units and their pipelines are described in the storage and scheduler design
documents, and the protocol models in the model document. This document gives
the clocks, the floorplan, the power grid and the budgets that the flow
implements.

The units are listed below with their modules.

=================  =============================================  ===========
Unit               Module                                         Document
=================  =============================================  ===========
Ingress            ``txarb_ingress``                              storage
Free lists         ``txarb_free_list``                            storage
Queue manager      ``txarb_queue``                                scheduler
DRR engines        ``txarb_drr``                                  scheduler
Class buffers      ``txarb_window``                               scheduler
Credit gate        ``txarb_credit``                               scheduler
Pick               ``txarb_pick``                                 scheduler
Egress             ``txarb_egress``                               storage
Configuration      ``txarb_cfg``                                  storage
Wrappers           ``txarb_sram_sp``, ``txarb_rf_1r1w``,          storage
                   ``txarb_clock_gate``, ``txarb_sync``,
                   ``txarb_reset_sync``
=================  =============================================  ===========

2 Clocks and Modes
==================

2.1 Clocks
----------

The two clocks are asynchronous. Their constraints are listed below.

=========  ===========  ============  =================  ================
Clock      func period  shift period  setup uncertainty  hold uncertainty
=========  ===========  ============  =================  ================
core_clk   1.25 ns      10 ns         35 ps              8 ps
cfg_clk    4.0 ns       10 ns         120 ps             8 ps
=========  ===========  ============  =================  ================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, each with 5%
on-chip variation on cells and nets, early and late. The macros have only a
typical timing view, so they get 10%.

2.2 Modes
---------

In ``func`` the case analysis holds ``test_mode`` and ``scan_en`` at 0. In
``shift`` both clocks run at 100 MHz and the two test pins are left free, so
their setup and hold are timed against both clocks with the 3.0 ns shift
budget at the pins. ``scan_en`` high alone opens every clock gate and selects
every scan input, so ``shift`` needs no case value. The flow itself runs one
constraint set with both pins free at the functional periods, so shift paths
are repaired for hold too. Setup from the two test pins is left out of that
set, since ``func`` holds them constant and ``shift`` times them at 100 MHz.
In run mend3 (55d93d6), the first layout whose sign-off times the test
pins in ``shift``, setup from ``scan_en`` misses the budget by 210 ps at SS
on 132 scan enables (worst at ``u_drr.slot_old_q[330]``) and is met at TT
and FF, and the hold of both pins is met at SS, TT and FF. The miss came
from a chain of buffers that the placement's repair built on ``scan_en``
under the fanout limit. The flow replaces it after global placement by a
buffer tree of three levels with at most 24 loads per buffer.

2.3 Crossings and resets
------------------------

Configuration words cross from ``cfg_clk`` to ``core_clk`` through a 16-word
FIFO of 33-bit words with Gray-coded pointers and two-flop synchronizers.
Each raw reset is synchronized in both domains by a two-flop synchronizer with
asynchronous assertion. These eight flops are the only ones with an
asynchronous reset, because no ASAP7 scan flop has one. The crossings and the
raw resets are bounded by ``set_max_delay -ignore_clock_latency`` of one
``core_clk`` period with ``set_false_path -hold``.

2.4 Clock gates and scan
------------------------

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``txarb_clock_gate``
wrapper, with the test enable ``test_mode | scan_en``. The LVT gate is used
because its enable setup at SS is about 16 ps shorter than the RVT one's. A
gate clock runs ahead of its flops by the gate and its subtree, so no late
input reaches a gate enable: the egress output register takes ``tx_ready`` on
a hold multiplexer, and each skid entry takes every beat in E2. Every flop
is swapped for an ``SDFH`` scan flop after the floorplan and stitched by location after
global placement into 16 chains on ``core_clk`` and one on ``cfg_clk``. The
``SDFH`` cells have only an inverted output, so each chain inverts at every
stage. No chain ends on a synchronizer's first stage. After the clock tree each
chain keeps its flops but is reordered so that neighbours share a clock leaf
buffer, group after group in serpentine order, because a shift path between
two leaves sees their whole skew at hold. On the tree of run full2 this cut
the shift links between leaves from 13,758 to 3,323.

The first and last flop of each chain meet ``scan_in`` and ``scan_out``, so
they count among the port registers, whose clock arrivals sign-off holds to
5% of the period about their mean in ``func``. The serpentine order put
whichever flop came first at an end, and the worst port register of runs
final4, final7 and final8 was a chain end each time (``u_egress.carry[20]``,
107.3 ps early at SS in final8). Each end is therefore the flop of its chain,
nearest its port, whose clock arrives within 10 ps of the mean arrival of
the functional port registers of its clock (the registers reached from a
functional input, or reaching a functional output, through logic only), a
flop behind a clock gate counting 100 um further, or the flop nearest that
mean if none is within 10 ps. (Up to run final9 the tolerance was 15 ps and
the nearest flop to the old end won.) On final8's tree with placement
parasitics 22 of the 34 ends (both ends of 10 of the 17 chains) came within
15 ps, and the worst end went from 217.7 ps early to 45.0 ps early. In run final9 all 34 ends
came within 15 ps on the tree's placement parasitics. At sign-off one of
them, the first flop of chain 2, was 64.3 ps early at SS (limit 62.5 ps),
since the repairs and the route that follow the pick move its clock; the
other port registers lay within 62.5 ps. That flop sat behind a class
buffer entry's clock gate. With the pick by port and the gated flops put
behind, run final10's worst port register was 50.9 ps early at SS, run
final11's 45.7 ps, run final13's 42.4 ps and run final14's 45.2 ps.

2.5 Clock tree
--------------

``core_clk`` enters at the middle of the north edge. The tree builder grows
one balanced tree from that pin over the whole strip, whose first level
splits the strip into an east and a west half, with the clock gates inside it
balanced level by level against the free branches. Register leaves hold at
most 12 sinks within 25 um. The clock wires are modelled on M5 (about 19
ohm/um) and use the default width and spacing on every layer, and the tree
uses LVT buffers (x4, x8 and x12f). ``cfg_clk`` gets its own tree
from the west edge.

Gated branches of fewer than about 200 sinks get no sink clustering from the
tree builder, so one buffer can drive flops spread over 80 um. Such a leaf of
the egress entries gave 300 ps of clock slew at TT in run full5, where the
limit is 60 ps. After the tree, and again after the repair, every clock net
whose sinks span more than 50 um, or whose estimated slew exceeds 40 ps at
SS, is cut in halves until each group spans at most 25 um, and each group
gets a copy of the driver fed from the same inputs. The copies stand at the
same depth, so the split adds no insertion delay.

Each macro clock pin loads 25 fF, as much as about forty flops. The 22 macro
clock pins are held off the net while the tree is built, and each then gets
its own BUFx8 at the pin, fed from the input of the nearest register leaf
buffer, so the macros are clocked at the depth of their neighbouring flops
and no separate macro tree runs ahead of them.

A trunk of buffers along the strip with one tree per slice and per gate was
built first (run record cts_1). The tree builder does not balance such trees
against each other, so registers behind a gate were clocked about 190 ps
after their neighbours, and the balanced tree replaced the trunk. The port
delays are read again after the tree, when the mean clock arrival at the
registers is known.

3 Floorplan
===========

3.1 Outline
-----------

The die is a 4:1 strip, and the core inside it is sized from 52% utilization
of standard cells and macros over the core. The synthesis of the frozen RTL
(commit afc1013) gives 13,752 um2 of standard cells and 16,621 um2 of
macros, so the core needs 30,373 / 0.52 = 58,409 um2. With a 2 um margin on
every side a 4:1 die is then 493.4 x 123.3 um. The core is rounded to whole
rows (441 rows of 0.27 um) and sites (9,064 sites of 0.054 um), which gives
the fixed outline below.

==========  ========================================  ===========
Outline     Corners                                   Area
==========  ========================================  ===========
Die         (0, 0) to (493.56, 123.39) um             60,900 um2
Core        (2.052, 2.16) to (491.508, 121.23) um     58,279 um2
==========  ========================================  ===========

Utilization at the floorplan is 52.1%, and the die stays within the
specification's outline of 62,540 um2.

The RTL after release 1.0 (section 6) fills 53.59% of this core in CI's
placement at commit d813a7a (run ci31), beyond the floorplan check's 52 +/- 1%.
An outline sized from 52% of that synthesis would need about 62,590 um2, more
than the specification allows, so the outline stays fixed and the miss is an
open item that the floorplan check reports as such.

3.2 Macro row
-------------

The macros stand in one row along the south edge, flush with it and ending at
the east core edge, so the west end of the strip is free for egress, pick,
credit gate and configuration next to their pins. Each pair is a west column
mirrored (MY) and an east column in R0, so the pins of both, all on the left
edge of the master, face a shared channel. The pairs from west to east are
listed below.

====  =======================================  =========================  =======
Pair  West column (MY)                         East column (R0)           Channel
====  =======================================  =========================  =======
1     tail and link table register files       DRR state register files   13 um
2     cell link bank 0 under metadata bank 0   cell link bank 1 under     11 um
                                               metadata bank 1
3     header bank 0                            header bank 1              12 um
4-7   payload lane *l* bank 0                  payload lane *l* bank 1    12 um
====  =======================================  =========================  =======

A channel holds about five hold buffers per macro input besides the logic at
the pins. The register-file channel is the fullest: its four macros of 144
inputs need about 210 um2 of its rows. Its 840 pin wires leave north on M3 and
M5. At 10 um and 9 um the register-file and link channels overflowed on M4 in
the trial global route of placement run place_2, so they are 13 um and 11 um
wide.

The two register files of a column (67.2 um stacked) are spread over the 84 um
of the other columns, with a 16.8 um gap between them at mid height, and a
soft blockage keeps the global placer out of the gaps. Run final7, with the
register files abutted, ended detailed routing with 673 of its 730 markers
over and beside the register-file pair, 286 of them on M6: the register files
block M1 to M4 and their pins line the channel over its whole depth, so the
channel opened only to the north and wires bound west from it crossed the
west column on M6 alone. The gap gives them M2 and M4 across the pair.

Below its mouth, each channel is capped at 25% placement density for the
global placer. In run final8 the channels held 1,800 to 2,800 cells each,
among them window, egress and pick logic with no pin on the macros beside
them, and the wires from the west logic to those cells crossed the macro
columns on M6, where 605 of the 619 router markers left after the tenth pass
lay. On final8's floorplan the cap left 641 cells in the register-file
channel (2,319 before, none of the window), 198 in the link channel (1,722),
548 in the header channel (1,372) and 544 to 611 in the payload channels
(1,501 to 1,597), for 4.8% more wire length after global placement.
Detailed placement takes a partial blockage as a hard one (in the first
start of run final9 it could not place 2,157 cells that the global placer
had left in the lower channels), so the caps are removed after global
placement, and legalization, the tree and the repairs may use the channels.
In run final9 the channels held 377 to 707 cells after detailed placement,
the global route reached no overflow after 2 extra passes (final8: 28), and
4 of the router's 153 markers after pass 10 lay over the macro columns and
channels (final8: 605 of 619). 149 of the 153 lie within x 132 to 141 um,
y 57 to 64 um, on M2 to M4, where the tree builder moved all 24 clock gates
of the class buffer entries (from x 50 to 60 um after placement) and put
the root buffers of their gated trees beside them. Run final8's gates went
the same way, to x 173 to 176 um, where its markers west of the macro row
lay. Since 72c98c1 each clock gate and the root buffer of its gated tree
get 80 sites of placement padding on each side after the tree, for the
tree stage's placements. In run final10 that left 103 markers after pass
10 (98 at sign-off), 96 of them within x 128 to 136 um, y 50 to 68 um, where
the DRR context register's flops and its OA222 multiplexers, with select
nets of 28 to 36 loads, stand with 8 of the 24 padded gates: the gates
stood in columns there, and their padding took a third of the row length,
which packed that logic. Since 8190890 each gate is first moved, with its
root buffers, to the nearest point of a 5 um grid where no other gate
stands within 5 um, and the padding is 20 sites a side. In run final11 the
router's markers fell to 2 after pass 9, and the two left were M4 spacings
between each cell-link macro and the lowest output pin of the metadata
macro that stood on it with no gap. A row height between stacked macros in
the floorplan clears that spacing, but in a placement trial it moved the
``tx_ready`` paths from -48.8 to -121.0 ps. Since b7be5e7 the tree stage
first lifts each metadata macro by two M4 pitches (96 nm) on the placed
block, with its M4-M5 vias and M5 straps (``flow/macro_stack_gap.tcl``),
so the global placement is not run again; run final12's router ended
after pass 9 with no marker. Run final14's router, from a clean checkout,
ended with no marker only after pass 13, next to the flow's end at 14 (3
markers after passes 11 and 12), so that margin is thin.

3.3 Pins
--------

``dma_data`` bits of each 128-bit lane are placed above that lane's pair, lane
0 westmost. The DMA header and control pins are above the header pair, and
``core_clk`` and ``core_rst_n`` at the middle of the north edge. The test pins
take the east end of the north edge. The west edge carries, from south to
north, the egress stream, the credit updates and the configuration stream with
``cfg_clk`` and ``cfg_rst_n``. North pins are on M5 and west pins on M4. The
south and east edges carry no pin.

3.4 Port registers
------------------

The output register and the three skid entries of the egress drive the west
pins with 680 ps of the cycle taken outside, while their data comes from the
payload row with the whole cycle. Placed freely, the output register sat
beside the payload macros, a median 335 um from its pins, and the
``tx_data`` outputs missed by 825 ps at sign-off (run full5). An exclusive
fence 24 um wide at the west end, holding the register, the skid entries and
the gates in front of them, did not route (run full4).

After global placement, the register that launches each output, the gates
between it and the pin and the gate in front of its D pin are therefore moved
to free sites next to the pin, and legalization and the repair follow. A
register that also feeds more than 16 cells stays where the placer put it.
The macro-to-register path of ``tx_data`` then has the whole cycle for the
payload read, about 300 um of wire and the lane select. The skid entries stay
with the placer. Held at the pins through global placement instead, the
registers drew the skid entries 90 um west, and the payload bus that then
crossed the macro row left the global route with 3,831 overflows after 15
passes (trial placeB3).

With the registers at their pins, the worst path after the tree is no
longer the payload read but ``tx_ready``. The controller's ready enters at
the west edge with 625 ps of input delay. In the synthesis of the frozen RTL
it was merged into the data select of each bit: it ran east to a gate beside
the payload macros (an OA211 at x = 425 um for ``tx_data[412]``) and back
west to the AO21 in front of the output register, about 850 um in all, and
after the tree's repair 1,723 endpoints missed by up to 272.1 ps at SS
(trial v3; 226.1 ps on ``tx_data[412]`` in run final1). One cycle cannot
carry that round trip, and a register stage in each payload lane does not
shorten it.

The egress output stage therefore chooses the next beat from registered
state only (the skid count and read pointer), and ``tx_ready`` steers
nothing but the hold select in front of each output register. The next beat
and the hold select are kept apart in synthesis by a keep attribute, so that
each output register's D input is one AO21 of the next beat bit, the hold
select and a hold term. The RTL change (commit 1031be9) has this path as its
reason and leaves the function unchanged: the bench, coverage and mutant
checks pass on it with the same figures and survivors as before.

The gates within three levels of an input then follow their loads: after
the output registers are moved, a gate of an input whose loads were mostly
moved goes to the middle of those loads, if that lies within 120 um of the
input's pin. Buffers count no level. A gate's loads are found through the
buffers that the timing-driven placement put behind it, and those buffers
are removed when the gate moves, so that the repair after placement buffers
the net again where it now lies. Without that, in run final3, the NOR2 that
makes the hold select from ``tx_ready`` sat behind a port buffer and drove a
buffer tree, so it stayed at x = 176.6 um. On the same placement the rule
takes that NOR2 (525 loads), its inverter and the hold terms of the output
registers west with them, 530 gates in all, and removes 52 buffers.

4 Power Grid
============

The grid has M1 and M2 rails, M5 straps, M6 straps and M7 straps that carry the
bump connections. The straps per rail are listed below.

=====  ========  =======  =============================================
Layer  Width     Pitch    Reason
=====  ========  =======  =============================================
M5     0.12 um   5.4 um   feeds the rails, 1.35 um over register files
M6     0.288 um  2.7 um   M6 is the only westward layer over the macros
M7     0.544 um  1.28 um  widest M7 strap, M7 carries almost no signals
=====  ========  =======  =============================================

The M6 to M7 vias use a cut pitch of 0.078 um, which keeps 46 nm between cuts.
The grid is fed only at the assumed bump sites: 16 um pads on a 50 um pitch
per rail, VDD and VSS offset by half a pitch, each feeding every M7 strap under
it. The strap plan was chosen from IR estimates and trial global routes at
placement, recorded in the power grid run record.

5 Port Budgets
==============

Every input and output delay counts from the mean clock arrival at the
registers. Ports are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.
The budgets in ``func`` are listed below. In ``shift`` every port has 3.0 ns
in and out.

======================  ========  ==============  ===============
Ports                   Clock     Input delay     Output delay
======================  ========  ==============  ===============
``dma_*``               core_clk  500 ps          560 ps
``tx_*``                core_clk  625 ps          680 ps
``fc_*``                core_clk  625 ps
``cfg_pkt_*``           cfg_clk   1.6 ns          1.6 ns
other ports             core_clk  500 ps          560 ps
======================  ========  ==============  ===============

With an input delay of 500 ps, a path from ``dma_*`` has 715 ps to its first
register at SS less setup. Every input port is therefore registered first,
and ``dma_ready``, ``dma_class_room`` and the ``tx_*`` outputs come straight
from flops, gated only by the synchronized resets.

The floorplan check holds each port's first or last register to a distance
from its pin, derived from the budgets above with about 1 ps/um for a
repeated M4 wire at SS. An output has 570 ps after the ``tx_*`` output delay,
of which the register's clock-to-output, the port buffer and the setup
uncertainty take about 150 ps. Its register is held within 30 um of the pin,
so the wire takes at most 30 ps and the rest is spent on the register's D
side. An input has at least 625 ps after its input delay, of which up to four
gate levels (about 100 ps), the fan-out to a wide enable (about 60 ps) and
the setup take about 200 ps, so its first register is held within 420 um.
``tx_ready``, which steers the skid control beside the payload macros, is
the farthest input, 318.8 um away in trial v3 and 355.0 um in the placement
that CI checks, which runs without the placer's timing mode. The
reset synchronizer, which gates the handshake outputs of both edges, and the
scan ports, whose chains end in slices along the strip and shift at 10 ns,
are reported but not held to the limit.

6 Instances
===========

The first estimate sized the block at about 50,000 instances. The synthesis
of the frozen RTL (commit afc1013, ``WINDOW_DEPTH`` 1) gives 107,325
instances, about 2.15 times that estimate: 107,307 standard cells in
13,752 um2, 17,987 of them flops, and the 18 macros in 16,621 um2. This count
is the planned size. Instances are counted on the synthesized netlist and on
the routed block, without fill, tap and decap. No function is cut and no logic
is added to approach the first estimate.

The standard cells of each unit are listed below, from a synthesis of the
same RTL that keeps the units as modules. Without optimization across their
boundaries it gives 108,323 standard cells, 0.9% more than the flat synthesis.

=================  =====================  ==============  ======
Unit               Module                 Standard cells  Flops
=================  =====================  ==============  ======
DRR engines        ``txarb_drr``          43,292          4,738
Free lists         ``txarb_free_list``    13,633          2,059
Queue manager      ``txarb_queue``        12,154          1,381
Class buffers      ``txarb_window``       11,068          4,228
Egress             ``txarb_egress``       10,796          3,031
Credit gate        ``txarb_credit``       5,381           232
Ingress            ``txarb_ingress``      4,597           1,410
Pick               ``txarb_pick``         3,949           247
Configuration      ``txarb_cfg``          3,400           652
Resets and ports   ``txarb``              53              18
Total                                     108,323         17,996
=================  =====================  ==============  ======

The first estimate left out the scheduler's class buffers, engine contexts
and per-queue state. The three scheduler units (DRR engines, class buffers
and queue manager) hold 66,514 of the cells above and 10,347 flops, more than
the whole difference of 57,325 from the estimate, and the DRR engines alone
hold 43,292.

``WINDOW_DEPTH`` is 1, the depth from 1 to 3 nearest the planned size. At
depth 2 the synthesis of commit e10351b gave 111,115 instances. Depth 1 keeps
one entry less in each of the twelve class buffers, about 190 bits each, and
the frozen RTL has 3,790 instances fewer, including the ten reset registers
that it adds. Every bench figure meets its limit at depth 1, as listed below
from sign-off's bench at commit afc1013.

=========================  =========  =======
Figure                     Limit      Depth 1
=========================  =========  =======
``tx_beats_per_kcycle``    >= 990     1000
``picks_per_kcycle``       >= 990     1000
``credit_latency_cycles``  <= 8       7
``empty_latency_cycles``   <= 12      11
=========================  =========  =======

The routed block is held to the planned size with a margin for the instances
that the flow adds after synthesis. The routed block of run full5 held 122,613
instances, 10.3% more than the 111,115 of its synthesis, in the clock tree and
in the repair of setup, slew and hold. That run left 1,595 hold endpoints at
FF and 834 pins over the slew limit unrepaired, about 2,400 instances or 2.2%
more at one buffer each. The margin is 15%, which leaves about 2.5% for the
repair of the output timing. The routed block may therefore hold at most
123,423 instances, and ``make check-instances`` fails above that.

The RTL after release 1.0 mends nine faults of the scheduler, ingress and
configuration path, and is larger. The synthesis of CI's flow gives 116,452
cells for it at commit d813a7a, against 107,526 for the RTL before the
scheduler, pick and ingress mends at commit c0e5eee (runs ci31 and ci30),
most of the difference in the DRR engines. With as many instances added
after synthesis as in run final14 (14,389), the routed block would hold about
131,000 instances, above the limit. The global route of run mend1 counts
131,217, so the limit is missed and the miss is an open item. Six contexts
per DRR engine and a slot-bank flop per queue in ingress take the synthesis
of commit 55d93d6 to 128,815 cells, and its routed block in run mend3 holds
144,951 instances without tap, fill and decap (144,933 cells and the 18
macros), 21,528 above the limit. With the slot banks' pending header words
the synthesis gives 130,318 cells and the global-routed block of run mend4
holds 147,918 instances, 24,495 above the limit.

7 Known Risks
=============

Two one-cycle loops and the payload read across the strip are the block's
known timing risks, and the M6 tracks over the macro row and the static IR
drop are the layout risks that go with them. ``make risk-report`` measures
each one on the final database with sign-off's parasitics, at SS in
``func`` with the 5% on-chip variation and the macros' 10% derate, and writes
its figures to ``build/risks/risks.txt`` and the worst paths to
``build/risks/risks_paths.txt``. The drop is read from the report of a
sign-off run with the ``ir`` check on the same database. The figures below
are from run final14, the database of release 1.0.

7.1 Pick loop
-------------

The window heads feed the credit check, the class round robin and the PF
selection, and the pick pops the heads, debits the credits and moves the
round counts in the same cycle. The worst paths of the loop are listed below,
with their cell stages after the start register.

==================================  =========  ======  ======
Path                                Slack      Stages  Run
==================================  =========  ======  ======
Any loop register to any            +36.3 ps   20      final14
Into the window entries             +101.8 ps  17      final14
Into the credit debit               +491.5 ps  13      final14
Into the pick state                 +144.5 ps  17      final14
==================================  =========  ======  ======

The worst path runs from a class's data credit count
(``u_credit.g_class[0].available_data[1]``) through the credit check and
the pick into the picked header register (``u_pick.pick_header[97]``),
with 7 of its 20 stages buffers or inverters (final13: from a class
buffer's registered head credits into the credit debit's header count,
+28.5 ps, 4 of 19; final11: into the pick's
first-cell register, +33.3 ps, 6 of 19; final10: the header credits of a
class into the pick slot register, +34.2 ps, 7 of 20).

7.2 DRR read-modify-write
-------------------------

A DRR engine reads a VF's state word from its register file, holds and
updates it in flops, and writes it back. The worst read and write paths of
the two state macros are listed below.

==================================  =========  ======  ======
Path                                Slack      Stages  Run
==================================  =========  ======  ======
State macro read to registers       +36.3 ps   17      final14
Registers to state macro write      +50.5 ps   19      final14
==================================  =========  ======  ======

Both meet (run full6 missed by 62.9 and 34.2 ps before the frozen RTL and
the routed ECO). The read ends in the engine's held context
(``u_drr.ctx_q[87]``), and the write starts at the ingress's enqueue
function register (``u_ingress.enq_func[0]``) and ends at the state macro's
write data, with 6 of its 19 stages buffers or inverters (final13: +77.9 and
+51.0 ps, the write from the engine's load slot register; final11: +25.2 and +55.1 ps; final10: +37.5 and +47.8 ps; final9: +54.9 and +58.2 ps; final8:
+145.8 and +83.5 ps). The macros have a typical-only view, so both figures are
estimates.

7.3 Payload read across the strip
---------------------------------

The read data of each 128-bit lane runs west to the egress registers without
a register on the way. The worst path of each lane is listed below, lane 0
westmost.

======  =========  ======  ======
Lane    Slack      Stages  Run
======  =========  ======  ======
0       +232.8 ps  9       final14
1       +265.0 ps  10      final14
2       +260.7 ps  11      final14
3       +491.0 ps  7       final14
======  =========  ======  ======

The paths of final14 end at the egress data registers (lane 3 at the carry
register) and have 7 to 11 stages (final13: +258.5 to +534.9 ps, 5 to 10), against 4 in full6, whose slack was 611 to 690 ps in lanes 0 to 2
and 41.7 ps in lane 3. These figures rest on the macros' typical-only view
and are estimates.

7.4 M6 tracks over the payload row
----------------------------------

M6 is the only westward layer over the macros, and the power grid shares it.
The row is cut north to south at the centre of each lane, over its 84 um
height. A track counts as taken by the grid where a wire of minimum width on
it would come closer than the minimum spacing to a strap, and as used where a
signal wire on M6 crosses the cut. The counts are listed below.

======  ========  ==============  ================  ======  ======
Lane    Tracks    Taken by grid   Used by signals   Free    Run
======  ========  ==============  ================  ======  ======
0       1,313     372             158               783     final14
1       1,313     372             149               792     final14
2       1,313     372             116               825     final14
3       1,313     372             9                 932     final14
======  ========  ==============  ================  ======  ======

7.5 Static IR drop
------------------

The drop is measured by sign-off at the assumed bumps on the workload's power
at TT, with the macros' power as the specification assumes it, so both
figures are estimates.

======  ========  =======  ======
Rail    Drop      Limit    Run
======  ========  =======  ======
VDD     1.32%     2.5%     final14
VSS     1.85%     2.5%     final14
======  ========  =======  ======
