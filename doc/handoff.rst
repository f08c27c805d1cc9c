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
view from the final routed database of the flow (``6_final.odb`` with its
GDS) into ``build/handoff/``, and then checks them. No view is committed, so
each release writes them again from its own database.

The views are listed below with the command that writes each.

========================  =======================================  =============================================
File                      View                                     Written by
========================  =======================================  =============================================
``txarb.gds``             layout, M1-M7, cut layer map             copy of the flow's ``6_final.gds``
``txarb.lef``             abstract                                 ``write_abstract_lef -bloat_occupied_layers``
``txarb_ss.lib``          timing model at SS                       ``write_timing_model``, own session
``txarb_tt.lib``          timing model at TT                       ``write_timing_model``, own session
``txarb_ff.lib``          timing model at FF                       ``write_timing_model``, own session
``txarb.v``               netlist without supplies, taps and fill  ``write_verilog -remove_cells``
``txarb_pg.v``            netlist with supplies, every cell        ``write_verilog -include_pwr_gnd``
``txarb_ss.spef``         parasitics at SS                         sign-off's extraction
``txarb_tt.spef``         parasitics at TT                         sign-off's extraction
``txarb_ff.spef``         parasitics at FF                         sign-off's extraction
``txarb_func.sdc``        functional constraints, standalone       ``write_sdc``, ports merged
``txarb_shift.sdc``       scan-shift constraints, standalone       ``write_sdc``, ports merged
``flow/cut_stack.tcl``    M1-M7 run-time platform                  the repository
========================  =======================================  =============================================

The flow writes the GDS through the cut platform, so its layer map holds M1
to M7 and their vias only. The parasitics are sign-off's own extraction
(``signoff run --only parasitics``), so the models and any flat timing of
the top see the same resistance and capacitance as the block's sign-off.
Sign-off reads the database that the sign-off configuration names, and
``make`` stops if that file differs from the hand-off's database.

2 Building the Views
====================

The make variables below select the database and the folders. Their defaults
take the flow's final results.

====================  ===========================================  =====================================
Variable              Meaning                                      Default
====================  ===========================================  =====================================
``HANDOFF_RESULTS``   results folder that holds the GDS            the flow's results
``HANDOFF_DATABASE``  database that the views are written from     ``$(HANDOFF_RESULTS)/6_final.odb``
``HANDOFF_STAGE``     ``routed``, or ``placed`` in development     ``routed``
``HANDOFF_OUT``       folder of the views                          ``build/handoff``
``HANDOFF_WORK``      logs and intermediate files                  ``build/handoff_work``
``HANDOFF_THREADS``   threads of each session and of sign-off      2
====================  ===========================================  =====================================

With ``HANDOFF_STAGE=placed`` a placed database stands in for the routed one.
The clocks then stay ideal and the parasitics are the placement estimate of
``flow/handoff_parasitics.tcl``. Such a database has no GDS, so only the
other views can be built from it.

3 Corners and Modes
===================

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
extraction under the names of their corners. The SDC is written for both
sign-off modes: ``func``, with ``test_mode`` and ``scan_en`` held at 0 and
both clocks at their functional periods, and ``shift``, with neither pin
held, so that both are timed, and both clocks at 100 MHz.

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
corner's cell Liberty, the macros' views, the routed database and its
corner's SPEF, with the clocks propagated through the built tree and no
source latency. With several corners loaded, ``write_timing_model`` can give
the fast model the slow corner's clock-to-output delays.

The constraints are the ``func`` mode of ``flow/txarb.sdc`` with three kinds
of command left out. ``set_driving_cell`` and ``set_load`` are ignored,
because ``write_timing_model`` would count the port driver and the output
load into every arc and the top then counts its own driver and load again.
The case analysis of ``test_mode`` and ``scan_en`` is ignored too, so both
pins keep their setup and hold arcs, which the top needs in its own shift
mode.

The arcs of the models are listed below.

=============================  ==========================================================
Pins                           Arcs
=============================  ==========================================================
Inputs                         setup and hold against ``core_clk`` or ``cfg_clk``
``core_rst_n``, ``cfg_rst_n``  setup against both clocks, no hold
``scan_en``                    setup and hold against both clocks
``test_mode``                  setup and hold against ``core_clk``
Outputs                        clock-to-output from ``core_clk`` or ``cfg_clk``
``core_clk``, ``cfg_clk``      minimum and maximum clock tree path (insertion delay)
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

