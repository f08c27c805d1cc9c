.. ============================================================================
.. handoff.rst : hand-off views of txarb for chip integration
.. ============================================================================

======================================
txarb Transmit Arbiter: Hand-off Views
======================================

1 Design
========

Chip integration receives ``txarb`` as one hardened block on the M1-M7 stack,
placed twice on the die from the same views. ``make handoff`` writes every
view from the final routed database of the flow (``6_final.odb``, with the
flow's GDS and SPEF) into ``build/handoff/``, and then checks them. No view is
committed, so each release writes them again from its own database.

The views are listed below with the command that writes each.

======================  =======================================  =============================================
File                    View                                     Written by
======================  =======================================  =============================================
``txarb.gds``           layout, M1-M7                            copy of the flow's ``6_final.gds``
``txarb.lef``           abstract                                 ``write_abstract_lef -bloat_occupied_layers``
``txarb_ss.lib``        timing model at SS                       ``write_timing_model``, own session
``txarb_tt.lib``        timing model at TT                       ``write_timing_model``, own session
``txarb_ff.lib``        timing model at FF                       ``write_timing_model``, own session
``txarb.v``             netlist without supplies, taps and fill  ``write_verilog -remove_cells``
``txarb_pg.v``          netlist with supplies, every cell        ``write_verilog -include_pwr_gnd``
``txarb_ss.spef``       parasitics at SS                         the flow's extraction
``txarb_tt.spef``       parasitics at TT                         the flow's extraction
``txarb_ff.spef``       parasitics at FF                         the flow's extraction
``txarb.sdc``           functional constraints, standalone       ``write_sdc``, ports merged
``flow/cut_stack.tcl``  M1-M7 run-time platform                  the repository
======================  =======================================  =============================================

Where the flow wrote no SPEF, ``extract_parasitics`` runs on the database with
the extraction rules of the cut platform. The chip top runs the same stack-cut
script, so both levels read one technology LEF, layer map and rule set.

2 Building the Views
====================

The make variables below select the database and the folders. Their defaults
take the flow's final results.

====================  ===========================================  =====================================
Variable              Meaning                                      Default
====================  ===========================================  =====================================
``HANDOFF_RESULTS``   results folder that holds the GDS and SPEF   the flow's results
``HANDOFF_DATABASE``  database that the views are written from     ``$(HANDOFF_RESULTS)/6_final.odb``
``HANDOFF_STAGE``     ``routed``, or ``placed`` in development     ``routed``
``HANDOFF_OUT``       folder of the views                          ``build/handoff``
``HANDOFF_WORK``      logs and intermediate files                  ``build/handoff_work``
``HANDOFF_THREADS``   threads of each OpenROAD session             2
====================  ===========================================  =====================================

With ``HANDOFF_STAGE=placed`` a placed database stands in for the routed one.
The clocks then stay ideal and the parasitics are the placement estimate.
Such a database has no GDS, so only the other views can be built from it.

3 Corners
=========

Each timing model is written at one corner of the cell libraries, as listed
below.

======  =========================  ===========================
Corner  Conditions                 Used for
======  =========================  ===========================
SS      0.63 V, 100 C              setup
TT      0.70 V, 25 C               typical timing and power
FF      0.77 V, 0 C                hold
======  =========================  ===========================

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction under the names of their corners.

4 Abstract
==========

The abstract's outline is the die area of the block. The signal pins lie on
M4 to M7 at the die edge, grouped by interface as listed below. The south and
east edges carry no signal pin.

==========================================  ======  =====
Interface                                   Edge    Pins
==========================================  ======  =====
DMA ingress (``dma_``)                      north   664
Core clock and reset                        north   2
Test (``test_mode``, ``scan_en``, chains)   north   36
Egress stream (``tx_``)                     west    521
Credit updates (``fc_``)                    west    31
Configuration, ``cfg_clk``, ``cfg_rst_n``   west    37
==========================================  ======  =====

That is 702 pins on the north edge and 589 on the west edge. The supply pins
``VDD`` and ``VSS`` are the block's M7 straps, which run the full height of
the strip and take the chip's bumps. Obstructions cover M1 to M7 over the
whole block, so the top routes nothing across it. OpenROAD also writes the
threshold-voltage implant layers as obstructions. Nothing in the abstract lies
above M7.

5 Timing Models
===============

Each model is written in an OpenROAD session of its own that holds only its
corner's cell Liberty, the macros' views and its corner's SPEF. With several
corners loaded, ``write_timing_model`` can give the fast model the slow
corner's clock-to-output delays. The constraints are the functional mode of ``flow/txarb.sdc`` with
the clocks propagated and no source latency. The SDC is read with
``set_driving_cell`` ignored, because ``write_timing_model`` would count the
port driver into every arc and the top then counts its own driver again.

The arcs of the models are listed below.

=============================  ==========================================================
Pins                           Arcs
=============================  ==========================================================
Inputs                         setup and hold against ``core_clk`` or ``cfg_clk``
``core_rst_n``, ``cfg_rst_n``  setup against both clocks, no hold
Outputs                        clock-to-output from ``core_clk`` or ``cfg_clk``
``core_clk``, ``cfg_clk``      minimum and maximum clock tree path (insertion delay)
``test_mode``, ``scan_en``     none, as the functional mode holds them at 0
=============================  ==========================================================

The chip's clock tree must allow for the insertion delay that the clock tree
path arcs state. ``write_timing_model`` leaves the SDC's derates out of the
arcs, so the top must derate the ``txarb`` cell by its own on-chip
variation.

6 Netlists and Constraints
==========================

``txarb.v`` is the logical netlist with the scan chains stitched. It leaves
out taps and fill, which have no function. ``txarb_pg.v`` keeps every cell and
connects ``VDD`` and ``VSS`` to each, as LVS and power-aware simulation need.

``txarb.sdc`` is the functional mode of ``flow/txarb.sdc`` as OpenSTA reads it
on the final database, written as one file without the mode switch and the
sign-off procedures that the flow's SDC sources. Times are in ps and
capacitance in fF. Every port delay counts from the mean clock arrival at the
block's registers, so each one names as ``-reference_pin`` the clock pin of
the register nearest that mean at the typical corner. Commands that differ
only in their port are merged into one, and a whole bus is named by ``[*]``.
The scan-shift mode is not part of the hand-off. It is the same SDC read with
``SIGNOFF_MODE=shift``.

7 Checks
========

``make handoff`` fails when either of the two checks below fails.

``flow/handoff_check.tcl`` reads the abstract, the netlist and the models. It
requires that every port of the netlist is a pin of the abstract and of each
model, that each signal pin touches exactly its own edge (``tx_``, ``fc_``
and ``cfg_`` west, every other pin north) on M4 to M7, that every layer in the
abstract exists in the cut technology LEF, whose top routing layer must be M7,
and that the supply pins lie on M7. The slowest clock-to-output delay of the
models must fall from SS to TT to FF, which a model written with the wrong
corner loaded does not show.

``flow/handoff_reread.tcl`` reads ``txarb.v`` and ``txarb.sdc`` alone, as an
integrator would, in an OpenROAD session without the flow's scripts. Any SDC
warning or unconstrained endpoint fails, as does a difference between the
constraints that ``write_sdc`` then gives and those that it gave on the
database.

8 Known Limits
==============

The limits below apply to every release of the views.

- The SRAM and register-file macros have abstract views with one typical
  timing model. Every arc of the models that runs through a macro, such as
  the payload read path to ``tx_data``, is therefore an estimate at SS and FF
  as well as at TT.
- The three SPEF files are one extraction, since the kit gives no RC corners.
- The GDS holds the macros as empty cells, because the kit's macros have no
  layout.
- ``VDD`` and ``VSS`` appear in the models as inputs without arcs, since
  ``write_timing_model`` writes no power pin groups. The abstract and the
  netlist with supplies give them as supplies.
- The models carry no derate, so the extra 5% that the block gives the
  paths through its macros is not in them.
- The models cover the functional mode only. Scan shift is timed in the
  block's own sign-off.
- The models give the block's boundary only. The paths between its own
  registers, including the bounded crossings between the clocks, are signed
  off in the block.
