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
abstract and timing model. The block is a 4:1 strip whose long north edge
faces the DMA engines and whose short west edge faces the PCIe controller. The
south edge borders the receive path and carries no signal, and neither does
the east edge.

2 Hand-off Views
================

The hand-off consists of the views below, written from the routed database
by ``make handoff`` into ``build/handoff``. The document txarb Transmit Arbiter: Hand-off Views gives
the corners, how each view is made and its known limits.

================  ==============================================================
View              Content
================  ==============================================================
GDS               the routed block on the M1-M7 stack, with the macros as
                  abstract instances
LEF abstract      outline, pins on the north and west edges, obstructions on
                  M1-M7
Liberty           one timing model per corner (SS, TT, FF), each written in an
                  OpenROAD session with only that corner loaded
Netlist           the final Verilog netlist with scan stitched
SPEF              extracted parasitics, one file per RC corner
SDC               the functional constraints as one standalone file
Stack-cut script  ``flow/cut_stack.tcl``, which builds the M1-M7 run-time
                  platform from the installed ASAP7 platform
================  ==============================================================

The chip top must run the same stack-cut script on its own platform, so both
levels see the same technology LEF, layer map and extraction rules.

3 Stack and Power
=================

Nothing of the block lies above M7 in the GDS, the abstract or the DEF. The
power grid ends in M7 straps, which the chip's bumps feed directly. The
block's IR figures assume 16 um bump pads on a 50 um pitch for each rail, with
VDD and VSS offset by half a pitch, each pad feeding every M7 strap under it.
A chip bump map that differs from that assumption must be checked again. The
static IR limit of 2.5% per rail is the block's own share, and the drop in the
chip's bumps and package comes on top.

4 Resets and Clocks
===================

``core_rst_n`` must be asserted only together with the controller's
transmit-side reset. The credit limits are cumulative counts that restart
only at that reset, so a core reset of the block alone would let it send
against limits that the controller no longer holds. ``cfg_rst_n`` may be
asserted alone at any time. Each reset must be held low for at least two
``cfg_clk`` periods.

``core_clk`` enters at the middle of the north edge and ``cfg_clk`` at the
west edge. The two clocks are asynchronous. Every port budget counts from the
mean clock arrival at the block's registers, so the chip's clock tree must
deliver each clock to the pin with the insertion delay that the timing model
states.

5 DMA Engines
=============

The DMA engines must start a TLP of a class only in a cycle in which
``dma_class_room`` of that class is high. This keeps room in the pool for
posted writes and completions behind blocked reads, as PCIe ordering
requires. A TLP started without room is held, not lost, but it then blocks the
shared ingress link until its class has room.

6 Test
======

``test_mode`` is static and is held low in functional operation. In scan shift
``test_mode`` and ``scan_en`` are both high, and both clocks run at 100 MHz.
The 17 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15
are on ``core_clk`` and chain 16 is on ``cfg_clk``.