``txarb_func.sdc`` and ``txarb_shift.sdc`` are the two modes of
``flow/txarb.sdc`` as OpenSTA reads them on the final database, each written
in its own session as one file. Neither reads another file, sources a
procedure or names a variable, so each can be read on ``txarb.v`` alone.
Times are in ps and capacitance in fF. Every port delay is a number that
counts from the mean clock arrival at the block's registers, so each one names
as ``-reference_pin`` the clock pin of the register nearest that mean at the
typical corner in its mode. Commands that differ only in their port are
merged into one, and a whole bus is named by ``[*]``.

In ``shift`` no pin is held, so the clock gates take ``scan_en`` as a timed
enable and the registers behind them are timed like every other register.

7 Stack Cut
===========

The chip top reuses ``flow/cut_stack.tcl`` to build its own M1-M7 run-time
platform from the installed ASAP7 platform, with
``tclsh flow/cut_stack.tcl SOURCE_PLATFORM TARGET_PLATFORM``. Every file of
the source platform is linked into the target unchanged, except the ones
listed below, which are written again without the layers above M7.

================================  ==============================================================
File                              Change
================================  ==============================================================
``lef/asap7_tech_1x_201209.lef``  layers V7, M8, V8, M9, V9 and Pad removed, with every via and
                                  via rule that names one of them
``KLayout/asap7.lyt``             the same layers removed from the layer map, the connections
                                  and the symbols
``KLayout/asap7.lyp``             the display entries of GDS layers 75, 80, 85, 90 and 95
                                  removed
``setRC.tcl``                     the resistance and capacitance lines of those layers removed
``openRoad/make_tracks.tcl``      the track lines of those layers removed
``rcx_patterns.rules``            layer count 7, and the tables of the metals above M7 and
                                  of those that name one of them removed. M7 keeps empty
                                  under tables, as the stock top metal does.
================================  ==============================================================

Nothing else changes. Every width, spacing, resistance and capacitance of
M1 to M7 and their vias is the kit's, so the kit's decks still apply. V9 and
Pad are removed with M8 and M9 because they sit on M9, and left in the LEF
they would follow M7 in the layer order and read as a via from M7. A stamp
of the script, the source listing and the edited inputs rebuilds the target
when the kit or the script changes.

8 Checks
========

``make handoff`` fails when any of the checks below fails, and every check
runs even after another has failed.

``flow/handoff_check.tcl`` reads the views as files. It requires the items
below.

- Every port of ``txarb.v`` is a pin of the abstract and of each model, and
  ``txarb_pg.v`` is module ``txarb`` with ``VDD`` and ``VSS`` added.
- Each signal pin touches exactly its own edge (``tx_``, ``fc_`` and
  ``cfg_`` west, every other pin north) on M4 to M7, every layer in the
  abstract exists in the cut technology LEF, whose top routing layer must be
  M7, and the supply pins lie on M7.
- Each model gives every port at least one timing arc, and its slowest
  clock-to-output delay falls from SS to TT to FF, which a model written with
  the wrong corner loaded does not show.
- Each SDC uses only plain SDC commands and object queries, names no
  variable, gives every port delay as a number, gives every port but the
  clocks and the resets a minimum and a maximum delay, and has its mode's
  ``core_clk`` period and case analysis.
- Each SPEF file is of design ``txarb``.

``scripts/check_layers.py`` reads the GDS, the abstract and the DEF, and
finds no shape on a layer above M7 or on a layer that the kit does not name.

``flow/handoff_reread.tcl`` reads ``txarb.v`` and the SDC of one mode alone,
as an integrator would, in an OpenROAD session without the flow's scripts,
once per mode. Any SDC warning fails, which includes a name that matches no
object. The endpoints that ``check_setup`` lists as unconstrained or unclocked
must be those of the database session, and in ``func`` there must be none.
The constraints that ``write_sdc`` then gives must be those that it gave on
the database.

``make handoff-check-fault`` plants faults in copies of the views
(``flow/handoff_fault.tcl``): ``dma_valid`` moved to the south edge, a pin
shape of ``dma_ready`` on M8, ``tx_valid`` without arcs in the TT model, and
in ``txarb_func.sdc`` an input delay written as an expression and
``tx_ready`` renamed to ``tx_ready_fault``. Both checks must fail and name
every fault. The checks of the views of run full6 and of that fault run are
given in the document Run Record: Hand-off Views of Run full6.

9 Known Limits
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
- The models cover the functional mode. Scan shift is timed in the block's
  own sign-off, and the shift SDC states its constraints.
- The models give the block's boundary only. The paths between its own
  registers, including the bounded crossings between the clocks, are signed
  off in the block.
